module mru_port
  import mru_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst,
  input  logic div_rst,
  input  logic cell_rst_n,
  output logic cell_flush,
  input  logic datapath_flush,
  output logic cell_phase,
  input  logic [1:0] port_index,

  output logic ing0_valid,
  output logic ing0_first,
  output logic ing0_class,
  output logic [63:0] ing0_beat,
  output logic ing0_keep,
  output logic [7:0] ing0_fanout,
  output logic [9:0] ing0_group,
  input  logic [1:0] ing0_free,

  output logic ing1_valid,
  output logic ing1_first,
  output logic ing1_class,
  output logic [63:0] ing1_beat,
  output logic ing1_keep,
  output logic [7:0] ing1_fanout,
  output logic [9:0] ing1_group,
  input  logic [1:0] ing1_free,

  input  logic egr0_valid,
  input  logic egr0_first,
  input  logic [2:0] egr0_source,
  input  logic [63:0] egr0_beat,
  output logic egr0_credit,

  input  logic egr1_valid,
  input  logic egr1_first,
  input  logic [2:0] egr1_source,
  input  logic [63:0] egr1_beat,
  output logic egr1_credit,

  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [7:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,

  output logic [1:0] evt_crc,
  output logic [1:0] evt_class,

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

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out
);

  logic clk_cell;
  logic [1:0] slot_phase;
  logic cell_sync_rst_n;
  logic cell_rst;
  logic core_rst_q;
  logic div_rst_q;
  logic datapath_flush_q;
  logic [1:0] port_index_q;
  logic rst;

  logic [1:0] hold;
  logic [1:0] drop [2];
  logic [1:0] lookup_valid;
  logic [7:0] lookup_address [2];
  logic [31:0] lookup_data;

  // cell clock and slot phase
  mru_clock_divider #(
    .RATIO(4)
  ) u_cell_divider (
    .clk(clk_core),
    .divider_rst(div_rst),
    .scan_mode(scan_mode),
    .divided_clk(clk_cell),
    .count(slot_phase),
    .phase(cell_phase)
  );

  mru_reset_sync u_cell_reset_sync (
    .clk(clk_cell),
    .async_rst_n(cell_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(cell_sync_rst_n)
  );

  always_comb begin
    cell_rst = !cell_sync_rst_n;
  end

  // resets
  // cell_flush is the first core flop on the cell reset, so the data path reset is one stage behind it.
  // datapath_flush brings back every partition's flush, so that all four partitions and the top leave a
  // cell reset together even when their synchronizers release one cell clock apart
  always_ff @(posedge clk_core) begin
    core_rst_q <= core_rst;
    div_rst_q <= div_rst;
    datapath_flush_q <= datapath_flush;
    port_index_q <= port_index;
    cell_flush <= cell_rst;
    rst <= core_rst_q || div_rst_q || cell_flush || datapath_flush_q;
  end

  // ingress
  mru_ingress #(
    .LINK(0)
  ) u_ingress0 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .hold(hold[0]),
    .slot_phase(slot_phase),
    .rx_data(link0_rx_data),
    .rx_valid(link0_rx_valid),
    .lookup_valid(lookup_valid[0]),
    .lookup_address(lookup_address[0]),
    .lookup_data(lookup_data),
    .ing_valid(ing0_valid),
    .ing_first(ing0_first),
    .ing_class(ing0_class),
    .ing_beat(ing0_beat),
    .ing_keep(ing0_keep),
    .ing_fanout(ing0_fanout),
    .ing_group(ing0_group),
    .evt_crc(evt_crc[0]),
    .evt_class(evt_class[0]),
    .drop(drop[0])
  );

  mru_ingress #(
    .LINK(1)
  ) u_ingress1 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .hold(hold[1]),
    .slot_phase(slot_phase),
    .rx_data(link1_rx_data),
    .rx_valid(link1_rx_valid),
    .lookup_valid(lookup_valid[1]),
    .lookup_address(lookup_address[1]),
    .lookup_data(lookup_data),
    .ing_valid(ing1_valid),
    .ing_first(ing1_first),
    .ing_class(ing1_class),
    .ing_beat(ing1_beat),
    .ing_keep(ing1_keep),
    .ing_fanout(ing1_fanout),
    .ing_group(ing1_group),
    .evt_crc(evt_crc[1]),
    .evt_class(evt_class[1]),
    .drop(drop[1])
  );

  // rx credits
  mru_rx_credit u_rx_credit0 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .slot_phase(slot_phase),
    .rx_valid(link0_rx_valid),
    .free(ing0_free),
    .drop(drop[0]),
    .hold(hold[0]),
    .rx_credit(link0_rx_credit)
  );

  mru_rx_credit u_rx_credit1 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .slot_phase(slot_phase),
    .rx_valid(link1_rx_valid),
    .free(ing1_free),
    .drop(drop[1]),
    .hold(hold[1]),
    .rx_credit(link1_rx_credit)
  );

  // group table
  mru_group_table u_group_table (
    .clk_core(clk_core),
    .cfg_rst(core_rst_q),
    .slot_phase(slot_phase),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_address(lookup_address[0]),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_address(lookup_address[1]),
    .lookup_data(lookup_data),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  // egress
  mru_egress #(
    .LINK(0)
  ) u_egress0 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .slot_phase(slot_phase),
    .port_index(port_index_q),
    .egr_valid(egr0_valid),
    .egr_first(egr0_first),
    .egr_source(egr0_source),
    .egr_beat(egr0_beat),
    .egr_credit(egr0_credit),
    .tx_data(link0_tx_data),
    .tx_valid(link0_tx_valid),
    .tx_credit(link0_tx_credit)
  );

  mru_egress #(
    .LINK(1)
  ) u_egress1 (
    .clk_core(clk_core),
    .clk_cell(clk_cell),
    .rst(rst),
    .cell_rst(cell_rst),
    .slot_phase(slot_phase),
    .port_index(port_index_q),
    .egr_valid(egr1_valid),
    .egr_first(egr1_first),
    .egr_source(egr1_source),
    .egr_beat(egr1_beat),
    .egr_credit(egr1_credit),
    .tx_data(link1_tx_data),
    .tx_valid(link1_tx_valid),
    .tx_credit(link1_tx_credit)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
