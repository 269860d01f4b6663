// Hand-written netlist for the patch finder's test (tests/eco_patch/test_cone_patch.py): the new side.
// y is 1 only where a = 24'h555555 (the odd bits inverted): one input pattern in 2^24, which random
// patterns miss, so only the proof finds that y differs from the old side's constant 0.
// z is OR(!a0, !a1): other cells, the same function as the old side's NAND.
// w is OR(a0, a1): a difference that random patterns find at once.
// The finder's parser takes no comments inside the module, so they stand here.
module pair (a, y, z, w);
  input [23:0] a;
  output y;
  output z;
  output w;
  wire [23:0] lit;
  wire [5:0] quad;
  wire [1:0] half;
  wire n_a0;
  wire n_a1;
  INVx1_ASAP7_75t_R u_inv1 (.A(a[1]), .Y(lit[1]));
  INVx1_ASAP7_75t_R u_inv3 (.A(a[3]), .Y(lit[3]));
  INVx1_ASAP7_75t_R u_inv5 (.A(a[5]), .Y(lit[5]));
  INVx1_ASAP7_75t_R u_inv7 (.A(a[7]), .Y(lit[7]));
  INVx1_ASAP7_75t_R u_inv9 (.A(a[9]), .Y(lit[9]));
  INVx1_ASAP7_75t_R u_inv11 (.A(a[11]), .Y(lit[11]));
  INVx1_ASAP7_75t_R u_inv13 (.A(a[13]), .Y(lit[13]));
  INVx1_ASAP7_75t_R u_inv15 (.A(a[15]), .Y(lit[15]));
  INVx1_ASAP7_75t_R u_inv17 (.A(a[17]), .Y(lit[17]));
  INVx1_ASAP7_75t_R u_inv19 (.A(a[19]), .Y(lit[19]));
  INVx1_ASAP7_75t_R u_inv21 (.A(a[21]), .Y(lit[21]));
  INVx1_ASAP7_75t_R u_inv23 (.A(a[23]), .Y(lit[23]));
  AND4x1_ASAP7_75t_R u_q0 (.A(a[0]), .B(lit[1]), .C(a[2]), .D(lit[3]), .Y(quad[0]));
  AND4x1_ASAP7_75t_R u_q1 (.A(a[4]), .B(lit[5]), .C(a[6]), .D(lit[7]), .Y(quad[1]));
  AND4x1_ASAP7_75t_R u_q2 (.A(a[8]), .B(lit[9]), .C(a[10]), .D(lit[11]), .Y(quad[2]));
  AND4x1_ASAP7_75t_R u_q3 (.A(a[12]), .B(lit[13]), .C(a[14]), .D(lit[15]), .Y(quad[3]));
  AND4x1_ASAP7_75t_R u_q4 (.A(a[16]), .B(lit[17]), .C(a[18]), .D(lit[19]), .Y(quad[4]));
  AND4x1_ASAP7_75t_R u_q5 (.A(a[20]), .B(lit[21]), .C(a[22]), .D(lit[23]), .Y(quad[5]));
  AND3x1_ASAP7_75t_R u_h0 (.A(quad[0]), .B(quad[1]), .C(quad[2]), .Y(half[0]));
  AND3x1_ASAP7_75t_R u_h1 (.A(quad[3]), .B(quad[4]), .C(quad[5]), .Y(half[1]));
  AND2x2_ASAP7_75t_R u_y (.A(half[0]), .B(half[1]), .Y(y));
  INVx1_ASAP7_75t_R u_z_inv0 (.A(a[0]), .Y(n_a0));
  INVx1_ASAP7_75t_R u_z_inv1 (.A(a[1]), .Y(n_a1));
  OR2x2_ASAP7_75t_R u_z (.A(n_a0), .B(n_a1), .Y(z));
  OR2x2_ASAP7_75t_R u_w (.A(a[0]), .B(a[1]), .Y(w));
endmodule
