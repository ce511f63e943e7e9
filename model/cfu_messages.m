-- Jacksmelt-CFU load protocol between issue stage, unit and memory fabric, one message at a time

const
  LANE_COUNT: 2;
  RING: 2;
  QUEUE_DEPTH: 2;
  SLOT_COUNT: 2;
  PIPE_SLOT: 0;
  RESERVED_SLOT: 1;
  LOADS_IN_FLIGHT: 3;

type
  wave_t: scalarset(2);
  line_t: scalarset(2);
  lane_t: 0..LANE_COUNT-1;
  ring_t: 0..RING-1;
  ring_count_t: 0..RING;
  slot_t: 0..SLOT_COUNT-1;
  pending_t: 0..LOADS_IN_FLIGHT;
  line_data_t: array [lane_t] of line_t;

  message_t: enum { SQUASH, SCALAR, VECTOR, MISS, FILL, HANDOVER };

  load_id_t: record
    wave: wave_t;
    index: ring_t;
  end;

  load_t: record
    active: array [lane_t] of boolean;
    line: line_data_t;
    squashed: boolean;
    predicted_uniform: boolean;
  end;

  wave_table_t: record
    count: ring_count_t;
    entry: array [ring_t] of load_t;
  end;

  lane_state_t: enum { NOT_WALKED, BLOCKED, DONE };

  engine_t: record
    busy: boolean;
    load: load_id_t;
    lane: array [lane_t] of lane_state_t;
    data: line_data_t;
    requesting: boolean;
    request_line: line_t;
    waiting: boolean;
    wait_slot: slot_t;
  end;

  slot_state_t: enum { FREE, QUEUED, OUTSTANDING, FILLED };

  miss_slot_t: record
    state: slot_state_t;
    line: line_t;
    buffer: line_t;
    written: boolean;
    waiter: boolean;
  end;

  fabric_entry_t: record
    outstanding: boolean;
    line: line_t;
  end;

var
  issued: array [wave_t] of wave_table_t;

  queue: array [0..QUEUE_DEPTH-1] of load_id_t;
  queue_count: 0..QUEUE_DEPTH;
  pending: array [wave_t] of pending_t;

  engine: engine_t;

  slot: array [slot_t] of miss_slot_t;
  miss_queue: array [0..SLOT_COUNT-1] of slot_t;
  miss_count: 0..SLOT_COUNT;
  fabric: array [slot_t] of fabric_entry_t;

  cache_valid: boolean;
  cache_line: line_t;

  -- payload of the message being delivered, undefined between rules
  payload: line_data_t;


-- Load helpers

function entry_of(id: load_id_t): load_t;
begin
  return issued[id.wave].entry[id.index];
end;

function active(id: load_id_t; i: lane_t): boolean;
begin
  return issued[id.wave].entry[id.index].active[i];
end;

function uniform(l: load_t): boolean;
var first: lane_t; found: boolean;
begin
  found := false;
  for i: lane_t do
    if l.active[i] then
      if !found then
        first := i;
        found := true;
      elsif l.line[i] != l.line[first] then
        return false;
      end;
    end;
  end;
  return found;
end;

function any_active(l: load_t): boolean;
begin
  return exists i: lane_t do l.active[i] end;
end;

function in_flight(id: load_id_t): boolean;
begin
  return id.index < issued[id.wave].count;
end;

function slot_holding(x: line_t): boolean;
begin
  return exists k: slot_t do slot[k].state != FREE & slot[k].line = x end;
end;

function cache_hit(x: line_t): boolean;
begin
  return cache_valid & cache_line = x;
end;


-- Issue stage

procedure renumber(var id: load_id_t; w: wave_t);
begin
  if id.wave = w then
    id.index := id.index - 1;
  end;
end;

-- The oldest load of a wave always sits at index 0, so a load's index is its age in its wave
procedure retire(w: wave_t);
begin
  for i := 0 to RING - 2 do
    if i + 1 < issued[w].count then
      issued[w].entry[i] := issued[w].entry[i + 1];
    end;
  end;
  issued[w].count := issued[w].count - 1;
  undefine issued[w].entry[issued[w].count];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      renumber(queue[i], w);
    end;
  end;
  if engine.busy then
    renumber(engine.load, w);
  end;
end;

procedure issue_stage_receive(m: message_t; id: load_id_t);
var l: load_t; w: wave_t;
begin
  assert "result for a load not in flight" in_flight(id);
  w := id.wave;
  l := entry_of(id);

  switch m
  case SQUASH:
    assert "second squash of one load" !l.squashed;
    issued[w].entry[id.index].squashed := true;

  case SCALAR:
    assert "scalar result out of order in its wave" id.index = 0;
    assert "squashed load's data reaches the register file" !l.squashed;
    assert "scalar result for a divergent load" uniform(l);
    for i: lane_t do
      if l.active[i] then
        assert "scalar dword differs from memory" payload[0] = l.line[i];
      end;
    end;
    retire(w);

  case VECTOR:
    assert "vector result out of order in its wave" id.index = 0;
    assert "load predicted uniform returns on vres without a squash"
      !l.predicted_uniform | l.squashed;
    for i: lane_t do
      if l.active[i] then
        assert "vector dword differs from memory" payload[i] = l.line[i];
      end;
    end;
    retire(w);

  else
    error "issue stage got an unexpected message";
  end;
  undefine payload;
