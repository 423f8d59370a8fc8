// ===========================================================================
// ppe_hub.sv  Column broadcast hub register
// ===========================================================================

module ppe_hub (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tile0_valid,
  input  logic [63:0] tile0_data,
  input  logic        tile1_valid,
  input  logic [63:0] tile1_data,
  input  logic        tile2_valid,
  input  logic [63:0] tile2_data,
  input  logic        tile3_valid,
  input  logic [63:0] tile3_data,
  output logic        hub_valid,
  output logic [63:0] hub_data
);

  // Tiles drive zeros outside their slots, so an OR selects the driver
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= tile0_valid | tile1_valid | tile2_valid | tile3_valid;
    end
  end

  always_ff @(posedge clk) begin
    hub_data <= tile0_data | tile1_data | tile2_data | tile3_data;
  end

endmodule
