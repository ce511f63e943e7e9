-- Jacksmelt-CFU pipeline, cache slots, reissue queue, engine and miss slots, one rule per clock

const
  LANE_COUNT: 2;
  LINE_COUNT: 2;
  RING: 2;
  LOADS_IN_FLIGHT: 4;
  QUEUE_DEPTH: 2;
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  PIPE_SLOT: 0;
  RESERVED_SLOT: 1;
  CLAIM_LEAD: 3;

  -- clocks a queue head may wait on slots and the fill writer; the one-way set needs all nine
  STALL_LIMIT: 9;

type
  wave_t: scalarset(2);
  line_t: scalarset(LINE_COUNT);
  lane_t: 0..LANE_COUNT-1;
  ring_t: 0..RING-1;
  ring_count_t: 0..RING;
  way_t: 0..WAY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  pending_t: 0..LOADS_IN_FLIGHT;
  queue_count_t: 0..QUEUE_DEPTH;
  lane_mask_t: array [lane_t] of boolean;
  line_data_t: array [lane_t] of line_t;

  load_id_t: record
    wave: wave_t;
    index: ring_t;
  end;

  load_t: record
    active: lane_mask_t;
    line: line_data_t;
  end;

  wave_table_t: record
    count: ring_count_t;
    entry: array [ring_t] of load_t;
  end;

  stage_t: record
    valid: boolean;
    load: load_id_t;
    predicted_uniform: boolean;
    leader: lane_t;
    hit: boolean;
    way: way_t;
    slot_match: boolean;
  end;

  next_head_t: record
    valid: boolean;
    load: load_id_t;
  end;

  lane_state_t: enum { NOT_WALKED, SENT, BLOCKED, DONE };

  head_t: record
    valid: boolean;
    load: load_id_t;
    lane: array [lane_t] of lane_state_t;
    data: line_data_t;
  end;

  line_access_t: record
    valid: boolean;
    line: line_t;
    lanes: lane_mask_t;
    way: way_t;
  end;

  slot_state_t: enum { FREE, QUEUED, OUTSTANDING, FILLED };

  miss_slot_t: record
    state: slot_state_t;
    line: line_t;
    written: boolean;
    waiter: boolean;
  end;

  writer_state_t: enum { IDLE, WANT_READ, READ_T, WANT_WRITE, WRITE_T };

  writer_t: record
    state: writer_state_t;
    slot: slot_t;
    victim: way_t;
  end;

  claim_t: record
    valid: boolean;
    remaining: 0..CLAIM_LEAD-1;
  end;

var
  -- issue stage: loads in flight per wave, oldest first
  issued: array [wave_t] of wave_table_t;

  -- uniform pipeline and predictor (one entry)
  req_ready: boolean;
  p_stage: stage_t;
  a_stage: stage_t;
  t_stage: stage_t;
  d_stage: stage_t;
  predictor_counter: 0..3;
  predictor_leader: lane_t;

  -- reissue queue
  queue: array [0..QUEUE_DEPTH-1] of load_id_t;
  queue_count: queue_count_t;
  pending: array [wave_t] of pending_t;
  read_claim: boolean;

  -- divergent engine
  next_head: next_head_t;
  head: head_t;
  send: line_access_t;
  engine_tag: line_access_t;
  engine_bank: line_access_t;
  request_valid: boolean;
  request_line: line_t;
  wait_valid: boolean;
  wait_slot: slot_t;
  head_stall: 0..STALL_LIMIT;

  -- cache slot claims
  engine_claim: claim_t;
  writer_claim: claim_t;
  engine_turn: boolean;

  -- tag macro, valid flops, replacement, data banks
  cache_valid: array [way_t] of boolean;
  cache_tag: array [way_t] of line_t;
  cache_data: array [way_t] of line_t;
  lru_way: way_t;

  -- miss unit and fill writer
  slot: array [slot_t] of miss_slot_t;
  miss_queue: array [0..SLOT_COUNT-1] of slot_t;
  miss_count: 0..SLOT_COUNT;
  last_alloc_valid: boolean;
  last_alloc_line: line_t;
  writer: writer_t;

  -- the load on the request port in this clock, undefined between rules
  input_valid: boolean;
  input_wave: wave_t;
  input_load: load_t;


