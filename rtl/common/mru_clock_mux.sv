module mru_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  logic select_functional;

  // select_test is static in each mode and changes only with both clocks stopped, so the clock passes one AO22
  // cell and its inverted select stays off the clock path
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(test_clk),
    .A2(select_test),
    .B1(functional_clk),
    .B2(select_functional),
    .Y(clk)
  );

endmodule
