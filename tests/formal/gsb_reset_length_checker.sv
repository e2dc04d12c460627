module gsb_reset_length_checker (
  input logic        receiver_clk,
  input logic        receiver_reset,
  input logic        sender_clk,
  input logic        sender_reset,
  input logic        request_synced,
  input logic        capture,
  input logic        load,
  input logic [95:0] held
);

  // clock edges seen at the global step
  logic past_valid = 1'b0;
  logic receiver_last = 1'b0;
  logic sender_last = 1'b0;
  logic receiver_edge;
  logic sender_edge;

  always @($global_clock) begin
    past_valid <= 1'b1;
    receiver_last <= receiver_clk;
    sender_last <= sender_clk;
  end

  assign receiver_edge = past_valid && receiver_clk && !receiver_last;
  assign sender_edge = past_valid && sender_clk && !sender_last;

  // the reset is a register of its own domain
  always @($global_clock) begin
    if (past_valid && !receiver_edge)
      assume (receiver_reset == $past(receiver_reset));
  end

  // minimum reset length
  // A reset of the specified length contains, after the first edge of its own
  // clock, three edges of the other clock and then two more of its own, the last
  // of which may release it. Only this order is assumed, because the ratio of the
  // clocks is left free.
  logic       started = 1'b0;
  logic [1:0] sender_edges = 2'd0;
  logic [1:0] own_edges = 2'd0;

  always @($global_clock) begin
    if (!receiver_reset) begin
      started <= 1'b0;
      sender_edges <= 2'd0;
      own_edges <= 2'd0;
    end else begin
      if (receiver_edge && $past(receiver_reset))
        started <= 1'b1;
      if (sender_edge && started && sender_edges != 2'd3)
        sender_edges <= sender_edges + 2'd1;
      if (receiver_edge && sender_edges == 2'd3 && own_edges != 2'd2)
        own_edges <= own_edges + 2'd1;
    end
  end

  always @($global_clock) begin
    if (past_valid && $past(receiver_reset) && !receiver_reset)
      assume ($past(own_edges) != 2'd0);
  end

  // load made since the last reset edge of either side
  // A load in the step of a reset edge counts as made before it.
  logic loaded_after_reset = 1'b1;
  logic loaded_after_sender_reset = 1'b1;

  always @($global_clock) begin
    if (receiver_edge && $past(receiver_reset))
      loaded_after_reset <= 1'b0;
    else if (sender_edge && $past(load) && !$past(receiver_reset))
      loaded_after_reset <= 1'b1;
    if (sender_edge && $past(sender_reset))
      loaded_after_sender_reset <= 1'b0;
    else if (sender_edge && $past(load))
      loaded_after_sender_reset <= 1'b1;
  end

  always @($global_clock) begin
    if (receiver_edge && $past(capture) && !$past(receiver_reset)) begin
      capture_loaded_after_reset: assert (loaded_after_reset);
      if (!$past(sender_reset))
        capture_loaded_after_sender_reset: assert (loaded_after_sender_reset);
    end
  end

  // captures of each load
  // The synchronizers start in a free state, in which the handshake can see
  // requests and acknowledges that neither side raised, so loads are tracked
  // only after the end of a reset of either side, which brings both into step.
  logic in_step = 1'b0;
  logic tracking = 1'b0;
  logic captured;

  always @($global_clock) begin
    if (past_valid && (($past(receiver_reset) && !receiver_reset) || ($past(sender_reset) && !sender_reset)))
      in_step <= 1'b1;
    if (sender_edge && $past(load)) begin
      tracking <= in_step;
      captured <= 1'b0;
    end else if (receiver_edge && $past(capture) && !$past(receiver_reset)) begin
      captured <= 1'b1;
    end
  end

  always @($global_clock) begin
    if (receiver_edge && $past(capture) && !$past(receiver_reset) && tracking)
      capture_once: assert (!captured);
  end

  // held data stand still while the receiver may capture them, in a reset too
  always @($global_clock) begin
    if (past_valid && in_step && held != $past(held))
      held_while_requested: assert (!$past(request_synced) && !request_synced);
  end

endmodule