-- Lookups in the issue stage's table

function active(id: load_id_t; i: lane_t): boolean;
begin
  return issued[id.wave].entry[id.index].active[i];
end;

function line_of(id: load_id_t; i: lane_t): line_t;
begin
  return issued[id.wave].entry[id.index].line[i];
end;

function any_active(id: load_id_t): boolean;
begin
  return exists i: lane_t do active(id, i) end;
end;

function uniform(id: load_id_t): boolean;
begin
  return any_active(id)
    & forall i: lane_t do forall j: lane_t do
        !active(id, i) | !active(id, j) | line_of(id, i) = line_of(id, j)
      end end;
end;

function lowest_active(id: load_id_t): lane_t;
begin
  for i: lane_t do
    if active(id, i) then
      return i;
    end;
  end;
  return 0;
end;

function loads_in_flight(): pending_t;
var n: pending_t;
begin
  n := 0;
  for w: wave_t do
    n := n + issued[w].count;
  end;
  return n;
end;


-- Cache and miss slots

function hits(x: line_t): boolean;
begin
  return exists k: way_t do cache_valid[k] & cache_tag[k] = x end;
end;

function hit_way(x: line_t): way_t;
var found: boolean; way: way_t;
begin
  found := false;
  for k: way_t do
    if cache_valid[k] & cache_tag[k] = x then
      assert "more than one way hits" !found;
      found := true;
      way := k;
    end;
  end;
  return way;
end;

function slot_holding(x: line_t): boolean;
begin
  return exists k: slot_t do slot[k].state != FREE & slot[k].line = x end;
end;

procedure allocate(k: slot_t; x: line_t; waiter: boolean);
begin
  assert "miss slot allocated while busy" slot[k].state = FREE;
  assert "second miss slot for one line" !slot_holding(x);
  slot[k].state := QUEUED;
  slot[k].line := x;
  slot[k].written := false;
  slot[k].waiter := waiter;
  miss_queue[miss_count] := k;
  miss_count := miss_count + 1;
end;


-- Issue stage: what it will sample from the result ports at the next edge

procedure renumber(var id: load_id_t; w: wave_t);
begin
  if id.wave = w then
    id.index := id.index - 1;
  end;
end;

-- The oldest load of a wave always sits at index 0, so a load's index is its age in its wave
procedure retire(id: load_id_t);
var w: wave_t;
begin
  w := id.wave;
  assert "result out of order in its wave" issued[w].count > 0 & id.index = 0;
  for i := 0 to RING - 2 do
    if i + 1 < issued[w].count then
      issued[w].entry[i] := issued[w].entry[i + 1];
    end;
  end;
  issued[w].count := issued[w].count - 1;
  undefine issued[w].entry[issued[w].count];

  if p_stage.valid then renumber(p_stage.load, w); end;
  if a_stage.valid then renumber(a_stage.load, w); end;
  if t_stage.valid then renumber(t_stage.load, w); end;
  if d_stage.valid then renumber(d_stage.load, w); end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then renumber(queue[i], w); end;
  end;
  if next_head.valid then renumber(next_head.load, w); end;
  if head.valid then renumber(head.load, w); end;
end;

procedure scalar_result(id: load_id_t; data: line_t);
begin
  assert "scalar result for a divergent load" uniform(id);
  for i: lane_t do
    if active(id, i) then
      assert "scalar dword differs from memory" data = line_of(id, i);
    end;
  end;
  retire(id);
end;

procedure vector_result(id: load_id_t; data: line_data_t);
begin
  for i: lane_t do
    if active(id, i) then
      assert "vector dword differs from memory" data[i] = line_of(id, i);
    end;
  end;
  retire(id);
end;


-- One clock: every value below is computed from the flops of this cycle, then the flops are loaded

