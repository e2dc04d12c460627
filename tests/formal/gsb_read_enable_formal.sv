module gsb_read_enable_formal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,

  input  logic         st_req_valid,
  input  logic [39:0]  st_req_addr,
  input  logic [63:0]  st_req_data,
  input  logic [7:0]   st_req_be,
  input  logic [1:0]   st_req_region,

  input  logic         ld0_req_valid,
  input  logic [39:0]  ld0_req_addr,
  input  logic [7:0]   ld0_req_be,
  input  logic [7:0]   ld0_req_tag,

  input  logic         ld1_req_valid,
  input  logic [39:0]  ld1_req_addr,
  input  logic [7:0]   ld1_req_be,
  input  logic [7:0]   ld1_req_tag,

  input  logic         ret_commit_valid,
  input  logic [1:0]   ret_commit_region,
  input  logic         ret_rollback_valid,
  input  logic [1:0]   ret_rollback_region,

  input  logic         l1w_ready,

  input  logic [255:0] fill_in_data,
  input  logic [39:0]  fill_in_ctrl,

  input  logic         cfg_in_valid,
  input  logic         cfg_in_write,
  input  logic         cfg_in_ack,
  input  logic [5:0]   cfg_in_node,
  input  logic [1:0]   cfg_in_register,
  input  logic [31:0]  cfg_in_data,
  input  logic [5:0]   cfg_node_id
);

  logic [7:0]   scan_out;
  logic         st_ready;
  logic         st_overflow;
  logic         ld0_rsp_valid;
  logic [63:0]  ld0_rsp_data;
  logic [7:0]   ld0_rsp_mask;
  logic         ld0_rsp_replay;
  logic [7:0]   ld0_rsp_tag;
  logic         ld1_rsp_valid;
  logic [63:0]  ld1_rsp_data;
  logic [7:0]   ld1_rsp_mask;
  logic         ld1_rsp_replay;
  logic [7:0]   ld1_rsp_tag;
  logic         l1w_valid;
  logic [39:5]  l1w_addr;
  logic [255:0] l1w_data;
  logic [31:0]  l1w_be;
  logic [255:0] fill_out_data;
  logic [39:0]  fill_out_ctrl;
  logic         cfg_out_valid;
  logic         cfg_out_write;
  logic         cfg_out_ack;
  logic [5:0]   cfg_out_node;
  logic [1:0]   cfg_out_register;
  logic [31:0]  cfg_out_data;
  logic [8:0]   copy0_read_enable;
  logic [8:0]   copy1_read_enable;

  gsb u_gsb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .st_req_valid        (st_req_valid),
    .st_req_addr         (st_req_addr),
    .st_req_data         (st_req_data),
    .st_req_be           (st_req_be),
    .st_req_region       (st_req_region),
    .st_ready            (st_ready),
    .st_overflow         (st_overflow),
    .ld0_req_valid       (ld0_req_valid),
    .ld0_req_addr        (ld0_req_addr),
    .ld0_req_be          (ld0_req_be),
    .ld0_req_tag         (ld0_req_tag),
    .ld0_rsp_valid       (ld0_rsp_valid),
    .ld0_rsp_data        (ld0_rsp_data),
    .ld0_rsp_mask        (ld0_rsp_mask),
    .ld0_rsp_replay      (ld0_rsp_replay),
    .ld0_rsp_tag         (ld0_rsp_tag),
    .ld1_req_valid       (ld1_req_valid),
    .ld1_req_addr        (ld1_req_addr),
    .ld1_req_be          (ld1_req_be),
    .ld1_req_tag         (ld1_req_tag),
    .ld1_rsp_valid       (ld1_rsp_valid),
    .ld1_rsp_data        (ld1_rsp_data),
    .ld1_rsp_mask        (ld1_rsp_mask),
    .ld1_rsp_replay      (ld1_rsp_replay),
    .ld1_rsp_tag         (ld1_rsp_tag),
    .ret_commit_valid    (ret_commit_valid),
    .ret_commit_region   (ret_commit_region),
    .ret_rollback_valid  (ret_rollback_valid),
    .ret_rollback_region (ret_rollback_region),
    .l1w_valid           (l1w_valid),
    .l1w_addr            (l1w_addr),
    .l1w_data            (l1w_data),
    .l1w_be              (l1w_be),
    .l1w_ready           (l1w_ready),
    .fill_in_data        (fill_in_data),
    .fill_in_ctrl        (fill_in_ctrl),
    .fill_out_data       (fill_out_data),
    .fill_out_ctrl       (fill_out_ctrl),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_write        (cfg_in_write),
    .cfg_in_ack          (cfg_in_ack),
    .cfg_in_node         (cfg_in_node),
    .cfg_in_register     (cfg_in_register),
    .cfg_in_data         (cfg_in_data),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_write       (cfg_out_write),
    .cfg_out_ack         (cfg_out_ack),
    .cfg_out_node        (cfg_out_node),
    .cfg_out_register    (cfg_out_register),
    .cfg_out_data        (cfg_out_data),
    .cfg_node_id         (cfg_node_id)
  );

  // read enables at the macro pins, mask macro first
  assign copy0_read_enable = {
    u_gsb.u_array0.u_mask.u_macro.ren_in,
    u_gsb.u_array0.u_word7.u_macro.ren_in,
    u_gsb.u_array0.u_word6.u_macro.ren_in,
    u_gsb.u_array0.u_word5.u_macro.ren_in,
    u_gsb.u_array0.u_word4.u_macro.ren_in,
    u_gsb.u_array0.u_word3.u_macro.ren_in,
    u_gsb.u_array0.u_word2.u_macro.ren_in,
    u_gsb.u_array0.u_word1.u_macro.ren_in,
    u_gsb.u_array0.u_word0.u_macro.ren_in
  };

  assign copy1_read_enable = {
    u_gsb.u_array1.u_mask.u_macro.ren_in,
    u_gsb.u_array1.u_word7.u_macro.ren_in,
    u_gsb.u_array1.u_word6.u_macro.ren_in,
    u_gsb.u_array1.u_word5.u_macro.ren_in,
    u_gsb.u_array1.u_word4.u_macro.ren_in,
    u_gsb.u_array1.u_word3.u_macro.ren_in,
    u_gsb.u_array1.u_word2.u_macro.ren_in,
    u_gsb.u_array1.u_word1.u_macro.ren_in,
    u_gsb.u_array1.u_word0.u_macro.ren_in
  };

  gsb_read_enable_checker u_checker (
    .clk               (clk),
    .reset             (u_gsb.core_reset),
    .load0_valid       (ld0_req_valid),
    .load0_word        (ld0_req_addr[5:3]),
    .load0_hit         (|u_gsb.search0_young),
    .load1_valid       (ld1_req_valid),
    .load1_word        (ld1_req_addr[5:3]),
    .load1_hit         (|u_gsb.search1_young),
    .drain_issue       (u_gsb.drain_issue),
    .copy0_read_enable (copy0_read_enable),
    .copy1_read_enable (copy1_read_enable)
  );

endmodule
