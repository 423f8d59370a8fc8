// ===========================================================================
// ppe_tap_stage.sv  One register stage of the forwarded tap
// ===========================================================================

module ppe_tap_stage (
  input  logic         clk,
  input  logic [175:0] beat_data_in,
  input  logic         beat_valid_in,
  input  logic         beat_first_in,
  output logic [175:0] beat_data_out,
  output logic         beat_valid_out,
  output logic         beat_first_out
);

  // No reset and no enable, so the east neighbor never sees a reset
  always_ff @(posedge clk) begin
    beat_data_out  <= beat_data_in;
    beat_valid_out <= beat_valid_in;
    beat_first_out <= beat_first_in;
  end

endmodule
