// ===========================================================================
// ppe_framing_key.sv  Framing key of the ring stop
// ===========================================================================

// A 16-bit register that no reset clears. It takes the code on its input in
// every cycle that write is high, and match is high while it holds that
// code. The code comes in through a port: synthesis keeps every module of
// the hierarchy (SYNTH_MINIMUM_KEEP_SIZE = 0 in flow/lib/common.mk), so the
// key keeps its flops, which a register loaded only with a constant of its
// own module would lose to that constant.
module ppe_framing_key (
  input  logic        clk,
  input  logic        write,
  input  logic [15:0] code,
  output logic        match
);

  logic [15:0] key;

  always_ff @(posedge clk) begin
    if (write) begin
      key <= code;
    end
  end

  assign match = (key == code);

endmodule
