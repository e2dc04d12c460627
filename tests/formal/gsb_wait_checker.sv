module gsb_wait_checker (
  input logic       clk,
  input logic       reset,
  input logic       readable,
  input logic       drain_issue,
  input logic [6:0] occupancy,
  input logic [6:0] watermark,
  input logic       pipe1_select_valid
);

  localparam int WAIT_LIMIT = 16;

  // reset starts asserted
  logic reset_seen = 1'b0;

  initial assume (reset);

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // readable cycles held back since the last issue
  logic [4:0] held_back;

  always @(posedge clk) begin
    if (reset || drain_issue)
      held_back <= 5'd0;
    else if (readable && held_back < 5'(WAIT_LIMIT))
      held_back <= held_back + 5'd1;
  end

  // read slot rule
  always @* begin
    if (reset_seen)
      issue_rule: assert (drain_issue == (!reset && readable &&
        (occupancy >= watermark || !pipe1_select_valid || held_back >= 5'(WAIT_LIMIT))));
  end

endmodule
