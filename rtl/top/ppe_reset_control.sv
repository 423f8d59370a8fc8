// ===========================================================================
// ppe_reset_control.sv  Reset registers and full-reset detection
// ===========================================================================

module ppe_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic reset_early,
  output logic full_reset
);

  logic        reset_stage_n;
  logic [31:0] reset_history;

  // Reset registers
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
    reset_n       <= reset_stage_n;
  end

  assign reset_early = ~rst_n | ~reset_stage_n;

  // A shift register rather than a counter, so that an unknown power-up
  // state settles after 32 reset cycles even in four-state simulation
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[30:0], ~rst_n};
  end

  assign full_reset = &reset_history;

endmodule
