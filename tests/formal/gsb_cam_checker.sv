module gsb_cam_checker (
  input logic       clk,
  input logic       reset,
  input logic [1:0] store_slot,
  input logic       allocate,
  input logic       supersede,
  input logic       commit_now,
  input logic [1:0] commit_slot,
  input logic       drain_issue,
  input logic       drain_head,
  input logic       release_valid,
  input logic       release_head,
  input logic [1:0] state,
  input logic       superseded,
  input logic [1:0] superseder,
  input logic       permanent
);

  localparam logic [1:0] COMMITTED = 2'd2;
  localparam logic [1:0] DRAINING  = 2'd3;

  // clock edges seen at the global step
  logic past_valid = 1'b0;
  logic clk_last = 1'b0;
  logic clk_edge;

  always @($global_clock) begin
    past_valid <= 1'b1;
    clk_last <= clk;
  end

  assign clk_edge = past_valid && clk && !clk_last;

  // reset starts asserted and changes only at a clock edge
  logic reset_seen = 1'b0;

  initial assume (reset);

  always @($global_clock) begin
    if (past_valid && !clk_edge)
      assume (reset == $past(reset));
    if (clk_edge && $past(reset))
      reset_seen <= 1'b1;
  end

  // superseder committed, also at the edge of the supersede
  logic superseder_committed;

  always @(posedge clk) begin
    if (reset || allocate)
      superseder_committed <= 1'b0;
    else if (supersede)
      superseder_committed <= commit_now && commit_slot == store_slot;
    else if (superseded && commit_now && commit_slot == superseder)
      superseder_committed <= 1'b1;
  end

  // flags
  always @($global_clock) begin
    if (reset_seen) begin
      permanent_only_superseded: assert (superseded || !permanent);
      if (superseded)
        permanent_after_commit: assert (permanent == superseder_committed);
    end
    if (clk_edge && $past(reset_seen && !reset && !allocate && superseded && superseder_committed))
      committed_flag_kept: assert (superseded);
  end

  // drain states
  // An edge with an allocation is left out, because the tail never reaches a
  // held entry.
  always @($global_clock) begin
    if (clk_edge && $past(reset_seen && !reset && !allocate)) begin
      if ($past(drain_issue && drain_head && state == COMMITTED))
        issued_draining: assert (state == DRAINING);
      if ($past(state == DRAINING && !(release_valid && release_head)))
        draining_until_release: assert (state == DRAINING);
    end
  end

endmodule
