// ===========================================================================
// final.v  Partition stand-in for the flat timing cases
// ===========================================================================

module ppe_solver (clk, d, q);
  input clk;
  input d;
  output q;

  wire net1;

  BUFx2_ASAP7_75t_R input1 (.A(d), .Y(net1));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(net1), .QN(q));
endmodule
