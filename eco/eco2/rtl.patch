--- a/rtl/gsb_cfg_crossing.sv
+++ b/rtl/gsb_cfg_crossing.sv
@@ -24,6 +24,8 @@
   logic        ctrl_load;
   logic        ctrl_capture;
   logic [2:0]  pending_clear;
+  logic [2:0][1:0] clear_age;
+  logic        core_reset_synced;
   logic        hold_coalesce_enable;
   logic [6:0]  hold_watermark;
   logic [2:0]  hold_clear;
@@ -70,6 +72,13 @@
     .q(count_ack_synced)
   );
 
+  // the core's domain reset, read on cfg_clk as a level that stands for many cycles
+  gsb_sync u_core_reset_sync (
+    .clk(cfg_clk),
+    .d(core_reset),
+    .q(core_reset_synced)
+  );
+
   // ctrl sender on cfg_clk
   assign ctrl_load = !cfg_reset && !ctrl_req && !ctrl_ack_synced;
 
@@ -80,13 +89,24 @@
       ctrl_req <= !ctrl_ack_synced;
   end
 
+  // a clear waits in pending_clear for the next load, and its age counts the cfg_clk edges since its last write,
+  // up to three. while the core logic is in reset, which clears the counters, a clear of age three is dropped, so
+  // that no clear acts more than R after its write; one written after the reset ends is younger than three while
+  // the synchronized reset still stands
   always_ff @(posedge cfg_clk) begin
-    if (cfg_reset)
-      pending_clear <= '0;
-    else if (ctrl_load)
-      pending_clear <= '0;
-    else
-      pending_clear <= pending_clear | cfg_counter_clear;
+    for (int i = 0; i < 3; i++) begin
+      if (cfg_reset || ctrl_load) begin
+        pending_clear[i] <= 1'b0;
+        clear_age[i] <= '0;
+      end else if (cfg_counter_clear[i]) begin
+        pending_clear[i] <= 1'b1;
+        clear_age[i] <= '0;
+      end else if (core_reset_synced && clear_age[i] == 2'd3) begin
+        pending_clear[i] <= 1'b0;
+      end else if (pending_clear[i] && clear_age[i] != 2'd3) begin
+        clear_age[i] <= clear_age[i] + 2'd1;
+      end
+    end
   end
 
   // hold registers have no reset, so that a reset of the sending side never
@@ -100,11 +120,14 @@
   end
 
   // ctrl receiver on clk
+  // the reset holds the acknowledge high, so the sender drops its request and loads again only once it has seen the
+  // acknowledge low after the reset. a request that stands when the reset ends is acknowledged without a capture,
+  // and the first capture takes CTRL as the ring held it after the reset
   assign ctrl_capture = ctrl_req_synced && !ctrl_ack;
 
   always_ff @(posedge clk) begin
     if (core_reset)
-      ctrl_ack <= 1'b0;
+      ctrl_ack <= 1'b1;
     else
       ctrl_ack <= ctrl_req_synced;
   end
@@ -173,11 +196,13 @@
   end
 
   // count receiver on cfg_clk
+  // the reset holds the acknowledge high, as on the ctrl receiver, so the first capture after a ring reset takes
+  // counts that the core loaded after the reset
   assign count_capture = count_req_synced && !count_ack;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset)
-      count_ack <= 1'b0;
+      count_ack <= 1'b1;
     else
       count_ack <= count_req_synced;
   end
