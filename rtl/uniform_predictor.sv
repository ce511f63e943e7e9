// Uniform-load predictor: 256 entries of a two-bit counter and a leader lane.
// The table is read in stage P by the request's PC hash and written in stage D for every load. The index comes decoded
// into a registered one-hot select, so the read is one AND-OR level with no select fan-out to buffer. Each entry has
// its own clock gates, so only the entry being updated is clocked. A read of the entry that is written in the same clock
// returns the old value, because the write lands at the closing edge.
module uniform_predictor
  import cfu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Read in stage P
  input  logic [PRED_ENTRIES-1:0] read_select,
  output logic                    read_uniform,
  output logic [LANE_W-1:0]       read_leader,

  // Update in stage D
  input  logic                    update_valid,
  input  logic [PC_HASH_W-1:0]    update_index,
  input  logic                    update_uniform,
  input  logic                    update_mask_empty,
  input  logic [LANE_W-1:0]       update_lowest_lane
);

  logic [1:0]        counter [PRED_ENTRIES];
  logic [LANE_W-1:0] leader [PRED_ENTRIES];

  // Read port; only the counter's high bit is needed, since a counter of 2 or 3 predicts uniform
  logic [LANE_W:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < PRED_ENTRIES; entry++) begin
      if (read_select[entry]) begin
        read_entry = read_entry | {counter[entry][1], leader[entry]};
      end
    end
  end

  assign read_uniform = read_entry[LANE_W];
  assign read_leader = read_entry[LANE_W-1:0];

  // Saturating counter step
  logic [1:0] current_counter;
  logic [1:0] next_counter;

  assign current_counter = counter[update_index];

  always_comb begin
    next_counter = current_counter;
    if (update_uniform) begin
      if (current_counter != 2'd3) begin
        next_counter = current_counter + 2'd1;
      end
    end else begin
      if (current_counter != 2'd0) begin
        next_counter = current_counter - 2'd1;
      end
    end
  end

  // Every entry's gates hang below one that opens for an update and in reset
  logic table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (update_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Entries, with a clock gate for the counter and one for the leader. A load with no active lane keeps the leader,
  // so its gate takes that condition and the leader flops need no hold multiplexer.
  for (genvar entry = 0; entry < PRED_ENTRIES; entry++) begin : g_entry
    logic write_entry;
    logic entry_clock_enable;
    logic leader_clock_enable;
    logic entry_clk;
    logic leader_clk;

    assign write_entry = update_valid && (update_index == PC_HASH_W'(entry));
    assign entry_clock_enable = write_entry || !rst_n;
    assign leader_clock_enable = (write_entry && !update_mask_empty) || !rst_n;

    clock_gate u_entry_gate (
      .clk         (table_clk),
      .enable      (entry_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    clock_gate u_leader_gate (
      .clk         (table_clk),
      .enable      (leader_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (leader_clk)
    );

    logic [1:0]        entry_counter;
    logic [LANE_W-1:0] entry_leader;

    // Reset to weakly uniform with lane 0 as leader
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_counter <= 2'd2;
      end else begin
        entry_counter <= next_counter;
      end
    end

    always_ff @(posedge leader_clk) begin
      if (!rst_n) begin
        entry_leader <= '0;
      end else begin
        entry_leader <= update_lowest_lane;
      end
    end

    assign counter[entry] = entry_counter;
    assign leader[entry] = entry_leader;
  end

endmodule
