// Memory fabric model behind the miss and fill ports
package cfu_fabric;

  import cfu_pkg::*;
  import cfu_ref_model::*;
  import cfu_stimulus::*;

  typedef struct {
    bit busy;
    logic [LINE_ADDR_W-1:0] line;
    longint due;
  } fabric_slot_t;

  class fabric_model;
    random_source random;
    cfu_model model;

    // Settings that a test changes
    int ready_percent;
    bit trace;
    int latency_min;
    int latency_max;
    int line_latency [logic [LINE_ADDR_W-1:0]];

    // Port state for the coming cycle
    bit miss_ready;
    bit fill_valid;
    logic [MISS_ID_W-1:0] fill_id;
    logic [LINE_W-1:0] fill_data;

    fabric_slot_t slot [MISS_SLOTS];
    bit request_open;
    logic [MISS_ID_W-1:0] open_id;
    logic [LINE_ADDR_W-1:0] open_line;
    int accepted_requests;
    int requests_per_line [logic [LINE_ADDR_W-1:0]];

    function new(random_source source, cfu_model scoreboard);
      random = source;
      model = scoreboard;
      ready_percent = 100;
      trace = $test$plusargs("trace");
      latency_min = 4;
      latency_max = 40;
      accepted_requests = 0;
      reset();
      fill_valid = 0;
      fill_id = '0;
      fill_data = '0;
      miss_ready = 0;
    endfunction

    // The fabric port facing the unit resets with the core
    function void reset();
      for (int i = 0; i < MISS_SLOTS; i++) begin
        slot[i].busy = 0;
        slot[i].line = '0;
        slot[i].due = 0;
      end
      request_open = 0;
      open_id = '0;
      open_line = '0;
      fill_valid = 0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < MISS_SLOTS; i++) count += int'(slot[i].busy);
      return count;
    endfunction

    function string describe();
      string text;
      text = "fabric:";
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (slot[i].busy) text = {text, $sformatf(" slot %0d line %h due %0d", i, slot[i].line, slot[i].due)};
      end
      if (request_open) text = {text, $sformatf(" request waiting on slot %0d line %h", open_id, open_line)};
      return text;
    endfunction

    function int latency_for(logic [LINE_ADDR_W-1:0] line);
      if (line_latency.exists(line)) return line_latency[line];
      return random.range(latency_min, latency_max);
    endfunction

    // Ports as sampled just before this edge
    function void sample(longint now, bit miss_valid, logic [MISS_ID_W-1:0] id, logic [LINE_ADDR_W-1:0] line);
      if (fill_valid) begin
        if (!slot[fill_id].busy) model.fail($sformatf("fabric model sent a fill for idle slot %0d", fill_id));
        model.fill(now, slot[fill_id].line);
        if (trace) $display("edge %0d: fill slot %0d line %h", now, fill_id, slot[fill_id].line);
        slot[fill_id].busy = 0;
      end

      if (miss_valid) begin
        if (request_open) begin
          if (id != open_id || line != open_line)
            model.fail($sformatf("miss request changed from slot %0d line %h to slot %0d line %h before miss_ready",
                                 open_id, open_line, id, line));
        end else begin
          model.miss_request(now, id, line);
        end
        request_open = 1;
        open_id = id;
        open_line = line;
        if (miss_ready) begin
          if (slot[id].busy)
            model.fail($sformatf("miss request on slot %0d, which still waits for its fill of line %h", id, slot[id].line));
          slot[id].busy = 1;
          slot[id].line = line;
          slot[id].due = now + latency_for(line);
          model.miss_accepted(line);
          if (trace) $display("edge %0d: miss request slot %0d line %h, fill due %0d", now, id, line, slot[id].due);
          accepted_requests++;
          if (requests_per_line.exists(line)) requests_per_line[line]++;
          else requests_per_line[line] = 1;
          request_open = 0;
        end
      end else if (request_open) begin
        model.fail($sformatf("miss_valid fell before miss_ready (slot %0d line %h)", open_id, open_line));
        request_open = 0;
      end
    endfunction

    // Port values for the cycle after this edge
    function void drive(longint now, bit in_reset);
      int ready_slots [$];
      miss_ready = random.chance(ready_percent);
      fill_valid = 0;
      fill_id = MISS_ID_W'(random.below(MISS_SLOTS));
      fill_data = {16{random.next32()}};
      if (in_reset) return;
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (slot[i].busy && slot[i].due <= now + 1) ready_slots.push_back(i);
      end
      if (ready_slots.size() != 0) begin
        int chosen;
        chosen = ready_slots[random.below(ready_slots.size())];
        fill_valid = 1;
        fill_id = MISS_ID_W'(chosen);
        fill_data = memory_line(slot[chosen].line);
      end
    endfunction
  endclass

endpackage
