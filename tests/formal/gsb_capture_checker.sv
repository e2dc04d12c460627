module gsb_capture_checker (
  input logic        clk,
  input logic        cfg_clk,
  input logic        core_reset,
  input logic        cfg_reset,
  input logic        ctrl_req_synced,
  input logic        ctrl_ack,
  input logic [7:0]  hold_ctrl,
  input logic [2:0]  hold_clear,
  input logic [7:0]  core_ctrl,
  input logic [2:0]  core_clear,
  input logic        count_req,
  input logic        count_ack_synced,
  input logic        count_req_synced,
  input logic        count_ack,
  input logic [95:0] counts,
  input logic [95:0] hold_counts,
  input logic [95:0] ring_counts
);

  // clock edges seen at the global step
  logic past_valid = 1'b0;
  logic clk_last = 1'b0;
  logic cfg_clk_last = 1'b0;
  logic clk_edge;
  logic cfg_clk_edge;

  always @($global_clock) begin
    past_valid <= 1'b1;
    clk_last <= clk;
    cfg_clk_last <= cfg_clk;
  end

  assign clk_edge = past_valid && clk && !clk_last;
  assign cfg_clk_edge = past_valid && cfg_clk && !cfg_clk_last;

  // handshake steps
  logic ctrl_first;
  logic count_first;
  logic count_free;

  assign ctrl_first = ctrl_req_synced && !ctrl_ack;
  assign count_first = count_req_synced && !count_ack;
  assign count_free = !core_reset && !count_req && !count_ack_synced;

  // The start state is left free, since each property relates one edge to the
  // step before it and the counts reach their high bits only after 2^25 edges.
  always @($global_clock) begin
    if (clk_edge) begin
      if ($past(core_reset))
        ctrl_reset_values: assert (core_ctrl == 8'h01);
      else if ($past(ctrl_first))
        ctrl_capture: assert (core_ctrl == $past(hold_ctrl));
      else
        ctrl_steady: assert (core_ctrl == $past(core_ctrl));
      if ($past(count_free))
        hold_load: assert (hold_counts == $past(counts));
      else
        hold_steady: assert (hold_counts == $past(hold_counts));
    end
    if (cfg_clk_edge) begin
      if ($past(cfg_reset))
        ring_reset_values: assert (ring_counts == 96'd0);
      else if ($past(count_first))
        ring_capture: assert (ring_counts == $past(hold_counts));
      else
        ring_steady: assert (ring_counts == $past(ring_counts));
    end
  end

  // a clear acts in the capture cycle alone
  always @* begin
    clear_at_capture: assert (core_clear == (ctrl_first ? hold_clear : 3'd0));
  end

endmodule
