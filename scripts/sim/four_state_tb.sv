`timescale 1ns / 1ps

module four_state_tb;

  localparam int LINKS = 8;
  localparam int PORTS = 4;
  localparam int CHAINS = 22;
  localparam realtime CORE_HALF_PERIOD = 0.625ns;
  localparam realtime DRIVE_DELAY = 0.1ns;
  localparam int RESET_CORE_CYCLES = 32;
  localparam int TIMEOUT_CELL_CLOCKS = 64;

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cell_rst_n = 1'b0;
  logic div_rst_n = 1'b0;
  wire [PORTS-1:0] cell_phase;
  wire cfg_phase;

  logic [255:0] rx_data [LINKS];
  logic [1:0] rx_valid [LINKS];
  wire [1:0] rx_credit [LINKS];
  wire [255:0] tx_data [LINKS];
  wire tx_valid [LINKS];
  logic tx_credit [LINKS];

  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [31:0] expected_id;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mru_top dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cell_rst_n(cell_rst_n),
    .div_rst_n(div_rst_n),
    .cell_phase(cell_phase),
    .cfg_phase(cfg_phase),
    .link0_rx_data(rx_data[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_credit(rx_credit[0]),
    .link0_tx_data(tx_data[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_credit(tx_credit[0]),
    .link1_rx_data(rx_data[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_credit(rx_credit[1]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(tx_credit[1]),
    .link2_rx_data(rx_data[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_credit(rx_credit[2]),
    .link2_tx_data(tx_data[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_credit(tx_credit[2]),
    .link3_rx_data(rx_data[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_credit(rx_credit[3]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(tx_credit[3]),
    .link4_rx_data(rx_data[4]),
    .link4_rx_valid(rx_valid[4]),
    .link4_rx_credit(rx_credit[4]),
    .link4_tx_data(tx_data[4]),
    .link4_tx_valid(tx_valid[4]),
    .link4_tx_credit(tx_credit[4]),
    .link5_rx_data(rx_data[5]),
    .link5_rx_valid(rx_valid[5]),
    .link5_rx_credit(rx_credit[5]),
    .link5_tx_data(tx_data[5]),
    .link5_tx_valid(tx_valid[5]),
    .link5_tx_credit(tx_credit[5]),
    .link6_rx_data(rx_data[6]),
    .link6_rx_valid(rx_valid[6]),
    .link6_rx_credit(rx_credit[6]),
    .link6_tx_data(tx_data[6]),
    .link6_tx_valid(tx_valid[6]),
    .link6_tx_credit(tx_credit[6]),
    .link7_rx_data(rx_data[7]),
    .link7_rx_valid(rx_valid[7]),
    .link7_rx_credit(rx_credit[7]),
    .link7_tx_data(tx_data[7]),
    .link7_tx_valid(tx_valid[7]),
    .link7_tx_credit(tx_credit[7]),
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
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = !clk_core;

  // control outputs, then the two data buses while their valid is high
  localparam int CONTROLS = 12 + 3 * LINKS;
  string control_name [CONTROLS];
  logic [CHAINS-1:0] control_value [CONTROLS];

  task automatic sample_controls();
    control_value[0] = s_axi_awready;
    control_value[1] = s_axi_wready;
    control_value[2] = s_axi_bvalid;
    control_value[3] = s_axi_bresp;
    control_value[4] = s_axi_arready;
    control_value[5] = s_axi_rvalid;
    control_value[6] = s_axi_rresp;
    control_value[7] = cell_phase;
    control_value[8] = cfg_phase;
    control_value[9] = scan_out;
    for (int n = 0; n < LINKS; n++) begin
      control_value[10 + 3 * n] = tx_valid[n];
      control_value[11 + 3 * n] = rx_credit[n][0];
      control_value[12 + 3 * n] = rx_credit[n][1];
    end
    control_value[10 + 3 * LINKS] = (s_axi_rvalid === 1'b1 && ^s_axi_rdata === 1'bx) ? 'x : '0;
    control_value[11 + 3 * LINKS] = '0;
    for (int n = 0; n < LINKS; n++) begin
      if (tx_valid[n] === 1'b1 && ^tx_data[n] === 1'bx) begin
        control_value[11 + 3 * LINKS] = 'x;
      end
    end
  endtask

  initial begin
    control_name[0] = "s_axi_awready";
    control_name[1] = "s_axi_wready";
    control_name[2] = "s_axi_bvalid";
    control_name[3] = "s_axi_bresp";
    control_name[4] = "s_axi_arready";
    control_name[5] = "s_axi_rvalid";
    control_name[6] = "s_axi_rresp";
    control_name[7] = "cell_phase";
    control_name[8] = "cfg_phase";
    control_name[9] = "scan_out";
    for (int n = 0; n < LINKS; n++) begin
      control_name[10 + 3 * n] = $sformatf("link%0d_tx_valid", n);
      control_name[11 + 3 * n] = $sformatf("link%0d_rx_credit[0]", n);
      control_name[12 + 3 * n] = $sformatf("link%0d_rx_credit[1]", n);
    end
    control_name[10 + 3 * LINKS] = "s_axi_rdata with s_axi_rvalid";
    control_name[11 + 3 * LINKS] = "linkN_tx_data with linkN_tx_valid";
  end

  // checks at every falling core edge, once the resets have acted
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  logic [CHAINS-1:0] first_unknown_value [CONTROLS];
  logic previous_valid [LINKS];
  logic [1:0] previous_credit [LINKS];
  int copies [LINKS];
  int credits [LINKS];
  int other_errors = 0;
  int unknown_at_start = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      sample_controls();
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (^control_value[i] === 1'bx) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = checked_cycles;
            first_unknown_value[i] = control_value[i];
          end
          unknown_count[i]++;
        end
      end
      for (int n = 0; n < LINKS; n++) begin
        copies[n] += tx_valid[n] === 1'b1 && previous_valid[n] !== 1'b1;
        credits[n] += rx_credit[n] != 2'b00 && previous_credit[n] == 2'b00;
        previous_valid[n] = tx_valid[n];
        previous_credit[n] = rx_credit[n];
      end
    end
  end

  // a cell_phase bit sampled high at a core edge marks that edge as a clk_cell edge of its partition
  task automatic wait_cell_edge(int port);
    logic phase_before;
    do begin
      #(DRIVE_DELAY);
      phase_before = cell_phase[port];
      @(posedge clk_core);
    end while (phase_before !== 1'b1);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cfg_edge();
    logic phase_before;
    do begin
      #(DRIVE_DELAY);
      phase_before = cfg_phase;
      @(posedge clk_core);
    end while (phase_before !== 1'b1);
    #(DRIVE_DELAY);
  endtask

  // inputs whose valid is low carry unknown data, or with +idle_data_known a fixed pattern
  bit idle_known = 1'b0;

  function automatic logic [255:0] idle_value();
    if (idle_known) begin
      return {8{32'h5A3C_96E1}};
    end
    return 'x;
  endfunction

  // link side
  function automatic logic [31:0] cell_crc(input logic [223:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 224; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] make_cell(input logic [9:0] group, input bit good_crc);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = 32'hA5C3_0F00 + w;
    end
    data[9:0] = group;
    data[10] = 1'b0;
    data[255:224] = cell_crc(data[223:0]) ^ {31'b0, !good_crc};
    return data;
  endfunction

  task automatic send_cell(int link, input logic [255:0] data);
    wait_cell_edge(link / 2);
    rx_data[link] = data;
    rx_valid[link] = 2'b01;
    wait_cell_edge(link / 2);
    rx_data[link] = idle_value();
    rx_valid[link] = 2'b00;
  endtask

  task automatic give_tx_credit(int link);
    wait_cell_edge(link / 2);
    tx_credit[link] = 1'b1;
    wait_cell_edge(link / 2);
    tx_credit[link] = 1'b0;
  endtask

  // AXI side, on clk_cfg edges
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    wait_cfg_edge();
    s_axi_awaddr = address;
    s_axi_awprot = 3'b000;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      logic address_taken;
      logic data_taken;
      address_taken = s_axi_awready === 1'b1;
      data_taken = s_axi_wready === 1'b1;
      wait_cfg_edge();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(idle_value());
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'(idle_value());
        s_axi_wstrb = 4'(idle_value());
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      wait_cfg_edge();
    end
    response = s_axi_bresp;
    wait_cfg_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait_cfg_edge();
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      logic address_taken;
      address_taken = s_axi_arready === 1'b1;
      wait_cfg_edge();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'(idle_value());
      end
    end
    while (s_axi_rvalid !== 1'b1) begin
      wait_cfg_edge();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    wait_cfg_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
      input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("read 0x%03h: 0x%08h, response %b", address, data, response);
    if (data !== expected || response !== expected_response) begin
      $display("read 0x%03h: 0x%08h and %b expected", address, expected, expected_response);
      other_errors++;
    end
  endtask

  // the whole run takes about 500 ns
  initial begin
    #(2us);
    $display("time-out at %0t", $time);
    other_errors++;
    report();
  end

  initial begin
    logic [1:0] response;
    idle_known = $test$plusargs("idle_data_known");
    s_axi_awaddr = 12'(idle_value());
    s_axi_awprot = 3'(idle_value());
    s_axi_wdata = 32'(idle_value());
    s_axi_wstrb = 4'(idle_value());
    s_axi_araddr = 12'(idle_value());
    s_axi_arprot = 3'(idle_value());
    for (int n = 0; n < LINKS; n++) begin
      rx_data[n] = idle_value();
      rx_valid[n] = 2'b00;
      tx_credit[n] = 1'b0;
    end

    // the flops start unknown
    #(DRIVE_DELAY);
    sample_controls();
    for (int i = 0; i < CONTROLS - 2; i++) begin
      unknown_at_start += ^control_value[i] === 1'bx;
    end
    $display("%0d of %0d control outputs unknown before the first core edge", unknown_at_start, CONTROLS - 2);

    // every reset low, then the dividers first, since the other synchronizers release on divided clocks
    repeat (8) begin
      @(posedge clk_core);
    end
    #(DRIVE_DELAY);
    div_rst_n = 1'b1;
    repeat (RESET_CORE_CYCLES - 2) begin
      @(posedge clk_core);
    end
    checking = 1'b1;
    repeat (2) begin
      @(posedge clk_core);
    end
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    repeat (RESET_CORE_CYCLES) begin
      @(posedge clk_core);
    end

    // one fanout entry, then a good cell from link 2 to links 0 and 1 and a bad one from link 3
    axi_write(12'h800, 32'h0000_0003, response);
    $display("write 0x800: response %b", response);
    other_errors += response !== 2'b00;
    // release 1.2 reads revision 02 (+id=4D525502)
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h4D52_5501;
    end
    expect_read(12'h000, expected_id, 2'b00);
    expect_read(12'h800, 32'h0000_0003, 2'b00);
    expect_read(12'h0FC, 32'h0000_0000, 2'b10);
    fork
      give_tx_credit(0);
      give_tx_credit(1);
      send_cell(2, make_cell(10'd0, 1'b1));
      send_cell(3, make_cell(10'd0, 1'b0));
    join
    repeat (TIMEOUT_CELL_CLOCKS) begin
      wait_cell_edge(0);
    end
    expect_read(12'h02C, 32'h0000_0001, 2'b00);
    report();
  end

  task automatic report();
    int unknown_outputs;
    unknown_outputs = 0;
    checking = 1'b0;
    for (int n = 0; n < 4; n++) begin
      $display("link%0d: %0d copies, %0d rx credit returns", n, copies[n], credits[n]);
    end
    if (copies[0] != 1 || copies[1] != 1 || credits[2] != 1 || credits[3] != 1) begin
      $display("the traffic did not complete: one copy on links 0 and 1 and one credit on links 2 and 3 expected");
      other_errors++;
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("%0s unknown in %0d of %0d checked cycles, first in cycle %0d as %b", control_name[i],
          unknown_count[i], checked_cycles, first_unknown[i], first_unknown_value[i]);
        unknown_outputs++;
      end
    end
    if (unknown_at_start == 0) begin
      $display("no output was unknown at the start, so the simulation does not show unknown values");
      other_errors++;
    end
    if (unknown_outputs == 0 && other_errors == 0) begin
      $display("FOUR STATE PASS: %0d control outputs and 2 qualified data buses known in all %0d core cycles checked",
        CONTROLS - 2, checked_cycles);
      $finish;
    end else begin
      $display("FOUR STATE FAIL: %0d outputs unknown, %0d other errors", unknown_outputs, other_errors);
      $fatal(1);
    end
  endtask

endmodule
