// ===========================================================================
// ICGx1_ASAP7_75t_R.v  Behavioural clock gate for RTL simulation only
// ===========================================================================

// The latch is open while CLK is low. Simulation-only model: the kit cell
// itself is used in synthesis and gate-level runs.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
