module gsb_wait_formal (
  input logic         clk,
  input logic         reset,
  input logic         test_enable,
  input logic         drain_committed,
  input logic [33:0]  drain_line,
  input logic         write_valid,
  input logic [5:0]   write_entry,
  input logic [6:0]   occupancy,
  input logic [6:0]   watermark,
  input logic         pipe1_select_valid,
  input logic [511:0] read_data,
  input logic [63:0]  read_mask,
  input logic         l1w_ready
);

  logic         drain_issue;
  logic [5:0]   drain_index;
  logic [63:0]  drain_onehot;
  logic         release_valid;
  logic [63:0]  release_onehot;
  logic         entry_allocatable;
  logic         l1w_valid;
  logic [39:5]  l1w_addr;
  logic [255:0] l1w_data;
  logic [31:0]  l1w_be;

  gsb_drain #(.LINE_ENTRIES(64)) u_drain (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .drain_committed    (drain_committed),
    .drain_line         (drain_line),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .occupancy          (occupancy),
    .watermark          (watermark),
    .pipe1_select_valid (pipe1_select_valid),
    .read_data          (read_data),
    .read_mask          (read_mask),
    .drain_issue        (drain_issue),
    .drain_index        (drain_index),
    .drain_onehot       (drain_onehot),
    .release_valid      (release_valid),
    .release_onehot     (release_onehot),
    .entry_allocatable  (entry_allocatable),
    .l1w_valid          (l1w_valid),
    .l1w_addr           (l1w_addr),
    .l1w_data           (l1w_data),
    .l1w_be             (l1w_be),
    .l1w_ready          (l1w_ready)
  );

  gsb_wait_checker u_checker (
    .clk                (clk),
    .reset              (reset),
    .readable           (u_drain.readable),
    .drain_issue        (drain_issue),
    .occupancy          (occupancy),
    .watermark          (watermark),
    .pipe1_select_valid (pipe1_select_valid)
  );

endmodule
