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
+  localparam logic [7:0] MRU_REVISION = 8'h03;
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
 
@@ -60,7 +61,8 @@
   logic [3:0] operation_wstrb;
   logic [PORTS-1:0] pending;
   logic [1:0] read_port;
-  logic [PORTS-1:0] targets;
+  logic [5:0] request_select;
+  logic [PORTS-1:0] request_targets;
   logic [PORTS-1:0] pending_left;
   logic register_write;
   logic [31:0] register_rdata;
@@ -144,9 +146,18 @@
     end
   end
 
+  // GT_SELECT as it stood before the slave raised its request, on registers without reset: loaded at each core
+  // edge while the request is low and held while it is high, so that the operation's partitions never come from
+  // a GT_SELECT that a configuration reset has reached at another clk_cfg edge from the request
+  always_ff @(posedge clk) begin
+    if (!request) begin
+      request_select <= gt_select;
+    end
+  end
+
   // requests from clk_cfg: level request, level acknowledge
   always_comb begin
-    targets = operation_write ? gt_select[3:0] : PORTS'(1) << gt_select[5:4];
+    request_targets = request_write ? request_select[3:0] : PORTS'(1) << request_select[5:4];
     pending_left = pending & ~cfg_done_q;
     register_write = (state == STATE_EXECUTE) && operation_write && !operation_word[9];
   end
@@ -157,10 +168,14 @@
       operation_word <= request_word;
       operation_wdata <= request_wdata;
       operation_wstrb <= request_wstrb;
+      read_port <= request_select[5:4];
     end
   end
 
-  // a group-table access is issued again after any data path reset, since a partition may lose it there
+  // the partitions that GT_SELECT names are taken with the operation and held in pending until they answer
+  // a configuration reset clears the slave's request at a clk_cfg edge, and the operation then ends in any state
+  // without an acknowledge; an access already issued still completes, since only the core reset clears it in a
+  // partition, so the next operation waits in idle until every issued partition has answered
   always_ff @(posedge clk) begin
     if (core_rst) begin
       state <= STATE_IDLE;
@@ -171,24 +186,30 @@
       cfg_request <= '0;
       case (state)
         STATE_IDLE: begin
-          if (request && !acknowledge) begin
+          pending <= pending_left;
+          if (request && !acknowledge && (pending_left == '0)) begin
+            pending <= request_word[9] ? request_targets : '0;
             state <= STATE_EXECUTE;
           end
         end
         STATE_EXECUTE: begin
           acknowledge_rdata <= register_rdata;
-          if (operation_word[9]) begin
+          if (!request) begin
+            pending <= '0;
+            state <= STATE_IDLE;
+          end else if (operation_word[9]) begin
             state <= STATE_ISSUE;
           end else begin
             state <= STATE_ACKNOWLEDGE;
           end
         end
         STATE_ISSUE: begin
-          if (!rst) begin
-            cfg_request <= targets;
-            pending <= targets;
-            read_port <= gt_select[5:4];
-            if (targets == '0) begin
+          if (!request) begin
+            pending <= '0;
+            state <= STATE_IDLE;
+          end else if (!rst) begin
+            cfg_request <= pending;
+            if (pending == '0) begin
               state <= STATE_ACKNOWLEDGE;
             end else begin
               state <= STATE_WAIT;
@@ -200,15 +221,15 @@
             acknowledge_rdata <= cfg_rdata_q[read_port];
           end
           pending <= pending_left;
-          if (rst) begin
-            state <= STATE_ISSUE;
+          if (!request) begin
+            state <= STATE_IDLE;
           end else if (pending_left == '0) begin
             state <= STATE_ACKNOWLEDGE;
           end
         end
         STATE_ACKNOWLEDGE: begin
           acknowledge <= 1'b1;
-          if (acknowledge && !request) begin
+          if (!request) begin
             acknowledge <= 1'b0;
             state <= STATE_IDLE;
           end
@@ -236,6 +257,12 @@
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
