--- a/tb/gsb_tb.sv
+++ b/tb/gsb_tb.sv
@@ -321,6 +321,7 @@
   } clear_t;
 
   clear_t clears [4][$];
+  int     reset_clear [4] = '{-1, -1, -1, -1};
 
   // stimulus for the open cycle
 
@@ -384,7 +385,7 @@
     return history[at];
   endfunction
 
-  function automatic void counter_bounds(int cause, longint read_cycle, output longint low, output longint high);
+  function automatic void counter_range(int cause, longint read_cycle, output longint low, output longint high);
     longint tau_low;
     longint tau_high;
     longint base_low;
@@ -412,6 +413,11 @@
          - value_at(cause_sure[cause], base_low) - value_at(cause_maybe[cause], base_low);
     if (low < 0)
       low = 0;
+  endfunction
+
+  // after a ring reset a snapshot may read zero until its first refresh
+  function automatic void counter_bounds(int cause, longint read_cycle, output longint low, output longint high);
+    counter_range(cause, read_cycle, low, high);
     if (read_cycle < ring_reset_clk_h + round_trip + MARGIN)
       low = 0;
     low = counter_value(low);
@@ -645,14 +651,17 @@
         for (int pipe = 0; pipe < 2; pipe++)
           while (pending_loads[pipe].size() > 0 && pending_loads[pipe][pending_loads[pipe].size() - 1].due >= core_e + 3)
             void'(pending_loads[pipe].pop_back());
-        for (int cause = 0; cause < 4; cause++)
+        for (int cause = 0; cause < 4; cause++) begin
+          reset_clear[cause] = clears[cause].size();
           add_clear(cause, core_e, core_e, NEVER);
+        end
       end else begin
         core_f = cycle + 1;
         if (trace)
           $display("trace %0d: rst_n sampled low first at edge %0d, high again at edge %0d", cycle, core_e, core_f);
         for (int cause = 0; cause < 4; cause++)
-          clears[cause][clears[cause].size() - 1].effect_high = core_f + 2 + round_trip + MARGIN;
+          if (reset_clear[cause] >= 0)
+            clears[cause][reset_clear[cause]].effect_high = core_f + 2 + round_trip + MARGIN;
       end
     end
     rst_n = want_rst_n;
@@ -960,6 +969,8 @@
       counter_bounds(int'(ring_expected.register), clk_edge, low, high);
       if (longint'(cfg_out_data) < low || longint'(cfg_out_data) > high)
         fail($sformatf("counter %0d reads %0d, expected %0d to %0d", ring_expected.register, cfg_out_data, low, high));
+      else if (cfg_out_data != 0)
+        check_snapshot_age(int'(ring_expected.register), longint'(cfg_out_data));
       ring_results.push_back(int'(cfg_out_data));
     end else begin
       if (cfg_out_data !== ring_expected.data)
@@ -969,6 +980,16 @@
     end
   endtask
 
+  // a snapshot other than zero is a count from within R before the read, after a ring reset too
+  task automatic check_snapshot_age(int cause, longint value);
+    longint low;
+    longint high;
+    counter_range(cause, clk_edge, low, high);
+    if (value < counter_value(low))
+      fail($sformatf("counter %0d reads %0d, a count from more than R before the read (expected 0 or %0d to %0d)",
+                     cause, value, counter_value(low), counter_value(high)));
+  endtask
+
   task automatic ring_drive();
     frame_t frame;
     longint edge_next;
@@ -1010,7 +1031,9 @@
           ring_ctrl = ctrl_stored(frame.data);
           void'(model.ctrl_change(clk_edge, clk_edge + round_trip + MARGIN + 20, ring_ctrl[0], int'(ring_ctrl[14:8])));
         end else begin
