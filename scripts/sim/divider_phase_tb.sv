`timescale 1ns / 1ps

module divider_phase_tb;

  `include "chains.svh"

  localparam int PARTITIONS = 4;
  localparam int SHIFTS = LONGEST_CHAIN + 64;
  localparam int ROUNDS = 6;
  localparam int RUN_CYCLES = 48;
  localparam int DIVIDER_RESET_CYCLES = 8;
  localparam realtime CORE_HALF_PERIOD = 0.625ns;
  localparam realtime SHIFT_HALF_PERIOD = 5ns;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cell_rst_n = 1'b0;
  logic div_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [PARTITIONS-1:0] cell_phase;
  wire cfg_phase;

  `include "dut.svh"

  wire [1:0] slot_phase;
  wire cfg_clock;
  wire [PARTITIONS-1:0] cell_clock;

  `include "probes.svh"

  int unsigned seed = 1;
  logic [31:0] random_state;
  int errors = 0;
  bit tracking = 1'b0;
  int since_release;
  int first_cfg_edge;
  int first_cell_edge [PARTITIONS];
  bit checking = 1'b0;
  int divider_resets = 0;
  int shift_rounds = 0;
  int shifted_bits = 0;
  bit shifted [CHAINS][SHIFTS];

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic int random_below(int limit);
    int value = 0;
    for (int i = 0; i < 8; i++) begin
      value = 2 * value + random_bit();
    end
    return value % limit;
  endfunction

  // the counters are cleared at a+0 and a+1 and count from a+2
  function automatic logic [1:0] phase_after_release(int edge_index);
    if (edge_index < 2) begin
      return 2'd0;
    end
    return 2'((edge_index - 1) % 4);
  endfunction

  // errors by kind, the first few of each printed
  localparam int EDGE_RULE = 0;
  localparam int RELEASE = 1;
  localparam int SHIFT_MODE = 2;
  localparam int CHAIN = 3;
  int errors_of [4];

  task automatic error(int kind, string message);
    errors++;
    errors_of[kind]++;
    if (errors_of[kind] <= 5) begin
      $display("error at %0t: %0s", $time, message);
    end
  endtask

  // one core cycle, read in the middle of each phase; a gate output that is high while clk_core is high rose
  // with this core edge
  task automatic core_cycle();
    logic [1:0] phase_before;
    logic [PARTITIONS-1:0] cell_phase_before;
    logic cfg_phase_before;
    bit cell_edge;
    bit cfg_edge;

    #(CORE_HALF_PERIOD / 2);
    phase_before = slot_phase;
    cell_phase_before = cell_phase;
    cfg_phase_before = cfg_phase;
    if (checking && (cfg_clock !== 1'b0 || cell_clock !== '0)) begin
      error(EDGE_RULE, $sformatf("divided clocks %b %b high while clk_core is low", cfg_clock, cell_clock));
    end
    #(CORE_HALF_PERIOD / 2);
    clk_core = 1'b1;
    if (tracking) begin
      since_release++;
    end
    #(CORE_HALF_PERIOD / 4);

    cell_edge = phase_before == 2'd3;
    cfg_edge = phase_before[0];
    if (checking) begin
      if (cfg_clock !== cfg_edge) begin
        error(EDGE_RULE, $sformatf("clk_cfg is %b at a core edge after slot phase %0d", cfg_clock,
          phase_before));
      end
      if (cfg_phase_before !== cfg_edge) begin
        error(EDGE_RULE, $sformatf("cfg_phase was %b before a core edge after slot phase %0d", cfg_phase_before,
          phase_before));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (cell_clock[p] !== cell_edge) begin
          error(EDGE_RULE, $sformatf("clk_cell of partition %0d is %b at a core edge after slot phase %0d", p,
            cell_clock[p], phase_before));
        end
        if (cell_phase_before[p] !== cell_edge) begin
          error(EDGE_RULE, $sformatf("cell_phase[%0d] was %b before a core edge after slot phase %0d", p,
            cell_phase_before[p], phase_before));
        end
      end
    end

    // every other slot-phase counter of the top holds the count of u_slot_phase
    if (checking) begin
      for (int k = 0; k < SLOT_PHASE_COPIES; k++) begin
        if (slot_phase_copy[k] !== slot_phase) begin
          error(RELEASE, $sformatf("slot-phase counter %0d holds %0d, u_slot_phase %0d", k, slot_phase_copy[k],
            slot_phase));
        end
      end
    end

    if (tracking) begin
      if (slot_phase !== phase_after_release(since_release)) begin
        error(RELEASE, $sformatf("slot phase %0d after edge a+%0d", slot_phase, since_release));
      end
      if (cfg_clock === 1'b1 && first_cfg_edge < 0) begin
        first_cfg_edge = since_release;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (cell_clock[p] === 1'b1 && first_cell_edge[p] < 0) begin
          first_cell_edge[p] = since_release;
        end
      end
    end
    #(CORE_HALF_PERIOD * 3 / 4);
    clk_core = 1'b0;
  endtask

  // edge a, the first to sample the release, is a+0
  task automatic expect_release(string cause);
    first_cfg_edge = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      first_cell_edge[p] = -1;
    end
    since_release = -1;
    tracking = 1'b1;
    repeat (RUN_CYCLES) begin
      core_cycle();
    end
    tracking = 1'b0;
    if (first_cfg_edge != 3) begin
      error(RELEASE, $sformatf("first clk_cfg edge after %0s at a+%0d, not a+3", cause, first_cfg_edge));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (first_cell_edge[p] != 5) begin
        error(RELEASE, $sformatf("first clk_cell edge of partition %0d after %0s at a+%0d, not a+5", p, cause,
          first_cell_edge[p]));
      end
    end
    $display("after %0s: first clk_cfg edge a+%0d, first clk_cell edges a+%0d a+%0d a+%0d a+%0d", cause,
      first_cfg_edge, first_cell_edge[0], first_cell_edge[1], first_cell_edge[2], first_cell_edge[3]);
  endtask

  task automatic divider_reset();
    checking = 1'b1;
    div_rst_n = 1'b0;
    repeat (DIVIDER_RESET_CYCLES) begin
      core_cycle();
    end
    div_rst_n = 1'b1;
    divider_resets++;
  endtask

  // random chain contents, with every stitched chain's output checked against what went in
  task automatic scan_shift();
    checking = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int t = 0; t < SHIFTS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][t] = random_bit();
        scan_in[chain] = shifted[chain][t];
      end
      #(SHIFT_HALF_PERIOD);
      scan_clk = 1'b1;
      #(SHIFT_HALF_PERIOD / 2);
      if (cfg_clock !== 1'b1 || cell_clock !== '1) begin
        error(SHIFT_MODE, $sformatf("divided clocks %b %b in shift mode, not open", cfg_clock, cell_clock));
      end
      if (t >= 2 && (cell_phase !== '0 || cfg_phase !== 1'b0)) begin
        error(SHIFT_MODE, $sformatf("phase outputs %b %b in shift mode", cell_phase, cfg_phase));
      end
      #(SHIFT_HALF_PERIOD / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_STITCHED[chain] && t >= chain_flops(chain) - 1) begin
          if (scan_out[chain] !== (shifted[chain][t - chain_flops(chain) + 1] ^ CHAIN_INVERTS[chain])) begin
            error(CHAIN, $sformatf("chain %0d out of step at shift %0d", chain, t));
          end
          shifted_bits++;
        end
      end
    end
    scan_en = 1'b0;
    #(SHIFT_HALF_PERIOD);
    scan_mode = 1'b0;
    shift_rounds++;
  endtask

  initial begin
    int stitched = 0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stitched += CHAIN_STITCHED[chain];
    end

    // from the power-up state: the counters clear at the third edge of the divider reset
    repeat (3) begin
      core_cycle();
    end
    checking = 1'b1;
    repeat (DIVIDER_RESET_CYCLES - 3) begin
      core_cycle();
    end
    div_rst_n = 1'b1;
    divider_resets++;
    expect_release("the first divider reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cell_rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      repeat (random_below(4)) begin
        core_cycle();
      end
      scan_shift();
      expect_release($sformatf("scan shift %0d", round + 1));
      repeat (random_below(4)) begin
        core_cycle();
      end
      divider_reset();
      expect_release($sformatf("divider reset %0d", divider_resets));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_STITCHED[chain]) begin
        $display("note: chain %0d is not stitched in this netlist and was shifted unchecked", chain);
      end
    end
    if (errors == 0) begin
      $display("DIVIDER PHASE PASS: %0s after %0d divider resets and %0d scan shifts, %0s",
        $sformatf("five dividers in phase and %0d slot-phase counters in step", SLOT_PHASE_COPIES), divider_resets,
        shift_rounds,
        $sformatf("%0d of %0d chains shifted and checked (%0d bits), seed %0d", stitched, CHAINS, shifted_bits, seed));
      $finish;
    end else begin
      $display("DIVIDER PHASE FAIL: %0d errors: %0s", errors, $sformatf("%0d %0s, %0d %0s, %0d %0s, %0d %0s",
        errors_of[EDGE_RULE], "at core edges against the slot phase", errors_of[RELEASE],
        "in the release after a reset or shift", errors_of[SHIFT_MODE], "in shift mode", errors_of[CHAIN],
        "in the chains"));
      $fatal(1);
    end
  end

endmodule
