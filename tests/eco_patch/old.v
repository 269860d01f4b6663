// Hand-written netlist for the patch finder's test (tests/eco_patch/test_cone_patch.py): the old side.
// y is 0 for every input, z is NAND(a0, a1), w is AND(a0, a1). The finder's parser takes no comments
// inside the module, so they stand here.
module pair (a, y, z, w);
  input [23:0] a;
  output y;
  output z;
  output w;
  wire n_a0;
  INVx1_ASAP7_75t_R u_y_inv (.A(a[0]), .Y(n_a0));
  AND2x2_ASAP7_75t_R u_y (.A(a[0]), .B(n_a0), .Y(y));
  NAND2xp5_ASAP7_75t_R u_z (.A(a[0]), .B(a[1]), .Y(z));
  AND2x2_ASAP7_75t_R u_w (.A(a[0]), .B(a[1]), .Y(w));
endmodule
