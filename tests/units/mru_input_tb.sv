`timescale 1ns / 1ps

module mru_input_tb;

  import mru_pkg::*;

  localparam int AGE_WRAP = 4096;
  localparam int AGED_AGE = 2048;
  localparam int ENTRIES = CLASSES * QUEUE_SLOTS;
  localparam int WALK_SLOTS = ENTRIES + 8;
  localparam int WRAP_HOLD_SLOTS = AGE_WRAP + 104;
  localparam int TIMEOUT_CYCLES = 80000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_rst = 1'b1;
  logic [1:0] phase = 2'd0;
  logic [CLASSES-1:0][3:0] age_shift_cfg = '0;

  logic ing_valid = 1'b0;
  logic ing_first = 1'b0;
  logic ing_class = 1'b0;
  logic [63:0] ing_beat = '0;
  logic ing_keep = 1'b0;
  logic [7:0] ing_fanout = '0;
  logic [9:0] ing_group = '0;
  wire [CLASSES-1:0] ing_free;

  wire inject_taken;
  wire [CLASSES-1:0] head_valid;
  wire [CLASSES-1:0][7:0] head_residue;
  wire [CLASSES-1:0][2:0] head_weight;
  logic accept_valid = 1'b0;
  logic accept_class = 1'b0;
  logic [7:0] accept_outputs = '0;

  wire read_valid;
  wire read_first;
  wire [63:0] read_beat;
  wire overflow_drop;
  wire ecc_corrected;
  wire ecc_uncorrectable;

  // slot number as SLOT counts it, and the arrival slot of every queued cell, oldest first
  int slot = 0;
  int arrivals [CLASSES][QUEUE_SLOTS];
  int oldest [CLASSES] = '{0, 0};
  int queued [CLASSES] = '{0, 0};
  bit parity_seen [CLASSES][2];
  int errors = 0;
  int checks = 0;

  mru_input dut (
    .clk(clk),
    .rst(rst),
    .core_rst(core_rst),
    .phase(phase),
    .age_shift_cfg(age_shift_cfg),
    .ing_valid(ing_valid),
    .ing_first(ing_first),
    .ing_class(ing_class),
    .ing_beat(ing_beat),
    .ing_keep(ing_keep),
    .ing_fanout(ing_fanout),
    .ing_group(ing_group),
    .ing_free(ing_free),
    .inject_offer(1'b0),
    .inject_mask('0),
    .inject_single(1'b0),
    .inject_double(1'b0),
    .inject_taken(inject_taken),
    .head_valid(head_valid),
    .head_residue(head_residue),
    .head_weight(head_weight),
    .accept_valid(accept_valid),
    .accept_class(accept_class),
    .accept_outputs(accept_outputs),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_beat(read_beat),
    .overflow_drop(overflow_drop),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  always #0.625ns clk = !clk;

  always @(posedge clk) begin
    phase <= phase + 2'd1;
    if (core_rst) begin
      slot <= 0;
    end else if (phase == 2'd3) begin
      slot <= slot + 1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("UNIT FAIL %0t: slot %0d: %s", $time, slot, message);
    end
  endfunction

  // min(7, age >> shift), or 7 once the walker must have marked the entry; ages here stay below two wraps
  function automatic int weight(input int age, input int shift);
    if (age >= AGE_WRAP) begin
      return 7;
    end
    return ((age >> shift) > 7) ? 7 : (age >> shift);
  endfunction

  // heads and weights in c1 of every slot, against the cells the bench has sent
  always @(negedge clk) begin
    bit expected_valid;
    int age;
    if (!rst && (phase == 2'd1)) begin
      for (int c = 0; c < CLASSES; c++) begin
        expected_valid = (queued[c] > 0) && (arrivals[c][oldest[c]] < slot);
        if (head_valid[c] !== expected_valid) begin
          fail($sformatf("class %0d head valid %b, expected %b", c, head_valid[c], expected_valid));
        end else if (expected_valid) begin
          age = slot - arrivals[c][oldest[c]];
          checks++;
          if (head_weight[c] !== 3'(weight(age, age_shift_cfg[c]))) begin
            fail($sformatf("class %0d head of arrival %0d (age %0d, shift %0d) has weight %0d, expected %0d", c,
                           arrivals[c][oldest[c]] % AGE_WRAP, age, age_shift_cfg[c], head_weight[c],
                           weight(age, age_shift_cfg[c])));
          end
        end
      end
    end
  end

  task automatic wait_phase(input logic [1:0] wanted);
    do @(negedge clk); while (phase != wanted);
  endtask

  task automatic wait_slots(input int count);
    int last;
    last = slot + count;
    while (slot < last) begin
      @(negedge clk);
    end
  endtask

  // one cell as the partition delivers it: beat 0 in c1, beat 3 with fanout, group and keep in c0 of the
  // next slot, in which its descriptor is written (arrival slot = slot of beat 3)
  task automatic send_cell(input int class_number, input int parity);
    if (parity >= 0) begin
      do wait_phase(2'd1); while (((slot + 1) % 2) != parity);
    end else begin
      wait_phase(2'd1);
    end
    for (int beat = 0; beat < 4; beat++) begin
      ing_valid = 1'b1;
      ing_first = (beat == 0);
      ing_class = 1'(class_number);
      ing_beat = {$urandom(), $urandom()};
      ing_keep = 1'b1;
      ing_fanout = 8'($urandom_range(255, 1));
      ing_group = 10'($urandom());
      if (beat == 3) begin
        arrivals[class_number][(oldest[class_number] + queued[class_number]) % QUEUE_SLOTS] = slot;
        queued[class_number]++;
        parity_seen[class_number][slot % 2] = 1'b1;
      end
      @(negedge clk);
    end
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_keep = 1'b0;
  endtask

  // every output granted in c3, so the head leaves at the end of the slot
  task automatic accept_head(input int class_number);
    wait_phase(2'd3);
    accept_valid = 1'b1;
    accept_class = 1'(class_number);
    accept_outputs = 8'hFF;
    @(negedge clk);
    accept_valid = 1'b0;
    accept_outputs = '0;
    oldest[class_number] = (oldest[class_number] + 1) % QUEUE_SLOTS;
    queued[class_number]--;
  endtask

  task automatic wait_head(input int class_number);
    while (!head_valid[class_number]) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int last_arrival;

    repeat (10) @(negedge clk);
    core_rst = 1'b0;
    rst = 1'b0;
    wait_slots(2);

    // new heads at shift 0, arrival slots even and odd, over their first nine slots
    age_shift_cfg = {4'd0, 4'd0};
    for (int c = 0; c < CLASSES; c++) begin
      for (int n = 0; n < 4; n++) begin
        send_cell(c, n % 2);
        wait_head(c);
        wait_slots(9);
        accept_head(c);
      end
    end

    // fill every entry of the descriptor store, so that each holds an arrival slot from now
    age_shift_cfg = {4'd8, 4'd8};
    for (int n = 0; n < ENTRIES; n++) begin
      send_cell(n % CLASSES, -1);
      wait_head(n % CLASSES);
      accept_head(n % CLASSES);
    end
    last_arrival = slot;

    // once those arrivals are old, two young cells wait in class 1; the walker passes every old entry,
    // none of which is queued, so neither young cell may be marked aged
    wait_slots(last_arrival + AGED_AGE + 2 - slot);
    send_cell(1, -1);
    send_cell(1, -1);
    wait_head(1);
    wait_slots(WALK_SLOTS);
    accept_head(1);
    wait_slots(4);
    accept_head(1);
    wait_slots(2);

    // a head held past the wrap of the age keeps weight 7 through the walker's mark
    send_cell(0, -1);
    wait_head(0);
    wait_slots(WRAP_HOLD_SLOTS);
    accept_head(0);
    wait_slots(4);

    for (int c = 0; c < CLASSES; c++) begin
      if (!parity_seen[c][0] || !parity_seen[c][1]) begin
        fail($sformatf("class %0d did not get heads of both arrival parities", c));
      end
    end

    $display("mru_input: %0d head weights checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 1.25);
    $display("UNIT FAIL time-out after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
