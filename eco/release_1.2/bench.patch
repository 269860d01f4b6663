diff -ruN a/model/mru_model.py b/model/mru_model.py
--- a/model/mru_model.py
+++ b/model/mru_model.py
@@ -15,6 +15,7 @@
 MAX_AGE_SHIFT = 8
 MAX_WEIGHT = 7
 GROUPS = 1024
+MRU_ID = 0x4D525502
 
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
@@ -1472,10 +1483,29 @@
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
@@ -2359,6 +2389,7 @@
       wait_quiet(400, "ECC_COUNT clears");
       read_expect(12'h040, $sformatf("ECC_COUNT after clears of bytes %b around %s descriptors", strobe,
                                      double_error ? "uncorrectable" : "corrected"));
+      read_expect(12'h008, $sformatf("STATUS with %s descriptors counted in one byte", double_error ? "uncorrectable" : "corrected"));
     endtask
 
     // the same around a stored descriptor that is decoded once the head ahead of it leaves, in c2 or c3
@@ -2604,10 +2635,13 @@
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
@@ -3004,6 +3038,12 @@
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
@@ -3105,6 +3145,13 @@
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
@@ -3264,10 +3311,12 @@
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
@@ -3467,6 +3516,66 @@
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
@@ -3508,7 +3617,7 @@
       read_request r;
       cell_record c;
       logic [31:0] value;
-      logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h01C, 12'h044, 12'h0FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
+      logic [11:0] unmapped [$] = '{12'h00C, 12'h01C, 12'h044, 12'h0FC, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
       cycle_limit = 30000;
       set_tx(TX_ALWAYS);
       standard_start();
@@ -3524,6 +3633,8 @@
       check_slot();
       write_expect(12'h000, 32'h1234_5678);
       read_expect(12'h000, "ID after a write");
+      write_expect(12'h008, 32'hFFFF_FFFF);
+      read_expect(12'h008, "STATUS after a write");
       write_expect(12'h004, 32'h0000_0FFF);
       check_slot();
 
@@ -3585,7 +3696,8 @@
         read_expect(12'(12'h99C - k), "group table word written at an address inside the word");
         read_expect(12'(12'h020 + 5 * k), "LINK_ERRORS at an address inside the word");
         read_expect(12'(12'h040 + k), "ECC_COUNT at an address inside the word");
-        read_expect(12'(12'h008 + k), "unmapped address inside a word");
+        read_expect(12'(12'h008 + k), "STATUS at an address inside the word");
+        read_expect(12'(12'h00C + k), "unmapped address inside a word");
         write_expect(12'(12'h044 + k), 32'hFFFF_FFFF);
         read_expect(12'(12'hBFC + k), "last group table word at an address inside the word");
       end
@@ -3728,6 +3840,15 @@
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
@@ -3735,6 +3856,7 @@
       wait_quiet(200, "ECC count cell");
       reg_ecc_inject[31] = 1'b0;
       read_expect(12'h040, "ECC_COUNT");
+      read_expect(12'h008, "STATUS with one corrected descriptor counted");
       write_expect(12'h040, 32'hFFFF_FFFF);
       read_expect(12'h040, "ECC_COUNT after a write");
       check_counters();
@@ -3750,17 +3872,21 @@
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
diff -ruN a/tb/mru_tb_pkg.sv b/tb/mru_tb_pkg.sv
--- a/tb/mru_tb_pkg.sv
+++ b/tb/mru_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam int RX_CREDITS = 16;
   localparam int TX_CREDIT_LIMIT = 15;
   localparam int EGRESS_DEPTH = 4;
-  localparam logic [31:0] ID_VALUE = 32'h4D52_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_5502;
 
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
+def test_id_reads_revision_two():
+    assert MRU_ID == 0x4D525502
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
