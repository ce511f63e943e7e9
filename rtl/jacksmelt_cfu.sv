// Scalar constant-fetch unit with wave-uniform load speculation
module jacksmelt_cfu
  import cfu_pkg::*;
(
  // Clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // Loads from the issue stage
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [WAVE_W-1:0]        req_wave,
  input  logic [DEST_W-1:0]        req_dest,
  input  logic [PC_HASH_W-1:0]     req_pc_hash,
  input  logic [ADDR_W-1:0]        req_base,
  input  logic [LANES-1:0]         req_mask,
  input  logic [LANES*32-1:0]      req_offset,

  // Scalar results
  output logic                     sres_valid,
  output logic [WAVE_W-1:0]        sres_wave,
  output logic [DEST_W-1:0]        sres_dest,
  output logic [LANES-1:0]         sres_lanes,
  output logic [1:0]               sres_word,
  output logic [127:0]             sres_data,

  // Vector results
  output logic                     vres_valid,
  output logic [WAVE_W-1:0]        vres_wave,
  output logic [DEST_W-1:0]        vres_dest,
  output logic [LANES-1:0]         vres_lanes,
  output logic [LANES*32-1:0]      vres_data,

  // Squashes to the issue stage
  output logic                     squash_valid,
  output logic [WAVE_W-1:0]        squash_wave,
  output logic [DEST_W-1:0]        squash_dest,

  // Miss requests and line fills
  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [MISS_ID_W-1:0]     miss_id,
  output logic [LINE_ADDR_W-1:0]   miss_addr,
  input  logic                     fill_valid,
  input  logic [MISS_ID_W-1:0]     fill_id,
  input  logic [LINE_W-1:0]        fill_data,

  // AHB-Lite register port
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,

  // Scan, stitched after placement
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------- reset

  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // ---------------------------------------------------------------- nets between units

  // Port holds
  logic                    pipe_req_ready;
  logic                    slot_claim;
  logic                    queue_read_claim;
  logic                    test_hold;
  logic [QUEUE_PTR_W:0]    queue_free;
  logic [WAVES-1:0]        wave_pending;
  logic [2:0]              head_waiting;
  logic                    head_streaming;

  // Cache slots
  logic                    slot_owned;
  logic [SET_W-1:0]        lookup_set;
  logic [TAG_W-1:0]        lookup_tag;
  logic                    lookup_hit;
  logic [1:0]              lookup_quad;
  logic                    engine_slot_request;
  logic [LINE_ADDR_W-1:0]  engine_slot_line;
  logic                    engine_slot_grant;
  logic                    engine_tag_valid;
  logic                    engine_tag_hit;
  logic                    engine_line_valid;
  logic                    fill_slot_request;
  logic                    fill_slot_grant;
  logic                    fill_read;
  logic                    fill_write;
  logic [SET_W-1:0]        fill_set;
  logic [TAG_W-1:0]        fill_tag;
  logic                    fill_present;
  logic [LINE_W-1:0]       fill_line;
  logic                    bank_read_quad;
  logic                    bank_read_line;
  logic                    bank_write;
  logic [SET_W-1:0]        bank_set;
  logic [WAY_W-1:0]        bank_way;
  logic [LINE_W-1:0]       bank_line;

  // Misses
  logic [LINE_ADDR_W-1:0]  stage_t_line;
  logic                    pipe_miss_request;
  logic [LINE_ADDR_W-1:0]  pipe_miss_line;
  logic                    engine_miss_request;
  logic [LINE_ADDR_W-1:0]  engine_miss_line;
  logic                    engine_miss_accept;
  logic                    engine_miss_refused;
  logic                    handover_valid;
  logic [LINE_W-1:0]       handover_line;
  logic [LINE_ADDR_W-1:0]  handover_line_addr;
  logic                    handover_taken;
  logic                    miss_valid_reg;

  // Diverted loads
  logic                    stage_d_valid;
  logic                    divert_valid;
  logic [WAVE_W-1:0]       divert_wave;
  logic [DEST_W-1:0]       divert_dest;
  logic [PC_HASH_W-1:0]    divert_pc_hash;
  logic [ADDR_W-1:0]       divert_base;
  logic [LANES-1:0]        divert_mask;
  logic                    divert_predicted_uniform;
  logic [LANES*32-1:0]     divert_offset;

  // Drain state for the memory test
  logic                    pipe_empty;
  logic                    queue_empty;
  logic                    engine_idle;
  logic                    miss_idle;
  logic                    core_empty;

  // Memory test
  mbist_bus_t              test_bus;
  logic [MACROS-1:0]       test_ce;
  logic [MACROS-1:0]       test_fail;
  logic                    clear_valid;

  // ---------------------------------------------------------------- uniform pipeline

  uniform_pipe u_pipe (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .req_valid                (req_valid),
    .req_ready                (pipe_req_ready),
    .req_wave                 (req_wave),
    .req_dest                 (req_dest),
    .req_pc_hash              (req_pc_hash),
    .req_base                 (req_base),
    .req_mask                 (req_mask),
    .req_offset               (req_offset),
    .slot_claim               (slot_claim),
    .queue_read_claim         (queue_read_claim),
    .test_hold                (test_hold),
    .queue_free               (queue_free),
    .wave_pending             (wave_pending),
    .engine_waiting           (head_waiting),
    .engine_streaming         (head_streaming),
    .slot_owned               (slot_owned),
    .lookup_set               (lookup_set),
    .lookup_tag               (lookup_tag),
    .lookup_hit               (lookup_hit),
    .lookup_quad              (lookup_quad),
    .stage_t_line             (stage_t_line),
    .miss_request             (pipe_miss_request),
    .miss_line                (pipe_miss_line),
    .bank_line                (bank_line),
    .stage_d_valid            (stage_d_valid),
    .divert_valid             (divert_valid),
    .divert_wave              (divert_wave),
    .divert_dest              (divert_dest),
    .divert_pc_hash           (divert_pc_hash),
    .divert_base              (divert_base),
    .divert_mask              (divert_mask),
    .divert_predicted_uniform (divert_predicted_uniform),
    .divert_offset            (divert_offset),
    .pipe_empty               (pipe_empty),
    .sres_valid               (sres_valid),
    .sres_wave                (sres_wave),
    .sres_dest                (sres_dest),
    .sres_lanes               (sres_lanes),
    .sres_word                (sres_word),
    .sres_data                (sres_data),
    .squash_valid             (squash_valid),
    .squash_wave              (squash_wave),
    .squash_dest              (squash_dest)
  );

  // The port flops reset synchronously, so the raw reset closes both handshakes from the moment it falls
  assign req_ready = pipe_req_ready && rst_n;
  assign miss_valid = miss_valid_reg && rst_n;

  // ---------------------------------------------------------------- cache

  slot_arbiter u_slots (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pipe_owned     (slot_owned),
    .engine_request (engine_slot_request),
    .fill_request   (fill_slot_request),
    .engine_grant   (engine_slot_grant),
    .fill_grant     (fill_slot_grant),
    .slot_claim     (slot_claim)
  );

  tag_array u_tags (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pipe_lookup       (slot_owned),
    .pipe_set          (lookup_set),
    .pipe_tag          (lookup_tag),
    .engine_lookup     (engine_slot_grant),
    .engine_set        (engine_slot_line[SET_W-1:0]),
    .engine_tag        (engine_slot_line[LINE_ADDR_W-1:SET_W]),
    .fill_read         (fill_read),
    .fill_write        (fill_write),
    .fill_set          (fill_set),
    .fill_tag          (fill_tag),
    .pipe_hit          (lookup_hit),
    .engine_tag_valid  (engine_tag_valid),
    .engine_tag_hit    (engine_tag_hit),
    .fill_present      (fill_present),
    .bank_read_quad    (bank_read_quad),
    .bank_read_line    (bank_read_line),
    .bank_write        (bank_write),
    .bank_set          (bank_set),
    .bank_way          (bank_way),
    .engine_line_valid (engine_line_valid),
    .clear_valid       (clear_valid),
    .test_bus          (test_bus),
    .test_ce           (test_ce[MACRO_TAG]),
    .test_fail         (test_fail[MACRO_TAG])
  );

  data_array u_data (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .read_quad  (bank_read_quad),
    .quad       (lookup_quad),
    .read_line  (bank_read_line),
    .write_line (bank_write),
    .set        (bank_set),
    .way        (bank_way),
    .write_data (fill_line),
    .bank_line  (bank_line),
    .test_bus   (test_bus),
    .test_ce    (test_ce[MACRO_BANK0 +: BANKS]),
    .test_fail  (test_fail[MACRO_BANK0 +: BANKS])
  );

  miss_unit u_miss (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pipe_t_line         (stage_t_line),
    .pipe_miss_request   (pipe_miss_request),
    .pipe_miss_line      (pipe_miss_line),
    .engine_miss_request (engine_miss_request),
    .engine_miss_line    (engine_miss_line),
    .engine_miss_accept  (engine_miss_accept),
    .engine_miss_refused (engine_miss_refused),
    .handover_valid      (handover_valid),
    .handover_line       (handover_line),
    .handover_line_addr  (handover_line_addr),
    .handover_taken      (handover_taken),
    .miss_valid          (miss_valid_reg),
    .miss_ready          (miss_ready),
    .miss_id             (miss_id),
    .miss_addr           (miss_addr),
    .fill_valid          (fill_valid),
    .fill_id             (fill_id),
    .fill_data           (fill_data),
    .fill_slot_request   (fill_slot_request),
    .fill_slot_grant     (fill_slot_grant),
    .fill_read           (fill_read),
    .fill_write          (fill_write),
    .fill_set            (fill_set),
    .fill_tag            (fill_tag),
    .fill_present        (fill_present),
    .fill_line           (fill_line),
    .miss_idle           (miss_idle)
  );

  // ---------------------------------------------------------------- divergent path

  // Engine's next head and its finished loads
  logic                    head_space;
  logic                    head_space_ahead;
  logic                    head_load;
  logic [WAVE_W-1:0]       head_wave;
  logic [DEST_W-1:0]       head_dest;
  logic [ADDR_W-1:0]       head_base;
  logic [LANES-1:0]        head_mask;
  logic [LANES*32-1:0]     head_offset;
  logic                    vres_done_valid;
  logic [WAVE_W-1:0]       vres_done_wave;
  logic                    vres_done_possible;

  reissue_queue u_queue (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .stage_d_valid            (stage_d_valid),
    .divert_valid             (divert_valid),
    .divert_wave              (divert_wave),
    .divert_dest              (divert_dest),
    .divert_pc_hash           (divert_pc_hash),
    .divert_base              (divert_base),
    .divert_mask              (divert_mask),
    .divert_predicted_uniform (divert_predicted_uniform),
    .divert_offset            (divert_offset),
    .queue_free               (queue_free),
    .wave_pending             (wave_pending),
    .queue_read_claim         (queue_read_claim),
    .queue_empty              (queue_empty),
    .head_space               (head_space),
    .head_space_ahead         (head_space_ahead),
    .head_streaming           (head_streaming),
    .head_load                (head_load),
    .head_wave                (head_wave),
    .head_dest                (head_dest),
    .head_base                (head_base),
    .head_mask                (head_mask),
    .head_offset              (head_offset),
    .vres_done_valid          (vres_done_valid),
    .vres_done_wave           (vres_done_wave),
    .vres_done_possible       (vres_done_possible),
    .test_bus                 (test_bus),
    .test_ce                  (test_ce[MACRO_OFFSET0 +: 8]),
    .test_fail                (test_fail[MACRO_OFFSET0 +: 8])
  );

  divergent_engine u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_load           (head_load),
    .head_wave           (head_wave),
    .head_dest           (head_dest),
    .head_base           (head_base),
    .head_mask           (head_mask),
    .head_offset         (head_offset),
    .head_space          (head_space),
    .head_space_ahead    (head_space_ahead),
    .head_streaming      (head_streaming),
    .head_waiting        (head_waiting),
    .engine_slot_request (engine_slot_request),
    .engine_slot_line    (engine_slot_line),
    .engine_slot_grant   (engine_slot_grant),
    .engine_tag_valid    (engine_tag_valid),
    .engine_tag_hit      (engine_tag_hit),
    .engine_line_valid   (engine_line_valid),
    .bank_line           (bank_line),
    .engine_miss_request (engine_miss_request),
    .engine_miss_line    (engine_miss_line),
    .engine_miss_accept  (engine_miss_accept),
    .engine_miss_refused (engine_miss_refused),
    .handover_valid      (handover_valid),
    .handover_line       (handover_line),
    .handover_line_addr  (handover_line_addr),
    .handover_taken      (handover_taken),
    .vres_valid          (vres_valid),
    .vres_wave           (vres_wave),
    .vres_dest           (vres_dest),
    .vres_lanes          (vres_lanes),
    .vres_data           (vres_data),
    .vres_done_valid     (vres_done_valid),
    .vres_done_wave      (vres_done_wave),
    .vres_done_possible  (vres_done_possible),
    .engine_idle         (engine_idle)
  );

  // ---------------------------------------------------------------- memory test and register port

  assign core_empty = pipe_empty && queue_empty && engine_idle && miss_idle;

  // The run request is synchronized inside the sequencer and done inside the register port; the fail map is held
  // stable while done is high, so it crosses as qualified data
  logic              run_request;
  logic              test_done;
  logic [MACROS-1:0] fail_map;

  mbist_sequencer u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run_request      (run_request),
    .core_empty       (core_empty),
    .test_hold        (test_hold),
    .test_bus         (test_bus),
    .test_ce          (test_ce),
    .test_fail        (test_fail),
    .clear_valid      (clear_valid),
    .done             (test_done),
    .fail_map         (fail_map)
  );

  ahb_regs u_regs (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .run_request (run_request),
    .done        (test_done),
    .fail_map    (fail_map)
  );

  // ---------------------------------------------------------------- scan

  // Chains are stitched after placement, which connects scan_in and replaces this tie
  assign scan_out = '0;

endmodule
