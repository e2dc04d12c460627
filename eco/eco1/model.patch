--- a/model/gsb_ref_pkg.sv
+++ b/model/gsb_ref_pkg.sv
@@ -4,6 +4,7 @@
   localparam int STARVE_CYCLES = 16;
   localparam int CTRL_RESET = 32'h0000_0001;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
+  localparam longint COUNTER_MAX = 64'h0000_0000_ffff_ffff;
 
   typedef enum int {
     CAUSE_NONE,
@@ -38,6 +39,11 @@
     return value;
   endfunction
 
+  // replay counters stop at all ones
+  function automatic longint counter_value(longint replays);
+    return replays > COUNTER_MAX ? COUNTER_MAX : replays;
+  endfunction
+
   // one line entry, from allocation until it is allocatable again
   class line_entry;
     longint     serial;
