--- a/tb/gsb_tb.sv
+++ b/tb/gsb_tb.sv
@@ -414,6 +414,8 @@
       low = 0;
     if (read_cycle < ring_reset_clk_h + round_trip + MARGIN)
       low = 0;
+    low = counter_value(low);
+    high = counter_value(high);
   endfunction
 
   function automatic void add_clear(int cause, longint write, longint effect_low, longint effect_high);
@@ -1105,7 +1107,7 @@
     for (int cause = 1; cause < 4; cause++) begin
       ring_read(2'(cause), value);
       counter_bounds(cause, cycle, low, high);
-      $display("counter %0d: read %0d, expected %0d to %0d", cause, value, low, high);
+      $display("counter %0d: read %0d, expected %0d to %0d", cause, unsigned'(value), low, high);
     end
   endtask
 
