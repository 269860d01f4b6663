module mru_top
  import mru_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic cell_rst_n,
  input  logic div_rst_n,
  output logic [PORTS-1:0] cell_phase,
  output logic cfg_phase,

  input  logic [255:0] link0_rx_data,
  input  logic [1:0] link0_rx_valid,
  output logic [1:0] link0_rx_credit,
  output logic [255:0] link0_tx_data,
  output logic link0_tx_valid,
  input  logic link0_tx_credit,

  input  logic [255:0] link1_rx_data,
  input  logic [1:0] link1_rx_valid,
  output logic [1:0] link1_rx_credit,
  output logic [255:0] link1_tx_data,
  output logic link1_tx_valid,
  input  logic link1_tx_credit,

  input  logic [255:0] link2_rx_data,
  input  logic [1:0] link2_rx_valid,
  output logic [1:0] link2_rx_credit,
  output logic [255:0] link2_tx_data,
  output logic link2_tx_valid,
  input  logic link2_tx_credit,

  input  logic [255:0] link3_rx_data,
  input  logic [1:0] link3_rx_valid,
  output logic [1:0] link3_rx_credit,
  output logic [255:0] link3_tx_data,
  output logic link3_tx_valid,
  input  logic link3_tx_credit,

  input  logic [255:0] link4_rx_data,
  input  logic [1:0] link4_rx_valid,
  output logic [1:0] link4_rx_credit,
  output logic [255:0] link4_tx_data,
  output logic link4_tx_valid,
  input  logic link4_tx_credit,

  input  logic [255:0] link5_rx_data,
  input  logic [1:0] link5_rx_valid,
  output logic [1:0] link5_rx_credit,
  output logic [255:0] link5_tx_data,
  output logic link5_tx_valid,
  input  logic link5_tx_credit,

  input  logic [255:0] link6_rx_data,
  input  logic [1:0] link6_rx_valid,
  output logic [1:0] link6_rx_credit,
  output logic [255:0] link6_tx_data,
  output logic link6_tx_valid,
  input  logic link6_tx_credit,

  input  logic [255:0] link7_rx_data,
  input  logic [1:0] link7_rx_valid,
  output logic [1:0] link7_rx_credit,
  output logic [255:0] link7_tx_data,
  output logic link7_tx_valid,
  input  logic link7_tx_credit,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN_LSB = PORTS * PORT_CHAINS;

  logic core_clk;
  logic clk_cfg;
  logic cfg_count;
  logic core_sync_rst_n;
  logic cfg_sync_rst_n;
  logic core_sync_rst;
  logic cfg_sync_rst;
  logic divider_rst;
  logic core_rst_q;
  logic rst;
  logic [1:0] phase;
  logic [1:0] scheduler_phase;
  logic [LINKS-1:0][1:0] input_phase;

  logic [LINKS-1:0] ing_valid;
  logic [LINKS-1:0] ing_first;
  logic [LINKS-1:0] ing_class;
  logic [LINKS-1:0][63:0] ing_beat;
  logic [LINKS-1:0] ing_keep;
  logic [LINKS-1:0][7:0] ing_fanout;
  logic [LINKS-1:0][9:0] ing_group;
  logic [LINKS-1:0][CLASSES-1:0] ing_free;

  logic [LINKS-1:0] egr_valid;
  logic [LINKS-1:0] egr_first;
  logic [LINKS-1:0][2:0] egr_source;
  logic [LINKS-1:0][63:0] egr_beat;
  logic [LINKS-1:0] egr_credit_pin;
  logic [LINKS-1:0] egress_credit;

  logic [PORTS-1:0] cell_flush;
  logic port_flush;
  logic [PORTS-1:0] cfg_request;
  logic cfg_write;
  logic [7:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic [PORTS-1:0] cfg_done;
  logic [PORTS-1:0][31:0] cfg_rdata;
  logic [PORTS-1:0][1:0] evt_crc;
  logic [PORTS-1:0][1:0] evt_class;

  logic [2*LINKS-1:0] head_valid;
  logic [2*LINKS-1:0][7:0] head_residue;
  logic [2*LINKS-1:0][2:0] head_weight;
  logic [LINKS-1:0] accept_valid;
  logic [LINKS-1:0] accept_class;
  logic [LINKS-1:0][7:0] accept_outputs;
  logic [LINKS-1:0] copy_valid;
  logic [LINKS-1:0][2:0] copy_source;

  logic [LINKS-1:0] read_valid;
  logic [LINKS-1:0] read_first;
  logic [LINKS-1:0][63:0] read_beat;

  logic [LINKS-1:0] inject_offer;
  logic [DESC_BITS-1:0] inject_mask;
  logic inject_single;
  logic inject_double;
  logic [LINKS-1:0] inject_taken;
  logic [LINKS-1:0] overflow_drop;
  logic [LINKS-1:0] ecc_corrected;
  logic [LINKS-1:0] ecc_uncorrectable;

  logic [CLASSES-1:0][3:0] age_shift;
  logic [5:0] gt_select;
  logic request;
  logic request_write;
  logic [9:0] request_word;
  logic [31:0] request_wdata;
  logic [3:0] request_wstrb;
  logic acknowledge;
  logic [31:0] acknowledge_rdata;

  // clocks
  mru_clock_mux u_clock_mux (
    .functional_clk(clk_core),
    .test_clk(scan_clk),
    .select_test(scan_mode),
    .clk(core_clk)
  );

  mru_div_reset_pipeline u_div_reset (
    .clk(core_clk),
    .div_rst_n(div_rst_n),
    .scan_mode(scan_mode),
    .divider_rst(divider_rst)
  );

  mru_clock_divider #(
    .RATIO(2)
  ) u_cfg_divider (
    .clk(core_clk),
    .divider_rst(divider_rst),
    .scan_mode(scan_mode),
    .divided_clk(clk_cfg),
    .count(cfg_count),
    .phase(cfg_phase)
  );

  mru_slot_phase u_slot_phase (
    .clk(core_clk),
    .divider_rst(divider_rst),
    .phase(phase)
  );

  // copies of the slot-phase counter beside the scheduler and in each input, on the same divider reset, so that
  // they hold the same count in every cycle; one counter's decode had fanned out over the whole strip through four
  // buffer levels into the head registers (run top-r6, worst setup)
  mru_slot_phase u_scheduler_phase (
    .clk(core_clk),
    .divider_rst(divider_rst),
    .phase(scheduler_phase)
  );

  // the checks start once the divider reset has acted, because a random start state proves nothing
  logic phase_checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (divider_rst) begin
      phase_checks_armed <= 1'b1;
    end
    assert (!phase_checks_armed || (scheduler_phase == phase && input_phase == {LINKS{phase}}));
  end

  // resets
  mru_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_sync_rst_n)
  );

  mru_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .async_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(cfg_sync_rst_n)
  );

  always_comb begin
    core_sync_rst = !core_sync_rst_n;
    cfg_sync_rst = !cfg_sync_rst_n;
  end

  // data path reset: core reset, divider reset at the partitions' stage, or any partition's cell flush
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_sync_rst;
    rst <= core_sync_rst || divider_rst || (cell_flush != '0);
    port_flush <= (cell_flush != '0);
  end

  // partitions
  mru_port u_port0 (
    .clk_core(core_clk),
    .core_rst(core_rst_q),
    .div_rst(divider_rst),
    .cell_rst_n(cell_rst_n),
    .cell_flush(cell_flush[0]),
    .datapath_flush(port_flush),
    .cell_phase(cell_phase[0]),
    .port_index(2'd0),
    .ing0_valid(ing_valid[0]),
    .ing0_first(ing_first[0]),
    .ing0_class(ing_class[0]),
    .ing0_beat(ing_beat[0]),
    .ing0_keep(ing_keep[0]),
    .ing0_fanout(ing_fanout[0]),
    .ing0_group(ing_group[0]),
    .ing0_free(ing_free[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_first(ing_first[1]),
    .ing1_class(ing_class[1]),
    .ing1_beat(ing_beat[1]),
    .ing1_keep(ing_keep[1]),
    .ing1_fanout(ing_fanout[1]),
    .ing1_group(ing_group[1]),
    .ing1_free(ing_free[1]),
    .egr0_valid(egr_valid[0]),
    .egr0_first(egr_first[0]),
    .egr0_source(egr_source[0]),
    .egr0_beat(egr_beat[0]),
    .egr0_credit(egr_credit_pin[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_first(egr_first[1]),
    .egr1_source(egr_source[1]),
    .egr1_beat(egr_beat[1]),
    .egr1_credit(egr_credit_pin[1]),
    .cfg_request(cfg_request[0]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done[0]),
    .cfg_rdata(cfg_rdata[0]),
    .evt_crc(evt_crc[0]),
    .evt_class(evt_class[0]),
    .link0_rx_data(link0_rx_data),
    .link0_rx_valid(link0_rx_valid),
    .link0_rx_credit(link0_rx_credit),
    .link0_tx_data(link0_tx_data),
    .link0_tx_valid(link0_tx_valid),
    .link0_tx_credit(link0_tx_credit),
    .link1_rx_data(link1_rx_data),
    .link1_rx_valid(link1_rx_valid),
    .link1_rx_credit(link1_rx_credit),
    .link1_tx_data(link1_tx_data),
    .link1_tx_valid(link1_tx_valid),
    .link1_tx_credit(link1_tx_credit),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mru_port u_port1 (
    .clk_core(core_clk),
    .core_rst(core_rst_q),
    .div_rst(divider_rst),
    .cell_rst_n(cell_rst_n),
    .cell_flush(cell_flush[1]),
    .datapath_flush(port_flush),
    .cell_phase(cell_phase[1]),
    .port_index(2'd1),
    .ing0_valid(ing_valid[2]),
    .ing0_first(ing_first[2]),
    .ing0_class(ing_class[2]),
    .ing0_beat(ing_beat[2]),
    .ing0_keep(ing_keep[2]),
    .ing0_fanout(ing_fanout[2]),
    .ing0_group(ing_group[2]),
    .ing0_free(ing_free[2]),
    .ing1_valid(ing_valid[3]),
    .ing1_first(ing_first[3]),
    .ing1_class(ing_class[3]),
    .ing1_beat(ing_beat[3]),
    .ing1_keep(ing_keep[3]),
    .ing1_fanout(ing_fanout[3]),
    .ing1_group(ing_group[3]),
    .ing1_free(ing_free[3]),
    .egr0_valid(egr_valid[2]),
    .egr0_first(egr_first[2]),
    .egr0_source(egr_source[2]),
    .egr0_beat(egr_beat[2]),
    .egr0_credit(egr_credit_pin[2]),
    .egr1_valid(egr_valid[3]),
    .egr1_first(egr_first[3]),
    .egr1_source(egr_source[3]),
    .egr1_beat(egr_beat[3]),
    .egr1_credit(egr_credit_pin[3]),
    .cfg_request(cfg_request[1]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done[1]),
    .cfg_rdata(cfg_rdata[1]),
    .evt_crc(evt_crc[1]),
    .evt_class(evt_class[1]),
    .link0_rx_data(link2_rx_data),
    .link0_rx_valid(link2_rx_valid),
    .link0_rx_credit(link2_rx_credit),
    .link0_tx_data(link2_tx_data),
    .link0_tx_valid(link2_tx_valid),
    .link0_tx_credit(link2_tx_credit),
    .link1_rx_data(link3_rx_data),
    .link1_rx_valid(link3_rx_valid),
    .link1_rx_credit(link3_rx_credit),
    .link1_tx_data(link3_tx_data),
    .link1_tx_valid(link3_tx_valid),
    .link1_tx_credit(link3_tx_credit),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mru_port u_port2 (
    .clk_core(core_clk),
    .core_rst(core_rst_q),
    .div_rst(divider_rst),
    .cell_rst_n(cell_rst_n),
    .cell_flush(cell_flush[2]),
    .datapath_flush(port_flush),
    .cell_phase(cell_phase[2]),
    .port_index(2'd2),
    .ing0_valid(ing_valid[4]),
    .ing0_first(ing_first[4]),
    .ing0_class(ing_class[4]),
    .ing0_beat(ing_beat[4]),
    .ing0_keep(ing_keep[4]),
    .ing0_fanout(ing_fanout[4]),
    .ing0_group(ing_group[4]),
    .ing0_free(ing_free[4]),
    .ing1_valid(ing_valid[5]),
    .ing1_first(ing_first[5]),
    .ing1_class(ing_class[5]),
    .ing1_beat(ing_beat[5]),
    .ing1_keep(ing_keep[5]),
    .ing1_fanout(ing_fanout[5]),
    .ing1_group(ing_group[5]),
    .ing1_free(ing_free[5]),
    .egr0_valid(egr_valid[4]),
    .egr0_first(egr_first[4]),
    .egr0_source(egr_source[4]),
    .egr0_beat(egr_beat[4]),
    .egr0_credit(egr_credit_pin[4]),
    .egr1_valid(egr_valid[5]),
    .egr1_first(egr_first[5]),
    .egr1_source(egr_source[5]),
    .egr1_beat(egr_beat[5]),
    .egr1_credit(egr_credit_pin[5]),
    .cfg_request(cfg_request[2]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done[2]),
    .cfg_rdata(cfg_rdata[2]),
    .evt_crc(evt_crc[2]),
    .evt_class(evt_class[2]),
    .link0_rx_data(link4_rx_data),
    .link0_rx_valid(link4_rx_valid),
    .link0_rx_credit(link4_rx_credit),
    .link0_tx_data(link4_tx_data),
    .link0_tx_valid(link4_tx_valid),
    .link0_tx_credit(link4_tx_credit),
    .link1_rx_data(link5_rx_data),
    .link1_rx_valid(link5_rx_valid),
    .link1_rx_credit(link5_rx_credit),
    .link1_tx_data(link5_tx_data),
    .link1_tx_valid(link5_tx_valid),
    .link1_tx_credit(link5_tx_credit),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mru_port u_port3 (
    .clk_core(core_clk),
    .core_rst(core_rst_q),
    .div_rst(divider_rst),
    .cell_rst_n(cell_rst_n),
    .cell_flush(cell_flush[3]),
    .datapath_flush(port_flush),
    .cell_phase(cell_phase[3]),
    .port_index(2'd3),
    .ing0_valid(ing_valid[6]),
    .ing0_first(ing_first[6]),
    .ing0_class(ing_class[6]),
    .ing0_beat(ing_beat[6]),
    .ing0_keep(ing_keep[6]),
    .ing0_fanout(ing_fanout[6]),
    .ing0_group(ing_group[6]),
    .ing0_free(ing_free[6]),
    .ing1_valid(ing_valid[7]),
    .ing1_first(ing_first[7]),
    .ing1_class(ing_class[7]),
    .ing1_beat(ing_beat[7]),
    .ing1_keep(ing_keep[7]),
    .ing1_fanout(ing_fanout[7]),
    .ing1_group(ing_group[7]),
    .ing1_free(ing_free[7]),
    .egr0_valid(egr_valid[6]),
    .egr0_first(egr_first[6]),
    .egr0_source(egr_source[6]),
    .egr0_beat(egr_beat[6]),
    .egr0_credit(egr_credit_pin[6]),
    .egr1_valid(egr_valid[7]),
    .egr1_first(egr_first[7]),
    .egr1_source(egr_source[7]),
    .egr1_beat(egr_beat[7]),
    .egr1_credit(egr_credit_pin[7]),
    .cfg_request(cfg_request[3]),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done[3]),
    .cfg_rdata(cfg_rdata[3]),
    .evt_crc(evt_crc[3]),
    .evt_class(evt_class[3]),
    .link0_rx_data(link6_rx_data),
    .link0_rx_valid(link6_rx_valid),
    .link0_rx_credit(link6_rx_credit),
    .link0_tx_data(link6_tx_data),
    .link0_tx_valid(link6_tx_valid),
    .link0_tx_credit(link6_tx_credit),
    .link1_rx_data(link7_rx_data),
    .link1_rx_valid(link7_rx_valid),
    .link1_rx_credit(link7_rx_credit),
    .link1_tx_data(link7_tx_data),
    .link1_tx_valid(link7_tx_valid),
    .link1_tx_credit(link7_tx_credit),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // inputs
  for (genvar i = 0; i < LINKS; i++) begin : gen_input
    mru_slot_phase u_phase (
      .clk(core_clk),
      .divider_rst(divider_rst),
      .phase(input_phase[i])
    );

    mru_input u_input (
      .clk(core_clk),
      .rst(rst),
      .core_rst(core_rst_q),
      .phase(input_phase[i]),
      .age_shift_cfg(age_shift),
      .ing_valid(ing_valid[i]),
      .ing_first(ing_first[i]),
      .ing_class(ing_class[i]),
      .ing_beat(ing_beat[i]),
      .ing_keep(ing_keep[i]),
      .ing_fanout(ing_fanout[i]),
      .ing_group(ing_group[i]),
      .ing_free(ing_free[i]),
      .inject_offer(inject_offer[i]),
      .inject_mask(inject_mask),
      .inject_single(inject_single),
      .inject_double(inject_double),
      .inject_taken(inject_taken[i]),
      .head_valid(head_valid[2*i +: 2]),
      .head_residue(head_residue[2*i +: 2]),
      .head_weight(head_weight[2*i +: 2]),
      .accept_valid(accept_valid[i]),
      .accept_class(accept_class[i]),
      .accept_outputs(accept_outputs[i]),
      .read_valid(read_valid[i]),
      .read_first(read_first[i]),
      .read_beat(read_beat[i]),
      .overflow_drop(overflow_drop[i]),
      .ecc_corrected(ecc_corrected[i]),
      .ecc_uncorrectable(ecc_uncorrectable[i])
    );
  end

  // scheduler and crossbar
  mru_scheduler u_scheduler (
    .clk(core_clk),
    .rst(rst),
    .phase(scheduler_phase),
    .head_valid(head_valid),
    .head_residue(head_residue),
    .head_weight(head_weight),
    .egress_credit(egress_credit),
    .accept_valid(accept_valid),
    .accept_class(accept_class),
    .accept_outputs(accept_outputs),
    .copy_valid(copy_valid),
    .copy_source(copy_source)
  );

  mru_crossbar u_crossbar (
    .clk(core_clk),
    .rst(rst),
    .copy_valid(copy_valid),
    .copy_source(copy_source),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_beat(read_beat),
    .egress_valid(egr_valid),
    .egress_first(egr_first),
    .egress_source(egr_source),
    .egress_beat(egr_beat),
    .egress_credit_pin(egr_credit_pin),
    .egress_credit(egress_credit)
  );

  // configuration
  mru_axi_slave u_axi (
    .clk(clk_cfg),
    .rst_n(cfg_sync_rst_n),
    .core_rst(core_sync_rst),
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

  mru_cfg_bridge u_bridge (
    .clk(core_clk),
    .core_rst(core_rst_q),
    .cfg_rst(cfg_sync_rst),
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
    .inject_taken(inject_taken),
    .overflow_drop(overflow_drop),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .evt_crc(evt_crc),
    .evt_class(evt_class)
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = '0;

endmodule
