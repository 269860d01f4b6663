diff -ruN a/rtl/common/mru_tie_pair.sv b/rtl/common/mru_tie_pair.sv
--- a/rtl/common/mru_tie_pair.sv
+++ b/rtl/common/mru_tie_pair.sv
@@ -0,0 +1,23 @@
+module mru_tie_pair #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // both cells stay, so that a later change of the value needs metal only
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_high (
+    .H(high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_low (
+    .L(low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff -ruN a/rtl/mru_pkg.sv b/rtl/mru_pkg.sv
--- a/rtl/mru_pkg.sv
+++ b/rtl/mru_pkg.sv
@@ -29,7 +29,8 @@
   localparam int DESC_BITS = DESC_DATA_BITS + DESC_CHECK_BITS;
 
   // registers
-  localparam logic [31:0] MRU_ID = 32'h4D52_5501;
+  localparam logic [23:0] MRU_PRODUCT = 24'h4D_5255;
+  localparam logic [7:0] MRU_REVISION = 8'h02;
   localparam int MAX_AGE_SHIFT = 8;
   localparam int AGED_THRESHOLD = 2048;
 
diff -ruN a/rtl/top/mru_axi_slave.sv b/rtl/top/mru_axi_slave.sv
--- a/rtl/top/mru_axi_slave.sv
+++ b/rtl/top/mru_axi_slave.sv
@@ -43,6 +43,7 @@
   // word addresses
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_SLOT = 10'h001;
+  localparam logic [9:0] WORD_STATUS = 10'h002;
   localparam logic [9:0] WORD_AGE_SHIFT = 10'h004;
   localparam logic [9:0] WORD_ECC_INJECT = 10'h005;
   localparam logic [9:0] WORD_GT_SELECT = 10'h006;
@@ -65,7 +66,7 @@
     if ((word == WORD_ID) || (word == WORD_AGE_SHIFT) || (word == WORD_GT_SELECT)) begin
       return TARGET_LOCAL;
     end
-    if ((word == WORD_SLOT) || (word == WORD_ECC_INJECT) || (word == WORD_ECC_COUNT) || (word[9:3] == 7'h01)) begin
+    if ((word == WORD_SLOT) || (word == WORD_STATUS) || (word == WORD_ECC_INJECT) || (word == WORD_ECC_COUNT) || (word[9:3] == 7'h01)) begin
       return TARGET_CORE;
     end
     return TARGET_NONE;
@@ -101,6 +102,7 @@
   target_t start_target;
   logic core_done;
   logic [31:0] local_rdata;
+  logic [7:0] revision;
 
   // handshakes
   // ready is low while either reset is in force, and a transfer already held waits for the bridge
@@ -126,9 +128,18 @@
     core_done = operation_busy && request && acknowledge;
   end
 
+  // revision from tie cells
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_revision
+    mru_tie_pair #(
+      .VALUE(MRU_REVISION[bit_index])
+    ) u_tie (
+      .value(revision[bit_index])
+    );
+  end
+
   always_comb begin
     case (ar_word)
-      WORD_ID: local_rdata = MRU_ID;
+      WORD_ID: local_rdata = {MRU_PRODUCT, revision};
       WORD_AGE_SHIFT: local_rdata = {20'h0, age_shift[1], 4'h0, age_shift[0]};
       WORD_GT_SELECT: local_rdata = {26'h0, gt_select};
       default: local_rdata = 32'h0;
diff -ruN a/rtl/top/mru_cfg_bridge.sv b/rtl/top/mru_cfg_bridge.sv
--- a/rtl/top/mru_cfg_bridge.sv
+++ b/rtl/top/mru_cfg_bridge.sv
@@ -42,6 +42,7 @@
 
   // word addresses
   localparam logic [9:0] WORD_SLOT = 10'h001;
+  localparam logic [9:0] WORD_STATUS = 10'h002;
   localparam logic [9:0] WORD_ECC_INJECT = 10'h005;
   localparam logic [9:0] WORD_ECC_COUNT = 10'h010;
 
@@ -236,6 +237,12 @@
     if (operation_word == WORD_SLOT) begin
       register_rdata = {20'h0, slot};
     end
+    if (operation_word == WORD_STATUS) begin
+      for (int n = 0; n < LINKS; n++) begin
+        register_rdata[n] = |{overflow_count[n], class_count[n], crc_count[n]};
+      end
+      register_rdata[LINKS] = |{uncorrectable_count, corrected_count};
+    end
     if (operation_word == WORD_ECC_INJECT) begin
       register_rdata = {inject_armed, 21'h0, inject_pair, inject_position, inject_input};
     end
