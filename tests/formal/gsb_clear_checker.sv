module gsb_clear_checker (
  input logic cfg_clk,
  input logic cfg_reset,
  input logic core_reset,
  input logic load,
  input logic write,
  input logic pending
);

  // clock edges seen at the global step
  logic past_valid = 1'b0;
  logic cfg_clk_last = 1'b0;
  logic cfg_clk_edge;

  always @($global_clock) begin
    past_valid <= 1'b1;
    cfg_clk_last <= cfg_clk;
  end

  assign cfg_clk_edge = past_valid && cfg_clk && !cfg_clk_last;

  // the core's reset as the ring domain sees it
  logic reset_sampled;
  logic reset_synced;

  always @(posedge cfg_clk) begin
    reset_sampled <= core_reset;
    reset_synced <= reset_sampled;
  end

  // age of the clear since its last write
  // The age also counts while nothing is pending, which changes no drop, so it
  // is exact only once a write, a load or a ring reset has been seen.
  logic       tracked = 1'b0;
  logic [1:0] age;
  logic       edge_since_write;
  logic       kept = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_reset || load) begin
      tracked <= 1'b1;
      age <= 2'd0;
      kept <= 1'b0;
    end else if (write) begin
      tracked <= 1'b1;
      age <= 2'd0;
      edge_since_write <= 1'b0;
      kept <= 1'b1;
    end else begin
      if (age != 2'd3)
        age <= age + 2'd1;
      edge_since_write <= 1'b1;
      if (core_reset && edge_since_write)
        kept <= 1'b0;
    end
  end

  // each edge against the step before it
  always @($global_clock) begin
    if (cfg_clk_edge) begin
      if ($past(cfg_reset || load))
        clear_emptied: assert (!pending);
      else if ($past(write))
        clear_written: assert (pending);
      else if (!$past(pending))
        clear_set_by_write: assert (!pending);
      else if ($past(tracked) && $past(reset_synced) && $past(age) == 2'd3)
        clear_dropped: assert (!pending);
      else if ($past(tracked))
        clear_held: assert (pending);
    end
  end

  // A clear is dropped only once the core's reset has been sampled in the ring
  // domain at the second edge after its write or later.
  always @* begin
    if (kept)
      clear_kept: assert (pending);
  end

endmodule
