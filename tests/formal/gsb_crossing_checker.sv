module gsb_crossing_checker (
  input logic        clk,
  input logic        cfg_clk,
  input logic        core_reset,
  input logic        cfg_reset,
  input logic        count_req_synced,
  input logic [95:0] hold_counts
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

  // resets are registers of their own domain and start asserted
  initial assume (core_reset);
  initial assume (cfg_reset);

  always @($global_clock) begin
    if (past_valid && !clk_edge)
      assume (core_reset == $past(core_reset));
    if (past_valid && !cfg_clk_edge)
      assume (cfg_reset == $past(cfg_reset));
  end

  // minimum reset length
  // A reset of the specified length contains, after the first edge of its own
  // clock, three edges of the other clock and then two more of its own, the last
  // of which may release it. Only this order is assumed, because the ratio of the
  // clocks is left free.
  logic       core_started = 1'b0;
  logic [1:0] core_other_edges = 2'd0;
  logic [1:0] core_own_edges = 2'd0;
  logic       cfg_started = 1'b0;
  logic [1:0] cfg_other_edges = 2'd0;
  logic [1:0] cfg_own_edges = 2'd0;

  always @($global_clock) begin
    if (!core_reset) begin
      core_started <= 1'b0;
      core_other_edges <= 2'd0;
      core_own_edges <= 2'd0;
    end else begin
      if (clk_edge && $past(core_reset))
        core_started <= 1'b1;
      if (cfg_clk_edge && core_started && core_other_edges != 2'd3)
        core_other_edges <= core_other_edges + 2'd1;
      if (clk_edge && core_other_edges == 2'd3 && core_own_edges != 2'd2)
        core_own_edges <= core_own_edges + 2'd1;
    end
  end

  always @($global_clock) begin
    if (!cfg_reset) begin
      cfg_started <= 1'b0;
      cfg_other_edges <= 2'd0;
      cfg_own_edges <= 2'd0;
    end else begin
      if (cfg_clk_edge && $past(cfg_reset))
        cfg_started <= 1'b1;
      if (clk_edge && cfg_started && cfg_other_edges != 2'd3)
        cfg_other_edges <= cfg_other_edges + 2'd1;
      if (cfg_clk_edge && cfg_other_edges == 2'd3 && cfg_own_edges != 2'd2)
        cfg_own_edges <= cfg_own_edges + 2'd1;
    end
  end

  always @($global_clock) begin
    if (past_valid && $past(core_reset) && !core_reset)
      assume ($past(core_own_edges) != 2'd0);
    if (past_valid && $past(cfg_reset) && !cfg_reset)
      assume ($past(cfg_own_edges) != 2'd0);
  end

  // held counts stand still while the ring side may capture them
  // The ring reset is excepted, because it clears the acknowledge under a stale
  // synchronized request, and the ring registers then load zero, not the counts.
  always @($global_clock) begin
    if (past_valid && hold_counts != $past(hold_counts) && !$past(cfg_reset))
      assert (!$past(count_req_synced) && !count_req_synced);
  end

endmodule
