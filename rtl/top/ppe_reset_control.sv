// ===========================================================================
// ppe_reset_control.sv  Reset registers
// ===========================================================================

module ppe_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic reset_early
);

  logic reset_stage_n;

  // Reset registers
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
    reset_n       <= reset_stage_n;
  end

  assign reset_early = ~rst_n | ~reset_stage_n;

endmodule
