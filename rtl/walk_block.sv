// Walk block of the divergent engine: finds the distinct lines of one load, one line per clock in each group of lanes.
// It keeps every lane's compact line number, the carry out of bit 31 and sum bits 31:6, which are the only line bits
// that differ between lanes of one load. Each clock it takes the lowest lane of the current group not yet walked,
// compares its line with every lane of the group and offers that line with the mask of the lanes on it. Lanes of a
// line that must be sent again are put back, or parked until the engine's miss slot is free.
module walk_block
  import cfu_pkg::*;
#(
  parameter int LANES_PER_CLOCK = VLANES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Lines of the load behind the current one, written with the engine's address stage
  input  logic                              stage_write,
  input  logic [LANES*COMPACT_LINE_W-1:0]   stage_line,
  input  logic [ADDR_W-33:0]                stage_base_high,

  // New load
  input  logic                              load,
  input  logic [LANES-1:0]                  load_mask,

  // Line offered this clock, taken when step is high
  output logic                              offer_valid,
  output logic                              offer_empty,
  output logic [LINE_ADDR_W-1:0]            offer_line,
  output logic [LANES_PER_CLOCK-1:0]        offer_mask,
  output logic [LANE_GROUP_W-1:0]           offer_group,
  input  logic                              step,
  output logic                              finishing,

  // Lanes coming back
  input  logic [LANES-1:0]                  return_lanes,
  input  logic                              return_empty,
  input  logic [LANES-1:0]                  park_lanes,
  input  logic                              release_parked
);

  localparam int GROUPS = LANES / LANES_PER_CLOCK;
  localparam int HIGH_W = ADDR_W - 32;

  function automatic logic [LANES-1:0] spread(input logic [LANES_PER_CLOCK-1:0] mask,
                                              input logic [LANE_GROUP_W-1:0] group);
    return LANES'(mask) << (LANES_PER_CLOCK * int'(group));
  endfunction

  function automatic logic [LANE_GROUP_W-1:0] lowest_group(input logic [LANES-1:0] lanes);
    logic [LANE_GROUP_W-1:0] found;
    found = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (|lanes[group*LANES_PER_CLOCK +: LANES_PER_CLOCK]) begin
        found = LANE_GROUP_W'(group);
      end
    end
    return found;
  endfunction

  // Two banks of compact lines and upper address bits. The walk reads one, and the other holds the load behind it
  // as the engine's address stage, written on the same clocks. Taking a load only flips the bank select, which keeps
  // the late walk decision off the 880 line flops.
  logic                            walk_bank;
  logic [LANES*COMPACT_LINE_W-1:0] bank_line [2];
  logic [HIGH_W-1:0]               bank_base_high [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                            bank_clk;
    logic [LANES*COMPACT_LINE_W-1:0] line_bits;
    logic [HIGH_W-1:0]               base_bits;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (stage_write && (walk_bank != 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      line_bits <= stage_line;
      base_bits <= stage_base_high;
    end

    assign bank_line[bank] = line_bits;
    assign bank_base_high[bank] = base_bits;
  end

  logic [COMPACT_LINE_W-1:0] lane_line [LANES];
  logic [HIGH_W-1:0]         base_high;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_line
    assign lane_line[lane] = walk_bank ? bank_line[1][COMPACT_LINE_W*lane +: COMPACT_LINE_W]
                                       : bank_line[0][COMPACT_LINE_W*lane +: COMPACT_LINE_W];
  end

  assign base_high = walk_bank ? bank_base_high[1] : bank_base_high[0];

  // Walk state
  logic [LANES-1:0]        not_walked;
  logic [LANES-1:0]        parked;
  logic                    empty_pending;
  logic [LANE_GROUP_W-1:0] group;

  // Current group
  logic [COMPACT_LINE_W-1:0]  group_line [LANES_PER_CLOCK];
  logic [LANES_PER_CLOCK-1:0] group_open;

  always_comb begin
    for (int lane = 0; lane < LANES_PER_CLOCK; lane++) begin
      group_line[lane] = lane_line[lane];
      for (int index = 1; index < GROUPS; index++) begin
        if (int'(group) == index) begin
          group_line[lane] = lane_line[index*LANES_PER_CLOCK + lane];
        end
      end
    end
  end

  assign group_open = not_walked[LANES_PER_CLOCK*int'(group) +: LANES_PER_CLOCK];

  // Lowest open lane, one-hot, and its line
  logic [LANES_PER_CLOCK-1:0] pick;
  logic [COMPACT_LINE_W-1:0]  picked_line;

  assign pick = group_open & (~group_open + LANES_PER_CLOCK'(1));

  always_comb begin
    picked_line = '0;
    for (int lane = 0; lane < LANES_PER_CLOCK; lane++) begin
      picked_line = picked_line | (group_line[lane] & {COMPACT_LINE_W{pick[lane]}});
    end
  end

  // Every open lane of the group on the picked line
  logic [LANES_PER_CLOCK-1:0] same_line;
  logic [LANES_PER_CLOCK-1:0] match;

  for (genvar lane = 0; lane < LANES_PER_CLOCK; lane++) begin : g_compare
    assign same_line[lane] = group_line[lane] == picked_line;
  end

  assign match = same_line & group_open;

  // Offer; the carry out of bit 31 selects the incremented upper bits
  logic [HIGH_W-1:0] line_high;

  assign line_high = picked_line[COMPACT_LINE_W-1] ? base_high + HIGH_W'(1) : base_high;

  assign offer_valid = (|group_open) || empty_pending;
  assign offer_empty = !(|group_open);
  assign offer_line = {line_high, picked_line[COMPACT_LINE_W-2:0]};
  assign offer_mask = match;
  assign offer_group = group;

  // Next state
  logic [LANES-1:0] walked;
  logic [LANES-1:0] left;
  logic [LANES-1:0] not_walked_next;

  assign walked = step ? spread(match, group) : '0;
  assign left = not_walked & ~walked;

  // Both outcomes are formed before the step is known, since the step waits for the slot grant
  logic done_without_step;
  logic done_with_step;

  assign done_without_step = !(|not_walked) && !empty_pending;
  assign done_with_step = !(|(not_walked & ~spread(match, group)));
  assign finishing = !(|parked) && (done_without_step || (step && done_with_step));

  always_comb begin
    if (load) begin
      not_walked_next = load_mask;
    end else begin
      not_walked_next = left | return_lanes;
      if (release_parked) begin
        not_walked_next = not_walked_next | parked | park_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_bank <= 1'b0;
      not_walked <= '0;
      parked <= '0;
      empty_pending <= 1'b0;
      group <= '0;
    end else begin
      not_walked <= not_walked_next;
      group <= lowest_group(not_walked_next);
      if (load) begin
        walk_bank <= !walk_bank;
        parked <= '0;
        empty_pending <= !(|load_mask);
      end else begin
        parked <= release_parked ? '0 : (parked | park_lanes);
        empty_pending <= (empty_pending && !step) || return_empty;
      end
    end
  end

endmodule
