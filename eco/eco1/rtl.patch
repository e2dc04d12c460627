--- a/rtl/gsb_cfg_crossing.sv
+++ b/rtl/gsb_cfg_crossing.sv
@@ -41,6 +41,9 @@
   logic [31:0] hold_count_port;
   logic [31:0] hold_count_older;
   logic [31:0] hold_count_collision;
+  logic [32:0] sum_port;
+  logic [32:0] sum_older;
+  logic [32:0] sum_collision;
 
   // synchronizers
   gsb_sync u_ctrl_req_sync (
@@ -119,25 +122,36 @@
   assign core_clear = ctrl_capture ? hold_clear : 3'b0;
 
   // replay counters
+  // an increment that would pass all ones leaves the counter at all ones
+  assign sum_port = 33'(count_port) + 33'(replay_port[0]) + 33'(replay_port[1]);
+  assign sum_older = 33'(count_older) + 33'(replay_older[0]) + 33'(replay_older[1]);
+  assign sum_collision = 33'(count_collision) + 33'(replay_collision[0]) + 33'(replay_collision[1]);
+
   always_ff @(posedge clk) begin
     if (core_reset || core_clear[0])
       count_port <= '0;
+    else if (sum_port[32])
+      count_port <= '1;
     else
-      count_port <= count_port + 32'(replay_port[0]) + 32'(replay_port[1]);
+      count_port <= sum_port[31:0];
   end
 
   always_ff @(posedge clk) begin
     if (core_reset || core_clear[1])
       count_older <= '0;
+    else if (sum_older[32])
+      count_older <= '1;
     else
-      count_older <= count_older + 32'(replay_older[0]) + 32'(replay_older[1]);
+      count_older <= sum_older[31:0];
   end
 
   always_ff @(posedge clk) begin
     if (core_reset || core_clear[2])
       count_collision <= '0;
+    else if (sum_collision[32])
+      count_collision <= '1;
     else
-      count_collision <= count_collision + 32'(replay_collision[0]) + 32'(replay_collision[1]);
+      count_collision <= sum_collision[31:0];
   end
 
   // count sender on clk, hold registers without reset as above