end;


-- Miss unit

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

procedure release_if_done(k: slot_t);
begin
  if slot[k].written & !slot[k].waiter then
    undefine slot[k];
    slot[k].state := FREE;
  end;
end;

procedure slot_receive(m: message_t; k: slot_t);
begin
  switch m
  case MISS:
    assert "fabric took a request the slot did not queue" slot[k].state = QUEUED;
    slot[k].state := OUTSTANDING;
  case FILL:
    assert "fill for a slot with no outstanding request" slot[k].state = OUTSTANDING;
    slot[k].state := FILLED;
    slot[k].buffer := payload[0];
  else
    error "miss slot got an unexpected message";
  end;
  undefine payload;
end;


-- Engine

procedure engine_receive(m: message_t; k: slot_t);
var l: load_t; x: line_t;
begin
  switch m
  case HANDOVER:
    assert "hand-over to an engine that is not waiting on the slot"
      engine.busy & engine.waiting & engine.wait_slot = k;
    l := entry_of(engine.load);
    x := payload[0];
    for i: lane_t do
      if l.active[i] & engine.lane[i] = BLOCKED then
        if l.line[i] = x then
          engine.lane[i] := DONE;
          engine.data[i] := x;
        else
          engine.lane[i] := NOT_WALKED;
        end;
      end;
    end;
    engine.waiting := false;
    undefine engine.wait_slot;
  else
    error "engine got an unexpected message";
  end;
  undefine payload;
end;


startstate
begin
  undefine issued;
  for w: wave_t do
    issued[w].count := 0;
    pending[w] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine engine;
  engine.busy := false;
  engine.requesting := false;
  engine.waiting := false;
  undefine slot;
  for k: slot_t do
    slot[k].state := FREE;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine fabric;
  for k: slot_t do
    fabric[k].outstanding := false;
  end;
  cache_valid := false;
  undefine cache_line;
  undefine payload;
end;


-- Load: accepted and decided in one step, since nothing else sees it before stage D; prediction and
-- leader are free choices
ruleset w: wave_t; active0: boolean; active1: boolean; line0: line_t; line1: line_t;
        predicted: boolean; leader: lane_t do
  rule "load"
    issued[w].count < RING
    & queue_count < QUEUE_DEPTH
    & (active0 | line0 = line1)
    & (active1 | line0 = line1)
    & ((leader = 0 & active0) | (leader = 1 & active1) | (leader = 0 & !active0 & !active1))
  ==>
  var id: load_id_t; l: load_t; x: line_t; hit: boolean;
  begin
    id.wave := w;
    id.index := issued[w].count;
    issued[w].count := issued[w].count + 1;
    l.active[0] := active0;
    l.active[1] := active1;
    if active0 then
      l.line[0] := line0;
    end;
    if active1 then
      l.line[1] := line1;
    end;
    l.squashed := false;
    l.predicted_uniform := predicted;
    issued[w].entry[id.index] := l;

    hit := false;
    if predicted & any_active(l) then
      x := l.line[leader];
      hit := cache_hit(x);
    end;

    if predicted & uniform(l) & hit & pending[w] = 0 then
      payload[0] := x;
      issue_stage_receive(SCALAR, id);
    else
      if predicted then
        issue_stage_receive(SQUASH, id);
      end;
      if predicted & any_active(l) & !hit & !slot_holding(x) & slot[PIPE_SLOT].state = FREE then
        allocate(PIPE_SLOT, x, false);
      end;
      assert "reissue queue overflow" queue_count < QUEUE_DEPTH;
      queue[queue_count] := id;
      queue_count := queue_count + 1;
      pending[w] := pending[w] + 1;
    end;
  end;
end;


-- Reissue: the engine takes the queue head
rule "reissue"
  !engine.busy & queue_count > 0
==>
var l: load_t;
begin
  engine.busy := true;
  engine.load := queue[0];
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  l := entry_of(engine.load);
  for i: lane_t do
    if l.active[i] then
      engine.lane[i] := NOT_WALKED;
    end;
  end;
end;


-- Walk: one distinct line, from the lowest lane not walked
rule "walk"
  engine.busy & exists i: lane_t do active(engine.load, i) & engine.lane[i] = NOT_WALKED end
