// Two-bit counter whose logic cells were renamed to SLVT, which the SLVT check must refuse
module slvt_renamed (clk, q);
  input clk;
  output [1:0] q;

  wire [1:0] q_n;
  wire d1;

  DFFHQNx1_ASAP7_75t_R \count_q[0]  (.CLK(clk), .D(q_n[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R \count_q[1]  (.CLK(clk), .D(d1), .QN(q_n[1]));
  INVx2_ASAP7_75t_SL u_out0 (.A(q_n[0]), .Y(q[0]));
  INVx2_ASAP7_75t_SL u_out1 (.A(q_n[1]), .Y(q[1]));
  XOR2x1_ASAP7_75t_SL u_carry (.A(q[0]), .B(q[1]), .Y(d1));
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
endmodule
