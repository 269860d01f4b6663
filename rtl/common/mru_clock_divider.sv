module mru_clock_divider #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic divider_rst,
  input  logic scan_mode,
  output logic divided_clk,
  output logic [$clog2(RATIO)-1:0] count,
  output logic phase
);

  localparam int WIDTH = $clog2(RATIO);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(RATIO - 1);

  // counter and phase register
  always_ff @(posedge clk) begin
    if (divider_rst) begin
      count <= '0;
      phase <= 1'b0;
    end else begin
      count <= count + 1'b1;
      phase <= (count == LAST - 1'b1);
    end
  end

  // the gate passes the core edge that ends the cycle in which the counter holds its last value
  mru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_mode),
    .gated_clk(divided_clk)
  );

endmodule
