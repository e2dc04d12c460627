module gsb_read_enable_checker (
  input logic       clk,
  input logic       reset,
  input logic       load0_valid,
  input logic [2:0] load0_word,
  input logic       load0_hit,
  input logic       load1_valid,
  input logic [2:0] load1_word,
  input logic       load1_hit,
  input logic       drain_issue,
  input logic [8:0] copy0_read_enable,
  input logic [8:0] copy1_read_enable
);

  logic       reset_seen = 1'b0;
  logic       load0_search;
  logic [2:0] load0_search_word;
  logic       load0_read;
  logic [2:0] load0_read_word;
  logic       load1_search;
  logic [2:0] load1_search_word;
  logic       load1_read;
  logic [2:0] load1_read_word;
  logic [8:0] copy0_used;
  logic [8:0] copy1_used;

  // the pipes hold no valid load once a reset edge has passed
  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // a load is searched in the cycle after its request and reads in the next
  // one, and only when the cam answered with a hit
  always @(posedge clk) begin
    load0_search <= !reset && load0_valid;
    load0_search_word <= load0_word;
    load0_read <= !reset && load0_search && load0_hit;
    load0_read_word <= load0_search_word;
    load1_search <= !reset && load1_valid;
    load1_search_word <= load1_word;
    load1_read <= !reset && load1_search && load1_hit;
    load1_read_word <= load1_search_word;
  end

  // words 0 to 7 and the mask macro at bit 8, the drain reads the whole line of copy 1
  assign copy0_used = load0_read ? {1'b1, 8'(1 << load0_read_word)} : 9'd0;
  assign copy1_used = (load1_read ? {1'b1, 8'(1 << load1_read_word)} : 9'd0) | (drain_issue ? 9'h1ff : 9'd0);

  // a macro is read only for a load or the drain that uses its word
  always @* begin
    if (reset_seen) begin
      assert ((copy0_read_enable & ~copy0_used) == 9'd0);
      assert ((copy1_read_enable & ~copy1_used) == 9'd0);
    end
  end

endmodule
