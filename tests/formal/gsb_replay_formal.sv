module gsb_replay_formal (
  input logic         clk,
  input logic         reset,
  input logic         test_enable,
  input logic [1:0]   req_valid,
  input logic [79:0]  req_addr,
  input logic [15:0]  req_be,
  input logic [15:0]  req_tag,
  input logic [127:0] search_young,
  input logic [1:0]   search_older,
  input logic         write_valid,
  input logic [5:0]   write_entry,
  input logic [2:0]   write_word,
  input logic         drain_issue,
  input logic [5:0]   drain_index,
  input logic [511:0] read0_data,
  input logic [63:0]  read0_mask,
  input logic [511:0] read1_data,
  input logic [63:0]  read1_mask
);

  logic [67:0]  search_line;
  logic [1:0]   select_valid;
  logic [15:0]  read_word_enable;
  logic [1:0]   read_mask_enable;
  logic [11:0]  read_address;
  logic [1:0]   rsp_valid;
  logic [127:0] rsp_data;
  logic [15:0]  rsp_mask;
  logic [1:0]   rsp_replay;
  logic [15:0]  rsp_tag;
  logic [1:0]   replay_port;
  logic [1:0]   replay_older;
  logic [1:0]   replay_collision;

  // pipe 0 has no drain, as in the block
  gsb_load_pipe #(.LINE_ENTRIES(64), .DRAIN_PORT(0)) u_pipe0 (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .req_valid        (req_valid[0]),
    .req_addr         (req_addr[39:0]),
    .req_be           (req_be[7:0]),
    .req_tag          (req_tag[7:0]),
    .search_line      (search_line[33:0]),
    .search_young     (search_young[63:0]),
    .search_older     (search_older[0]),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_word       (write_word),
    .drain_issue      (1'b0),
    .drain_index      (6'd0),
    .select_valid     (select_valid[0]),
    .read_word_enable (read_word_enable[7:0]),
    .read_mask_enable (read_mask_enable[0]),
    .read_address     (read_address[5:0]),
    .read_data        (read0_data),
    .read_mask        (read0_mask),
    .rsp_valid        (rsp_valid[0]),
    .rsp_data         (rsp_data[63:0]),
    .rsp_mask         (rsp_mask[7:0]),
    .rsp_replay       (rsp_replay[0]),
    .rsp_tag          (rsp_tag[7:0]),
    .replay_port      (replay_port[0]),
    .replay_older     (replay_older[0]),
    .replay_collision (replay_collision[0])
  );

  gsb_load_pipe #(.LINE_ENTRIES(64), .DRAIN_PORT(1)) u_pipe1 (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .req_valid        (req_valid[1]),
    .req_addr         (req_addr[79:40]),
    .req_be           (req_be[15:8]),
    .req_tag          (req_tag[15:8]),
    .search_line      (search_line[67:34]),
    .search_young     (search_young[127:64]),
    .search_older     (search_older[1]),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_word       (write_word),
    .drain_issue      (drain_issue),
    .drain_index      (drain_index),
    .select_valid     (select_valid[1]),
    .read_word_enable (read_word_enable[15:8]),
    .read_mask_enable (read_mask_enable[1]),
    .read_address     (read_address[11:6]),
    .read_data        (read1_data),
    .read_mask        (read1_mask),
    .rsp_valid        (rsp_valid[1]),
    .rsp_data         (rsp_data[127:64]),
    .rsp_mask         (rsp_mask[15:8]),
    .rsp_replay       (rsp_replay[1]),
    .rsp_tag          (rsp_tag[15:8]),
    .replay_port      (replay_port[1]),
    .replay_older     (replay_older[1]),
    .replay_collision (replay_collision[1])
  );

  gsb_replay_checker u_checker0 (
    .clk              (clk),
    .reset            (reset),
    .req_valid        (req_valid[0]),
    .drain_issue      (1'b0),
    .replay_port      (replay_port[0]),
    .replay_older     (replay_older[0]),
    .replay_collision (replay_collision[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_replay       (rsp_replay[0])
  );

  gsb_replay_checker u_checker1 (
    .clk              (clk),
    .reset            (reset),
    .req_valid        (req_valid[1]),
    .drain_issue      (drain_issue),
    .replay_port      (replay_port[1]),
    .replay_older     (replay_older[1]),
    .replay_collision (replay_collision[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_replay       (rsp_replay[1])
  );

endmodule
