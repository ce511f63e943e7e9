// Reissue queue: a 64-entry FIFO of diverted loads in eight single-ported macros, and a pending-load count per wave.
// Offset macro k holds lanes 8k to 8k+7 and the four 28-bit macros hold the rest of each entry. A diverted load is
// written at the tail at the edge that ends stage D. The head is read in a clock whose stage D is empty and lands in the
// engine's next-head register, and a claim on the load port makes such a clock when none comes. A diverted load goes
// straight into the next-head register when the queue is empty and the register has room.
module reissue_queue
  import cfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Diverted loads from stage D
  input  logic                     stage_d_valid,
  input  logic                     divert_valid,
  input  logic [WAVE_W-1:0]        divert_wave,
  input  logic [DEST_W-1:0]        divert_dest,
  input  logic [PC_HASH_W-1:0]     divert_pc_hash,
  input  logic [ADDR_W-1:0]        divert_base,
  input  logic [LANES-1:0]         divert_mask,
  input  logic                     divert_predicted_uniform,
  input  logic [LANES*32-1:0]      divert_offset,

  // Credits, wave order and port claims
  output logic [QUEUE_PTR_W:0]     queue_free,
  output logic [WAVES-1:0]         wave_pending,
  output logic                     queue_read_claim,
  output logic                     queue_empty,

  // Engine's next-head register
  input  logic                     head_space,
  input  logic                     head_space_ahead,
  input  logic                     head_streaming,
  output logic                     head_load,
  output logic [WAVE_W-1:0]        head_wave,
  output logic [DEST_W-1:0]        head_dest,
  output logic [ADDR_W-1:0]        head_base,
  output logic [LANES-1:0]         head_mask,
  output logic [LANES*32-1:0]      head_offset,

  // Vector results leaving the engine
  input  logic                     vres_done_valid,
  input  logic [WAVE_W-1:0]        vres_done_wave,
  input  logic                     vres_done_possible,

  // Memory test, offset macros in bits 3:0 and entry macros in bits 7:4
  input  mbist_bus_t               test_bus,
  input  logic [7:0]               test_ce,
  output logic [7:0]               test_fail
);

  localparam int OFFSET_RAMS = 4;
  localparam int OFFSET_RAM_W = 256;
  localparam int ENTRY_RAMS = 4;
  localparam int ENTRY_RAM_W = 28;
  localparam int ENTRY_BITS = ENTRY_RAMS * ENTRY_RAM_W;
  localparam int PENDING_W = 7;
  localparam int NEAR_FULL_FREE = 8;


  // ---------------------------------------------------------------- pointers and port use

  logic [QUEUE_PTR_W-1:0]  head_index;
  logic [QUEUE_PTR_W-1:0]  tail_index;
  logic [QUEUE_PTR_W:0]    count;
  logic                    read_pending;
  logic [QUEUE_PTR_W-1:0]  pending_index;
  logic                    read_accept;
  logic                    read_next;
  logic [QUEUE_PTR_W-1:0]  read_index;
  logic                    read_issue;
  logic                    bypass;
  logic                    want_read;
  logic                    claim_last;

  // Head reads are issued from registered state only, because the macros sit at the ends of the block. An entry that
  // arrives is taken if it is still the head and the next-head register has room; any other arrival is dropped. With
  // room in the head registers the read on its way is sure to be taken, so the next entry is read behind it; without
  // room the head itself is read again in every free clock, so that it lands as soon as the engine takes a load.
  assign read_accept = read_pending && (pending_index == head_index) && head_space;
  assign read_next = read_pending && head_space_ahead;
  assign read_index = read_next ? pending_index + QUEUE_PTR_W'(1) : head_index;

  assign want_read = (read_next ? (count > (QUEUE_PTR_W + 1)'(1)) : (count != '0))
                     && (head_space_ahead || head_streaming);
  assign read_issue = want_read && !stage_d_valid;

  // Near full, the credit rule lets loads in as bursts, so reads are claimed before a burst reaches stage D
  logic nearly_full;

  assign nearly_full = queue_free < (QUEUE_PTR_W + 1)'(NEAR_FULL_FREE);

  // A claim empties stage D five clocks later. While the engine streams, it is made before the head registers have
  // room, and already for a load now diverted past full head registers, so that the next head arrives in time.
  // Claims come at most every other clock.
  logic divert_past_head;

  assign divert_past_head = divert_valid && !head_space_ahead && head_streaming;
  assign queue_read_claim = !claim_last
                            && ((stage_d_valid && (want_read || divert_past_head)) || (want_read && nearly_full));

  // An entry read at the last edge is on the macro outputs now, so nothing may pass it
  assign bypass = divert_valid && (count == '0) && !read_pending && head_space;

  assign queue_empty = (count == '0) && !read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
      queue_free <= (QUEUE_PTR_W + 1)'(QUEUE_DEPTH);
      read_pending <= 1'b0;
      claim_last <= 1'b0;
    end else begin
      if (divert_valid) begin
        tail_index <= tail_index + QUEUE_PTR_W'(1);
      end
      if (read_accept || bypass) begin
        head_index <= head_index + QUEUE_PTR_W'(1);
      end
      count <= count + (QUEUE_PTR_W + 1)'(divert_valid) - (QUEUE_PTR_W + 1)'(read_accept || bypass);
      queue_free <= queue_free - (QUEUE_PTR_W + 1)'(divert_valid) + (QUEUE_PTR_W + 1)'(read_accept || bypass);
      read_pending <= read_issue;
      claim_last <= queue_read_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_index <= read_index;
    end
  end

  // ---------------------------------------------------------------- macros

  // Every diverted load is written, also one that bypasses, because the bypass decision comes too late for the
  // macros; the queue is empty then, so the slot written is free.
  logic                   ram_ce;
  logic [QUEUE_PTR_W-1:0] ram_addr;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic [LANES*32-1:0]    read_offset;

  assign ram_ce = divert_valid || read_issue;
  assign ram_addr = stage_d_valid ? tail_index : read_index;
  assign write_entry = ENTRY_BITS'({divert_predicted_uniform, divert_mask, divert_base, divert_pc_hash, divert_dest,
                                    divert_wave});

  for (genvar ram = 0; ram < OFFSET_RAMS; ram++) begin : g_offset
    sram_64x256 u_offset_ram (
      .clk       (clk),
      .ce        (ram_ce),
      .we        (divert_valid),
      .addr      (ram_addr),
      .wdata     (divert_offset[OFFSET_RAM_W*ram +: OFFSET_RAM_W]),
      .rdata     (read_offset[OFFSET_RAM_W*ram +: OFFSET_RAM_W]),
      .test_bus  (test_bus),
      .test_ce   (test_ce[ram]),
      .test_fail (test_fail[ram])
    );
  end

  for (genvar ram = 0; ram < ENTRY_RAMS; ram++) begin : g_entry
    sram_64x28 u_entry_ram (
      .clk       (clk),
      .ce        (ram_ce),
      .we        (divert_valid),
      .addr      (ram_addr),
      .wdata     (write_entry[ENTRY_RAM_W*ram +: ENTRY_RAM_W]),
      .rdata     (read_entry[ENTRY_RAM_W*ram +: ENTRY_RAM_W]),
      .test_bus  (test_bus),
      .test_ce   (test_ce[OFFSET_RAMS + ram]),
      .test_fail (test_fail[OFFSET_RAMS + ram])
    );
  end

  // ---------------------------------------------------------------- next head

  // The PC hash, the prediction and the nine spare bits are kept in the entry but the engine does not use them
  logic [WAVE_W-1:0] read_wave;
  logic [DEST_W-1:0] read_dest;
  logic [ADDR_W-1:0] read_base;
  logic [LANES-1:0]  read_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-WAVE_W-DEST_W-PC_HASH_W-ADDR_W-LANES-1:0] read_unused;
  logic [PC_HASH_W-1:0] read_pc_hash;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {read_unused, read_mask, read_base, read_pc_hash, read_dest, read_wave} = read_entry;

  assign head_load = bypass || read_accept;
  assign head_wave = read_pending ? read_wave : divert_wave;
  assign head_dest = read_pending ? read_dest : divert_dest;
  assign head_base = read_pending ? read_base : divert_base;
  assign head_mask = read_pending ? read_mask : divert_mask;
  assign head_offset = read_pending ? read_offset : divert_offset;

  // ---------------------------------------------------------------- pending loads per wave

  // Counts are clocked in groups of eight waves, while the load in stage D or a load that the engine may return in
  // this clock is of the group. These terms come from flops, because the divert and the return are decided too late
  // for a clock gate.
  localparam int WAVE_GROUP_W = 3;
  localparam int WAVE_GROUPS = WAVES >> WAVE_GROUP_W;
  localparam int GROUP_INDEX_W = WAVE_W - WAVE_GROUP_W;

  logic [WAVE_GROUPS-1:0] pending_clk;

  for (genvar group = 0; group < WAVE_GROUPS; group++) begin : g_wave_group
    logic count_may_change;

    assign count_may_change = (stage_d_valid && (divert_wave[WAVE_W-1:WAVE_GROUP_W] == GROUP_INDEX_W'(group)))
                              || (vres_done_possible
                                  && (vres_done_wave[WAVE_W-1:WAVE_GROUP_W] == GROUP_INDEX_W'(group)));

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (count_may_change || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[group])
    );
  end

  // A wave's count rises when one of its loads is diverted and falls when the engine returns one
  for (genvar wave = 0; wave < WAVES; wave++) begin : g_wave
    logic                 rise;
    logic                 fall;
    logic [PENDING_W-1:0] pending;
    logic [PENDING_W-1:0] pending_next;
    logic                 any_pending;

    assign rise = divert_valid && (divert_wave == WAVE_W'(wave));
    assign fall = vres_done_valid && (vres_done_wave == WAVE_W'(wave));
    assign pending_next = pending + PENDING_W'(rise) - PENDING_W'(fall);

    always_ff @(posedge pending_clk[wave >> WAVE_GROUP_W]) begin
      if (!rst_n) begin
        pending <= '0;
        any_pending <= 1'b0;
      end else begin
        pending <= pending_next;
        any_pending <= pending_next != '0;
      end
    end

    assign wave_pending[wave] = any_pending;

    pending_without_load : assert property (@(posedge clk) disable iff (!rst_n)
      (fall && !rise) |-> (pending != '0));
  end

  // ---------------------------------------------------------------- checks

  no_write_into_full_queue : assert property (@(posedge clk) disable iff (!rst_n)
    divert_valid |-> (count != (QUEUE_PTR_W + 1)'(QUEUE_DEPTH)));

  divert_only_from_stage_d : assert property (@(posedge clk) disable iff (!rst_n)
    divert_valid |-> stage_d_valid);

  free_entries_match : assert property (@(posedge clk) disable iff (!rst_n)
    (queue_free + count) == (QUEUE_PTR_W + 1)'(QUEUE_DEPTH));

endmodule
