module gsb_replay_checker (
  input logic clk,
  input logic reset,
  input logic req_valid,
  input logic drain_issue,
  input logic replay_port,
  input logic replay_older,
  input logic replay_collision,
  input logic rsp_valid,
  input logic rsp_replay
);

  // reset starts asserted
  logic reset_seen = 1'b0;

  initial assume (reset);

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // A load presented in cycle c is in its select stage in cycle c+2, and its
  // count is due in cycle c+5, one cycle ahead of its response.
  logic [1:0] load_stage;
  logic [2:0] port_stage;
  logic       counted;
  logic       counted_last;

  assign counted = replay_port || replay_older || replay_collision;

  always @(posedge clk) begin
    if (reset) begin
      load_stage <= 2'd0;
      port_stage <= 3'd0;
      counted_last <= 1'b0;
    end else begin
      load_stage <= {load_stage[0], req_valid};
      port_stage <= {port_stage[1:0], load_stage[1] && drain_issue};
      counted_last <= counted;
    end
  end

  // each replayed load counts once, and for the port only after a drain read
  always @* begin
    if (reset_seen) begin
      one_cause: assert (32'(replay_port) + 32'(replay_older) + 32'(replay_collision) <= 32'd1);
      counted_once: assert ((rsp_valid && rsp_replay) == counted_last);
      port_after_drain_read: assert (replay_port == port_stage[2]);
    end
  end

endmodule
