// Uniform load pipeline: stages P, A, T and D, then the result flops.
// Stage P reads the predictor and gathers the leader lane's offset. Stage A adds it to the base, addresses the tag
// macro with the set index and forms the full address. Stage T compares tags and lane offsets, and
// stage D reads the quad from the banks and decides whether the load is delivered or diverted to the reissue queue.
// Every stage advances on every clock; the only back-pressure is the registered req_ready.
module uniform_pipe
  import cfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Request port
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [WAVE_W-1:0]        req_wave,
  input  logic [DEST_W-1:0]        req_dest,
  input  logic [PC_HASH_W-1:0]     req_pc_hash,
  input  logic [ADDR_W-1:0]        req_base,
  input  logic [LANES-1:0]         req_mask,
  input  logic [LANES*32-1:0]      req_offset,

  // Port holds
  input  logic                     slot_claim,
  input  logic                     queue_read_claim,
  input  logic                     test_hold,
  input  logic [QUEUE_PTR_W:0]     queue_free,
  input  logic [WAVES-1:0]         wave_pending,
  input  logic [2:0]               engine_waiting,
  input  logic                     engine_streaming,

  // Cache slot in stage A, tag result in stage T
  output logic                     slot_owned,
  output logic [SET_W-1:0]         lookup_set,
  output logic [TAG_W-1:0]         lookup_tag,
  input  logic                     lookup_hit,
  output logic [1:0]               lookup_quad,

  // Miss unit
  output logic [LINE_ADDR_W-1:0]   stage_t_line,
  output logic                     miss_request,
  output logic [LINE_ADDR_W-1:0]   miss_line,

  // Bank data in stage D
  input  logic [LINE_W-1:0]        bank_line,

  // Divert to the reissue queue in stage D
  output logic                     stage_d_valid,
  output logic                     divert_valid,
  output logic [WAVE_W-1:0]        divert_wave,
  output logic [DEST_W-1:0]        divert_dest,
  output logic [PC_HASH_W-1:0]     divert_pc_hash,
  output logic [ADDR_W-1:0]        divert_base,
  output logic [LANES-1:0]         divert_mask,
  output logic                     divert_predicted_uniform,
  output logic [LANES*32-1:0]      divert_offset,

  output logic                     pipe_empty,

  // Scalar results and squashes
  output logic                     sres_valid,
  output logic [WAVE_W-1:0]        sres_wave,
  output logic [DEST_W-1:0]        sres_dest,
  output logic [LANES-1:0]         sres_lanes,
  output logic [1:0]               sres_word,
  output logic [127:0]             sres_data,
  output logic                     squash_valid,
  output logic [WAVE_W-1:0]        squash_wave,
  output logic [DEST_W-1:0]        squash_dest
);

  // Stage valid bits
  logic p_valid;
  logic a_valid;
  logic t_valid;
  logic d_valid;
  logic a_owned;
  logic t_owned;
  logic d_owned;

  logic accept;

  assign accept = req_valid && req_ready;

  // ---------------------------------------------------------------- stage P

  logic                 p_clk;
  logic [WAVE_W-1:0]    p_wave;
  logic [DEST_W-1:0]    p_dest;
  logic [PC_HASH_W-1:0] p_pc_hash;
  logic [ADDR_W-1:0]    p_base;
  logic [LANES-1:0]     p_mask;
  logic [LANES*32-1:0]  p_offset;

  clock_gate u_p_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  // Predictor index, also decoded into a one-hot select
  logic [PRED_ENTRIES-1:0] p_predictor_select;

  always_ff @(posedge p_clk) begin
    p_wave <= req_wave;
    p_dest <= req_dest;
    p_pc_hash <= req_pc_hash;
    p_predictor_select <= PRED_ENTRIES'(1) << req_pc_hash;
    p_base <= req_base;
    p_mask <= req_mask;
    p_offset <= req_offset;
  end

  // Prediction
  logic              predicted_uniform;
  logic [LANE_W-1:0] predicted_leader;
  logic              update_valid;
  logic              verdict_uniform;
  logic              d_mask_empty;
  logic [LANE_W-1:0] d_lowest_lane;
  logic [PC_HASH_W-1:0] d_pc_hash;

  uniform_predictor u_predictor (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_select        (p_predictor_select),
    .read_uniform       (predicted_uniform),
    .read_leader        (predicted_leader),
    .update_valid       (update_valid),
    .update_index       (d_pc_hash),
    .update_uniform     (verdict_uniform),
    .update_mask_empty  (d_mask_empty),
    .update_lowest_lane (d_lowest_lane)
  );

  // Leader: the predicted lane if active, else the lowest active lane. The pick is made here, so stage A starts from
  // one registered offset. The predicted lane's gather is masked by its active bit, so the late predictor read meets
  // the mask before the gather and the pick is a final OR.
  logic [LANES-1:0]    predicted_onehot;
  logic [LANES-1:0]    lowest_onehot;
  logic                predicted_active;
  logic                p_any_active;
  logic [OFFSET_W-1:0] predicted_offset;
  logic [OFFSET_W-1:0] lowest_offset;
  logic [OFFSET_W-1:0] leader_offset;

  assign predicted_onehot = (LANES'(1) << predicted_leader) & p_mask;
  assign predicted_active = |predicted_onehot;
  assign p_any_active = |p_mask;
  assign lowest_onehot = p_mask & (~p_mask + LANES'(1));

  always_comb begin
    predicted_offset = '0;
    lowest_offset = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (predicted_onehot[lane]) begin
        predicted_offset = predicted_offset | p_offset[32*lane +: 32];
      end
      if (lowest_onehot[lane]) begin
        lowest_offset = lowest_offset | p_offset[32*lane +: 32];
      end
    end
  end

  assign leader_offset = predicted_offset | (lowest_offset & {OFFSET_W{!predicted_active}});

  // ---------------------------------------------------------------- stage A

  logic                 a_clk;
  logic [WAVE_W-1:0]    a_wave;
  logic [DEST_W-1:0]    a_dest;
  logic [PC_HASH_W-1:0] a_pc_hash;
  logic [ADDR_W-1:0]    a_base;
  logic [LANES-1:0]     a_mask;
  // Held inverted: the scan flops have only a QN output, so the offsets pass from P to T with no inverter
  logic [LANES*32-1:0]  a_offset_n;
  logic [OFFSET_W-1:0]  a_leader_offset;
  logic                 a_predicted_uniform;

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (p_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_wave <= p_wave;
    a_dest <= p_dest;
    a_pc_hash <= p_pc_hash;
    a_base <= p_base;
    a_mask <= p_mask;
    a_offset_n <= ~p_offset;
    a_leader_offset <= leader_offset;
    a_predicted_uniform <= predicted_uniform;
  end

  // Dword address; the low two bits only carry into it
  logic [ADDR_W-1:2] a_address;

  assign a_address = (ADDR_W-2)'((a_base + ADDR_W'(a_leader_offset)) >> 2);

  assign slot_owned = a_owned;
  assign lookup_set = a_address[11:6];
  assign lookup_tag = a_address[ADDR_W-1:12];

  // ---------------------------------------------------------------- stage T

  logic                 t_clk;
  logic [WAVE_W-1:0]    t_wave;
  logic [DEST_W-1:0]    t_dest;
  logic [PC_HASH_W-1:0] t_pc_hash;
  logic [ADDR_W-1:0]    t_base;
  logic [LANES-1:0]     t_mask;
  logic [LANES*32-1:0]  t_offset;
  logic [ADDR_W-1:2]    t_address;
  logic                 t_predicted_uniform;

  clock_gate u_t_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_wave <= a_wave;
    t_dest <= a_dest;
    t_pc_hash <= a_pc_hash;
    t_base <= a_base;
    t_mask <= a_mask;
    t_offset <= ~a_offset_n;
    t_address <= a_address;
    t_predicted_uniform <= a_predicted_uniform;
  end

  assign stage_t_line = t_address[ADDR_W-1:6];
  assign lookup_quad = t_address[5:4];

  // ---------------------------------------------------------------- stage D

  logic                 d_clk;
  logic [WAVE_W-1:0]    d_wave;
  logic [DEST_W-1:0]    d_dest;
  logic [ADDR_W-1:0]    d_base;
  logic [LANES-1:0]     d_mask;
  logic [LANES*32-1:0]  d_offset;
  logic [ADDR_W-1:2]    d_address;
  logic                 d_predicted_uniform;
  logic                 d_hit;

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_wave <= t_wave;
    d_dest <= t_dest;
    d_pc_hash <= t_pc_hash;
    d_base <= t_base;
    d_mask <= t_mask;
    d_offset <= t_offset;
    d_address <= t_address;
    d_predicted_uniform <= t_predicted_uniform;
  end

  // The hit arrives late in stage T, so it bypasses the gated stage register
  always_ff @(posedge clk) begin
    d_hit <= lookup_hit;
  end

  // Offset compare across stages A to D
  verdict_tree u_verdict (
    .clk           (clk),
    .scan_en       (scan_en),
    .stage_a_valid (a_valid),
    .stage_t_valid (t_valid),
    .leader_offset (a_leader_offset),
    .lane_offset   (t_offset),
    .lane_mask     (d_mask),
    .uniform       (verdict_uniform)
  );

  // Decision
  logic deliver;
  logic divert;

  logic deliverable;

  assign deliverable = d_valid && d_predicted_uniform && verdict_uniform && d_owned && d_hit;
  assign deliver = deliverable && !wave_pending[d_wave];
  assign divert = d_valid && !deliver;

  assign stage_d_valid = d_valid;
  assign divert_valid = divert;
  assign divert_wave = d_wave;
  assign divert_dest = d_dest;
  assign divert_pc_hash = d_pc_hash;
  assign divert_base = d_base;
  assign divert_mask = d_mask;
  assign divert_predicted_uniform = d_predicted_uniform;
  assign divert_offset = d_offset;

  // Predictor update for every load
  always_comb begin
    d_lowest_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (d_mask[lane]) begin
        d_lowest_lane = LANE_W'(lane);
      end
    end
  end

  assign d_mask_empty = !(|d_mask);
  assign update_valid = d_valid;

  // Miss request for the leader's line; a hint for the divergent path, since the load is diverted anyway
  assign miss_request = d_valid && d_owned && !d_hit;
  assign miss_line = d_address[ADDR_W-1:6];

  // Quad select from the two banks read for this load
  logic [127:0] d_quad;

  assign d_quad = bank_line[128*d_address[5:4] +: 128];

  // ---------------------------------------------------------------- results

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (d_owned),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Results are held inverted, so each flop's QN drives its port buffer with no inverter
  logic [WAVE_W-1:0] sres_wave_n;
  logic [DEST_W-1:0] sres_dest_n;
  logic [LANES-1:0]  sres_lanes_n;
  logic [1:0]        sres_word_n;
  logic [127:0]      sres_data_n;

  always_ff @(posedge result_clk) begin
    sres_wave_n <= ~d_wave;
    sres_dest_n <= ~d_dest;
    sres_lanes_n <= ~d_mask;
    sres_word_n <= ~d_address[3:2];
    sres_data_n <= ~d_quad;
  end

  assign sres_wave = ~sres_wave_n;
  assign sres_dest = ~sres_dest_n;
  assign sres_lanes = ~sres_lanes_n;
  assign sres_word = ~sres_word_n;
  assign sres_data = ~sres_data_n;

  logic [WAVE_W-1:0] squash_wave_n;
  logic [DEST_W-1:0] squash_dest_n;

  always_ff @(posedge clk) begin
    squash_wave_n <= ~d_wave;
    squash_dest_n <= ~d_dest;
  end

  assign squash_wave = ~squash_wave_n;
  assign squash_dest = ~squash_dest_n;

  // ---------------------------------------------------------------- control

  // Credit for the reissue queue, counted after the coming edge: every load in P to D, the one on the port now and
  // the next one may all divert. A head read at that edge is left out, which can only hold req_ready low early.
  logic [2:0]           loads_in_flight;
  logic [QUEUE_PTR_W:0] credit_needed;
  logic                 credit_ok;
  logic                 ready_next;

  assign loads_in_flight = 3'(p_valid) + 3'(a_valid) + 3'(t_valid) + 3'(d_valid);
  assign credit_needed = (QUEUE_PTR_W + 1)'(loads_in_flight) + (QUEUE_PTR_W + 1)'(2);

  // The late divert only picks between two early compares
  assign credit_ok = divert ? (queue_free > credit_needed) : (queue_free >= credit_needed);

  // Divergent backlog: while the engine streams, loads are let in only as fast as it takes them, so that they pass
  // through the head registers and not through the queue's single port, which would need a write and a read each.
  // The count covers the loads in P to D that may go to the engine (a load in A to D that owns its cache slot is
  // most likely delivered), the one on the port now, those waiting for the engine and the queue.
  logic [2:0]             engine_bound;
  logic [QUEUE_PTR_W+1:0] divergent_loads;
  logic                   divergent_hold;

  assign engine_bound = 3'(p_valid) + 3'(a_valid && !a_owned) + 3'(t_valid && !t_owned) + 3'(d_valid && !d_owned);
  assign divergent_loads = (QUEUE_PTR_W + 2)'(QUEUE_DEPTH) - (QUEUE_PTR_W + 2)'(queue_free)
                           + (QUEUE_PTR_W + 2)'(engine_waiting) + (QUEUE_PTR_W + 2)'(engine_bound)
                           + (QUEUE_PTR_W + 2)'(1);
  assign divergent_hold = engine_streaming && (divergent_loads >= (QUEUE_PTR_W + 2)'(STREAM_LOADS));

  // Order drain. A hit that is diverted only because an older load of its wave is pending costs the engine a second
  // cache slot, and a wave that issues every clock would keep its count above zero for good. So when a wave has such
  // a load diverted a second time before its count returns to zero, the port is held, while the engine streams,
  // until that wave has nothing pending. A single one of these diverts holds nothing.
  logic              order_divert_seen;
  logic [WAVE_W-1:0] last_d_wave;
  logic [WAVES-1:0]  order_repeat;
  logic              order_trigger;
  logic              order_hold;
  logic [WAVE_W-1:0] order_wave;

  assign order_trigger = order_divert_seen && order_repeat[last_d_wave];

  always_ff @(posedge clk) begin
    last_d_wave <= d_wave;
  end

  // The repeat flags are clocked only after an order divert or while a set flag's wave has nothing pending
  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_divert_seen || (|(order_repeat & ~wave_pending)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      order_repeat <= '0;
    end else begin
      for (int wave = 0; wave < WAVES; wave++) begin
        if (order_divert_seen && (last_d_wave == WAVE_W'(wave))) begin
          order_repeat[wave] <= 1'b1;
        end else if (!wave_pending[wave]) begin
          order_repeat[wave] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge order_clk) begin
    if (order_trigger) begin
      order_wave <= last_d_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_divert_seen <= 1'b0;
      order_hold <= 1'b0;
    end else begin
      order_divert_seen <= deliverable && wave_pending[d_wave];
      if (order_trigger) begin
        order_hold <= 1'b1;
      end else if (!wave_pending[order_wave]) begin
        order_hold <= 1'b0;
      end
    end
  end

  assign ready_next = credit_ok && !slot_claim && !queue_read_claim && !test_hold && !divergent_hold
                      && !(order_hold && engine_streaming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      p_valid <= 1'b0;
      a_valid <= 1'b0;
      t_valid <= 1'b0;
      d_valid <= 1'b0;
      a_owned <= 1'b0;
      t_owned <= 1'b0;
      d_owned <= 1'b0;
      sres_valid <= 1'b0;
      squash_valid <= 1'b0;
    end else begin
      req_ready <= ready_next;
      p_valid <= accept;
      a_valid <= p_valid;
      t_valid <= a_valid;
      d_valid <= t_valid;
      a_owned <= p_valid && predicted_uniform && p_any_active;
      t_owned <= a_owned;
      d_owned <= t_owned;
      sres_valid <= deliver;
      squash_valid <= divert && d_predicted_uniform;
    end
  end

  assign pipe_empty = !p_valid && !a_valid && !t_valid && !d_valid;

endmodule
