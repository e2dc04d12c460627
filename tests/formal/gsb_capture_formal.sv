module gsb_capture_formal (
  input logic        clk,
  input logic        cfg_clk,
  input logic        core_reset,
  input logic        cfg_reset,
  input logic        cfg_coalesce_enable,
  input logic [6:0]  cfg_watermark,
  input logic [2:0]  cfg_counter_clear,
  input logic [1:0]  replay_port,
  input logic [1:0]  replay_older,
  input logic [1:0]  replay_collision
);

  logic [31:0] cfg_count_port;
  logic [31:0] cfg_count_older;
  logic [31:0] cfg_count_collision;
  logic        core_coalesce_enable;
  logic [6:0]  core_watermark;

  gsb_cfg_crossing u_crossing (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .cfg_coalesce_enable  (cfg_coalesce_enable),
    .cfg_watermark        (cfg_watermark),
    .cfg_counter_clear    (cfg_counter_clear),
    .cfg_count_port       (cfg_count_port),
    .cfg_count_older      (cfg_count_older),
    .cfg_count_collision  (cfg_count_collision),
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_coalesce_enable (core_coalesce_enable),
    .core_watermark       (core_watermark),
    .replay_port          (replay_port),
    .replay_older         (replay_older),
    .replay_collision     (replay_collision)
  );

  gsb_capture_checker u_checker (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .core_reset       (core_reset),
    .cfg_reset        (cfg_reset),
    .ctrl_req_synced  (u_crossing.ctrl_req_synced),
    .ctrl_ack         (u_crossing.ctrl_ack),
    .hold_ctrl        ({u_crossing.hold_watermark, u_crossing.hold_coalesce_enable}),
    .hold_clear       (u_crossing.hold_clear),
    .core_ctrl        ({core_watermark, core_coalesce_enable}),
    .core_clear       (u_crossing.core_clear),
    .count_req        (u_crossing.count_req),
    .count_ack_synced (u_crossing.count_ack_synced),
    .count_req_synced (u_crossing.count_req_synced),
    .count_ack        (u_crossing.count_ack),
    .counts           ({u_crossing.count_port, u_crossing.count_older, u_crossing.count_collision}),
    .hold_counts      ({u_crossing.hold_count_port, u_crossing.hold_count_older, u_crossing.hold_count_collision}),
    .ring_counts      ({cfg_count_port, cfg_count_older, cfg_count_collision})
  );

endmodule
