module gsb_counter_formal #(
  parameter int COUNTER = 0
) (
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
  logic [95:0] counts;
  logic [5:0]  replays;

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

  // counter under check, in the order of the clear bits
  assign counts = {u_crossing.count_collision, u_crossing.count_older, u_crossing.count_port};
  assign replays = {replay_collision, replay_older, replay_port};

  gsb_counter_checker u_checker (
    .clk             (clk),
    .core_reset      (core_reset),
    .ctrl_req_synced (u_crossing.ctrl_req_synced),
    .ctrl_ack        (u_crossing.ctrl_ack),
    .hold_clear      (u_crossing.hold_clear[COUNTER]),
    .replay          (replays[COUNTER*2 +: 2]),
    .count           (counts[COUNTER*32 +: 32])
  );

endmodule
