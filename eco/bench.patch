diff -ruN a/model/mru_model.py b/model/mru_model.py
--- a/model/mru_model.py
+++ b/model/mru_model.py
@@ -15,6 +15,7 @@
 MAX_AGE_SHIFT = 8
 MAX_WEIGHT = 7
 GROUPS = 1024
+MRU_ID = 0x4D525503
 
 # pipeline offsets in cell clocks
 GRANT_TO_LANDING = 2
@@ -87,6 +88,16 @@
     def word(self):
         return self.full << 24 | self.cell_class << 16 | self.crc
 
+    def clear(self, strobe):
+        if strobe & 1:
+            self.crc &= 0xFF00
+        if strobe & 2:
+            self.crc &= 0x00FF
+        if strobe & 4:
+            self.cell_class = 0
+        if strobe & 8:
+            self.full = 0
+
 
 class Mru:
     def __init__(self, egress_depth=3, credit_loop=3, second_iteration_rule=True, aged_mark=True):
@@ -120,6 +131,13 @@
     def clear_counters(self):
         self.link_errors = [LinkErrors() for _ in range(LINKS)]
 
+    def clear_link_errors(self, link, strobe=0xF):
+        self.link_errors[link].clear(strobe)
+
+    # descriptor ECC is left out, so bit 8 (ECC_COUNT) stays 0
+    def status(self):
+        return sum(1 << link for link, errors in enumerate(self.link_errors) if errors.word())
+
     # reset state
     def _reset_credit_state(self):
         self.rx_register = [IDLE] * LINKS
diff -ruN a/tb/mru_tb.sv b/tb/mru_tb.sv
--- a/tb/mru_tb.sv
+++ b/tb/mru_tb.sv
@@ -252,7 +252,7 @@
   // reset bookkeeping
   longint core_fall_cycle;
   longint core_rise_cycle;
-  longint cfg_fall_cycle;
+  int cfg_edges_low;
   longint div_fall_cycle;
   longint div_rise_cycle;
   longint async_fall_cycle;
@@ -1096,7 +1096,8 @@
     function logic [1:0] expected_response(logic [11:0] byte_address);
       logic [11:0] address;
       address = word_address(byte_address);
