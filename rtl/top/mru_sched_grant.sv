module mru_sched_grant (
  input  logic [15:0] request,
  input  logic [15:0][2:0] weight,
  input  logic [3:0] pointer,
  input  logic enable,
  output logic [15:0] grant
);

  logic [7:0][15:0] weight_mask;
  logic [7:0] level_valid;
  logic [7:0] above;
  logic [15:0] best;
  logic [15:0] at_or_after;
  logic [15:0] upper;
  logic [15:0] upper_lower;
  logic [15:0] best_lower;
  logic [15:0] upper_first;
  logic [15:0] best_first;

  // per-weight request masks
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 16; k++) begin
        weight_mask[w][k] = request[k] & (weight[k] == 3'(w));
      end
      level_valid[w] = |weight_mask[w];
    end
  end

  // highest non-empty weight
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      above[w] = |(level_valid >> (w + 1));
    end
    best = '0;
    for (int w = 0; w < 8; w++) begin
      best = best | (weight_mask[w] & {16{~above[w]}});
    end
  end

  // round robin from the pointer
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      at_or_after[k] = (4'(k) >= pointer);
    end
    upper = best & at_or_after;
    for (int k = 0; k < 16; k++) begin
      upper_lower[k] = |(upper & 16'((1 << k) - 1));
      best_lower[k] = |(best & 16'((1 << k) - 1));
    end
    upper_first = upper & ~upper_lower;
    best_first = best & ~best_lower;
    if (!enable) begin
      grant = '0;
    end else if (|upper) begin
      grant = upper_first;
    end else begin
      grant = best_first;
    end
  end

endmodule
