// Divergent engine: serves the loads of the reissue queue one distinct line at a time.
// Each load's lane addresses are formed and registered, and the walk block sends one line per clock through the send
// register into a free cache slot. Hits come back two clocks later through the crossbar into the collection register,
// which drives vres_data, and a missing line is fetched through the miss unit and written at the hand-over. Up to four
// loads are in flight, so the next walk starts right after the last line of the one before; when a line misses, the
// younger lines behind it are sent again, so the collection register only ever takes the oldest load.
module divergent_engine
  import cfu_pkg::*;
#(
  parameter int LANES_PER_CLOCK = VLANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Next head from the reissue queue
  input  logic                     head_load,
  input  logic [WAVE_W-1:0]        head_wave,
  input  logic [DEST_W-1:0]        head_dest,
  input  logic [ADDR_W-1:0]        head_base,
  input  logic [LANES-1:0]         head_mask,
  input  logic [LANES*32-1:0]      head_offset,
  output logic                     head_space,
  output logic                     head_space_ahead,
  output logic                     head_streaming,
  output logic [2:0]               head_waiting,

  // Cache slots
  output logic                     engine_slot_request,
  output logic [LINE_ADDR_W-1:0]   engine_slot_line,
  input  logic                     engine_slot_grant,
  input  logic                     engine_tag_valid,
  input  logic                     engine_tag_hit,
  input  logic                     engine_line_valid,
  input  logic [LINE_W-1:0]        bank_line,

  // Miss unit
  output logic                     engine_miss_request,
  output logic [LINE_ADDR_W-1:0]   engine_miss_line,
  input  logic                     engine_miss_accept,
  input  logic                     engine_miss_refused,
  input  logic                     handover_valid,
  input  logic [LINE_W-1:0]        handover_line,
  input  logic [LINE_ADDR_W-1:0]   handover_line_addr,
  output logic                     handover_taken,

  // Vector results
  output logic                     vres_valid,
  output logic [WAVE_W-1:0]        vres_wave,
  output logic [DEST_W-1:0]        vres_dest,
  output logic [LANES-1:0]         vres_lanes,
  output logic [LANES*32-1:0]      vres_data,
  output logic                     vres_done_valid,
  output logic [WAVE_W-1:0]        vres_done_wave,
  output logic                     vres_done_possible,

  output logic                     engine_idle
);

  localparam int HIGH_W = ADDR_W - 32;
  localparam int RETRY_ENTRIES = 2;

  function automatic logic [LANES-1:0] spread(input logic [LANES_PER_CLOCK-1:0] mask,
                                              input logic [LANE_GROUP_W-1:0] group);
    return LANES'(mask) << (LANES_PER_CLOCK * int'(group));
  endfunction

  // ---------------------------------------------------------------- next head

  logic                 next_valid;
  logic                 next_take;
  logic                 next_clk;
  logic [WAVE_W-1:0]    next_wave;
  logic [DEST_W-1:0]    next_dest;
  logic [ADDR_W-1:0]    next_base;
  logic [LANES-1:0]     next_mask;
  logic [LANES*32-1:0]  next_offset;

  // Head buffer: loads that arrive while the next head is held wait here in arrival order, so that a stream of
  // diverted loads rides over a multi-line load without a write and a read of the queue
  logic [HEAD_BUFFER_PTR_W:0]   buffer_count;
  logic [HEAD_BUFFER_PTR_W-1:0] buffer_read;
  logic [HEAD_BUFFER_PTR_W-1:0] buffer_write;
  logic                         buffer_empty;
  logic                         next_free;
  logic                         next_refill;
  logic                         head_to_next;
  logic                         head_to_buffer;

  logic [WAVE_W-1:0]    buffer_wave [HEAD_BUFFER];
  logic [DEST_W-1:0]    buffer_dest [HEAD_BUFFER];
  logic [ADDR_W-1:0]    buffer_base [HEAD_BUFFER];
  logic [LANES-1:0]     buffer_mask [HEAD_BUFFER];
  logic [LANES*32-1:0]  buffer_offset [HEAD_BUFFER];

  assign buffer_empty = buffer_count == '0;
  assign next_free = !next_valid || next_take;
  assign next_refill = next_free && !buffer_empty;
  assign head_to_next = head_load && next_free && buffer_empty;
  assign head_to_buffer = head_load && !head_to_next;

  for (genvar entry = 0; entry < HEAD_BUFFER; entry++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (head_to_buffer && (buffer_write == HEAD_BUFFER_PTR_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // Each entry's registers are declared here rather than as array words, since an array whose words are
    // written on different gated clocks is read as a memory by some tools.
    logic [WAVE_W-1:0]   wave;
    logic [DEST_W-1:0]   dest;
    logic [ADDR_W-1:0]   base;
    logic [LANES-1:0]    mask;
    logic [LANES*32-1:0] offset;

    always_ff @(posedge buffer_clk) begin
      wave <= head_wave;
      dest <= head_dest;
      base <= head_base;
      mask <= head_mask;
      offset <= head_offset;
    end

    assign buffer_wave[entry] = wave;
    assign buffer_dest[entry] = dest;
    assign buffer_base[entry] = base;
    assign buffer_mask[entry] = mask;
    assign buffer_offset[entry] = offset;
  end

  // The next head takes the oldest buffered load, or the arriving one when the buffer is empty; the choice comes
  // from flops, so the queue's read data only meets one more select
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_refill || head_to_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (buffer_empty) begin
      next_wave <= head_wave;
      next_dest <= head_dest;
      next_base <= head_base;
      next_mask <= head_mask;
      next_offset <= head_offset;
    end else begin
      next_wave <= buffer_wave[buffer_read];
      next_dest <= buffer_dest[buffer_read];
      next_base <= buffer_base[buffer_read];
      next_mask <= buffer_mask[buffer_read];
      next_offset <= buffer_offset[buffer_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
    end else begin
      buffer_count <= buffer_count + (HEAD_BUFFER_PTR_W + 1)'(head_to_buffer) - (HEAD_BUFFER_PTR_W + 1)'(next_refill);
      if (next_refill) begin
        buffer_read <= buffer_read + HEAD_BUFFER_PTR_W'(1);
      end
      if (head_to_buffer) begin
        buffer_write <= buffer_write + HEAD_BUFFER_PTR_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------- lane addresses

  // The full sum is formed, then bits 1:0 are dropped; the carry out of bit 31 goes with the line
  logic [LANES*COMPACT_LINE_W-1:0] sum_line;
  logic [LANES*DWORD_W-1:0]        sum_dword;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_address
    logic [32:2] sum;

    assign sum = 31'((33'(next_base[31:0]) + 33'(next_offset[32*lane +: 32])) >> 2);
    assign sum_line[COMPACT_LINE_W*lane +: COMPACT_LINE_W] = sum[32:6];
    assign sum_dword[DWORD_W*lane +: DWORD_W] = sum[5:2];
  end

  // The lines and upper base bits of the address stage are kept in the walk block's idle bank
  logic                            address_valid;
  logic                            address_clk;
  logic [LANES*DWORD_W-1:0]        address_dword;
  logic [WAVE_W-1:0]               address_wave;
  logic [DEST_W-1:0]               address_dest;
  logic [LANES-1:0]                address_mask;

  logic address_load;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_dword <= sum_dword;
    address_wave <= next_wave;
    address_dest <= next_dest;
    address_mask <= next_mask;
  end

  // When the address stage is empty the walk block loads straight from the adders, a clock earlier
  logic [LANES*DWORD_W-1:0]        load_dword;
  logic [WAVE_W-1:0]               load_wave;
  logic [DEST_W-1:0]               load_dest;
  logic [LANES-1:0]                load_mask;

  assign load_dword = address_valid ? address_dword : sum_dword;
  assign load_wave = address_valid ? address_wave : next_wave;
  assign load_dest = address_valid ? address_dest : next_dest;
  assign load_mask = address_valid ? address_mask : next_mask;

  // ---------------------------------------------------------------- load contexts

  // A context holds what the result needs; contexts are taken in walk order and freed in the same order. The free
  // tail entry is written whenever a load waits, without waiting for the late walk decision, because nothing reads it
  // until the walk block takes that load.
  logic context_write;
  logic context_room;

  logic [WAVE_W-1:0]        context_wave [ENGINE_CONTEXTS];
  logic [DEST_W-1:0]        context_dest [ENGINE_CONTEXTS];
  logic [LANES-1:0]         context_mask [ENGINE_CONTEXTS];
  logic [LANES*DWORD_W-1:0] context_dword [ENGINE_CONTEXTS];
  logic [CONTEXT_W-1:0]     head_context;
  logic [CONTEXT_W-1:0]     tail_context;
  logic [CONTEXT_W:0]       context_count;
  logic                     walk_take;

  for (genvar index = 0; index < ENGINE_CONTEXTS; index++) begin : g_context
    logic                     context_clk;
    logic [WAVE_W-1:0]        wave;
    logic [DEST_W-1:0]        dest;
    logic [LANES-1:0]         mask;
    logic [LANES*DWORD_W-1:0] dword;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_write && (tail_context == CONTEXT_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      wave <= load_wave;
      dest <= load_dest;
      mask <= load_mask;
      dword <= load_dword;
    end

    assign context_wave[index] = wave;
    assign context_dest[index] = dest;
    assign context_mask[index] = mask;
    assign context_dword[index] = dword;
  end

  // Age of a context behind the oldest one
  function automatic logic [CONTEXT_W-1:0] age(input logic [CONTEXT_W-1:0] index,
                                               input logic [CONTEXT_W-1:0] oldest);
    return index - oldest;
  endfunction

  // ---------------------------------------------------------------- line stages

  // Send register, then the tag cycle (t) and the data cycle (d) of the slot
  logic                       send_valid;
  logic                       send_empty;
  logic [CONTEXT_W-1:0]       send_context;
  logic [LANE_GROUP_W-1:0]    send_group;
  logic [LINE_ADDR_W-1:0]     send_line;
  logic [LANES_PER_CLOCK-1:0] send_mask;

  logic                       t_valid;
  logic                       t_empty;
  logic [CONTEXT_W-1:0]       t_context;
  logic [LANE_GROUP_W-1:0]    t_group;
  logic [LINE_ADDR_W-1:0]     t_line;
  logic [LANES_PER_CLOCK-1:0] t_mask;

  logic                       d_valid;
  logic                       d_empty;
  logic                       d_hit;
  logic [CONTEXT_W-1:0]       d_context;
  logic [LANE_GROUP_W-1:0]    d_group;
  logic [LINE_ADDR_W-1:0]     d_line;
  logic [LANES_PER_CLOCK-1:0] d_mask;

  // Walk block state
  logic                 walk_valid;
  logic [CONTEXT_W-1:0] walk_context;

  // Miss register: the one line the engine fetches or waits for
  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_REQUEST,
    MISS_WAIT
  } miss_state_t;

  miss_state_t                miss_state;
  logic [CONTEXT_W-1:0]       miss_context;
  logic [LANE_GROUP_W-1:0]    miss_group;
  logic [LINE_ADDR_W-1:0]     miss_line;
  logic [LANES_PER_CLOCK-1:0] miss_mask;

  // Retry entries: lines of loads that have left the walk block and must be sent again
  logic [RETRY_ENTRIES-1:0]   retry_valid;
  logic                       retry_empty [RETRY_ENTRIES];
  logic [CONTEXT_W-1:0]       retry_context [RETRY_ENTRIES];
  logic [LANE_GROUP_W-1:0]    retry_group [RETRY_ENTRIES];
  logic [LINE_ADDR_W-1:0]     retry_line [RETRY_ENTRIES];
  logic [LANES_PER_CLOCK-1:0] retry_mask [RETRY_ENTRIES];

  // ---------------------------------------------------------------- misses and hand-over

  logic hit_write;
  logic miss_event;
  logic miss_idle;
  logic handover_take;

  assign hit_write = d_valid && !d_empty && d_hit;
  assign miss_event = d_valid && !d_empty && !d_hit;
  assign miss_idle = miss_state == MISS_IDLE;

  // The hand-over shares the crossbar with the bank line, so it waits for a clock without a hit
  assign handover_take = (miss_state == MISS_WAIT) && handover_valid && (context_count != '0)
                         && (miss_context == head_context) && !hit_write;
  assign handover_taken = handover_take;

  // Where the lanes of a missing line go
  logic miss_take;
  logic miss_park;
  logic miss_retry;

  assign miss_take = miss_event && miss_idle;
  assign miss_park = miss_event && !miss_take && walk_valid && (d_context == walk_context);
  assign miss_retry = miss_event && !miss_take && !miss_park;

  // Lines of younger loads behind a miss are dropped and sent again later
  logic kill_t;
  logic kill_send;
  logic kill_t_to_walk;
  logic kill_send_to_walk;

  assign kill_t = miss_event && t_valid && (t_context != d_context);
  assign kill_send = miss_event && send_valid && (send_context != d_context);
  assign kill_t_to_walk = kill_t && walk_valid && (t_context == walk_context);
  assign kill_send_to_walk = kill_send && walk_valid && (send_context == walk_context);

  logic [LANES-1:0] return_lanes;
  logic             return_empty;
  logic [LANES-1:0] park_lanes;

  assign return_lanes = (kill_t_to_walk ? spread(t_mask, t_group) : '0)
                        | (kill_send_to_walk ? spread(send_mask, send_group) : '0);
  assign return_empty = (kill_t_to_walk && t_empty) || (kill_send_to_walk && send_empty);
  assign park_lanes = miss_park ? spread(d_mask, d_group) : '0;

  // ---------------------------------------------------------------- walk block

  logic                       offer_valid;
  logic                       offer_empty;
  logic [LINE_ADDR_W-1:0]     offer_line;
  logic [LANES_PER_CLOCK-1:0] offer_mask;
  logic [LANE_GROUP_W-1:0]    offer_group;
  logic                       walk_step;
  logic                       walk_finishing;

  walk_block #(
    .LANES_PER_CLOCK (LANES_PER_CLOCK)
  ) u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stage_write     (address_load),
    .stage_line      (sum_line),
    .stage_base_high (next_base[ADDR_W-1:32]),
    .load            (walk_take),
    .load_mask       (load_mask),
    .offer_valid     (offer_valid),
    .offer_empty     (offer_empty),
    .offer_line      (offer_line),
    .offer_mask      (offer_mask),
    .offer_group     (offer_group),
    .step            (walk_step),
    .finishing       (walk_finishing),
    .return_lanes    (return_lanes),
    .return_empty    (return_empty),
    .park_lanes      (park_lanes),
    .release_parked  (handover_take)
  );

  // ---------------------------------------------------------------- issue

  logic retry_any;
  logic retry_pick;
  logic retry_ready;
  logic walk_allowed;
  logic send_consumed;
  logic send_space;
  logic issue_retry;

  assign retry_any = |retry_valid;

  // The older of two retry entries goes first
  assign retry_pick = retry_valid[0] && retry_valid[1]
                      ? (age(retry_context[1], head_context) < age(retry_context[0], head_context))
                      : retry_valid[1];

  // A load's lines go out only when no older load has lanes left to fetch
  assign retry_ready = retry_any && miss_idle && !miss_event;
  assign walk_allowed = walk_valid && !retry_any && !(miss_event && (d_context != walk_context))
                        && (miss_idle || (miss_context == walk_context));

  // Clock gate terms without the slot grant: a walk step may issue, or a hand-over may release parked lanes
  logic step_possible;
  logic handover_ready;

  assign step_possible = walk_allowed && offer_valid;
  assign handover_ready = (miss_state == MISS_WAIT) && handover_valid;

  assign send_consumed = send_valid && (send_empty || (engine_slot_request && engine_slot_grant));
  assign send_space = !send_valid || send_consumed || kill_send;

  // The slot grant comes late, so a retry waits for an empty send register instead of a consumed one
  assign issue_retry = retry_ready && !send_valid;
  assign walk_step = walk_allowed && send_space && offer_valid;

  // The walk block takes the next load as soon as it can no longer need the current one's lines
  logic walk_free;
  logic context_free;
  logic head_complete;

  assign walk_free = !walk_valid || (walk_finishing && !retry_any && miss_idle && !miss_event);
  assign context_room = context_count != (CONTEXT_W + 1)'(ENGINE_CONTEXTS);
  assign context_free = context_room || head_complete;
  assign context_write = (address_valid || next_valid) && context_free;
  assign walk_take = (address_valid || next_valid) && walk_free && context_free;

  // The next head moves on only into an empty address stage, decided from flops; when the walk block takes it
  // straight from the adders in the same clock, the address stage copy is simply not marked valid
  assign next_take = next_valid && !address_valid;
  assign address_load = next_take;

  // Room for one more load at the coming edge: the buffer has a free entry, or the next head moves on and frees one
  assign head_space = (buffer_count != (HEAD_BUFFER_PTR_W + 1)'(HEAD_BUFFER)) || next_take;
  assign head_space_ahead = head_space;
  assign head_waiting = 3'(next_valid) + 3'(address_valid) + 3'(buffer_count);

  // No miss or retry holds the walk back, so the head registers will drain within a few clocks
  assign head_streaming = miss_idle && !retry_any;

  // ---------------------------------------------------------------- send register

  logic send_stays;
  logic send_real_next;
  logic handover_hold;

  assign send_stays = send_valid && !send_consumed && !kill_send;

  always_comb begin
    if (issue_retry) begin
      send_real_next = !retry_empty[retry_pick];
    end else if (walk_step) begin
      send_real_next = !offer_empty;
    end else begin
      send_real_next = send_stays && !send_empty;
    end
  end

  // A ready hand-over stops new slot requests, so that a clock without a hit comes within two clocks
  assign handover_hold = (miss_state == MISS_WAIT) && handover_valid && !handover_take;

  // The send register is clocked while a retry or a walk step may issue
  logic send_clk;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (retry_ready || step_possible),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (issue_retry) begin
      send_empty <= retry_empty[retry_pick];
      send_context <= retry_context[retry_pick];
      send_group <= retry_group[retry_pick];
      send_line <= retry_line[retry_pick];
      send_mask <= retry_mask[retry_pick];
    end else if (walk_step) begin
      send_empty <= offer_empty;
      send_context <= walk_context;
      send_group <= offer_group;
      send_line <= offer_line;
      send_mask <= offer_mask;
    end
  end

  assign engine_slot_line = send_line;

  // ---------------------------------------------------------------- tag and data cycles

  // Only t_valid depends on the grant; the fields follow the send register. The send register changes only after a
  // clock in which it was valid, so the tag-cycle fields are clocked after such a clock and the data-cycle fields one
  // clock later.
  logic send_was_valid;
  logic t_clk;
  logic d_clk;

  clock_gate u_t_gate (
    .clk         (clk),
    .enable      (send_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (send_was_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge t_clk) begin
    t_empty <= send_empty;
    t_context <= send_context;
    t_group <= send_group;
    t_line <= send_line;
    t_mask <= send_mask;
  end

  always_ff @(posedge d_clk) begin
    d_empty <= t_empty;
    d_context <= t_context;
    d_group <= t_group;
    d_line <= t_line;
    d_mask <= t_mask;
  end

  // The tag hit comes late in the tag cycle and goes straight into a flop
  always_ff @(posedge clk) begin
    d_hit <= engine_tag_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_was_valid <= 1'b0;
      engine_slot_request <= 1'b0;
      t_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      send_valid <= issue_retry || walk_step || send_stays;
      send_was_valid <= send_valid;
      engine_slot_request <= send_real_next && !handover_hold;
      t_valid <= send_consumed && !kill_send;
      d_valid <= t_valid && !kill_t;
    end
  end

  // ---------------------------------------------------------------- retry entries

  logic [RETRY_ENTRIES-1:0] retry_valid_next;
  logic [RETRY_ENTRIES-1:0] retry_write;
  logic [1:0]               retry_source [RETRY_ENTRIES];
  logic                     retry_overflow;

  // Candidates in age order: the missing line, then the lines dropped behind it
  logic [2:0] push;

  assign push = {kill_send && !kill_send_to_walk, kill_t && !kill_t_to_walk, miss_retry};

  logic retry_placed;

  always_comb begin
    retry_valid_next = retry_valid;
    if (issue_retry) begin
      retry_valid_next[retry_pick] = 1'b0;
    end
    retry_write = '0;
    retry_overflow = 1'b0;
    for (int entry = 0; entry < RETRY_ENTRIES; entry++) begin
      retry_source[entry] = '0;
    end
    for (int source = 0; source < 3; source++) begin
      retry_placed = 1'b0;
      if (push[source]) begin
        for (int entry = 0; entry < RETRY_ENTRIES; entry++) begin
          if (!retry_placed && !retry_valid_next[entry]) begin
            retry_valid_next[entry] = 1'b1;
            retry_write[entry] = 1'b1;
            retry_source[entry] = 2'(source);
            retry_placed = 1'b1;
          end
        end
        retry_overflow = retry_overflow || !retry_placed;
      end
    end
  end

  // Every line pushed comes with a miss in the data cycle
  logic retry_clk;

  clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (miss_event),
    .test_enable (scan_en),
    .gated_clk   (retry_clk)
  );

  for (genvar entry = 0; entry < RETRY_ENTRIES; entry++) begin : g_retry
    always_ff @(posedge retry_clk) begin
      if (retry_write[entry]) begin
        case (retry_source[entry])
          2'd0: begin
            retry_empty[entry] <= 1'b0;
            retry_context[entry] <= d_context;
            retry_group[entry] <= d_group;
            retry_line[entry] <= d_line;
            retry_mask[entry] <= d_mask;
          end
          2'd1: begin
            retry_empty[entry] <= t_empty;
            retry_context[entry] <= t_context;
            retry_group[entry] <= t_group;
            retry_line[entry] <= t_line;
            retry_mask[entry] <= t_mask;
          end
          default: begin
            retry_empty[entry] <= send_empty;
            retry_context[entry] <= send_context;
            retry_group[entry] <= send_group;
            retry_line[entry] <= send_line;
            retry_mask[entry] <= send_mask;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= '0;
    end else begin
      retry_valid <= retry_valid_next;
    end
  end

  // ---------------------------------------------------------------- miss register

  // A refused request stays up and is tried again every clock until slot 3 is free
  logic miss_clk;

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_take),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_context <= d_context;
    miss_group <= d_group;
    miss_line <= d_line;
    miss_mask <= d_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
    end else begin
      case (miss_state)
        MISS_IDLE: begin
          if (miss_take) begin
            miss_state <= MISS_REQUEST;
          end
        end
        MISS_REQUEST: begin
          if (engine_miss_accept) begin
            miss_state <= MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (handover_take) begin
            miss_state <= MISS_IDLE;
          end
        end
        default: begin
          miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  assign engine_miss_request = miss_state == MISS_REQUEST;
  assign engine_miss_line = miss_line;

  // ---------------------------------------------------------------- collection

  logic [LANES*DWORD_W-1:0]         oldest_dword;
  logic [LANE_GROUP_W-1:0]          write_group;
  logic [LANES_PER_CLOCK*DWORD_W-1:0] write_dword;
  logic [LINE_W-1:0]                write_source;
  logic [LANES_PER_CLOCK*32-1:0]    write_data;
  logic [LANES-1:0]                 write_lanes;
  logic                             fresh;
  logic                             head_empty_done;


  // Writes come from a hit in the data cycle or from the hand-over, always for the oldest load
  assign write_group = handover_take ? miss_group : d_group;
  assign write_source = handover_take ? handover_line : bank_line;
  assign write_dword = oldest_dword[LANES_PER_CLOCK*DWORD_W*int'(write_group) +: LANES_PER_CLOCK*DWORD_W];
  assign write_lanes = (hit_write ? spread(d_mask, d_group) : '0) | (handover_take ? spread(miss_mask, miss_group) : '0);

  line_crossbar #(
    .LANES_OUT (LANES_PER_CLOCK)
  ) u_crossbar (
    .line        (write_source),
    .dword_index (write_dword),
    .lane_data   (write_data)
  );

  // The oldest load's lanes still to be written, its wave and its dword selects are kept in flops, loaded when it
  // becomes the oldest, so that the completion test is a plain 32-lane check and the crossbar selects come straight
  // from flops. An empty load completes when its marker reaches the data cycle, which keeps results in walk order.
  logic [LANES-1:0]  oldest_left;
  logic              oldest_empty;
  logic [WAVE_W-1:0] oldest_wave;
  logic              oldest_from_load;
  logic              oldest_from_ring;
  logic [LANES-1:0]  oldest_left_next;

  assign head_empty_done = d_valid && d_empty && (d_context == head_context);
  assign head_complete = (context_count != '0)
                         && (oldest_empty ? head_empty_done : !(|(oldest_left & ~write_lanes)));

  // A new oldest load comes from the ring, or from the waiting load when the ring is or becomes empty. Nothing reads
  // the oldest registers while the ring is empty, so the waiting load is written whether or not the walk block takes
  // it in this clock, which keeps the late walk decision off these registers.
  assign oldest_from_ring = head_complete && (context_count > (CONTEXT_W + 1)'(1));
  assign oldest_from_load = (address_valid || next_valid)
                            && ((context_count == '0) || (head_complete && (context_count == (CONTEXT_W + 1)'(1))));

  always_comb begin
    oldest_left_next = oldest_left & ~write_lanes;
    if (oldest_from_ring) begin
      oldest_left_next = context_mask[head_context + CONTEXT_W'(1)];
    end else if (oldest_from_load) begin
      oldest_left_next = load_mask;
    end
  end

  logic oldest_clk;
  logic oldest_write;

  assign oldest_write = oldest_from_ring || oldest_from_load;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (oldest_write),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_wave <= oldest_from_ring ? context_wave[head_context + CONTEXT_W'(1)] : load_wave;
    oldest_dword <= oldest_from_ring ? context_dword[head_context + CONTEXT_W'(1)] : load_dword;
  end

  // The collection register is the result register. Once a result has been shown, the next write also clears
  // every lane it does not write, so inactive lanes of the next result read zero.
  logic clear_all;

  assign clear_all = fresh && ((|write_lanes) || head_complete);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_collect
    logic collect_clk;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (write_lanes[lane] || clear_all),
      .test_enable (scan_en),
      .gated_clk   (collect_clk)
    );

    // Held inverted, so each flop's QN drives its port buffer with no inverter
    logic [31:0] collect_n;

    always_ff @(posedge collect_clk) begin
      collect_n <= ~(write_data[32*(lane % LANES_PER_CLOCK) +: 32] & {32{write_lanes[lane]}});
    end

    assign vres_data[32*lane +: 32] = ~collect_n;
  end

  // The oldest load's lanes and the result's fields change only with a line in the data cycle, a hand-over, or a
  // load taken into an empty engine. A load completes only with a line or a hand-over, because the oldest load has
  // lanes left unless it is empty, and an empty one completes in the data cycle.
  logic completion_possible;
  logic oldest_change;
  logic left_clk;

  assign completion_possible = d_valid || handover_ready;
  assign oldest_change = completion_possible || ((address_valid || next_valid) && (context_count == '0));

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (oldest_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (!rst_n) begin
      oldest_left <= '0;
      oldest_empty <= 1'b0;
    end else begin
      oldest_left <= oldest_left_next;
      if (oldest_from_ring || oldest_from_load) begin
        oldest_empty <= !(|oldest_left_next);
      end
    end
  end

  always_ff @(posedge left_clk) begin
    if (head_complete) begin
      vres_wave <= context_wave[head_context];
      vres_dest <= context_dest[head_context];
      vres_lanes <= context_mask[head_context];
    end
  end

  assign vres_done_valid = head_complete;
  assign vres_done_wave = oldest_wave;
  assign vres_done_possible = completion_possible;

  // ---------------------------------------------------------------- control

  // The walk decision comes last, so it only selects between two counts formed without it
  logic [CONTEXT_W:0] count_after_complete;

  assign count_after_complete = context_count - (CONTEXT_W + 1)'(head_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      address_valid <= 1'b0;
      walk_valid <= 1'b0;
      walk_context <= '0;
      head_context <= '0;
      tail_context <= '0;
      context_count <= '0;
      fresh <= 1'b1;
      vres_valid <= 1'b0;
    end else begin
      next_valid <= next_refill || head_to_next || (next_valid && !next_take);
      address_valid <= (address_valid || next_valid) && !walk_take;
      walk_valid <= walk_take || (walk_valid && !(head_complete && (head_context == walk_context)));
      if (walk_take) begin
        walk_context <= tail_context;
        tail_context <= tail_context + CONTEXT_W'(1);
      end
      if (head_complete) begin
        head_context <= head_context + CONTEXT_W'(1);
      end
      context_count <= walk_take ? count_after_complete + (CONTEXT_W + 1)'(1) : count_after_complete;
      fresh <= head_complete || (fresh && !(|write_lanes));
      vres_valid <= head_complete;
    end
  end

  assign engine_idle = buffer_empty && !next_valid && !address_valid && (context_count == '0);

  // ---------------------------------------------------------------- checks

  load_into_full_next_head : assert property (@(posedge clk) disable iff (!rst_n)
    head_load |-> head_space);

  buffer_behind_next_head : assert property (@(posedge clk) disable iff (!rst_n)
    !buffer_empty |-> next_valid);

  writes_for_oldest_load : assert property (@(posedge clk) disable iff (!rst_n)
    (d_valid && !d_empty) |-> (d_context == head_context) && (context_count != '0));

  active_lane_written_once : assert property (@(posedge clk) disable iff (!rst_n)
    (write_lanes & ~oldest_left) == '0);

  oldest_registers_match_ring : assert property (@(posedge clk) disable iff (!rst_n)
    (context_count != '0) |-> (oldest_wave == context_wave[head_context])
                              && (oldest_dword == context_dword[head_context]));

  line_with_tag_result : assert property (@(posedge clk) disable iff (!rst_n)
    (t_valid && !t_empty) |-> engine_tag_valid);

  bank_line_with_hit : assert property (@(posedge clk) disable iff (!rst_n)
    hit_write |-> engine_line_valid);

  retry_room : assert property (@(posedge clk) disable iff (!rst_n)
    !retry_overflow);

  miss_answer_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    !(engine_miss_accept && engine_miss_refused));

  handover_of_waited_line : assert property (@(posedge clk) disable iff (!rst_n)
    handover_take |-> (handover_line_addr == miss_line));

endmodule
