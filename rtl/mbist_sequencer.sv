// March C- memory test of all 17 macros, at speed on the core clock.
//
// When the synchronized run request rises, we hold off new loads, wait until the core has drained, and take the macros
// through their test multiplexers. Each macro in turn, in fail-map order, gets March C- with solid backgrounds, one
// operation per clock, and each read is compared by its wrapper in the clock after it, which sets that macro's sticky
// fail flag here. At the end we clear the cache's valid bits, raise done, and hold it with the fail map until the request
// falls.
module mbist_sequencer
  import cfu_pkg::MACROS;
  import cfu_pkg::MACRO_BANK0;
  import cfu_pkg::MACRO_OFFSET0;
  import cfu_pkg::mbist_bus_t;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Request from the fabric clock domain, not yet synchronized
  input  logic              run_request,

  // Core
  input  logic              core_empty,
  output logic              test_hold,
  output logic              clear_valid,

  // Macro wrappers
  output mbist_bus_t        test_bus,
  output logic [MACROS-1:0] test_ce,
  input  logic [MACROS-1:0] test_fail,

  // Result, read across the crossing while done is high
  output logic              done,
  output logic [MACROS-1:0] fail_map
);

  localparam int MACRO_INDEX_W = 5;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    TEST,
    DRAIN,
    CLEAR,
    FINISHED
  } state_t;

  // Run request crossing
  logic run;

  sync_2ff u_run_sync (
    .clk (clk),
    .d   (run_request),
    .q   (run)
  );

  // Control
  state_t state;
  logic [1:0] hold_count;
  logic       core_empty_seen;
  logic       drain_second;
  logic       test_select;
  logic       last_operation;

  // The core's req_ready is registered and it may register core_empty as well, so a load can still enter just after
  // test_hold rises. We wait four clocks in HOLD before we trust core_empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= 2'd0;
      core_empty_seen <= 1'b0;
      drain_second <= 1'b0;
      test_hold <= 1'b0;
      test_select <= 1'b0;
      clear_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      core_empty_seen <= core_empty;
      clear_valid <= 1'b0;

      case (state)
        IDLE: begin
          hold_count <= 2'd0;
          if (run) begin
            state <= HOLD;
            test_hold <= 1'b1;
          end
        end

        HOLD: begin
          if (hold_count != 2'd3) begin
            hold_count <= hold_count + 2'd1;
          end else if (core_empty_seen) begin
            state <= TEST;
            test_select <= 1'b1;
          end
        end

        TEST: begin
          drain_second <= 1'b0;
          if (last_operation) begin
            state <= DRAIN;
          end
        end

        // The last read reaches its macro one clock after it leaves here, and its compare lands one clock later
        DRAIN: begin
          drain_second <= 1'b1;
          if (drain_second) begin
            state <= CLEAR;
            test_select <= 1'b0;
            clear_valid <= 1'b1;
          end
        end

        CLEAR: begin
          state <= FINISHED;
          test_hold <= 1'b0;
          done <= 1'b1;
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Gated clock for the march registers, idle outside memory test
  logic march_enable;
  logic march_clk;

  assign march_enable = !rst_n || state == HOLD || state == TEST || state == DRAIN;

  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (march_enable),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  // March position: macro, element, address and the operation within the element
  logic [MACRO_INDEX_W-1:0] macro_index;
  logic [2:0]               element;
  logic [7:0]               address;
  logic                     second_operation;

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       bank_macro;
  logic [7:0] last_address;
  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       at_end;
  logic       element_done;
  logic       operation_write;
  logic       operation_bit;

  assign bank_macro = macro_index >= MACRO_INDEX_W'(MACRO_BANK0) && macro_index < MACRO_INDEX_W'(MACRO_OFFSET0);
  assign last_address = bank_macro ? 8'd255 : 8'd63;
  assign two_operations = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign at_end = descending ? address == 8'd0 : address == last_address;
  assign element_done = at_end && (!two_operations || second_operation);
  assign last_operation = element_done && element == 3'(LAST_ELEMENT) && macro_index == MACRO_INDEX_W'(MACROS - 1);

  assign operation_write = element == 3'd0 || second_operation;

  always_comb begin
    case (element)
      3'd1,
      3'd3: operation_bit = second_operation;
      3'd2,
      3'd4: operation_bit = !second_operation;
      default: operation_bit = 1'b0;
    endcase
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n || state != TEST) begin
      macro_index <= '0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
    end else if (two_operations && !second_operation) begin
      second_operation <= 1'b1;
    end else begin
      second_operation <= 1'b0;
      if (!at_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == 3'(LAST_ELEMENT)) begin
        element <= 3'd0;
        macro_index <= macro_index + MACRO_INDEX_W'(1);
        address <= 8'd0;
      end else begin
        element <= element + 3'd1;
        address <= next_descending ? last_address : 8'd0;
      end
    end
  end

  // Operation out to the wrappers
  logic [MACROS-1:0] macro_select;
  logic              bus_we;
  logic [7:0]        bus_addr;
  logic              bus_bit;

  always_comb begin
    macro_select = '0;
    macro_select[macro_index] = 1'b1;
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n || state != TEST) begin
      test_ce <= '0;
    end else begin
      test_ce <= macro_select;
    end
    bus_we <= operation_write;
    bus_addr <= address;
    bus_bit <= operation_bit;
  end

  // Compare in the clock after each read
  logic              compare;
  logic              expect_bit;
  logic [MACROS-1:0] check;

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      check <= '0;
    end else begin
      compare <= |test_ce && !bus_we;
      check <= bus_we ? '0 : test_ce;
    end
    expect_bit <= bus_bit;
  end

  assign test_bus.sel = test_select;
  assign test_bus.we = bus_we;
  assign test_bus.addr = bus_addr;
  assign test_bus.wbit = bus_bit;
  assign test_bus.compare = compare;
  assign test_bus.expect_bit = expect_bit;

  // Sticky fail flags, cleared when a test begins
  always_ff @(posedge march_clk) begin
    if (!rst_n || state == HOLD) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | (check & test_fail);
    end
  end

endmodule