procedure clock(miss_ready: boolean; fill_valid: boolean; fill_slot: slot_t);
var
  a_busy: boolean;
  engine_wants: boolean;
  writer_wants: boolean;
  engine_grant: boolean;
  writer_grant: boolean;
  engine_claims: boolean;
  writer_claims: boolean;

  t_line: line_t;
  t_hit: boolean;
  t_way: way_t;
  t_slot_match: boolean;
  engine_hit: boolean;
  engine_way: way_t;

  d_load: load_id_t;
  d_line: line_t;
  deliver: boolean;
  divert: boolean;
  pipe_alloc: boolean;
  engine_alloc: boolean;
  engine_register: boolean;
  register_slot: slot_t;

  head_done: boolean;
  head_takes_next: boolean;
  next_free: boolean;
  want_read: boolean;
  read_now: boolean;
  read_claims: boolean;
  handover: boolean;
  handover_line: line_t;
  may_request: boolean;
  fabric_wait: boolean;
  release: array [slot_t] of boolean;
  loads_in_pipe: 0..4;
  lru_now: way_t;

  scalar_data: line_t;
  vector_load: load_id_t;
  vector_data: line_data_t;
  new_p: stage_t;
  new_d: stage_t;
  new_head: head_t;
  new_engine_bank: line_access_t;
  new_send: line_access_t;
  walk_found: boolean;
  walk_line: line_t;
  picked: boolean;
  victim: way_t;
  id: load_id_t;
