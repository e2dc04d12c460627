module gsb_cam_formal (
  input logic        clk,
  input logic        reset,
  input logic        test_enable,
  input logic [33:0] store_line,
  input logic [1:0]  store_slot,
  input logic [63:0] allocate,
  input logic [63:0] supersede,
  input logic [33:0] search0_line,
  input logic [33:0] search1_line,
  input logic        commit_now,
  input logic [1:0]  commit_slot,
  input logic        rollback_now,
  input logic [3:0]  rollback_set,
  input logic        drain_issue,
  input logic [63:0] drain_onehot,
  input logic        release_valid,
  input logic [63:0] release_onehot
);

  logic [63:0]  store_hit;
  logic [63:0]  store_candidate;
  logic [63:0]  search0_young;
  logic         search0_older;
  logic [63:0]  search1_young;
  logic         search1_older;
  logic         drain_committed;
  logic [33:0]  drain_line;
  logic         all_open;

  gsb_line_cam #(.LINE_ENTRIES(64)) u_cam (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .store_line      (store_line),
    .store_slot      (store_slot),
    .store_hit       (store_hit),
    .store_candidate (store_candidate),
    .allocate        (allocate),
    .supersede       (supersede),
    .search0_line    (search0_line),
    .search0_young   (search0_young),
    .search0_older   (search0_older),
    .search1_line    (search1_line),
    .search1_young   (search1_young),
    .search1_older   (search1_older),
    .commit_now      (commit_now),
    .commit_slot     (commit_slot),
    .rollback_now    (rollback_now),
    .rollback_set    (rollback_set),
    .drain_issue     (drain_issue),
    .drain_onehot    (drain_onehot),
    .drain_committed (drain_committed),
    .drain_line      (drain_line),
    .release_valid   (release_valid),
    .release_onehot  (release_onehot),
    .all_open        (all_open)
  );

  // one checker per entry
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    gsb_cam_checker u_checker (
      .clk           (clk),
      .reset         (reset),
      .store_slot    (store_slot),
      .allocate      (allocate[entry]),
      .supersede     (supersede[entry]),
      .commit_now    (commit_now),
      .commit_slot   (commit_slot),
      .drain_issue   (drain_issue),
      .drain_head    (drain_onehot[entry]),
      .release_valid (release_valid),
      .release_head  (release_onehot[entry]),
      .state         (u_cam.state[entry]),
      .superseded    (u_cam.superseded[entry]),
      .superseder    (u_cam.superseder[entry]),
      .permanent     (u_cam.permanent[entry])
    );
  end

endmodule
