// ===========================================================================
// ICGx1_ASAP7_75t_R.v  Clock gate model for the four-state check
// ===========================================================================

// An unknown latched enable blocks the clock. Icarus takes a 0 to X step of
// a clock as a rising edge, so the plain model would let the reset reach
// flops behind a gate whose enable is still unknown in the hardware.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
