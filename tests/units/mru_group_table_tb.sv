`timescale 1ns / 1ps

module mru_group_table_tb;

  localparam int WORDS = 256;
  localparam int ACCESSES = 600;
  localparam int DONE_LIMIT = 6;
  localparam int REPORT_LIMIT = 10;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk_core = 1'b0;
  logic cfg_rst = 1'b1;
  logic [1:0] slot_phase = 2'd0;

  logic lookup0_valid = 1'b0;
  logic [7:0] lookup0_address = '0;
  logic lookup1_valid = 1'b0;
  logic [7:0] lookup1_address = '0;
  wire [31:0] lookup_data;

  logic cfg_request = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_address = '0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  wire cfg_done;
  wire [31:0] cfg_rdata;

  logic [31:0] table_model [WORDS];
  bit loaded [WORDS];
  int errors = 0;
  int lookups = 0;
  int cycle = 0;

  // lookup issued in the previous cycle, checked in this one
  bit check_pending = 1'b0;
  logic [7:0] check_address;

  mru_group_table dut (
    .clk_core(clk_core),
    .cfg_rst(cfg_rst),
    .slot_phase(slot_phase),
    .lookup0_valid(lookup0_valid),
    .lookup0_address(lookup0_address),
    .lookup1_valid(lookup1_valid),
    .lookup1_address(lookup1_address),
    .lookup_data(lookup_data),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  always #0.625ns clk_core = !clk_core;

  always @(posedge clk_core) begin
    slot_phase <= slot_phase + 2'd1;
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("UNIT FAIL %0t: %s", $time, message);
    end
  endfunction

  // lookups: link 0 in c0 and link 1 in c1 on random words, data checked in the next cycle
  always @(negedge clk_core) begin
    if (check_pending && (lookup_data !== table_model[check_address])) begin
      fail($sformatf("lookup of word %0d returned %h, expected %h", check_address, lookup_data,
                     table_model[check_address]));
    end
    check_pending = 1'b0;
    lookup0_valid = 1'b0;
    lookup1_valid = 1'b0;
    lookup0_address = 8'($urandom());
    lookup1_address = 8'($urandom());
    if (!cfg_rst && (slot_phase == 2'd0) && ($urandom_range(3) != 0)) begin
      lookup0_valid = 1'b1;
      check_pending = loaded[lookup0_address];
      check_address = lookup0_address;
    end
    if (!cfg_rst && (slot_phase == 2'd1) && ($urandom_range(3) != 0)) begin
      lookup1_valid = 1'b1;
      check_pending = loaded[lookup1_address];
      check_address = lookup1_address;
    end
    if (check_pending) begin
      lookups++;
    end
  end

  // fields that are not sampled hold random values
  task automatic scramble();
    cfg_write = 1'($urandom());
    cfg_address = 8'($urandom());
    cfg_wdata = $urandom();
    cfg_wstrb = 4'($urandom());
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] word;
    word = old;
    for (int k = 0; k < 4; k++) begin
      if (strobes[k]) begin
        word[8*k +: 8] = data[8*k +: 8];
      end
    end
    return word;
  endfunction

  // one configuration access with its fields for exactly one cycle; a read carries random strobes and data
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [3:0] strobes);
    int waited;
    logic [31:0] expected;

    @(negedge clk_core);
    cfg_request = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_wdata = write ? data : $urandom();
    cfg_wstrb = write ? strobes : 4'($urandom_range(15, 1));
    expected = table_model[address];
    @(negedge clk_core);
    cfg_request = 1'b0;
    waited = 1;
    scramble();
    while (!cfg_done && (waited < DONE_LIMIT)) begin
      @(negedge clk_core);
      waited++;
      scramble();
    end
    if (!cfg_done) begin
      fail($sformatf("%s of word %0d not done within %0d cycles", write ? "write" : "read", address, DONE_LIMIT));
    end else if (write) begin
      table_model[address] = merge(table_model[address], data, strobes);
      if (strobes == 4'hF) begin
        loaded[address] = 1'b1;
      end
    end else if (loaded[address] && (cfg_rdata !== expected)) begin
      fail($sformatf("read of word %0d returned %h, expected %h", address, cfg_rdata, expected));
    end
    @(negedge clk_core);
    if (cfg_done) begin
      fail($sformatf("done held for a second cycle after the access to word %0d", address));
    end
    repeat ($urandom_range(3)) @(negedge clk_core);
  endtask

  initial begin
    int word;
    logic [31:0] old;

    repeat (8) @(negedge clk_core);
    cfg_rst = 1'b0;
    repeat (4) @(negedge clk_core);

    // every word written in full
    for (int w = 0; w < WORDS; w++) begin
      access(1'b1, 8'(w), $urandom(), 4'hF);
    end

    // random reads and writes, partial strobes included, each word read back after its write
    for (int n = 0; n < ACCESSES; n++) begin
      word = $urandom_range(WORDS - 1);
      if ($urandom_range(1)) begin
        access(1'b1, 8'(word), $urandom(), 4'($urandom()));
        access(1'b0, 8'(word), '0, '0);
      end else begin
        access(1'b0, 8'(word), '0, '0);
      end
    end

    // a write cut by the reset in the cycle after its request writes nothing and is not reported
    word = $urandom_range(WORDS - 1);
    old = table_model[word];
    @(negedge clk_core);
    cfg_request = 1'b1;
    cfg_write = 1'b1;
    cfg_address = 8'(word);
    cfg_wdata = ~old;
    cfg_wstrb = 4'hF;
    @(negedge clk_core);
    cfg_request = 1'b0;
    cfg_rst = 1'b1;
    repeat (3) begin
      @(negedge clk_core);
      if (cfg_done) begin
        fail("an access cut by the reset was reported done");
      end
    end
    cfg_rst = 1'b0;
    repeat (8) begin
      @(negedge clk_core);
      if (cfg_done) begin
        fail("an access cut by the reset was reported done");
      end
    end
    access(1'b0, 8'(word), '0, '0);

    $display("mru_group_table: %0d accesses, %0d lookups checked, %0d errors", WORDS + ACCESSES, lookups, errors);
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