begin
  lru_now := lru_way;

  -- slot of this cycle: free unless stage A holds a load predicted uniform
  a_busy := a_stage.valid & a_stage.predicted_uniform;
  engine_wants := send.valid;
  writer_wants := writer.state = WANT_READ | writer.state = WANT_WRITE;
  engine_grant := false;
  writer_grant := false;
  if (engine_claim.valid & engine_claim.remaining = 0)
     | (writer_claim.valid & writer_claim.remaining = 0) then
    assert "claimed slot reaches stage A with a load" !a_busy;
  end;
  if !a_busy then
    if engine_claim.valid & engine_claim.remaining = 0 & engine_wants then
      engine_grant := true;
    elsif writer_claim.valid & writer_claim.remaining = 0 & writer_wants then
      writer_grant := true;
    elsif engine_wants & writer_wants then
      engine_grant := engine_turn;
      writer_grant := !engine_turn;
    else
      engine_grant := engine_wants;
      writer_grant := writer_wants;
    end;
  end;

  -- claims: one a clock, alternating when both wait
  engine_claims := engine_wants & !engine_grant & !engine_claim.valid;
  writer_claims := writer_wants & !writer_grant & !writer_claim.valid;
  if engine_claims & writer_claims then
    engine_claims := engine_turn;
    writer_claims := !engine_turn;
  end;

  -- stage T: tag compare and miss-slot match of the leader's line
  t_hit := false;
  t_slot_match := false;
  undefine t_way;
  if t_stage.valid & t_stage.predicted_uniform & any_active(t_stage.load) then
    t_line := line_of(t_stage.load, t_stage.leader);
    t_hit := hits(t_line);
    if t_hit then
      t_way := hit_way(t_line);
    end;
    t_slot_match := slot_holding(t_line);
  end;

  -- engine tag result
  engine_hit := false;
  undefine engine_way;
  if engine_tag.valid then
    engine_hit := hits(engine_tag.line);
    if engine_hit then
      engine_way := hit_way(engine_tag.line);
    end;
  end;

  -- stage D: verdict and decision
  deliver := false;
  divert := false;
  pipe_alloc := false;
  undefine d_line;
  if d_stage.valid then
    d_load := d_stage.load;
    if d_stage.predicted_uniform & any_active(d_load) then
      d_line := line_of(d_load, d_stage.leader);
    end;
    deliver := d_stage.predicted_uniform & uniform(d_load) & d_stage.hit & pending[d_load.wave] = 0;
    divert := !deliver;
    pipe_alloc := d_stage.predicted_uniform & any_active(d_load) & !d_stage.hit & !d_stage.slot_match
      & !(last_alloc_valid & last_alloc_line = d_line)
      & slot[PIPE_SLOT].state = FREE;
    if deliver then
      scalar_data := cache_data[d_stage.way];
    end;
  end;

  -- engine: completion, next head, queue read (the port is free when stage D is empty)
  head_done := head.valid
    & forall i: lane_t do !active(head.load, i) | head.lane[i] = DONE end;
  head_takes_next := next_head.valid & (!head.valid | head_done);
  next_free := !next_head.valid | head_takes_next;
  want_read := queue_count > 0 & next_free;
  read_now := want_read & !d_stage.valid;
  read_claims := want_read & d_stage.valid & !read_claim;
  if head_done then
    vector_load := head.load;
    for i: lane_t do
      if active(head.load, i) then
        vector_data[i] := head.data[i];
      end;
    end;
  end;

  -- engine miss request: wait on the slot holding the line, or take the reserved slot
  engine_register := false;
  engine_alloc := false;
  undefine register_slot;
  if request_valid & !pipe_alloc then
    if slot_holding(request_line) then
      for k: slot_t do
        if slot[k].state != FREE & slot[k].line = request_line then
          register_slot := k;
        end;
      end;
      engine_register := true;
    elsif slot[RESERVED_SLOT].state = FREE then
      engine_alloc := true;
      register_slot := RESERVED_SLOT;
    end;
  end;

  -- hand-over from the waited slot's line buffer, when the crossbar is free
  handover := wait_valid & slot[wait_slot].state = FILLED & !engine_bank.valid;
  undefine handover_line;
  if handover then
    handover_line := slot[wait_slot].line;
  end;
  fabric_wait := wait_valid & (slot[wait_slot].state = QUEUED | slot[wait_slot].state = OUTSTANDING);

  -- a miss seen in the clock that ends the wait starts a new request, or its lanes would never be walked again
  may_request := !request_valid & (!wait_valid | handover);

  -- slots freed at this edge: written, handed over, and no waiter registering now
  for k: slot_t do
    release[k] := slot[k].state = FILLED & slot[k].written & !slot[k].waiter
      & !((engine_register | engine_alloc) & register_slot = k);
  end;

  loads_in_pipe := 0;
  if p_stage.valid then loads_in_pipe := loads_in_pipe + 1; end;
  if a_stage.valid then loads_in_pipe := loads_in_pipe + 1; end;
  if t_stage.valid then loads_in_pipe := loads_in_pipe + 1; end;
  if d_stage.valid then loads_in_pipe := loads_in_pipe + 1; end;


  -- request port and predictor: stage P reads the old entry when stage D updates it
  undefine new_p;
  new_p.valid := false;
  if input_valid then
    id.wave := input_wave;
    id.index := issued[input_wave].count;
    issued[input_wave].entry[id.index] := input_load;
    issued[input_wave].count := issued[input_wave].count + 1;
    new_p.valid := true;
    new_p.load := id;
    new_p.predicted_uniform := predictor_counter >= 2;
    if active(id, predictor_leader) then
      new_p.leader := predictor_leader;
    else
      new_p.leader := lowest_active(id);
    end;

    -- the leader only matters for a load predicted uniform whose lanes differ
    if uniform(id) then
      new_p.leader := lowest_active(id);
    elsif !new_p.predicted_uniform then
      undefine new_p.leader;
    end;
  end;
  if d_stage.valid then
    if uniform(d_load) then
      if predictor_counter < 3 then
        predictor_counter := predictor_counter + 1;
      end;
    elsif predictor_counter > 0 then
      predictor_counter := predictor_counter - 1;
    end;
    if any_active(d_load) then
      predictor_leader := lowest_active(d_load);
    end;
  end;

  -- engine lanes: bank line through the crossbar, or the hand-over
  new_head := head;
  if engine_bank.valid then
    for i: lane_t do
      if engine_bank.lanes[i] then
        assert "engine lane written twice" head.lane[i] = SENT;
        new_head.lane[i] := DONE;
        new_head.data[i] := cache_data[engine_bank.way];
      end;
    end;
  end;
  if handover then
    for i: lane_t do
      if active(head.load, i) & head.lane[i] = BLOCKED then
        if line_of(head.load, i) = handover_line then
          new_head.lane[i] := DONE;
          new_head.data[i] := handover_line;
        else
          new_head.lane[i] := NOT_WALKED;
        end;
      end;
    end;
    slot[wait_slot].waiter := false;
    wait_valid := false;
    undefine wait_slot;
  end;

  -- engine tag result: a hit goes on to the banks, a miss blocks its lanes until a hand-over
  undefine new_engine_bank;
  new_engine_bank.valid := false;
  if engine_tag.valid then
    if engine_hit then
      new_engine_bank := engine_tag;
      undefine new_engine_bank.line;
      new_engine_bank.way := engine_way;
      lru_way := (engine_way + 1) % WAY_COUNT;
    else
      for i: lane_t do
        if engine_tag.lanes[i] then
          new_head.lane[i] := BLOCKED;
        end;
      end;
      if may_request then
        request_valid := true;
        request_line := engine_tag.line;
      end;
    end;
  end;
  engine_bank := new_engine_bank;

  -- walk: lowest lane not walked, with every lane on the same line
  if engine_grant then
    engine_tag := send;
    undefine send;
    send.valid := false;
  else
    undefine engine_tag;
    engine_tag.valid := false;
  end;
  if !send.valid & head.valid & !head_done then
    walk_found := false;
    for i: lane_t do
      if !walk_found & active(head.load, i) & head.lane[i] = NOT_WALKED then
        walk_line := line_of(head.load, i);
        walk_found := true;
      end;
    end;
    if walk_found then
      undefine new_send;
      new_send.valid := true;
      new_send.line := walk_line;
      for i: lane_t do
        new_send.lanes[i] := active(head.load, i) & head.lane[i] = NOT_WALKED
          & line_of(head.load, i) = walk_line;
        if new_send.lanes[i] then
          new_head.lane[i] := SENT;
        end;
      end;
      send := new_send;
    end;
  end;

  -- head and next head
  if head_done then
    undefine new_head;
    new_head.valid := false;
    pending[vector_load.wave] := pending[vector_load.wave] - 1;
  end;
  if head_takes_next then
    undefine new_head;
    new_head.valid := true;
    new_head.load := next_head.load;
    for i: lane_t do
      if active(next_head.load, i) then
        new_head.lane[i] := NOT_WALKED;
      end;
    end;
    undefine next_head;
    next_head.valid := false;
  end;
  head := new_head;

  -- head progress, not counting clocks spent waiting on the fabric
  if engine_bank.valid | handover | head_done | head_takes_next | read_now
     | !(head.valid | next_head.valid | queue_count > 0) then
    head_stall := 0;
  elsif !fabric_wait then
    assert "queue head makes no progress" head_stall < STALL_LIMIT;
    head_stall := head_stall + 1;
  end;

  -- reissue queue: a diverted load bypasses it when it is empty and the next head is free
  if read_now then
    next_head.valid := true;
    next_head.load := queue[0];
    for i := 0 to QUEUE_DEPTH - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    read_claim := false;
  end;
  if read_claims then
    read_claim := true;
  end;
  if divert then
    if queue_count = 0 & next_free & !read_now then
      next_head.valid := true;
      next_head.load := d_load;
    else
      assert "reissue queue overflow" queue_count < QUEUE_DEPTH;
      queue[queue_count] := d_load;
      queue_count := queue_count + 1;
    end;
    pending[d_load.wave] := pending[d_load.wave] + 1;
  end;

  -- fill writer: read slot, victim valid cleared, write slot, valid set with the banks
  switch writer.state
  case IDLE:
    picked := false;
    for k: slot_t do
      if !picked & slot[k].state = FILLED & !slot[k].written then
        writer.state := WANT_READ;
        writer.slot := k;
        picked := true;
      end;
    end;
  case WANT_READ:
    if writer_grant then
      writer.state := READ_T;
    end;
  case READ_T:
    if hits(slot[writer.slot].line) then
      slot[writer.slot].written := true;
      undefine writer;
      writer.state := IDLE;
    else
      victim := lru_now;
      for k: way_t do
        if !cache_valid[WAY_COUNT - 1 - k] then
          victim := WAY_COUNT - 1 - k;
        end;
      end;
      cache_valid[victim] := false;
      undefine cache_tag[victim];
      undefine cache_data[victim];
      writer.victim := victim;
      writer.state := WANT_WRITE;
    end;
  case WANT_WRITE:
    if writer_grant then
      cache_tag[writer.victim] := slot[writer.slot].line;
      writer.state := WRITE_T;
    end;
  case WRITE_T:
    cache_data[writer.victim] := slot[writer.slot].line;
    cache_valid[writer.victim] := true;
    lru_way := (writer.victim + 1) % WAY_COUNT;
    slot[writer.slot].written := true;
    undefine writer;
    writer.state := IDLE;
  end;

  -- miss unit: fill, fabric accept, release, allocation, waiter
  if fill_valid then
    assert "fill for a slot with no outstanding request" slot[fill_slot].state = OUTSTANDING;
    slot[fill_slot].state := FILLED;
  end;
  if miss_ready then
    assert "fabric took a request the slot did not queue" slot[miss_queue[0]].state = QUEUED;
    slot[miss_queue[0]].state := OUTSTANDING;
    for i := 0 to SLOT_COUNT - 2 do
      if i + 1 < miss_count then
        miss_queue[i] := miss_queue[i + 1];
      end;
    end;
    miss_count := miss_count - 1;
    undefine miss_queue[miss_count];
  end;
  for k: slot_t do
    if release[k] then
      undefine slot[k];
      slot[k].state := FREE;
    end;
  end;
  assert "two miss slots allocated in one clock" !(pipe_alloc & engine_alloc);
  last_alloc_valid := pipe_alloc | engine_alloc;
  undefine last_alloc_line;
  if pipe_alloc then
    allocate(PIPE_SLOT, d_line, false);
    last_alloc_line := d_line;
  end;
  if engine_alloc then
    allocate(RESERVED_SLOT, request_line, true);
    last_alloc_line := request_line;
  end;
  if engine_register then
    assert "second waiter on one slot" !slot[register_slot].waiter;
    slot[register_slot].waiter := true;
  end;
  if engine_register | engine_alloc then
    wait_valid := true;
    wait_slot := register_slot;
    request_valid := false;
    undefine request_line;
  end;

  -- claims count down to their slot
  if engine_claims then
    engine_claim.valid := true;
    engine_claim.remaining := CLAIM_LEAD - 1;
  elsif engine_claim.valid & engine_claim.remaining > 0 then
    engine_claim.remaining := engine_claim.remaining - 1;
  else
    undefine engine_claim;
    engine_claim.valid := false;
  end;
  if writer_claims then
    writer_claim.valid := true;
    writer_claim.remaining := CLAIM_LEAD - 1;
  elsif writer_claim.valid & writer_claim.remaining > 0 then
    writer_claim.remaining := writer_claim.remaining - 1;
  else
    undefine writer_claim;
    writer_claim.valid := false;
  end;
  if engine_grant | writer_grant | engine_claims | writer_claims then
    engine_turn := !(engine_grant | engine_claims);
  end;

  -- stages
  undefine new_d;
  new_d.valid := false;
  if t_stage.valid then
    new_d := t_stage;
    new_d.hit := t_hit;
    new_d.slot_match := t_slot_match;
    if t_hit then
      new_d.way := t_way;
      lru_way := (t_way + 1) % WAY_COUNT;
    end;
  end;
  d_stage := new_d;
  t_stage := a_stage;
  a_stage := p_stage;
  p_stage := new_p;

  -- req_ready: free entries of the next clock cover the loads in P..D plus two
  req_ready := QUEUE_DEPTH - queue_count >= loads_in_pipe + 2
    & !engine_claims & !writer_claims & !read_claims;

  -- result ports, sampled by the issue stage at the next edge
  if deliver & head_done then
    assert "scalar and vector results of one wave in one clock" d_load.wave != vector_load.wave;
  end;
  if deliver then
    scalar_result(d_load, scalar_data);
  end;
  if head_done then
    vector_result(vector_load, vector_data);
  end;

  undefine input_wave;
  undefine input_load;
  input_valid := false;
