module mru_input
  import mru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_rst,
  input  logic [1:0] phase,
  input  logic [CLASSES-1:0][3:0] age_shift_cfg,

  input  logic ing_valid,
  input  logic ing_first,
  input  logic ing_class,
  input  logic [63:0] ing_beat,
  input  logic ing_keep,
  input  logic [7:0] ing_fanout,
  input  logic [9:0] ing_group,
  output logic [CLASSES-1:0] ing_free,

  input  logic inject_offer,
  input  logic [DESC_BITS-1:0] inject_mask,
  input  logic inject_single,
  input  logic inject_double,
  output logic inject_taken,

  output logic [CLASSES-1:0] head_valid,
  output logic [CLASSES-1:0][7:0] head_residue,
  output logic [CLASSES-1:0][2:0] head_weight,
  input  logic accept_valid,
  input  logic accept_class,
  input  logic [7:0] accept_outputs,

  output logic read_valid,
  output logic read_first,
  output logic [63:0] read_beat,

  output logic overflow_drop,
  output logic ecc_corrected,
  output logic ecc_uncorrectable
);

  localparam logic [1:0] WALK_PHASE = 2'd2;
  localparam logic [1:0] WEIGHT_PHASE = 2'd2;
  localparam logic [1:0] LAST_PHASE = 2'd3;
  localparam logic [1:0] LAST_BEAT = 2'd3;
  localparam logic [4:0] QUEUE_FULL = 5'(QUEUE_SLOTS);

  // descriptor fields
  localparam int RESIDUE_LSB = 0;
  localparam int FANOUT_LSB = 8;
  localparam int GROUP_LSB = 16;
  localparam int CLASS_BIT = 26;
  localparam int ARRIVAL_LSB = 27;

  logic [11:0] slot;
  logic [11:0] slot_next;
  logic [CLASSES-1:0][3:0] age_shift;

  logic in_valid;
  logic in_first;
  logic in_class;
  logic [63:0] in_beat;
  logic in_keep;
  logic [7:0] in_fanout;
  logic [9:0] in_group;

  logic cell_open;
  logic cell_blocked;
  logic [1:0] beat_expected;
  logic [1:0] beat_number;
  logic beat_live;
  logic beat_blocked;
  logic last_beat;
  logic commit;
  logic overflow;
  logic [CLASSES-1:0] commit_class;

  logic [CLASSES-1:0][4:0] count;
  logic [CLASSES-1:0][3:0] head_pointer;
  logic [CLASSES-1:0][3:0] tail_pointer;
  logic [CLASSES-1:0] queue_full;

  logic bank_write_enable;
  logic [6:0] bank_write_address;
  logic desc_write_enable;
  logic [4:0] desc_write_address;
  logic [DESC_DATA_BITS-1:0] desc_write_data;
  logic [DESC_BITS-1:0] desc_write_invert;

  logic [CLASSES-1:0] next_valid;
  logic [CLASSES-1:0] next_dead;
  logic [CLASSES-1:0][7:0] next_residue;
  logic [CLASSES-1:0][11:0] next_arrival;
  logic [CLASSES-1:0][3:0] next_index;
  logic [CLASSES-1:0][11:0] head_arrival;
  logic [CLASSES-1:0] fetch_pending;
  logic [CLASSES-1:0] bypass;
  logic bypass_any;
  logic [CLASSES-1:0] need_fetch;
  logic fetch_issue;
  logic fetch_class;
  logic [3:0] fetch_slot;
  logic walk_issue;
  logic [4:0] walk_entry;
  logic desc_read_enable;
  logic [4:0] desc_read_address;
  logic [DESC_DATA_BITS-1:0] desc_read_data;
  logic desc_corrected;
  logic desc_uncorrectable;

  logic read1_fetch;
  logic read1_walk;
  logic [4:0] read1_entry;
  logic read2_fetch;
  logic read2_walk;
  logic [4:0] read2_entry;
  logic [CLASSES-1:0] land;

  logic walk_check;
  logic [4:0] walk_checked;
  logic [11:0] walk_arrival;
  logic [11:0] walk_age;
  logic [3:0] walk_offset;
  logic walk_occupied;
  logic set_aged;
  logic [CLASSES*QUEUE_SLOTS-1:0] aged;

  logic slot_end;
  logic [CLASSES-1:0] chosen;
  logic [CLASSES-1:0][7:0] residue_left;
  logic [CLASSES-1:0] dequeue;
  logic [CLASSES-1:0] head_free;
  logic [CLASSES-1:0] take_next;
  logic [CLASSES-1:0] drop_dead;
  logic [CLASSES-1:0] dead_waiting;
  logic [CLASSES-1:0] vacant_drop;
  logic [CLASSES-1:0][4:0] count_base;
  logic [CLASSES-1:0][4:0] count_if_dequeue;
  logic [CLASSES-1:0][4:0] count_if_stay;
  logic [CLASSES-1:0][3:0] pointer_if_dequeue;
  logic [CLASSES-1:0][3:0] pointer_if_stay;
  logic [CLASSES-1:0][2:0] credit_if_dequeue;
  logic [CLASSES-1:0][2:0] credit_if_stay;
  logic [CLASSES-1:0][11:0] weight_arrival;
  logic [CLASSES-1:0] weight_aged;
  logic [CLASSES-1:0][2:0] next_weight;
  logic [CLASSES-1:0][2:0] head_weight_next;

  logic [CLASSES-1:0][1:0] credit_pending;
  logic [CLASSES-1:0][2:0] credit_total;

  logic start_read;
  logic read_active;
  logic [6:0] read_address;
  logic read_issued;
  logic read_issued_first;

  // own slot counter, in step with the SLOT register, so that ages need no slot number from across the die
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= 12'd0;
      slot_next <= 12'd1;
    end else if (phase == LAST_PHASE) begin
      slot <= slot_next;
      slot_next <= slot_next + 12'd1;
    end
  end

  // age shifts from clk_cfg, registered before the weight logic
  always_ff @(posedge clk) begin
    age_shift <= age_shift_cfg;
  end

  // input registers
  always_ff @(posedge clk) begin
    in_class <= ing_class;
    in_beat <= ing_beat;
    in_keep <= ing_keep;
    in_fanout <= ing_fanout;
    in_group <= ing_group;
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= ing_valid;
      in_first <= ing_valid && ing_first;
    end
  end

  // beat tracking
  // a queue that is full at beat 0 blocks the whole cell, so a stored cell is never overwritten
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      queue_full[c] = (count[c] == QUEUE_FULL);
    end
  end

  always_comb begin
    beat_number = in_first ? 2'd0 : beat_expected;
    beat_live = in_valid && (in_first || cell_open);
    beat_blocked = in_first ? queue_full[in_class] : cell_blocked;
    last_beat = beat_live && (beat_number == LAST_BEAT);
    commit = last_beat && !beat_blocked && in_keep;
    overflow = last_beat && beat_blocked && in_keep;
    for (int c = 0; c < CLASSES; c++) begin
      commit_class[c] = commit && (in_class == 1'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_open <= 1'b0;
      cell_blocked <= 1'b0;
      beat_expected <= 2'd0;
    end else if (beat_live) begin
      cell_open <= (beat_number != LAST_BEAT);
      cell_blocked <= beat_blocked;
      beat_expected <= beat_number + 2'd1;
    end
  end

  // cell bank
  always_comb begin
    bank_write_enable = beat_live && !beat_blocked;
    bank_write_address = {in_class, tail_pointer[in_class], beat_number};
  end

  mru_cell_bank u_cell_bank (
    .clk(clk),
    .write_enable(bank_write_enable),
    .write_address(bank_write_address),
    .write_data(in_beat),
    .read_enable(read_active),
    .read_address(read_address),
    .read_data(read_beat)
  );

  // descriptor write with beat 3
  always_comb begin
    desc_write_enable = commit;
    desc_write_address = {in_class, tail_pointer[in_class]};
    desc_write_data = '0;
    desc_write_data[RESIDUE_LSB +: 8] = in_fanout;
    desc_write_data[FANOUT_LSB +: 8] = in_fanout;
    desc_write_data[GROUP_LSB +: 10] = in_group;
    desc_write_data[CLASS_BIT] = in_class;
    desc_write_data[ARRIVAL_LSB +: 12] = slot;
    desc_write_invert = inject_offer ? inject_mask : '0;
  end

  // descriptor reads: fetches in c0 and c1, the walker in c2
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      need_fetch[c] = !next_valid[c] && !fetch_pending[c] && (count[c] > 5'(head_valid[c]));
      bypass[c] = commit_class[c] && (count[c] == 5'(head_valid[c])) && !next_valid[c] && !fetch_pending[c];
    end
    bypass_any = (bypass != '0);
    fetch_issue = ((phase == 2'd0) || (phase == 2'd1)) && (need_fetch != '0);
    fetch_class = !need_fetch[0];
    fetch_slot = head_pointer[fetch_class] + 4'(head_valid[fetch_class]);
    walk_issue = (phase == WALK_PHASE);
    desc_read_enable = fetch_issue || walk_issue;
    desc_read_address = walk_issue ? walk_entry : {fetch_class, fetch_slot};
  end

  mru_descriptor_store u_descriptor_store (
    .clk(clk),
    .write_enable(desc_write_enable),
    .write_address(desc_write_address),
    .write_data(desc_write_data),
    .write_invert(desc_write_invert),
    .read_enable(desc_read_enable),
    .read_address(desc_read_address),
    .read_data(desc_read_data),
    .read_corrected(desc_corrected),
    .read_uncorrectable(desc_uncorrectable)
  );

  // read tags: stage 1 while the macro reads, stage 2 while the raw word is decoded
  always_ff @(posedge clk) begin
    read1_entry <= desc_read_address;
    read2_entry <= read1_entry;
    if (rst) begin
      read1_fetch <= 1'b0;
      read1_walk <= 1'b0;
      read2_fetch <= 1'b0;
      read2_walk <= 1'b0;
    end else begin
      read1_fetch <= fetch_issue && !walk_issue;
      read1_walk <= walk_issue;
      read2_fetch <= read1_fetch;
      read2_walk <= read1_walk;
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      land[c] = read2_fetch && (read2_entry[4] == 1'(c));
    end
  end

  // walker
  always_ff @(posedge clk) begin
    walk_arrival <= desc_read_data[ARRIVAL_LSB +: 12];
    walk_checked <= read2_entry;
    if (rst) begin
      walk_entry <= 5'd0;
      walk_check <= 1'b0;
    end else begin
      walk_entry <= walk_entry + 5'(walk_issue);
      walk_check <= read2_walk && !desc_uncorrectable;
    end
  end

  always_comb begin
    walk_age = slot - walk_arrival;
    walk_offset = walk_checked[3:0] - head_pointer[walk_checked[4]];
    walk_occupied = (5'(walk_offset) < count[walk_checked[4]]);
    set_aged = walk_check && walk_occupied && (walk_age >= 12'(AGED_THRESHOLD));
  end

  // aged marks by entry {class, slot}, cleared when the slot is written again
  // the walker marks only occupied entries and a commit writes a free one, so the two never meet
  always_ff @(posedge clk) begin
    if (rst) begin
      aged <= '0;
    end else begin
      if (set_aged) begin
        aged[walk_checked] <= 1'b1;
      end
      if (commit) begin
        aged[desc_write_address] <= 1'b0;
      end
    end
  end

  // weights for the coming slot: the head's in c2, the next descriptor's in c3, which may land at the end of c2
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (slot_end) begin
        weight_arrival[c] = next_arrival[c];
        weight_aged[c] = aged[5'(c * QUEUE_SLOTS) + 5'(next_index[c])];
      end else begin
        weight_arrival[c] = head_arrival[c];
        weight_aged[c] = aged[5'(c * QUEUE_SLOTS) + 5'(head_pointer[c])];
      end
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : gen_class
    mru_age_weight u_weight (
      .slot(slot_next),
      .arrival(weight_arrival[c]),
      .aged(weight_aged[c]),
      .shift(age_shift[c]),
      .weight(next_weight[c])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_weight_next <= '0;
    end else if (phase == WEIGHT_PHASE) begin
      head_weight_next <= next_weight;
    end
  end

  // head update at the end of c3
  // accept is combinational from the scheduler and arrives late in c3, so every count is prepared for both
  // outcomes and the dequeue decision only selects
  always_comb begin
    slot_end = (phase == LAST_PHASE);
    for (int c = 0; c < CLASSES; c++) begin
      dead_waiting[c] = next_valid[c] && next_dead[c];
      vacant_drop[c] = slot_end && !head_valid[c] && dead_waiting[c];
      count_base[c] = count[c] + 5'(commit_class[c]);
      count_if_dequeue[c] = count_base[c] - (dead_waiting[c] ? 5'd2 : 5'd1);
      count_if_stay[c] = count_base[c] - 5'(vacant_drop[c]);
      pointer_if_dequeue[c] = head_pointer[c] + (dead_waiting[c] ? 4'd2 : 4'd1);
      pointer_if_stay[c] = head_pointer[c] + 4'(vacant_drop[c]);
      credit_if_dequeue[c] = 3'(credit_pending[c]) + (dead_waiting[c] ? 3'd2 : 3'd1);
      credit_if_stay[c] = 3'(credit_pending[c]) + 3'(vacant_drop[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      chosen[c] = slot_end && accept_valid && (accept_class == 1'(c)) && head_valid[c];
      residue_left[c] = head_residue[c] & ~accept_outputs;
      dequeue[c] = chosen[c] && (residue_left[c] == 8'h00);
      head_free[c] = !head_valid[c] || dequeue[c];
      take_next[c] = slot_end && head_free[c] && next_valid[c] && !next_dead[c];
      drop_dead[c] = slot_end && head_free[c] && dead_waiting[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_residue <= '0;
      head_weight <= '0;
      head_arrival <= '0;
    end else if (slot_end) begin
      for (int c = 0; c < CLASSES; c++) begin
        head_weight[c] <= take_next[c] ? next_weight[c] : head_weight_next[c];
        if (take_next[c]) begin
          head_valid[c] <= 1'b1;
          head_residue[c] <= next_residue[c];
          head_arrival[c] <= next_arrival[c];
        end else if (chosen[c]) begin
          head_valid[c] <= !dequeue[c];
          head_residue[c] <= residue_left[c];
        end
      end
    end
  end

  // prefetched next descriptor, from a fetch or straight from a commit into a queue whose entries are all loaded
  // a bypassed descriptor is never read back, so its injected error is accounted here as the decoder would find it
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= '0;
      fetch_pending <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (land[c] || bypass[c]) begin
          next_valid[c] <= 1'b1;
        end else if (take_next[c] || drop_dead[c]) begin
          next_valid[c] <= 1'b0;
        end
        if (fetch_issue && (fetch_class == 1'(c))) begin
          fetch_pending[c] <= 1'b1;
        end else if (land[c]) begin
          fetch_pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (land[c]) begin
        next_dead[c] <= desc_uncorrectable;
        next_residue[c] <= desc_read_data[RESIDUE_LSB +: 8];
        next_arrival[c] <= desc_read_data[ARRIVAL_LSB +: 12];
        next_index[c] <= read2_entry[3:0];
      end else if (bypass[c]) begin
        next_dead[c] <= inject_offer && inject_double;
        next_residue[c] <= in_fanout;
        next_arrival[c] <= slot;
        next_index[c] <= tail_pointer[c];
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        count[c] <= dequeue[c] ? count_if_dequeue[c] : count_if_stay[c];
        head_pointer[c] <= dequeue[c] ? pointer_if_dequeue[c] : pointer_if_stay[c];
        tail_pointer[c] <= tail_pointer[c] + 4'(commit_class[c]);
      end
    end
  end

  // class credits, one per class per cycle
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      credit_total[c] = dequeue[c] ? credit_if_dequeue[c] : credit_if_stay[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= '0;
      ing_free <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        ing_free[c] <= (credit_total[c] != 3'd0);
        credit_pending[c] <= 2'(credit_total[c] - 3'(credit_total[c] != 3'd0));
      end
    end
  end

  // bank reads of the accepted cell in the next slot
  always_comb begin
    start_read = slot_end && accept_valid && head_valid[accept_class];
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_address <= {accept_class, head_pointer[accept_class], 2'd0};
    end else if (read_active) begin
      read_address[1:0] <= read_address[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_issued <= 1'b0;
      read_issued_first <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      if (start_read) begin
        read_active <= 1'b1;
      end else if (read_active && (read_address[1:0] == LAST_BEAT)) begin
        read_active <= 1'b0;
      end
      read_issued <= read_active;
      read_issued_first <= read_active && (read_address[1:0] == 2'd0);
      read_valid <= read_issued;
      read_first <= read_issued_first;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_drop <= 1'b0;
      inject_taken <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      overflow_drop <= overflow;
      inject_taken <= commit && inject_offer;
      ecc_corrected <= (bypass_any && inject_offer && inject_single) || (read2_fetch && desc_corrected);
      ecc_uncorrectable <= (bypass_any && inject_offer && inject_double) || (read2_fetch && desc_uncorrectable);
    end
  end

endmodule
