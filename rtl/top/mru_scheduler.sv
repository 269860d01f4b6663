module mru_scheduler (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic [15:0] head_valid,
  input  logic [15:0][7:0] head_residue,
  input  logic [15:0][2:0] head_weight,
  input  logic [7:0] egress_credit,
  output logic [7:0] accept_valid,
  output logic [7:0] accept_class,
  output logic [7:0][7:0] accept_outputs,
  output logic [7:0] copy_valid,
  output logic [7:0][2:0] copy_source
);

  localparam int LINKS = mru_pkg::LINKS;
  localparam int COUNT_BITS = $clog2(mru_pkg::EGRESS_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(mru_pkg::EGRESS_DEPTH);

  logic [LINKS-1:0][15:0] request;
  logic [LINKS-1:0][15:0] grant_next;
  logic [LINKS-1:0][15:0] grant;
  logic [LINKS-1:0][3:0] pointer;
  logic [LINKS-1:0] class_pointer;
  logic [LINKS-1:0] prefer_next;
  logic [LINKS-1:0] prefer_class1;
  logic [15:0] candidate_enable;
  logic [LINKS-1:0] output_enable;

  logic [LINKS-1:0] input_matched;
  logic [LINKS-1:0] input_class;
  logic [LINKS-1:0][7:0] input_accepted;
  logic [LINKS-1:0] output_accepted;
  logic [LINKS-1:0][3:0] granted_candidate;

  logic [LINKS-1:0] spend;
  logic [LINKS-1:0][COUNT_BITS-1:0] credit_count;
  logic [LINKS-1:0][COUNT_BITS-1:0] credit_next;

  // grant, one arbiter per output for both iterations
  for (genvar j = 0; j < LINKS; j++) begin : g_output
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        request[j][k] = head_valid[k] & head_residue[k][j] & candidate_enable[k];
      end
    end

    mru_sched_grant u_grant (
      .request(request[j]),
      .weight(head_weight),
      .pointer(pointer[j]),
      .enable(output_enable[j]),
      .grant(grant_next[j])
    );
  end

  // accept, one class pick per input
  for (genvar i = 0; i < LINKS; i++) begin : g_input
    logic [7:0] class0_grants;
    logic [7:0] class1_grants;

    always_comb begin
      for (int j = 0; j < LINKS; j++) begin
        class0_grants[j] = grant[j][2 * i];
        class1_grants[j] = grant[j][2 * i + 1];
      end
    end

    mru_sched_accept u_accept (
      .class0_grants(class0_grants),
      .class1_grants(class1_grants),
      .prefer_class1(prefer_class1[i]),
      .matched(input_matched[i]),
      .chosen_class(input_class[i]),
      .accepted(input_accepted[i])
    );
  end

  // class preference of each input: the higher weight, then the round-robin bit
  // The accepts are used only in c1 and c3. The edge before c1 ends a c0 and the edge before c3 ends a c2, and
  // neither changes a head weight (loaded at the end of c3) or a class pointer (loaded at the end of c1), so a
  // register loaded on every edge holds in c1 and c3 the preference of that cycle's weights and pointers. It takes
  // the weight compare off the path from the grant registers to the head registers (run top-r6, worst setup).
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      prefer_next[i] = (head_weight[2 * i + 1] > head_weight[2 * i]) |
                       ((head_weight[2 * i + 1] == head_weight[2 * i]) & class_pointer[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_class1 <= '0;
    end else begin
      prefer_class1 <= prefer_next;
    end
  end

  // accepted grant per output
  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      output_accepted[j] = 1'b0;
      granted_candidate[j] = '0;
      for (int i = 0; i < LINKS; i++) begin
        output_accepted[j] = output_accepted[j] | input_accepted[i][j];
      end
      for (int k = 0; k < 16; k++) begin
        granted_candidate[j] = granted_candidate[j] | ({4{grant[j][k]}} & 4'(k));
      end
    end
  end

  // grant registers
  // an output matched in the first iteration keeps its grant through c3, so the c3 accept sees both iterations
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      for (int j = 0; j < LINKS; j++) begin
        if (phase == 2'd0 || (phase == 2'd2 && output_enable[j])) begin
          grant[j] <= grant_next[j];
        end
      end
    end
  end

  // pointers and second-iteration candidates
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      class_pointer <= '0;
      candidate_enable <= '1;
      output_enable <= '1;
    end else if (phase == 2'd1) begin
      for (int j = 0; j < LINKS; j++) begin
        if (output_accepted[j]) begin
          pointer[j] <= granted_candidate[j] + 4'd1;
        end
        output_enable[j] <= output_enable[j] & ~output_accepted[j];
      end
      for (int i = 0; i < LINKS; i++) begin
        if (input_matched[i]) begin
          class_pointer[i] <= ~input_class[i];
        end
        candidate_enable[2 * i] <= ~input_matched[i] | ~input_class[i];
        candidate_enable[2 * i + 1] <= ~input_matched[i] | input_class[i];
      end
    end else if (phase == 2'd3) begin
      candidate_enable <= '1;
      for (int j = 0; j < LINKS; j++) begin
        output_enable[j] <= (credit_next[j] != '0);
      end
    end
  end

  // the checks start once the reset has acted, because a random start state proves nothing
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // staging credits
  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      spend[j] = (phase == 2'd3) & output_accepted[j];
      credit_next[j] = credit_count[j] + COUNT_BITS'(egress_credit[j]) - COUNT_BITS'(spend[j]);
    end
  end

  // the registered preference equals the present one wherever an accept is used
  always_ff @(posedge clk) begin
    if (!rst && (phase == 2'd1 || phase == 2'd3)) begin
      assert (!checks_armed || prefer_class1 == prefer_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= {LINKS{FULL_COUNT}};
    end else begin
      for (int j = 0; j < LINKS; j++) begin
        assert (!checks_armed || !(spend[j] && !egress_credit[j] && credit_count[j] == '0));
        assert (!checks_armed || !(egress_credit[j] && !spend[j] && credit_count[j] == FULL_COUNT));
        credit_count[j] <= credit_next[j];
      end
    end
  end

  // slot result to the inputs
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      accept_valid[i] = (phase == 2'd3) & input_matched[i];
    end
    accept_class = input_class;
    accept_outputs = input_accepted;
  end

  // copies to the crossbar
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= (phase == 2'd3) ? output_accepted : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      for (int j = 0; j < LINKS; j++) begin
        copy_source[j] <= granted_candidate[j][3:1];
      end
    end
  end

endmodule
