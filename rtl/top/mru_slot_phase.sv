module mru_slot_phase (
  input  logic clk,
  input  logic divider_rst,
  output logic [1:0] phase
);

  // same count as a partition's clk_cell divider, so phase 0 is c0 of every slot
  always_ff @(posedge clk) begin
    if (divider_rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