end;


startstate
begin
  undefine issued;
  for w: wave_t do
    issued[w].count := 0;
    pending[w] := 0;
  end;
  req_ready := false;
  undefine p_stage;
  p_stage.valid := false;
  undefine a_stage;
  a_stage.valid := false;
  undefine t_stage;
  t_stage.valid := false;
  undefine d_stage;
  d_stage.valid := false;
  predictor_counter := 2;
  predictor_leader := 0;

  undefine queue;
  queue_count := 0;
  read_claim := false;

  undefine next_head;
  next_head.valid := false;
  undefine head;
  head.valid := false;
  undefine send;
  send.valid := false;
  undefine engine_tag;
  engine_tag.valid := false;
  undefine engine_bank;
  engine_bank.valid := false;
  request_valid := false;
  undefine request_line;
  wait_valid := false;
  undefine wait_slot;
  head_stall := 0;

  undefine engine_claim;
  engine_claim.valid := false;
  undefine writer_claim;
  writer_claim.valid := false;
  engine_turn := true;

  for k: way_t do
    cache_valid[k] := false;
  end;
  undefine cache_tag;
  undefine cache_data;
  lru_way := 0;

  undefine slot;
  for k: slot_t do
    slot[k].state := FREE;
  end;
  undefine miss_queue;
  miss_count := 0;
  last_alloc_valid := false;
  undefine last_alloc_line;
  undefine writer;
  writer.state := IDLE;

  input_valid := false;
  undefine input_wave;
  undefine input_load;
