module mru_div_reset_pipeline (
  input  logic clk,
  input  logic div_rst_n,
  input  logic scan_mode,
  output logic divider_rst
);

  logic pin_stage;

  // scan_mode enters the first stage, so after shift every counter restarts from one released edge
  always_ff @(posedge clk) begin
    pin_stage <= !div_rst_n || scan_mode;
  end

  // one stage for every counter: the partitions' div_rst pins, the clk_cfg divider and the slot phase
  always_ff @(posedge clk) begin
    divider_rst <= pin_stage;
  end

endmodule
