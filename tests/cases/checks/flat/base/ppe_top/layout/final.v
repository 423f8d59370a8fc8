// ===========================================================================
// final.v  Top stand-in for the flat timing cases
// ===========================================================================

module ppe_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  DFFHQNx1_ASAP7_75t_R \u_hub/launch  (.CLK(clk), .D(data_in), .QN(n0));
  ppe_tile u_tile0 (.clk(clk), .d(n0), .q(n1));
  ppe_tile u_tile1 (.clk(clk), .d(n1), .q(n2));
  ppe_tile u_tile2 (.clk(clk), .d(n2), .q(n3));
  ppe_tile u_tile3 (.clk(clk), .d(n3), .q(n4));
  ppe_solver u_solver (.clk(clk), .d(n4), .q(n5));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n5), .QN(data_out));
  fakeram7_64x256 u_block_buffer0 (.clk(clk));
endmodule
