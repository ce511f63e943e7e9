// Testbench of the cache's victim choice and pseudo-LRU order, one load at a time
`timescale 1ns/1ps

module cfu_replacement_tb;

  import cfu_pkg::*;
  import cfu_ref_model::*;
  import cfu_stimulus::*;
  import cfu_fabric::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CLOCKS = 8;
  localparam int FABRIC_RESET_CLOCKS = 4;

  // Idle clocks after a load has returned and its fill has arrived. The fill writer still needs a read and a write
  // slot, which an idle unit grants within a few clocks, so this leaves a wide margin before the next lookup.
  localparam int QUIET_CLOCKS = 10;

  localparam int ACCEPT_LIMIT_CLOCKS = 100;
  localparam int RETURN_LIMIT_CLOCKS = 2000;
  localparam longint WATCHDOG_CLOCKS = 2_000_000;

  // Result edges of a one-line load, the vector result from an idle engine at 9 + L
  localparam int DECISION_EDGES = 5;
  localparam int IDLE_VECTOR_EDGES = 10;

  // Lines and random part
  localparam int SET_LINES = 8;
  localparam int RANDOM_LINES = 6;
  localparam int RANDOM_LOADS = 320;
  localparam int RANDOM_SETS = 16;

  // Predictor entries
  localparam int UNIFORM_PC_FIRST = 0;
  localparam int DIVERGENT_PC_FIRST = 16;
  localparam int PC_SPREAD = 16;

  real clk_period_ns = 0.714;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Unit ports
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [WAVE_W-1:0]      req_wave = '0;
  logic [DEST_W-1:0]      req_dest = '0;
  logic [PC_HASH_W-1:0]   req_pc_hash = '0;
  logic [ADDR_W-1:0]      req_base = '0;
  logic [LANES-1:0]       req_mask = '0;
  logic [LANES*32-1:0]    req_offset = '0;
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
  logic                   miss_ready = 1'b0;
  logic [MISS_ID_W-1:0]   miss_id;
  logic [LINE_ADDR_W-1:0] miss_addr;
  logic                   fill_valid = 1'b0;
  logic [MISS_ID_W-1:0]   fill_id = '0;
  logic [LINE_W-1:0]      fill_data = '0;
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

  // Register bus idle, scan off
  assign hsel = 1'b0;
  assign haddr = '0;
  assign htrans = 2'b00;
  assign hwrite = 1'b0;
  assign hsize = 3'b010;
  assign hwdata = '0;
  assign hready = 1'b1;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  typedef struct {
    longint edge_number;
    logic [MISS_ID_W-1:0] id;
    logic [LINE_ADDR_W-1:0] line;
  } request_t;

  longint unsigned seed = 1;
  random_source random;
  random_source noise;
  cfu_model model;
  fabric_model fabric;
  bit finished = 0;

  // Port bookkeeping
  longint edge_number = 0;
  int reset_samples = 0;
  cfu_load presented;
  request_t requests [$];
  longint sres_edges [$];
  longint squash_edges [$];
  longint vres_edges [$];

  // Cache model: the line in each way, its valid bit and the tree. A root of 1 sends the victim to ways 2 and 3, and a
  // pair bit of 1 to the odd way of its pair.
  logic [LINE_ADDR_W-1:0] way_line [SETS][WAYS];
  bit way_valid [SETS][WAYS];
  bit tree_root [SETS];
  bit tree_pair [SETS][2];
  logic [TAG_W-1:0] set_tag [SETS][SET_LINES];

  // Counts and coverage
  int loads = 0;
  int hits = 0;
  int misses = 0;
  int uniform_loads = 0;
  int divergent_loads = 0;
  int pipeline_hits = 0;
  int engine_hits = 0;
  int diverted_hits = 0;
  int invalid_victims = 0;
  int tree_victims = 0;
  bit [7:0] tree_decisions [SETS];
  int all_states_sets = 0;

  function automatic real period_from_plusargs();
    string text;
    if ($value$plusargs("period_ns=%s", text)) return text.atoreal();
    return 0.714;
  endfunction

  function automatic void stop_fail(string text);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  // Core clock: at each falling edge the inputs for the next rising edge are driven and the outputs are sampled as
  // that edge will take them
  initial begin
    clk_period_ns = period_from_plusargs();
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      edge_number++;
      if (model != null && !finished) begin
        drive_inputs();
        sample_outputs();
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(period_from_plusargs() * real'(WATCHDOG_CLOCKS));
    stop_fail("watchdog: the run did not end");
  end

  function automatic void drive_inputs();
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
      req_wave = WAVE_W'(noise.next32());
      req_dest = DEST_W'(noise.next32());
      req_pc_hash = PC_HASH_W'(noise.next32());
      req_base = ADDR_W'(noise.next64());
      req_mask = noise.next32();
      for (int i = 0; i < LANES; i++) req_offset[32*i +: 32] = noise.next32();
    end
    fabric.drive(edge_number - 1, !rst_n);
    miss_ready = fabric.miss_ready;
    fill_valid = fabric.fill_valid;
    fill_id = fabric.fill_id;
    fill_data = fabric.fill_data;
  endfunction

  function automatic void sample_outputs();
    if (!rst_n) begin
      reset_samples++;
      if (req_ready !== 1'b0) stop_fail("req_ready high while rst_n is low");
      if (miss_valid !== 1'b0) stop_fail("miss_valid high while rst_n is low");
      if (reset_samples == 1) begin
        model.reset_core();
        fabric.reset();
      end
      return;
    end
    reset_samples = 0;

    if ($isunknown({req_ready, sres_valid, vres_valid, squash_valid, miss_valid}))
      stop_fail($sformatf("edge %0d: req_ready %b sres_valid %b vres_valid %b squash_valid %b miss_valid %b",
                          edge_number, req_ready, sres_valid, vres_valid, squash_valid, miss_valid));

    model.decide(edge_number, sres_valid, sres_wave, sres_dest, sres_lanes, sres_word, sres_data,
                 squash_valid, squash_wave, squash_dest);
    if (sres_valid) sres_edges.push_back(edge_number);
    if (squash_valid) squash_edges.push_back(edge_number);
    if (vres_valid) begin
      vres_edges.push_back(edge_number);
      void'(model.vector_result(edge_number, vres_wave, vres_dest, vres_lanes, vres_data));
    end

    if (req_valid && req_ready) begin
      model.accept(presented, edge_number);
      presented = null;
    end

    if (miss_valid && miss_ready) begin
      request_t request;
      request.edge_number = edge_number;
      request.id = miss_id;
      request.line = miss_addr;
      requests.push_back(request);
    end
    fabric.sample(edge_number, miss_valid, miss_id, miss_addr);

    if (model.errors != 0) stop_fail($sformatf("edge %0d: the reference model found %0d errors", edge_number,
                                               model.errors));
  endfunction

  // Cache model
  function automatic void clear_cache_model();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_valid[set][way] = 0;
        way_line[set][way] = '0;
      end
      tree_root[set] = 0;
      tree_pair[set][0] = 0;
      tree_pair[set][1] = 0;
    end
  endfunction

  function automatic int find_way(int set, logic [LINE_ADDR_W-1:0] line);
    for (int way = 0; way < WAYS; way++) begin
      if (way_valid[set][way] && way_line[set][way] == line) return way;
    end
    return -1;
  endfunction

  function automatic int tree_way(int set);
    int pair;
    pair = int'(tree_root[set]);
    return 2 * pair + int'(tree_pair[set][pair]);
  endfunction

  function automatic int victim_way(int set);
    for (int way = 0; way < WAYS; way++) begin
      if (!way_valid[set][way]) return way;
    end
    return tree_way(set);
  endfunction

  function automatic int tree_state(int set);
    return 4 * int'(tree_root[set]) + 2 * int'(tree_pair[set][0]) + int'(tree_pair[set][1]);
  endfunction

  // Point the tree away from a way
  function automatic void touch(int set, int way);
    tree_root[set] = way < 2;
    tree_pair[set][way / 2] = (way % 2) == 0;
  endfunction

  function automatic void replace(int set, logic [LINE_ADDR_W-1:0] line);
    int way;
    way = victim_way(set);
    if (way_valid[set][way]) begin
      tree_decisions[set][tree_state(set)] = 1'b1;
      tree_victims++;
    end else begin
      invalid_victims++;
    end
    way_valid[set][way] = 1;
    way_line[set][way] = line;
    touch(set, way);
  endfunction

  function automatic string describe_set(int set);
    string text;
    text = $sformatf("set %0d ways", set);
    for (int way = 0; way < WAYS; way++) begin
      if (way_valid[set][way]) text = {text, $sformatf(" %0d:%h", way, way_line[set][way])};
      else text = {text, $sformatf(" %0d:invalid", way)};
    end
    return {text, $sformatf(", tree root %0d pair0 %0d pair1 %0d", tree_root[set], tree_pair[set][0],
                            tree_pair[set][1])};
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] set_line(int set, int index);
    return {set_tag[set][index], SET_W'(set)};
  endfunction

  // Distinct tags per set
  function automatic void draw_tags();
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < SET_LINES; index++) begin
        bit repeated;
        do begin
          logic [63:0] value;
          value = random.next64();
          set_tag[set][index] = value[TAG_W-1:0];
          repeated = 0;
          for (int other = 0; other < index; other++) begin
            if (set_tag[set][other] == set_tag[set][index]) repeated = 1;
          end
        end while (repeated);
      end
    end
  endfunction

  // Loads
  function automatic logic [OFFSET_W-1:0] pick_delta();
    case (random.below(4))
      0: return '0;
      1: return 32'(random.below(4096));
      2: return random.next32() & 32'h000f_ffff;
      default: return random.next32() % 32'hffff_ff00;
    endcase
  endfunction

  function automatic logic [LANES-1:0] pick_mask(bit divergent);
    logic [LANES-1:0] mask;
    case (random.below(6))
      0, 1: mask = '1;
      2: mask = LANES'(1) << random.below(LANES);
      3: mask = 32'h0000_ffff;
      default: mask = random.next32();
    endcase
    if ($countones(mask) < (divergent ? 2 : 1)) mask = '1;
    return mask;
  endfunction

  // Own entries for each kind, crossing over one time in five
  function automatic int pick_pc(bit divergent);
    bit own;
    own = random.chance(80);
    if (divergent == own) return DIVERGENT_PC_FIRST + random.below(PC_SPREAD);
    return UNIFORM_PC_FIRST + random.below(PC_SPREAD);
  endfunction

  // Active lanes on one line, at least two dwords if divergent
  function automatic cfu_load build_load(logic [LINE_ADDR_W-1:0] line, bit divergent);
    cfu_load load;
    logic [OFFSET_W-1:0] delta;
    logic [OFFSET_W-1:0] common;
    int dword [LANES];
    int active [$];
    load = new();
    load.wave = WAVE_W'(random.below(WAVES));
    load.dest = DEST_W'(random.below(256));
    load.pc_hash = PC_HASH_W'(pick_pc(divergent));
    load.mask = pick_mask(divergent);
    delta = pick_delta();
    load.base = {line, 6'd0} - {{(ADDR_W-OFFSET_W){1'b0}}, delta};
    common = delta + 32'(random.below(DWORDS_PER_LINE)) * 4;
    common += 32'(random.below(4));

    for (int i = 0; i < LANES; i++) begin
      dword[i] = random.below(DWORDS_PER_LINE);
      if (load.mask[i]) active.push_back(i);
    end
    if (divergent && dword[active[0]] == dword[active[1]]) begin
      dword[active[1]] = (dword[active[0]] + 1) % DWORDS_PER_LINE;
    end

    for (int i = 0; i < LANES; i++) begin
      if (!load.mask[i]) load.offset[i] = random.chance(30) ? common : random.next32();
      else if (divergent) load.offset[i] = delta + 32'(dword[i]) * 4 + 32'(random.below(4));
      else load.offset[i] = common;
    end
    return load;
  endfunction

  function automatic string describe_seen(longint accepted);
    string text;
    text = "seen:";
    if (requests.size() == 0) text = {text, " no miss request"};
    foreach (requests[k]) begin
      text = {text, $sformatf(" miss request slot %0d line %h at edge +%0d", requests[k].id, requests[k].line,
                              requests[k].edge_number - accepted)};
    end
    foreach (sres_edges[k]) text = {text, $sformatf(", scalar result at +%0d", sres_edges[k] - accepted)};
    foreach (squash_edges[k]) text = {text, $sformatf(", squash at +%0d", squash_edges[k] - accepted)};
    foreach (vres_edges[k]) text = {text, $sformatf(", vector result at +%0d", vres_edges[k] - accepted)};
    if (sres_edges.size() + squash_edges.size() + vres_edges.size() == 0) text = {text, ", no result"};
    return text;
  endfunction

  // Port outcome against the model, empty when it matches
  function automatic string judge(cfu_load load, logic [LINE_ADDR_W-1:0] line, bit hit);
    longint accepted;
    bit pipeline;
    accepted = load.accept_edge;
    pipeline = load.predicted_uniform;
    if (hit) begin
      if (requests.size() != 0) return "a miss request for a line the model holds";
      if (pipeline && load.uniform) begin
        if (sres_edges.size() != 1 || sres_edges[0] != accepted + DECISION_EDGES)
          return "no single scalar result at edge +5";
        if (squash_edges.size() != 0 || vres_edges.size() != 0) return "a squash or vector result beside the hit";
      end else begin
        if (sres_edges.size() != 0) return "a scalar result for a load that must be diverted";
        if (pipeline && (squash_edges.size() != 1 || squash_edges[0] != accepted + DECISION_EDGES))
          return "no single squash at edge +5";
        if (!pipeline && squash_edges.size() != 0) return "a squash of a load predicted divergent";
        if (vres_edges.size() != 1 || vres_edges[0] != accepted + IDLE_VECTOR_EDGES)
          return "no single vector result at edge +10, as an idle engine's hit gives";
      end
    end else begin
      if (requests.size() != 1) return $sformatf("%0d miss requests where exactly one is due", requests.size());
      if (requests[0].line != line) return "a miss request for another line";
      if (pipeline && requests[0].id == MISS_ID_W'(MISS_SLOTS - 1))
        return "the pipeline's miss on the engine's reserved slot";
      if (!pipeline && requests[0].id != MISS_ID_W'(MISS_SLOTS - 1))
        return "the engine's miss on a slot other than its reserved one";
      if (sres_edges.size() != 0) return "a scalar result for a load that missed";
      if (pipeline && (squash_edges.size() != 1 || squash_edges[0] != accepted + DECISION_EDGES))
        return "no single squash at edge +5";
      if (!pipeline && squash_edges.size() != 0) return "a squash of a load predicted divergent";
      if (vres_edges.size() != 1) return "no single vector result";
    end
    return "";
  endfunction

  task automatic wait_quiet(cfu_load load, logic [LINE_ADDR_W-1:0] line);
    int waited;
    waited = 0;
    while (presented != null) begin
      @(posedge clk);
      waited++;
      if (waited > ACCEPT_LIMIT_CLOCKS)
        stop_fail($sformatf("load of line %h not accepted in %0d clocks", line, ACCEPT_LIMIT_CLOCKS));
    end
    waited = 0;
    while (model.in_flight() != 0 || fabric.outstanding() != 0 || fabric.request_open) begin
      @(posedge clk);
      waited++;
      if (waited > RETURN_LIMIT_CLOCKS)
        stop_fail($sformatf("load of line %h not returned in %0d clocks; %s; %s", line, RETURN_LIMIT_CLOCKS,
                            describe_seen(load.accept_edge), fabric.describe()));
    end
    repeat (QUIET_CLOCKS) @(posedge clk);
  endtask

  // One load on its own
  task automatic run_load(logic [LINE_ADDR_W-1:0] line, bit divergent, output int way);
    cfu_load load;
    int set;
    int hit_way;
    string verdict;
    string state_before;
    set = int'(line[SET_W-1:0]);
    hit_way = find_way(set, line);
    state_before = describe_set(set);
    load = build_load(line, divergent);

    requests.delete();
    sres_edges.delete();
    squash_edges.delete();
    vres_edges.delete();
    presented = load;
    wait_quiet(load, line);

    verdict = judge(load, line, hit_way >= 0);
    if (verdict != "") begin
      string kind;
      string predicted;
      string expected;
      kind = divergent ? "divergent" : "uniform";
      predicted = load.predicted_uniform ? "uniform" : "divergent";
      if (hit_way >= 0) expected = $sformatf("the model hits way %0d", hit_way);
      else expected = $sformatf("the model misses and replaces way %0d", victim_way(set));
      stop_fail($sformatf("line %h, %s load predicted %s, accepted at edge %0d: %s; model %s; %s; %s", line, kind,
                          predicted, load.accept_edge, expected, state_before, verdict,
                          describe_seen(load.accept_edge)));
      return;
    end

    loads++;
    if (divergent) divergent_loads++;
    else uniform_loads++;
    if (hit_way >= 0) begin
      hits++;
      if (load.predicted_uniform) pipeline_hits++;
      else engine_hits++;
      if (load.predicted_uniform && divergent) diverted_hits++;
      touch(set, hit_way);
      way = hit_way;
    end else begin
      misses++;
      way = victim_way(set);
      replace(set, line);
    end
  endtask

  // Directed order for one set: fill the four ways, then reach each of the four tree states in which the unused pair
  // bit points the other way from the used one, so a victim taken with the wrong bit of the tree is another way. The
  // first hit lands in the pair that the root must pick and sets that pair's bit, the second sets the other pair's
  // bit and turns the root back. The victim's old line is then loaded again, so a wrong victim shows up as a hit.
  task automatic directed_set(int set);
    int order [4];
    int way;
    logic [LINE_ADDR_W-1:0] evicted;
    for (int index = 0; index < WAYS; index++) run_load(set_line(set, index), random.chance(50), way);

    for (int k = 0; k < 4; k++) order[k] = k;
    for (int k = 3; k > 0; k--) begin
      int other;
      int swap;
      other = random.below(k + 1);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end

    foreach (order[k]) begin
      int chosen_pair;
      int chosen_bit;
      int index;
      int fresh [$];
      chosen_pair = order[k] / 2;
      chosen_bit = order[k] % 2;

      run_load(way_line[set][2 * chosen_pair + 1 - chosen_bit], k % 2 == 1, way);
      run_load(way_line[set][2 * (1 - chosen_pair) + chosen_bit], k % 2 == 0, way);
      if (tree_way(set) != 2 * chosen_pair + chosen_bit || tree_pair[set][0] == tree_pair[set][1])
        stop_fail($sformatf("directed order of %s missed its tree state", describe_set(set)));

      for (int line_index = 0; line_index < SET_LINES; line_index++) begin
        if (find_way(set, set_line(set, line_index)) < 0) fresh.push_back(line_index);
      end
      evicted = way_line[set][victim_way(set)];
      index = fresh[random.below(fresh.size())];
      run_load(set_line(set, index), random.chance(50), way);
      run_load(evicted, random.chance(50), way);
    end
  endtask

  // Random loads over a few sets from empty
  task automatic random_loads(int count);
    int sets [$];
    int way;
    while (sets.size() < RANDOM_SETS) begin
      int set;
      set = random.below(SETS);
      if (!(set inside {sets})) sets.push_back(set);
    end
    repeat (count) begin
      int set;
      int index;
      set = sets[random.below(RANDOM_SETS)];
      index = random.below(RANDOM_LINES);
      run_load(set_line(set, index), random.chance(50), way);
    end
  endtask

  // A point in the first half of a clk cycle, at least 100 ps away from either edge
  task automatic reset_phase();
    @(posedge clk);
    #(0.1 + real'(random.below(1000)) / 1000.0 * (clk_period_ns / 2.0 - 0.2));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > ACCEPT_LIMIT_CLOCKS) stop_fail("req_ready not high after reset");
    end
  endtask

  // Both resets at start
  task automatic start_up();
    repeat (FABRIC_RESET_CLOCKS) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    repeat (2) @(posedge clk);
    reset_phase();
    rst_n = 1'b1;
    wait_ready();
  endtask

  // Core reset alone between loads
  task automatic core_reset();
    reset_phase();
    rst_n = 1'b0;
    #(clk_period_ns * real'(CORE_RESET_CLOCKS));
    rst_n = 1'b1;
    clear_cache_model();
    wait_ready();
  endtask

  // Tree states that took a victim
  localparam bit [7:0] DISAGREEING_STATES = 8'b0110_0110;

  function automatic void check_coverage();
    for (int set = 0; set < SETS; set++) begin
      if ((tree_decisions[set] & DISAGREEING_STATES) != DISAGREEING_STATES)
        stop_fail($sformatf("set %0d: tree states %b took a victim, short of %b", set, tree_decisions[set],
                            DISAGREEING_STATES));
      if (tree_decisions[set] == 8'hff) all_states_sets++;
    end
    if (pipeline_hits == 0 || engine_hits == 0)
      stop_fail($sformatf("hits from the pipeline %0d and from the engine %0d", pipeline_hits, engine_hits));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    noise = new(seed ^ 64'h5bd1_e995);
    presented = null;
    for (int set = 0; set < SETS; set++) tree_decisions[set] = '0;
    clear_cache_model();
    draw_tags();
    model = new();
    fabric = new(noise, model);
    fabric.latency_min = 1;
    fabric.latency_max = 12;
    fabric.ready_percent = 70;
    $display("replacement order, seed %0d, clk period %0.3f ns", seed, period_from_plusargs());

    start_up();
    for (int set = 0; set < SETS; set++) directed_set(set);
    if (!finished) $display("directed: %0d loads, %0d hits, %0d misses", loads, hits, misses);
    core_reset();
    random_loads(RANDOM_LOADS);
    check_coverage();
    if (model.errors != 0) stop_fail($sformatf("the reference model found %0d errors", model.errors));

    if (!finished) begin
      $display("clocks %0d", edge_number);
      $display("loads %0d (uniform %0d, divergent %0d), hits %0d, misses %0d", loads, uniform_loads, divergent_loads,
               hits, misses);
      $display("hits looked up by the pipeline %0d (%0d of them also by the engine), by the engine alone %0d",
               pipeline_hits, diverted_hits, engine_hits);
      $display("victims %0d into invalid ways and %0d by the tree, %0d sets with a victim from all eight tree states",
               invalid_victims, tree_victims, all_states_sets);
      $display("miss requests %0d, fills %0d", model.miss_requests, model.fills);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
