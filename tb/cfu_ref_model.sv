// Reference model of the constant-fetch unit at the level of whole loads
package cfu_ref_model;

  import cfu_pkg::*;

  // Clocks after a fill's arrival by which its line is surely written into the cache
  localparam int FILL_SETTLE_CLOCKS = 200;

  // Clock edges from acceptance to the decision sampled at the ports
  localparam int DECISION_CLOCKS = 5;

  // Clock edges from acceptance until the load's predictor update is visible to a new read
  localparam int UPDATE_VISIBLE_CLOCKS = 4;

  // Fabric memory: every dword is a fixed function of its address
  function automatic logic [31:0] memory_dword(logic [ADDR_W-1:0] address);
    logic [63:0] x;
    x = {18'd0, address[ADDR_W-1:2]} ^ 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  function automatic logic [LINE_W-1:0] memory_line(logic [LINE_ADDR_W-1:0] line);
    logic [LINE_W-1:0] data;
    for (int d = 0; d < DWORDS_PER_LINE; d++) begin
      data[32*d +: 32] = memory_dword({line, d[3:0], 2'b00});
    end
    return data;
  endfunction

  function automatic logic [SET_W-1:0] line_set(logic [LINE_ADDR_W-1:0] line);
    return line[SET_W-1:0];
  endfunction

  // One load as the issue stage sends it, with what the model derives
  class cfu_load;
    int unsigned serial;
    int tag;
    longint accept_edge;
    logic [WAVE_W-1:0] wave;
    logic [DEST_W-1:0] dest;
    logic [PC_HASH_W-1:0] pc_hash;
    logic [ADDR_W-1:0] base;
    logic [LANES-1:0] mask;
    logic [OFFSET_W-1:0] offset [LANES];

    bit predicted_uniform;
    int leader;
    bit uniform;
    bit decided;
    bit diverted;
    bit squashed;
    longint decision_edge;

    function new();
      serial = 0;
      tag = 0;
      accept_edge = -1;
      wave = '0;
      dest = '0;
      pc_hash = '0;
      base = '0;
      mask = '0;
      foreach (offset[i]) offset[i] = '0;
      predicted_uniform = 0;
      leader = -1;
      uniform = 0;
      decided = 0;
      diverted = 0;
      squashed = 0;
      decision_edge = -1;
    endfunction

    function logic [LANES*OFFSET_W-1:0] offset_bus();
      logic [LANES*OFFSET_W-1:0] bus;
      for (int i = 0; i < LANES; i++) bus[OFFSET_W*i +: OFFSET_W] = offset[i];
      return bus;
    endfunction

    function logic [ADDR_W-1:0] lane_address(int lane);
      return base + {{(ADDR_W-OFFSET_W){1'b0}}, offset[lane]};
    endfunction

    function logic [LINE_ADDR_W-1:0] lane_line(int lane);
      logic [ADDR_W-1:0] address;
      address = lane_address(lane);
      return address[ADDR_W-1:6];
    endfunction

    function int lowest_active();
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) return i;
      end
      return -1;
    endfunction

    // Distinct lines summed over the groups of lanes that the engine walks
    function int distinct_lines(int group_lanes);
      int total;
      total = 0;
      for (int g = 0; g < LANES; g += group_lanes) begin
        logic [LINE_ADDR_W-1:0] seen [$];
        for (int i = g; i < g + group_lanes; i++) begin
          if (mask[i]) begin
            logic [LINE_ADDR_W-1:0] line;
            bit found;
            line = lane_line(i);
            found = 0;
            foreach (seen[k]) begin
              if (seen[k] == line) found = 1;
            end
            if (!found) seen.push_back(line);
          end
        end
        total += seen.size();
      end
      return total;
    endfunction

    function logic [127:0] scalar_data();
      logic [ADDR_W-1:0] address;
      logic [127:0] data;
      address = lane_address(leader);
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = memory_dword({address[ADDR_W-1:4], k[1:0], 2'b00});
      end
      return data;
    endfunction

    function logic [1:0] scalar_word();
      logic [ADDR_W-1:0] address;
      address = lane_address(leader);
      return address[3:2];
    endfunction

    function logic [LANES*32-1:0] vector_data();
      logic [LANES*32-1:0] data;
      data = '0;
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) data[32*i +: 32] = memory_dword(lane_address(i));
      end
      return data;
    endfunction

    function bit needs_line(logic [LINE_ADDR_W-1:0] line);
      for (int i = 0; i < LANES; i++) begin
        if (mask[i] && lane_line(i) == line) return 1;
      end
      return 0;
    endfunction

    function string describe();
      return $sformatf("load %0d (wave %0d dest %0h pc %0h mask %h accepted at edge %0d)",
                       serial, wave, dest, pc_hash, mask, accept_edge);
    endfunction
  endclass

  // Predictor: 2-bit counter and leader lane per entry
  class predictor_model;
    bit [1:0] counter [PRED_ENTRIES];
    bit [LANE_W-1:0] leader [PRED_ENTRIES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < PRED_ENTRIES; i++) begin
        counter[i] = 2'd2;
        leader[i] = '0;
      end
    endfunction

    function void predict(cfu_load load);
      int entry;
      int predicted_lane;
      entry = int'(load.pc_hash);
      predicted_lane = int'(leader[entry]);
      load.predicted_uniform = counter[entry] >= 2'd2;
      if (load.mask[predicted_lane]) load.leader = predicted_lane;
      else load.leader = load.lowest_active();
      load.uniform = load.mask != '0;
      for (int i = 0; i < LANES; i++) begin
        if (load.mask[i] && load.offset[i] != load.offset[load.leader]) load.uniform = 0;
      end
    endfunction

    function void update(cfu_load load);
      int entry;
      entry = int'(load.pc_hash);
      if (load.uniform) begin
        if (counter[entry] != 2'd3) counter[entry] = counter[entry] + 2'd1;
      end else begin
        if (counter[entry] != 2'd0) counter[entry] = counter[entry] - 2'd1;
      end
      if (load.mask != '0) leader[entry] = LANE_W'(load.lowest_active());
    endfunction
  endclass

  typedef struct {
    longint arrival;
    logic [LINE_ADDR_W-1:0] line;
  } fill_event_t;

  // Scoreboard: predicts each load's outcome and checks what the ports show
  class cfu_model;
    predictor_model predictor;
    cfu_load pipeline [$];
    cfu_load unapplied [$];
    cfu_load outstanding [WAVES][$];
    cfu_load squashed_recent [$];
    longint line_fill [logic [LINE_ADDR_W-1:0]];
    fill_event_t set_fills [SETS][$];
    bit requested [logic [LINE_ADDR_W-1:0]];
    int unsigned next_serial;
    int errors;
    int error_limit;

    // Counters and figures
    int accepted;
    int delivered;
    int squashes;
    int divergent_returns;
    int miss_requests;
    int fills;
    int max_hit_clocks;
    int max_verdict_clocks;
    int max_outstanding_diverted;
    int outstanding_diverted;

    function new();
      predictor = new();
      next_serial = 0;
      errors = 0;
      error_limit = 20;
      accepted = 0;
      delivered = 0;
      squashes = 0;
      divergent_returns = 0;
      miss_requests = 0;
      fills = 0;
      max_hit_clocks = 0;
      max_verdict_clocks = 0;
      max_outstanding_diverted = 0;
      outstanding_diverted = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR %0t: %s", $realtime, text);
    endfunction

    // Core reset: every load in flight is lost, the predictor and cache start over
    function void reset_core();
      pipeline.delete();
      unapplied.delete();
      squashed_recent.delete();
      for (int w = 0; w < WAVES; w++) outstanding[w].delete();
      outstanding_diverted = 0;
      predictor.reset();
      invalidate_cache();
      requested.delete();
    endfunction

    function void invalidate_cache();
      line_fill.delete();
      for (int s = 0; s < SETS; s++) set_fills[s].delete();
    endfunction

    function int in_flight();
      int total;
      total = 0;
      for (int w = 0; w < WAVES; w++) total += outstanding[w].size();
      return total;
    endfunction

    function int wave_in_flight(int wave);
      return outstanding[wave].size();
    endfunction

    function string oldest_load();
      cfu_load oldest;
      string text;
      oldest = null;
      for (int w = 0; w < WAVES; w++) begin
        if (outstanding[w].size() != 0) begin
          if (oldest == null) oldest = outstanding[w][0];
          else if (outstanding[w][0].accept_edge < oldest.accept_edge) oldest = outstanding[w][0];
        end
      end
      if (oldest == null) return "none";
      text = oldest.describe();
      for (int i = 0; i < LANES; i++) begin
        if (oldest.mask[i]) text = {text, $sformatf(" %0d:%h", i, oldest.lane_line(i))};
      end
      return text;
    endfunction

    function int oldest_age(longint now);
      int age;
      age = 0;
      for (int w = 0; w < WAVES; w++) begin
        if (outstanding[w].size() != 0) begin
          if (int'(now - outstanding[w][0].accept_edge) > age) age = int'(now - outstanding[w][0].accept_edge);
        end
      end
      return age;
    endfunction

    // Predictor updates of the loads accepted at or before the given edge
    function void apply_updates(longint last_edge);
      while (unapplied.size() != 0) begin
        if (unapplied[0].accept_edge > last_edge) break;
        predictor.update(unapplied.pop_front());
      end
    endfunction

    // A load accepted at this edge
    function void accept(cfu_load load, longint now);
      load.serial = next_serial++;
      load.accept_edge = now;
      apply_updates(now - UPDATE_VISIBLE_CLOCKS);
      predictor.predict(load);
      pipeline.push_back(load);
      unapplied.push_back(load);
      outstanding[load.wave].push_back(load);
      accepted++;
    endfunction

    // Cache knowledge from fills seen at the fabric port
    function bit possibly_cached(logic [LINE_ADDR_W-1:0] line, longint now);
      return line_fill.exists(line) && line_fill[line] < now;
    endfunction

    function bit surely_cached(logic [LINE_ADDR_W-1:0] line, longint now);
      longint filled;
      if (!line_fill.exists(line)) return 0;
      filled = line_fill[line];
      if (now - filled < FILL_SETTLE_CLOCKS) return 0;
      for (int k = 0; k < set_fills[line_set(line)].size(); k++) begin
        if (set_fills[line_set(line)][k].line != line &&
            set_fills[line_set(line)][k].arrival > filled - FILL_SETTLE_CLOCKS) return 0;
      end
      return 1;
    endfunction

    // The line is in the cache unless a fill of another line into its set could have evicted it
    function bit not_evicted(logic [LINE_ADDR_W-1:0] line);
      longint filled;
      if (!line_fill.exists(line)) return 0;
      filled = line_fill[line];
      for (int k = 0; k < set_fills[line_set(line)].size(); k++) begin
        if (set_fills[line_set(line)][k].line != line &&
            set_fills[line_set(line)][k].arrival > filled - FILL_SETTLE_CLOCKS) return 0;
      end
      return 1;
    endfunction

    // Scalar result and squash ports, sampled at this edge
    function void decide(longint now,
                         bit sres_valid, logic [WAVE_W-1:0] sres_wave, logic [DEST_W-1:0] sres_dest,
                         logic [LANES-1:0] sres_lanes, logic [1:0] sres_word, logic [127:0] sres_data,
                         bit squash_valid, logic [WAVE_W-1:0] squash_wave, logic [DEST_W-1:0] squash_dest);
      cfu_load load;
      bit pending;
      bit expect_squash;
      load = null;
      // The simulator may evaluate both sides of &&, so a queue head is read only inside a size test
      while (pipeline.size() != 0) begin
        if (pipeline[0].accept_edge >= now - DECISION_CLOCKS) break;
        fail($sformatf("%s was never decided", pipeline[0].describe()));
        void'(pipeline.pop_front());
      end
      if (pipeline.size() != 0) begin
        if (pipeline[0].accept_edge == now - DECISION_CLOCKS) load = pipeline.pop_front();
      end
      apply_updates(now - DECISION_CLOCKS);

      if (sres_valid && squash_valid) fail("sres_valid and squash_valid in one cycle");

      if (load == null) begin
        if (sres_valid) fail($sformatf("scalar result (wave %0d dest %0h) with no load in stage D", sres_wave, sres_dest));
        if (squash_valid) fail($sformatf("squash (wave %0d dest %0h) with no load in stage D", squash_wave, squash_dest));
        return;
      end

      load.decided = 1;
      load.decision_edge = now;
      pending = outstanding[load.wave][0] != load;

      if (!load.predicted_uniform) begin
        if (sres_valid) fail($sformatf("scalar result for %s, predicted divergent", load.describe()));
        if (squash_valid) fail($sformatf("squash for %s, predicted divergent", load.describe()));
        divert(load);
        return;
      end

      expect_squash = !load.uniform || pending;
      if (expect_squash && sres_valid) begin
        fail($sformatf("scalar result for %s, which must be squashed (uniform %0d, wave pending %0d)",
                       load.describe(), load.uniform, pending));
      end
      if (!sres_valid && !squash_valid) begin
        fail($sformatf("neither scalar result nor squash for %s, predicted uniform", load.describe()));
      end

      if (sres_valid && !expect_squash) begin
        logic [LINE_ADDR_W-1:0] line;
        line = load.lane_line(load.leader);
        if (sres_wave != load.wave || sres_dest != load.dest)
          fail($sformatf("scalar result wave %0d dest %0h for %s", sres_wave, sres_dest, load.describe()));
        if (sres_lanes != load.mask)
          fail($sformatf("sres_lanes %h for %s", sres_lanes, load.describe()));
        if (sres_word != load.scalar_word())
          fail($sformatf("sres_word %0d, expected %0d, for %s", sres_word, load.scalar_word(), load.describe()));
        if (sres_data !== load.scalar_data())
          fail($sformatf("sres_data %h, expected %h, for %s", sres_data, load.scalar_data(), load.describe()));
        if (!possibly_cached(line, load.accept_edge + 3))
          fail($sformatf("hit on line %h, never filled since the cache was cleared, for %s", line, load.describe()));
        void'(outstanding[load.wave].pop_front());
        delivered++;
        if (int'(now - load.accept_edge) > max_hit_clocks) max_hit_clocks = int'(now - load.accept_edge);
        return;
      end

      if (squash_valid) begin
        if (squash_wave != load.wave || squash_dest != load.dest)
          fail($sformatf("squash wave %0d dest %0h for %s", squash_wave, squash_dest, load.describe()));
        if (!expect_squash && surely_cached(load.lane_line(load.leader), load.accept_edge))
          fail($sformatf("squash of %s, whose line %h is cached", load.describe(), load.lane_line(load.leader)));
        if (int'(now - load.accept_edge) > max_verdict_clocks) max_verdict_clocks = int'(now - load.accept_edge);
      end
      load.squashed = 1;
      squashes++;
      squashed_recent.push_back(load);
      if (squashed_recent.size() > 256) void'(squashed_recent.pop_front());
      divert(load);
    endfunction

    function void divert(cfu_load load);
      load.diverted = 1;
      outstanding_diverted++;
      if (outstanding_diverted > max_outstanding_diverted) max_outstanding_diverted = outstanding_diverted;
    endfunction

    // Vector result port, sampled at this edge
    function cfu_load vector_result(longint now, logic [WAVE_W-1:0] wave, logic [DEST_W-1:0] dest,
                                    logic [LANES-1:0] lanes, logic [LANES*32-1:0] data);
      cfu_load load;
      bit unexpected;
      unexpected = outstanding[wave].size() == 0;
      if (!unexpected) unexpected = !outstanding[wave][0].decided || outstanding[wave][0].decision_edge >= now;
      if (unexpected) begin
        fail($sformatf("vector result for wave %0d dest %0h with no diverted load outstanding", wave, dest));
        return null;
      end
      load = outstanding[wave].pop_front();
      outstanding_diverted--;
      divergent_returns++;
      if (dest != load.dest)
        fail($sformatf("vres_dest %0h for %s (out of order or wrong)", dest, load.describe()));
      if (lanes != load.mask)
        fail($sformatf("vres_lanes %h for %s", lanes, load.describe()));
      if (data !== load.vector_data()) begin
        logic [LANES*32-1:0] expected;
        expected = load.vector_data();
        for (int i = 0; i < LANES; i++) begin
          if (data[32*i +: 32] !== expected[32*i +: 32]) begin
            fail($sformatf("vres_data lane %0d %h, expected %h (line %h, active %0d), for %s", i,
                           data[32*i +: 32], expected[32*i +: 32], load.lane_line(i), load.mask[i], load.describe()));
            break;
          end
        end
      end
      return load;
    endfunction

    // A new request on the miss port, first seen at this edge
    function void miss_request(longint now, logic [MISS_ID_W-1:0] id, logic [LINE_ADDR_W-1:0] line);
      bit needed;
      miss_requests++;
      if (requested.exists(line))
        fail($sformatf("second miss request for line %h while one is outstanding (id %0d)", line, id));
      else if (not_evicted(line))
        fail($sformatf("miss request for line %h, filled at edge %0d and not evicted since (id %0d)",
                       line, line_fill[line], id));
      needed = 0;
      if (id != MISS_ID_W'(MISS_SLOTS - 1)) begin
        foreach (squashed_recent[k]) begin
          if (squashed_recent[k].leader >= 0 && squashed_recent[k].lane_line(squashed_recent[k].leader) == line)
            needed = 1;
        end
        if (!needed) begin
          string text;
          text = "";
          foreach (pipeline[k]) begin
            if (pipeline[k].leader >= 0 && pipeline[k].lane_line(pipeline[k].leader) == line)
              text = {text, " ", pipeline[k].describe()};
          end
          fail($sformatf("miss request on slot %0d for line %h at edge %0d, the leader line of no squashed load;%s",
                         id, line, now, text));
        end
      end else begin
        for (int w = 0; w < WAVES; w++) begin
          for (int k = 0; k < outstanding[w].size(); k++) begin
            if (outstanding[w][k].diverted && outstanding[w][k].needs_line(line)) needed = 1;
          end
        end
        if (!needed)
          fail($sformatf("miss request on the engine's slot for line %h, which no diverted load needs", line));
      end
    endfunction

    function void miss_accepted(logic [LINE_ADDR_W-1:0] line);
      requested[line] = 1;
    endfunction

    function void fill(longint now, logic [LINE_ADDR_W-1:0] line);
      fill_event_t event_record;
      fills++;
      requested.delete(line);
      line_fill[line] = now;
      event_record.arrival = now;
      event_record.line = line;
      set_fills[line_set(line)].push_back(event_record);
    endfunction
  endclass

endpackage
