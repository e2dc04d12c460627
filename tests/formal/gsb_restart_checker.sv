module gsb_restart_checker (
  input logic receiver_clk,
  input logic receiver_reset,
  input logic request_synced,
  input logic ack,
  input logic capture,
  input logic reset_values
);

  // request seen low since the last reset edge
  logic after_reset = 1'b0;
  logic seen_low;

  always @(posedge receiver_clk) begin
    if (receiver_reset) begin
      after_reset <= 1'b1;
      seen_low <= 1'b0;
    end else if (!request_synced) begin
      seen_low <= 1'b1;
    end
  end

  always @* begin
    if (after_reset && !seen_low) begin
      ack_until_low: assert (ack);
      reset_values_until_low: assert (reset_values);
      if (!receiver_reset)
        no_capture_until_low: assert (!capture);
    end
  end

endmodule