end;


-- A clock with no load on the port; the fabric may take a request and return one fill
ruleset miss_ready: boolean; fill: 0..SLOT_COUNT do
  rule "clock"
    (!miss_ready | miss_count > 0)
    & (fill = SLOT_COUNT | slot[fill].state = OUTSTANDING)
  ==>
  begin
    if fill = SLOT_COUNT then
      clock(miss_ready, false, 0);
    else
      clock(miss_ready, true, fill);
    end;
  end;
end;

-- A clock in which the issue stage's load is accepted (masks: both lanes, lane 1 alone, none)
ruleset w: wave_t; active0: boolean; active1: boolean; line0: line_t; line1: line_t;
        miss_ready: boolean; fill: 0..SLOT_COUNT do
  rule "clock with load"
    req_ready
    & issued[w].count < RING
    & loads_in_flight() < LOADS_IN_FLIGHT
    & (active1 | !active0)
    & (active0 | line0 = line1)
    & (active1 | line0 = line1)
    & (!miss_ready | miss_count > 0)
    & (fill = SLOT_COUNT | slot[fill].state = OUTSTANDING)
  ==>
  begin
    input_valid := true;
    input_wave := w;
    input_load.active[0] := active0;
    input_load.active[1] := active1;
    if active0 then
      input_load.line[0] := line0;
    end;
    if active1 then
      input_load.line[1] := line1;
    end;
    if fill = SLOT_COUNT then
      clock(miss_ready, false, 0);
    else
      clock(miss_ready, true, fill);
    end;
  end;