-      if (address == 12'h000 || address == 12'h004 || address == 12'h010 || address == 12'h014 || address == 12'h018 || address == 12'h040)
+      if (address == 12'h000 || address == 12'h004 || address == 12'h008 || address == 12'h010 || address == 12'h014 || address == 12'h018
+          || address == 12'h040)
         return OKAY;
       if (address >= 12'h020 && address <= 12'h03C)
         return OKAY;
@@ -1113,6 +1114,15 @@
       return {16'(saturate(count_uncorrectable, 65535)), 16'(saturate(count_corrected, 65535))};
     endfunction
 
+    function logic [31:0] status_value();
+      logic [31:0] value;
+      value = '0;
+      for (int n = 0; n < LINKS; n++)
+        value[n] = link_errors_value(n) != 0;
+      value[LINKS] = ecc_count_value() != 0;
+      return value;
+    endfunction
+
     // a saturated count keeps its saturated value in the bytes that a clear leaves
     function int clear_bytes(int value, int limit, logic [1:0] strobe);
       int result;
@@ -1167,6 +1177,7 @@
       case (address)
         12'h000: value = ID_VALUE;
         12'h004: mask = '0;
+        12'h008: value = status_value();
         12'h010: begin
           value = reg_age_shift;
           mask = 32'h0000_0F0F;
@@ -1195,7 +1206,10 @@
     function void check_ready_in_reset();
       bit cfg_held;
       bit core_held;
-      cfg_held = !cfg_rst_n && cycle - cfg_fall_cycle >= 3;
+      // clk_cfg may stop inside the reset, so the slave is judged from its second clk_cfg edge with the pin low
+      cfg_held = !cfg_rst_n && cfg_edges_low >= 1;
+      if (!cfg_rst_n)
+        cfg_edges_low++;
       core_held = !core_rst_n && cycle - core_fall_cycle >= 3;
       if ((cfg_held || core_held) && (s_axi_awready || s_axi_wready || s_axi_arready))
         fail($sformatf("an AXI ready output is high while %s is in force", cfg_held ? "cfg_rst_n" : "core_rst_n"));
@@ -1472,10 +1486,29 @@
       fail($sformatf("SLOT reads %0d, expected %0d to %0d cell clocks since the core reset", r.data[11:0], low + 4, high - 4));
     endtask
 
+    // the counters are held to the model, and STATUS to the counters read just before it
     task check_counters();
-      for (int n = 0; n < LINKS; n++)
-        read_expect(12'(12'h020 + 4 * n), $sformatf("LINK_ERRORS[%0d]", n));
-      read_expect(12'h040, "ECC_COUNT");
+      read_request r;
+      logic [31:0] summary;
+      summary = '0;
+      for (int n = 0; n < LINKS; n++) begin
+        r = post_read(12'(12'h020 + 4 * n));
+        wait_read(r);
+        read_check(r, $sformatf("LINK_ERRORS[%0d]", n));
+        summary[n] = r.data != 0;
+      end
+      r = post_read(12'h040);
+      wait_read(r);
+      read_check(r, "ECC_COUNT");
+      summary[LINKS] = r.data != 0;
+      r = post_read(12'h008);
+      wait_read(r);
+      if (r.aborted)
+        fail("bench: read of 008 aborted");
+      if (r.response !== OKAY)
+        fail($sformatf("read of 008 (STATUS) answered %b, expected %b", r.response, OKAY));
+      if (r.data !== summary)
+        fail($sformatf("STATUS reads %h, and the counters read just before it give %h", r.data, summary));
     endtask
 
     // reset requests, taken in the tick and applied to the pins after the next rising edge
@@ -1501,7 +1534,7 @@
     function void cfg_low();
       note(1, "cfg_rst_n low");
       cfg_request = 1'b0;
-      cfg_fall_cycle = cycle;
+      cfg_edges_low = 0;
       async_fall_cycle = cycle;
       axi_reset();
       registers_reset_cfg();
@@ -2359,6 +2392,7 @@
       wait_quiet(400, "ECC_COUNT clears");
       read_expect(12'h040, $sformatf("ECC_COUNT after clears of bytes %b around %s descriptors", strobe,
                                      double_error ? "uncorrectable" : "corrected"));
+      read_expect(12'h008, $sformatf("STATUS with %s descriptors counted in one byte", double_error ? "uncorrectable" : "corrected"));
     endtask
 
     // the same around a stored descriptor that is decoded once the head ahead of it leaves, in c2 or c3
@@ -2604,10 +2638,13 @@
       read_expect(12'h028, "LINK_ERRORS[2] after clearing byte 3");
       write_expect(12'h040, 32'h0000_0000, 4'b1100);
       read_expect(12'h040, "ECC_COUNT after clearing bytes 2 and 3");
+      read_expect(12'h008, "STATUS after clearing ECC_COUNT bytes 2 and 3");
       write_expect(12'h040, 32'h0000_0000, 4'b0010);
       read_expect(12'h040, "ECC_COUNT after clearing byte 1");
+      read_expect(12'h008, "STATUS after clearing ECC_COUNT byte 1");
       write_expect(12'h040, 32'h0000_0000, 4'b0001);
       read_expect(12'h040, "ECC_COUNT after clearing byte 0");
+      read_expect(12'h008, "STATUS after clearing ECC_COUNT byte 0");
       check_counters();
       finish_run();
     endtask
@@ -3004,6 +3041,12 @@
       program_groups(reset_pool);
       gen_pool = reset_pool;
 
+      // counts for the core reset to clear
+      c = send(2, 0, 1, CRC_ERROR);
+      c = send(5, 1, 2, CLASS_ERROR);
+      wait_quiet(200, "error cells before the core reset");
+      check_counters();
+
       // full queues and no rx credit left on any link
       guard = 0;
       do begin
@@ -3105,6 +3148,13 @@
         tx_mode[j] = TX_WITHHOLD;
       standard_start();
       program_groups(reset_pool);
+
+      // counts that the cell reset keeps
+      c = send(3, 1, 1, CRC_ERROR);
+      c = send(6, 0, 2, CLASS_ERROR);
+      wait_quiet(200, "error cells before the cell reset");
+      check_counters();
+
       generator_random(100, 30);
       gen_pool = reset_pool;
       guard = 0;
@@ -3154,13 +3204,607 @@
       finish_run();
     endtask
 
+    // the partitions that an abandoned write named hold the old word in all or the new word in all, and the
+    // others hold the old word; a write that was answered has landed
+    function void check_abandoned(string what, write_request w, logic [3:0] select, logic [31:0] old_word,
+                                  logic [31:0] value [PARTITIONS]);
+      logic [31:0] merged;
+      int first;
+      merged = (old_word & ~strobe_mask(w.strobe)) | (w.data & strobe_mask(w.strobe));
+      first = -1;
+      if (!w.aborted && w.response !== OKAY)
+        fail($sformatf("%s: the write answered %b", what, w.response));
+      for (int p = 0; p < PARTITIONS; p++)
+        if (!select[p]) begin
+          if (value[p] !== old_word)
+            fail($sformatf("%s: partition %0d, which the write did not name, reads %h, expected %h", what, p, value[p], old_word));
+        end else if (!w.aborted) begin
+          if (value[p] !== merged)
+            fail($sformatf("%s: partition %0d reads %h, expected %h, since the write was answered", what, p, value[p], merged));
+        end else if (value[p] !== old_word && value[p] !== merged)
+          fail($sformatf("%s: partition %0d reads %h, expected %h or %h", what, p, value[p], old_word, merged));
+        else if (first < 0)
+          first = p;
+        else if (value[p] !== value[first])
+          fail($sformatf("%s: partition %0d reads %h, expected %h as in partition %0d, since the write lands in all of its partitions or none",
+                         what, p, value[p], value[first], first));
+    endfunction
+
+    // one word of every partition, the first through GT_SELECT as it stands
+    task read_partitions(logic [11:0] address, string what, output logic [31:0] value [PARTITIONS]);
+      read_value(address, what, value[0]);
+      for (int p = 1; p < PARTITIONS; p++) begin
+        write_expect(12'h018, 32'(p) << 4);
+        read_value(address, what, value[p]);
+      end
+    endtask
+
+    // cfg_rst_n alone, falling a set number of core cycles after a group-table write starts waiting at a
+    // clk_cfg edge that is a clk_cell edge (alignment 0) or halfway between two
+    task cfg_table_write_case(int offset, int alignment, logic [3:0] select, logic [3:0] strobe);
+      write_request w;
+      logic [31:0] value [PARTITIONS];
+      string what;
+      what = $sformatf("cfg_rst_n alone %0d core cycles after a group-table write started waiting (alignment %0d, strobe %b, GT_SELECT %h)",
+                       offset, alignment, strobe, 8'(select));
+      write_expect(12'h018, 32'h0000_000F);
+      program_word(198, 32'hA635_97A2);
+      write_expect(12'h018, 32'(select));
+      while (!(cfg_edge && cell_edge[0] == (alignment != 0)))
+        @(ticked);
+      w = post_write(12'hB18, 32'h24E5_AE92, strobe);
+      while (write_now != w || !aw_done || !w_done)
+        @(ticked);
+      wait_cycles(offset);
+      cfg_low();
+      wait_cycles(8);
+      cfg_high();
+      // GT_SELECT is back at 0x0F, which reads partition 0
+      read_partitions(12'hB18, what, value);
+      check_abandoned(what, w, select, 32'hA635_97A2, value);
+    endtask
+
+    // cfg_rst_n inside a cell reset that meets a group-table write or read; the next operation (0 a group-table
+    // write, 1 a group-table read, 2 a register read) is offered as soon as the reset ends and must be the one
+    // answered
+    task cell_cfg_table_case(int lead, int alignment, int offset, int hold, int tail, int next, bit abandon_read = 0);
+      write_request w;
+      write_request after;
+      read_request r;
+      read_request abandoned;
+      logic [31:0] value [PARTITIONS];
+      logic [31:0] expected_value;
+      logic [31:0] mask;
+      logic [11:0] address;
+      string names [3] = '{"group-table write", "group-table read", "register read"};
+      string first_names [2] = '{"group-table write", "group-table read"};
+      string what;
+      what = $sformatf("cfg_rst_n %0d core cycles after cell_rst_n, which fell %0d core cycles after a %s started waiting (alignment %0d), held %0d core cycles, then a %s",
+                       offset, lead, first_names[abandon_read], alignment, hold, names[next]);
+      address = next == 2 ? (offset % 3 == 0 ? 12'h024 : (offset % 3 == 1 ? 12'h030 : 12'h008)) : 12'hB40;
+      write_expect(12'h018, 32'h0000_000F);
+      program_word(208, 32'h1111_1111);
+      program_word(84, 32'h3C3C_C3C3);
+      while (!(cfg_edge && cell_edge[0] == (alignment != 0)))
+        @(ticked);
+      if (abandon_read) begin
+        abandoned = post_read(12'h950);
+        while (read_now != abandoned || !ar_done)
+          @(ticked);
+      end else begin
+        w = post_write(12'h950, 32'h5AA5_0FF0 ^ 32'(offset));
+        while (write_now != w || !aw_done || !w_done)
+          @(ticked);
+      end
+      wait_cycles(lead);
+      cell_low();
+      wait_cycles(offset);
+      cfg_low();
+      wait_cycles(hold);
+      cfg_high();
+      if (next == 0)
+        after = post_write(12'hB40, 32'hE6FF_4C51);
+      else
+        r = post_read(address);
+      wait_cycles(tail);
+      cell_high();
+
+      if (next == 0) begin
+        wait_write(after);
+        if (after.aborted || after.response !== OKAY)
+          fail($sformatf("%s: the write answered %b", what, after.response));
+        read_partitions(12'hB40, what, value);
+        for (int p = 0; p < PARTITIONS; p++)
+          if (value[p] !== 32'hE6FF_4C51)
+            fail($sformatf("%s: partition %0d reads %h, expected %h, since the write was answered", what, p, value[p], 32'hE6FF_4C51));
+      end else begin
+        wait_read(r);
+        if (r.aborted || r.response !== OKAY)
+          fail($sformatf("%s of %h: answered %b", what, address, r.response));
+        expected_read(address, expected_value, mask);
+        if ((r.data & mask) !== (expected_value & mask) && next == 1)
+          fail($sformatf("%s of %h: partition %0d reads %h, expected %h", what, address, reg_gt_select[5:4], r.data, expected_value));
+        if ((r.data & mask) !== (expected_value & mask))
+          fail($sformatf("%s of %h: read %h, expected %h", what, address, r.data, expected_value));
+      end
+      write_expect(12'h018, 32'h0000_000F);
+      read_partitions(12'h950, what, value);
+      if (!abandon_read)
+        check_abandoned($sformatf("%s, word 950", what), w, 4'hF, 32'h3C3C_C3C3, value);
+      for (int p = 0; p < PARTITIONS && abandon_read; p++)
+        if (value[p] !== 32'h3C3C_C3C3)
+          fail($sformatf("%s, word 950: partition %0d reads %h, expected %h", what, p, value[p], 32'h3C3C_C3C3));
+    endtask
+
+    // cfg_rst_n alone in every core cycle of a write and past its end, at both alignments, then with partial
+    // strobes and other partitions; cfg_rst_n inside a cell reset in each step of the two resets, with each
+    // kind of next operation, then with the cell reset in each core cycle of a write and of a read
+    task cfg_table_sweep();
+      logic [3:0] selects [6] = '{4'h2, 4'h5, 4'hC, 4'h0, 4'h8, 4'h3};
+      logic [3:0] strobes [7] = '{4'b0001, 4'b0110, 4'b1010, 4'b1100, 4'b1011, 4'b0100, 4'b1001};
+      cell_record c;
+      generator = GEN_OFF;
+      set_tx(TX_ALWAYS);
+      wait_quiet(400, "before cfg_rst_n in group-table writes");
+      for (int alignment = 0; alignment < 2; alignment++)
+        for (int offset = 0; offset <= 24; offset++)
+          cfg_table_write_case(offset, alignment, 4'h2, 4'hF);
+      for (int offset = 0; offset <= 24; offset++)
+        cfg_table_write_case(offset, offset % 2, offset < 8 ? 4'h2 : selects[offset % 6], strobes[offset % 7]);
+
+      // counts for the register reads, which must not read 0 or a table word
+      for (int k = 0; k < 3; k++)
+        c = send(1, k % 2, 1, CRC_ERROR);
+      c = send(4, 1, 2, CLASS_ERROR);
+      c = send(4, 0, 2, CLASS_ERROR);
+      wait_quiet(200, "error cells before cfg_rst_n in cell resets");
+      if (link_errors_value(1) == 0 || link_errors_value(4) == 0)
+        fail("bench: the error cells were not counted");
+      for (int pass = 0; pass < 2; pass++)
+        for (int offset = 0; offset <= 4; offset++)
+          for (int next = 0; next < 3; next++)
+            cell_cfg_table_case(3, pass, offset, 8 + (offset + next + pass) % 3, 16 + 4 * ((offset + 2 * next + pass) % 3), next);
+      for (int lead = 0; lead <= 20; lead++)
+        cell_cfg_table_case(lead, lead % 2, lead % 5, 8 + lead % 3, 16 + 4 * (lead % 3), lead % 3);
+      for (int lead = 0; lead <= 14; lead++)
+        cell_cfg_table_case(lead, (lead + 1) % 2, (lead + 2) % 5, 8 + (lead + 1) % 3, 16 + 4 * ((lead + 2) % 3), lead % 3, 1);
+      write_expect(12'h018, 32'h0000_000F);
+    endtask
+
+    // div_rst_n low for 8 core cycles and then high for one; the gap gives clk_cfg one edge, at the third core edge
+    // after the one that samples the rise, and clk_cell none, so the slot phase never reaches c2
+    task div_chop(bit after_gap, output int edges);
+      edges = 0;
+      div_low();
+      for (int k = 1; k <= 8; k++) begin
+        @(ticked);
+        if (cfg_edge && !cfg_rst_n)
+          edges++;
+        if (k > 3 && cell_edge != 4'h0)
+          fail($sformatf("cell_phase is %b while a chopped div_rst_n holds the dividers", cell_edge));
+        if (after_gap && cfg_edge != (k == 2))
+          fail($sformatf("cfg_phase is %b %0d core cycles after a one-cycle rise of div_rst_n", cfg_edge, k + 1));
+        if (!after_gap && k > 3 && cfg_edge)
+          fail("cfg_phase is high while div_rst_n holds the dividers in reset");
+      end
+      div_high();
+      @(ticked);
+    endtask
+
+    // the abandoned word in every partition, and the word that the next operation uses, different in each
+    task chop_words();
+      write_expect(12'h018, 32'h0000_000F);
+      program_word(150, 32'h0F1E_2D3C);
+      for (int p = 0; p < PARTITIONS; p++) begin
+        write_expect(12'h018, 32'h0000_0001 << p);
+        program_word(77, {8'(8'h30 + p), 8'hD2, 8'(8'hE1 ^ p), 8'(8'hF0 + p)});
+      end
+      write_expect(12'h018, 32'h0000_000F);
+    endtask
+
+    // the next operation after the reset: 0 a group-table read through partition 0, 1 a GT_SELECT write naming
+    // targets and a group-table write to them, 2 a register read
+    function void post_next(int next, logic [3:0] targets, output write_request after, output read_request r);
+      after = null;
+      r = null;
+      case (next)
+        0: r = post_read(12'h934);
+        1: begin
+          void'(post_write(12'h018, 32'(targets) | (32'(first_partition(targets)) << 4)));
+          after = post_write(12'h934, 32'h1B2A_3948);
+        end
+        default: r = post_read(12'h024);
+      endcase
+    endfunction
+
+    // a read of the written word, posted once the write is held so that the slave executes it right behind
+    function void read_behind(write_request after, ref read_request back);
+      if (after != null && back == null && (after.done || (write_now == after && aw_done && w_done)))
+        back = post_read(12'h934);
+    endfunction
+
+    function int first_partition(logic [3:0] set);
+      for (int p = 0; p < PARTITIONS; p++)
+        if (set[p])
+          return p;
+      return 0;
+    endfunction
+
+    // the next operation answered with its own result: a write is read back at once through the first partition
+    // that it names, then in every partition, where those that it did not name keep their words
+    task check_next(string what, int next, logic [3:0] targets, write_request after, read_request r, read_request back);
+      if (next == 1) begin
+        wait_write(after);
+        if (after.aborted || after.response !== OKAY)
+          fail($sformatf("%s: the next write, to word 934 in partitions %b, answered %b", what, targets, after.response));
+        wait_read(back);
+        read_check(back, $sformatf("%s, read of word 934 through partition %0d right behind the next write", what, first_partition(targets)));
+        for (int p = 0; p < PARTITIONS; p++) begin
+          write_expect(12'h018, 32'(targets) | (32'(p) << 4));
+          read_expect(12'h934, $sformatf("%s, word 934 in partition %0d after the next write to partitions %b", what, p, targets));
+        end
+      end else begin
+        wait_read(r);
+        read_check(r, $sformatf("%s, the next read", what));
+      end
+    endtask
+
+    // the abandoned word: a write lands in every partition that it named or in none, a read changes nothing
+    task check_abandoned_word(string what, bit abandon_read, write_request w, logic [3:0] select);
+      logic [31:0] value [PARTITIONS];
+      write_expect(12'h018, 32'h0000_000F);
+      read_partitions(12'hA58, $sformatf("%s, word A58", what), value);
+      if (!abandon_read)
+        check_abandoned($sformatf("%s, word A58", what), w, select, 32'h0F1E_2D3C, value);
+      for (int p = 0; p < PARTITIONS && abandon_read; p++)
+        if (value[p] !== 32'h0F1E_2D3C)
+          fail($sformatf("%s, word A58: partition %0d reads %h, expected %h", what, p, value[p], 32'h0F1E_2D3C));
+      write_expect(12'h018, 32'h0000_000F);
+    endtask
+
+    // a group-table access that a chopped div_rst_n holds in the partitions while cfg_rst_n abandons it; the slave
+    // takes its next operation in the gaps and raises it before the partitions have answered
+    task chop_case(int offset, int lead, bit abandon_read, int next);
+      logic [3:0] selects [4] = '{4'hF, 4'hB, 4'hD, 4'h7};
+      logic [3:0] subsets [4] = '{4'h1, 4'h6, 4'hA, 4'h3};
+      string names [3] = '{"group-table read through partition 0", "group-table write", "register read"};
+      logic [3:0] select;
+      logic [3:0] targets;
+      int port;
+      write_request w;
+      write_request after;
+      read_request abandoned;
+      read_request r;
+      read_request back;
+      int edges;
+      int seen;
+      int pulses;
+      int settle;
+      string what;
+      select = selects[offset % 4];
+      targets = next == 1 ? select & subsets[(offset / 4 + next) % 4] : 4'hF;
+      port = (offset + lead) % PARTITIONS;
+      if (abandon_read)
+        what = $sformatf("div_rst_n chopped %0d core cycles after a group-table read through partition %0d started waiting, cfg_rst_n after %0d pulses, then a %s",
+                         offset, port, lead, names[next]);
+      else
+        what = $sformatf("div_rst_n chopped %0d core cycles after a group-table write to partitions %b started waiting, cfg_rst_n after %0d pulses, then a %s",
+                         offset, select, lead, names[next]);
+      if (next == 1)
+        what = $sformatf("%s to partitions %b", what, targets);
+      chop_words();
+      write_expect(12'h018, 32'(select) | (32'(port) << 4));
+      while (!cfg_edge)
+        @(ticked);
+      if (abandon_read) begin
+        abandoned = post_read(12'hA58);
+        while (read_now != abandoned || !ar_done)
+          @(ticked);
+      end else begin
+        w = post_write(12'hA58, 32'h8696_A5B4 ^ (32'(offset) << 12), offset % 3 == 2 ? 4'b0110 : 4'hF);
+        while (write_now != w || !aw_done || !w_done)
+          @(ticked);
+      end
+      wait_cycles(offset);
+      for (int n = 0; n < lead; n++)
+        div_chop(n > 0, edges);
+      cfg_low();
+      seen = 0;
+      while (seen < 4) begin
+        div_chop(1, edges);
+        seen += edges;
+      end
+      cfg_high();
+      post_next(next, targets, after, r);
+      back = null;
+      pulses = 0;
+      settle = -1;
+      while (settle != 0) begin
+        div_chop(1, edges);
+        read_behind(after, back);
+        if (settle > 0)
+          settle--;
+        else if (next == 1 ? (back != null && read_now == back && ar_done) : (read_now == r && ar_done))
+          settle = 3;
+        pulses++;
+        if (pulses > 60)
+          fail($sformatf("bench: %s: the slave took no next operation in 60 pulses", what));
+      end
+      wait_restart();
+      check_next(what, next, targets, after, r, back);
+      check_abandoned_word(what, abandon_read, w, select);
+    endtask
+
+    // the next operation abandoned in turn by a second cfg_rst_n, a set number of core cycles after the chopped
+    // div_rst_n ends, so that in one of them the slave's request falls at the core edge at which the bridge takes
+    // it, once the held access has answered
+    task chop_take_case(int delay);
+      write_request w;
+      write_request second;
+      read_request r;
+      logic [31:0] value [PARTITIONS];
+      int edges;
+      int seen;
+      int pulses;
+      int settle;
+      string what;
+      what = $sformatf("cfg_rst_n %0d core cycles after a chopped div_rst_n that held a group-table write, abandoning the group-table write to word B7C taken next",
+                       delay);
+      chop_words();
+      program_word(223, 32'h5E6F_7A8B);
+      while (!cfg_edge)
+        @(ticked);
+      w = post_write(12'hA58, 32'hC7D6_E5F4 ^ 32'(delay));
+      while (write_now != w || !aw_done || !w_done)
+        @(ticked);
+      wait_cycles(3);
+      div_chop(0, edges);
+      div_chop(1, edges);
+      cfg_low();
+      seen = 0;
+      while (seen < 4) begin
+        div_chop(1, edges);
+        seen += edges;
+      end
+      cfg_high();
+      second = post_write(12'hB7C, 32'h9A8B_7C6D ^ 32'(delay));
+      pulses = 0;
+      settle = -1;
+      while (settle != 0) begin
+        div_chop(1, edges);
+        if (settle > 0)
+          settle--;
+        else if (write_now == second && aw_done && w_done)
+          settle = 3;
+        pulses++;
+        if (pulses > 60)
+          fail($sformatf("bench: %s: the slave took no next operation in 60 pulses", what));
+      end
+      wait_cycles(delay);
+      cfg_low();
+      seen = 0;
+      while (seen < 4) begin
+        @(ticked);
+        if (cfg_edge)
+          seen++;
+      end
+      cfg_high();
+      r = post_read(12'h934);
+      wait_restart();
+      wait_read(r);
+      read_check(r, $sformatf("%s, the next read", what));
+      write_expect(12'h018, 32'h0000_000F);
+      read_partitions(12'hB7C, $sformatf("%s, word B7C", what), value);
+      check_abandoned($sformatf("%s, word B7C", what), second, 4'hF, 32'h5E6F_7A8B, value);
+      check_abandoned_word(what, 0, w, 4'hF);
+    endtask
+
+    // cfg_rst_n with div_rst_n (other 1) or core_rst_n (other 0) in one order of falls and rises, the first fall a
+    // set number of core cycles after a group-table write or read started waiting; the next operation is offered
+    // as cfg_rst_n rises
+    task cfg_pair_case(bit other, int order, int offset, bit abandon_read, int next);
+      // cfg_rst_n fall and earliest rise, then the other reset's fall and rise, in core cycles
+      int div_times [7][4] = '{'{0, 0, 2, 10}, '{0, 11, 8, 16}, '{3, 0, 0, 8}, '{0, 0, 0, 8}, '{0, 8, 8, 16}, '{8, 0, 0, 8},
+                               '{0, 16, 8, 16}};
+      int core_times [9][4] = '{'{0, 14, 2, 10}, '{2, 0, 0, 14}, '{0, 8, 4, 12}, '{4, 0, 0, 8}, '{0, 8, 0, 8}, '{0, 8, 8, 16}, '{8, 0, 0, 8},
+                                '{0, 8, 0, 14}, '{0, 14, 6, 14}};
+      string div_orders [7] = '{"div_rst_n inside cfg_rst_n", "cfg_rst_n rising inside div_rst_n", "cfg_rst_n falling inside div_rst_n",
+                                "both falling together", "div_rst_n falling as cfg_rst_n rises", "cfg_rst_n falling as div_rst_n rises",
+                                "both rising together"};
+      string core_orders [9] = '{"core_rst_n inside cfg_rst_n", "cfg_rst_n inside core_rst_n", "cfg_rst_n first, overlapping",
+                                 "core_rst_n first, overlapping", "both together", "core_rst_n falling as cfg_rst_n rises",
+                                 "cfg_rst_n falling as core_rst_n rises", "both falling together, core_rst_n held longer",
+                                 "both rising together, cfg_rst_n first"};
+      string names [3] = '{"group-table read through partition 0", "group-table write", "register read"};
+      int times [4];
+      logic [3:0] select;
+      logic [3:0] targets;
+      int port;
+      write_request w;
+      write_request after;
+      read_request abandoned;
+      read_request r;
+      read_request back;
+      int t;
+      int seen;
+      int cfg_state;
+      int other_state;
+      string what;
+      for (int k = 0; k < 4; k++)
+        times[k] = other ? div_times[order][k] : core_times[order][k];
+      select = (order + offset) % 3 == 0 ? 4'hF : (offset % 2 == 0 ? 4'h6 : 4'hD);
+      targets = next == 1 ? ((offset % 2 == 0) ? 4'h3 : 4'hC) : 4'hF;
+      port = (order + offset) % PARTITIONS;
+      what = $sformatf("%s, %s, %0d core cycles after a group-table %s started waiting, then a %s",
+                       other ? "cfg_rst_n with div_rst_n" : "cfg_rst_n with core_rst_n", other ? div_orders[order] : core_orders[order], offset,
+                       abandon_read ? $sformatf("read through partition %0d", port) : $sformatf("write to partitions %b", select), names[next]);
+      if (next == 1)
+        what = $sformatf("%s to partitions %b", what, targets);
+      chop_words();
+      write_expect(12'h018, 32'(select) | (32'(port) << 4));
+      while (!cfg_edge)
+        @(ticked);
+      if (abandon_read) begin
+        abandoned = post_read(12'hA58);
+        while (read_now != abandoned || !ar_done)
+          @(ticked);
+      end else begin
+        w = post_write(12'hA58, 32'h8696_A5B4 ^ (32'(offset) << 12), offset % 3 == 1 ? 4'b1001 : 4'hF);
+        while (write_now != w || !aw_done || !w_done)
+          @(ticked);
+      end
+      wait_cycles(offset);
+      after = null;
+      r = null;
+      back = null;
+      t = 0;
+      seen = 0;
+      cfg_state = 0;
+      other_state = 0;
+      forever begin
+        if (cfg_state == 0 && t >= times[0]) begin
+          cfg_low();
+          cfg_state = 1;
+        end
+        if (other_state == 0 && t >= times[2]) begin
+          if (other)
+            div_low();
+          else
+            core_low();
+          other_state = 1;
+        end
+        if (cfg_state == 1 && t >= times[1] && seen >= 4) begin
+          cfg_high();
+          cfg_state = 2;
+          post_next(next, targets, after, r);
+        end
+        if (other_state == 1 && t >= times[3] && t - times[2] >= 8) begin
+          if (other)
+            div_high();
+          else
+            core_high();
+          other_state = 2;
+        end
+        read_behind(after, back);
+        if (cfg_state == 2 && other_state == 2)
+          break;
+        @(ticked);
+        t++;
+        if (cfg_state == 1 && cfg_edge)
+          seen++;
+        if (t > 200)
+          fail($sformatf("bench: %s: the resets did not end", what));
+      end
+      if (other)
+        wait_restart();
+      while (after != null && back == null) begin
+        @(ticked);
+        read_behind(after, back);
+      end
+      check_next(what, next, targets, after, r, back);
+      check_abandoned_word(what, abandon_read, w, select);
+    endtask
+
+    // a register write that cfg_rst_n abandons a set number of core cycles after its handshakes: a LINK_ERRORS
+    // clear, which may have landed or not, or an ECC_INJECT arming, which the reset clears in either case
+    task cfg_register_case(bit inject, int offset);
+      logic [3:0] strobes [5] = '{4'b0001, 4'b0110, 4'b1111, 4'b0100, 4'b0011};
+      write_request w;
+      read_request r;
+      cell_record c;
+      logic [31:0] uncleared;
+      logic [31:0] cleared;
+      logic [11:0] address;
+      int n;
+      int seen;
+      string what;
+      n = inject ? offset % LINKS : (offset % 2 == 0 ? 1 : 4);
+      if (inject)
+        what = $sformatf("cfg_rst_n %0d core cycles after an ECC_INJECT write arming input %0d at bit %0d started waiting", offset, n, offset % 46);
+      else
+        what = $sformatf("cfg_rst_n %0d core cycles after a LINK_ERRORS[%0d] clear with strobe %b started waiting", offset, n, strobes[offset % 5]);
+      address = inject ? 12'h014 : 12'(12'h020 + 4 * n);
+      if (!inject) begin
+        c = send(n, 0, 1, CRC_ERROR);
+        c = send(n, 1, 2, CRC_ERROR);
+        c = send(n, 0, 4, CLASS_ERROR);
+        wait_quiet(200, $sformatf("error cells before %s", what));
+      end
+      uncleared = link_errors_value(n);
+      while (!cfg_edge)
+        @(ticked);
+      if (inject)
+        w = post_write(address, 32'h8000_0000 | (32'(offset % 46) << 3) | 32'(n));
+      else
+        w = post_write(address, random32(), strobes[offset % 5]);
+      while (write_now != w || !aw_done || !w_done)
+        @(ticked);
+      wait_cycles(offset);
+      cfg_low();
+      seen = 0;
+      while (seen < 4) begin
+        @(ticked);
+        if (cfg_edge)
+          seen++;
+      end
+      cfg_high();
+      r = post_read(address);
+      wait_read(r);
+      if (r.aborted || r.response !== OKAY)
+        fail($sformatf("%s: the next read, of %h, answered %b", what, address, r.response));
+      if (!inject && w.aborted) begin
+        cleared = uncleared & ~strobe_mask(w.strobe);
+        if (r.data !== uncleared && r.data !== cleared)
+          fail($sformatf("%s: LINK_ERRORS[%0d] reads %h, expected %h if the clear was not executed or %h if it was",
+                         what, n, r.data, uncleared, cleared));
+        if (r.data === cleared)
+          register_write(w);
+      end
+      read_check(r, $sformatf("%s, the next read", what));
+      if (inject) begin
+        c = send(n, 0, reset_pool[offset % reset_pool.size()]);
+        c = send(n, 1, reset_pool[(offset + 5) % reset_pool.size()]);
+        wait_quiet(200, $sformatf("cells on input %0d after %s", n, what));
+        read_expect(12'h040, $sformatf("ECC_COUNT after cells on input %0d, %s", n, what));
+      end
+      read_expect(12'h008, $sformatf("STATUS after %s", what));
+    endtask
+
+    // cfg_rst_n abandoning group-table accesses that a chopped div_rst_n holds in the partitions, and again the
+    // operation taken next; cfg_rst_n with div_rst_n and with core_rst_n in every order that their minimum lengths
+    // allow; abandoned register writes
+    task cfg_abandon_sweep();
+      int take_delays [9] = '{0, 2, 3, 4, 5, 6, 8, 10, 12};
+      generator = GEN_OFF;
+      set_tx(TX_ALWAYS);
+      wait_quiet(400, "before the abandoned operations");
+      for (int offset = 1; offset <= 8; offset++) begin
+        chop_case(offset, 2 + offset % 2, 0, offset % 3);
+        chop_case(offset, 1 + (offset + 1) % 3, offset % 2 == 0, (offset + 1) % 3);
+      end
+      chop_case(10, 2, 0, 1);
+      foreach (take_delays[k])
+        chop_take_case(take_delays[k]);
+      for (int order = 0; order < 7; order++)
+        for (int k = 0; k < 4; k++)
+          cfg_pair_case(1, order, 3 * k + order % 3, k % 2 == 1, (order + k) % 3);
+      for (int order = 0; order < 9; order++)
+        for (int k = 0; k < 4; k++)
+          cfg_pair_case(0, order, 3 * k + order % 3, k % 2 == 1, (order + k) % 3);
+      for (int offset = 0; offset < 14; offset++) begin
+        cfg_register_case(0, offset);
+        cfg_register_case(1, offset);
+      end
+      write_expect(12'h018, 32'h0000_000F);
+    endtask
+
     task test_reset_cfg_div();
       write_request w;
       read_request r;
       read_request early;
       cell_record first;
       cell_record c;
-      cycle_limit = 30000;
+      cycle_limit = 100000;
       set_tx(TX_ALWAYS);
       standard_start();
       program_groups(reset_pool);
@@ -3255,6 +3899,9 @@
         fail("the cell sent in the first cell clock after div_rst_n was not delivered");
       check_counters();
       table_access_sweep(2);
+      cfg_table_sweep();
+      cfg_abandon_sweep();
+      check_counters();
       finish_run();
     endtask
 
@@ -3264,10 +3911,12 @@
       generator = GEN_OFF;
       set_tx(TX_ALWAYS);
       wait_quiet(300, $sformatf("draining after %s", after));
+      read_expect(12'h008, $sformatf("STATUS after %s", after));
       for (int l = 0; l < LINKS; l++) begin
         c = send(l, random_below(2), reset_pool[random_below(reset_pool.size())]);
         c = send(l, random_below(2), unicast_group((l + 5) % 8));
       end
+      c = send(random_below(LINKS), random_below(2), 1, random_below(2) ? CRC_ERROR : CLASS_ERROR);
       read_expect(12'h000, $sformatf("ID after %s", after));
       read_expect(12'h010, $sformatf("AGE_SHIFT after %s", after));
       wait_quiet(300, $sformatf("cells after %s", after));
@@ -3467,6 +4116,66 @@
       finish_run();
     endtask
 
+    // STATUS beside counter clears and events
+    task status_race_case();
+      write_request w;
+      read_request r;
+      cell_record c;
+      logic [31:0] first_count;
+      logic [31:0] status;
+      logic [31:0] second_count;
+      logic [31:0] others;
+      bit seen_low;
+      int brackets;
+      wait_quiet(200, "before the STATUS cases");
+      for (int n = 0; n < LINKS; n++)
+        write_expect(12'(12'h020 + 4 * n), 32'h0000_0000);
+      for (int n = 0; n < LINKS; n++)
+        c = send(n, n % 2, 1 + n, n % 2 ? CLASS_ERROR : CRC_ERROR);
+      wait_quiet(200, "error cells before the STATUS cases");
+
+      // a clear and a STATUS read waiting together: the clear is executed first
+      for (int n = 0; n < LINKS; n++) begin
+        while (!cfg_edge)
+          @(ticked);
+        w = post_write(12'(12'h020 + 4 * n), 32'h0000_0000, n % 2 ? 4'b0100 : 4'b0011);
+        r = post_read(12'h008);
+        wait_write(w);
+        wait_read(r);
+        if (w.aborted || w.response !== OKAY)
+          fail($sformatf("a clear of LINK_ERRORS[%0d] waiting with a STATUS read answered %b", n, w.response));
+        read_check(r, $sformatf("STATUS read waiting with a clear of LINK_ERRORS[%0d]", n));
+      end
+
+      // STATUS read between two reads of a counter while its first event is counted
+      for (int n = 0; n < LINKS; n++) begin
+        c = send(n, n % 2, 1 + n, n % 2 ? CRC_ERROR : CLASS_ERROR, cell_count + 8 + n % 4);
+        seen_low = 0;
+        brackets = 0;
+        do begin
+          read_value(12'(12'h020 + 4 * n), "LINK_ERRORS before STATUS", first_count);
+          read_value(12'h008, "STATUS between two counter reads", status);
+          read_value(12'(12'h020 + 4 * n), "LINK_ERRORS after STATUS", second_count);
+          if (first_count != 0 && !status[n])
+            fail($sformatf("STATUS reads %h after LINK_ERRORS[%0d] read %h", status, n, first_count));
+          if (status[n] && second_count == 0)
+            fail($sformatf("STATUS reads %h before LINK_ERRORS[%0d] read 0", status, n));
+          others = status_value() & ~(32'(1) << n);
+          if ((status & ~(32'(1) << n)) !== others)
+            fail($sformatf("STATUS reads %h while an event of link %0d is counted, expected %h outside bit %0d", status, n, others, n));
+          seen_low |= !status[n];
+          brackets++;
+          if (brackets > 40)
+            fail($sformatf("LINK_ERRORS[%0d] stayed 0 for 40 reads after an error cell", n));
+        end while (first_count == 0);
+        note(1, $sformatf("STATUS bit %0d set within %0d reads of it", n, brackets));
+        if (!seen_low)
+          fail($sformatf("bench: the error cell of link %0d was counted before the first STATUS read", n));
+      end
+      wait_quiet(200, "after the STATUS cases");
+      check_counters();
+    endtask
+
     task collision_case();
       logic [31:0] value;
       logic [3:0] strobe;
@@ -3508,7 +4217,7 @@
       read_request r;
       cell_record c;
       logic [31:0] value;
-      logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h01C, 12'h044, 12'h0FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
+      logic [11:0] unmapped [$] = '{12'h00C, 12'h01C, 12'h044, 12'h0FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
       cycle_limit = 30000;
       set_tx(TX_ALWAYS);
       standard_start();
@@ -3524,6 +4233,8 @@
       check_slot();
       write_expect(12'h000, 32'h1234_5678);
       read_expect(12'h000, "ID after a write");
+      write_expect(12'h008, 32'hFFFF_FFFF);
+      read_expect(12'h008, "STATUS after a write");
       write_expect(12'h004, 32'h0000_0FFF);
       check_slot();
 
@@ -3585,7 +4296,8 @@
         read_expect(12'(12'h99C - k), "group table word written at an address inside the word");
         read_expect(12'(12'h020 + 5 * k), "LINK_ERRORS at an address inside the word");
         read_expect(12'(12'h040 + k), "ECC_COUNT at an address inside the word");
-        read_expect(12'(12'h008 + k), "unmapped address inside a word");
+        read_expect(12'(12'h008 + k), "STATUS at an address inside the word");
+        read_expect(12'(12'h00C + k), "unmapped address inside a word");
         write_expect(12'(12'h044 + k), 32'hFFFF_FFFF);
         read_expect(12'(12'hBFC + k), "last group table word at an address inside the word");
       end
@@ -3728,6 +4440,15 @@
       c = send(5, 0, 4, BOTH_VALID);
       wait_quiet(200, "counter cells");
       check_counters();
+
+      // STATUS writes change no counter and no register
+      write_expect(12'h008, 32'h0000_0000);
+      write_expect(12'h008, 32'hFFFF_FFFF);
+      write_expect(12'h00A, 32'h0000_0000, 4'b0100);
+      check_counters();
+      read_expect(12'h010, "AGE_SHIFT after STATUS writes");
+      read_expect(12'h014, "ECC_INJECT after STATUS writes");
+      read_expect(12'h018, "GT_SELECT after STATUS writes");
       write_expect(12'h02C, 32'h0000_0000);
       check_counters();
       write_expect(12'h017, 32'h8000_0000 | (32'd7 << 3) | 32'd4);
@@ -3735,6 +4456,7 @@
       wait_quiet(200, "ECC count cell");
       reg_ecc_inject[31] = 1'b0;
       read_expect(12'h040, "ECC_COUNT");
+      read_expect(12'h008, "STATUS with one corrected descriptor counted");
       write_expect(12'h040, 32'hFFFF_FFFF);
       read_expect(12'h040, "ECC_COUNT after a write");
       check_counters();
@@ -3750,17 +4472,21 @@
         fail("bench: the class error count of link 6 did not pass 255");
       write_expect(12'h038, 32'hFFFF_FFFF, 4'b0011);
       read_expect(12'h038, "LINK_ERRORS[6] after clearing bytes 0 and 1");
+      read_expect(12'h008, "STATUS with only the saturated class field of LINK_ERRORS[6]");
       c = send(6, 0, 1, BOTH_VALID);
       wait_quiet(100, "one more class error");
       read_expect(12'h038, "LINK_ERRORS[6] saturated class field after one more error");
       write_expect(12'h038, 32'h0000_0000, 4'b0100);
       read_expect(12'h038, "LINK_ERRORS[6] after clearing byte 2");
+      read_expect(12'h008, "STATUS after the last field of LINK_ERRORS[6] is cleared");
       write_expect(12'h02C, 32'h0000_0000, 4'b0001);
       read_expect(12'h02C, "LINK_ERRORS[3] after clearing byte 0");
+      read_expect(12'h008, "STATUS with only the upper CRC byte of LINK_ERRORS[3]");
       write_expect(12'h02E, 32'h0000_0000, 4'b1110);
       read_expect(12'h02D, "LINK_ERRORS[3] after clearing bytes 1 to 3 at an address inside the word");
       check_counters();
 
+      status_race_case();
       collision_case();
       finish_run();
     endtask
@@ -3841,7 +4567,7 @@
       first_cfg_after = -1;
       core_fall_cycle = 0;
       core_rise_cycle = 0;
-      cfg_fall_cycle = 0;
+      cfg_edges_low = 0;
       div_fall_cycle = 0;
       div_rise_cycle = 0;
       async_fall_cycle = 0;
diff -ruN a/tb/mru_tb_pkg.sv b/tb/mru_tb_pkg.sv
--- a/tb/mru_tb_pkg.sv
+++ b/tb/mru_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam int RX_CREDITS = 16;
   localparam int TX_CREDIT_LIMIT = 15;
   localparam int EGRESS_DEPTH = 4;
-  localparam logic [31:0] ID_VALUE = 32'h4D52_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_5503;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
diff -ruN a/tests/model/test_mru_model.py b/tests/model/test_mru_model.py
--- a/tests/model/test_mru_model.py
+++ b/tests/model/test_mru_model.py
@@ -10,7 +10,7 @@
 import scenarios
 from cell import crc_good, crc_of, input_of, make_cell, output_of, rewrite, tag_of
 from link_layer import Bench
-from mru_model import LINKS, RX_CREDITS, TX_CREDIT_MAX, Descriptor, LinkInput, Mru
+from mru_model import LINKS, MRU_ID, RX_CREDITS, TX_CREDIT_MAX, Descriptor, LinkInput, Mru
 
 
 def unicast_bench(**options):
@@ -204,6 +204,60 @@
     assert mru.link_errors[3].word() == 1
 
 
+# registers
+def test_id_reads_revision_three():
+    assert MRU_ID == 0x4D525503
+
+
+def test_status_follows_the_link_counters_and_their_clears():
+    mru, bench = unicast_bench()
+    assert mru.status() == 0
+    bench.offer(3, 1, 1, corrupt=True)
+    bench.offer(6, 1, 0, valid=3)
+    bench.run(8)
+    assert mru.status() == 1 << 3 | 1 << 6
+    mru.clear_link_errors(3, 0b1110)
+    assert mru.link_errors[3].word() == 1
+    assert mru.status() == 1 << 3 | 1 << 6
+    mru.clear_link_errors(3, 0b0001)
+    assert mru.status() == 1 << 6
+    mru.clear_link_errors(6, 0b1011)
+    assert mru.status() == 1 << 6
+    mru.clear_link_errors(6, 0b0100)
+    assert mru.status() == 0
+
+
+def test_status_stays_set_by_a_saturated_field():
+    mru, bench = unicast_bench()
+    for n in range(260):
+        bench.offer(2, 1, 0, valid=3)
+    bench.run(270)
+    assert mru.link_errors[2].word() == 0x00FF0000
+    assert mru.status() == 1 << 2
+    mru.clear_link_errors(2, 0b1011)
+    assert mru.status() == 1 << 2
+    mru.clear_link_errors(2, 0b0100)
+    assert mru.status() == 0
+
+
+@pytest.mark.parametrize("kind, kept", [("core", False), ("cell", True), ("divider", True), ("config", True)])
+def test_status_through_each_reset(kind, kept):
+    mru, bench = unicast_bench()
+    bench.offer(5, 2, 0, corrupt=True)
+    bench.run(8)
+    assert mru.status() == 1 << 5
+    if kind == "core":
+        bench.run(2, core_reset=True)
+    elif kind == "cell":
+        bench.run(4, cell_reset=True)
+    elif kind == "divider":
+        mru.divider_reset()
+    else:
+        mru.config_reset()
+    bench.run(4)
+    assert mru.status() == (1 << 5 if kept else 0)
+
+
 # resets
 def test_core_reset_with_full_queues_returns_every_credit():
     result = scenarios.reset_case("core")
