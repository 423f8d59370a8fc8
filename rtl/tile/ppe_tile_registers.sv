// ===========================================================================
// ppe_tile_registers.sv  Tile register window
// ===========================================================================

module ppe_tile_registers #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_index,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] status,
  output logic [31:0] disp_coeff,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam logic [4:0] OFFSET_INFO   = 5'h00;
  localparam logic [4:0] OFFSET_STATUS = 5'h01;
  localparam logic [4:0] OFFSET_DISP   = 5'h02;

  // Window at 0x0100 + 0x20 t
  logic window;

  assign window = (address[9:7] == 3'b010) && (address[6:5] == tile_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_coeff <= 32'd0;
    end else if (write && window && (address[4:0] == OFFSET_DISP)) begin
      disp_coeff <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= 32'd0;
    end else begin
      read_valid <= 1'b0;
      read_data  <= 32'd0;
      if (read && window) begin
        case (address[4:0])
          OFFSET_INFO: begin
            read_valid <= 1'b1;
            read_data  <= {21'd0, 3'(LANES), 6'd0, tile_index};
          end
          OFFSET_STATUS: begin
            read_valid <= 1'b1;
            read_data  <= status;
          end
          OFFSET_DISP: begin
            read_valid <= 1'b1;
            read_data  <= disp_coeff;
          end
          default: begin
            read_valid <= 1'b0;
          end
        endcase
      end
    end
  end

endmodule
