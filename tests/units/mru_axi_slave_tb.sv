`timescale 1ns / 1ps

module mru_axi_slave_tb;

  import mru_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int TIMEOUT_CYCLES = 20000;

  // addresses from the interface manual's register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SLOT = 12'h004;
  localparam logic [11:0] ADDRESS_AGE_SHIFT = 12'h010;
  localparam logic [11:0] ADDRESS_ECC_INJECT = 12'h014;
  localparam logic [11:0] ADDRESS_GT_SELECT = 12'h018;
  localparam logic [11:0] ADDRESS_LINK_ERRORS = 12'h020;
  localparam logic [11:0] ADDRESS_ECC_COUNT = 12'h040;
  localparam logic [11:0] ADDRESS_GROUP_TABLE = 12'h800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  wire [CLASSES-1:0][3:0] age_shift;
  wire [5:0] gt_select;
  wire request;
  wire request_write;
  wire [9:0] request_word;
  wire [31:0] request_wdata;
  wire [3:0] request_wstrb;
  logic acknowledge = 1'b0;
  logic [31:0] acknowledge_rdata = '0;

  // bridge operations as {write, word, wdata, wstrb}
  logic [46:0] executed [$];
  logic [11:0] unlisted [7] = '{12'h00C, 12'h01C, 12'h044, 12'h100, 12'h400, 12'hC00, 12'hFFC};
  int errors = 0;
  int transfers = 0;

  mru_axi_slave dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst(core_rst),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .age_shift(age_shift),
    .gt_select(gt_select),
    .request(request),
    .request_write(request_write),
    .request_word(request_word),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata)
  );

  always #1.25ns clk = !clk;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("UNIT FAIL %0t: %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] bridge_data(input logic [9:0] word);
    return {12'hC0F, word, 10'(~word)};
  endfunction

  // bridge: level request and level acknowledge, after a random delay
  always @(negedge clk) begin
    int delay;
    if (request && !acknowledge) begin
      if (delay == 0) begin
        executed.push_back({request_write, request_word, request_wdata, request_wstrb});
        delay = 1 + $urandom_range(5);
      end
      delay--;
      if (delay == 0) begin
        acknowledge <= 1'b1;
        acknowledge_rdata <= request_write ? 32'hDEAD_BEEF : bridge_data(request_word);
      end
    end else if (acknowledge && !request) begin
      acknowledge <= 1'b0;
    end
  end

  // one write and one read held at a time
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit ar_held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axi_awvalid && s_axi_awready && aw_held) begin
        fail("write address taken while a write is held");
      end
      if (s_axi_wvalid && s_axi_wready && w_held) begin
        fail("write data taken while a write is held");
      end
      if (s_axi_arvalid && s_axi_arready && ar_held) begin
        fail("read address taken while a read is held");
      end
      if (s_axi_bvalid && s_axi_bready) begin
        aw_held = 1'b0;
        w_held = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        ar_held = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held = 1'b1;
      end
    end else begin
      aw_held = 1'b0;
      w_held = 1'b0;
      ar_held = 1'b0;
    end
  end

  // channel drivers
  task automatic send_aw(input logic [11:0] address);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    do @(posedge clk); while (!s_axi_awready);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'($urandom());
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobes);
    @(negedge clk);
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    do @(posedge clk); while (!s_axi_wready);
    @(negedge clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'($urandom());
  endtask

  task automatic take_b(output logic [1:0] response);
    @(negedge clk);
    repeat ($urandom_range(2)) @(negedge clk);
    s_axi_bready = 1'b1;
    do @(posedge clk); while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  // one write, address first, data first or both together
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input logic [1:0] expected);
    logic [1:0] response;
    int order;
    order = $urandom_range(2);
    fork
      begin
        if (order == 1) begin
          repeat (1 + $urandom_range(3)) @(negedge clk);
        end
        send_aw(address);
      end
      begin
        if (order == 0) begin
          repeat (1 + $urandom_range(3)) @(negedge clk);
        end
        send_w(data, strobes);
      end
    join
    take_b(response);
    transfers++;
    if (response !== expected) begin
      fail($sformatf("write of %h at %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge clk); while (!s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom());
    repeat ($urandom_range(2)) @(negedge clk);
    s_axi_rready = 1'b1;
    do @(posedge clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
    transfers++;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if ((response !== expected_response) || ((data & mask) !== (expected & mask))) begin
      fail($sformatf("read at %h returned %h %b, expected %h %b under mask %h", address, data, response, expected,
                     expected_response, mask));
    end
  endtask

  // the bridge saw exactly this operation
  task automatic expect_operation(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes);
    logic [46:0] operation;
    logic seen_write;
    logic [9:0] seen_word;
    logic [31:0] seen_wdata;
    logic [3:0] seen_wstrb;
    if (executed.size() == 0) begin
      fail($sformatf("no bridge operation for %s at %h", write ? "a write" : "a read", address));
      return;
    end
    operation = executed.pop_front();
    {seen_write, seen_word, seen_wdata, seen_wstrb} = operation;
    if ((seen_write !== write) || (seen_word !== address[11:2])
        || (write && ((seen_wdata !== data) || (seen_wstrb !== strobes)))) begin
      fail($sformatf("bridge operation %s word %h data %h strobes %b, expected %s word %h data %h strobes %b",
                     seen_write ? "write" : "read", seen_word, seen_wdata, seen_wstrb, write ? "write" : "read",
                     address[11:2], data, strobes));
    end
  endtask

  function automatic logic [3:0] clamp(input logic [3:0] value);
    return (value > 4'd8) ? 4'd8 : value;
  endfunction

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] response;
    logic [3:0] shift0;
    logic [3:0] shift1;
    logic [5:0] select;
    bit taken;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // reset values and the local registers
    expect_read(ADDRESS_ID, 32'h4D52_5500, 32'hFFFF_FF00, OKAY);
    expect_read(ADDRESS_AGE_SHIFT, 32'h0000_0404, 32'hFFFF_FFFF, OKAY);
    expect_read(ADDRESS_GT_SELECT, 32'h0000_000F, 32'hFFFF_FFFF, OKAY);
    shift0 = 4'd4;
    shift1 = 4'd4;
    select = 6'h0F;
    for (int n = 0; n < 40; n++) begin
      data = $urandom();
      strobes = 4'($urandom());
      address = ($urandom_range(1) ? ADDRESS_AGE_SHIFT : ADDRESS_GT_SELECT) + 12'($urandom_range(3));
      write(address, data, strobes, OKAY);
      if (address[11:2] == ADDRESS_AGE_SHIFT[11:2]) begin
        shift0 = strobes[0] ? clamp(data[3:0]) : shift0;
        shift1 = strobes[1] ? clamp(data[11:8]) : shift1;
      end else if (strobes[0]) begin
        select = data[5:0];
      end
      expect_read(ADDRESS_AGE_SHIFT, {20'h0, shift1, 4'h0, shift0}, 32'hFFFF_FFFF, OKAY);
      expect_read(ADDRESS_GT_SELECT, {26'h0, select}, 32'hFFFF_FFFF, OKAY);
      if ((age_shift[0] !== shift0) || (age_shift[1] !== shift1) || (gt_select !== select)) begin
        fail($sformatf("register outputs %h %h %h, expected %h %h %h", age_shift[0], age_shift[1], gt_select,
                       shift0, shift1, select));
      end
    end

    // words that are not listed
    foreach (unlisted[i]) begin
      expect_read(unlisted[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      write(unlisted[i], $urandom(), 4'hF, SLVERR);
    end
    if (executed.size() != 0) begin
      fail($sformatf("%0d bridge operations for local or unlisted words", executed.size()));
      executed.delete();
    end

    // words of the core side pass through the bridge
    for (int n = 0; n < 60; n++) begin
      case ($urandom_range(4))
        0: address = ADDRESS_SLOT;
        1: address = ADDRESS_ECC_INJECT;
        2: address = ADDRESS_LINK_ERRORS + 12'(4 * $urandom_range(7));
        3: address = ADDRESS_ECC_COUNT;
        default: address = ADDRESS_GROUP_TABLE + 12'(4 * $urandom_range(255));
      endcase
      address = address + 12'($urandom_range(3));
      if ($urandom_range(1)) begin
        data = $urandom();
        strobes = 4'($urandom());
        write(address, data, strobes, OKAY);
        expect_operation(1'b1, address, data, strobes);
      end else begin
        expect_read(address, bridge_data(address[11:2]), 32'hFFFF_FFFF, OKAY);
        expect_operation(1'b0, address, '0, '0);
      end
    end

    // a master that offers its next write address early: it waits for the response of the first write
    for (int n = 0; n < 8; n++) begin
      address = ADDRESS_GROUP_TABLE + 12'(4 * $urandom_range(255));
      data = $urandom();
      send_aw(address);
      @(negedge clk);
      s_axi_awaddr = ADDRESS_GROUP_TABLE + 12'(4 * $urandom_range(255));
      s_axi_awvalid = 1'b1;
      taken = 1'b0;
      repeat (6) begin
        @(posedge clk);
        taken = taken || s_axi_awready;
      end
      if (taken) begin
        fail("a second write address was taken before the data of the first");
      end
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      send_w(data, 4'hF);
      take_b(response);
      if (response !== OKAY) begin
        fail($sformatf("write at %h answered %b", address, response));
      end
      expect_operation(1'b1, address, data, 4'hF);
    end

    // a write and a read that start waiting in the same cycle: the write goes first
    for (int n = 0; n < 8; n++) begin
      address = ADDRESS_GROUP_TABLE + 12'(4 * $urandom_range(255));
      data = $urandom();
      @(negedge clk);
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = ADDRESS_SLOT;
      s_axi_arvalid = 1'b1;
      @(posedge clk);
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        fail("an idle slave did not take a write and a read together");
      end
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      fork
        take_b(response);
        begin
          repeat ($urandom_range(2)) @(negedge clk);
          s_axi_rready = 1'b1;
          do @(posedge clk); while (!s_axi_rvalid);
          if (s_axi_rdata !== bridge_data(ADDRESS_SLOT[11:2])) begin
            fail($sformatf("read beside a write returned %h", s_axi_rdata));
          end
          @(negedge clk);
          s_axi_rready = 1'b0;
        end
      join
      transfers += 2;
      expect_operation(1'b1, address, data, 4'hF);
      expect_operation(1'b0, ADDRESS_SLOT, '0, '0);
    end

    // no ready while either reset is in force
    for (int n = 0; n < 2; n++) begin
      @(negedge clk);
      if (n == 0) begin
        core_rst = 1'b1;
      end else begin
        rst_n = 1'b0;
      end
      @(posedge clk);
      repeat (6) begin
        @(posedge clk);
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("ready high during the %s reset", (n == 0) ? "core" : "configuration"));
        end
      end
      @(negedge clk);
      core_rst = 1'b0;
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      expect_read(ADDRESS_ID, 32'h4D52_5500, 32'hFFFF_FF00, OKAY);
    end

    $display("mru_axi_slave: %0d transfers, %0d errors", transfers, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 2.5);
    $display("UNIT FAIL time-out after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
