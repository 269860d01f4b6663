`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int HALF = LONGEST_CHAIN + 32;
  localparam int SHIFTS = 2 * HALF + LONGEST_CHAIN;
  localparam realtime SHIFT_HALF_PERIOD = 5ns;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  bit shifted [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int unsigned seed = 1;
  logic [31:0] random_state;
  int failures = 0;
  int flops = 0;
  string polarity;

  // xorshift, so that both simulators shift the same pattern for one seed
  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // the bit shifted in at edge t is at scan_out after edge t + length - 1
  function automatic bit emerges(int chain, int length, bit invert);
    for (int t = length - 1; t < SHIFTS; t++) begin
      if (seen[chain][t] !== (shifted[chain][t - length + 1] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string measured(int chain);
    string found = "";
    for (int length = 1; length <= 2 * LONGEST_CHAIN; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (emerges(chain, length, invert[0])) begin
          found = {found, $sformatf(" %0d", length)};
          if (invert) begin
            found = {found, " inverting"};
          end
        end
      end
    end
    if (found == "") begin
      found = " none";
    end
    return found;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;

    // random pattern, then its complement
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < HALF; t++) begin
        shifted[chain][t] = random_bit();
        shifted[chain][t + HALF] = !shifted[chain][t];
      end
      for (int t = 2 * HALF; t < SHIFTS; t++) begin
        shifted[chain][t] = random_bit();
      end
    end

    // shift
    #(SHIFT_HALF_PERIOD);
    for (int t = 0; t < SHIFTS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifted[chain][t];
      end
      #(SHIFT_HALF_PERIOD);
      if (HAS_SCAN_CLOCK) begin
        scan_clk = 1'b1;
      end else begin
        clk_core = 1'b1;
      end
      #(SHIFT_HALF_PERIOD);
      scan_clk = 1'b0;
      clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_STITCHED[chain]) begin
        $display("chain %0d: not stitched", chain);
        failures++;
        continue;
      end
      flops += chain_flops(chain);
      polarity = "";
      if (CHAIN_INVERTS[chain]) begin
        polarity = ", inverting";
      end
      if (emerges(chain, chain_flops(chain), CHAIN_INVERTS[chain])) begin
        $display("chain %0d: %0d flops%0s, the pattern and its complement leave after %0d shifts", chain,
          chain_flops(chain), polarity, chain_flops(chain));
      end else begin
        $display("chain %0d: %0d flops%0s in the netlist, shift length seen:%0s", chain, chain_flops(chain),
          polarity, measured(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shifts, seed %0d", CHAINS, flops, SHIFTS, seed);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