==>
var l: load_t; x: line_t; found: boolean;
begin
  l := entry_of(engine.load);
  found := false;
  for i: lane_t do
    if !found & l.active[i] & engine.lane[i] = NOT_WALKED then
      x := l.line[i];
      found := true;
    end;
  end;

  for i: lane_t do
    if l.active[i] & engine.lane[i] = NOT_WALKED & l.line[i] = x then
      if cache_hit(x) then
        engine.lane[i] := DONE;
        engine.data[i] := cache_line;
      else
        engine.lane[i] := BLOCKED;
      end;
    end;
  end;

  -- a second missing line waits for the hand-over of the first, then is walked again
  if !cache_hit(x) & !engine.requesting & !engine.waiting then
    engine.requesting := true;
    engine.request_line := x;
  end;
end;


-- Engine miss: wait on the slot that holds the line, or take the reserved slot; refused otherwise
rule "engine miss"
  engine.requesting
  & (slot_holding(engine.request_line) | slot[RESERVED_SLOT].state = FREE)
==>
var x: line_t;
begin
  x := engine.request_line;
  if slot_holding(x) then
    for k: slot_t do
      if slot[k].state != FREE & slot[k].line = x then
        assert "second waiter on one slot" !slot[k].waiter;
        slot[k].waiter := true;
        engine.wait_slot := k;
      end;
    end;
  else
    allocate(RESERVED_SLOT, x, true);
    engine.wait_slot := RESERVED_SLOT;
  end;
  engine.waiting := true;
  engine.requesting := false;
  undefine engine.request_line;
end;


-- Miss: the fabric takes the oldest request
rule "miss"
  miss_count > 0
==>
var k: slot_t;
begin
  k := miss_queue[0];
  for i := 0 to SLOT_COUNT - 2 do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];

  assert "fabric holds two requests with one id" !fabric[k].outstanding;
  fabric[k].outstanding := true;
  fabric[k].line := slot[k].line;
  slot_receive(MISS, k);
end;


-- Fill: any outstanding request, in any order
ruleset k: slot_t do
  rule "fill"
    fabric[k].outstanding
  ==>
  begin
    payload[0] := fabric[k].line;
    undefine fabric[k];
    fabric[k].outstanding := false;
    slot_receive(FILL, k);
  end;
end;


-- Cache write from a full line buffer; a line already present is not written again
ruleset k: slot_t do
  rule "cache write"
    slot[k].state = FILLED & !slot[k].written
  ==>
  begin
    if !cache_hit(slot[k].line) then
      cache_valid := true;
      cache_line := slot[k].buffer;
    end;
    slot[k].written := true;
    release_if_done(k);
  end;
end;


-- Hand-over from the line buffer to the waiting engine
ruleset k: slot_t do
  rule "hand-over"
    slot[k].state = FILLED & slot[k].waiter
  ==>
  begin
    payload[0] := slot[k].buffer;
    engine_receive(HANDOVER, k);
    slot[k].waiter := false;
    release_if_done(k);
  end;
end;


-- Vector result once every active lane is written
rule "vector result"
  engine.busy & forall i: lane_t do !active(engine.load, i) | engine.lane[i] = DONE end
==>
var id: load_id_t;
begin
  assert "engine returns while it still waits on a slot" !engine.waiting & !engine.requesting;
  id := engine.load;
  payload := engine.data;
  undefine engine;
  engine.busy := false;
  engine.requesting := false;
  engine.waiting := false;
  pending[id.wave] := pending[id.wave] - 1;
  issue_stage_receive(VECTOR, id);
end;


-- Ownership and progress

invariant "one miss slot per line"
  forall j: slot_t do forall k: slot_t do
    j = k | slot[j].state = FREE | slot[k].state = FREE | slot[j].line != slot[k].line
  end end;

invariant "pending count matches the loads in the queue and engine"
  forall w: wave_t do
    pending[w] = (engine.busy & engine.load.wave = w ? 1 : 0)
      + (queue_count > 0 & queue[0].wave = w ? 1 : 0)
      + (queue_count > 1 & queue[1].wave = w ? 1 : 0)
  end;

invariant "waiter flag matches the engine"
  forall k: slot_t do
    slot[k].state = FREE | slot[k].waiter = (engine.busy & engine.waiting & engine.wait_slot = k)
  end;

-- the engine can always come back to idle, so every queue head returns
liveness "engine returns to idle"
  !engine.busy;

cover "squashed load returns on vres"
  engine.busy & issued[engine.load.wave].entry[engine.load.index].squashed;

cover "engine waits on a slot the pipeline allocated"
  engine.waiting & engine.wait_slot = PIPE_SLOT;

cover "second missing line waits for the hand-over"
  engine.waiting & exists i: lane_t do
    active(engine.load, i) & engine.lane[i] = BLOCKED
    & issued[engine.load.wave].entry[engine.load.index].line[i] != slot[engine.wait_slot].line
  end;

cover "refetch of a line already in the cache"
  exists k: slot_t do slot[k].state = FILLED & !slot[k].written & cache_hit(slot[k].line) end;

cover "both waves have loads queued"
  queue_count = QUEUE_DEPTH & queue[0].wave != queue[1].wave;

cover "engine request refused while the reserved slot finishes another line"
  engine.requesting & !slot_holding(engine.request_line) & slot[RESERVED_SLOT].state != FREE;
