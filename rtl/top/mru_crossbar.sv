module mru_crossbar
  import mru_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [LINKS-1:0] copy_valid,
  input  logic [LINKS-1:0][2:0] copy_source,

  input  logic [LINKS-1:0] read_valid,
  input  logic [LINKS-1:0] read_first,
  input  logic [LINKS-1:0][63:0] read_beat,

  output logic [LINKS-1:0] egress_valid,
  output logic [LINKS-1:0] egress_first,
  output logic [LINKS-1:0][2:0] egress_source,
  output logic [LINKS-1:0][63:0] egress_beat,

  input  logic [LINKS-1:0] egress_credit_pin,
  output logic [LINKS-1:0] egress_credit
);

  // per output: copy tag pipelined to the read beats, select held for the four beats, output register
  for (genvar j = 0; j < LINKS; j++) begin : gen_output
    logic stage_valid;
    logic [2:0] stage_source;
    logic select_active;
    logic [1:0] select_beat;
    logic [2:0] select_source;
    logic [LINKS-1:0] select_one_hot;
    logic chosen_valid;
    logic chosen_first;
    logic [63:0] chosen_beat;

    always_ff @(posedge clk) begin
      stage_source <= copy_source[j];
      if (rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= copy_valid[j];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        for (int i = 0; i < LINKS; i++) begin
          select_one_hot[i] <= (stage_source == 3'(i));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        select_active <= 1'b0;
        select_beat <= 2'd0;
        select_source <= 3'd0;
      end else if (stage_valid) begin
        select_active <= 1'b1;
        select_beat <= 2'd0;
        select_source <= stage_source;
      end else if (select_active) begin
        select_active <= (select_beat != 2'd3);
        select_beat <= select_beat + 2'd1;
      end
    end

    // 8:1 select as an and-or of the one-hot select
    always_comb begin
      chosen_valid = 1'b0;
      chosen_first = 1'b0;
      chosen_beat = '0;
      for (int i = 0; i < LINKS; i++) begin
        chosen_valid = chosen_valid | (select_one_hot[i] & read_valid[i]);
        chosen_first = chosen_first | (select_one_hot[i] & read_first[i]);
        chosen_beat = chosen_beat | ({64{select_one_hot[i]}} & read_beat[i]);
      end
    end

    always_ff @(posedge clk) begin
      egress_beat[j] <= chosen_beat;
      egress_source[j] <= select_source;
      if (rst) begin
        egress_valid[j] <= 1'b0;
        egress_first[j] <= 1'b0;
      end else begin
        egress_valid[j] <= select_active & chosen_valid;
        egress_first[j] <= select_active & chosen_first;
      end
    end
  end

  // staging credits from the egress pins
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_credit <= '0;
    end else begin
      egress_credit <= egress_credit_pin;
    end
  end

endmodule
