module gsb_counter_checker (
  input logic        clk,
  input logic        core_reset,
  input logic        ctrl_req_synced,
  input logic        ctrl_ack,
  input logic        hold_clear,
  input logic [1:0]  replay,
  input logic [31:0] count
);

  // clock edges seen at the global step
  logic past_valid = 1'b0;
  logic clk_last = 1'b0;
  logic clk_edge;

  always @($global_clock) begin
    past_valid <= 1'b1;
    clk_last <= clk;
  end

  assign clk_edge = past_valid && clk && !clk_last;

  // value due at the next edge
  logic        clear;
  logic [1:0]  increment;
  logic        saturate;
  logic [31:0] next_count;

  assign clear = core_reset || (ctrl_req_synced && !ctrl_ack && hold_clear);
  assign increment = {1'b0, replay[0]} + {1'b0, replay[1]};
  assign saturate = count > 32'hffff_ffff - 32'(increment);
  assign next_count = saturate ? 32'hffff_ffff : count + 32'(increment);

  // The start state is left free, since every property holds from any state and
  // saturation would otherwise lie 2^31 edges after a reset.
  always @($global_clock) begin
    if (clk_edge) begin
      if (!$past(clear) && $past(count) != 32'hffff_ffff)
        increment_below_all_ones: assert (count == $past(next_count));
      if (!$past(clear) && $past(count) == 32'hffff_ffff)
        hold_at_all_ones: assert (count == 32'hffff_ffff);
      if ($past(clear))
        clear_to_zero: assert (count == 32'd0);
      if (count == 32'd0 && $past(count) != 32'd0)
        zero_only_by_clear: assert ($past(clear));
      if (count != $past(next_count))
        change_only_by_clear: assert ($past(clear));
    end else if (past_valid) begin
      steady_between_edges: assert (count == $past(count));
    end
  end

endmodule
