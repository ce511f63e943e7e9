// Self-checking top-level testbench of the constant-fetch unit
`timescale 1ns/1ps

module cfu_tb;

  import cfu_pkg::*;
  import cfu_ref_model::*;
  import cfu_stimulus::*;
  import cfu_fabric::*;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_MIN_CLOCKS = 4;
  localparam int FABRIC_RESET_MIN_CLOCKS = 2;

  // Synchronous inputs of the fabric clock change this long after its rising edge
  localparam real GUARD_NS = 0.02;
  localparam real HCLK_PERIOD_NS = 2.5;

  // A load not returned after this many clocks means a deadlock
  localparam int LOAD_TIMEOUT_CLOCKS = 20000;

  real clk_period_ns = 0.714;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Unit ports
  logic                   req_valid;
  logic                   req_ready;
  logic [WAVE_W-1:0]      req_wave;
  logic [DEST_W-1:0]      req_dest;
  logic [PC_HASH_W-1:0]   req_pc_hash;
  logic [ADDR_W-1:0]      req_base;
  logic [LANES-1:0]       req_mask;
  logic [LANES*32-1:0]    req_offset;
  logic                   sres_valid;
  logic [WAVE_W-1:0]      sres_wave;
  logic [DEST_W-1:0]      sres_dest;
  logic [LANES-1:0]       sres_lanes;
  logic [1:0]             sres_word;
  logic [127:0]           sres_data;
  logic                   vres_valid;
  logic [WAVE_W-1:0]      vres_wave;
  logic [DEST_W-1:0]      vres_dest;
  logic [LANES-1:0]       vres_lanes;
  logic [LANES*32-1:0]    vres_data;
  logic                   squash_valid;
  logic [WAVE_W-1:0]      squash_wave;
  logic [DEST_W-1:0]      squash_dest;
  logic                   miss_valid;
  logic                   miss_ready;
  logic [MISS_ID_W-1:0]   miss_id;
  logic [LINE_ADDR_W-1:0] miss_addr;
  logic                   fill_valid;
  logic [MISS_ID_W-1:0]   fill_id;
  logic [LINE_W-1:0]      fill_data;
  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hready;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  jacksmelt_cfu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_wave     (req_wave),
    .req_dest     (req_dest),
    .req_pc_hash  (req_pc_hash),
    .req_base     (req_base),
    .req_mask     (req_mask),
    .req_offset   (req_offset),
    .sres_valid   (sres_valid),
    .sres_wave    (sres_wave),
    .sres_dest    (sres_dest),
    .sres_lanes   (sres_lanes),
    .sres_word    (sres_word),
    .sres_data    (sres_data),
    .vres_valid   (vres_valid),
    .vres_wave    (vres_wave),
    .vres_dest    (vres_dest),
    .vres_lanes   (vres_lanes),
    .vres_data    (vres_data),
    .squash_valid (squash_valid),
    .squash_wave  (squash_wave),
    .squash_dest  (squash_dest),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_id      (miss_id),
    .miss_addr    (miss_addr),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  string test_name;
  longint unsigned seed;
  random_source random;
  load_factory factory;
  cfu_model model;
  fabric_model fabric;

  // Clock-domain bookkeeping
  longint edge_number = 1;
  bit checking = 0;
  int core_reset_samples = 0;
  longint core_release_edge = -1;
  bit run_may_hold = 0;
  bit ready_before = 0;
  longint ready_rise_edge = -1;
  real ready_rise_time = 0.0;
  real hclk_rise_time = 0.0;
  real done_latency_ns = 0.0;
  longint test_hold_edge = -1;
  longint test_length = 0;
  bit test_from_idle = 0;
  longint last_busy_edge = 0;
  longint ready_fall_edge = -1;

  // Issue stage
  cfu_load issue_queue [$];
  cfu_load presented;
  int bubble_percent = 0;
  int bench_errors = 0;

  // Measurement windows
  bit measure_uniform = 0;
  longint uniform_first_edge = -1;
  longint uniform_last_edge = -1;
  int uniform_count = 0;
  int divergent_phase_tag = 0;
  longint divergent_first_edge = -1;
  longint divergent_last_edge = -1;
  int divergent_lines = 0;
  int divergent_results = 0;
  int divergent_skip = 0;
  int burst_tag = 0;
  longint burst_first_latency = -1;
  bit record_stream = 0;
  longint scalar_edges [$];
  longint accept_edges [$];
  int recovery_tag = 0;
  longint recovery_vector_last = -1;
  int ready_low_clocks = 0;
  int latency_tag = 0;
  longint latency_edge = -1;

  // Cache macro lookups of the loads predicted uniform, by the clock edge that samples them
  logic [SET_W-1:0] tag_lookup_set [longint];
  logic [SET_W-1:0] bank_lookup_set [longint];
  logic [1:0]       bank_lookup_quad [longint];
  longint last_fill_edge = -1;
  int checked_lookups = 0;
  int checked_idle_clocks = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors + u_ahb.errors;
  endfunction

  // Core clock: at each falling edge the inputs for the next rising edge are driven and the outputs are sampled, as
  // that edge will take them. Resets change only in the first half of a cycle, so the sample sees them.
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      edge_number++;
      clk_drive();
      clk_sample();
    end
  end

  // Fabric clock, with a phase against clk that the seed chooses
  initial begin
    hclk = 1'b0;
    #0.001;
    #(0.001 * real'(seed % 2500));
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      hclk_rise_time = $realtime;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      u_ahb.drive();
      u_ahb.sample();
    end
  end

  function automatic void clk_sample();
    if (!checking) return;

    if (!rst_n) begin
      core_reset_samples++;
      if (req_ready !== 1'b0) fail("req_ready high while rst_n is low");
      if (miss_valid !== 1'b0) fail("miss_valid high while rst_n is low");
      if (core_reset_samples == 1) begin
        model.reset_core();
        fabric.reset();
        tag_lookup_set.delete();
        bank_lookup_set.delete();
        bank_lookup_quad.delete();
      end else if (core_reset_samples > 2 && (sres_valid !== 1'b0 || vres_valid !== 1'b0 || squash_valid !== 1'b0)) begin
        fail($sformatf("result valid in reset: sres %b vres %b squash %b", sres_valid, vres_valid, squash_valid));
      end
      ready_before = 0;
      return;
    end
    if (core_reset_samples != 0) begin
      core_reset_samples = 0;
      core_release_edge = edge_number;
    end

    // req_ready is low through edge r+1 and high from edge r+2, so it is first sampled high at r+3
    if (core_release_edge >= 0 && edge_number - core_release_edge <= 3) begin
      if (edge_number - core_release_edge < 3 && req_ready !== 1'b0)
        fail($sformatf("req_ready high %0d edges after the first edge that sampled rst_n high",
                       edge_number - core_release_edge));
      if (edge_number - core_release_edge == 3 && req_ready !== 1'b1 && !run_may_hold)
        fail("req_ready not high at the third edge after the first edge that sampled rst_n high");
    end

    if (req_ready === 1'b1 && !ready_before) begin
      ready_rise_edge = edge_number;
      ready_rise_time = $realtime;
      // The test cleared every valid bit before it released the port, and its faults are over
      if (test_hold_edge >= 0) begin
        model.invalidate_cache();
        sram_fault_pkg::fault_on = 0;
        test_length = edge_number - test_hold_edge;
        test_hold_edge = -1;
      end
    end
    if (req_ready !== 1'b1 && ready_before) ready_fall_edge = edge_number;
    ready_before = req_ready === 1'b1;

    check_cache_macros();

    model.decide(edge_number, sres_valid, sres_wave, sres_dest, sres_lanes, sres_word, sres_data,
                 squash_valid, squash_wave, squash_dest);
    if (sres_valid && record_stream) scalar_edges.push_back(edge_number);
    if (sres_valid && measure_uniform) begin
      if (uniform_first_edge < 0) uniform_first_edge = edge_number;
      uniform_last_edge = edge_number;
      uniform_count++;
    end

    if (vres_valid) begin
      cfu_load returned;
      returned = model.vector_result(edge_number, vres_wave, vres_dest, vres_lanes, vres_data);
      if (returned != null) note_vector_result(returned);
    end else begin
      if (vres_valid !== 1'b0) fail("vres_valid unknown");
    end
    if (sres_valid !== 1'b1 && sres_valid !== 1'b0) fail("sres_valid unknown");
    if (squash_valid !== 1'b1 && squash_valid !== 1'b0) fail("squash_valid unknown");

    if (req_valid && req_ready) begin
      if (record_stream) accept_edges.push_back(edge_number);
      model.accept(presented, edge_number);
      note_lookup(presented);
      presented = null;
    end
    if (req_ready !== 1'b1) ready_low_clocks++;

    if (fill_valid) last_fill_edge = edge_number;
    fabric.sample(edge_number, miss_valid, miss_id, miss_addr);
    if (model.in_flight() != 0 || fabric.outstanding() != 0 || fabric.request_open) last_busy_edge = edge_number;

    if (model.oldest_age(edge_number) > LOAD_TIMEOUT_CLOCKS) begin
      fail($sformatf("a load has waited %0d clocks for its result at edge %0d; %s", model.oldest_age(edge_number),
                     edge_number, fabric.describe()));
      $display("oldest: %s", model.oldest_load());
      end_test();
    end
    if (total_errors() > 20) end_test();
  endfunction

  // A load predicted uniform with active lanes owns its cache slot: the tag macro reads the leader's set at the
  // second edge after the accept edge, and the two banks of the leader's quad at the third
  function automatic void note_lookup(cfu_load load);
    logic [ADDR_W-1:0] address;
    if (!load.predicted_uniform || load.mask == '0) return;
    address = load.lane_address(load.leader);
    tag_lookup_set[load.accept_edge + 2] = address[11:6];
    bank_lookup_set[load.accept_edge + 3] = address[11:6];
    bank_lookup_quad[load.accept_edge + 3] = address[5:4];
  endfunction

  function automatic void macro_access_fail(string text);
    fail($sformatf("edge %0d: %s", edge_number - 1, text));
  endfunction

  // The banks are enabled from the slot owner alone. A uniform lookup reads exactly the two banks of its quad, and any
  // other user enables all eight with one address, so no other set of banks is ever enabled. The memory test takes
  // one macro at a time. With no load in flight, no fill on its way and the last fill long written, the cache macros
  // are idle.
  function automatic void check_cache_macros();
    longint at;
    logic [BANKS-1:0] banks;
    logic [BANKS-1:0] writes;
    logic [BANKS-1:0] pair;
    logic [sram_fault_pkg::MACRO_COUNT-1:0] enabled;
    bit tag_enabled;
    bit test_access;
    bit quiet;
    at = edge_number - 1;
    enabled = sram_fault_pkg::access_enable;
    banks = enabled[MACRO_BANK0 +: BANKS];
    writes = sram_fault_pkg::access_write[MACRO_BANK0 +: BANKS] & banks;
    tag_enabled = enabled[MACRO_TAG];
    test_access = run_may_hold && $onehot(enabled);

    if (tag_lookup_set.exists(at)) begin
      if (!tag_enabled || sram_fault_pkg::access_write[MACRO_TAG] ||
          sram_fault_pkg::access_address[MACRO_TAG] != int'(tag_lookup_set[at]))
        macro_access_fail($sformatf("tag macro enable %0d write %0d address %0h at a uniform lookup of set %0h",
                                    tag_enabled, sram_fault_pkg::access_write[MACRO_TAG],
                                    sram_fault_pkg::access_address[MACRO_TAG], tag_lookup_set[at]));
      tag_lookup_set.delete(at);
    end

    if (bank_lookup_set.exists(at)) begin
      pair = BANKS'(2'b11) << (2 * int'(bank_lookup_quad[at]));
      if (banks != pair || writes != '0)
        macro_access_fail($sformatf("banks %b enabled, %b written, at a uniform lookup of quad %0d", banks, writes,
                                    bank_lookup_quad[at]));
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pair[bank] && (sram_fault_pkg::access_address[MACRO_BANK0 + bank] >> WAY_W) != int'(bank_lookup_set[at]))
          macro_access_fail($sformatf("bank %0d address %0h at a uniform lookup of set %0h", bank,
                                      sram_fault_pkg::access_address[MACRO_BANK0 + bank], bank_lookup_set[at]));
      end
      bank_lookup_set.delete(at);
      bank_lookup_quad.delete(at);
      checked_lookups++;
    end else if (!test_access) begin
      if (banks != '0 && banks != '1)
        macro_access_fail($sformatf("banks %b enabled with no uniform lookup", banks));
      if (banks == '1 && writes != '0 && writes != '1)
        macro_access_fail($sformatf("banks %b written of all eight enabled", writes));
      for (int bank = 1; bank < BANKS; bank++) begin
        int address;
        address = sram_fault_pkg::access_address[MACRO_BANK0 + bank];
        if (banks == '1 && address != sram_fault_pkg::access_address[MACRO_BANK0])
          macro_access_fail($sformatf("bank %0d address %0h, bank 0 address %0h", bank, address,
                                      sram_fault_pkg::access_address[MACRO_BANK0]));
      end
    end

    quiet = !run_may_hold && model.in_flight() == 0 && fabric.outstanding() == 0 && !fabric.request_open &&
            edge_number - last_fill_edge > FILL_SETTLE_CLOCKS;
    if (quiet) checked_idle_clocks++;
    if (quiet && (tag_enabled || banks != '0))
      macro_access_fail($sformatf("tag macro enable %0d, banks %b enabled, with no load in flight and no fill to write",
                                  tag_enabled, banks));
  endfunction

  function automatic void note_vector_result(cfu_load returned);
    if (recovery_tag != 0 && returned.tag == recovery_tag) recovery_vector_last = edge_number;
    if (divergent_phase_tag != 0 && returned.tag == divergent_phase_tag) divergent_results++;
    if (divergent_phase_tag != 0 && returned.tag == divergent_phase_tag && divergent_results > divergent_skip) begin
      if ($test$plusargs("trace"))
        $display("edge %0d: vector result of %0d lines, accepted at edge %0d", edge_number,
                 returned.distinct_lines(VLANES), returned.accept_edge);
      if (divergent_first_edge < 0) begin
        divergent_first_edge = edge_number;
      end else begin
        divergent_lines += returned.distinct_lines(VLANES);
      end
      divergent_last_edge = edge_number;
    end
    if (burst_tag != 0 && returned.tag == burst_tag && burst_first_latency < 0)
      burst_first_latency = edge_number - returned.accept_edge;
    if (latency_tag != 0 && returned.tag == latency_tag) latency_edge = edge_number;
  endfunction

  function automatic void clk_drive();
    bit in_reset;
    in_reset = !rst_n;
    if (presented == null && issue_queue.size() != 0 && !random.chance(bubble_percent))
      presented = issue_queue.pop_front();
    if (presented != null) begin
      req_valid = 1'b1;
      req_wave = presented.wave;
      req_dest = presented.dest;
      req_pc_hash = presented.pc_hash;
      req_base = presented.base;
      req_mask = presented.mask;
      req_offset = presented.offset_bus();
    end else begin
      req_valid = 1'b0;
      req_wave = WAVE_W'(random.next32());
      req_dest = DEST_W'(random.next32());
      req_pc_hash = PC_HASH_W'(random.next32());
      req_base = ADDR_W'(random.next64());
      req_mask = random.next32();
      for (int i = 0; i < LANES; i++) req_offset[32*i +: 32] = random.next32();
    end
    fabric.drive(edge_number - 1, in_reset);
    miss_ready = fabric.miss_ready;
    fill_valid = fabric.fill_valid;
    fill_id = fabric.fill_id;
    fill_data = fabric.fill_data;
  endfunction

  // Helpers for the tests
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic void issue(cfu_load load);
    issue_queue.push_back(load);
  endfunction

  function automatic bit drained();
    return issue_queue.size() == 0 && presented == null && model.in_flight() == 0 &&
           fabric.outstanding() == 0 && !fabric.request_open;
  endfunction

  task automatic wait_issued();
    while (issue_queue.size() != 0 || presented != null) @(posedge clk);
  endtask

  task automatic wait_drained(int limit = 50000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d clocks: %0d loads in flight, %0d fills outstanding, %0d to issue",
                       limit, model.in_flight(), fabric.outstanding(), issue_queue.size()));
        $display("edge %0d, %s, req_ready %b", edge_number, fabric.describe(), req_ready);
        end_test();
      end
    end
    clocks(8);
  endtask

  task automatic wait_ready(int limit = 200);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready low for %0d clocks", limit));
        end_test();
      end
    end
  endtask

  // A point in the first half of a clk cycle, at least 100 ps away from either edge
  task automatic random_phase();
    @(posedge clk);
    #(0.1 + real'(random.below(1000)) / 1000.0 * (clk_period_ns / 2.0 - 0.2));
  endtask

  // rst_n alone, low for the given number of clk periods from a random phase
  task automatic core_reset(int length_clocks);
    random_phase();
    rst_n = 1'b0;
    #(clk_period_ns * real'(length_clocks));
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(clk_period_ns * 10.0);
    checking = 1;
    fabric_reset_release();
    random_phase();
    rst_n = 1'b1;
    wait_ready(10);
  endtask

  task automatic fabric_reset_release();
    hclocks(4);
    #(GUARD_NS * 2.0);
    hresetn = 1'b1;
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void end_test();
    int errors;
    if (checked_lookups == 0) fail("no uniform lookup reached the cache macro check");
    errors = total_errors();
    $display("clocks %0d", edge_number);
    $display("loads %0d, delivered %0d, squashed %0d, vector results %0d, miss requests %0d, fills %0d, AHB reads checked %0d",
             model.accepted, model.delivered, model.squashes, model.divergent_returns, model.miss_requests,
             model.fills, u_ahb.checked_reads);
    $display("cache macros checked at %0d uniform lookups and %0d idle clocks", checked_lookups, checked_idle_clocks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Line pools
  line_pool hot_pool;
  line_pool cold_pool;
  int unsigned pool_serial = 0;

  // A fresh region of lines that no earlier load used
  function automatic line_pool fresh_pool(int lines);
    line_pool pool;
    pool_serial++;
    pool = new(48'h0200_0000_0000 + ADDR_W'(pool_serial) * 48'h0000_0100_0000 +
               ADDR_W'(random.below(1024)) * 64, lines);
    return pool;
  endfunction

  // Waves are drawn from a window so that some tests keep many loads of one wave in flight
  function automatic cfu_load random_load(line_pool pool, int wave_low, int wave_high, int pc_low, int pc_high);
    cfu_load load;
    int wave;
    int pc;
    int indices [$];
    wave = random.range(wave_low, wave_high);
    pc = random.range(pc_low, pc_high);
    case (random.below(20))
      0: load = factory.empty(wave, pc, pool);
      1, 2, 3, 4, 5, 6, 7, 8, 9: load = factory.uniform(wave, pc, pool, random.below(pool.lines), factory.pick_mask());
      default: begin
        factory.pick_indices(pool, random.range(1, 6), indices);
        load = factory.divergent(wave, pc, pool, indices, factory.pick_mask());
      end
    endcase
    return load;
  endfunction

  // Counters of these entries go to zero, so their loads are predicted divergent
  task automatic train_divergent(int pc_low, int pc_high, line_pool pool);
    int indices [$];
    for (int pc = pc_low; pc <= pc_high; pc++) begin
      repeat (3) begin
        factory.pick_indices(pool, 2, indices);
        issue(factory.divergent(random.below(WAVES), pc, pool, indices, '1));
      end
    end
    wait_drained();
    for (int pc = pc_low; pc <= pc_high; pc++) begin
      if (model.predictor.counter[pc] >= 2) fail($sformatf("predictor entry %0d not trained divergent", pc));
    end
  endtask

  // Each entry is stepped down to 0, up to 3 and down again, so that every counter state and both saturations are
  // seen by the loads that follow. Loads of one entry are 256 clocks apart, so every update is visible to the next.
  task automatic predictor_sweep(line_pool pool);
    bit uniform_step [$] = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0};
    int indices [$];
    foreach (uniform_step[step]) begin
      for (int pc = 0; pc < PRED_ENTRIES; pc++) begin
        if (uniform_step[step]) begin
          issue(factory.uniform(pc % WAVES, pc, pool, random.below(pool.lines), factory.pick_mask()));
        end else begin
          factory.pick_indices(pool, 2, indices);
          issue(factory.divergent(pc % WAVES, pc, pool, indices, '1));
        end
      end
    end
    wait_drained();
  endtask

  // Lines of a pool whose first lines are cached, mostly cached ones
  function automatic void pick_mixed(line_pool pool, int cached, int count, ref int indices [$]);
    indices.delete();
    while (indices.size() < count) begin
      int index;
      bit found;
      index = random.chance(70) ? random.below(cached) : cached + random.below(pool.lines - cached);
      found = 0;
      foreach (indices[k]) begin
        if (indices[k] == index) found = 1;
      end
      if (!found) indices.push_back(index);
    end
  endfunction

  // Bring a pool's lines into the cache with uniform loads
  task automatic warm(line_pool pool);
    for (int i = 0; i < pool.lines; i++) begin
      issue(factory.uniform(i % WAVES, 200 + i % 8, pool, i, '1));
    end
    wait_drained();
  endtask

  // Tests
  task automatic test_workload();
    int indices [$];
    hot_pool = new(48'h0000_1234_5000, 64);
    fabric.latency_min = 8;
    fabric.latency_max = 40;
    warm(hot_pool);
    clocks(FILL_SETTLE_CLOCKS);

    // Sustained uniform hits from every wave
    measure_uniform = 1;
    for (int i = 0; i < 640; i++) begin
      issue(factory.uniform(i % WAVES, 200 + random.below(8), hot_pool, random.below(hot_pool.lines),
                            factory.pick_mask()));
    end
    wait_drained();
    measure_uniform = 0;
    if (uniform_count != 640) fail($sformatf("only %0d of 640 uniform hits were delivered", uniform_count));
    print_figure("uniform_loads_per_clock", real'(uniform_count) / real'(uniform_last_edge - uniform_first_edge + 1));
    if (uniform_last_edge - uniform_first_edge + 1 != uniform_count)
      fail($sformatf("%0d uniform hits took %0d clocks", uniform_count, uniform_last_edge - uniform_first_edge + 1));

    // Divergent stream over cached lines
    train_divergent(16, 23, hot_pool);
    divergent_phase_tag = 1;
    for (int i = 0; i < 240; i++) begin
      cfu_load load;
      factory.pick_indices(hot_pool, random.range(2, 6), indices);
      load = factory.divergent(random.below(WAVES), random.range(16, 23), hot_pool, indices, '1);
      load.tag = 1;
      issue(load);
    end
    wait_drained();
    divergent_phase_tag = 0;
    print_figure("divergent_clocks_per_line",
                 real'(divergent_last_edge - divergent_first_edge) / real'(divergent_lines));
    if (divergent_last_edge - divergent_first_edge > divergent_lines)
      fail($sformatf("a divergent stream of %0d distinct lines took %0d clocks", divergent_lines,
                     divergent_last_edge - divergent_first_edge));

    // One line per load, so the engine takes a load every clock and each diverted load must pass the empty queue
    divergent_first_edge = -1;
    divergent_lines = 0;
    divergent_phase_tag = 1;
    for (int i = 0; i < 200; i++) begin
      cfu_load load;
      load = factory.divergent(random.below(WAVES), random.range(16, 23), hot_pool, '{random.below(hot_pool.lines)}, '1);
      load.tag = 1;
      issue(load);
    end
    wait_drained();
    divergent_phase_tag = 0;
    if (divergent_last_edge - divergent_first_edge > divergent_lines)
      fail($sformatf("a divergent stream of %0d one-line loads took %0d clocks", divergent_lines,
                     divergent_last_edge - divergent_first_edge));

    // Mixed traffic with misses
    cold_pool = fresh_pool(512);
    fabric.ready_percent = 80;
    bubble_percent = 20;
    for (int i = 0; i < 400; i++) begin
      issue(random_load(random.chance(50) ? hot_pool : cold_pool, 0, WAVES - 1, 0, 40));
    end
    wait_drained();
    print_figure("uniform_hit_clocks", real'(model.max_hit_clocks));
    print_figure("verdict_clocks", real'(model.max_verdict_clocks));
  endtask

  // Uniform hits of one wave on every clock, one of which misses. The hits behind it are diverted while the wave has a
  // load pending, and a second such divert starts a wave drain. The drain holds req_ready until the cycle in which the
  // wave's last pending vector result is shown, so req_ready can be high two cycles later, a load is accepted at the
  // edge after and its hit comes five clocks after that: from the seventh edge after the last vector result the wave
  // must deliver one hit per clock. The drain itself must end within RECOVERY_CLOCKS of the fill, which covers the
  // most that the engine can hold ahead of it (64 queue entries and six head registers of one-line loads, at about a
  // clock each) with the fill write and hand-over.
  localparam int RECOVERY_CLOCKS = 128;
  localparam int DRAIN_TO_HIT_CLOCKS = 7;
  localparam int RECOVERY_STREAM_LOADS = 700;
  localparam int RECOVERY_MIN_WINDOW = 300;

  task automatic uniform_after_miss(int latency, output real rate);
    line_pool cold;
    logic [LINE_ADDR_W-1:0] missing;
    longint drained_edge;
    longint start;
    longint last;
    int count;
    int accepted;
    cold = fresh_pool(1);
    missing = cold.line(0);
    fabric.line_latency[missing] = latency;
    scalar_edges.delete();
    accept_edges.delete();
    recovery_tag = 3;
    recovery_vector_last = -1;
    record_stream = 1;
    for (int i = 0; i < RECOVERY_STREAM_LOADS; i++) begin
      cfu_load load;
      if (i == 40) load = factory.uniform(3, 200 + random.below(8), cold, 0, factory.pick_mask());
      else load = factory.uniform(3, 200 + random.below(8), hot_pool, random.below(hot_pool.lines), factory.pick_mask());
      load.tag = 3;
      issue(load);
    end
    wait_drained();
    record_stream = 0;
    recovery_tag = 0;
    rate = 0.0;
    if (!model.line_fill.exists(missing) || scalar_edges.size() == 0 || recovery_vector_last < 0) begin
      fail($sformatf("the stream with a missing line (fill latency %0d) had no fill, no hit or no diverted load",
                     latency));
      return;
    end
    drained_edge = recovery_vector_last;
    start = drained_edge + DRAIN_TO_HIT_CLOCKS;
    last = scalar_edges[$];
    count = 0;
    foreach (scalar_edges[k]) begin
      if (scalar_edges[k] >= start) count++;
    end
    accepted = 0;
    foreach (accept_edges[k]) begin
      if (accept_edges[k] >= start) accepted++;
    end
    $display("fill latency %0d: the wave drained %0d clocks after the fill; from %0d clocks later, %0d clocks with %0d loads accepted and %0d hits delivered",
             latency, drained_edge - model.line_fill[missing], DRAIN_TO_HIT_CLOCKS, last - start + 1, accepted, count);
    if (drained_edge - model.line_fill[missing] > RECOVERY_CLOCKS)
      fail($sformatf("a hit of the wave was still diverted %0d clocks after the fill (latency %0d)",
                     drained_edge - model.line_fill[missing], latency));
    if (last - start + 1 < RECOVERY_MIN_WINDOW) begin
      fail($sformatf("only %0d clocks of hits after the wave drained (latency %0d)", last - start + 1, latency));
      return;
    end
    rate = real'(count) / real'(last - start + 1);
    if (rate < 1.0)
      fail($sformatf("%0d hits in the %0d clocks from %0d clocks after the wave drained (latency %0d)", count,
                     last - start + 1, DRAIN_TO_HIT_CLOCKS, latency));
  endtask

  // A steady stream of divergent hits in one group of lanes, measured from the vector result of its seventeenth load
  // to its last, when the queue and the engine's head registers are full
  task automatic divergent_stream(int loads, int multi_percent, int multi_low, int multi_high, output real per_line);
    int indices [$];
    divergent_first_edge = -1;
    divergent_lines = 0;
    divergent_results = 0;
    divergent_skip = 16;
    divergent_phase_tag = 4;
    for (int i = 0; i < loads; i++) begin
      cfu_load load;
      factory.pick_indices(hot_pool, random.chance(multi_percent) ? random.range(multi_low, multi_high) : 1, indices);
      load = factory.divergent(random.below(WAVES), random.range(16, 23), hot_pool, indices, '1);
      load.tag = 4;
      issue(load);
    end
    wait_drained();
    divergent_phase_tag = 0;
    divergent_skip = 0;
    per_line = real'(divergent_last_edge - divergent_first_edge) / real'(divergent_lines);
  endtask

  task automatic test_streams();
    int latency_set [3] = '{8, 40, 120};
    real rate;
    real worst;
    real per_line;
    hot_pool = new(48'h0000_0070_0000, 64);
    fabric.latency_min = 8;
    fabric.latency_max = 40;
    fabric.ready_percent = 100;
    bubble_percent = 0;
    warm(hot_pool);
    train_divergent(16, 23, hot_pool);
    clocks(FILL_SETTLE_CLOCKS);

    // Uniform hits after a miss, with short, medium and long fills
    worst = 1.0;
    foreach (latency_set[k]) begin
      uniform_after_miss(latency_set[k], rate);
      if (rate < worst) worst = rate;
    end
    print_figure("uniform_loads_per_clock_after_miss", worst);

    // One-line loads with 15% of two- and three-line loads, then two-line loads
    divergent_stream(400, 15, 2, 3, per_line);
    print_figure("divergent_mixed_clocks_per_line", per_line);
    if (per_line > 1.0)
      fail($sformatf("one-line loads mixed with two- and three-line loads took %0.3f clocks per line", per_line));
    divergent_stream(300, 100, 2, 2, per_line);
    print_figure("divergent_two_line_clocks_per_line", per_line);
    if (per_line > 1.0) fail($sformatf("two-line loads took %0.3f clocks per line", per_line));
  endtask

  // Misses in every window of the address space, with slow fills and miss_ready stalls
  task automatic test_misses();
    line_pool pools [3];
    line_pool mixed;
    line_pool cached;
    int indices [$];
    pools[0] = new(48'h0012_ffff_f000, 512);
    pools[1] = new(48'hffff_ffff_e000, 256);
    pools[2] = fresh_pool(1024);
    fabric.latency_min = 1;
    fabric.latency_max = 60;
    fabric.ready_percent = 60;
    bubble_percent = 10;
    for (int i = 0; i < 600; i++) begin
      line_pool pool;
      int wave;
      pool = pools[random.below(3)];
      wave = random.below(WAVES);
      if (random.chance(75)) begin
        issue(factory.uniform(wave, random.below(PRED_ENTRIES), pool, random.below(pool.lines), factory.pick_mask()));
      end else begin
        factory.pick_indices(pool, random.range(1, 3), indices);
        issue(factory.divergent(wave, random.below(PRED_ENTRIES), pool, indices, factory.pick_mask()));
      end
      if (i % 200 == 199) begin
        fabric.ready_percent = random.range(20, 100);
        fabric.latency_max = random.range(2, 120);
      end
    end
    wait_drained();

    // Empty-mask loads back to back with divergent loads that miss, so that a miss kills an empty marker behind it
    mixed = fresh_pool(512);
    cached = new(mixed.start, 32);
    warm(cached);
    clocks(FILL_SETTLE_CLOCKS);
    fabric.latency_min = 1;
    fabric.latency_max = 40;
    fabric.ready_percent = 90;
    bubble_percent = 0;
    for (int i = 0; i < 400; i++) begin
      int wave;
      wave = random.below(WAVES);
      if (random.chance(35)) begin
        issue(factory.empty(wave, random.below(PRED_ENTRIES), mixed));
      end else begin
        pick_mixed(mixed, 32, random.range(1, 4), indices);
        issue(factory.divergent(wave, random.below(PRED_ENTRIES), mixed, indices, factory.pick_mask()));
      end
    end
    wait_drained();

    // A load whose second missing line is parked while its other lines finish, with younger loads right behind
    for (int round = 0; round < 24; round++) begin
      mixed = fresh_pool(64);
      cached = new(mixed.start + 48'h800, 8);
      warm(cached);
      fabric.latency_min = 20;
      fabric.latency_max = 60;
      fabric.ready_percent = 100;
      issue(factory.divergent(round % WAVES, 60, mixed, '{0, 1, 32, 33, 34}, '1));
      for (int k = 0; k < 3; k++) begin
        factory.pick_indices(cached, 2, indices);
        foreach (indices[n]) indices[n] += 32;
        issue(factory.divergent((round + 1 + k) % WAVES, 61 + k, mixed, indices, '1));
      end
      issue(factory.empty((round + 5) % WAVES, 64, mixed));
      wait_drained();
    end
  endtask

  // Every wave's pending count through a run of the wave's own one-line divergent loads, whose diverts and vector
  // results meet in some clocks, and then a hit of the wave, which must be delivered. For every fourth wave the run
  // starts with a miss and is longer than the queue, so the count passes 64 while the engine waits.
  task automatic wave_pending_sweep();
    line_pool cold;
    cold = fresh_pool(WAVES / 4);
    train_divergent(24, 27, hot_pool);
    fabric.latency_min = 150;
    fabric.latency_max = 200;
    for (int wave = 0; wave < WAVES; wave++) begin
      int run;
      run = 2 + random.below(8);
      if (wave % 4 == 3) begin
        issue(factory.divergent(wave, 24, cold, '{wave / 4}, '1));
        run = QUEUE_DEPTH + 8;
      end
      for (int i = 0; i < run; i++) issue(factory.divergent(wave, 24 + i % 4, hot_pool, '{random.below(64)}, '1));
      wait_drained();
      issue(factory.uniform(wave, 200 + random.below(8), hot_pool, random.below(64), factory.pick_mask()));
    end
    wait_drained();
  endtask

  // Every predictor entry learns a leader other than lane 0 from two uniform hits, and then sees a load predicted
  // uniform whose lane 0 and leader read two different cold lines: the pipeline's miss request, checked by the model,
  // must be for the leader's line
  task automatic leader_sweep();
    line_pool cold;
    int leader [PRED_ENTRIES];
    cold = fresh_pool(2 * PRED_ENTRIES);
    fabric.latency_min = 4;
    fabric.latency_max = 12;
    foreach (leader[pc]) leader[pc] = 1 + random.below(LANES - 1);
    repeat (2) begin
      for (int pc = 0; pc < PRED_ENTRIES; pc++) begin
        logic [LANES-1:0] mask;
        mask = (random.next32() | (LANES'(1) << leader[pc])) & ~((LANES'(1) << leader[pc]) - LANES'(1));
        issue(factory.uniform(pc % WAVES, pc, hot_pool, random.below(hot_pool.lines), mask));
      end
    end
    wait_drained();
    for (int pc = 0; pc < PRED_ENTRIES; pc++) begin
      issue(factory.walk_ordered(pc % WAVES, pc, cold, '{2 * pc, 2 * pc + 1}, LANES'(1) | (LANES'(1) << leader[pc])));
      repeat (6) issue(null);
    end
    wait_drained();
  endtask

  task automatic test_order();
    hot_pool = new(48'h0000_0004_0000, 64);
    cold_pool = fresh_pool(256);
    fabric.latency_min = 2;
    fabric.latency_max = 30;
    fabric.ready_percent = 90;
    warm(hot_pool);
    clocks(FILL_SETTLE_CLOCKS);
    for (int round = 0; round < 6; round++) begin
      bubble_percent = random.range(0, 60);
      for (int i = 0; i < 150; i++) begin
        // A few waves and a few predictor entries, so that order and same-entry updates matter
        issue(random_load(random.chance(70) ? hot_pool : cold_pool, 0, 3, 0, 3));
      end
      wait_issued();
    end
    wait_drained();

    bubble_percent = 0;
    fabric.ready_percent = 100;
    wave_pending_sweep();
    leader_sweep();
    fabric.latency_min = 2;
    fabric.latency_max = 30;
    predictor_sweep(hot_pool);
  endtask

  // Every load diverted at one per clock, while the engine takes many clocks for each
  task automatic test_queue_full();
    line_pool pool;
    int indices [$];
    hot_pool = new(48'h0000_0008_0000, 64);
    warm(hot_pool);
    train_divergent(30, 37, hot_pool);
    pool = fresh_pool(512);
    fabric.latency_min = 10;
    fabric.latency_max = 40;
    fabric.ready_percent = 70;
    bubble_percent = 0;
    for (int i = 0; i < 300; i++) begin
      cfu_load load;
      if (i % 5 == 4) begin
        // Predicted uniform and squashed, through the same queue
        factory.pick_indices(hot_pool, 2, indices);
        load = factory.divergent(random.below(WAVES), 200 + random.below(8), hot_pool, indices, '1);
      end else if (i % 17 == 3) begin
        factory.pick_indices(pool, 2, indices);
        load = factory.divergent(random.below(WAVES), random.range(30, 37), pool, indices, '1);
      end else begin
        factory.pick_indices(hot_pool, random.range(12, 32), indices);
        load = factory.divergent(random.below(WAVES), random.range(30, 37), hot_pool, indices, '1);
      end
      issue(load);
    end
    wait_drained();
    print_figure("queue_peak_loads", real'(model.max_outstanding_diverted));
    if (model.max_outstanding_diverted < QUEUE_DEPTH)
      fail($sformatf("only %0d diverted loads were outstanding at once, so the queue never filled",
                     model.max_outstanding_diverted));
  endtask

  // Many waves fetch one cold line on back-to-back clocks
  task automatic same_line_burst(int gap, int lines);
    line_pool pool;
    pool = fresh_pool(lines);
    fabric.latency_min = 60;
    fabric.latency_max = 90;
    for (int i = 0; i < 16; i++) begin
      issue(factory.uniform(i, 100 + i, pool, i % lines, '1));
      for (int g = 0; g < gap; g++) issue(null);
    end
    wait_drained();
    for (int k = 0; k < lines; k++) begin
      if (!fabric.requests_per_line.exists(pool.line(k)) || fabric.requests_per_line[pool.line(k)] != 1)
        fail($sformatf("line %h of a same-line burst (gap %0d) was requested %0d times", pool.line(k), gap,
                       fabric.requests_per_line.exists(pool.line(k)) ? fabric.requests_per_line[pool.line(k)] : 0));
    end
  endtask

  function automatic logic [LANES-1:0] mask_of_at_least(int lanes);
    logic [LANES-1:0] mask;
    mask = factory.pick_mask();
    if ($countones(mask) < lanes) mask = '1;
    return mask;
  endfunction

  // Two-line divergent loads back to back, the first one's last walked line missing, so its tag result comes while
  // the next load already walks. Both loads must return every dword. Lines 0 to 63 of the pool are cached, and every
  // missing line is new.
  task automatic last_line_misses();
    line_pool mixed;
    line_pool cached;
    int cold;
    mixed = fresh_pool(192);
    cached = new(mixed.start, 64);
    warm(cached);
    clocks(FILL_SETTLE_CLOCKS);
    fabric.latency_min = 6;
    fabric.latency_max = 50;
    fabric.ready_percent = 100;
    bubble_percent = 0;
    cold = 64;
    for (int round = 0; round < 6; round++) begin
      for (int pair = 0; pair < 8; pair++) begin
        int first_wave;
        int second_wave;
        int a;
        int c;
        int d;
        int kind;
        first_wave = random.below(WAVES);
        second_wave = random.chance(30) ? first_wave : random.below(WAVES);
        a = random.below(64);
        c = random.below(64);
        d = random.below(64);
        while (c == a) c = random.below(64);
        while (d == a || d == c) d = random.below(64);
        kind = (round + pair) % 6;

        // X: a cached line, then the missing one (or a second cached line, then the missing one)
        if (kind == 5) issue(factory.walk_ordered(first_wave, 40 + pair, mixed, '{a, d, cold}, mask_of_at_least(3)));
        else issue(factory.walk_ordered(first_wave, 40 + pair, mixed, '{a, cold}, mask_of_at_least(2)));

        // Y: two cached lines, X's cached line, a second missing line, or X's missing line first
        case (kind)
          0, 5: issue(factory.walk_ordered(second_wave, 40 + (pair + 1) % 8, mixed, '{c, d}, mask_of_at_least(2)));
          1: issue(factory.walk_ordered(second_wave, 40 + (pair + 1) % 8, mixed, '{a, c}, mask_of_at_least(2)));
          2: issue(factory.walk_ordered(second_wave, 40 + (pair + 1) % 8, mixed, '{c, cold + 1}, mask_of_at_least(2)));
          3: issue(factory.walk_ordered(second_wave, 40 + (pair + 1) % 8, mixed, '{cold, c}, mask_of_at_least(2)));
          default: begin
            issue(factory.walk_ordered(second_wave, 40 + (pair + 1) % 8, mixed, '{c}, mask_of_at_least(1)));
            issue(factory.walk_ordered(random.below(WAVES), 40 + (pair + 2) % 8, mixed, '{d, a}, mask_of_at_least(2)));
          end
        endcase
        cold++;
        if (kind == 2) cold++;
      end
      wait_drained();
    end
  endtask


  // One diverted load into an idle engine, with every line cached. Its vector result must be sampled exactly
  // 9 + L clocks after its accept edge, L being its distinct lines summed over groups and an empty mask counting one.
  task automatic idle_vector_load(cfu_load load, bit predicted_uniform);
    int lines;
    int pc;
    pc = load.pc_hash;
    if (predicted_uniform) begin
      while (model.predictor.counter[pc] < 2) begin
        issue(factory.uniform(random.below(WAVES), pc, hot_pool, random.below(hot_pool.lines), '1));
        wait_drained();
      end
    end else if (model.predictor.counter[pc] >= 2) begin
      train_divergent(pc, pc, hot_pool);
    end
    wait_drained();
    clocks(FILL_SETTLE_CLOCKS);

    latency_tag++;
    latency_edge = -1;
    load.tag = latency_tag;
    issue(load);
    wait_drained();

    lines = load.distinct_lines(VLANES);
    if (lines == 0) lines = 1;
    if (load.predicted_uniform != predicted_uniform || !load.diverted || (predicted_uniform && !load.squashed))
      fail($sformatf("idle-engine load not diverted as intended: %s", load.describe()));
    else if (latency_edge - load.accept_edge != 9 + lines)
      fail($sformatf("vector result of %0d lines from an idle engine %0d clocks after its accept edge, expected %0d; %s",
                     lines, latency_edge - load.accept_edge, 9 + lines, load.describe()));
  endtask

  task automatic idle_engine_latency();
    int counts [$] = '{1, 2, 4, 32};
    int indices [$];
    hot_pool = fresh_pool(32);
    warm(hot_pool);
    latency_tag = 1000;
    repeat (2) begin
      foreach (counts[k]) begin
        factory.pick_indices(hot_pool, counts[k], indices);
        idle_vector_load(factory.divergent(random.below(WAVES), 48, hot_pool, indices, mask_of_at_least(counts[k])), 0);
        factory.pick_indices(hot_pool, counts[k], indices);
        idle_vector_load(factory.divergent(random.below(WAVES), 49, hot_pool, indices, '1), 1);
      end
      idle_vector_load(factory.empty(random.below(WAVES), 48, hot_pool), 0);
      idle_vector_load(factory.empty(random.below(WAVES), 49, hot_pool), 1);
    end
  endtask

  task automatic test_same_line();
    line_pool busy_pool;
    line_pool reuse_pool;
    line_pool slow_pool;
    int indices [$];
    hot_pool = new(48'h0000_000c_0000, 64);
    warm(hot_pool);
    train_divergent(40, 47, hot_pool);
    bubble_percent = 0;
    fabric.ready_percent = 100;

    last_line_misses();

    // One miss slot and one fill per line
    for (int gap = 0; gap < 4; gap++) same_line_burst(gap, 1);
    same_line_burst(0, 2);
    same_line_burst(1, 3);

    // A slot reused for another line before a queued load that matched it reaches the head
    busy_pool = fresh_pool(64);
    reuse_pool = fresh_pool(8);
    fabric.latency_min = 90;
    fabric.latency_max = 110;
    for (int i = 0; i < 6; i++) begin
      factory.pick_indices(busy_pool, 3, indices);
      issue(factory.divergent(50 + i, 40 + i, busy_pool, indices, '1));
    end
    fabric.line_latency[reuse_pool.line(0)] = 4;
    issue(factory.uniform(10, 120, reuse_pool, 0, '1));
    issue(null);
    issue(null);
    issue(factory.uniform(11, 121, reuse_pool, 0, '1));
    wait_issued();
    clocks(40);
    for (int k = 1; k < 4; k++) begin
      fabric.line_latency[reuse_pool.line(k)] = 400;
      issue(factory.uniform(12 + k, 122 + k, reuse_pool, k, '1));
    end
    wait_drained();

    // The same with the matched line evicted before the queued load reaches the head
    busy_pool = fresh_pool(64);
    reuse_pool = fresh_pool(8);
    for (int i = 0; i < 6; i++) begin
      factory.pick_indices(busy_pool, 3, indices);
      issue(factory.divergent(50 + i, 40 + i, busy_pool, indices, '1));
    end
    fabric.line_latency[reuse_pool.line(0)] = 4;
    issue(factory.uniform(10, 120, reuse_pool, 0, '1));
    issue(null);
    issue(factory.uniform(11, 121, reuse_pool, 0, '1));
    wait_issued();
    clocks(40);
    for (int k = 1; k <= 5; k++) begin
      // Lines 64 apart share the set of line 0
      line_pool evicting;
      evicting = new(reuse_pool.start + ADDR_W'(k) * 48'h1000, 1);
      fabric.line_latency[evicting.line(0)] = 6;
      issue(factory.uniform(20 + k, 130 + k, evicting, 0, '1));
    end
    wait_drained();

    // A head load with several missing lines while the pipeline's slots are held by loads behind it
    for (int round = 0; round < 3; round++) begin
      slow_pool = fresh_pool(16);
      busy_pool = fresh_pool(16);
      fabric.ready_percent = 50;
      for (int k = 0; k < 4; k++) fabric.line_latency[busy_pool.line(k)] = 80 + 20 * k;
      for (int k = 0; k < 3; k++) fabric.line_latency[slow_pool.line(k)] = 600;
      issue(factory.divergent(20, 40, busy_pool, '{0, 1, 2, 3}, '1));
      for (int k = 0; k < 3; k++) issue(factory.uniform(21 + k, 140 + k, slow_pool, k, '1));
      issue(factory.divergent(24, 41, busy_pool, '{1, 2, 3, 0}, '1));
      wait_drained();
    end

    idle_engine_latency();
  endtask

  task automatic test_claims();
    line_pool pool;
    int indices [$];
    hot_pool = new(48'h0000_0010_0000, 64);
    warm(hot_pool);
    train_divergent(50, 57, hot_pool);
    clocks(FILL_SETTLE_CLOCKS);

    // Fills and engine claims land in a sustained uniform stream
    pool = fresh_pool(64);
    fabric.latency_min = 20;
    fabric.latency_max = 200;
    bubble_percent = 0;
    for (int i = 0; i < 12; i++) begin
      issue(factory.divergent(40 + i, random.range(50, 57), hot_pool, '{random.below(64), random.below(64)}, '1));
      issue(factory.uniform(52 + i % 8, 150 + i, pool, 8 + i, '1));
      factory.pick_indices(pool, 3, indices);
      issue(factory.divergent(40 + i, random.range(50, 57), pool, indices, '1));
    end
    ready_low_clocks = 0;
    for (int i = 0; i < 800; i++) begin
      issue(factory.uniform(i % 40, 200 + random.below(8), hot_pool, random.below(hot_pool.lines),
                            factory.pick_mask()));
    end
    wait_drained();
    print_figure("claim_stall_clocks", real'(ready_low_clocks));
    print_figure("uniform_hit_clocks", real'(model.max_hit_clocks));

    // A burst of diverted loads reaches an idle engine at once
    burst_tag = 2;
    for (int i = 0; i < 48; i++) begin
      cfu_load load;
      load = factory.divergent(i % WAVES, random.range(50, 57), hot_pool, '{random.below(64), random.below(64)}, '1);
      load.tag = 2;
      issue(load);
    end
    wait_drained();
    print_figure("divert_first_clocks", real'(burst_first_latency));
    if (burst_first_latency < 0 || burst_first_latency > 24)
      fail($sformatf("the first load of a diverted burst took %0d clocks", burst_first_latency));
    print_figure("verdict_clocks", real'(model.max_verdict_clocks));
  endtask

  task automatic test_random();
    line_pool pools [4];
    pools[0] = new(48'h0000_0020_0000, 64);
    pools[1] = fresh_pool(700);
    pools[2] = new(48'h0033_ffff_ff00, 128);
    pools[3] = new(48'hffff_ffff_fc00, 64);
    for (int round = 0; round < 3; round++) begin
      fabric.latency_min = random.range(1, 20);
      fabric.latency_max = fabric.latency_min + random.range(0, 100);
      fabric.ready_percent = random.range(10, 100);
      bubble_percent = random.range(0, 70);
      u_ahb.other_ready_percent = random.range(30, 100);
      u_ahb.post_random(40);
      for (int i = 0; i < 160; i++) begin
        issue(random_load(pools[random.below(4)], 0, random.range(0, WAVES - 1), 0, random.range(0, 255)));
      end
      wait_issued();
    end
    wait_drained();
    u_ahb.drain();
  endtask

  task automatic test_reset_core();
    line_pool pools [2];
    pools[0] = new(48'h0000_0030_0000, 64);
    pools[1] = fresh_pool(512);
    fabric.latency_min = 2;
    fabric.latency_max = 100;
    fabric.ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      bubble_percent = random.range(0, 40);
      u_ahb.post_random(30);
      for (int i = 0; i < 100; i++) issue(random_load(pools[random.below(2)], 0, WAVES - 1, 0, 64));
      clocks(random.range(20, 300));

      // Loads keep coming through the reset, so the first cycle after it offers one
      core_reset(CORE_RESET_MIN_CLOCKS + random.below(12));
      wait_ready(10);
    end
    wait_drained();
    u_ahb.drain();
  endtask

  // Memory test: words and clocks of each macro in fail-map order
  localparam int MARCH_OPERATIONS = 10;
  localparam int TEST_SLACK_CLOCKS = 64;

  function automatic int macro_words(int macro);
    return (macro >= MACRO_BANK0 && macro < MACRO_OFFSET0) ? 256 : 64;
  endfunction

  function automatic int macro_width(int macro);
    if (macro >= MACRO_ENTRY0) return 28;
    if (macro >= MACRO_OFFSET0 || macro == MACRO_TAG) return 256;
    return 64;
  endfunction

  function automatic string macro_token(int macro);
    if (macro == MACRO_TAG) return "u_tag_ram";
    if (macro < MACRO_OFFSET0) return $sformatf("g_bank[%0d]", macro - MACRO_BANK0);
    if (macro < MACRO_ENTRY0) return $sformatf("g_offset[%0d]", macro - MACRO_OFFSET0);
    return $sformatf("g_entry[%0d]", macro - MACRO_ENTRY0);
  endfunction

  function automatic int test_clocks();
    int total;
    total = 0;
    for (int m = 0; m < MACROS; m++) total += MARCH_OPERATIONS * macro_words(m);
    return total;
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  // The memory test holds req_ready low for its whole length; a claim or the credit rule drops it only briefly
  task automatic wait_hold();
    int waited;
    int low;
    waited = 0;
    low = 0;
    while (low < 64) begin
      @(posedge clk);
      low = req_ready === 1'b1 ? 0 : low + 1;
      waited++;
      if (waited > 4000) begin
        fail("the memory test did not hold req_ready");
        end_test();
      end
    end
    test_hold_edge = ready_fall_edge;
  endtask

  // Wait for the end of the test, when the port is released and done rises, then read STATUS back to back until
  // DONE. It is set at the sixth or seventh hclk edge after done rises, and the first of those edges can come up to
  // an hclk cycle after done, so a data phase that starts eight hclk cycles after done must read it.
  localparam real DONE_READABLE_HCLK = 8.0;

  task automatic wait_done(output logic [16:0] map);
    logic [31:0] data;
    int waited;
    real released;
    real readable;
    int unsigned first;
    bit late;
    waited = 0;
    late = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > test_clocks() + 2000) begin
        fail("the memory test never released the load port");
        end_test();
      end
    end
    // Done rises at the edge that releases the port, and the registered req_ready follows one edge later, so done
    // rose a clk cycle and a half before the sample that saw req_ready high
    released = ready_rise_time - 1.5 * clk_period_ns;
    if (test_from_idle) begin
      // From an idle core the sequencer takes the macros a few clocks after it holds the port
      if (test_length < test_clocks() || test_length > test_clocks() + TEST_SLACK_CLOCKS + 16)
        fail($sformatf("memory test held the port for %0d clocks; its operations take %0d and it ends within %0d more",
                       test_length, test_clocks(), TEST_SLACK_CLOCKS));
    end
    test_from_idle = 0;
    // Back-to-back reads; the outputs are sampled half an hclk cycle into each data phase
    while (!u_ahb.idle()) @(posedge hclk);
    first = u_ahb.next_tag;
    for (int i = 0; i < 12; i++) void'(u_ahb.post(1, 0, 12'h004, 3'b010, '0));
    u_ahb.await(first + 11);
    readable = -1.0;
    for (int unsigned tag = first; tag < first + 12; tag++) begin
      real phase_start;
      phase_start = u_ahb.result_time[tag] - HCLK_PERIOD_NS / 2.0;
      if (u_ahb.result_data[tag][0] === 1'b1 && readable < 0.0) readable = phase_start - released;
      if (u_ahb.result_data[tag][0] !== 1'b1 && phase_start - released >= DONE_READABLE_HCLK * HCLK_PERIOD_NS)
        late = 1;
    end
    if (late)
      fail($sformatf("STATUS.DONE still 0 in a read whose data phase starts %0.1f ns or more after done rose",
                     DONE_READABLE_HCLK * HCLK_PERIOD_NS));
    data = '0;
    while (data[0] !== 1'b1) begin
      ahb_read(12'h004, data);
      if ($realtime - released > 40.0 * HCLK_PERIOD_NS) begin
        fail("STATUS.DONE never set after the memory test released the load port");
        end_test();
      end
    end
    if (readable < 0.0) readable = $realtime - released;
    if (readable > done_latency_ns) done_latency_ns = readable;
    ahb_read(12'h008, data);
    map = data[16:0];
  endtask

  // Start a test, from an idle core or with loads still offered, which then wait for its end; faults go into the
  // macros of the given set, each during its own turn. Wide loads read 32 cached lines each, on waves of their own,
  // so the last of them are still walked or wait at the engine's head when the rest of the core has drained.
  localparam int WIDE_WAVES = 4;

  task automatic start_test(logic [16:0] faulty, bit fault_value_one, line_pool traffic = null, int wide_loads = 0);
    logic [31:0] data;
    int indices [$];
    wait_drained();
    ahb_read(12'h000, data);
    if (data[0]) ahb_write(12'h000, 0);
    for (int i = 0; i < wide_loads; i++) begin
      factory.pick_indices(traffic, LANES, indices);
      issue(factory.divergent(WAVES - WIDE_WAVES + i % WIDE_WAVES, 64 + i % 4, traffic, indices, '1));
    end
    if (traffic != null) begin
      for (int i = 0; i < 200; i++) begin
        issue(factory.uniform(i % (WAVES - WIDE_WAVES), 200 + i % 8, traffic, i % traffic.lines, '1));
      end
    end
    run_may_hold = 1;
    ahb_write(12'h000, 1);
    wait_hold();
    test_from_idle = traffic == null;
    inject_faults(faulty, fault_value_one);
  endtask

  // The sequencer takes the macros a few clocks after it holds the port and the core is empty, so each token is set
  // well inside its turn
  task automatic inject_faults(logic [16:0] faulty, bit fault_value_one);
    longint start;
    while (model.in_flight() != 0 || fabric.outstanding() != 0 || fabric.request_open) @(posedge clk);
    start = (last_busy_edge > test_hold_edge ? last_busy_edge : test_hold_edge) + 8;
    if (last_busy_edge > test_hold_edge)
      $display("memory test: the last load returned %0d clocks after the load port was held", last_busy_edge - test_hold_edge);
    sram_fault_pkg::fault_on = 1;
    sram_fault_pkg::fault_value = fault_value_one;
    sram_fault_pkg::fault_instance = "";
    for (int m = 0; m < MACROS; m++) begin
      int words;
      words = macro_words(m);
      while (edge_number < start) @(posedge clk);
      sram_fault_pkg::fault_instance = faulty[m] ? macro_token(m) : "";
      sram_fault_pkg::fault_addr = words / 4 + random.below(words / 2);
      sram_fault_pkg::fault_bit = random.below(macro_width(m));
      start += MARCH_OPERATIONS * words;
    end
    while (edge_number < start) @(posedge clk);
    sram_fault_pkg::fault_instance = "";
    sram_fault_pkg::fault_on = 0;
  endtask

  function automatic logic [16:0] random_fault_set();
    logic [16:0] faulty;
    faulty = 17'(random.next32());
    if (faulty == '0 || faulty == '1) faulty = 17'h0a5a5;
    return faulty;
  endfunction

  task automatic finish_test();
    test_hold_edge = -1;
    ahb_write(12'h000, 0);
    wait_ready(200);
    run_may_hold = 0;
  endtask

  task automatic memory_test(logic [16:0] faulty, line_pool traffic = null, int wide_loads = 0);
    logic [16:0] map;
    u_ahb.expected_fail = faulty;
    u_ahb.expected_fail_known = 1;
    start_test(faulty, random.chance(50), traffic, wide_loads);
    wait_done(map);
    if (map !== faulty) fail($sformatf("fail map %h, expected %h", map, faulty));
  endtask

  // Two tests with complementary sets of faulty macros, so every flag is seen set and clear
  task automatic test_mbist();
    logic [16:0] faulty;
    line_pool pool;
    pool = new(48'h0000_0040_0000, 64);
    faulty = random_fault_set();
    memory_test(faulty);
    finish_test();
    for (int i = 0; i < 100; i++) issue(random_load(pool, 0, WAVES - 1, 0, 255));
    wait_drained();

    // Loads keep coming while RUN crosses, so the last ones enter just as the port is held. The wide loads ahead of
    // them keep the engine walking for about 190 clocks after the queue has emptied.
    warm(pool);
    train_divergent(64, 67, pool);
    clocks(FILL_SETTLE_CLOCKS);
    faulty = ~faulty;
    memory_test(faulty, pool, 6);
    print_figure("done_readable_ns", done_latency_ns);
    print_figure("memory_test_clocks", real'(test_length));

    // A core reset after done, with status reads in every hclk cycle around it
    u_ahb.post_status_reads(400);
    hclocks(20);
    core_reset(CORE_RESET_MIN_CLOCKS);
    hclocks(30);
    // RUN is still high, so the test restarts; RUN falls during it, and a second reset ends it
    ahb_write(12'h000, 0);
    hclocks(60);
    core_reset(CORE_RESET_MIN_CLOCKS + 2);
    u_ahb.drain();
    if (u_ahb.observed_done != 1 || u_ahb.observed_fail !== faulty)
      fail($sformatf("after the core reset STATUS.DONE %0d FAIL %h, expected 1 and %h", u_ahb.observed_done,
                     u_ahb.observed_fail, faulty));
    wait_ready(200);
    run_may_hold = 0;
    u_ahb.expected_fail_known = 0;
    for (int i = 0; i < 100; i++) issue(random_load(pool, 0, WAVES - 1, 0, 255));
    wait_drained();
  endtask

  // hresetn alone, synchronous to hclk, at least the minimum length
  task automatic fabric_reset_pulse(int length_clocks);
    @(posedge hclk);
    #(GUARD_NS * 2.0);
    hresetn = 1'b0;
    hclocks(length_clocks);
    #(GUARD_NS * 2.0);
    hresetn = 1'b1;
  endtask

  // hresetn alone, then a write and a read in the first cycle after it
  task automatic fabric_reset_then_access(int length_clocks, logic [31:0] control, output int unsigned read_tag);
    @(posedge hclk);
    #(GUARD_NS * 2.0);
    hresetn = 1'b0;
    u_ahb.pending.delete();
    hclocks(length_clocks);
    void'(u_ahb.post(1, 1, 12'h000, 3'b010, control));
    read_tag = u_ahb.post(1, 0, 12'h000, 3'b010, '0);
    #(GUARD_NS * 2.0);
    hresetn = 1'b1;
  endtask

  task automatic test_reset_fabric();
    line_pool pools [2];
    int unsigned tag;
    logic [16:0] map;
    logic [16:0] faulty;
    pools[0] = new(48'h0000_0050_0000, 64);
    pools[1] = fresh_pool(512);
    fabric.latency_max = 80;
    fabric.ready_percent = 70;

    // Mid-traffic, with a write of STATUS (ignored) and a read of CTRL in the first cycle after
    for (int round = 0; round < 4; round++) begin
      bubble_percent = random.range(0, 40);
      u_ahb.other_ready_percent = random.range(40, 100);
      for (int i = 0; i < 120; i++) issue(random_load(pools[random.below(2)], 0, WAVES - 1, 0, 64));
      u_ahb.post_random(60);
      clocks(random.range(30, 200));
      fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS + random.below(4));
      u_ahb.pending.delete();
      u_ahb.post_random(20);
      wait_issued();
    end
    wait_drained();
    u_ahb.drain();
    u_ahb.other_ready_percent = 100;

    // RUN written and read back in the first cycle after the reset; the test it starts is ended by a core reset
    wait_drained();
    run_may_hold = 1;
    fabric_reset_then_access(FABRIC_RESET_MIN_CLOCKS, 1, tag);
    u_ahb.await(tag);
    if (u_ahb.result_dropped.exists(tag) || u_ahb.result_data[tag] !== 32'd1)
      fail("the write of RUN in the first cycle after hresetn was lost");
    ahb_write(12'h000, 0);
    wait_hold();
    core_reset(CORE_RESET_MIN_CLOCKS);
    wait_ready(20);
    run_may_hold = 0;
    for (int i = 0; i < 60; i++) issue(random_load(pools[random.below(2)], 0, WAVES - 1, 0, 64));
    wait_drained();

    // hresetn in a running test: RUN, DONE and FAIL read 0, and a new RUN lets the running test's done load the copy
    faulty = random_fault_set();
    fork
      start_test(faulty, random.chance(50));
      begin
        wait (test_hold_edge >= 0);
        clocks(2000);
        fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS);
        u_ahb.post_status_reads(40);
        void'(u_ahb.post(1, 0, 12'h000, 3'b010, '0));
        u_ahb.drain();
        if (u_ahb.observed_done != 0 || u_ahb.observed_fail !== '0) fail("STATUS or FAIL set after hresetn");
        if (req_ready === 1'b1) fail("the memory test ended at hresetn");
        u_ahb.expected_fail = faulty;
        u_ahb.expected_fail_known = 1;
        ahb_write(12'h000, 1);
      end
    join
    wait_done(map);
    if (map !== faulty) fail($sformatf("fail map %h after RUN was written again, expected %h", map, faulty));
    finish_test();
    u_ahb.expected_fail_known = 0;
    for (int i = 0; i < 60; i++) issue(random_load(pools[random.below(2)], 0, WAVES - 1, 0, 64));
    wait_drained();
  endtask

  // The first sample after the given one at which the memory test holds the load port
  task automatic wait_hold_after(longint after, output longint hold);
    int waited;
    waited = 0;
    while (ready_fall_edge <= after) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail("the memory test did not hold the load port after RUN or the core reset");
        end_test();
      end
    end
    hold = ready_fall_edge;
  endtask

  // Time from a point to the next hclk rising edge
  function automatic real to_next_hclk(real point);
    real gap;
    gap = HCLK_PERIOD_NS - (point - hclk_rise_time - HCLK_PERIOD_NS * real'(int'($floor((point - hclk_rise_time) /
                                                                                    HCLK_PERIOD_NS))));
    return gap > HCLK_PERIOD_NS - 0.0005 ? gap - HCLK_PERIOD_NS : gap;
  endfunction

  // Core resets across the done crossing of a failing test. RUN stays high, so every reset restarts the test, and the
  // next reset lands in another hclk cycle of the next crossing: from the clk cycle before done rises to the seventh
  // hclk cycle after it. The resets of cycles 1 to 7 clear the core in that hclk cycle. A RUN write of 0 and 1 clears
  // the copy before each crossing, and STATUS and FAIL are read in every hclk cycle around it. A reset after the
  // commit at the sixth or seventh hclk edge must leave DONE set.
  //
  // Done is seen only when req_ready rises two edges later, which is too late for cycles -1 to 1. For those the done
  // edge is taken from the length of the restarted tests before, and the reset ahead of each is lengthened by up to
  // three clocks so that the first hclk edge comes within a clk cycle after done (or, for cycle 1, later), where a
  // done pulse of one or two clocks is still captured.
  task automatic done_crossing_sweep();
    int cycles [9] = '{7, 6, 5, 4, 3, 2, 1, 0, -1};
    logic [16:0] faulty;
    int macro;
    longint length;
    longint hold_after_release;
    longint after;
    wait_drained();
    macro = random.below(MACROS);
    faulty = 17'(1) << macro;
    sram_fault_pkg::fault_instance = macro_token(macro);
    sram_fault_pkg::fault_addr = random.below(macro_words(macro));
    sram_fault_pkg::fault_bit = random.below(macro_width(macro));
    sram_fault_pkg::fault_value = random.chance(50);
    sram_fault_pkg::fault_on = 1;
    u_ahb.expected_fail = faulty;
    u_ahb.expected_fail_known = 1;
    run_may_hold = 1;
    length = -1;
    hold_after_release = -1;
    after = edge_number;
    ahb_write(12'h000, 1);
    foreach (cycles[k]) begin
      longint hold;
      longint done_edge;
      real done_time;
      real edge_time;
      real fall_time;
      int extra;
      wait_hold_after(after, hold);
      if (k > 0) begin
        // req_ready is high for the one cycle after edge r+2 and then held by the restarted test
        if (hold - core_release_edge != 4)
          fail($sformatf("a restarted memory test held the port from the sample %0d edges after the reset",
                         hold - core_release_edge));
        hold_after_release = hold - core_release_edge;
        ahb_write(12'h000, 0);
        ahb_write(12'h000, 1);
      end
      while (edge_number < hold + test_clocks() - 150) @(posedge clk);
      u_ahb.post_status_reads(100);

      if (cycles[k] >= 2) begin
        // Done rose two edges before the first sample that sees req_ready high
        while (ready_rise_edge <= hold) begin
          @(posedge clk);
          if (edge_number > hold + test_clocks() + TEST_SLACK_CLOCKS + 100) begin
            fail("the memory test did not release the load port");
            end_test();
          end
        end
        if (k == 0 && (ready_rise_edge - hold < test_clocks() ||
                       ready_rise_edge - hold > test_clocks() + TEST_SLACK_CLOCKS))
          fail($sformatf("a memory test from an idle core held the port for %0d clocks", ready_rise_edge - hold));
        if (k > 1 && ready_rise_edge - hold != length)
          fail($sformatf("a restarted memory test held the port for %0d clocks, the one before for %0d",
                         ready_rise_edge - hold, length));
        if (k > 0) length = ready_rise_edge - hold;
        done_edge = ready_rise_edge - 2;
        done_time = ready_rise_time - 1.5 * clk_period_ns;
        repeat (cycles[k] - (hclk_rise_time > done_time ? 1 : 0)) @(posedge hclk);
        @(posedge clk);
      end else begin
        done_edge = hold + length - 2;
        do @(posedge clk); while (edge_number < done_edge + (cycles[k] < 0 ? cycles[k] : 0));
        done_time = $realtime - (cycles[k] < 0 ? real'(cycles[k]) * clk_period_ns : 0.0);
        if (cycles[k] == 1) begin
          @(posedge hclk);
          @(posedge clk);
        end
      end

      // rst_n falls in the first half of this clk cycle, at least 100 ps from either edge
      edge_time = $realtime;
      extra = 0;
      if (k + 1 < $size(cycles) && cycles[k + 1] <= 1 && length >= 0) begin
        for (int m = 3; m >= 0; m--) begin
          real gap;
          gap = to_next_hclk(edge_time + real'(5 + m + hold_after_release + length - 2) * clk_period_ns);
          if (cycles[k + 1] == 1 ? gap > clk_period_ns + 0.05 : (gap > 0.05 && gap < clk_period_ns - 0.05)) extra = m;
        end
      end
      #(0.1 + real'(random.below(1000)) / 1000.0 * (clk_period_ns / 2.0 - 0.2));
      fall_time = $realtime;
      rst_n = 1'b0;
      #(clk_period_ns * real'(CORE_RESET_MIN_CLOCKS + extra));
      rst_n = 1'b1;
      after = edge_number;
      u_ahb.drain();
      $display("done crossing: first hclk edge %0.3f ns after done, core reset in hclk cycle %0d (%0.3f ns after done, %0d clocks long): DONE %0d FAIL %h",
               to_next_hclk(done_time), cycles[k], fall_time - done_time, CORE_RESET_MIN_CLOCKS + extra,
               u_ahb.observed_done, u_ahb.observed_fail);
      if (cycles[k] == 7 && (u_ahb.observed_done != 1 || u_ahb.observed_fail !== faulty))
        fail($sformatf("STATUS.DONE %0d FAIL %h after a core reset seven hclk edges after done, expected 1 and %h",
                       u_ahb.observed_done, u_ahb.observed_fail, faulty));
    end

    // The last reset restarted the test; RUN falls and a core reset ends it
    ahb_write(12'h000, 0);
    clocks(20);
    if (req_ready !== 1'b1) core_reset(CORE_RESET_MIN_CLOCKS);
    wait_ready(100);
    sram_fault_pkg::fault_on = 0;
    sram_fault_pkg::fault_instance = "";
    run_may_hold = 0;
    model.invalidate_cache();
    u_ahb.expected_fail_known = 0;
  endtask

  // Resets at their minimum lengths from random states and across the RUN and done crossings
  task automatic test_reset_min();
    line_pool pools [2];
    logic [31:0] data;
    logic [16:0] map;
    int unsigned tag;
    pools[0] = new(48'h0000_0060_0000, 64);
    pools[1] = fresh_pool(512);
    fabric.latency_max = 60;
    fabric.ready_percent = 70;

    // Each reset alone and both together, from random traffic
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 80; i++) issue(random_load(pools[random.below(2)], 0, WAVES - 1, 0, 64));
      u_ahb.post_random(30);
      clocks(random.range(20, 150));
      case (round % 3)
        0: core_reset(CORE_RESET_MIN_CLOCKS);
        1: begin
          fabric_reset_then_access(FABRIC_RESET_MIN_CLOCKS, 0, tag);
          u_ahb.await(tag);
          if (u_ahb.result_dropped.exists(tag) || u_ahb.result_data[tag] !== '0) fail("CTRL read after hresetn");
        end
        default: fork
          core_reset(CORE_RESET_MIN_CLOCKS);
          fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS);
        join
      endcase
      wait_issued();
      u_ahb.pending.delete();
    end
    wait_drained();
    u_ahb.drain();

    // RUN high for one hclk cycle, with a reset in each clk cycle of its crossing
    for (int step = 0; step < 12; step++) begin
      int unsigned first;
      wait_drained();
      run_may_hold = 1;
      while (!u_ahb.idle()) @(posedge hclk);
      first = u_ahb.post(1, 1, 12'h000, 3'b010, 1);
      void'(u_ahb.post(1, 1, 12'h000, 3'b010, 0));
      u_ahb.await(first);
      if (step < 8) begin
        clocks(step);
        core_reset(CORE_RESET_MIN_CLOCKS);
      end else if (step < 10) begin
        hclocks(step - 8);
        fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS);
      end else begin
        hclocks(step - 10);
        fork
          core_reset(CORE_RESET_MIN_CLOCKS);
          fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS);
        join
      end
      clocks(20);
      // A test that began and was not reset runs unrecorded; a core reset ends it
      if (req_ready !== 1'b1) core_reset(CORE_RESET_MIN_CLOCKS);
      wait_ready(20);
      run_may_hold = 0;
      ahb_read(12'h004, data);
      if (data !== '0) fail($sformatf("STATUS %h after a reset in the RUN crossing", data));
      for (int i = 0; i < 20; i++) issue(random_load(pools[0], 0, WAVES - 1, 0, 64));
    end
    wait_drained();

    done_crossing_sweep();
    for (int i = 0; i < 20; i++) issue(random_load(pools[0], 0, WAVES - 1, 0, 64));
    wait_drained();

    // A finished test's done crossing to hclk, with a fabric reset as it starts
    begin
      logic [16:0] faulty;
      faulty = 17'(1) << random.below(MACROS);
      u_ahb.expected_fail = faulty;
      u_ahb.expected_fail_known = 1;
      start_test(faulty, 1);
      wait_ready(TEST_SLACK_CLOCKS + 100);
      u_ahb.post_status_reads(60);
      fabric_reset_pulse(FABRIC_RESET_MIN_CLOCKS);
      u_ahb.drain();
      if (u_ahb.observed_done != 0 || u_ahb.observed_fail !== '0)
        fail($sformatf("STATUS %0d FAIL %h after hresetn in the done crossing", u_ahb.observed_done,
                       u_ahb.observed_fail));
      ahb_write(12'h000, 0);
      wait_ready(100);
      run_may_hold = 0;
      model.invalidate_cache();
      u_ahb.expected_fail_known = 0;
      for (int i = 0; i < 20; i++) issue(random_load(pools[0], 0, WAVES - 1, 0, 64));
    end
    wait_drained();
  endtask

  string period_text;

  function automatic longint unsigned name_hash(string text);
    longint unsigned hash;
    hash = 64'd1469598103934665603;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ 64'(text[i])) * 64'd1099511628211;
    return hash;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) clk_period_ns = period_text.atoreal();
    random = new(seed * 64'd1000003 + name_hash(test_name));
    factory = new(random);
    model = new();
    fabric = new(random, model);
    presented = null;
    req_valid = 1'b0;
    req_wave = '0;
    req_dest = '0;
    req_pc_hash = '0;
    req_base = '0;
    req_mask = '0;
    req_offset = '0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "order": test_order();
      "queue_full": test_queue_full();
      "mbist": test_mbist();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_min": test_reset_min();
      "same_line": test_same_line();
      "claims": test_claims();
      "random": test_random();
      "streams": test_streams();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    end_test();
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not end");
    end_test();
  end

endmodule
