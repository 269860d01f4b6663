module mru_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  // a plain mux cell; select_test is static in each mode and changes only with both clocks stopped
  always_comb begin
    clk = select_test ? test_clk : functional_clk;
  end

endmodule
