// Miss unit: four miss slots with line buffers, the miss request port, fills and the cache fill writer.
// Slots 0 to 2 take misses of the uniform pipeline, slot 3 is kept for the divergent engine. A slot is allocated at most
// once per clock and never for a line that another slot holds. Requests leave in allocation order, each fill lands in
// its slot's line buffer, and the fill writer then writes the lines into the cache one at a time over two cache slots.
// A slot is freed once its line is written (or found already present) and its waiting engine, if any, has taken it.
module miss_unit
  import cfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Uniform pipeline: line in stage T, miss in stage D
  input  logic [LINE_ADDR_W-1:0]   pipe_t_line,
  input  logic                     pipe_miss_request,
  input  logic [LINE_ADDR_W-1:0]   pipe_miss_line,

  // Divergent engine
  input  logic                     engine_miss_request,
  input  logic [LINE_ADDR_W-1:0]   engine_miss_line,
  output logic                     engine_miss_accept,
  output logic                     engine_miss_refused,
  output logic                     handover_valid,
  output logic [LINE_W-1:0]        handover_line,
  output logic [LINE_ADDR_W-1:0]   handover_line_addr,
  input  logic                     handover_taken,

  // Memory fabric
  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [MISS_ID_W-1:0]     miss_id,
  output logic [LINE_ADDR_W-1:0]   miss_addr,
  input  logic                     fill_valid,
  input  logic [MISS_ID_W-1:0]     fill_id,
  input  logic [LINE_W-1:0]        fill_data,

  // Fill writer's cache slots
  output logic                     fill_slot_request,
  input  logic                     fill_slot_grant,
  output logic                     fill_read,
  output logic                     fill_write,
  output logic [SET_W-1:0]         fill_set,
  output logic [TAG_W-1:0]         fill_tag,
  input  logic                     fill_present,
  output logic [LINE_W-1:0]        fill_line,

  output logic                     miss_idle
);

  localparam int ENGINE_SLOT = MISS_SLOTS - 1;

  // Slot state
  logic [MISS_SLOTS-1:0]  busy;
  logic [MISS_SLOTS-1:0]  filled;
  logic [MISS_SLOTS-1:0]  written;
  logic [MISS_SLOTS-1:0]  waiter;
  logic [LINE_ADDR_W-1:0] slot_line [MISS_SLOTS];
  logic [LINE_W-1:0]      line_buffer [MISS_SLOTS];

  // ---------------------------------------------------------------- allocation

  // Stage T match, registered for stage D
  logic [MISS_SLOTS-1:0] t_match;
  logic                  pipe_held;

  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : g_t_match
    assign t_match[slot] = busy[slot] && (slot_line[slot] == pipe_t_line);
  end

  always_ff @(posedge clk) begin
    pipe_held <= |t_match;
  end

  // The slot allocated at the last edge is not in the stage T match
  logic                   last_allocated;
  logic [LINE_ADDR_W-1:0] last_line;
  logic                   pipe_same_as_last;

  assign pipe_same_as_last = last_allocated && (last_line == pipe_miss_line);

  // Lowest free pipeline slot
  logic                 pipe_slot_free;
  logic [MISS_ID_W-1:0] pipe_free_slot;

  always_comb begin
    pipe_free_slot = '0;
    for (int slot = ENGINE_SLOT - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        pipe_free_slot = MISS_ID_W'(slot);
      end
    end
  end

  assign pipe_slot_free = !(&busy[ENGINE_SLOT-1:0]);

  logic pipe_allocate;

  assign pipe_allocate = pipe_miss_request && !pipe_held && !pipe_same_as_last && pipe_slot_free;

  // Engine: wait on the slot holding the line, else take slot 3; the pipeline goes first in a clock
  logic [MISS_SLOTS-1:0] engine_match;
  logic                  engine_held;
  logic                  engine_waiting;
  logic                  engine_allocate;
  logic [MISS_SLOTS-1:0] waiter_set;

  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : g_engine_match
    assign engine_match[slot] = busy[slot] && (slot_line[slot] == engine_miss_line);
  end

  assign engine_held = |engine_match;
  assign engine_waiting = |waiter;
  assign engine_allocate = engine_miss_request && !engine_waiting && !engine_held && !pipe_allocate && !busy[ENGINE_SLOT];
  assign engine_miss_accept = engine_miss_request && !engine_waiting && (engine_held || engine_allocate);
  assign engine_miss_refused = engine_miss_request && (engine_waiting || (!engine_held && busy[ENGINE_SLOT]));

  always_comb begin
    waiter_set = '0;
    if (engine_miss_accept) begin
      if (engine_held) begin
        waiter_set = engine_match;
      end else begin
        waiter_set[ENGINE_SLOT] = 1'b1;
      end
    end
  end

  logic                   allocate;
  logic [MISS_ID_W-1:0]   allocate_slot;
  logic [LINE_ADDR_W-1:0] allocate_line;

  assign allocate = pipe_allocate || engine_allocate;
  assign allocate_slot = pipe_allocate ? pipe_free_slot : MISS_ID_W'(ENGINE_SLOT);
  assign allocate_line = pipe_allocate ? pipe_miss_line : engine_miss_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_allocated <= 1'b0;
    end else begin
      last_allocated <= allocate;
    end
  end

  // Each slot's line is clocked only while a request could allocate it. Slots 0 to 2 only take the pipeline's line
  // and slot 3 only the engine's.
  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : g_slot
    logic                   may_allocate;
    logic                   line_clk;
    logic [LINE_ADDR_W-1:0] line;

    if (slot == ENGINE_SLOT) begin : g_engine
      assign may_allocate = engine_miss_request && !busy[slot];
    end else begin : g_pipe
      assign may_allocate = pipe_miss_request && !busy[slot];
    end

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (may_allocate),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (allocate && (allocate_slot == MISS_ID_W'(slot))) begin
        line <= (slot == ENGINE_SLOT) ? engine_miss_line : pipe_miss_line;
      end
    end

    assign slot_line[slot] = line;
  end

  // The last allocation and the request order, clocked while a miss is requested
  logic allocate_clk;

  clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (pipe_miss_request || engine_miss_request),
    .test_enable (scan_en),
    .gated_clk   (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    if (allocate) begin
      last_line <= allocate_line;
    end
  end

  // ---------------------------------------------------------------- requests

  // Slot numbers in allocation order
  logic [MISS_ID_W-1:0] request_fifo [MISS_SLOTS];
  logic [MISS_ID_W-1:0] fifo_head;
  logic [MISS_ID_W-1:0] fifo_tail;
  logic [MISS_ID_W:0]   fifo_count;
  logic                 fifo_pop;
  logic                 miss_free;

  assign miss_free = !miss_valid || miss_ready;
  assign fifo_pop = miss_free && (fifo_count != '0);

  always_ff @(posedge allocate_clk) begin
    if (allocate) begin
      request_fifo[fifo_tail] <= allocate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      miss_valid <= 1'b0;
    end else begin
      if (allocate) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + (MISS_ID_W + 1)'(allocate) - (MISS_ID_W + 1)'(fifo_pop);
      if (miss_free) begin
        miss_valid <= fifo_count != '0;
      end
    end
  end

  // The request registers are clocked while requests wait, since miss_ready comes too late for a clock gate
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fifo_count != '0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fifo_pop) begin
      miss_id <= request_fifo[fifo_head];
      miss_addr <= slot_line[request_fifo[fifo_head]];
    end
  end

  // ---------------------------------------------------------------- fills

  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : g_buffer
    logic buffer_write;
    logic buffer_clk;

    assign buffer_write = fill_valid && (fill_id == MISS_ID_W'(slot));

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_write),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [LINE_W-1:0] buffer;

    always_ff @(posedge buffer_clk) begin
      buffer <= fill_data;
    end

    assign line_buffer[slot] = buffer;
  end

  // ---------------------------------------------------------------- fill writer

  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_READ_REQUEST,
    WRITER_READ_TAG,
    WRITER_WRITE_REQUEST,
    WRITER_WRITE_BANKS
  } writer_state_t;

  writer_state_t         writer_state;
  logic [MISS_ID_W-1:0]  writer_slot;
  logic [MISS_SLOTS-1:0] to_write;
  logic [MISS_ID_W-1:0]  first_to_write;
  logic                  writer_done;

  assign to_write = busy & filled & ~written;

  always_comb begin
    first_to_write = '0;
    for (int slot = MISS_SLOTS - 1; slot >= 0; slot--) begin
      if (to_write[slot]) begin
        first_to_write = MISS_ID_W'(slot);
      end
    end
  end

  assign fill_slot_request = (writer_state == WRITER_READ_REQUEST) || (writer_state == WRITER_WRITE_REQUEST);
  assign fill_read = (writer_state == WRITER_READ_REQUEST) && fill_slot_grant;
  assign fill_write = (writer_state == WRITER_WRITE_REQUEST) && fill_slot_grant;
  assign fill_set = slot_line[writer_slot][SET_W-1:0];
  assign fill_tag = slot_line[writer_slot][LINE_ADDR_W-1:SET_W];
  assign fill_line = line_buffer[writer_slot];

  assign writer_done = ((writer_state == WRITER_READ_TAG) && fill_present) || (writer_state == WRITER_WRITE_BANKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_state <= WRITER_IDLE;
    end else begin
      case (writer_state)
        WRITER_IDLE: begin
          if (|to_write) begin
            writer_state <= WRITER_READ_REQUEST;
          end
        end
        WRITER_READ_REQUEST: begin
          if (fill_slot_grant) begin
            writer_state <= WRITER_READ_TAG;
          end
        end
        WRITER_READ_TAG: begin
          if (fill_present) begin
            writer_state <= WRITER_IDLE;
          end else begin
            writer_state <= WRITER_WRITE_REQUEST;
          end
        end
        WRITER_WRITE_REQUEST: begin
          if (fill_slot_grant) begin
            writer_state <= WRITER_WRITE_BANKS;
          end
        end
        default: begin
          writer_state <= WRITER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writer_state == WRITER_IDLE) begin
      writer_slot <= first_to_write;
    end
  end

  // ---------------------------------------------------------------- hand-over and release

  logic [MISS_SLOTS-1:0] release_slot;

  always_comb begin
    handover_line = '0;
    handover_line_addr = '0;
    for (int slot = 0; slot < MISS_SLOTS; slot++) begin
      if (waiter[slot]) begin
        handover_line = handover_line | line_buffer[slot];
        handover_line_addr = handover_line_addr | slot_line[slot];
      end
    end
  end

  assign handover_valid = |(waiter & filled);

  // A slot that gains a waiter in this clock stays, so the engine never waits on a released line
  assign release_slot = busy & filled & written & ~waiter & ~waiter_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
      written <= '0;
      waiter <= '0;
    end else begin
      for (int slot = 0; slot < MISS_SLOTS; slot++) begin
        if (release_slot[slot]) begin
          busy[slot] <= 1'b0;
          filled[slot] <= 1'b0;
          written[slot] <= 1'b0;
        end
        if (allocate && (allocate_slot == MISS_ID_W'(slot))) begin
          busy[slot] <= 1'b1;
        end
        if (fill_valid && (fill_id == MISS_ID_W'(slot))) begin
          filled[slot] <= 1'b1;
        end
        if (writer_done && (writer_slot == MISS_ID_W'(slot))) begin
          written[slot] <= 1'b1;
        end
        if (handover_taken && waiter[slot]) begin
          waiter[slot] <= 1'b0;
        end
        if (waiter_set[slot]) begin
          waiter[slot] <= 1'b1;
        end
      end
    end
  end

  assign miss_idle = !(|busy) && (writer_state == WRITER_IDLE);

  // Invariants
  for (genvar first = 0; first < MISS_SLOTS; first++) begin : g_unique
    for (genvar second = first + 1; second < MISS_SLOTS; second++) begin : g_pair
      one_slot_per_line : assert property (@(posedge clk) disable iff (!rst_n)
        !(busy[first] && busy[second] && (slot_line[first] == slot_line[second])));
    end
  end

  one_waited_slot : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(waiter));

  fill_for_outstanding_miss : assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid |-> (busy[fill_id] && !filled[fill_id]));

  allocate_free_slot : assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> !busy[allocate_slot]);

endmodule
