module mru_rx_credit (
  input  logic clk_core,
  input  logic clk_cell,
  input  logic rst,
  input  logic cell_rst,
  input  logic [1:0] slot_phase,

  input  logic [1:0] rx_valid,
  input  logic [1:0] free,
  input  logic [1:0] drop,

  output logic hold,
  output logic [1:0] rx_credit
);

  localparam logic [1:0] LAST_PHASE = 2'd3;

  logic last;
  logic [1:0] free_q;
  logic [2:0] pending [2];
  logic reset_seen;
  logic [1:0] arrive;
  logic [4:0] collected [2];
  logic [1:0] give;
  logic [4:0] outstanding_next [2];
  logic [4:0] owed_next [2];
  logic [4:0] outstanding [2];
  logic [4:0] owed [2];

  always_comb begin
    last = (slot_phase == LAST_PHASE);
  end

  // frees collected over a slot
  always_ff @(posedge clk_core) begin
    if (rst) begin
      free_q <= 2'b00;
      pending[0] <= 3'd0;
      pending[1] <= 3'd0;
    end else begin
      free_q <= free;
      for (int c = 0; c < 2; c++) begin
        if (last) begin
          pending[c] <= 3'd0;
        end else begin
          pending[c] <= pending[c] + 3'(free_q[c]);
        end
      end
    end
  end

  // clk_cell stops during a divider reset, so the hold is kept until the first cell edge after any data path reset
  always_ff @(posedge clk_core) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (last) begin
      reset_seen <= 1'b0;
    end
  end

  always_comb begin
    hold = rst || reset_seen;
  end

  // owed follows outstanding under the hold
  // give needs only zero tests, and give and the late drop then move the counts by one at most
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      arrive[c] = rx_valid[c] && !rx_valid[1-c];
      collected[c] = owed[c] + 5'(pending[c]) + 5'(free_q[c]);
      if (hold) begin
        give[c] = !rst && ((outstanding[c] != 5'd0) || arrive[c]);
      end else begin
        give[c] = (owed[c] != 5'd0) || (pending[c] != 3'd0) || free_q[c] || drop[c];
      end
      outstanding_next[c] = outstanding[c] + {{4{give[c] && !arrive[c]}}, give[c] ^ arrive[c]};
      if (hold) begin
        owed_next[c] = outstanding_next[c];
      end else begin
        owed_next[c] = collected[c] + {{4{give[c] && !drop[c]}}, give[c] ^ drop[c]};
      end
    end
  end

  // credit counts
  always_ff @(posedge clk_cell) begin
    if (cell_rst) begin
      rx_credit <= 2'b00;
      for (int c = 0; c < 2; c++) begin
        outstanding[c] <= 5'd0;
        owed[c] <= 5'd0;
      end
    end else begin
      rx_credit <= give;
      for (int c = 0; c < 2; c++) begin
        outstanding[c] <= outstanding_next[c];
        owed[c] <= owed_next[c];
      end
    end
  end

  // the checks start once the reset has acted, because a random start state proves nothing
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_cell) begin
    if (cell_rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_cell) begin
    if (checks_armed && !cell_rst) begin
      assert ((owed[0] <= outstanding[0]) && (owed[1] <= outstanding[1])) else $error("rx credit owed beyond outstanding");
    end
  end

endmodule