end;


-- Ownership and data

invariant "one copy of a line in the set"
  forall j: way_t do forall k: way_t do
    j = k | !cache_valid[j] | !cache_valid[k] | cache_tag[j] != cache_tag[k]
  end end;

invariant "a valid way holds its line's data"
  forall k: way_t do !cache_valid[k] | cache_data[k] = cache_tag[k] end;

invariant "one miss slot per line"
  forall j: slot_t do forall k: slot_t do
    j = k | slot[j].state = FREE | slot[k].state = FREE | slot[j].line != slot[k].line
  end end;

invariant "waiter flag matches the engine"
  forall k: slot_t do
    slot[k].state = FREE | slot[k].waiter = (wait_valid & wait_slot = k)
  end;

invariant "engine waits only with a load at its head"
  !(wait_valid | request_valid) | head.valid;


-- Cases the model must reach

cover "reissue queue full (DR-1)"
  queue_count = QUEUE_DEPTH;

cover "fill writer takes its claimed slot during a load stream (DR-2)"
  writer_claim.valid & writer_claim.remaining = 0 & writer.state = WANT_WRITE & p_stage.valid;

cover "two loads of one cold line on consecutive clocks (DR-3)"
  d_stage.valid & t_stage.valid & d_stage.predicted_uniform & t_stage.predicted_uniform
  & any_active(d_stage.load) & any_active(t_stage.load)
  & line_of(d_stage.load, d_stage.leader) = line_of(t_stage.load, t_stage.leader)
  & !d_stage.hit & !d_stage.slot_match & slot[PIPE_SLOT].state = FREE;

cover "engine waits on a slot the pipeline allocated (DR-4)"
  wait_valid & wait_slot = PIPE_SLOT;

cover "second missing line waits for the hand-over (DR-5)"
  wait_valid & exists i: lane_t do
    active(head.load, i) & head.lane[i] = BLOCKED & line_of(head.load, i) != slot[wait_slot].line
  end;

cover "queue read claimed"
  read_claim;

cover "diverted load bypasses the queue"
  next_head.valid & queue_count = 0 & !head.valid;
