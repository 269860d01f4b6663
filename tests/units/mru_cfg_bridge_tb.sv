`timescale 1ns / 1ps

module mru_cfg_bridge_tb;

  import mru_pkg::*;

  localparam int WORDS = 256;
  localparam int ACCESSES = 200;
  localparam int RESET_CYCLES = 10;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam logic [9:0] GROUP_TABLE_WORD = 10'h200;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic cfg_rst = 1'b1;
  logic rst = 1'b1;
  logic [1:0] phase = 2'd0;

  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [9:0] request_word = '0;
  logic [31:0] request_wdata = '0;
  logic [3:0] request_wstrb = '0;
  wire acknowledge;
  wire [31:0] acknowledge_rdata;
  logic [5:0] gt_select = 6'h0F;

  wire [LINKS-1:0] inject_offer;
  wire [DESC_BITS-1:0] inject_mask;
  wire inject_single;
  wire inject_double;

  wire [PORTS-1:0] cfg_request;
  wire cfg_write;
  wire [7:0] cfg_address;
  wire [31:0] cfg_wdata;
  wire [3:0] cfg_wstrb;
  logic [PORTS-1:0] cfg_done = '0;
  logic [PORTS-1:0][31:0] cfg_rdata = '0;

  // partition group tables, each with the configuration port's schedule: read in c2, merged write in c3
  logic [31:0] table_model [PORTS][WORDS];
  logic [PORTS-1:0] pending = '0;
  logic [PORTS-1:0] active = '0;
  logic [PORTS-1:0] held_write;
  logic [7:0] held_address [PORTS];
  logic [31:0] held_wdata [PORTS];
  logic [3:0] held_wstrb [PORTS];

  // accesses seen at the partition pins
  int issued [PORTS];
  logic seen_write [PORTS];
  logic [7:0] seen_address [PORTS];
  logic [31:0] seen_wdata [PORTS];
  logic [3:0] seen_wstrb [PORTS];

  int errors = 0;
  int operations = 0;

  mru_cfg_bridge dut (
    .clk(clk),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst),
    .rst(rst),
    .phase(phase),
    .request(request),
    .request_write(request_write),
    .request_word(request_word),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata),
    .gt_select(gt_select),
    .inject_offer(inject_offer),
    .inject_mask(inject_mask),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .inject_taken('0),
    .overflow_drop('0),
    .ecc_corrected('0),
    .ecc_uncorrectable('0),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .evt_crc('0),
    .evt_class('0)
  );

  always #0.625ns clk = !clk;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("UNIT FAIL %0t: %s", $time, message);
    end
  endfunction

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

  always @(posedge clk) begin
    if (core_rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (cfg_request[p]) begin
        held_write[p] <= cfg_write;
        held_address[p] <= cfg_address;
        held_wdata[p] <= cfg_wdata;
        held_wstrb[p] <= cfg_wstrb;
        issued[p]++;
        seen_write[p] = cfg_write;
        seen_address[p] = cfg_address;
        seen_wdata[p] = cfg_wdata;
        seen_wstrb[p] = cfg_wstrb;
      end
      pending[p] <= cfg_request[p] || (pending[p] && (phase != 2'd2));
      active[p] <= pending[p] && (phase == 2'd2);
      cfg_done[p] <= active[p];
      if (pending[p] && (phase == 2'd2)) begin
        cfg_rdata[p] <= table_model[p][held_address[p]];
      end
      if (active[p] && held_write[p]) begin
        table_model[p][held_address[p]] <= merge(table_model[p][held_address[p]], held_wdata[p], held_wstrb[p]);
      end
    end
  end

  // the slave's side of the handshake: fields first, request a cycle later, drop after the acknowledge
  task automatic start(input logic write, input logic [7:0] address, input logic [31:0] data,
                       input logic [3:0] strobes);
    @(negedge clk);
    request_write = write;
    request_word = GROUP_TABLE_WORD | 10'(address);
    request_wdata = data;
    request_wstrb = write ? strobes : 4'h0;
    @(negedge clk);
    @(negedge clk);
    request = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      issued[p] = 0;
    end
  endtask

  task automatic finish(output logic [31:0] data);
    int waited;
    waited = 0;
    while (!acknowledge && (waited < 100)) begin
      @(negedge clk);
      waited++;
    end
    if (!acknowledge) begin
      fail("no acknowledge within 100 cycles");
    end
    data = acknowledge_rdata;
    @(negedge clk);
    @(negedge clk);
    request = 1'b0;
    while (acknowledge) begin
      @(negedge clk);
    end
    operations++;
  endtask

  // every partition that the access names saw it the given number of times, with these fields
  task automatic expect_issued(input logic [PORTS-1:0] named, input int times, input logic write,
                               input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    for (int p = 0; p < PORTS; p++) begin
      if (issued[p] != (named[p] ? times : 0)) begin
        fail($sformatf("partition %0d saw the access %0d times, expected %0d", p, issued[p], named[p] ? times : 0));
      end else if (named[p] && ((seen_write[p] !== write) || (seen_address[p] !== address)
                               || (write && ((seen_wdata[p] !== data) || (seen_wstrb[p] !== strobes))))) begin
        fail($sformatf("partition %0d saw %s word %0d data %h strobes %b, expected %s word %0d data %h strobes %b",
                       p, seen_write[p] ? "write" : "read", seen_address[p], seen_wdata[p], seen_wstrb[p],
                       write ? "write" : "read", address, data, strobes));
      end
    end
  endtask

  initial begin
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [31:0] returned;
    logic [31:0] expected;
    int port;

    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        table_model[p][w] = $urandom();
      end
    end
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    cfg_rst = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // writes to the named partitions and reads from the selected one
    for (int n = 0; n < ACCESSES; n++) begin
      gt_select = 6'($urandom());
      address = 8'($urandom());
      if ($urandom_range(1)) begin
        data = $urandom();
        strobes = 4'($urandom());
        start(1'b1, address, data, strobes);
        finish(returned);
        expect_issued(gt_select[3:0], 1, 1'b1, address, data, strobes);
      end else begin
        port = gt_select[5:4];
        expected = table_model[port][address];
        start(1'b0, address, '0, '0);
        finish(returned);
        expect_issued(PORTS'(1) << port, 1, 1'b0, address, '0, '0);
        if (returned !== expected) begin
          fail($sformatf("read of partition %0d word %0d returned %h, expected %h", port, address, returned,
                         expected));
        end
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end

    // a data-path reset after the access has gone out: the same access again to every named partition
    for (int n = 0; n < 8; n++) begin
      gt_select = {2'($urandom()), 4'($urandom_range(15, 1))};
      address = 8'($urandom());
      data = $urandom();
      strobes = 4'($urandom_range(15, 1));
      start(1'b1, address, data, strobes);
      while (cfg_request == '0) begin
        @(negedge clk);
      end
      repeat ($urandom_range(2)) @(negedge clk);
      rst = 1'b1;

      // on even passes a configuration reset comes with it: the slave drops its request and, once out of
      // reset, starts its next operation while the data path is still in reset
      if (n % 2 == 0) begin
        request = 1'b0;
        repeat (3) @(negedge clk);
        request_write = 1'($urandom());
        request_word = GROUP_TABLE_WORD | 10'(8'(~address));
        request_wdata = ~data;
        request_wstrb = ~strobes;
        repeat (2) @(negedge clk);
        request = 1'b1;
      end
      repeat (RESET_CYCLES) @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        issued[p] = 0;
      end
      rst = 1'b0;
      while (!acknowledge) begin
        @(negedge clk);
      end
      expect_issued(gt_select[3:0], 1, 1'b1, address, data, strobes);
      finish(returned);
      repeat (4) @(negedge clk);
    end

    // a core reset clears the bridge, which executes the held operation again
    gt_select = 6'h0F;
    address = 8'($urandom());
    data = $urandom();
    start(1'b1, address, data, 4'hF);
    repeat (2) @(negedge clk);
    core_rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      issued[p] = 0;
    end
    core_rst = 1'b0;
    finish(returned);
    expect_issued(4'hF, 1, 1'b1, address, data, 4'hF);
    for (int p = 0; p < PORTS; p++) begin
      if (table_model[p][address] !== data) begin
        fail($sformatf("partition %0d word %0d holds %h after the repeated write, expected %h", p, address,
                       table_model[p][address], data));
      end
    end

    $display("mru_cfg_bridge: %0d operations, %0d errors", operations, errors);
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