-          add_clear(int'(frame.register), clk_edge, clk_edge, clk_edge + round_trip + MARGIN + 20);
+          // a clear served at G+2 reaches the crossing in reset and is discarded
+          if (edge_next != ring_g + 2)
+            add_clear(int'(frame.register), clk_edge, clk_edge, clk_edge + round_trip + MARGIN + 20);
         end
       end else if (frame.register == 0) begin
         ring_expected.data = ring_ctrl;
@@ -2383,6 +2406,189 @@
     region_now = oldest_slot;
   endtask
 
+  // crossings after a reset of one side
+
+  // core reset with a frame queued in cycle E+offset, returning in cycle F+2
+  task automatic core_reset_with_frame(int length, int offset, frame_t frame);
+    want_rst_n = 1'b0;
+    tick();
+    while (cycle < core_e + offset)
+      tick();
+    ring_queue.push_back(frame);
+    while (cycle < core_e + length - 1)
+      tick();
+    want_rst_n = 1'b1;
+    tick();
+    if (ring_queue.size() != 0)
+      fail("bench: the frame was not presented before the core reset ended");
+    forget_bookkeeping();
+    while (cycle < core_f + 2)
+      tick();
+  endtask
+
+  // coalescing probe from cycle F+2
+  task automatic probe_coalescing_after_reset();
+    bit [39:0] address;
+    address = line_address(new_line(), 3'd0);
+    if (!ready_now)
+      fail("st_ready low in cycle F+2");
+    set_store(address, 64'h0000_0000_4433_2211, 8'h0f, 2'd0);
+    tick();
+    set_store(address, 64'h8877_6655_0000_0000, 8'hf0, 2'd0);
+    if (!ready_now)
+      fail("st_ready low in cycle F+3");
+    tick();
+    idle(1);
+    set_load(0, address, 8'hff);
+    tick();
+    idle(5);
+    if (ld_rsp_valid[0] !== 1'b1 || ld_rsp_replay[0] !== 1'b0 || ld_rsp_mask[0] !== 8'hff ||
+        ld_rsp_data[0] !== 64'h8877_6655_4433_2211)
+      fail($sformatf("load after the core reset: replay %b mask %h data %h, expected mask ff data 8877665544332211",
+                     ld_rsp_replay[0], ld_rsp_mask[0], ld_rsp_data[0]));
+    set_rollback(2'd0);
+    tick();
+    idle(6);
+  endtask
+
+  // watermark probe from cycle F+2
+  task automatic probe_watermark_after_reset();
+    int     count_before;
+    longint committed;
+    count_before = port_reads.size();
+    set_store(line_address(new_line(), 3'd0), random64(), 8'hff, 2'd0);
+    set_commit(2'd0);
+    set_load(1, line_address(new_line(), 3'd0), 8'hff);
+    pipe1_busy = 1;
+    committed = cycle + 2;
+    tick();
+    idle(30);
+    pipe1_busy = 0;
+    if (port_reads.size() != count_before + 1)
+      fail($sformatf("watermark probe after the core reset saw %0d port replays", port_reads.size() - count_before));
+    else if (port_reads[count_before] - committed > 8)
+      fail($sformatf("drain waited %0d cycles after the core reset with the watermark at 0",
+                     port_reads[count_before] - committed));
+    wait_drained();
+  endtask
+
+  task automatic test_core_reset_ctrl();
+    int lengths [3] = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES, 200};
+    int offsets [3] = '{20, 36, 150};
+    cycle_limit = 12000;
+    for (int round = 0; round < 6; round++) begin
+      ring_write(0, 32'h0000_1900);
+      wait_quiet_ctrl();
+      idle(round_trip + MARGIN);
+      core_reset_with_frame(lengths[round / 2], offsets[round / 2], node_frame(1, 2'd0, CTRL_RESET));
+      if (round % 2 == 0)
+        probe_coalescing_after_reset();
+      else
+        probe_watermark_after_reset();
+    end
+  endtask
+
+  // one region holds bytes 0 to 3 of the word and the next region bytes 4 to 7, and a full load of the word
+  // replays for the older cause
+  task automatic put_older_pair(bit [39:0] address);
+    put_store(address, random64(), 8'h0f, oldest_slot);
+    put_store(address, random64(), 8'hf0, oldest_slot + 2'd1);
+  endtask
+
+  task automatic older_replays(bit [39:0] address, int count, bit reads);
+    repeat (count) begin
+      set_load(0, address, 8'hff);
+      if (reads && ring_queue.size() == 0)
+        ring_queue.push_back(node_frame(0, 2'd2, $urandom()));
+      tick();
+    end
+  endtask
+
+  task automatic test_ring_reset_snapshot();
+    bit [39:0] address;
+    int        reads_before;
+    int        refreshed;
+    int        value;
+    cycle_limit = 8000;
+    address = line_address(new_line(), 3'd0);
+    put_older_pair(address);
+    older_replays(address, round_trip + 100, 1);
+
+    // ring reset of 18 ring cycles, longer than R, while the count grows by one a cycle
+    ring_reset_request = 18;
+    while (ring_reset_request > 0 || cfg_rst_n !== 1'b1) begin
+      set_load(0, address, 8'hff);
+      tick();
+    end
+    reads_before = ring_results.size();
+    older_replays(address, 3 * round_trip, 1);
+    refreshed = 0;
+    for (int i = reads_before; i < ring_results.size(); i++)
+      if (ring_results[i] != 0)
+        refreshed++;
+    if (ring_results.size() - reads_before < 40 || refreshed < 30)
+      fail($sformatf("%0d reads after the ring reset, %0d of them refreshed", ring_results.size() - reads_before,
+                     refreshed));
+    set_rollback(oldest_slot);
+    tick();
+    idle(2 * round_trip + 20);
+    check_counters_exact();
+
+    // a clear served at G+2 is discarded, with two reads served ahead of it
+    address = line_address(new_line(), 3'd0);
+    put_older_pair(address);
+    older_replays(address, 40, 0);
+    set_rollback(oldest_slot);
+    tick();
+    idle(8);
+    ring_queue.push_back(node_frame(0, 2'd2, $urandom()));
+    ring_queue.push_back(node_frame(0, 2'd2, $urandom()));
+    ring_queue.push_back(node_frame(1, 2'd2, $urandom()));
+    ring_reset(RING_RESET_CYCLES);
+    idle(2 * round_trip + 20);
+    ring_read(2'd2, value);
+    expect_value("REPLAY_OLDER after a clear served as the ring reset began", value, sure_now[int'(CAUSE_OLDER)]);
+  endtask
+
+  task automatic test_core_reset_clear();
+    bit [39:0] address;
+    int        value;
+    cycle_limit = 12000;
+
+    // a clear written in a core reset that lasts more than R past it never acts after the reset
+    address = line_address(new_line(), 3'd0);
+    put_older_pair(address);
+    older_replays(address, round_trip + 100, 0);
+    core_reset_with_frame(488, 50, node_frame(1, 2'd2, $urandom()));
+    address = line_address(new_line(), 3'd0);
+    put_older_pair(address);
+    older_replays(address, 300, 0);
+    idle(2 * round_trip + 20);
+    ring_read(2'd2, value);
+    expect_value("REPLAY_OLDER 2R after 300 replays that followed the core reset", value, 300);
+    set_rollback(oldest_slot);
+    tick();
+    idle(6);
+
+    // clears written in the first ring cycles after F+2
+    for (int offset = 0; offset < 4; offset++) begin
+      core_reset_with_frame(200, 20, node_frame(1, 2'd2, $urandom()));
+      address = line_address(new_line(), 3'd0);
+      put_older_pair(address);
+      older_replays(address, 12, 0);
+      repeat (offset * int'(cfg_period_ns / clk_period_ns))
+        tick();
+      ring_write(2'd2, $urandom());
+      idle(2 * round_trip + 20);
+      ring_read(2'd2, value);
+      expect_value($sformatf("REPLAY_OLDER 2R after a clear written %0d ring cycles after the core reset", offset),
+                   value, 0);
+      set_rollback(oldest_slot);
+      tick();
+      idle(6);
+    end
+  endtask
+
   // constrained random
 
   task automatic test_random();
@@ -2421,6 +2627,17 @@
     return choices[$urandom_range(5)];
   endfunction
 
+  function automatic frame_t node_frame(bit write, bit [1:0] register, bit [31:0] data);
+    frame_t frame;
+    frame.valid = 1;
+    frame.write = write;
+    frame.ack = 0;
+    frame.node = NODE_ID;
+    frame.register = register;
+    frame.data = data;
+    return frame;
+  endfunction
+
   function automatic frame_t counter_read_frame();
     frame_t frame;
     frame.valid = 1;
@@ -2468,6 +2685,9 @@
       "config":   test_config();
       "resets":   test_resets();
       "random":   test_random();
+      "core_reset_ctrl":     test_core_reset_ctrl();
+      "ring_reset_snapshot": test_ring_reset_snapshot();
+      "core_reset_clear":    test_core_reset_clear();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     idle(10);
