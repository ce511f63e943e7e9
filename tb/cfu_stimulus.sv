// Random source and load builders for the testbench
package cfu_stimulus;

  import cfu_pkg::*;
  import cfu_ref_model::*;

  // xorshift64*, so every simulator draws the same loads for a seed
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = (64'(seed) * 64'h9e37_79b9_7f4a_7c15) ^ 64'hd1b5_4a32_d192_ed03;
      if (state == '0) state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function logic [31:0] next32();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // A window of consecutive lines that loads draw from
  class line_pool;
    logic [ADDR_W-1:0] start;
    int lines;

    function new(logic [ADDR_W-1:0] start_address, int line_count);
      start = {start_address[ADDR_W-1:6], 6'd0};
      lines = line_count;
    endfunction

    function logic [LINE_ADDR_W-1:0] line(int index);
      logic [ADDR_W-1:0] address;
      address = start + ADDR_W'(index) * 64;
      return address[ADDR_W-1:6];
    endfunction
  endclass

  class load_factory;
    random_source random;

    function new(random_source source);
      random = source;
    endfunction

    // Distance from the base up to the pool's start, kept so that every offset fits 32 bits
    function logic [OFFSET_W-1:0] pick_delta(line_pool pool);
      logic [31:0] span;
      span = 32'(pool.lines) * 64;
      case (random.below(5))
        0: return '0;
        1: return 32'(random.below(4096));
        2: return random.next32() & 32'h000f_ffff;
        3: return random.next32() % (32'h8000_0000 - span);
        default: return random.next32() % (32'hffff_ffff - span);
      endcase
    endfunction

    function logic [LANES-1:0] pick_mask();
      logic [LANES-1:0] mask;
      case (random.below(10))
        0, 1, 2, 3: mask = '1;
        4: mask = LANES'(1) << random.below(LANES);
        5: mask = 32'h0000_ffff;
        6: mask = 32'hffff_0000;
        default: mask = random.next32();
      endcase
      if (mask == '0) mask = '1;
      return mask;
    endfunction

    function void fill_inactive(cfu_load load, logic [OFFSET_W-1:0] active_offset);
      for (int i = 0; i < LANES; i++) begin
        if (!load.mask[i]) begin
          if (random.chance(30)) load.offset[i] = active_offset;
          else load.offset[i] = random.next32();
        end
      end
    endfunction

    function cfu_load header(int wave, int pc, logic [LANES-1:0] mask);
      cfu_load load;
      load = new();
      load.wave = WAVE_W'(wave);
      load.dest = DEST_W'(random.below(256));
      load.pc_hash = PC_HASH_W'(pc);
      load.mask = mask;
      return load;
    endfunction

    // Every active lane at one address
    function cfu_load uniform(int wave, int pc, line_pool pool, int index, logic [LANES-1:0] mask);
      cfu_load load;
      logic [OFFSET_W-1:0] delta;
      logic [OFFSET_W-1:0] common;
      load = header(wave, pc, mask);
      delta = pick_delta(pool);
      load.base = pool.start - {{(ADDR_W-OFFSET_W){1'b0}}, delta};
      common = delta + 32'(index) * 64 + 32'(random.below(DWORDS_PER_LINE)) * 4 + 32'(random.below(4));
      for (int i = 0; i < LANES; i++) load.offset[i] = common;
      fill_inactive(load, common);
      return load;
    endfunction

    // Active lanes spread over the given lines of the pool, each line used at least once where lanes allow
    function cfu_load divergent(int wave, int pc, line_pool pool, int indices [$], logic [LANES-1:0] mask);
      cfu_load load;
      logic [OFFSET_W-1:0] delta;
      int active [$];
      int choice;
      load = header(wave, pc, mask);
      delta = pick_delta(pool);
      load.base = pool.start - {{(ADDR_W-OFFSET_W){1'b0}}, delta};
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) active.push_back(i);
      end
      for (int k = active.size() - 1; k > 0; k--) begin
        int other;
        int lane;
        other = random.below(k + 1);
        lane = active[k];
        active[k] = active[other];
        active[other] = lane;
      end
      foreach (active[k]) begin
        if (k < indices.size()) choice = indices[k];
        else choice = indices[random.below(indices.size())];
        load.offset[active[k]] = delta + 32'(choice) * 64 + 32'(random.below(DWORDS_PER_LINE)) * 4 +
                                 32'(random.below(4));
      end
      fill_inactive(load, load.offset[active.size() != 0 ? active[0] : 0]);
      return load;
    endfunction

    // Lines that the engine walks in the given order: the lowest active lane takes the first line, and the lowest
    // lane not on a line so far takes the next. Lanes after a line's first lane pick any line already started.
    function cfu_load walk_ordered(int wave, int pc, line_pool pool, int indices [$], logic [LANES-1:0] mask);
      cfu_load load;
      logic [OFFSET_W-1:0] delta;
      int active [$];
      int first [$];
      int started;
      load = header(wave, pc, mask);
      delta = pick_delta(pool);
      load.base = pool.start - {{(ADDR_W-OFFSET_W){1'b0}}, delta};
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) active.push_back(i);
      end

      // Positions in the active list where each line first appears, the first at position 0
      first.push_back(0);
      while (first.size() < indices.size()) begin
        int position;
        bit taken;
        position = 1 + random.below(active.size() - 1);
        taken = 0;
        foreach (first[k]) begin
          if (first[k] == position) taken = 1;
        end
        if (!taken) first.push_back(position);
      end
      first.sort();

      started = 0;
      foreach (active[k]) begin
        int choice;
        if (started < first.size() && first[started] == k) begin
          choice = indices[started];
          started++;
        end else begin
          choice = indices[random.below(started)];
        end
        load.offset[active[k]] = delta + 32'(choice) * 64 + 32'(random.below(DWORDS_PER_LINE)) * 4 +
                                 32'(random.below(4));
      end
      fill_inactive(load, load.offset[active[0]]);
      return load;
    endfunction

    function cfu_load empty(int wave, int pc, line_pool pool);
      cfu_load load;
      load = uniform(wave, pc, pool, 0, '1);
      load.mask = '0;
      for (int i = 0; i < LANES; i++) load.offset[i] = random.next32();
      return load;
    endfunction

    // Distinct random indices into a pool
    function void pick_indices(line_pool pool, int count, ref int indices [$]);
      indices.delete();
      while (indices.size() < count) begin
        int index;
        bit found;
        index = random.below(pool.lines);
        found = 0;
        foreach (indices[k]) begin
          if (indices[k] == index) found = 1;
        end
        if (!found) indices.push_back(index);
      end
    endfunction
  endclass

endpackage
