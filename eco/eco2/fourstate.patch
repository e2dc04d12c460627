--- a/tests/fourstate/gsb_fourstate_tb.sv
+++ b/tests/fourstate/gsb_fourstate_tb.sv
@@ -108,6 +108,159 @@
     end
   end
 
+  // a second block powers up with its ring reset asserted and released after the core reset
+
+  logic         late_rst_n;
+  logic         late_cfg_rst_n;
+  logic         late_st_req_valid = 1'b0;
+  logic [39:0]  late_st_req_addr = '0;
+  logic [63:0]  late_st_req_data = '0;
+  logic [7:0]   late_st_req_be = '0;
+  logic [1:0]   late_st_req_region = '0;
+  logic [1:0]   late_ld_req_valid = '0;
+  logic [79:0]  late_ld_req_addr = '0;
+  logic [15:0]  late_ld_req_tag = '0;
+  logic         late_ret_commit_valid = 1'b0;
+  logic [1:0]   late_ret_commit_region = '0;
+  logic         late_cfg_in_valid = 1'b0;
+  logic [1:0]   late_cfg_in_register = '0;
+
+  logic [7:0]   late_scan_out;
+  logic         late_st_ready;
+  logic         late_st_overflow;
+  logic [1:0]   late_ld_rsp_valid;
+  logic [127:0] late_ld_rsp_data;
+  logic [15:0]  late_ld_rsp_mask;
+  logic [1:0]   late_ld_rsp_replay;
+  logic [15:0]  late_ld_rsp_tag;
+  logic         late_l1w_valid;
+  logic [39:5]  late_l1w_addr;
+  logic [255:0] late_l1w_data;
+  logic [31:0]  late_l1w_be;
+  logic [255:0] late_fill_out_data;
+  logic [39:0]  late_fill_out_ctrl;
+  logic         late_cfg_out_valid;
+  logic         late_cfg_out_write;
+  logic         late_cfg_out_ack;
+  logic [5:0]   late_cfg_out_node;
+  logic [1:0]   late_cfg_out_register;
+  logic [31:0]  late_cfg_out_data;
+
+  integer late_wrong = 0;
+  integer late_checked = 0;
+  logic   late_core_judging = 1'b0;
+  logic   late_ring_judging = 1'b0;
+
+  gsb dut_late (
+    .clk(clk), .rst_n(late_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(late_cfg_rst_n),
+    .scan_en(1'b0), .scan_in(8'd0), .scan_out(late_scan_out),
+    .st_req_valid(late_st_req_valid), .st_req_addr(late_st_req_addr), .st_req_data(late_st_req_data),
+    .st_req_be(late_st_req_be), .st_req_region(late_st_req_region), .st_ready(late_st_ready),
+    .st_overflow(late_st_overflow),
+    .ld0_req_valid(late_ld_req_valid[0]), .ld0_req_addr(late_ld_req_addr[39:0]), .ld0_req_be(8'hff),
+    .ld0_req_tag(late_ld_req_tag[7:0]),
+    .ld0_rsp_valid(late_ld_rsp_valid[0]), .ld0_rsp_data(late_ld_rsp_data[63:0]), .ld0_rsp_mask(late_ld_rsp_mask[7:0]),
+    .ld0_rsp_replay(late_ld_rsp_replay[0]), .ld0_rsp_tag(late_ld_rsp_tag[7:0]),
+    .ld1_req_valid(late_ld_req_valid[1]), .ld1_req_addr(late_ld_req_addr[79:40]), .ld1_req_be(8'hff),
+    .ld1_req_tag(late_ld_req_tag[15:8]),
+    .ld1_rsp_valid(late_ld_rsp_valid[1]), .ld1_rsp_data(late_ld_rsp_data[127:64]), .ld1_rsp_mask(late_ld_rsp_mask[15:8]),
+    .ld1_rsp_replay(late_ld_rsp_replay[1]), .ld1_rsp_tag(late_ld_rsp_tag[15:8]),
+    .ret_commit_valid(late_ret_commit_valid), .ret_commit_region(late_ret_commit_region),
+    .ret_rollback_valid(1'b0), .ret_rollback_region(2'd0),
+    .l1w_valid(late_l1w_valid), .l1w_addr(late_l1w_addr), .l1w_data(late_l1w_data), .l1w_be(late_l1w_be),
+    .l1w_ready(1'b1),
+    .fill_in_data(256'd0), .fill_in_ctrl(40'd0), .fill_out_data(late_fill_out_data), .fill_out_ctrl(late_fill_out_ctrl),
+    .cfg_in_valid(late_cfg_in_valid), .cfg_in_write(1'b0), .cfg_in_ack(1'b0), .cfg_in_node(6'd5),
+    .cfg_in_register(late_cfg_in_register), .cfg_in_data(32'd0),
+    .cfg_out_valid(late_cfg_out_valid), .cfg_out_write(late_cfg_out_write), .cfg_out_ack(late_cfg_out_ack),
+    .cfg_out_node(late_cfg_out_node), .cfg_out_register(late_cfg_out_register), .cfg_out_data(late_cfg_out_data),
+    .cfg_node_id(6'd5)
+  );
+
+  // resets at their minimum length, rst_n from 0.1 ns and cfg_rst_n from 19.6 ns
+  initial begin
+    #0.1 late_rst_n = 1'b0;
+    repeat (64) @(posedge clk);
+    late_rst_n <= 1'b1;
+  end
+
+  initial begin
+    #19.6 late_cfg_rst_n = 1'b0;
+    repeat (4) @(posedge cfg_clk);
+    late_cfg_rst_n <= 1'b1;
+    repeat (3) @(posedge cfg_clk);
+    late_ring_judging = 1'b1;
+  end
+
+  // with no CTRL write on the ring, the core copy keeps the reset values throughout
+  always @(negedge clk) begin
+    if (late_core_judging) begin
+      late_checked = late_checked + 1;
+      if (dut_late.coalesce_enable !== 1'b1 || dut_late.watermark !== 7'd0 ||
+          ^{late_st_ready, late_st_overflow, late_scan_out, late_ld_rsp_valid, late_ld_rsp_replay, late_ld_rsp_mask,
+            late_ld_rsp_tag, late_l1w_valid, late_l1w_be, late_l1w_addr} === 1'bx) begin
+        late_wrong = late_wrong + 1;
+        if (late_wrong <= 10)
+          $display("ring reset after the core reset, at %0.3f ns: core CTRL %b/%h st_ready=%b st_overflow=%b ld %b/%b/%h l1w %b/%h",
+                   $realtime, dut_late.coalesce_enable, dut_late.watermark, late_st_ready, late_st_overflow,
+                   late_ld_rsp_valid, late_ld_rsp_replay, late_ld_rsp_mask, late_l1w_valid, late_l1w_be);
+      end
+    end
+  end
+
+  always @(negedge cfg_clk) begin
+    if (late_ring_judging) begin
+      late_checked = late_checked + 1;
+      if (^{late_cfg_out_valid, late_cfg_out_write, late_cfg_out_ack, late_cfg_out_node, late_cfg_out_register,
+            late_cfg_out_data} === 1'bx) begin
+        late_wrong = late_wrong + 1;
+        if (late_wrong <= 10)
+          $display("ring reset after the core reset, at %0.3f ns: cfg_out %b/%b/%b register %0d data %h",
+                   $realtime, late_cfg_out_valid, late_cfg_out_write, late_cfg_out_ack, late_cfg_out_register,
+                   late_cfg_out_data);
+      end
+    end
+  end
+
+  // traffic from the first cycle with st_ready high, while the ring is still to be reset
+  initial begin
+    do
+      @(posedge clk);
+    while (late_st_ready !== 1'b1);
+    late_core_judging = 1'b1;
+    for (int region = 0; region < 24; region++) begin
+      for (int i = 0; i < 8; i++) begin
+        late_st_req_valid <= 1'b1;
+        late_st_req_addr <= 40'h0000_4000 + 40'(64 * (i % 4));
+        late_st_req_data <= {8{8'(region * 8 + i)}};
+        late_st_req_be <= i[2] ? 8'hf0 : 8'h0f;
+        late_st_req_region <= 2'(region);
+        late_ld_req_valid <= 2'b11;
+        late_ld_req_addr <= {40'h0000_4000 + 40'(64 * ((i + 1) % 4)), 40'h0000_4000 + 40'(64 * (i % 4))};
+        late_ld_req_tag <= late_ld_req_tag + 16'h0101;
+        @(posedge clk);
+        while (late_st_ready !== 1'b1)
+          @(posedge clk);
+      end
+      late_st_req_valid <= 1'b0;
+      late_ld_req_valid <= 2'b00;
+      late_ret_commit_valid <= 1'b1;
+      late_ret_commit_region <= 2'(region);
+      @(posedge clk);
+      late_ret_commit_valid <= 1'b0;
+    end
+  end
+
+  // every register read in turn once the ring is out of reset
+  initial begin
+    wait (late_ring_judging);
+    forever begin
+      @(posedge cfg_clk);
+      late_cfg_in_valid <= 1'b1;
+      late_cfg_in_register <= late_cfg_in_register + 2'd1;
+    end
+  end
+
   task automatic store(input logic [39:0] address, input logic [7:0] enables, input logic [1:0] region);
     st_req_valid <= 1'b1;
     st_req_addr <= address;
@@ -158,12 +311,18 @@
 
     repeat (300) @(posedge clk);
     judging = 1'b0;
-    if (checked == 0)
+    late_core_judging = 1'b0;
+    late_ring_judging = 1'b0;
+    if (checked == 0 || late_checked == 0)
       $display("FOURSTATE FAIL: no cycle was judged");
     else if (unknown != 0)
       $display("FOURSTATE FAIL: %0d of %0d cycles had an unknown control output", unknown, checked);
+    else if (late_wrong != 0)
+      $display("FOURSTATE FAIL: ring reset after the core reset, %0d of %0d cycles had an unknown output or CTRL copy",
+               late_wrong, late_checked);
     else
-      $display("FOURSTATE PASS: %0d cycles, no unknown control output", checked);
+      $display("FOURSTATE PASS: %0d cycles, no unknown control output; %0d cycles with the ring reset after the core reset",
+               checked, late_checked);
     $finish;
   end
 
