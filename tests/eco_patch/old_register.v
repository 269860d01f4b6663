// Hand-written netlist for the patch finder's test of a new register (tests/eco_patch/test_cone_patch.py): the
// old side. Register u_b.keep samples s on clk; v is the AND of a and s. The finder's parser takes no comments
// inside the module, so they stand here.
module held (clk, a, s, q, v);
  input clk;
  input a;
  input s;
  output q;
  output v;
  wire keep_qn;
  DFFHQNx1_ASAP7_75t_R \u_b.keep_reg  (.CLK(clk), .D(s), .QN(keep_qn));
  INVx1_ASAP7_75t_R u_q (.A(keep_qn), .Y(q));
  AND2x2_ASAP7_75t_R u_v (.A(a), .B(s), .Y(v));
endmodule
