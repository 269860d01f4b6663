// Hand-written netlist for the patch finder's test of a new register (tests/eco_patch/test_cone_patch.py): the
// new side. A new register u_b.copy_reg[0] on the clock net of u_b.keep_reg takes (a AND its own output) OR s,
// and v is the AND of a and the copy. The finder's parser takes no comments inside the module, so they stand here.
module held (clk, a, s, q, v);
  input clk;
  input a;
  input s;
  output q;
  output v;
  wire keep_qn;
  wire copy_qn;
  wire copy_q;
  wire copy_d;
  DFFHQNx1_ASAP7_75t_R \u_b.keep_reg  (.CLK(clk), .D(s), .QN(keep_qn));
  DFFHQNx1_ASAP7_75t_R \u_b.copy_reg[0]  (.CLK(clk), .D(copy_d), .QN(copy_qn));
  INVx1_ASAP7_75t_R u_q (.A(keep_qn), .Y(q));
  INVx1_ASAP7_75t_R u_copy (.A(copy_qn), .Y(copy_q));
  AO22x1_ASAP7_75t_R u_d (.A1(a), .A2(copy_q), .B1(s), .B2(s), .Y(copy_d));
  AND2x2_ASAP7_75t_R u_v (.A(a), .B(copy_q), .Y(v));
endmodule
