// Uniformity verdict: every active lane offset against the leader's.
// The leader offset chosen in stage A is registered in one copy per group of eight lanes, so no copy drives more than
// eight comparators across the lane slices. Stage T compares and registers one match bit per lane, and stage D reduces
// them under the active mask into the verdict.
module verdict_tree
  import cfu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // Stage A
  input  logic                    stage_a_valid,
  input  logic [OFFSET_W-1:0]     leader_offset,

  // Stage T
  input  logic                    stage_t_valid,
  input  logic [LANES*32-1:0]     lane_offset,

  // Stage D
  input  logic [LANES-1:0]        lane_mask,
  output logic                    uniform
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;

  // Leader copies, gated when stage A is empty
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] lane_match_d;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) logic [OFFSET_W-1:0] leader_copy;

    always_ff @(posedge copy_clk) begin
      leader_copy <= leader_offset;
    end

    // Stage T compare
    for (genvar lane = group * GROUP_LANES; lane < (group + 1) * GROUP_LANES; lane++) begin : g_lane
      assign lane_match[lane] = lane_offset[32*lane +: 32] == leader_copy;
    end
  end

  // The offsets and leader copies change only with a load in stage A, so the matches are clocked only when that load
  // reaches stage T
  logic match_clk;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (stage_t_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    lane_match_d <= lane_match;
  end

  // Stage D reduction; an empty mask is never uniform
  logic all_active_match;
  logic any_active;

  assign all_active_match = &(lane_match_d | ~lane_mask);
  assign any_active = |lane_mask;
  assign uniform = all_active_match && any_active;

endmodule
