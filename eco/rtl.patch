diff --git a/rtl/demand_acc.sv b/rtl/demand_acc.sv
index 20337d1..9a40a57 100644
--- a/rtl/demand_acc.sv
+++ b/rtl/demand_acc.sv
@@ -22,7 +22,8 @@ module demand_acc (
   output logic [31:0] frz_rdata_hi,
   input  logic        frozen_release,
   output logic        frozen_clearing,
-  output logic        saturated
+  output logic        saturated,
+  output logic        frame_saturated
 );
   logic        accept;
   logic        report_taken;
@@ -64,6 +65,9 @@ module demand_acc (
   logic [3:0]       macro_report_write;
   logic [3:0]       macro_saturates;
 
+  logic        swap_seen;
+  logic        frame_flag;
+
   // Report port
   assign accept = rpt_valid & rpt_ready;
 
@@ -161,6 +165,25 @@ module demand_acc (
     end
   end
 
+  // Saturation per frame
+  // The write of a report taken in cycle 0 lands in cycle 2, while swap_seen is
+  // high, and goes to the set frozen at this frame sync. It is counted for the
+  // ending frame, and every other write for the collecting set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      swap_seen <= 1'b0;
+      frame_flag <= 1'b0;
+      frame_saturated <= 1'b0;
+    end else begin
+      swap_seen <= swap;
+      if (swap_seen) begin
+        frame_saturated <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);
+        frame_flag <= 1'b0;
+      end else
+        frame_flag <= frame_flag | ((macro_report_write & macro_saturates) != 4'd0);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (read_go) begin
       write_set <= active;
diff --git a/rtl/gully_sched.sv b/rtl/gully_sched.sv
index 699b77b..9786200 100644
--- a/rtl/gully_sched.sv
+++ b/rtl/gully_sched.sv
@@ -59,8 +59,8 @@ module gully_sched #(
   logic [61:0] set_data;
   logic ring_set_send;
   logic [61:0] ring_set_data;
-  logic [113:0] status_data;
-  logic [113:0] ring_status_data;
+  logic [114:0] status_data;
+  logic [114:0] ring_status_data;
 
   logic fill_clk;
   logic peel_clk;
@@ -73,6 +73,7 @@ module gully_sched #(
   logic frozen_release;
   logic frozen_clearing;
   logic saturated;
+  logic frame_saturated;
 
   logic fill_start;
   logic fill_abort;
@@ -214,7 +215,8 @@ module gully_sched #(
     .frz_rdata_hi   (frz_rdata_hi),
     .frozen_release (frozen_release),
     .frozen_clearing(frozen_clearing),
-    .saturated      (saturated)
+    .saturated      (saturated),
+    .frame_saturated(frame_saturated)
   );
 
   // Filling
@@ -434,8 +436,8 @@ module gully_sched #(
   );
 
   // Status bus
-  assign status_data = {start_wave, last_cycles, last_slots, last_configs, res_cuts,
-                        skipped, overruns, frames, set_taken, saturated};
+  assign status_data = {frame_saturated, start_wave, last_cycles, last_slots, last_configs,
+                        res_cuts, skipped, overruns, frames, set_taken, saturated};
 
   // Ring crossing
   // The settle times cover three cycles of the other clock at 850 MHz and
@@ -455,7 +457,7 @@ module gully_sched #(
   );
 
   cdc_handshake #(
-    .WIDTH        (114),
+    .WIDTH        (115),
     .SETTLE_CYCLES(32)
   ) u_cdc_status (
     .src_clk   (core_clk),
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 8d020d6..6db35fc 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -13,7 +13,7 @@ module ring_node (
   output logic [47:0]  ring_out_data,
   output logic         set_send,
   output logic [61:0]  set_data,
-  input  logic [113:0] status_data
+  input  logic [114:0] status_data
 );
   localparam logic [1:0] OP_WRITE = 2'd1;
   localparam logic [1:0] OP_READ = 2'd2;
@@ -155,7 +155,7 @@ module ring_node (
       ADDR_FLOOR_LOG2: read_value = {27'd0, floor_log2};
       ADDR_GUARD_SLOTS: read_value = {16'd0, guard_slots};
       ADDR_SLOT_CYCLES: read_value = {24'd0, slot_cycles};
-      ADDR_STATUS: read_value = {30'd0, status_data[1:0]};
+      ADDR_STATUS: read_value = {29'd0, status_data[114], status_data[1:0]};
       ADDR_FRAMES: read_value = {16'd0, status_data[17:2]};
       ADDR_OVERRUNS: read_value = {16'd0, status_data[33:18]};
       ADDR_SKIPPED: read_value = {16'd0, status_data[49:34]};
