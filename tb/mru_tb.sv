`timescale 1ns/1ps

module mru_tb;
  import mru_tb_pkg::*;

  // ports
  logic clk_core;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cell_rst_n;
  logic div_rst_n;
  wire [3:0] cell_phase;
  wire cfg_phase;

  logic [255:0] rx_data [LINKS];
  logic [1:0] rx_valid [LINKS];
  wire [1:0] rx_credit [LINKS];
  wire [255:0] tx_data [LINKS];
  wire tx_valid [LINKS];
  logic tx_credit [LINKS];

  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [21:0] scan_in;
  wire [21:0] scan_out;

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

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  longint cycle;
  longint cycle_limit;
  longint cell_count;
  bit [3:0] cell_edge;
  bit [3:0] previous_cell_edge;
  bit cfg_edge;
  bit previous_cfg_edge;
  bit judging;
  int cell_reset_edges [PARTITIONS];
  event ticked;
  int unsigned random_state;
  int verbose;
  logic core_request;
  logic cfg_request;
  logic cell_request;
  longint cfg_rise_cycle;
  bit bvalid_before;
  longint bvalid_rise_cycle;

  // core clock
  initial begin
    clk_core = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // asynchronous resets change a quarter cycle after a rising edge, so that no edge the bench has already judged sees them
  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    if (cell_rst_n && !cell_request)
      for (int l = 0; l < LINKS; l++) begin
        rx_valid[l] = 2'b00;
        tx_credit[l] = 1'b0;
      end
    if (cfg_rst_n && !cfg_request) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    core_rst_n = core_request;
    cfg_rst_n = cfg_request;
    cell_rst_n = cell_request;
  end

  // link model state
  typedef enum int {
    LINK_RESET,
    LINK_WAKING,
    LINK_AWAKE
  } link_state_t;

  link_state_t link_state [LINKS];
  int wake_edges [LINKS];
  int rx_credits [LINKS][2];
  int tx_given [LINKS];
  tx_mode_t tx_mode [LINKS];
  int tx_rate [LINKS];
  int tx_budget [LINKS];
  cell_record plan [LINKS][$];
  cell_record port_cell [LINKS];
  logic port_tx_credit [LINKS];
  bit pending [LINKS];
  cell_record pending_cell [LINKS];
  logic pending_tx_credit [LINKS];
  int delivered_from [LINKS][2];

  // scoreboard state
  cell_record cells [int];
  int next_id;
  cell_record awaiting [$];
  cell_record expected [LINKS][16][$];
  cell_record killed_cells [$];
  longint kill_expiry;
  int datapath_resets;
  bit either_window;
  int either_close;
  int copies [LINKS];
  int window_copies [LINKS];
  longint window_from;
  longint window_until;
  int max_latency;
  int workload_stalls;

  // rx credit timing
  bit credit_watch;
  longint credit_edges [LINKS][2][$];
  bit return_watch;
  longint return_from;

  // group table model
  class table_write;
    longint start;
    longint finish;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [3:0] old_known;
    logic [3:0] new_known;
  endclass

  table_write table_history [PARTITIONS][256][$];
  logic [31:0] table_value [PARTITIONS][256];
  logic [3:0] table_known [PARTITIONS][256];

  // register model
  logic [31:0] reg_age_shift;
  logic [31:0] reg_ecc_inject;
  logic [31:0] reg_gt_select;
  int count_crc [LINKS];
  int count_class [LINKS];
  int count_full [LINKS];
  int count_corrected;
  int count_uncorrectable;
  longint slot_reference;
  bit slot_known;

  // reset bookkeeping
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint cfg_fall_cycle;
  longint div_fall_cycle;
  longint div_rise_cycle;
  longint async_fall_cycle;
  longint cell_rise_first_edge;

  // phase checker state
  bit phase_checking;
  bit phase_locked;
  bit restart_pending;
  longint last_cell_edge_cycle;
  longint last_cfg_edge_cycle;
  longint first_cfg_after;
  int restarts;

  // output timing checker state
  logic [255:0] last_tx_data [LINKS];
  logic last_tx_valid [LINKS];
  logic [1:0] last_rx_credit [LINKS];
  logic [40:0] last_axi;

  // traffic generator
  typedef enum int {
    GEN_OFF,
    GEN_WORKLOAD,
    GEN_RANDOM
  } generator_t;

  generator_t generator;
  bit gen_link [LINKS];
  int gen_rate [LINKS];
  bit [1:0] gen_classes [LINKS];
  logic [7:0] gen_outputs;
  logic [7:0] gen_hot;
  int gen_hot_percent;
  int gen_multicast_percent;
  int gen_pool [$];
  int gen_crc_percent;
  int gen_class_percent;
  int gen_both_percent;
  int gen_zero_percent;
  int gen_depth;
  longint workload_until;
  int workload_period;

  // axi master
  class write_request;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    write_order_t order;
    int gap;
    bit done;
    bit aborted;
    logic [1:0] response;
    longint start;
    longint finish;
    table_write records [$];
  endclass

  class read_request;
    logic [11:0] address;
    bit done;
    bit aborted;
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    longint accepted;
    longint accepted_cell;
    longint finish_cell;
  endclass

  write_request write_queue [$];
  read_request read_queue [$];
  write_request write_now;
  read_request read_now;
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_waiting;
  logic [1:0] b_held_response;
  bit r_waiting;
  logic [33:0] r_held;
  int write_gap_count;
  int write_edges;
  int read_edges;
  bit bready_hold;
  bit rready_hold;
  bit axi_pending;
  logic next_awvalid;
  logic [11:0] next_awaddr;
  logic next_wvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_bready;
  logic next_arvalid;
  logic [11:0] next_araddr;
  logic next_rready;

  // pool of groups for the reset runs, all on identity words
  int reset_pool [$] = '{1, 2, 4, 8, 16, 32, 64, 128, 3, 12, 48, 192, 129, 255, 85, 170};
  int axi_reset_phases [$] = '{0, 1, 2, 4, 5, 6};

  // bench procedures, kept in a class so that the simulator compiles each one once instead of inlining it at every call
  class testbench;

    function void fail(string reason);
      $display("BENCH FAIL %s (test %s, core cycle %0d, cell clock %0d, %0t)", reason, test_name, cycle, cell_count, $time);
      $fatal(1, "%s", reason);
    endfunction

    function void note(int level, string text);
      if (verbose >= level)
        $display("[%0d %0d] %s", cycle, cell_count, text);
    endfunction

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % (limit > 0 ? limit : 1));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = random32();
      return value;
    endfunction

    // clock tick: every bench decision is taken at the falling edge before the rising edge it concerns
    function void tick();
      cycle++;
      previous_cell_edge = cell_edge;
      previous_cfg_edge = cfg_edge;
      apply_drives();
      cell_edge = cell_phase;
      cfg_edge = cfg_phase;
      note(4, $sformatf("cfg %b cell %b aw %b%b w %b%b b %b%b%b ar %b%b r %b%b%b", cfg_phase, cell_phase, s_axi_awvalid, s_axi_awready,
                        s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp));
      check_output_timing();
      if (s_axi_bvalid && !bvalid_before)
        bvalid_rise_cycle = cycle - 1;
      bvalid_before = s_axi_bvalid;
      check_phase();
      if (cell_edge[0]) begin
        cell_count++;
        cell_clock_housekeeping();
        generate_traffic();
      end
      // after the first clk_cell edge in a cell reset, every tx and rx credit register of the partition is clear
      for (int p = 0; p < PARTITIONS; p++)
        if (cell_rst_n)
          cell_reset_edges[p] = 0;
        else if (cell_edge[p]) begin
          if (judging && cell_reset_edges[p] > 0)
            for (int l = 2 * p; l < 2 * p + 2; l++)
              if (tx_valid[l] !== 1'b0 || rx_credit[l] !== 2'b00)
                fail($sformatf("link%0d: tx_valid %b, rx_credit %b after a clk_cell edge with cell_rst_n low", l, tx_valid[l], rx_credit[l]));
          cell_reset_edges[p]++;
        end
      for (int p = 0; p < PARTITIONS; p++)
        if (cell_edge[p]) begin
          link_edge(2 * p);
          link_edge(2 * p + 1);
        end
      if (cell_edge[0] && either_close > 0) begin
        either_close--;
        if (either_close == 0)
          either_window = 0;
      end
      if (cfg_edge)
        axi_edge();
      finalize_arrivals(0);
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
      ->ticked;
    endfunction

    function void apply_drives();
      for (int l = 0; l < LINKS; l++)
        if (pending[l]) begin
          pending[l] = 0;
          port_cell[l] = pending_cell[l];
          port_tx_credit[l] = pending_tx_credit[l];
          tx_credit[l] = pending_tx_credit[l];
          if (pending_cell[l] != null) begin
            rx_data[l] = pending_cell[l].data;
            rx_valid[l] = pending_cell[l].valid;
          end else begin
            rx_data[l] = random256();
            rx_valid[l] = 2'b00;
          end
        end
      if (axi_pending) begin
        axi_pending = 0;
        s_axi_awvalid = next_awvalid;
        s_axi_awaddr = next_awaddr;
        s_axi_awprot = 3'(random32());
        s_axi_wvalid = next_wvalid;
        s_axi_wdata = next_wdata;
        s_axi_wstrb = next_wstrb;
        s_axi_bready = next_bready;
        s_axi_arvalid = next_arvalid;
        s_axi_araddr = next_araddr;
        s_axi_arprot = 3'(random32());
        s_axi_rready = next_rready;
      end
    endfunction

    // the link and axi outputs may change only at the clk_cell or clk_cfg edges that the phase outputs mark
    function void check_output_timing();
      logic [40:0] axi_now;
      axi_now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
      if (judging && cycle > async_fall_cycle + 2) begin
        for (int l = 0; l < LINKS; l++)
          if (!previous_cell_edge[l / 2]) begin
            if (tx_data[l] !== last_tx_data[l] || tx_valid[l] !== last_tx_valid[l])
              fail($sformatf("link%0d tx outputs changed at core edge %0d, which is not a clk_cell edge of partition %0d", l, cycle - 1, l / 2));
            if (rx_credit[l] !== last_rx_credit[l])
              fail($sformatf("link%0d_rx_credit changed at core edge %0d, which is not a clk_cell edge of partition %0d", l, cycle - 1, l / 2));
          end
        if (!previous_cfg_edge && axi_now !== last_axi)
          fail($sformatf("an AXI output changed at core edge %0d, which is not a clk_cfg edge", cycle - 1));
      end
      for (int l = 0; l < LINKS; l++) begin
        last_tx_data[l] = tx_data[l];
        last_tx_valid[l] = tx_valid[l];
        last_rx_credit[l] = rx_credit[l];
      end
      last_axi = axi_now;
    endfunction

    // divider phase
    function void check_phase();
      bit any_cell;
      if (!phase_checking)
        return;
      any_cell = cell_phase != 4'h0;
      // from a random start the dividers run free until the divider reset has passed its pipeline
      if (cell_phase != 4'h0 && cell_phase != 4'hF && (div_rst_n || cycle - div_fall_cycle >= 12))
        fail($sformatf("cell_phase is %b: the partitions' clk_cell dividers are out of phase", cell_phase));
      if (!div_rst_n) begin
        if (cycle - div_fall_cycle >= 12 && (any_cell || cfg_phase))
          fail("a phase output is high while div_rst_n holds the dividers in reset");
        if (any_cell)
          last_cell_edge_cycle = cycle;
        return;
      end
      if (restart_pending) begin
        if (cfg_phase && first_cfg_after < 0)
          first_cfg_after = cycle;
        if (any_cell) begin
          if (cycle - last_cell_edge_cycle < 8)
            fail("clk_cell did not stop while div_rst_n was low");
          if (!cfg_phase || first_cfg_after < 0 || cycle - first_cfg_after != 2)
            fail($sformatf("after div_rst_n the first clk_cell edge (core edge %0d) does not follow the first clk_cfg edge (%0d) by two core cycles", cycle, first_cfg_after));
          restart_pending = 0;
          phase_locked = 1;
          restarts++;
          last_cell_edge_cycle = cycle;
          last_cfg_edge_cycle = cycle;
          return;
        end
        if (cycle - div_rise_cycle > 24)
          fail("the dividers did not restart within 24 core cycles of div_rst_n rising");
        return;
      end
      if (!phase_locked)
        return;
      if (any_cell) begin
        if (cycle - last_cell_edge_cycle != 4)
          fail($sformatf("clk_cell edges %0d core cycles apart", cycle - last_cell_edge_cycle));
        if (!cfg_phase)
          fail("a clk_cell edge is not a clk_cfg edge");
        last_cell_edge_cycle = cycle;
      end else if (cycle - last_cell_edge_cycle >= 4)
        fail("cell_phase missed a clk_cell edge");
      if (cfg_phase) begin
        if (cycle - last_cfg_edge_cycle != 2)
          fail($sformatf("clk_cfg edges %0d core cycles apart", cycle - last_cfg_edge_cycle));
        last_cfg_edge_cycle = cycle;
      end else if (cycle - last_cfg_edge_cycle >= 2)
        fail("cfg_phase missed a clk_cfg edge");
    endfunction

    function void cell_clock_housekeeping();
      if (killed_cells.size() > 0 && cell_count >= kill_expiry) begin
        foreach (killed_cells[k])
          killed_cells[k].dead = 1;
        killed_cells.delete();
      end
    endfunction

    // link layer
    function bit tx_wanted(int l);
      if (tx_budget[l] == 0)
        return 0;
      case (tx_mode[l])
        TX_ALWAYS: return 1;
        TX_RANDOM: return chance(tx_rate[l]);
        default: return 0;
      endcase
    endfunction

    function void link_edge(int l);
      if (link_state[l] == LINK_RESET)
        return;
      if (port_cell[l] != null)
        capture(l, port_cell[l]);
      for (int c = 0; c < 2; c++) begin
        if (return_watch && cell_count >= return_from && rx_credits[l][c] < RX_CREDITS && !rx_credit[l][c])
          fail($sformatf("link%0d waits for %0d rx credits of class %0d after a data path reset, but none came before clk_cell edge %0d",
                         l, RX_CREDITS - rx_credits[l][c], c, cell_count));
        if (rx_credit[l][c]) begin
          if (credit_watch)
            credit_edges[l][c].push_back(cell_count);
          rx_credits[l][c]++;
          if (rx_credits[l][c] > RX_CREDITS)
            fail($sformatf("link%0d holds %0d rx credits of class %0d, more than %0d", l, rx_credits[l][c], c, RX_CREDITS));
        end
      end
      if (tx_valid[l]) begin
        if (tx_given[l] < 1)
          fail($sformatf("link%0d sent a copy without a tx credit", l));
        tx_given[l]--;
        copy_seen(l, tx_data[l]);
      end
      if (port_tx_credit[l])
        tx_given[l]++;
      if (link_state[l] == LINK_WAKING) begin
        wake_edges[l]++;
        if (wake_edges[l] >= 4)
          link_state[l] = LINK_AWAKE;
      end
      decide(l);
    endfunction

    function void decide(int l);
      cell_record item;
      item = null;
      pending_tx_credit[l] = 1'b0;
      if (link_state[l] == LINK_AWAKE) begin
        if (tx_given[l] < TX_CREDIT_LIMIT && tx_wanted(l)) begin
          pending_tx_credit[l] = 1'b1;
          if (tx_budget[l] > 0)
            tx_budget[l]--;
        end
        if (plan[l].size() > 0 && plan[l][0].not_before <= cell_count)
          if (plan[l][0].credit_class < 0 || rx_credits[l][plan[l][0].credit_class] > 0) begin
            item = plan[l].pop_front();
            if (item.credit_class >= 0)
              rx_credits[l][item.credit_class]--;
          end
      end
      pending_cell[l] = item;
      pending[l] = 1;
    endfunction

    function void links_enter_reset();
      for (int l = 0; l < LINKS; l++) begin
        link_state[l] = LINK_RESET;
        rx_credits[l][0] = RX_CREDITS;
        rx_credits[l][1] = RX_CREDITS;
        tx_given[l] = 0;
        plan[l].delete();
        port_cell[l] = null;
        port_tx_credit[l] = 1'b0;
        pending[l] = 0;
        pending_cell[l] = null;
        pending_tx_credit[l] = 1'b0;
      end
    endfunction

    function void links_leave_reset();
      cell_rise_first_edge = cell_count + 1;
      for (int l = 0; l < LINKS; l++) begin
        link_state[l] = LINK_WAKING;
        wake_edges[l] = 0;
      end
    endfunction

    function cell_record new_cell(int l, int cls, int group, kind_t kind, longint not_before, bit uncontended, int ecc);
      cell_record c;
      logic [255:0] data;
      int flip;
      c = new(next_id);
      next_id++;
      data = random256();
      data[9:0] = 10'(group);
      data[10] = (kind == CLASS_ERROR || kind == CRC_AND_CLASS_ERROR) ? !cls[0] : cls[0];
      data[48:17] = 32'(c.id);
      data = with_crc(data);
      if (kind == CRC_ERROR || kind == CRC_AND_CLASS_ERROR) begin
        flip = random_below(256 - 32);
        if (flip >= 17)
          flip += 32;
        data[flip] = !data[flip];
      end
      c.link = l;
      c.cls = cls;
      c.kind = kind;
      c.group = group;
      c.data = data;
      c.valid = (kind == BOTH_VALID) ? 2'b11 : (cls != 0 ? 2'b10 : 2'b01);
      c.credit_class = (kind == BOTH_VALID || kind == NO_CREDIT) ? -1 : cls;
      c.not_before = not_before;
      c.uncontended = uncontended;
      c.ecc = ecc;
      cells[c.id] = c;
      return c;
    endfunction

    function cell_record send(int l, int cls, int group, kind_t kind = GOOD, longint not_before = 0, bit uncontended = 0, int ecc = 0);
      cell_record c;
      c = new_cell(l, cls, group, kind, not_before, uncontended, ecc);
      plan[l].push_back(c);
      return c;
    endfunction

    // a cell for the first cell clock after a release made in this tick
    function cell_record send_first(int l, int cls, int group);
      cell_record c;
      c = new_cell(l, cls, group, GOOD, 0, 0, 0);
      plan[l].push_front(c);
      return c;
    endfunction

    // traffic generator
    function void generate_traffic();
      case (generator)
        GEN_WORKLOAD: workload_cells();
        GEN_RANDOM: random_cells();
        default: ;
      endcase
    endfunction

    function void shuffle(ref int order [8]);
      int k;
      int swap;
      for (int i = 7; i > 0; i--) begin
        k = random_below(i + 1);
        swap = order[i];
        order[i] = order[k];
        order[k] = swap;
      end
    endfunction

    // one copy per output per cell clock: a permutation, or the outputs split among some of the inputs
    function void workload_cells();
      logic [7:0] fanout [LINKS];
      int outputs [8];
      int inputs [8];
      int position;
      int size;
      int block;
      cell_record c;
      if (cell_count >= workload_until)
        return;
      for (int i = 0; i < 8; i++) begin
        fanout[i] = '0;
        outputs[i] = i;
        inputs[i] = i;
      end
      shuffle(outputs);
      shuffle(inputs);
      if ((cell_count / workload_period) % 2 == 1) begin
        position = 0;
        block = 0;
        while (position < 8) begin
          size = 1 + random_below(4);
          if (position + size > 8)
            size = 8 - position;
          for (int s = 0; s < size; s++)
            fanout[inputs[block]][outputs[position + s]] = 1'b1;
          position += size;
          block++;
        end
      end else
        for (int i = 0; i < 8; i++)
          fanout[inputs[i]] = 8'(1 << outputs[i]);
      for (int l = 0; l < LINKS; l++)
        if (fanout[l] != 0) begin
          if (plan[l].size() > 0)
            workload_stalls++;
          c = send(l, random_below(2), int'(fanout[l]), GOOD, cell_count, 1, 0);
        end
    endfunction

    function int random_output(logic [7:0] allowed);
      int pick;
      for (int tries = 0; tries < 64; tries++) begin
        pick = random_below(8);
        if (allowed[pick])
          return pick;
      end
      for (int j = 0; j < 8; j++)
        if (allowed[j])
          return j;
      return 0;
    endfunction

    function void random_cells();
      int cls;
      int group;
      int roll;
      logic [7:0] mask;
      kind_t kind;
      cell_record c;
      for (int l = 0; l < LINKS; l++) begin
        if (!gen_link[l] || link_state[l] != LINK_AWAKE || plan[l].size() >= gen_depth || !chance(gen_rate[l]))
          continue;
        if (gen_classes[l] == 2'b11)
          cls = random_below(2);
        else if (gen_classes[l] == 2'b10)
          cls = 1;
        else if (gen_classes[l] == 2'b01)
          cls = 0;
        else
          continue;
        if (gen_pool.size() > 0)
          group = gen_pool[random_below(gen_pool.size())];
        else begin
          if (chance(gen_multicast_percent))
            mask = 8'(random32()) & gen_outputs;
          else
            mask = 8'(1 << random_output(gen_outputs));
          if (chance(gen_hot_percent))
            mask |= gen_hot & gen_outputs;
          if (mask == 0)
            mask = 8'(1 << random_output(gen_outputs));
          group = int'(mask);
        end
        kind = GOOD;
        roll = random_below(100);
        if (roll < gen_crc_percent)
          kind = chance(25) ? CRC_AND_CLASS_ERROR : CRC_ERROR;
        else if (roll < gen_crc_percent + gen_class_percent)
          kind = CLASS_ERROR;
        else if (roll < gen_crc_percent + gen_class_percent + gen_both_percent)
          kind = BOTH_VALID;
        else if (roll < gen_crc_percent + gen_class_percent + gen_both_percent + gen_zero_percent)
          group = 0;
        c = send(l, cls, group, kind);
      end
    endfunction

    // scoreboard
    function int saturate(int value, int limit);
      return value > limit ? limit : value;
    endfunction

    function void capture(int l, cell_record c);
      note(3, $sformatf("link%0d captured cell %0d class %0d group %0d %s", l, c.id, c.cls, c.group, c.kind.name()));
      c.captured = 1;
      c.capture_cycle = cycle;
      c.capture_cell = cell_count;
      case (c.kind)
        GOOD: begin
          c.either = either_window;
          awaiting.push_back(c);
          if (c.ecc == 1)
            count_corrected++;
          if (c.ecc == 2)
            count_uncorrectable++;
        end
        CRC_ERROR, CRC_AND_CLASS_ERROR: count_crc[l]++;
        CLASS_ERROR, BOTH_VALID: count_class[l]++;
        NO_CREDIT: count_full[l]++;
        default: ;
      endcase
    endfunction

    function void uncount(cell_record c);
      case (c.kind)
        CRC_ERROR, CRC_AND_CLASS_ERROR: count_crc[c.link]--;
        CLASS_ERROR, BOTH_VALID: count_class[c.link]--;
        NO_CREDIT: count_full[c.link]--;
        default: ;
      endcase
    endfunction

    // the fanouts that the specification allows for a cell captured at capture_cycle
    function void lookup_fanout(cell_record c);
      int partition;
      int word;
      int lane;
      logic [7:0] values [$];
      bit known [$];
      table_write record;
      bit duplicate;
      partition = c.link / 2;
      word = (c.group >> 2) & 255;
      lane = c.group & 3;
      foreach (table_history[partition][word][k]) begin
        record = table_history[partition][word][k];
        if (record.start >= c.capture_cycle + 8)
          break;
        if (record.finish >= 0 && record.finish <= c.capture_cycle - 4) begin
          values.delete();
          known.delete();
          values.push_back(record.new_value[8*lane +: 8]);
          known.push_back(record.new_known[lane]);
        end else begin
          if (values.size() == 0) begin
            values.push_back(record.old_value[8*lane +: 8]);
            known.push_back(record.old_known[lane]);
          end
          values.push_back(record.new_value[8*lane +: 8]);
          known.push_back(record.new_known[lane]);
        end
      end
      if (values.size() == 0)
        fail($sformatf("bench: cell %0d uses group %0d, which was never written in partition %0d", c.id, c.group, partition));
      foreach (known[k])
        if (!known[k])
          fail($sformatf("bench: cell %0d uses group %0d, whose fanout in partition %0d is not known", c.id, c.group, partition));
      if (c.ecc == 2) begin
        values.delete();
        values.push_back(8'h00);
      end
      if (c.either || c.ecc == 3)
        values.push_back(8'h00);
      c.candidate_count = 0;
      foreach (values[k]) begin
        duplicate = 0;
        for (int m = 0; m < c.candidate_count; m++)
          if (c.candidate[m] == values[k])
            duplicate = 1;
        if (!duplicate) begin
          if (c.candidate_count == 4)
            fail("bench: more than four possible fanouts for one cell");
          c.candidate[c.candidate_count] = values[k];
          c.candidate_count++;
        end
      end
      c.feasible = 4'((1 << c.candidate_count) - 1);
    endfunction

    // the fanout is looked up a few cycles after capture, when any configuration write that could meet it has started
    function void finalize_arrivals(bit all);
      cell_record c;
      logic [7:0] outputs;
      while (awaiting.size() > 0 && (all || awaiting[0].capture_cycle <= cycle - 12)) begin
        c = awaiting.pop_front();
        lookup_fanout(c);
        c.finalized = 1;
        outputs = c.fanout_union();
        for (int j = 0; j < LINKS; j++)
          if (outputs[j])
            expected[j][2 * c.link + c.cls].push_back(c);
      end
    endfunction

    function string describe_copy(cell_record c, int j, logic [255:0] data);
      logic [255:0] want;
      want = c.expected_copy(j);
      if (data[9:0] !== want[9:0] || data[10] !== want[10])
        return $sformatf("group or class field %h, expected %h", data[10:0], want[10:0]);
      if (data[13:11] !== want[13:11])
        return $sformatf("output link field %0d, expected %0d", data[13:11], j);
      if (data[16:14] !== want[16:14])
        return $sformatf("input link field %0d, expected %0d", data[16:14], c.link);
      if (data[223:17] !== want[223:17])
        return "payload differs from the cell that arrived";
      if (data[255:224] !== want[255:224])
        return $sformatf("crc %h, expected %h", data[255:224], want[255:224]);
      return "no difference";
    endfunction

    function void copy_seen(int j, logic [255:0] data);
      int id;
      int queue_index;
      cell_record c;
      cell_record other;
      int latency;
      id = int'(data[48:17]);
      if (!cells.exists(id))
        fail($sformatf("link%0d sent a copy of no cell that the link layer sent (id field %0d)", j, id));
      c = cells[id];
      if (!c.captured)
        fail($sformatf("link%0d sent a copy of cell %0d, which was never sent", j, id));
      if (c.kind != GOOD)
        fail($sformatf("link%0d sent a copy of cell %0d from input %0d, which the specification drops (%s)", j, id, c.link, c.kind.name()));
      if (data !== c.expected_copy(j))
        fail($sformatf("link%0d copy of cell %0d from input %0d is wrong: %s", j, id, c.link, describe_copy(c, j, data)));
      if (c.dead)
        fail($sformatf("link%0d sent a copy of cell %0d from input %0d, stored before a reset", j, id, c.link));
      if (c.seen[j])
        fail($sformatf("link%0d sent cell %0d from input %0d a second time", j, id, c.link));
      if (!c.finalized)
        fail($sformatf("link%0d sent cell %0d too early", j, id));
      if (!c.fanout_union()[j])
        fail($sformatf("link%0d sent cell %0d (input %0d, group %0d), but the output is not in its fanout", j, id, c.link, c.group));
      queue_index = 2 * c.link + c.cls;
      while (expected[j][queue_index].size() > 0 && expected[j][queue_index][0] != c) begin
        other = expected[j][queue_index].pop_front();
        if (other.need(j) == 2)
          fail($sformatf("link%0d sent cell %0d from input %0d class %0d before cell %0d, which arrived earlier and is owed a copy", j, id, c.link, c.cls, other.id));
        if (other.need(j) == 1 && !other.resolve(j, 0))
          fail($sformatf("cell %0d: no allowed fanout agrees with the copies seen", other.id));
      end
      if (expected[j][queue_index].size() == 0)
        fail($sformatf("link%0d sent cell %0d out of order", j, id));
      void'(expected[j][queue_index].pop_front());
      if (!c.resolve(j, 1))
        fail($sformatf("cell %0d: no allowed fanout agrees with the copies seen", id));
      note(3, $sformatf("link%0d sent cell %0d from input %0d", j, id, c.link));
      c.seen[j] = 1'b1;
      c.copy_cycle[j] = cycle;
      if (c.first_copy_cycle < 0) begin
        c.first_copy_cycle = cycle;
        latency = int'((cycle - c.capture_cycle) / 4);
        if (c.uncontended && latency > max_latency)
          max_latency = latency;
      end
      copies[j]++;
      delivered_from[c.link][c.cls]++;
      if (cell_count >= window_from && cell_count < window_until)
        window_copies[j]++;
    endfunction

    function int mandatory_outstanding();
      int count;
      count = 0;
      for (int j = 0; j < LINKS; j++)
        for (int q = 0; q < 16; q++)
          foreach (expected[j][q][k])
            if (expected[j][q][k].need(j) == 2)
              count++;
      return count;
    endfunction

    function string first_outstanding();
      cell_record c;
      for (int j = 0; j < LINKS; j++)
        for (int q = 0; q < 16; q++)
          foreach (expected[j][q][k]) begin
            c = expected[j][q][k];
            if (c.need(j) == 2)
              return $sformatf("cell %0d from input %0d class %0d (group %0d, captured at core cycle %0d) never reached link%0d",
                               c.id, c.link, c.cls, c.group, c.capture_cycle, j);
          end
      return "none";
    endfunction

    // a data path reset: copies still owed may appear for three more cell clocks, then never
    function void kill_outstanding();
      cell_record c;
      finalize_arrivals(1);
      for (int j = 0; j < LINKS; j++)
        for (int q = 0; q < 16; q++)
          foreach (expected[j][q][k]) begin
            c = expected[j][q][k];
            if (!c.killed && !c.dead) begin
              c.killed = 1;
              killed_cells.push_back(c);
            end
          end
      kill_expiry = cell_count + 3;
    endfunction

    function void datapath_reset_begin();
      if (datapath_resets == 0) begin
        kill_outstanding();
        either_window = 1;
        either_close = 0;
      end
      datapath_resets++;
    endfunction

    // edges: the clk_cell edges after the release at which a captured cell may still be refused
    function void datapath_reset_end(int edges = 1);
      datapath_resets--;
      if (datapath_resets == 0) begin
        either_close = edges;
      end
    endfunction

    // group table model
    function logic [31:0] strobe_mask(logic [3:0] strobe);
      logic [31:0] mask;
      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{strobe[b]}};
      return mask;
    endfunction

    function void table_write_begin(write_request w);
      table_write record;
      int word;
      word = int'(w.address[9:2]);
      for (int p = 0; p < PARTITIONS; p++)
        if (reg_gt_select[p]) begin
          record = new;
          record.start = cycle;
          record.finish = -1;
          record.old_value = table_value[p][word];
          record.old_known = table_known[p][word];
          record.new_value = (table_value[p][word] & ~strobe_mask(w.strobe)) | (w.data & strobe_mask(w.strobe));
          record.new_known = table_known[p][word] | w.strobe;
          table_history[p][word].push_back(record);
          table_value[p][word] = record.new_value;
          table_known[p][word] = record.new_known;
          w.records.push_back(record);
        end
    endfunction

    // the registers are words, so bits 1:0 of an address are not decoded
    function logic [11:0] word_address(logic [11:0] address);
      return {address[11:2], 2'b00};
    endfunction

    function bit is_table(logic [11:0] address);
      return word_address(address) >= 12'h800 && word_address(address) <= 12'hBFC;
    endfunction

    // register model
    function void registers_reset_cfg();
      reg_age_shift = 32'h0000_0404;
      reg_ecc_inject = 32'h0;
      reg_gt_select = 32'h0000_000F;
    endfunction

    function void counters_clear();
      for (int n = 0; n < LINKS; n++) begin
        count_crc[n] = 0;
        count_class[n] = 0;
        count_full[n] = 0;
      end
      count_corrected = 0;
      count_uncorrectable = 0;
    endfunction

    function logic [1:0] expected_response(logic [11:0] byte_address);
      logic [11:0] address;
      address = word_address(byte_address);
      if (address == 12'h000 || address == 12'h004 || address == 12'h010 || address == 12'h014 || address == 12'h018 || address == 12'h040)
        return OKAY;
      if (address >= 12'h020 && address <= 12'h03C)
        return OKAY;
      if (is_table(address))
        return OKAY;
      return SLVERR;
    endfunction

    function logic [31:0] link_errors_value(int n);
      return {8'(saturate(count_full[n], 255)), 8'(saturate(count_class[n], 255)), 16'(saturate(count_crc[n], 65535))};
    endfunction

    function logic [31:0] ecc_count_value();
      return {16'(saturate(count_uncorrectable, 65535)), 16'(saturate(count_corrected, 65535))};
    endfunction

    // a saturated count keeps its saturated value in the bytes that a clear leaves
    function int clear_bytes(int value, int limit, logic [1:0] strobe);
      int result;
      result = saturate(value, limit);
      if (strobe[0])
        result = result & ~32'h0000_00FF;
      if (strobe[1])
        result = result & ~32'h0000_FF00;
      return result;
    endfunction

    function logic [3:0] clamp_shift(logic [3:0] value);
      return value > 8 ? 4'd8 : value;
    endfunction

    function void register_write(write_request w);
      logic [31:0] mask;
      int n;
      mask = strobe_mask(w.strobe);
      case (word_address(w.address))
        12'h010: begin
          if (w.strobe[0])
            reg_age_shift[3:0] = clamp_shift(w.data[3:0]);
          if (w.strobe[1])
            reg_age_shift[11:8] = clamp_shift(w.data[11:8]);
        end
        12'h014: reg_ecc_inject = ((reg_ecc_inject & ~mask) | (w.data & mask)) & 32'h8000_03FF;
        12'h018: if (w.strobe[0]) reg_gt_select = {26'd0, w.data[5:0]};
        12'h040: begin
          count_corrected = clear_bytes(count_corrected, 65535, w.strobe[1:0]);
          count_uncorrectable = clear_bytes(count_uncorrectable, 65535, w.strobe[3:2]);
        end
        default:
          if (word_address(w.address) >= 12'h020 && word_address(w.address) <= 12'h03C) begin
            n = int'((word_address(w.address) - 12'h020) >> 2);
            count_crc[n] = clear_bytes(count_crc[n], 65535, w.strobe[1:0]);
            count_class[n] = clear_bytes(count_class[n], 255, {1'b0, w.strobe[2]});
            count_full[n] = clear_bytes(count_full[n], 255, {1'b0, w.strobe[3]});
          end
      endcase
    endfunction

    function void expected_read(logic [11:0] byte_address, output logic [31:0] value, output logic [31:0] mask);
      logic [11:0] address;
      int partition;
      int word;
      address = word_address(byte_address);
      value = '0;
      mask = 32'hFFFF_FFFF;
      if (expected_response(address) != OKAY)
        return;
      case (address)
        12'h000: value = ID_VALUE;
        12'h004: mask = '0;
        12'h010: begin
          value = reg_age_shift;
          mask = 32'h0000_0F0F;
        end
        12'h014: begin
          value = reg_ecc_inject;
          mask = 32'h8000_03FF;
        end
        12'h018: begin
          value = reg_gt_select;
          mask = 32'h0000_003F;
        end
        12'h040: value = ecc_count_value();
        default:
          if (is_table(address)) begin
            partition = int'(reg_gt_select[5:4]);
            word = int'(address[9:2]);
            value = table_value[partition][word];
            mask = strobe_mask(table_known[partition][word]);
          end else
            value = link_errors_value(int'((address - 12'h020) >> 2));
      endcase
    endfunction

    // axi master, on the clk_cfg edges that cfg_phase marks
    function void check_ready_in_reset();
      bit cfg_held;
      bit core_held;
      cfg_held = !cfg_rst_n && cycle - cfg_fall_cycle >= 3;
      core_held = !core_rst_n && cycle - core_fall_cycle >= 3;
      if ((cfg_held || core_held) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("an AXI ready output is high while %s is in force", cfg_held ? "cfg_rst_n" : "core_rst_n"));
      // the first clk_cfg edge after the fall may still take a transfer, which completes after the reset
      if (!core_rst_n && cycle > core_fall_cycle + 2
          && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        fail($sformatf("the AXI slave accepted a transfer %0d core cycles after core_rst_n fell", cycle - core_fall_cycle));
      if (cfg_held && (s_axi_bvalid || s_axi_rvalid))
        fail("BVALID or RVALID is high while cfg_rst_n is in force");
    endfunction

    function void start_write();
      write_now = write_queue.pop_front();
      aw_done = 0;
      w_done = 0;
      write_gap_count = 0;
      write_edges = 0;
      write_now.start = cycle;
      if (is_table(write_now.address))
        table_write_begin(write_now);
    endfunction

    function void start_read();
      read_now = read_queue.pop_front();
      ar_done = 0;
      read_edges = 0;
      read_now.start = cycle;
    endfunction

    function void axi_drives();
      bit address_go;
      bit data_go;
      address_go = write_now != null && !aw_done;
      data_go = write_now != null && !w_done;
      if (write_now != null && write_now.order == DATA_FIRST)
        address_go = address_go && w_done && write_gap_count >= write_now.gap;
      if (write_now != null && write_now.order == ADDRESS_FIRST)
        data_go = data_go && aw_done && write_gap_count >= write_now.gap;
      next_awvalid = address_go;
      next_awaddr = address_go ? write_now.address : 12'(random32());
      // the next write's address is offered as soon as this one's is taken, and stays valid until it is taken
      if (write_now != null && aw_done && write_queue.size() > 0 && write_queue[0].order != DATA_FIRST) begin
        next_awvalid = 1'b1;
        next_awaddr = write_queue[0].address;
      end
      next_wvalid = data_go;
      next_wdata = data_go ? write_now.data : random32();
      next_wstrb = data_go ? write_now.strobe : 4'(random32());
      next_bready = !bready_hold;
      next_arvalid = read_now != null && !ar_done;
      next_araddr = next_arvalid ? read_now.address : 12'(random32());
      next_rready = !rready_hold;
      axi_pending = 1;
    endfunction

    function void axi_edge();
      bit aw_handshake;
      bit w_handshake;
      bit ar_handshake;
      if (!judging)
        return;
      check_ready_in_reset();
      if (!cfg_rst_n)
        return;
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      ar_handshake = s_axi_arvalid && s_axi_arready;

      if (s_axi_bvalid) begin
        if (write_now == null || !aw_done || !w_done)
          fail("BVALID without a write whose address and data were both accepted");
        if (b_waiting && s_axi_bresp !== b_held_response)
          fail("BRESP changed while BVALID waited for BREADY");
        if (s_axi_bready) begin
          note(2, $sformatf("B %b for %h", s_axi_bresp, write_now.address));
          write_now.response = s_axi_bresp;
          write_now.finish = cycle;
          foreach (write_now.records[k])
            write_now.records[k].finish = cycle;
          if (s_axi_bresp == OKAY)
            register_write(write_now);
          write_now.done = 1;
          write_now = null;
          b_waiting = 0;
        end else begin
          b_waiting = 1;
          b_held_response = s_axi_bresp;
        end
      end else if (b_waiting)
        fail("BVALID fell before BREADY");

      if (s_axi_rvalid) begin
        if (read_now == null || !ar_done)
          fail("RVALID without an accepted read address");
        if (r_waiting && {s_axi_rresp, s_axi_rdata} !== r_held)
          fail("RDATA or RRESP changed while RVALID waited for RREADY");
        if (s_axi_rready) begin
          note(2, $sformatf("R %h %b for %h", s_axi_rdata, s_axi_rresp, read_now.address));
          read_now.data = s_axi_rdata;
          read_now.response = s_axi_rresp;
          read_now.finish_cell = cell_count;
          read_now.done = 1;
          read_now = null;
          r_waiting = 0;
        end else begin
          r_waiting = 1;
          r_held = {s_axi_rresp, s_axi_rdata};
        end
      end else if (r_waiting)
        fail("RVALID fell before RREADY");

      if (aw_handshake && aw_done)
        fail("a write address was taken while a write is held");
      if (aw_handshake) begin
        aw_done = 1;
        note(2, $sformatf("AW %h", s_axi_awaddr));
      end
      if (w_handshake) begin
        w_done = 1;
        note(2, $sformatf("W %h strobe %b", s_axi_wdata, s_axi_wstrb));
      end
      if (write_now != null && (aw_done || w_done) && !(aw_done && w_done))
        write_gap_count++;
      if (ar_handshake) begin
        note(2, $sformatf("AR %h", s_axi_araddr));
        ar_done = 1;
        read_now.accepted = cycle;
        read_now.accepted_cell = cell_count;
      end

      if (write_now != null) begin
        write_edges++;
        if (write_edges > 400)
          fail($sformatf("AXI write to %h got no response in 400 clk_cfg cycles", write_now.address));
      end
      if (read_now != null) begin
        read_edges++;
        if (read_edges > 400)
          fail($sformatf("AXI read of %h got no response in 400 clk_cfg cycles", read_now.address));
      end

      if (write_now == null && write_queue.size() > 0)
        start_write();
      if (read_now == null && read_queue.size() > 0)
        start_read();
      axi_drives();
    endfunction

    // starts a queued transfer on the clk_cfg edge of this tick when the master is free
    function void axi_kick();
      if (!cfg_edge || !judging || !cfg_rst_n || !cfg_request || cfg_rise_cycle == cycle)
        return;
      if (write_now == null && write_queue.size() > 0)
        start_write();
      if (read_now == null && read_queue.size() > 0)
        start_read();
      axi_drives();
    endfunction

    // an interconnect in reset drops its transfers with the slave
    function void axi_reset();
      if (write_now != null) begin
        write_now.aborted = 1;
        write_now.done = 1;
        foreach (write_now.records[k])
          write_now.records[k].new_known &= ~write_now.strobe;
        if (is_table(write_now.address))
          for (int p = 0; p < PARTITIONS; p++)
            if (reg_gt_select[p])
              table_known[p][int'(write_now.address[9:2])] &= ~write_now.strobe;
      end
      if (read_now != null) begin
        read_now.aborted = 1;
        read_now.done = 1;
      end
      foreach (write_queue[k]) begin
        write_queue[k].aborted = 1;
        write_queue[k].done = 1;
      end
      foreach (read_queue[k]) begin
        read_queue[k].aborted = 1;
        read_queue[k].done = 1;
      end
      write_queue.delete();
      read_queue.delete();
      write_now = null;
      read_now = null;
      b_waiting = 0;
      r_waiting = 0;
      axi_pending = 0;
    endfunction

    function write_request post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                                write_order_t order = BOTH_CHANNELS, int gap = 0);
      write_request w;
      w = new;
      w.address = address;
      w.data = data;
      w.strobe = strobe;
      w.order = order;
      w.gap = gap;
      w.done = 0;
      w.aborted = 0;
      write_queue.push_back(w);
      axi_kick();
      return w;
    endfunction

    function read_request post_read(logic [11:0] address);
      read_request r;
      r = new;
      r.address = address;
      r.done = 0;
      r.aborted = 0;
      read_queue.push_back(r);
      axi_kick();
      return r;
    endfunction

    task wait_write(write_request w);
      while (!w.done)
        @(ticked);
    endtask

    task wait_read(read_request r);
      while (!r.done)
        @(ticked);
    endtask

    task write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                write_order_t order = BOTH_CHANNELS, int gap = 0);
      write_request w;
      w = post_write(address, data, strobe, order, gap);
      wait_write(w);
      if (w.aborted)
        fail($sformatf("bench: write to %h aborted", address));
      if (w.response !== expected_response(address))
        fail($sformatf("write to %h answered %b, expected %b", address, w.response, expected_response(address)));
    endtask

    task read_check(read_request r, string what);
      logic [31:0] value;
      logic [31:0] mask;
      if (r.aborted)
        fail($sformatf("bench: read of %h aborted", r.address));
      if (r.response !== expected_response(r.address))
        fail($sformatf("read of %h (%s) answered %b, expected %b", r.address, what, r.response, expected_response(r.address)));
      expected_read(r.address, value, mask);
      if ((r.data & mask) !== (value & mask))
        fail($sformatf("read of %h (%s) returned %h, expected %h under mask %h", r.address, what, r.data, value, mask));
    endtask

    task read_expect(logic [11:0] address, string what);
      read_request r;
      r = post_read(address);
      wait_read(r);
      read_check(r, what);
    endtask

    task check_slot();
      read_request r;
      longint low;
      longint high;
      r = post_read(12'h004);
      wait_read(r);
      read_check(r, "SLOT");
      if (!slot_known)
        return;
      low = r.accepted_cell - slot_reference - 4;
      high = r.finish_cell - slot_reference + 4;
      for (longint v = low; v <= high; v++)
        if (((v % 4096) + 4096) % 4096 == longint'(r.data[11:0]))
          return;
      fail($sformatf("SLOT reads %0d, expected %0d to %0d cell clocks since the core reset", r.data[11:0], low + 4, high - 4));
    endtask

    task check_counters();
      for (int n = 0; n < LINKS; n++)
        read_expect(12'(12'h020 + 4 * n), $sformatf("LINK_ERRORS[%0d]", n));
      read_expect(12'h040, "ECC_COUNT");
    endtask

    // reset requests, taken in the tick and applied to the pins after the next rising edge
    function void core_low();
      note(1, "core_rst_n low");
      core_request = 1'b0;
      core_fall_cycle = cycle;
      async_fall_cycle = cycle;
      datapath_reset_begin();
      counters_clear();
      slot_known = 0;
    endfunction

    function void core_high();
      note(1, "core_rst_n high");
      core_request = 1'b1;
      core_rise_cycle = cycle;
      datapath_reset_end(3);
      slot_reference = cell_count + 1;
      slot_known = 1;
    endfunction

    function void cfg_low();
      note(1, "cfg_rst_n low");
      cfg_request = 1'b0;
      cfg_fall_cycle = cycle;
      async_fall_cycle = cycle;
      axi_reset();
      registers_reset_cfg();
    endfunction

    function void cfg_high();
      note(1, "cfg_rst_n high");
      cfg_request = 1'b1;
      cfg_rise_cycle = cycle;
    endfunction

    function void cell_low();
      note(1, "cell_rst_n low");
      cell_request = 1'b0;
      async_fall_cycle = cycle;
      datapath_reset_begin();
      links_enter_reset();
    endfunction

    function void cell_high();
      note(1, "cell_rst_n high");
      cell_request = 1'b1;
      datapath_reset_end();
      links_leave_reset();
    endfunction

    function void div_low();
      note(1, "div_rst_n low");
      div_rst_n = 1'b0;
      div_fall_cycle = cycle;
      datapath_reset_begin();
      phase_checking = 1;
      phase_locked = 0;
      restart_pending = 0;
    endfunction

    function void div_high();
      note(1, "div_rst_n high");
      div_rst_n = 1'b1;
      div_rise_cycle = cycle;
      datapath_reset_end();
      restart_pending = 1;
      first_cfg_after = -1;
      slot_known = 0;
    endfunction

    task core_reset(int cycles);
      core_low();
      repeat (cycles) @(ticked);
      core_high();
    endtask

    task div_reset(int cycles);
      div_low();
      repeat (cycles) @(ticked);
      div_high();
    endtask

    // held low for exactly this many clk_cfg edges
    task cfg_reset(int edges);
      int seen;
      cfg_low();
      seen = 0;
      while (seen < edges) begin
        @(ticked);
        if (cfg_edge)
          seen++;
      end
      cfg_high();
    endtask

    // held for this many clk_cfg edges and then the given number of core cycles more
    task cfg_reset_late(int edges, int extra);
      int seen;
      cfg_low();
      seen = 0;
      while (seen < edges) begin
        @(ticked);
        if (cfg_edge)
          seen++;
      end
      wait_cycles(extra);
      cfg_high();
    endtask

    // held ready signals, then a core reset while an address is offered
    task axi_exercise(string after);
      write_request w;
      read_request r;
      bready_hold = 1;
      w = post_write(12'h010, 32'(random32()) & 32'h0000_0F0F);
      wait_cycles(20);
      bready_hold = 0;
      wait_write(w);
      read_expect(12'h010, $sformatf("AGE_SHIFT written with BREADY held, %s", after));
      rready_hold = 1;
      r = post_read(12'h010);
      wait_cycles(20);
      rready_hold = 0;
      wait_read(r);
      read_check(r, $sformatf("AGE_SHIFT read with RREADY held, %s", after));
      foreach (axi_reset_phases[k]) begin
        reach_axi_phase(axi_reset_phases[k], w, r);
        core_reset(8);
        bready_hold = 0;
        rready_hold = 0;
        if (w != null)
          wait_write(w);
        if (r != null)
          wait_read(r);
        read_expect(12'h010, $sformatf("AGE_SHIFT after a core reset in AXI phase %0d, %s", axi_reset_phases[k], after));
      end
    endtask

    task cell_reset(int edges);
      int seen;
      cell_low();
      seen = 0;
      while (seen < edges) begin
        @(ticked);
        if (cell_edge[0])
          seen++;
      end
      cell_high();
    endtask

    // all four together, each at its own minimum length
    task all_resets_minimum();
      int core_left;
      int div_left;
      int cfg_seen;
      int cell_seen;
      bit core_on;
      bit div_on;
      bit cfg_on;
      bit cell_on;
      core_low();
      cfg_low();
      cell_low();
      div_low();
      core_left = 8;
      div_left = 8;
      cfg_seen = 0;
      cell_seen = 0;
      core_on = 1;
      div_on = 1;
      cfg_on = 1;
      cell_on = 1;
      while (core_on || div_on || cfg_on || cell_on) begin
        @(ticked);
        core_left--;
        div_left--;
        if (cfg_edge)
          cfg_seen++;
        if (cell_edge[0])
          cell_seen++;
        if (core_on && core_left == 0) begin
          core_high();
          core_on = 0;
        end
        if (div_on && div_left == 0) begin
          div_high();
          div_on = 0;
        end
        if (cfg_on && cfg_seen >= 4) begin
          cfg_high();
          cfg_on = 0;
        end
        if (cell_on && cell_seen >= 4) begin
          cell_high();
          cell_on = 0;
        end
      end
    endtask

    // utility functions
    task wait_cells(int count);
      longint target;
      target = cell_count + count;
      while (cell_count < target)
        @(ticked);
    endtask

    task wait_cycles(int count);
      repeat (count) @(ticked);
    endtask

    task wait_restart();
      while (restart_pending || !div_rst_n)
        @(ticked);
    endtask

    task wait_captured(cell_record c);
      while (!c.captured)
        @(ticked);
    endtask

    // returns once the link layer has decided what it drives in cell clock number
    task wait_until_cell(longint number);
      while (cell_count < number)
        @(ticked);
    endtask

    // withhold tx credit from the outputs and spend what they hold
    task hold_tx(logic [7:0] outputs, string what);
      cell_record c;
      bit spending;
      for (int j = 0; j < LINKS; j++)
        if (outputs[j]) begin
          tx_mode[j] = TX_WITHHOLD;
          tx_budget[j] = -1;
        end
      wait_cells(2);
      forever begin
        spending = 0;
        for (int j = 0; j < LINKS; j++)
          if (outputs[j] && tx_given[j] > 0) begin
            spending = 1;
            for (int k = tx_given[j]; k > 0; k--)
              c = send((j + 1) % LINKS, 0, unicast_group(j));
          end
        wait_quiet(400, what);
        if (!spending)
          break;
      end
    endtask

    function bit links_idle();
      for (int l = 0; l < LINKS; l++)
        if (plan[l].size() > 0 || port_cell[l] != null || (pending[l] && pending_cell[l] != null))
          return 0;
      return awaiting.size() == 0;
    endfunction

    function bit credits_home();
      for (int l = 0; l < LINKS; l++)
        if (rx_credits[l][0] != RX_CREDITS || rx_credits[l][1] != RX_CREDITS)
          return 0;
      return 1;
    endfunction

    function string credit_report();
      string text;
      text = "";
      for (int l = 0; l < LINKS; l++)
        text = {text, $sformatf(" link%0d %0d/%0d", l, rx_credits[l][0], rx_credits[l][1])};
      return text;
    endfunction

    // every owed copy delivered and every rx credit back
    task wait_quiet(int timeout_cells, string what = "");
      longint limit;
      limit = cell_count + timeout_cells;
      forever begin
        if (links_idle() && credits_home() && killed_cells.size() == 0 && mandatory_outstanding() == 0)
          break;
        if (cell_count > limit) begin
          if (mandatory_outstanding() != 0)
            fail($sformatf("%s: %s", what, first_outstanding()));
          if (!credits_home())
            fail($sformatf("%s: rx credits not all back after %0d cell clocks:%s", what, timeout_cells, credit_report()));
          fail($sformatf("%s: link layer could not send its cells in %0d cell clocks", what, timeout_cells));
        end
        wait_cycles(4);
      end
    endtask

    task program_word(int word, logic [31:0] value, logic [3:0] strobe = 4'hF);
      write_expect(12'(12'h800 + 4 * word), value, strobe);
    endtask

    // group g holds fanout g for the groups below 256
    task program_identity(int first, int last);
      for (int w = first; w <= last; w++)
        program_word(w, {8'(4 * w + 3), 8'(4 * w + 2), 8'(4 * w + 1), 8'(4 * w)});
    endtask

    task program_groups(int groups [$]);
      bit done [64];
      foreach (done[w])
        done[w] = 0;
      done[0] = 1;
      program_identity(0, 0);
      foreach (groups[k])
        if (!done[groups[k] >> 2]) begin
          done[groups[k] >> 2] = 1;
          program_identity(groups[k] >> 2, groups[k] >> 2);
        end
    endtask

    function void set_tx(tx_mode_t mode, int rate = 100);
      for (int l = 0; l < LINKS; l++) begin
        tx_mode[l] = mode;
        tx_rate[l] = rate;
        tx_budget[l] = -1;
      end
    endfunction

    function void generator_random(int rate, int multicast_percent);
      generator = GEN_RANDOM;
      for (int l = 0; l < LINKS; l++) begin
        gen_link[l] = 1;
        gen_rate[l] = rate;
        gen_classes[l] = 2'b11;
      end
      gen_outputs = 8'hFF;
      gen_hot = 8'h00;
      gen_hot_percent = 0;
      gen_multicast_percent = multicast_percent;
      gen_crc_percent = 0;
      gen_class_percent = 0;
      gen_both_percent = 0;
      gen_zero_percent = 0;
      gen_depth = 2;
    endfunction

    task standard_start();
      wait_cycles(2);
      core_low();
      cfg_low();
      cell_low();
      div_low();
      wait_cycles(10);
      div_high();
      wait_restart();
      wait_cells(4);
      wait_cycles(random_below(4));
      core_high();
      cfg_high();
      cell_high();
      judging = 1;
      wait_cells(5);
    endtask

    task finish_run();
      generator = GEN_OFF;
      set_tx(TX_ALWAYS);
      bready_hold = 0;
      rready_hold = 0;
      wait_quiet(800, "end of run");
      wait_cells(12);
      if (mandatory_outstanding() != 0)
        fail(first_outstanding());
      if (!credits_home())
        fail($sformatf("rx credits not all back at the end:%s", credit_report()));
      while (write_now != null || read_now != null || write_queue.size() > 0 || read_queue.size() > 0)
        @(ticked);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    function int unicast_group(int j);
      return 1 << j;
    endfunction

    // every kind of dropped cell on every link, each credited in the second cell clock after the one that carried it
    task drop_credit_case();
      cell_record dropped [$];
      cell_record c;
      longint base;
      longint due [$];
      generator = GEN_OFF;
      set_tx(TX_ALWAYS);
      wait_quiet(400, "before the dropped cells");
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 2; k++)
          credit_edges[l][k].delete();
      credit_watch = 1;
      base = cell_count + 2;
      for (int l = 0; l < LINKS; l++) begin
        dropped.push_back(send(l, l % 2, 1 + l, CRC_ERROR, base));
        c = send(l, l % 2, 4, BOTH_VALID, base + 1);
        dropped.push_back(send(l, 1 - l % 2, 2 + l, CLASS_ERROR, base + 2));
        dropped.push_back(send(l, l % 2, 0, GOOD, base + 3));
        dropped.push_back(send(l, 1 - l % 2, 3, CRC_AND_CLASS_ERROR, base + 4));
      end
      foreach (dropped[k])
        wait_captured(dropped[k]);
      wait_cells(4);
      credit_watch = 0;
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 2; k++) begin
          due.delete();
          foreach (dropped[m])
            if (dropped[m].link == l && dropped[m].cls == k)
              due.push_back(dropped[m].capture_cell + 2);
          if (credit_edges[l][k].size() != due.size())
            fail($sformatf("link%0d class %0d: %0d dropped cells returned %0d rx credits", l, k, due.size(), credit_edges[l][k].size()));
          foreach (due[m])
            if (credit_edges[l][k][m] != due[m])
              fail($sformatf("link%0d class %0d: a dropped cell captured at clk_cell edge %0d got its rx credit before edge %0d, expected before edge %0d",
                             l, k, due[m] - 2, credit_edges[l][k][m], due[m]));
        end
      check_counters();
    endtask

    // two tx credits given to an idle output carry exactly two copies, however long they wait
    task tx_credit_case();
      cell_record c [LINKS][3];
      hold_tx(8'hFF, "before the stored tx credits");
      for (int j = 0; j < LINKS; j++) begin
        tx_budget[j] = 2;
        tx_mode[j] = TX_ALWAYS;
      end
      wait_cells(6);
      for (int j = 0; j < LINKS; j++) begin
        if (tx_given[j] != 2)
          fail($sformatf("bench: output %0d holds %0d tx credits, expected 2", j, tx_given[j]));
        tx_mode[j] = TX_WITHHOLD;
      end
      wait_cells(12);
      for (int j = 0; j < LINKS; j++)
        for (int k = 0; k < 3; k++)
          c[j][k] = send((j + 3) % LINKS, j % 2, unicast_group(j));
      wait_cells(30);
      for (int j = 0; j < LINKS; j++) begin
        if (c[j][0].seen == 0 || c[j][1].seen == 0 || c[j][2].seen != 0)
          fail($sformatf("output %0d sent %0d of three waiting copies against two stored tx credits", j,
                         int'(c[j][0].seen != 0) + int'(c[j][1].seen != 0) + int'(c[j][2].seen != 0)));
        tx_budget[j] = 1;
        tx_mode[j] = TX_ALWAYS;
      end
      wait_quiet(100, "the third copy on one more tx credit");
      set_tx(TX_ALWAYS);
    endtask

    // partial writes to every partition's table and reads of each copy, while cells are looked up
    task table_case();
      int word;
      generator_random(60, 30);
      set_tx(TX_ALWAYS);
      write_expect(12'h018, 32'h0000_000F);
      for (int w = 64; w < 72; w++)
        program_word(w, random32());
      for (int k = 0; k < 8; k++) begin
        word = 64 + random_below(8);
        write_expect(12'h018, 32'((k % 2 == 0) ? 4'b0101 : 4'b1010) | (32'(k % 4) << 4));
        program_word(word, random32(), 4'(1 + random_below(14)));
        for (int p = 0; p < PARTITIONS; p++) begin
          write_expect(12'h018, 32'h0000_000F | (32'(p) << 4));
          read_expect(12'(12'h800 + 4 * word), $sformatf("group table of partition %0d after a partial write", p));
          read_expect(12'(12'h800 + 4 * (64 + (word + 1 + p) % 8)), $sformatf("group table of partition %0d", p));
        end
      end
      write_expect(12'h018, 32'h0000_000F);
      generator = GEN_OFF;
      wait_quiet(400, "after the group-table accesses");
    endtask

    // a divider reset in full traffic with queues backed up: every outstanding rx credit comes back, one per class
    // in each cell clock from the first that starts after the restart
    // the last cells before it carry errors: the one that the rx register holds while clk_cell stops, and the one
    // captured at the first edge after the restart, are never counted
    task div_credit_case();
      cell_record c;
      generator_random(100, 30);
      set_tx(TX_ALWAYS);
      for (int j = 0; j < LINKS; j += 2)
        tx_mode[j] = TX_WITHHOLD;
      wait_cells(40);
      generator = GEN_OFF;
      for (int l = 0; l < LINKS; l++) begin
        plan[l].delete();
        for (int k = 0; k < 8; k++)
          c = send(l, k % 2, 1 + l, (k % 3 == 0 && rx_credits[l][k % 2] > 1) ? CRC_ERROR : BOTH_VALID);
      end
      wait_cells(4);
      wait_cycles(random_below(4));
      div_low();
      for (int l = 0; l < LINKS; l++)
        plan[l].delete();
      wait_cycles(8);
      div_high();
      wait_restart();
      return_from = cell_count + 1;
      return_watch = 1;
      foreach (cells[id])
        if (cells[id].captured && cells[id].capture_cell >= cell_count - 1)
          uncount(cells[id]);
      set_tx(TX_ALWAYS);
      wait_quiet(400, "after a divider reset in traffic");
      return_watch = 0;
      check_counters();
    endtask

    task closing_checks();
      drop_credit_case();
      tx_credit_case();
      table_case();
      div_credit_case();
    endtask

    task test_workload();
      int permille;
      int rate;
      longint start;
      real from_ns;
      real until_ns;
      cycle_limit = 40000;
      standard_start();
      program_identity(0, 63);
      set_tx(TX_ALWAYS);
      wait_cells(16);
      start = cell_count + 1;
      workload_until = start + 2000;
      workload_period = 125;
      window_from = start + 24;
      window_until = workload_until;
      generator = GEN_WORKLOAD;
      wait_until_cell(window_from);
      from_ns = $realtime;
      wait_until_cell(window_until);
      until_ns = $realtime;
      while (cell_count < workload_until + 12)
        @(ticked);
      generator = GEN_OFF;
      rate = 1000000;
      for (int j = 0; j < LINKS; j++) begin
        permille = int'((longint'(window_copies[j]) * 1000) / (window_until - window_from));
        if (permille < rate)
          rate = permille;
      end
      $display("FIGURE link_rate_permille %0d", rate);
      $display("FIGURE latency_cell_clocks %0d", max_latency);
      // the window of sustained traffic, for a power figure that leaves out the closing checks
      $display("FIGURE sustained_from_ns %0d", longint'(from_ns));
      $display("FIGURE sustained_until_ns %0d", longint'(until_ns));
      if (workload_stalls > 0)
        fail($sformatf("the link layer lacked an rx credit %0d times at one cell per cell clock", workload_stalls));
      if (rate < 1000)
        fail($sformatf("link rate %0d permille, below one copy per output per cell clock", rate));
      if (max_latency > 9 || max_latency < 1)
        fail($sformatf("uncontended latency %0d cell clocks, the limit is 9", max_latency));
      closing_checks();
      finish_run();
    endtask

    task test_multicast();
      cycle_limit = 30000;
      standard_start();
      program_identity(0, 63);
      write_expect(12'h010, 32'(random32()) & 32'h0000_0F0F);
      read_expect(12'h010, "AGE_SHIFT");
      for (int l = 0; l < LINKS; l++) begin
        tx_mode[l] = TX_RANDOM;
        tx_rate[l] = 50 + random_below(51);
        tx_budget[l] = -1;
      end
      tx_mode[2] = TX_ALWAYS;
      tx_mode[5] = TX_ALWAYS;
      generator_random(85, 60);
      gen_hot = 8'h24;
      gen_hot_percent = 50;
      wait_cells(800);
      for (int l = 0; l < LINKS; l++)
        tx_rate[l] = 40 + random_below(61);
      write_expect(12'h010, 32'(random32()) & 32'h0000_0F0F);
      read_expect(12'h010, "AGE_SHIFT");
      gen_hot = 8'h81;
      wait_cells(800);
      generator = GEN_OFF;
      wait_quiet(800, "multicast drain");
      check_counters();
      finish_run();
    endtask

    task ecc_case(int input_link, int position, bit double_error);
      logic [31:0] value;
      cell_record c;
      wait_quiet(400, "before ECC injection");
      value = 32'h8000_0000 | (32'(double_error) << 9) | (32'(position) << 3) | 32'(input_link);
      write_expect(12'h014, value);
      read_expect(12'h014, "ECC_INJECT armed");
      c = send(input_link, random_below(2), 1 + random_below(255), GOOD, 0, 0, double_error ? 2 : 1);
      wait_quiet(400, $sformatf("ECC injection at bit %0d%s on input %0d", position, double_error ? " and the next" : "", input_link));
      if (!double_error && c.seen != c.candidate[0])
        fail($sformatf("cell %0d with a corrected descriptor bit was not delivered to all of its fanout", c.id));
      reg_ecc_inject[31] = 1'b0;
      read_expect(12'h014, "ECC_INJECT after use");
      read_expect(12'h040, "ECC_COUNT");
    endtask

    // the class queue is full only once the link has spent all 16 credits and none is on its way back
    task queue_full_case(int input_link, int cls, int output_link);
      int settled;
      cell_record c;
      int guard;
      wait_quiet(400, "before the queue-full case");
      tx_mode[output_link] = TX_WITHHOLD;
      while (tx_given[output_link] > 0) begin
        for (int k = tx_given[output_link]; k > 0; k--)
          c = send((input_link + 1) % LINKS, 0, unicast_group(output_link));
        wait_quiet(400, "using up the tx credits");
      end
      settled = 0;
      guard = 0;
      while (settled < 30) begin
        if (plan[input_link].size() == 0 && rx_credits[input_link][cls] > 0)
          c = send(input_link, cls, unicast_group(output_link));
        wait_cells(1);
        settled = (rx_credits[input_link][cls] == 0 && plan[input_link].size() == 0) ? settled + 1 : 0;
        guard++;
        if (guard > 400)
          fail("bench: the class queue did not fill");
      end
      c = send(input_link, cls, unicast_group(output_link), NO_CREDIT);
      wait_cells(12);
      read_expect(12'(12'h020 + 4 * input_link), "LINK_ERRORS after a cell sent to a full queue");
      tx_mode[output_link] = TX_ALWAYS;
      wait_quiet(400, "after the queue-full case");
    endtask

    // an uncorrectable descriptor in each class waits in the next register behind a head that cannot leave
    // it is dropped only when it would become the head, so its credit stays out while the head waits
    task ecc_behind_head(int input_link, int output_link);
      cell_record held [2];
      cell_record dead [2];
      cell_record later [2];
      cell_record c;
      logic [31:0] value;
      hold_tx(8'(1 << output_link), "before an uncorrectable descriptor behind a head");
      for (int k = 0; k < EGRESS_DEPTH; k++)
        c = send(input_link, 0, unicast_group(output_link));
      wait_captured(c);
      wait_cells(4);
      held[0] = send(input_link, 0, unicast_group(output_link));
      held[1] = send(input_link, 1, unicast_group(output_link));
      wait_captured(held[1]);
      wait_cells(3);
      for (int cls = 0; cls < 2; cls++) begin
        value = 32'h8000_0200 | (32'(random_below(46)) << 3) | 32'(input_link);
        write_expect(12'h014, value);
        read_expect(12'h014, "ECC_INJECT armed behind a waiting head");
        dead[cls] = send(input_link, cls, 1 + random_below(255), GOOD, 0, 0, 2);
        wait_captured(dead[cls]);
        wait_cells(3);
        reg_ecc_inject[31] = 1'b0;
        read_expect(12'h014, "ECC_INJECT used behind a waiting head");
      end
      later[0] = send(input_link, 0, unicast_group((output_link + 1) % LINKS));
      later[1] = send(input_link, 1, unicast_group((output_link + 2) % LINKS));
      wait_captured(later[1]);
      wait_cells(12);
      for (int cls = 0; cls < 2; cls++)
        if (rx_credits[input_link][cls] != RX_CREDITS - 3)
          fail($sformatf("input %0d class %0d: %0d rx credits out while the head waits, expected 3 (head, uncorrectable descriptor, next cell)",
                         input_link, cls, RX_CREDITS - rx_credits[input_link][cls]));
      if (later[0].seen != 0 || later[1].seen != 0)
        fail($sformatf("input %0d: a cell behind a waiting head and an uncorrectable descriptor was sent", input_link));
      read_expect(12'h040, "ECC_COUNT behind a waiting head");
      tx_mode[output_link] = TX_ALWAYS;
      wait_quiet(400, $sformatf("uncorrectable descriptors behind a head on input %0d", input_link));
      if (held[0].seen != 8'(1 << output_link) || held[1].seen != 8'(1 << output_link))
        fail($sformatf("input %0d: a head ahead of an uncorrectable descriptor was not delivered", input_link));
    endtask

    // every class queue of every link full at once, then one cell without a credit into each
    task fill_every_queue();
      cell_record c;
      int settled;
      int guard;
      bit full;
      hold_tx(8'hFF, "before filling every queue");
      settled = 0;
      guard = 0;
      while (settled < 30) begin
        for (int l = 0; l < LINKS; l++)
          if (plan[l].size() == 0) begin
            if (rx_credits[l][0] > 0)
              c = send(l, 0, unicast_group((l + 1) % LINKS));
            else if (rx_credits[l][1] > 0)
              c = send(l, 1, unicast_group((l + 5) % LINKS));
          end
        wait_cells(1);
        full = 1;
        for (int l = 0; l < LINKS; l++)
          if (rx_credits[l][0] != 0 || rx_credits[l][1] != 0 || plan[l].size() != 0)
            full = 0;
        settled = full ? settled + 1 : 0;
        guard++;
        if (guard > 600)
          fail($sformatf("bench: the class queues did not fill:%s", credit_report()));
      end
    endtask

    task queue_full_all();
      cell_record c;
      fill_every_queue();
      for (int l = 0; l < LINKS; l++) begin
        c = send(l, 0, unicast_group((l + 1) % LINKS), NO_CREDIT);
        c = send(l, 1, unicast_group((l + 5) % LINKS), NO_CREDIT);
      end
      wait_cells(14);
      check_counters();
      set_tx(TX_ALWAYS);
      wait_quiet(400, "after a cell into every full queue");
    endtask

    task read_value(logic [11:0] address, string what, output logic [31:0] value);
      read_request r;
      r = post_read(address);
      wait_read(r);
      if (r.aborted)
        fail($sformatf("bench: read of %h aborted", address));
      if (r.response !== OKAY)
        fail($sformatf("read of %h (%s) answered %b", address, what, r.response));
      value = r.data;
    endtask

    // injected descriptors stored behind a head and a next descriptor, decoded only when fetched
    task ecc_stored_case(int input_link, int cls, int output_link, int positions [$], int pairs [$]);
      cell_record held [2];
      cell_record stored [$];
      cell_record c;
      cell_record last;
      logic [31:0] value;
      hold_tx(8'(1 << output_link), "before injections into stored descriptors");
      for (int k = 0; k < EGRESS_DEPTH; k++)
        c = send(input_link, cls, unicast_group(output_link));
      wait_captured(c);
      wait_cells(4);
      held[0] = send(input_link, cls, unicast_group(output_link));
      held[1] = send(input_link, cls, unicast_group(output_link));
      wait_captured(held[1]);
      wait_cells(3);
      foreach (positions[k]) begin
        value = 32'h8000_0000 | (32'(pairs[k]) << 9) | (32'(positions[k]) << 3) | 32'(input_link);
        write_expect(12'h014, value);
        c = send(input_link, cls, 1 + random_below(255), GOOD, 0, 0, positions[k] >= 46 ? 0 : 1 + pairs[k]);
        wait_captured(c);
        wait_cells(3);
        reg_ecc_inject[31] = 1'b0;
        read_expect(12'h014, $sformatf("ECC_INJECT used by a stored descriptor (bit %0d)", positions[k]));
        stored.push_back(c);
      end
      last = send(input_link, cls, unicast_group(output_link));
      wait_captured(last);

      // the walker visits every entry once in 32 slots, and a stored descriptor is still counted once
      wait_cells(36);
      if (held[0].seen != 0 || last.seen != 0)
        fail($sformatf("input %0d: a cell left while output %0d had no tx credit", input_link, output_link));
      tx_mode[output_link] = TX_ALWAYS;
      wait_quiet(400, $sformatf("stored descriptors with injected errors on input %0d", input_link));
      wait_cells(12);
      foreach (stored[k])
        if (stored[k].ecc == 2 && stored[k].seen != 0)
          fail($sformatf("input %0d: cell %0d with two inverted bits in its stored descriptor was sent", input_link, stored[k].id));
        else if (stored[k].ecc != 2 && stored[k].seen != stored[k].candidate[0])
          fail($sformatf("input %0d: cell %0d with a stored descriptor corrected at bit %0d was not sent to all of its fanout",
                         input_link, stored[k].id, positions[k]));
      if (last.seen == 0)
        fail($sformatf("input %0d: the cell behind the stored descriptors was not sent", input_link));
      read_expect(12'h040, "ECC_COUNT after stored descriptors");
    endtask

    // every bit position as a single error, some pairs, and positions that invert nothing
    task ecc_stored_sweep();
      int positions [$];
      int pairs [$];
      for (int i = 0; i < LINKS; i++) begin
        positions.delete();
        pairs.delete();
        for (int p = i; p < 46; p += LINKS) begin
          positions.push_back(p);
          pairs.push_back(0);
        end
        positions.push_back((5 * i + 3) % 46);
        pairs.push_back(1);
        positions.push_back(i == 7 ? 45 : (7 * i + 11) % 46);
        pairs.push_back(1);
        positions.push_back(46 + 2 * i);
        pairs.push_back(i % 2);
        ecc_stored_case(i, i % 2, (i + 5) % LINKS, positions, pairs);
      end
      check_counters();
    endtask

    // clears in an error stream on every link
    // a clear of the upper CRC byte leaves the lower one counting, so a count below 256 is exact whatever the
    // core cycle of the clear, and an event lost in that cycle shows
    task clear_race_links(kind_t kind, logic [3:0] strobe, string what);
      cell_record c;
      int stream;
      wait_quiet(400, $sformatf("before clears in a stream of %s", what));
      for (int n = 0; n < LINKS; n++)
        write_expect(12'(12'h020 + 4 * n), 32'h0000_0000);
      stream = 240;
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < stream; k++)
          c = send(l, (k + l) % 2, 1 + l, kind);
      wait_cells(4);
      for (int phase = 0; phase < 4; phase++)
        for (int n = 0; n < LINKS; n++) begin
          align_to_slot(phase);
          write_expect(12'(12'h020 + 4 * n), random32(), strobe);
        end
      for (int l = 0; l < LINKS; l++)
        if (plan[l].size() == 0)
          fail($sformatf("bench: the stream of %s on link %0d ended before the last clear", what, l));
      wait_quiet(400, $sformatf("clears in a stream of %s", what));
      check_counters();
    endtask

    // clears in a stream of full-queue drops
    task clear_race_full();
      cell_record c;
      fill_every_queue();
      for (int n = 0; n < LINKS; n++)
        write_expect(12'(12'h020 + 4 * n), 32'h0000_0000);
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 180; k++)
          c = send(l, (k + l) % 2, unicast_group((l + 1 + 4 * ((k + l) % 2)) % LINKS), NO_CREDIT);
      wait_cells(4);
      for (int phase = 0; phase < 4; phase++)
        for (int n = 0; n < LINKS; n++) begin
          align_to_slot(phase);
          write_expect(12'(12'h020 + 4 * n), random32(), 4'b0111);
        end
      for (int l = 0; l < LINKS; l++)
        if (plan[l].size() == 0)
          fail($sformatf("bench: the full-queue stream on link %0d ended before the last clear", l));
      wait_cells(12);
      while (!links_idle())
        wait_cells(1);
      wait_cells(12);
      check_counters();
      set_tx(TX_ALWAYS);
      wait_quiet(400, "after clears in a full-queue stream");
    endtask

    // ECC_COUNT clears in steps of one core cycle around the count of an injected descriptor
    task clear_race_ecc(bit double_error);
      cell_record c;
      longint due;
      int input_link;
      logic [3:0] strobe;
      strobe = double_error ? 4'b1011 : 4'b1110;
      wait_quiet(400, "before ECC_COUNT clears");
      write_expect(12'h040, 32'h0000_0000);
      for (int offset = 0; offset < 24; offset++) begin
        input_link = (offset + 3 * int'(double_error)) % LINKS;
        write_expect(12'h014, 32'h8000_0000 | (32'(double_error) << 9) | (32'(random_below(46)) << 3) | 32'(input_link));
        due = cell_count + 4;
        c = send(input_link, offset % 2, unicast_group((input_link + 2) % LINKS), GOOD, due, 0, 1 + int'(double_error));
        wait_until_cell(due - 2);
        wait_cycles(offset);
        write_expect(12'h040, random32(), strobe);
        wait_captured(c);
        wait_cells(3);
        reg_ecc_inject[31] = 1'b0;
        read_expect(12'h014, "ECC_INJECT used while ECC_COUNT is cleared");
      end
      wait_quiet(400, "ECC_COUNT clears");
      read_expect(12'h040, $sformatf("ECC_COUNT after clears of bytes %b around %s descriptors", strobe,
                                     double_error ? "uncorrectable" : "corrected"));
    endtask

    // the same around a stored descriptor that is decoded once the head ahead of it leaves, in c2 or c3
    task clear_race_stored(int input_link, int cls, int output_link, int offset);
      cell_record c;
      cell_record stored;
      longint credit_cell;
      longint contest_edge;
      longint post_cycle;
      write_request w;
      hold_tx(8'(1 << output_link), "before an ECC_COUNT clear around a stored descriptor");
      for (int k = 0; k < EGRESS_DEPTH + 2; k++)
        c = send(input_link, cls, unicast_group(output_link));
      wait_captured(c);
      wait_cells(3);
      write_expect(12'h014, 32'h8000_0000 | (32'(random_below(46)) << 3) | 32'(input_link));
      stored = send(input_link, cls, unicast_group(output_link), GOOD, 0, 0, 1);
      wait_captured(stored);
      wait_cells(3);
      reg_ecc_inject[31] = 1'b0;
      read_expect(12'h014, "ECC_INJECT used by a stored descriptor");

      // the head leaves in slot credit_cell + 2 and the stored descriptor is fetched in the slot after
      while (!cell_edge[0])
        @(ticked);
      credit_cell = cell_count + 6;
      contest_edge = cycle + 4 * (credit_cell + 2 - cell_count);
      post_cycle = contest_edge - 8 + offset;
      w = null;
      while (w == null || cell_count < credit_cell) begin
        @(ticked);
        if (cycle == post_cycle)
          w = post_write(12'h040, random32(), 4'b1110);
        if (cell_edge[0] && cell_count == credit_cell - 1) begin
          tx_budget[output_link] = 1;
          tx_mode[output_link] = TX_ALWAYS;
        end
      end
      wait_write(w);
      if (w.aborted || w.response !== OKAY)
        fail("an ECC_COUNT clear was not answered OKAY");
      wait_cells(4);
      tx_budget[output_link] = -1;
      wait_quiet(300, "an ECC_COUNT clear around a stored descriptor");
    endtask

    task clear_race_cases();
      clear_race_links(CRC_ERROR, 4'b1110, "CRC errors");
      clear_race_links(CLASS_ERROR, 4'b1011, "class errors");
      clear_race_links(CRC_ERROR, 4'b0100, "CRC errors");
      clear_race_full();
      clear_race_ecc(0);
      clear_race_ecc(1);
      wait_quiet(400, "before ECC_COUNT clears around stored descriptors");
      write_expect(12'h040, 32'h0000_0000);
      for (int offset = 0; offset < 16; offset++)
        clear_race_stored(offset % LINKS, (offset / 2) % 2, (offset + 3) % LINKS, offset);
      read_expect(12'h040, "ECC_COUNT after clears of bytes 1 to 3 around stored descriptors");
    endtask

    // a second arming (two bits, second_link) in steps of one core cycle around the use of a first arming (one
    // bit, input_link) by cell X; Y is the next cell of second_link
    // early: the second setting reaches X (same input) or Y (other input)
    // lost: X takes the first setting, and the second is cleared with it
    // standing: X takes the first setting, and Y the second
    task inject_race(int input_link, int second_link);
      cell_record x;
      cell_record y;
      write_request w;
      logic [31:0] second;
      logic [31:0] between;
      logic [31:0] counts;
      longint due;
      int corrected;
      int uncorrectable;
      int outcome;
      int previous;
      int lost_first;
      int lost_count;
      string names [3] = '{"early", "lost", "standing"};
      string line;
      previous = 0;
      lost_first = -1;
      lost_count = 0;
      line = "";
      for (int offset = 6; offset < 24; offset++) begin
        wait_quiet(200, "before an ECC_INJECT race");
        write_expect(12'h014, 32'h8000_0000 | (32'(random_below(46)) << 3) | 32'(input_link));
        second = 32'h8000_0200 | (32'(random_below(46)) << 3) | 32'(second_link);
        due = cell_count + 4;
        x = send(input_link, offset % 2, unicast_group((input_link + 3) % LINKS), GOOD, due, 0, 3);
        wait_until_cell(due - 3);
        wait_cycles(offset);
        w = post_write(12'h014, second);
        wait_write(w);
        if (w.aborted || w.response !== OKAY)
          fail("the second ECC_INJECT write was not answered OKAY");
        wait_captured(x);
        wait_cells(3);
        read_value(12'h014, "ECC_INJECT between the two cells", between);
        if ((between & 32'h7FFF_FFFF) !== (second & 32'h0000_03FF))
          fail($sformatf("ECC_INJECT reads %h after a second arming %h", between, second));
        y = send(second_link, random_below(2), unicast_group((second_link + 4) % LINKS), GOOD, 0, 0, 3);
        wait_captured(y);
        wait_cells(3);
        reg_ecc_inject[31] = 1'b0;
        read_expect(12'h014, "ECC_INJECT after both cells");
        wait_quiet(200, "an ECC_INJECT race");
        wait_cells(12);
        read_value(12'h040, "ECC_COUNT after an ECC_INJECT race", counts);
        corrected = int'(counts[15:0]) - saturate(count_corrected, 65535);
        uncorrectable = int'(counts[31:16]) - saturate(count_uncorrectable, 65535);
        count_corrected += corrected;
        count_uncorrectable += uncorrectable;
        if (corrected == 1 && uncorrectable == 0 && x.seen != 0 && y.seen != 0 && !between[31])
          outcome = 1;
        else if (corrected == 1 && uncorrectable == 1 && x.seen != 0 && y.seen == 0 && between[31])
          outcome = 2;
        else if (corrected == 0 && uncorrectable == 1 && input_link == second_link && x.seen == 0 && y.seen != 0 && !between[31])
          outcome = 0;
        else if (corrected == 0 && uncorrectable == 1 && input_link != second_link && x.seen != 0 && y.seen == 0 && between[31])
          outcome = 0;
        else
          fail($sformatf("ECC_INJECT race, input %0d then %0d, second write %0d core cycles in: %0d corrected, %0d uncorrectable, X %s, Y %s, armed bit %b between the cells, which no order of the two writes gives",
                         input_link, second_link, offset, corrected, uncorrectable, x.seen != 0 ? "sent" : "dropped",
                         y.seen != 0 ? "sent" : "dropped", between[31]));
        line = {line, $sformatf(" %0d:%s", offset, names[outcome])};
        if (outcome < previous)
          fail($sformatf("ECC_INJECT race, input %0d then %0d: a second write %0d core cycles in gives %s after %s for an earlier one",
                         input_link, second_link, offset, names[outcome], names[previous]));
        if (outcome == 1) begin
          if (lost_first < 0)
            lost_first = offset;
          lost_count++;
        end
        previous = outcome;
      end
      $display("inject race, input %0d then %0d:%s", input_link, second_link, line);
      if (previous != 2 || lost_first < 0)
        fail($sformatf("bench: the ECC_INJECT race of input %0d then %0d did not reach every outcome", input_link, second_link));
      // two offsets share one clk_cfg edge for the handshake, so with a fixed bridge latency the two core edges
      // that lose the second arming are one pair of offsets
      if (lost_count != 2)
        fail($sformatf("ECC_INJECT race, input %0d then %0d: the second arming was lost for %0d offsets, expected the two of one clk_cfg cycle",
                       input_link, second_link, lost_count));
    endtask

    // an armed setting rewritten for another input, then a descriptor on every input in one slot
    task inject_retarget(int first_link, int second_link);
      cell_record c [LINKS];
      cell_record a;
      longint due;
      wait_quiet(200, "before a retargeted ECC_INJECT");
      write_expect(12'h014, 32'h8000_0200 | (32'(random_below(46)) << 3) | 32'(first_link));
      write_expect(12'h014, 32'h8000_0200 | (32'(random_below(46)) << 3) | 32'(second_link));
      read_expect(12'h014, "ECC_INJECT retargeted");
      a = send(first_link, 0, unicast_group((first_link + 2) % LINKS));
      wait_captured(a);
      wait_cells(3);
      read_expect(12'h014, "ECC_INJECT retargeted, after a cell of the first input");
      due = cell_count + 2;
      for (int l = 0; l < LINKS; l++)
        c[l] = send(l, l % 2, unicast_group((l + 3) % LINKS), GOOD, due, 0, l == second_link ? 2 : 0);
      foreach (c[l])
        wait_captured(c[l]);
      wait_cells(3);
      reg_ecc_inject[31] = 1'b0;
      read_expect(12'h014, "ECC_INJECT retargeted, after a cell of every input");
      wait_quiet(200, "a retargeted ECC_INJECT");
      wait_cells(12);
      for (int l = 0; l < LINKS; l++)
        if ((c[l].seen != 0) != (l != second_link))
          fail($sformatf("ECC_INJECT armed for input %0d after input %0d: the cell of input %0d was %s", second_link,
                         first_link, l, c[l].seen != 0 ? "sent" : "dropped"));

      // disarmed while retargeted: nothing is injected
      write_expect(12'h014, 32'h8000_0200 | (32'(random_below(46)) << 3) | 32'(first_link));
      write_expect(12'h014, 32'h0000_0200 | (32'(random_below(46)) << 3) | 32'(second_link));
      due = cell_count + 2;
      for (int l = 0; l < LINKS; l++)
        c[l] = send(l, l % 2, unicast_group((l + 3) % LINKS), GOOD, due);
      wait_quiet(200, "a disarmed ECC_INJECT");
      read_expect(12'h014, "ECC_INJECT disarmed");
      read_expect(12'h040, "ECC_COUNT after retargeted settings");
    endtask

    task inject_race_cases();
      inject_race(2, 2);
      inject_race(5, 1);
      inject_retarget(3, 6);
      inject_retarget(7, 0);
    endtask

    task test_errors();
      cell_record c;
      cycle_limit = 60000;
      standard_start();
      program_identity(0, 63);
      set_tx(TX_ALWAYS);
      generator_random(70, 40);
      gen_crc_percent = 8;
      gen_class_percent = 5;
      gen_both_percent = 3;
      gen_zero_percent = 5;
      wait_cells(700);
      generator = GEN_OFF;
      wait_quiet(400, "error traffic");
      check_counters();

      for (int l = 0; l < LINKS; l++) begin
        c = send(l, 0, 3, CRC_AND_CLASS_ERROR);
        c = send(l, 1, 0);
        c = send(l, 1, 5, BOTH_VALID);
      end
      wait_quiet(400, "crc and class errors together");
      check_counters();

      ecc_case(0, 0, 0);
      ecc_case(3, 20, 0);
      ecc_case(6, 45, 0);
      ecc_case(1, 38, 0);
      ecc_case(2, 10, 1);
      ecc_case(5, 45, 1);
      ecc_case(7, 30, 1);
      check_counters();
      for (int l = 0; l < LINKS; l++)
        ecc_behind_head(l, (l + 3) % LINKS);
      check_counters();

      ecc_stored_sweep();
      inject_race_cases();
      check_counters();

      queue_full_case(2, 1, 7);
      check_counters();
      queue_full_all();
      check_counters();
      clear_race_cases();
      check_counters();

      // counter clears under byte strobes
      write_expect(12'h028, 32'h0000_0000, 4'b1000);
      read_expect(12'h028, "LINK_ERRORS[2] after clearing byte 3");
      write_expect(12'h040, 32'h0000_0000, 4'b1100);
      read_expect(12'h040, "ECC_COUNT after clearing bytes 2 and 3");
      write_expect(12'h040, 32'h0000_0000, 4'b0010);
      read_expect(12'h040, "ECC_COUNT after clearing byte 1");
      write_expect(12'h040, 32'h0000_0000, 4'b0001);
      read_expect(12'h040, "ECC_COUNT after clearing byte 0");
      check_counters();
      finish_run();
    endtask

    task test_backpressure();
      cycle_limit = 30000;
      standard_start();
      program_identity(0, 63);
      set_tx(TX_ALWAYS);
      tx_mode[1] = TX_WITHHOLD;
      tx_mode[4] = TX_WITHHOLD;
      tx_mode[6] = TX_WITHHOLD;
      generator_random(80, 40);
      wait_cells(700);
      set_tx(TX_ALWAYS);
      wait_cells(200);
      set_tx(TX_WITHHOLD);
      wait_cells(120);
      set_tx(TX_ALWAYS);
      wait_cells(100);
      finish_run();
    endtask

    // output a takes P (input x class 0) and R (input y class 0), output b takes Q (input x class 1), fillers ahead of both
    task r2_case(int a, int b, int x, int y, int filler_a, int filler_b);
      cell_record p;
      cell_record q;
      cell_record r;
      cell_record c;
      for (int k = 0; k < 6; k++) begin
        c = send(filler_a, 0, unicast_group(a));
        c = send(filler_b, 0, unicast_group(b));
      end
      wait_cells(30);
      q = send(x, 1, unicast_group(b));
      wait_cells(10);
      p = send(x, 0, unicast_group(a));
      r = send(y, 0, unicast_group(a));
      wait_cells(10);
      if (p.capture_cell != r.capture_cell)
        fail("bench: P and R did not arrive together");
      tx_mode[a] = TX_ALWAYS;
      tx_mode[b] = TX_ALWAYS;
      wait_quiet(300, "second-iteration pattern");
      $display("r2: outputs %0d and %0d, R leaves at core cycle %0d, Q at %0d, P at %0d", a, b,
               r.copy_cycle[a], q.copy_cycle[b], p.copy_cycle[a]);
      if (r.copy_cycle[a] != q.copy_cycle[b])
        fail($sformatf("second iteration: output %0d sent R %0d cell clocks after Q left output %0d; the second iteration must match R in Q's slot",
                       a, (r.copy_cycle[a] - q.copy_cycle[b]) / 4, b));
      if (p.copy_cycle[a] <= r.copy_cycle[a])
        fail("second iteration: P left its output before R");
      tx_mode[a] = TX_WITHHOLD;
      tx_mode[b] = TX_WITHHOLD;
    endtask

    // every output j holds a head that must win and one that must lose, from different inputs
    // level w gives them weights w and w-1 under AGE_SHIFT 3, each age in the middle of its step, and the pointer sits
    // just past the winner; level 0 gives both weight 0, the winner younger, and the pointer just past the loser
    // each input holds one winner and one loser, in different classes, and output j opens 2j slots after output 0, so
    // every contest has its two slots to itself and a wrong grant is accepted at once
    task weight_round(int round, int level [8]);
      int win_input [8];
      int win_class [8];
      int lose_input [8];
      int lose_class [8];
      int lose_class_of [8];
      int win_age [8];
      int lose_age [8];
      int win_output;
      int lose_output;
      int offset;
      int oldest;
      longint base;
      longint opening;
      cell_record winners [8];
      cell_record losers [8];
      cell_record c;
      string pair;
      offset = (2 * round + 3) % 8;
      for (int j = 0; j < LINKS; j++) begin
        lose_input[j] = (j + round) % 8;
        lose_class[j] = (j + (round / 8) % 2) % 2;
        lose_class_of[lose_input[j]] = lose_class[j];
      end
      oldest = 0;
      for (int j = 0; j < LINKS; j++) begin
        win_input[j] = (j + round + offset) % 8;
        win_class[j] = 1 - lose_class_of[win_input[j]];
        win_age[j] = level[j] == 0 ? 2 : 8 * level[j] + 4;
        lose_age[j] = level[j] == 0 ? 5 : 8 * level[j] - 5;
        if (win_age[j] > oldest)
          oldest = win_age[j];
        if (lose_age[j] > oldest)
          oldest = lose_age[j];
      end
      hold_tx(8'hFF, "before a weight round");

      // staging fillers from the queue that the pointer is to pass over, since its last accept sets the pointer
      base = cell_count + 2;
      for (int j = 0; j < LINKS; j++)
        for (int k = 0; k < EGRESS_DEPTH; k++)
          if (level[j] == 0)
            c = send(lose_input[j], lose_class[j], unicast_group(j), GOOD, base + k);
          else
            c = send(win_input[j], win_class[j], unicast_group(j), GOOD, base + k);

      // heads sent so that the ages fall due at opening + 2j + 2, the first slot with a staging credit at output j
      // a winner's send slot and a loser's differ in parity, so a link never has two cells due at once
      opening = base + 2 * EGRESS_DEPTH + 2 + oldest;
      for (int i = 0; i < LINKS; i++) begin
        for (int j = 0; j < LINKS; j++) begin
          if (win_input[j] == i)
            win_output = j;
          if (lose_input[j] == i)
            lose_output = j;
        end
        if (2 * win_output - win_age[win_output] < 2 * lose_output - lose_age[lose_output]) begin
          winners[win_output] = send(i, win_class[win_output], unicast_group(win_output), GOOD,
                                     opening + 2 * win_output - win_age[win_output]);
          losers[lose_output] = send(i, lose_class[lose_output], unicast_group(lose_output), GOOD,
                                     opening + 2 * lose_output - lose_age[lose_output]);
        end else begin
          losers[lose_output] = send(i, lose_class[lose_output], unicast_group(lose_output), GOOD,
                                     opening + 2 * lose_output - lose_age[lose_output]);
          winners[win_output] = send(i, win_class[win_output], unicast_group(win_output), GOOD,
                                     opening + 2 * win_output - win_age[win_output]);
        end
      end
      for (int j = 0; j < LINKS; j++) begin
        wait_until_cell(opening + 2 * j - 1);
        tx_budget[j] = EGRESS_DEPTH + 2;
        tx_mode[j] = TX_ALWAYS;
      end
      wait_quiet(300, $sformatf("weight round %0d", round));

      for (int j = 0; j < LINKS; j++) begin
        if (winners[j].capture_cell != opening + 2 * j - win_age[j] + 1 || losers[j].capture_cell != opening + 2 * j - lose_age[j] + 1)
          fail($sformatf("bench: weight round %0d, a head for output %0d was not sent in its cell clock", round, j));
        if (tx_given[j] != 0)
          fail($sformatf("bench: weight round %0d left output %0d with %0d tx credits", round, j, tx_given[j]));
        pair = $sformatf("input %0d class %0d (age %0d) and input %0d class %0d (age %0d), AGE_SHIFT 3",
                         win_input[j], win_class[j], win_age[j], lose_input[j], lose_class[j], lose_age[j]);
        if (level[j] == 0 && winners[j].copy_cycle[j] > losers[j].copy_cycle[j])
          fail($sformatf("output %0d: equal weights 0 of %s, and the older head left first although the pointer favours the younger",
                         j, pair));
        if (level[j] != 0 && winners[j].copy_cycle[j] > losers[j].copy_cycle[j])
          fail($sformatf("output %0d: the head of weight %0d left after the one of weight %0d (%s); the higher weight must win over the pointer",
                         j, level[j], level[j] - 1, pair));
        tx_mode[j] = TX_WITHHOLD;
        tx_budget[j] = -1;
      end
    endtask

    task weight_sweep();
      int level [8];
      program_groups('{1, 2, 4, 8, 16, 32, 64, 128});
      write_expect(12'h010, 32'h0000_0303);
      read_expect(12'h010, "AGE_SHIFT for the weight rounds");

      // weights 1 over 0 at every output, every candidate in both places
      for (int j = 0; j < LINKS; j++)
        level[j] = 1;
      for (int round = 0; round < 16; round++)
        weight_round(round, level);

      // every output through the other weight levels, and equal weights
      for (int round = 0; round < 8; round++) begin
        for (int j = 0; j < LINKS; j++)
          level[j] = (j + round) % 8;
        weight_round(round + 5, level);
      end
    endtask

    // input 4g+q holds a class 0 head for output 2q and a class 1 head for output 2q+1, granted in the same slot
    // a lone accept of class setter first sets the class bit to name the other class
    task class_round(int group, int setter, logic [31:0] shifts, int winner, string what);
      cell_record heads [4][2];
      cell_record c;
      longint base;
      longint opening;
      int input_link;
      int partner;
      hold_tx(8'hFF, "before a class round");
      write_expect(12'h010, shifts);
      base = cell_count + 2;
      for (int q = 0; q < 4; q++) begin
        input_link = q + 4 * group;
        partner = q + 4 * (1 - group);
        for (int k = 0; k < EGRESS_DEPTH; k++)
          c = send(partner, 0, unicast_group(2 * q), GOOD, base + k);
        for (int k = 0; k < EGRESS_DEPTH - 1; k++)
          c = send(partner, 1, unicast_group(2 * q + 1), GOOD, base + EGRESS_DEPTH + k);
        c = send(input_link, setter, unicast_group(2 * q + 1), GOOD, base + 2 * EGRESS_DEPTH + 2);
        heads[q][0] = send(input_link, 0, unicast_group(2 * q), GOOD, base + 2 * EGRESS_DEPTH + 6);
        heads[q][1] = send(input_link, 1, unicast_group(2 * q + 1), GOOD, base + 2 * EGRESS_DEPTH + 7);
      end
      opening = base + 2 * EGRESS_DEPTH + 14;
      wait_until_cell(opening - 1);
      for (int j = 0; j < LINKS; j++) begin
        tx_budget[j] = EGRESS_DEPTH + 1;
        tx_mode[j] = TX_ALWAYS;
      end
      wait_quiet(300, $sformatf("class round, %s", what));
      for (int q = 0; q < 4; q++) begin
        input_link = q + 4 * group;
        if (heads[q][winner].copy_cycle[2 * q + winner] >= heads[q][1 - winner].copy_cycle[2 * q + 1 - winner])
          fail($sformatf("input %0d, both classes granted in one slot, %s: class %0d must be accepted first, but its copy left at core cycle %0d and class %0d's at %0d",
                         input_link, what, winner, heads[q][winner].copy_cycle[2 * q + winner], 1 - winner,
                         heads[q][1 - winner].copy_cycle[2 * q + 1 - winner]));
      end
      for (int j = 0; j < LINKS; j++) begin
        if (tx_given[j] != 0)
          fail($sformatf("bench: class round left output %0d with %0d tx credits", j, tx_given[j]));
        tx_mode[j] = TX_WITHHOLD;
        tx_budget[j] = -1;
      end
    endtask

    task class_sweep();
      program_groups('{1, 2, 4, 8, 16, 32, 64, 128});
      for (int group = 0; group < 2; group++) begin
        class_round(group, 1, 32'h0000_0808, 0, "equal weights, class bit naming class 0");
        class_round(group, 0, 32'h0000_0808, 1, "equal weights, class bit naming class 1");
        class_round(group, 0, 32'h0000_0800, 0, "class 0 heavier, class bit naming class 1");
        class_round(group, 1, 32'h0000_0008, 1, "class 1 heavier, class bit naming class 0");
      end
    endtask

    // AGE_SHIFT of class 0 from 8 to 2 around the one slot in which output j can grant either of two waiting heads
    // under 8 both weigh 0 and the pointer, left at candidate 3 by the fillers, favours Q (candidate 4), while
    // under 2 the older head P (candidate 0) weighs more
    task age_shift_slot_case(int j);
      cell_record p;
      cell_record q;
      cell_record c;
      write_request w;
      longint credit_cell;
      longint contest;
      longint contest_edge;
      longint post_cycle;
      longint distance;
      bit new_shift;
      bit [1:0] reached;
      string line;
      line = "";
      reached = 2'b00;
      program_groups('{1, 2, 4, 8, 16, 32, 64, 128});
      for (int offset = 0; offset < 20; offset++) begin
        hold_tx(8'(1 << j), "before an AGE_SHIFT change");
        write_expect(12'h010, 32'h0000_0808);
        for (int k = 0; k < EGRESS_DEPTH; k++)
          c = send(1, 0, unicast_group(j));
        wait_captured(c);
        wait_cells(4);
        p = send(0, 0, unicast_group(j));
        wait_cells(12);
        q = send(2, 0, unicast_group(j));
        wait_captured(q);
        wait_cells(4);

        // a tx credit in cell clock credit_cell frees a staging entry for the grants of slot credit_cell + 2
        while (!cell_edge[0])
          @(ticked);
        credit_cell = cell_count + 8;
        contest = credit_cell + 2;
        contest_edge = cycle + 4 * (contest - cell_count);
        post_cycle = contest_edge - 16 + offset;
        w = null;
        while (cell_count < contest || w == null) begin
          @(ticked);
          if (cycle == post_cycle)
            w = post_write(12'h010, 32'h0000_0802);
          if (cell_edge[0] && cell_count == credit_cell - 1) begin
            tx_budget[j] = 1;
            tx_mode[j] = TX_ALWAYS;
          end
          if (cell_edge[0] && cell_count == contest && cycle != contest_edge)
            fail("bench: the slot edges are not where the age-shift case expects them");
        end
        wait_write(w);
        if (w.aborted || w.response !== OKAY)
          fail("bench: the AGE_SHIFT write was not answered OKAY");
        distance = contest_edge - bvalid_rise_cycle;
        wait_cells(4);
        tx_budget[j] = -1;
        wait_quiet(300, "after an AGE_SHIFT change");
        new_shift = p.copy_cycle[j] < q.copy_cycle[j];
        line = {line, $sformatf(" %0d:%s", distance, new_shift ? "new" : "old")};
        if (distance == 2)
          reached[0] = 1;
        if (distance == 4)
          reached[1] = 1;
        if (distance >= 4 && !new_shift)
          fail($sformatf("output %0d: a slot that began %0d core cycles after BVALID rose for an AGE_SHIFT write still used the old shift",
                         j, distance));
        if (distance <= 2 && new_shift)
          fail($sformatf("output %0d: a slot that began %0d core cycles after BVALID rose for an AGE_SHIFT write weighed waiting heads with the new shift",
                         j, distance));
      end
      $display("age shift slot, output %0d, core cycles from BVALID to the slot:%s", j, line);
      if (reached != 2'b11)
        fail("bench: the AGE_SHIFT writes did not raise BVALID both two and four core cycles before the slot");
      set_tx(TX_ALWAYS);
    endtask

    task test_r2();
      cycle_limit = 20000;
      set_tx(TX_ALWAYS);
      tx_mode[0] = TX_WITHHOLD;
      tx_mode[1] = TX_WITHHOLD;
      tx_mode[4] = TX_WITHHOLD;
      tx_mode[5] = TX_WITHHOLD;
      standard_start();
      program_groups('{1, 2, 16, 32});
      write_expect(12'h010, 32'h0000_0008);
      r2_case(0, 1, 0, 1, 4, 5);
      r2_case(4, 5, 6, 7, 2, 3);
      weight_sweep();
      class_sweep();
      age_shift_slot_case(3);
      finish_run();
    endtask

    // without the aged mark the 12-bit age of the old heads wraps to weight 0 and the young head overtakes them
    task test_age_wrap();
      cell_record fillers [$];
      cell_record old_head;
      cell_record young;
      cell_record c;
      longint release_cell;
      cycle_limit = 24000;
      set_tx(TX_ALWAYS);
      tx_mode[3] = TX_WITHHOLD;
      standard_start();
      program_groups('{1, 2, 4, 8, 16, 32, 64, 128});
      write_expect(12'h010, 32'h0000_0808);
      read_expect(12'h010, "AGE_SHIFT");
      for (int k = 0; k < 5; k++) begin
        c = send(5, 0, unicast_group(3));
        fillers.push_back(c);
      end
      wait_cells(20);
      old_head = send(1, 0, unicast_group(3));
      wait_captured(old_head);
      release_cell = old_head.capture_cell + 4200;

      generator = GEN_RANDOM;
      for (int l = 0; l < LINKS; l++) begin
        gen_link[l] = 1;
        gen_rate[l] = 15;
        gen_classes[l] = 2'b11;
      end
      gen_classes[1] = 2'b10;
      gen_classes[5] = 2'b10;
      gen_classes[6] = 2'b10;
      gen_outputs = 8'hF7;
      gen_hot = 8'h00;
      gen_hot_percent = 0;
      gen_multicast_percent = 0;
      gen_crc_percent = 0;
      gen_class_percent = 0;
      gen_both_percent = 0;
      gen_zero_percent = 0;
      gen_depth = 1;

      while (cell_count < release_cell - 1000)
        @(ticked);
      young = send(6, 0, unicast_group(3));
      while (cell_count < release_cell)
        @(ticked);
      tx_mode[3] = TX_ALWAYS;
      generator = GEN_OFF;
      wait_quiet(400, "after the long hold");
      $display("age_wrap: old head at core cycle %0d, young head at %0d", old_head.copy_cycle[3], young.copy_cycle[3]);
      if (young.copy_cycle[3] < old_head.copy_cycle[3])
        fail("aged head: a young head left output 3 before the head that had waited over 4,096 slots");
      foreach (fillers[k])
        if (young.copy_cycle[3] < fillers[k].copy_cycle[3])
          fail("aged head: a young head left output 3 before an aged filler");
      finish_run();
    endtask

    task test_reset_core();
      read_request r;
      cell_record first;
      cell_record c;
      cell_record probe;
      bit all_empty;
      int guard;
      int held;
      cycle_limit = 40000;
      set_tx(TX_WITHHOLD);
      standard_start();
      program_groups(reset_pool);
      gen_pool = reset_pool;

      // full queues and no rx credit left on any link
      guard = 0;
      do begin
        all_empty = 1;
        for (int l = 0; l < LINKS; l++)
          for (int k = 0; k < 2; k++)
            if (!(l == 7 && k == 1) && rx_credits[l][k] != 0) begin
              all_empty = 0;
              if (plan[l].size() == 0)
                c = send(l, k, reset_pool[random_below(reset_pool.size())]);
            end
        wait_cells(1);
        guard++;
        if (guard > 400)
          fail($sformatf("bench: queues did not fill:%s", credit_report()));
      end while (!all_empty);
      generator = GEN_OFF;
      for (int l = 0; l < LINKS; l++)
        plan[l].delete();
      wait_cells(10);
      r = post_read(12'h004);
      core_low();
      wait_cycles(12);
      core_high();
      // cells are accepted from the fourth clk_cell edge after core_rst_n rises
      wait_cells(2);
      first = send_first(7, 1, 3);
      wait_read(r);
      read_check(r, "SLOT after the core reset");
      if (r.accepted > core_fall_cycle + 2 && r.accepted <= core_rise_cycle)
        fail("the AXI read was accepted while core_rst_n was low, after the first clk_cfg edge");
      check_slot();
      wait_cells(2);
      if (!first.captured || first.capture_cell != slot_reference + 3)
        fail("bench: the first cell after the core reset was not sent in the first cell clock that accepts it");
      wait_cells(40);
      if (!credits_home())
        fail($sformatf("after the core reset the rx credits did not all return:%s", credit_report()));
      check_counters();

      // every class of every link carries traffic again
      for (int l = 0; l < LINKS; l++) begin
        delivered_from[l][0] = 0;
        delivered_from[l][1] = 0;
      end
      set_tx(TX_ALWAYS);
      generator_random(80, 30);
      gen_pool = reset_pool;
      wait_cells(150);
      generator = GEN_OFF;
      wait_quiet(400, "after the core reset");
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 2; k++)
          if (delivered_from[l][k] < 3)
            fail($sformatf("link%0d class %0d carried only %0d copies after the core reset", l, k, delivered_from[l][k]));

      // a core reset keeps every tx credit, also one reserved for a staged copy
      for (int offset = 0; offset < 10; offset++) begin
        wait_quiet(400, "before a tx credit case");
        tx_mode[2] = TX_WITHHOLD;
        while (tx_given[2] > 0) begin
          for (int k = tx_given[2]; k > 0; k--)
            c = send(5, 0, unicast_group(2));
          wait_quiet(400, "using up the tx credits");
        end
        tx_budget[2] = 3;
        tx_mode[2] = TX_ALWAYS;
        wait_cells(6);
        if (tx_given[2] != 3)
          fail("bench: output 2 did not receive three tx credits");
        probe = send(0, 0, unicast_group(2));
        wait_captured(probe);
        while (cycle < probe.capture_cycle + 14 + offset)
          @(ticked);
        core_reset(8);
        wait_cells(4);
        held = tx_given[2];
        for (int k = 0; k < 5; k++)
          c = send(1, 0, unicast_group(2));
        wait_cells(30);
        if (tx_given[2] != 0)
          fail($sformatf("core reset %0d core cycles after capture: output 2 holds %0d of its %0d tx credits unused with copies waiting",
                         14 + offset, tx_given[2], held));
        tx_budget[2] = -1;
        wait_quiet(400, "after a tx credit case");
      end
      table_access_sweep(0);
      finish_run();
    endtask

    task test_reset_cell();
      cell_record first [LINKS];
      cell_record c;
      int guard;
      int low;
      cycle_limit = 30000;
      set_tx(TX_ALWAYS);
      for (int j = 0; j < 4; j++)
        tx_mode[j] = TX_WITHHOLD;
      standard_start();
      program_groups(reset_pool);
      generator_random(100, 30);
      gen_pool = reset_pool;
      guard = 0;
      do begin
        wait_cells(1);
        low = 0;
        for (int l = 0; l < LINKS; l++)
          for (int k = 0; k < 2; k++)
            if (rx_credits[l][k] <= 3)
              low++;
        guard++;
      end while (low < 12 && guard < 300);
      wait_cycles(random_below(4));

      // cell reset with nearly full queues
      generator = GEN_OFF;
      set_tx(TX_WITHHOLD);
      cell_reset(6);
      for (int l = 0; l < LINKS; l++)
        first[l] = send(l, 0, reset_pool[random_below(reset_pool.size())]);
      wait_cells(6);
      for (int l = 0; l < LINKS; l++)
        if (!first[l].captured || first[l].capture_cell != cell_rise_first_edge + 4)
          fail("bench: the link layer did not send in the fourth cell clock after cell_rst_n");

      // a full set of credits fits the queues after the reset
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < 2 * RX_CREDITS - 1; k++)
          c = send(l, k < RX_CREDITS - 1 ? 0 : 1, reset_pool[random_below(reset_pool.size())]);
      wait_cells(60);
      set_tx(TX_ALWAYS);
      wait_quiet(400, "after the cell reset");
      check_counters();

      // cell reset in flowing traffic
      for (int l = 0; l < LINKS; l++) begin
        tx_mode[l] = TX_RANDOM;
        tx_rate[l] = 60;
      end
      generator_random(100, 30);
      gen_pool = reset_pool;
      wait_cells(60);
      cell_reset(4);
      wait_cells(80);
      generator = GEN_OFF;
      table_access_sweep(1);
      finish_run();
    endtask

    task test_reset_cfg_div();
      write_request w;
      read_request r;
      read_request early;
      cell_record first;
      cell_record c;
      cycle_limit = 30000;
      set_tx(TX_ALWAYS);
      standard_start();
      program_groups(reset_pool);
      for (int k = 0; k < 3; k++)
        c = send(1, 0, 1, CRC_ERROR);
      c = send(4, 1, 2, CLASS_ERROR);
      c = send(4, 0, 2, CLASS_ERROR);
      wait_quiet(200, "error cells");
      check_counters();
      generator_random(80, 30);
      gen_pool = reset_pool;

      // cfg_rst_n between the address and the data of a write
      write_expect(12'h010, 32'h0000_0703);
      write_expect(12'h018, 32'h0000_001F);
      write_expect(12'h014, 32'h0000_0169);
      w = post_write(12'h010, 32'h0000_0102, 4'hF, ADDRESS_FIRST, 4);
      while (!aw_done || write_now != w)
        @(ticked);
      @(ticked);
      cfg_reset(4);
      r = post_read(12'h010);
      wait_read(r);
      read_check(r, "AGE_SHIFT in the first cycle after cfg_rst_n");
      read_expect(12'h018, "GT_SELECT after cfg_rst_n");
      read_expect(12'h014, "ECC_INJECT after cfg_rst_n");
      read_expect(12'h000, "ID after cfg_rst_n");
      check_counters();

      // cfg_rst_n while the write response waits
      write_expect(12'h010, 32'h0000_0506);
      bready_hold = 1;
      w = post_write(12'h018, 32'h0000_0023);
      while (!b_waiting)
        @(ticked);
      cfg_reset(5);
      bready_hold = 0;
      r = post_read(12'h018);
      wait_read(r);
      read_check(r, "GT_SELECT in the first cycle after cfg_rst_n");
      read_expect(12'h010, "AGE_SHIFT after cfg_rst_n");

      // cfg_rst_n while the read data waits
      rready_hold = 1;
      r = post_read(12'h000);
      while (!r_waiting)
        @(ticked);
      cfg_reset(4);
      rready_hold = 0;
      read_expect(12'h000, "ID after cfg_rst_n");
      for (int p = 0; p < PARTITIONS; p++) begin
        write_expect(12'h018, 32'h0000_000F | (32'(p) << 4));
        for (int w2 = 0; w2 < 4; w2++)
          read_expect(12'(12'h800 + 4 * w2), "group table kept through cfg_rst_n");
      end
      write_expect(12'h018, 32'h0000_000F);
      wait_cells(40);

      // cfg_rst_n released in each core cycle of a slot, then transfers that meet the core reset
      for (int extra = 0; extra < 4; extra++) begin
        align_to_slot(0);
        cfg_reset_late(4, extra);
        axi_exercise($sformatf("cfg_rst_n released %0d core cycles after its fourth clk_cfg edge", extra));
      end
      generator = GEN_OFF;
      wait_quiet(400, "after the AXI exercises");
      generator_random(80, 30);
      gen_pool = reset_pool;

      // div_rst_n in mid traffic, with a read in flight
      write_expect(12'h010, 32'h0000_0305);
      early = post_read(12'h010);
      while (!ar_done)
        @(ticked);
      div_reset(10);
      first = send_first(3, 1, 3);
      while (!(cfg_edge && restart_pending && first_cfg_after == cycle))
        @(ticked);
      r = post_read(12'h010);
      wait_restart();
      wait_cells(2);
      if (!first.captured || first.capture_cell != cell_count - 1)
        fail("bench: the cell for the first cell clock after div_rst_n was not sent then");
      wait_read(early);
      read_check(early, "AGE_SHIFT read across div_rst_n");
      wait_read(r);
      read_check(r, "AGE_SHIFT in the first clk_cfg cycle after div_rst_n");
      wait_cells(60);
      generator = GEN_OFF;
      wait_quiet(400, "after div_rst_n");
      if (first.seen == 0)
        fail("the cell sent in the first cell clock after div_rst_n was not delivered");
      check_counters();
      table_access_sweep(2);
      finish_run();
    endtask

    // the design serves cells on every link and answers AXI
    task check_alive(string after);
      cell_record c;
      generator = GEN_OFF;
      set_tx(TX_ALWAYS);
      wait_quiet(300, $sformatf("draining after %s", after));
      for (int l = 0; l < LINKS; l++) begin
        c = send(l, random_below(2), reset_pool[random_below(reset_pool.size())]);
        c = send(l, random_below(2), unicast_group((l + 5) % 8));
      end
      read_expect(12'h000, $sformatf("ID after %s", after));
      read_expect(12'h010, $sformatf("AGE_SHIFT after %s", after));
      wait_quiet(300, $sformatf("cells after %s", after));
    endtask

    task traffic_on();
      generator_random(60, 30);
      gen_pool = reset_pool;
      set_tx(TX_ALWAYS);
    endtask

    task align_to_slot(int phase);
      while (!cell_edge[0])
        @(ticked);
      wait_cycles(phase + 1);
    endtask

    // reach a phase of an axi transfer: write address offered (0), or about to be offered (1), address taken (2),
    // data taken (3), response offered (4), read address offered (5), or about to be offered (6), read data offered (7)
    task reach_axi_phase(int phase, output write_request w, output read_request r);
      w = null;
      r = null;
      while (!cfg_edge)
        @(ticked);
      case (phase)
        0, 1: begin
          w = post_write(12'h010, 32'h0000_0201, 4'hF, ADDRESS_FIRST, 3);
          if (phase == 0)
            @(ticked);
        end
        2: begin
          w = post_write(12'h010, 32'h0000_0302, 4'hF, ADDRESS_FIRST, 3);
          while (!aw_done || w_done)
            @(ticked);
          @(ticked);
        end
        3: begin
          bready_hold = 1;
          w = post_write(12'h010, 32'h0000_0403);
          while (!(aw_done && w_done))
            @(ticked);
          @(ticked);
        end
        4: begin
          bready_hold = 1;
          w = post_write(12'h010, 32'h0000_0504);
          while (!b_waiting)
            @(ticked);
        end
        5, 6: begin
          r = post_read(12'h000);
          if (phase == 5)
            @(ticked);
        end
        default: begin
          rready_hold = 1;
          r = post_read(12'h000);
          while (!r_waiting)
            @(ticked);
        end
      endcase
    endtask

    task reset_pulse(int kind);
      case (kind)
        0: core_reset(8);
        1: cell_reset(4);
        default: begin
          div_reset(8);
          wait_restart();
        end
      endcase
    endtask

    // a group-table write and then a read, each met by a reset that starts a set number of core cycles after
    // its last AXI handshake, so that every step of the bridge and the table access meets it once
    task table_access_sweep(int kind);
      write_request w;
      read_request r;
      string name;
      int word;
      name = kind == 0 ? "core_rst_n" : (kind == 1 ? "cell_rst_n" : "div_rst_n");
      generator = GEN_OFF;
      set_tx(TX_ALWAYS);
      wait_quiet(400, $sformatf("before group-table accesses meeting %s", name));
      for (int offset = 0; offset < 16; offset++) begin
        word = 40 + offset % 8;
        write_expect(12'h018, 32'h0000_000F | (32'(offset % 4) << 4));
        w = post_write(12'(12'h800 + 4 * word), random32(), offset < 8 ? 4'hF : 4'(1 + random_below(15)));
        while (write_now != w || !aw_done || !w_done)
          @(ticked);
        wait_cycles(offset);
        reset_pulse(kind);
        wait_write(w);
        if (w.aborted || w.response !== OKAY)
          fail($sformatf("group-table write met by %s %0d core cycles after its handshake answered %b", name, offset, w.response));
        read_expect(12'(12'h800 + 4 * word), $sformatf("group table after a write met by %s %0d core cycles after its handshake", name, offset));
        r = post_read(12'(12'h800 + 4 * word));
        while (read_now != r || !ar_done)
          @(ticked);
        wait_cycles(offset);
        reset_pulse(kind);
        wait_read(r);
        read_check(r, $sformatf("group-table read met by %s %0d core cycles after its handshake", name, offset));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        write_expect(12'h018, 32'h0000_000F | (32'(p) << 4));
        for (int k = 0; k < 8; k++)
          read_expect(12'(12'h800 + 4 * (40 + k)), $sformatf("group table of partition %0d after accesses met by %s", p, name));
      end
      write_expect(12'h018, 32'h0000_000F);
    endtask

    task test_reset_min();
      write_request w;
      read_request r;
      cycle_limit = 40000;
      // no reset before this point: the state is as the simulator left it
      wait_cycles(20);
      all_resets_minimum();
      judging = 1;
      wait_restart();
      wait_cells(5);
      read_expect(12'h000, "ID after the first reset");
      read_expect(12'h010, "AGE_SHIFT after the first reset");
      read_expect(12'h014, "ECC_INJECT after the first reset");
      read_expect(12'h018, "GT_SELECT after the first reset");
      check_counters();
      check_slot();
      program_groups(reset_pool);
      check_alive("all resets together");

      // each alone at its minimum, in traffic
      traffic_on();
      wait_cells(20);
      core_reset(8);
      check_alive("core_rst_n for 8 core cycles");
      traffic_on();
      wait_cells(20);
      cfg_reset(4);
      check_alive("cfg_rst_n for 4 clk_cfg cycles");
      traffic_on();
      wait_cells(20);
      cell_reset(4);
      check_alive("cell_rst_n for 4 clk_cell cycles");
      traffic_on();
      wait_cells(20);
      div_reset(8);
      check_alive("div_rst_n for 8 core cycles");
      traffic_on();
      wait_cells(20);
      all_resets_minimum();
      check_alive("all four resets together in traffic");

      // in each core cycle of a slot
      for (int phase = 0; phase < 4; phase++) begin
        traffic_on();
        wait_cells(12);
        align_to_slot(phase);
        core_reset(8);
        check_alive($sformatf("core_rst_n in c%0d", phase));
        traffic_on();
        wait_cells(12);
        align_to_slot(phase);
        cell_reset(4);
        check_alive($sformatf("cell_rst_n in c%0d", phase));
        traffic_on();
        wait_cells(12);
        align_to_slot(phase);
        div_reset(8);
        check_alive($sformatf("div_rst_n in c%0d", phase));
      end

      // in each phase of an axi transfer
      for (int phase = 0; phase < 8; phase++) begin
        reach_axi_phase(phase, w, r);
        cfg_reset(4);
        bready_hold = 0;
        rready_hold = 0;
        check_alive($sformatf("cfg_rst_n in AXI phase %0d", phase));
        reach_axi_phase(phase, w, r);
        core_reset(8);
        bready_hold = 0;
        rready_hold = 0;
        if (w != null) begin
          wait_write(w);
          if (w.response !== OKAY)
            fail($sformatf("a write in flight at a core reset (AXI phase %0d) answered %b", phase, w.response));
        end
        if (r != null) begin
          wait_read(r);
          read_check(r, $sformatf("ID read in flight at a core reset (AXI phase %0d)", phase));
        end
        read_expect(12'h010, "AGE_SHIFT after a core reset in an AXI transfer");
        check_alive($sformatf("core_rst_n in AXI phase %0d", phase));
      end
      finish_run();
    endtask

    task collision_case();
      logic [31:0] value;
      logic [3:0] strobe;
      int word;
      word = 70;
      write_expect(12'h018, 32'h0000_000F);
      program_word(word, 32'h8142_2418);
      gen_pool = '{280, 281, 282, 283};
      generator_random(100, 0);
      gen_pool = '{280, 281, 282, 283};
      for (int l = 4; l < LINKS; l++)
        gen_link[l] = 0;
      set_tx(TX_ALWAYS);
      wait_cells(10);
      for (int k = 0; k < 12; k++) begin
        wait_cells(3 + random_below(8));
        case (k % 3)
          0: write_expect(12'h018, 32'h0000_000F);
          1: write_expect(12'h018, 32'h0000_0012);
          default: write_expect(12'h018, 32'h0000_0003);
        endcase
        value = random32();
        strobe = 4'(1 + random_below(15));
        write_expect(12'(12'h800 + 4 * word), value, strobe, write_order_t'(random_below(3)), random_below(3));
      end
      generator = GEN_OFF;
      wait_quiet(400, "group-table collisions");
      for (int p = 0; p < PARTITIONS; p++) begin
        write_expect(12'h018, 32'h0000_000F | (32'(p) << 4));
        read_expect(12'(12'h800 + 4 * word), "group table after collisions");
      end
      write_expect(12'h018, 32'h0000_000F);
      gen_pool.delete();
    endtask

    task test_axi();
      write_request w;
      write_request second;
      read_request r;
      cell_record c;
      logic [31:0] value;
      logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h01C, 12'h044, 12'h0FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
      cycle_limit = 30000;
      set_tx(TX_ALWAYS);
      standard_start();

      // reset values and read-only registers
      read_expect(12'h000, "ID");
      read_expect(12'h010, "AGE_SHIFT reset value");
      read_expect(12'h014, "ECC_INJECT reset value");
      read_expect(12'h018, "GT_SELECT reset value");
      check_counters();
      check_slot();
      wait_cells(40);
      check_slot();
      write_expect(12'h000, 32'h1234_5678);
      read_expect(12'h000, "ID after a write");
      write_expect(12'h004, 32'h0000_0FFF);
      check_slot();

      // AGE_SHIFT saturation and byte strobes
      write_expect(12'h010, 32'h0000_0F0F);
      read_expect(12'h010, "AGE_SHIFT saturated");
      write_expect(12'h010, 32'h0000_0309);
      read_expect(12'h010, "AGE_SHIFT class 0 saturated");
      write_expect(12'h010, 32'h0000_0102);
      read_expect(12'h010, "AGE_SHIFT");
      write_expect(12'h010, 32'h0000_0700, 4'b0010);
      read_expect(12'h010, "AGE_SHIFT byte 1");
      write_expect(12'h010, 32'h0000_000B, 4'b0001);
      read_expect(12'h010, "AGE_SHIFT byte 0");
      write_expect(12'h010, 32'h0000_0000, 4'b0000);
      read_expect(12'h010, "AGE_SHIFT after a write without strobes");

      // ECC_INJECT fields, unarmed, and GT_SELECT
      write_expect(12'h014, 32'h0000_0169);
      read_expect(12'h014, "ECC_INJECT");
      write_expect(12'h014, 32'h0000_0200, 4'b0010);
      read_expect(12'h014, "ECC_INJECT byte 1");
      write_expect(12'h014, 32'h0000_0000, 4'b0001);
      read_expect(12'h014, "ECC_INJECT byte 0");
      write_expect(12'h014, 32'h0000_0000);
      write_expect(12'h018, 32'h0000_0025);
      read_expect(12'h018, "GT_SELECT");
      write_expect(12'h018, 32'h0000_000F);

      // a write queued behind an address-first write: its address is offered at once and must wait for the first response
      for (int k = 0; k < 4; k++) begin
        w = post_write(12'(12'h900 + 4 * k), random32(), 4'hF, ADDRESS_FIRST, 3);
        second = post_write(12'(12'h980 + 4 * k), random32());
        wait_write(w);
        wait_write(second);
        read_expect(12'(12'h900 + 4 * k), "group table word written with a second write queued");
        read_expect(12'(12'h980 + 4 * k), "group table word of the queued write");
      end

      // unmapped addresses
      foreach (unmapped[k]) begin
        read_expect(unmapped[k], "unmapped address");
        write_expect(unmapped[k], 32'hFFFF_FFFF);
      end
      read_expect(12'h010, "AGE_SHIFT after unmapped writes");
      read_expect(12'h018, "GT_SELECT after unmapped writes");

      // an address inside a word reaches that word, with OKAY
      for (int k = 1; k < 4; k++) begin
        read_expect(12'(12'h000 + k), "ID at an address inside the word");
        read_expect(12'(12'h004 + k), "SLOT at an address inside the word");
        write_expect(12'(12'h010 + k), 32'(random32()) & 32'h0000_0F0F);
        read_expect(12'(12'h014 - k), "AGE_SHIFT written at an address inside the word");
        write_expect(12'(12'h014 + k), 32'h0000_0100 | 32'(8 * k + 2));
        read_expect(12'(12'h018 - k), "ECC_INJECT written at an address inside the word");
        write_expect(12'(12'h018 + k), 32'h0000_000F | (32'(k) << 4));
        read_expect(12'h018, "GT_SELECT written at an address inside the word");
        write_expect(12'(12'h998 + k), random32(), 4'b0001 | 4'(1 << k));
        read_expect(12'(12'h99C - k), "group table word written at an address inside the word");
        read_expect(12'(12'h020 + 5 * k), "LINK_ERRORS at an address inside the word");
        read_expect(12'(12'h040 + k), "ECC_COUNT at an address inside the word");
        read_expect(12'(12'h008 + k), "unmapped address inside a word");
        write_expect(12'(12'h044 + k), 32'hFFFF_FFFF);
        read_expect(12'(12'hBFC + k), "last group table word at an address inside the word");
      end
      write_expect(12'h018, 32'h0000_000F);
      write_expect(12'h014, 32'h0000_0000);
      read_expect(12'h010, "AGE_SHIFT after writes inside words");

      // a held SLVERR response keeps its value while an access of the other channel runs through the bridge
      for (int k = 0; k < 4; k++) begin
        rready_hold = 1;
        r = post_read(unmapped[2 * k]);
        while (!r_waiting)
          @(ticked);
        if (k % 2 == 0)
          write_expect(12'h994, random32());
        else
          write_expect(12'(12'h020 + 4 * k), 32'h0000_0000);
        wait_cycles(6);
        rready_hold = 0;
        wait_read(r);
        read_check(r, "unmapped address, read response held across a write");
        bready_hold = 1;
        w = post_write(unmapped[2 * k + 1], 32'hFFFF_FFFF);
        while (!b_waiting)
          @(ticked);
        if (k % 2 == 0)
          read_expect(12'h994, "group table word read while an SLVERR write response waits");
        else
          read_expect(12'h040, "ECC_COUNT read while an SLVERR write response waits");
        wait_cycles(6);
        bready_hold = 0;
        wait_write(w);
        if (w.response !== expected_response(unmapped[2 * k + 1]))
          fail($sformatf("write to %h, response held across a read, answered %b, expected %b",
                         unmapped[2 * k + 1], w.response, expected_response(unmapped[2 * k + 1])));
      end

      // address and data in either order
      write_expect(12'h010, 32'h0000_0506, 4'hF, ADDRESS_FIRST, 3);
      read_expect(12'h010, "AGE_SHIFT written address first");
      write_expect(12'h010, 32'h0000_0201, 4'hF, DATA_FIRST, 3);
      read_expect(12'h010, "AGE_SHIFT written data first");
      write_expect(12'h010, 32'h0000_0304, 4'hF, DATA_FIRST, 0);
      read_expect(12'h010, "AGE_SHIFT written data first, back to back");
      program_word(100, 32'hA5A5_5A5A);
      write_expect(12'h990, 32'h1357_9BDF, 4'hF, ADDRESS_FIRST, 2);
      read_expect(12'h990, "group table word written address first");
      write_expect(12'h990, 32'h2468_ACE0, 4'hF, DATA_FIRST, 2);
      read_expect(12'h990, "group table word written data first");

      // held response ready, first straight after a read
      bready_hold = 1;
      w = post_write(12'h010, 32'h0000_0807);
      wait_cycles(20);
      bready_hold = 0;
      wait_write(w);
      rready_hold = 1;
      r = post_read(12'h010);
      wait_cycles(20);
      rready_hold = 0;
      wait_read(r);
      read_check(r, "AGE_SHIFT with RREADY held");

      // held response ready, with the transfer starting on either clk_cfg edge of a slot
      for (int k = 0; k < 16; k++) begin
        write_expect(12'h990, random32(), 4'hF, write_order_t'(k % 3), k % 4);
        read_expect(12'h990, "group table word before a held response");
        while (!(cfg_edge && cell_edge[0] == (k % 2 == 0)))
          @(ticked);
        bready_hold = 1;
        w = post_write(12'h010, 32'(random32()) & 32'h0000_0F0F);
        wait_cycles(8 + 3 * (k / 2));
        bready_hold = 0;
        wait_write(w);
        read_expect(12'h010, "AGE_SHIFT written with BREADY held");
        write_expect(12'h990, random32(), 4'hF, write_order_t'((k + 1) % 3), k % 4);
        while (!(cfg_edge && cell_edge[0] == (k % 2 == 0)))
          @(ticked);
        rready_hold = 1;
        r = post_read(12'h010);
        wait_cycles(8 + 3 * (k / 2));
        rready_hold = 0;
        wait_read(r);
        read_check(r, "AGE_SHIFT read with RREADY held");
      end

      // a write and a read waiting together: the write goes first
      for (int k = 0; k < 6; k++) begin
        while (!cfg_edge)
          @(ticked);
        case (k % 3)
          0: begin
            w = post_write(12'h010, 32'(random32()) & 32'h0000_0F0F);
            r = post_read(12'h010);
          end
          1: begin
            w = post_write(12'h994, random32());
            r = post_read(12'h994);
          end
          default: begin
            w = post_write(12'h018, 32'h0000_000F | (32'(random_below(4)) << 4));
            r = post_read(12'h018);
          end
        endcase
        wait_write(w);
        wait_read(r);
        read_check(r, "read waiting with a write to the same address");
      end
      write_expect(12'h018, 32'h0000_000F);

      // GT_SELECT chooses the tables
      program_word(200, 32'h0102_0304);
      write_expect(12'h018, 32'h0000_0002);
      program_word(200, 32'h0506_0708);
      write_expect(12'h018, 32'h0000_0000);
      program_word(200, 32'hFFFF_FFFF);
      for (int p = 0; p < PARTITIONS; p++) begin
        write_expect(12'h018, 32'h0000_0000 | (32'(p) << 4));
        read_expect(12'h920, $sformatf("group table of partition %0d", p));
      end
      write_expect(12'h018, 32'h0000_000F);
      program_word(201, 32'h1122_3344);
      program_word(201, 32'hAABB_CCDD, 4'b0100);
      program_word(201, 32'hEEEE_EE55, 4'b0001);
      for (int p = 0; p < PARTITIONS; p++) begin
        write_expect(12'h018, 32'h0000_000F | (32'(p) << 4));
        read_expect(12'h924, $sformatf("group table strobes, partition %0d", p));
      end
      write_expect(12'h018, 32'h0000_000F);

      // counters and their write clear
      program_identity(0, 3);
      for (int l = 0; l < LINKS; l++) begin
        for (int k = 0; k <= l; k++)
          c = send(l, k % 2, 1 + k, CRC_ERROR);
        for (int k = 0; k < l % 3; k++)
          c = send(l, 1, 2, CLASS_ERROR);
        c = send(l, 0, 1 + l);
      end
      c = send(5, 0, 4, BOTH_VALID);
      wait_quiet(200, "counter cells");
      check_counters();
      write_expect(12'h02C, 32'h0000_0000);
      check_counters();
      write_expect(12'h017, 32'h8000_0000 | (32'd7 << 3) | 32'd4);
      c = send(4, 1, 6, GOOD, 0, 0, 1);
      wait_quiet(200, "ECC count cell");
      reg_ecc_inject[31] = 1'b0;
      read_expect(12'h040, "ECC_COUNT");
      write_expect(12'h040, 32'hFFFF_FFFF);
      read_expect(12'h040, "ECC_COUNT after a write");
      check_counters();

      // class errors past the saturation of their field, and clears under byte strobes
      for (int k = 0; k < 300; k++) begin
        c = send(6, k % 2, 1, k % 5 == 0 ? CLASS_ERROR : BOTH_VALID);
        c = send(3, k % 2, 2, CRC_ERROR);
      end
      wait_quiet(600, "saturating error counts");
      check_counters();
      if (count_class[6] < 256)
        fail("bench: the class error count of link 6 did not pass 255");
      write_expect(12'h038, 32'hFFFF_FFFF, 4'b0011);
      read_expect(12'h038, "LINK_ERRORS[6] after clearing bytes 0 and 1");
      c = send(6, 0, 1, BOTH_VALID);
      wait_quiet(100, "one more class error");
      read_expect(12'h038, "LINK_ERRORS[6] saturated class field after one more error");
      write_expect(12'h038, 32'h0000_0000, 4'b0100);
      read_expect(12'h038, "LINK_ERRORS[6] after clearing byte 2");
      write_expect(12'h02C, 32'h0000_0000, 4'b0001);
      read_expect(12'h02C, "LINK_ERRORS[3] after clearing byte 0");
      write_expect(12'h02E, 32'h0000_0000, 4'b1110);
      read_expect(12'h02D, "LINK_ERRORS[3] after clearing bytes 1 to 3 at an address inside the word");
      check_counters();

      collision_case();
      finish_run();
    endtask

    task single_cells(string after);
      cell_record c [LINKS];
      cell_record m;
      int worst;
      int latency;
      set_tx(TX_ALWAYS);
      wait_quiet(300, $sformatf("before single cells %s", after));
      for (int l = 0; l < LINKS; l++)
        c[l] = send(l, l % 2, unicast_group((l + 3) % 8), GOOD, 0, 1);
      wait_quiet(100, $sformatf("single cells %s", after));
      worst = 0;
      for (int l = 0; l < LINKS; l++) begin
        latency = int'((c[l].first_copy_cycle - c[l].capture_cycle) / 4);
        if (latency > worst)
          worst = latency;
      end
      m = send(random_below(8), random_below(2), 255, GOOD, 0, 1);
      wait_quiet(100, $sformatf("broadcast cell %s", after));
      for (int j = 0; j < LINKS; j++)
        if (int'((m.copy_cycle[j] - m.capture_cycle) / 4) > worst)
          worst = int'((m.copy_cycle[j] - m.capture_cycle) / 4);
      $display("phase: single-cell latency %0d cell clocks %s", worst, after);
      if (worst > 9)
        fail($sformatf("a single uncontended cell took %0d cell clocks %s, the limit is 9", worst, after));
    endtask

    task test_phase();
      int lengths [6] = '{8, 9, 10, 11, 13, 20};
      cycle_limit = 20000;
      standard_start();
      program_groups('{1, 2, 4, 8, 16, 32, 64, 128, 255});
      single_cells("after the first reset");
      foreach (lengths[k]) begin
        wait_cycles(random_below(8));
        div_reset(lengths[k]);
        wait_restart();
        single_cells($sformatf("after div_rst_n for %0d core cycles", lengths[k]));
      end
      if (restarts != 7)
        fail($sformatf("bench: %0d divider restarts seen, expected 7", restarts));
      finish_run();
    endtask

    // start
    task main();
      logic [255:0] check;
      cycle = 0;
      cycle_limit = 20000;
      cell_count = 0;
      cell_edge = '0;
      previous_cell_edge = '0;
      cfg_edge = 0;
      previous_cfg_edge = 0;
      judging = 0;
      next_id = 0;
      datapath_resets = 0;
      either_window = 0;
      either_close = 0;
      max_latency = 0;
      workload_stalls = 0;
      credit_watch = 0;
      return_watch = 0;
      return_from = 0;
      window_from = -1;
      window_until = -1;
      workload_until = 0;
      workload_period = 125;
      phase_checking = 0;
      phase_locked = 0;
      restart_pending = 0;
      restarts = 0;
      last_cell_edge_cycle = 0;
      last_cfg_edge_cycle = 0;
      first_cfg_after = -1;
      core_fall_cycle = 0;
      core_rise_cycle = 0;
      cfg_fall_cycle = 0;
      div_fall_cycle = 0;
      div_rise_cycle = 0;
      async_fall_cycle = 0;
      cell_rise_first_edge = 0;
      slot_reference = 0;
      slot_known = 0;
      generator = GEN_OFF;
      gen_depth = 2;
      write_now = null;
      read_now = null;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      b_waiting = 0;
      r_waiting = 0;
      bready_hold = 0;
      rready_hold = 0;
      axi_pending = 0;
      bvalid_before = 0;
      bvalid_rise_cycle = -1;
      registers_reset_cfg();
      counters_clear();
      for (int p = 0; p < PARTITIONS; p++)
        for (int w = 0; w < 256; w++) begin
          table_value[p][w] = '0;
          table_known[p][w] = '0;
        end
      for (int l = 0; l < LINKS; l++) begin
        link_state[l] = LINK_RESET;
        wake_edges[l] = 0;
        rx_credits[l][0] = RX_CREDITS;
        rx_credits[l][1] = RX_CREDITS;
        tx_given[l] = 0;
        tx_mode[l] = TX_ALWAYS;
        tx_rate[l] = 100;
        tx_budget[l] = -1;
        port_cell[l] = null;
        port_tx_credit[l] = 1'b0;
        pending[l] = 0;
        pending_cell[l] = null;
        pending_tx_credit[l] = 1'b0;
        copies[l] = 0;
        window_copies[l] = 0;
        delivered_from[l][0] = 0;
        delivered_from[l][1] = 0;
        gen_link[l] = 0;
        gen_rate[l] = 0;
        gen_classes[l] = 2'b11;
        rx_data[l] = '0;
        rx_valid[l] = 2'b00;
        tx_credit[l] = 1'b0;
        last_tx_data[l] = '0;
        last_tx_valid[l] = 1'b0;
        last_rx_credit[l] = 2'b00;
      end
      last_axi = '0;
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      cell_rst_n = 1'b1;
      div_rst_n = 1'b1;
      core_request = 1'b1;
      cfg_request = 1'b1;
      cell_request = 1'b1;
      cfg_rise_cycle = -1;
      s_axi_awaddr = '0;
      s_axi_awprot = '0;
      s_axi_awvalid = 1'b0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_araddr = '0;
      s_axi_arprot = '0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      scan_clk = 1'b0;
      scan_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("verbose=%d", verbose))
        verbose = 0;
      random_state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_1234;
      if (random_state == 0)
        random_state = 1;

      // crc self-check on the usual test string
      check = '0;
      for (int k = 0; k < 9; k++)
        check[8*k +: 8] = 8'h31 + 8'(k);
      if (crc32_bytes(check, 9) != 32'hCBF4_3926)
        fail("bench: crc-32 of \"123456789\" is not cbf43926");

      case (test_name)
        "workload": test_workload();
        "multicast": test_multicast();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "r2": test_r2();
        "age_wrap": test_age_wrap();
        "reset_core": test_reset_core();
        "reset_cell": test_reset_cell();
        "reset_cfg_div": test_reset_cfg_div();
        "reset_min": test_reset_min();
        "axi": test_axi();
        "phase": test_phase();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  testbench bench = new;

  always @(negedge clk_core)
    bench.tick();

  initial
    bench.main();

endmodule
