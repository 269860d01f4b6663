module mru_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // the only asynchronous flops of the design: assertion is immediate, release takes two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  always_comb begin
    sync_rst_n = second_stage | scan_mode;
  end

endmodule
