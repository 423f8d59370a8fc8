// ===========================================================================
// scan_demo_lag.v  Scan enable of chain 1 through a flop
// ===========================================================================

// As scan_demo.v, but chain 1 takes its scan enable from a plain flop, as a
// registered partition input would give it.
module scan_demo (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;

  wire q0, q1, q2, q3, q4;
  wire r0, r1, r1n, r2;
  wire d0, gclk, enable;
  wire scan_en_n, scan_en_q;

  // Chain 0
  AND2x2_ASAP7_75t_SL u_and (.A(data_in), .B(rst_n), .Y(d0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_R f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_L u_out0 (.A(q4), .Y(scan_out[0]));

  // Chain 1 behind a clock gate
  INVx1_ASAP7_75t_L u_se_inv (.A(scan_en), .Y(scan_en_n));
  DFFHQNx1_ASAP7_75t_L u_se_reg (.CLK(clk), .D(scan_en_n), .QN(scan_en_q));
  INVx1_ASAP7_75t_L u_enable (.A(q4), .Y(enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L g0 (.CLK(gclk), .D(q4), .SE(scan_en_q), .SI(scan_in[1]), .QN(r0));
  SDFHx1_ASAP7_75t_L g1 (.CLK(gclk), .D(r0), .SE(scan_en_q), .SI(r0), .QN(r1));
  INVx1_ASAP7_75t_SL u_invert (.A(r1), .Y(r1n));
  SDFHx1_ASAP7_75t_L g2 (.CLK(gclk), .D(r1), .SE(scan_en_q), .SI(r1n), .QN(r2));
  BUFx2_ASAP7_75t_L u_out1 (.A(r2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L u_data (.A(r2), .Y(data_out));
  TAPCELL_ASAP7_75t_L tap0 ();
endmodule
