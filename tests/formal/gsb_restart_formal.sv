module gsb_restart_formal #(
  parameter string CHECK = "ctrl"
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

  if (CHECK == "ctrl") begin : ctrl_check
    gsb_restart_checker u_checker (
      .receiver_clk   (clk),
      .receiver_reset (core_reset),
      .request_synced (u_crossing.ctrl_req_synced),
      .ack            (u_crossing.ctrl_ack),
      .capture        (u_crossing.ctrl_capture),
      .reset_values   ({core_watermark, core_coalesce_enable} == 8'h01 && u_crossing.core_clear == 3'd0)
    );
  end

  if (CHECK == "count") begin : count_check
    gsb_restart_checker u_checker (
      .receiver_clk   (cfg_clk),
      .receiver_reset (cfg_reset),
      .request_synced (u_crossing.count_req_synced),
      .ack            (u_crossing.count_ack),
      .capture        (u_crossing.count_capture),
      .reset_values   ({cfg_count_port, cfg_count_older, cfg_count_collision} == 96'd0)
    );
  end

  if (CHECK == "clear") begin : clear_check
    for (genvar i = 0; i < 3; i++) begin : clear_bit
      gsb_clear_checker u_checker (
        .cfg_clk    (cfg_clk),
        .cfg_reset  (cfg_reset),
        .core_reset (core_reset),
        .load       (u_crossing.ctrl_load),
        .write      (cfg_counter_clear[i]),
        .pending    (u_crossing.pending_clear[i])
      );
    end
  end

  if (CHECK == "reset_length") begin : reset_length_check
    gsb_reset_length_checker u_ctrl_checker (
      .receiver_clk   (clk),
      .receiver_reset (core_reset),
      .sender_clk     (cfg_clk),
      .sender_reset   (cfg_reset),
      .request_synced (u_crossing.ctrl_req_synced),
      .capture        (u_crossing.ctrl_capture),
      .load           (u_crossing.ctrl_load),
      .held           (96'({u_crossing.hold_clear, u_crossing.hold_watermark, u_crossing.hold_coalesce_enable}))
    );

    gsb_reset_length_checker u_count_checker (
      .receiver_clk   (cfg_clk),
      .receiver_reset (cfg_reset),
      .sender_clk     (clk),
      .sender_reset   (core_reset),
      .request_synced (u_crossing.count_req_synced),
      .capture        (u_crossing.count_capture),
      .load           (u_crossing.count_load),
      .held           ({u_crossing.hold_count_port, u_crossing.hold_count_older, u_crossing.hold_count_collision})
    );
  end

endmodule
