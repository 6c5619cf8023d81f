-- Write pipeline and half control, one rule per clock edge

const
  BANKS: 2;
  DEPTH: 2;
  BEATS: 2;
  TAGS: 3;
  QUEUE_LIMIT: DEPTH + 4;

  -- Tight: a strip start that waits for the half two strips back stalls the lanes for 5 cycles
  STALL_LIMIT: 6;

type
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  lane_t: 0..1;
  tag_t: 0..TAGS-1;
  occupancy_t: 0..DEPTH;
  landing_t: 0..DEPTH+2;
  beat_t: 0..BEATS-1;
  writes_t: 0..2;
  stage_writes_t: 0..4;
  bank_key_t: 0..100000000;
  half_state_t: enum { FREE, FILL, LAND, READ };

  -- crossbar, relay or bank input register: the cycle's writes per bank, all of one strip
  stage_t: record
    half: half_t;
    tag: tag_t;
    writes: array [bank_t] of stage_writes_t;
  end;

  entry_t: record
    half: half_t;
    tag: tag_t;
  end;

  queue_t: record
    count: 0..QUEUE_LIMIT;
    slot: array [0..QUEUE_LIMIT-1] of entry_t;
  end;

  -- slots of one bank in one half: any valid flag set, and the strip that set it
  memory_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- read port stage (E0, E1)
  request_t: record
    valid: boolean;
    release: boolean;
    half: half_t;
    tag: tag_t;
  end;

var
  -- rank unit
  occupancy: array [bank_t] of occupancy_t;
  first_lane: lane_t;
  strip_active: boolean;
  beat: array [lane_t] of beat_t;
  lane_tag: array [lane_t] of tag_t;
  stall: 0..STALL_LIMIT;

  -- write path
  crossbar: stage_t;
  relay: stage_t;
  bank_input: stage_t;
  queue: array [bank_t] of queue_t;
  map_stage: array [bank_t] of request_t;
  memory: array [half_t] of array [bank_t] of memory_t;

  -- half control
  state: array [half_t] of half_state_t;
  fill_half: half_t;
  read_half: half_t;
  land_load: array [half_t] of boolean;
  land_count: array [half_t] of landing_t;

  -- strip held by each half and the banks it writes
  half_tag: array [half_t] of tag_t;
  expected: array [half_t] of array [bank_t] of boolean;

  -- read port
  request: request_t;
  bank_request: request_t;
  read_tag: tag_t;

function stage_count(s: stage_t; b: bank_t): stage_writes_t;
begin
  return s.writes[b];
end;

function in_flight(h: half_t): boolean;
begin
  return exists b: bank_t do
    (exists i: 0..QUEUE_LIMIT-1 do i < queue[b].count & queue[b].slot[i].half = h end)
    | (map_stage[b].valid & map_stage[b].half = h)
    | (stage_count(bank_input, b) > 0 & bank_input.half = h)
    | (stage_count(relay, b) > 0 & relay.half = h)
    | (stage_count(crossbar, b) > 0 & crossbar.half = h)
  end;
end;

function after_edge(q: stage_writes_t; n: stage_writes_t): stage_writes_t;
begin
  if q > 0 then
    return q - 1 + n;
  else
    return n;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s.half;
  undefine s.tag;
  for b: bank_t do
    s.writes[b] := 0;
  end;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.release;
  undefine r.half;
  undefine r.tag;
end;

function rotated(t: tag_t; shift: tag_t): tag_t;
begin
  return (t + TAGS - shift) % TAGS;
end;

procedure rotate_tag(var t: tag_t; shift: tag_t);
begin
  if !isundefined(t) then
    t := rotated(t, shift);
  end;
end;

procedure flip_half(var h: half_t);
begin
  if !isundefined(h) then
    h := 1 - h;
  end;
end;

-- Everything that one bank holds, as a number, to order the two banks
function bank_key(b: bank_t): bank_key_t;
var
  key: bank_key_t;
begin
  key := occupancy[b] * (QUEUE_LIMIT + 1) + queue[b].count;
  for i: 0..DEPTH-1 do
    if i < queue[b].count then
      key := key * (2 * TAGS + 1) + 1 + queue[b].slot[i].half * TAGS + queue[b].slot[i].tag;
    else
      key := key * (2 * TAGS + 1);
    end;
  end;
  if map_stage[b].valid then
    key := key * 3 + 1 + map_stage[b].half;
  else
    key := key * 3;
  end;
  for h: half_t do
    if memory[h][b].valid then
      key := key * (TAGS + 1) + 1 + memory[h][b].tag;
    else
      key := key * (TAGS + 1);
    end;
    if isundefined(expected[h][b]) then
      key := key * 3;
    elsif expected[h][b] then
      key := key * 3 + 2;
    else
      key := key * 3 + 1;
    end;
  end;
  key := ((key * 5 + crossbar.writes[b]) * 5 + relay.writes[b]) * 5 + bank_input.writes[b];
  return key;
end;

procedure swap_flag(var first: boolean; var second: boolean);
var
  held: boolean;
begin
  if isundefined(first) then
    undefine held;
  else
    held := first;
  end;
  if isundefined(second) then
    undefine first;
  else
    first := second;
  end;
  if isundefined(held) then
    undefine second;
  else
    second := held;
  end;
end;

procedure swap_writes(var s: stage_t);
var
  held: stage_writes_t;
begin
  held := s.writes[0];
  s.writes[0] := s.writes[1];
  s.writes[1] := held;
end;

procedure swap_banks();
var
  held_occupancy: occupancy_t;
  held_queue: queue_t;
  held_map: request_t;
  held_memory: memory_t;
begin
  held_occupancy := occupancy[0];
  occupancy[0] := occupancy[1];
  occupancy[1] := held_occupancy;
  held_queue := queue[0];
  queue[0] := queue[1];
  queue[1] := held_queue;
  held_map := map_stage[0];
  map_stage[0] := map_stage[1];
  map_stage[1] := held_map;
  for h: half_t do
    held_memory := memory[h][0];
    memory[h][0] := memory[h][1];
    memory[h][1] := held_memory;
    swap_flag(expected[h][0], expected[h][1]);
  end;
  swap_writes(crossbar);
  swap_writes(relay);
  swap_writes(bank_input);
end;

-- Strip tags only meet in comparisons and steps of one, the two halves only in comparisons and
-- toggles, and the two banks take every write pattern alike. So every state is stored with the
-- read tag and the read half at 0 and the banks in order, which divides the state count by up
-- to twelve and changes no verdict.
procedure normalize();
var
  shift: tag_t;
  swap_state: half_state_t;
  swap_flag: boolean;
  swap_count: landing_t;
  swap_tag: tag_t;
  swap_expected: array [bank_t] of boolean;
  swap_memory: array [bank_t] of memory_t;
begin
  if read_half = 1 then
    swap_state := state[0];
    state[0] := state[1];
    state[1] := swap_state;
    swap_flag := land_load[0];
    land_load[0] := land_load[1];
    land_load[1] := swap_flag;
    if isundefined(land_count[0]) then
      undefine swap_count;
    else
      swap_count := land_count[0];
    end;
    if isundefined(land_count[1]) then
      undefine land_count[0];
    else
      land_count[0] := land_count[1];
    end;
    if isundefined(swap_count) then
      undefine land_count[1];
    else
      land_count[1] := swap_count;
    end;
    if isundefined(half_tag[0]) then
      undefine swap_tag;
    else
      swap_tag := half_tag[0];
    end;
    if isundefined(half_tag[1]) then
      undefine half_tag[0];
    else
      half_tag[0] := half_tag[1];
    end;
    if isundefined(swap_tag) then
      undefine half_tag[1];
    else
      half_tag[1] := swap_tag;
    end;
    swap_expected := expected[0];
    expected[0] := expected[1];
    expected[1] := swap_expected;
    swap_memory := memory[0];
    memory[0] := memory[1];
    memory[1] := swap_memory;
    fill_half := 1 - fill_half;
    read_half := 0;
    flip_half(crossbar.half);
    flip_half(relay.half);
    flip_half(bank_input.half);
    for b: bank_t do
      for i: 0..QUEUE_LIMIT-1 do
        if i < queue[b].count then
          flip_half(queue[b].slot[i].half);
        end;
      end;
      flip_half(map_stage[b].half);
    end;
    flip_half(request.half);
    flip_half(bank_request.half);
  end;

  shift := read_tag;
  if shift != 0 then
    for l: lane_t do
      lane_tag[l] := rotated(lane_tag[l], shift);
    end;
    rotate_tag(crossbar.tag, shift);
    rotate_tag(relay.tag, shift);
    rotate_tag(bank_input.tag, shift);
    for b: bank_t do
      for i: 0..QUEUE_LIMIT-1 do
        if i < queue[b].count then
          rotate_tag(queue[b].slot[i].tag, shift);
        end;
      end;
    end;
    for h: half_t do
      rotate_tag(half_tag[h], shift);
      for b: bank_t do
        rotate_tag(memory[h][b].tag, shift);
      end;
    end;
    rotate_tag(request.tag, shift);
    rotate_tag(bank_request.tag, shift);
    read_tag := 0;
  end;

  if bank_key(1) < bank_key(0) then
    swap_banks();
  end;
end;

startstate "reset"
begin
  for b: bank_t do
    occupancy[b] := 0;
    queue[b].count := 0;
    undefine queue[b].slot;
    clear_request(map_stage[b]);
  end;
  first_lane := 0;
  strip_active := false;
  for l: lane_t do
    beat[l] := 0;
    lane_tag[l] := 0;
  end;
  stall := 0;
  clear_stage(crossbar);
  clear_stage(relay);
  clear_stage(bank_input);
  for h: half_t do
    for b: bank_t do
      memory[h][b].valid := false;
      undefine memory[h][b].tag;
    end;
    state[h] := FREE;
    land_load[h] := false;
    undefine land_count[h];
    undefine half_tag[h];
    undefine expected[h];
  end;
  fill_half := 0;
  read_half := 0;
  clear_request(request);
  clear_request(bank_request);
  read_tag := 0;
end;

-- One clock edge. Inputs: whether each of the two head tokens is present, each token's writes
-- per bank (any pattern of up to two), and whether the reader releases. A reader that does not
-- release reads a row in every cycle its half is in READ: a read changes nothing but the request
-- stages, so checking every cycle's read covers every choice of reads.
ruleset valid_a: boolean; valid_b: boolean;
        a0: writes_t; a1: writes_t; b0: writes_t; b1: writes_t;
        release: boolean do
rule "clock edge"
  a0 + a1 <= 2 & b0 + b1 <= 2 & (release -> state[read_half] = READ)
  & (valid_b -> valid_a) & (!valid_a -> a0 + a1 = 0) & (!valid_b -> b0 + b1 = 0)
==>
var
  lane_a: lane_t;
  lane_b: lane_t;
  write_a: array [bank_t] of writes_t;
  write_b: array [bank_t] of writes_t;
  base: array [bank_t] of occupancy_t;
  fit_a: boolean;
  fit_both: boolean;
  a_last: boolean;
  b_last: boolean;
  accept_a: boolean;
  accept_b: boolean;
  start: boolean;
  finish: boolean;
  occupancy_max: occupancy_t;
  flag_clear: boolean;
  head: entry_t;
  next_state: array [half_t] of half_state_t;
  next_crossbar: stage_t;
  next_request: request_t;
begin
  -- rank decision on the copy
  lane_a := first_lane;
  lane_b := 1 - first_lane;
  write_a[0] := a0;
  write_a[1] := a1;
  write_b[0] := b0;
  write_b[1] := b1;
  fit_a := true;
  fit_both := true;
  occupancy_max := 0;
  for b: bank_t do
    if occupancy[b] > 0 then
      base[b] := occupancy[b] - 1;
    else
      base[b] := 0;
    end;
    if base[b] + write_a[b] > DEPTH then
      fit_a := false;
    end;
    if base[b] + write_a[b] + write_b[b] > DEPTH then
      fit_both := false;
    end;
    if occupancy[b] > occupancy_max then
      occupancy_max := occupancy[b];
    end;
  end;
  a_last := lane_a = 1 & beat[1] = BEATS - 1;
  b_last := lane_b = 1 & beat[1] = BEATS - 1;
  accept_a := valid_a & (strip_active | state[fill_half] = FREE) & fit_a;
  accept_b := accept_a & valid_b & !a_last & fit_both;
  start := accept_a & !strip_active;
  finish := (accept_a & a_last) | (accept_b & b_last);

  -- cycles without progress while a token waits and the reader releases at once
  if valid_a & !accept_a & (state[read_half] = READ -> release) then
    assert stall + 1 < STALL_LIMIT "lanes stall with a releasing reader";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- memory read at this edge, before the edge's writes
  flag_clear := false;
  if bank_request.valid then
    if bank_request.release then
      flag_clear := true;
    else
      assert half_tag[bank_request.half] = bank_request.tag "row read after its half was refilled";
      assert !in_flight(bank_request.half) "row read sees its strip incomplete";
      for b: bank_t do
        assert memory[bank_request.half][b].valid = expected[bank_request.half][b] "row read sees its strip incomplete";
        if memory[bank_request.half][b].valid then
          assert memory[bank_request.half][b].tag = bank_request.tag "row read sees another strip";
        end;
        if queue[b].count > 0 then
          assert queue[b].slot[0].half != bank_request.half "row read and memory write of one half on one edge";
        end;
      end;
    end;
  end;

  -- map words and valid flags, one edge after the data
  for b: bank_t do
    if map_stage[b].valid then
      assert state[map_stage[b].half] = FILL | state[map_stage[b].half] = LAND "map write into a half in FREE or READ";
      assert !(flag_clear & bank_request.half = map_stage[b].half) "flag clear and refill map write on one edge";
      if memory[map_stage[b].half][b].valid then
        assert memory[map_stage[b].half][b].tag = half_tag[map_stage[b].half] "refill write into a half whose flags were not cleared";
      end;
      memory[map_stage[b].half][b].valid := true;
      memory[map_stage[b].half][b].tag := half_tag[map_stage[b].half];
      clear_request(map_stage[b]);
    end;
  end;

  -- data writes from the queue heads
  for b: bank_t do
    if queue[b].count > 0 then
      head := queue[b].slot[0];
      assert state[head.half] = FILL | state[head.half] = LAND "memory write into a half in FREE or READ";
      assert half_tag[head.half] = head.tag "memory write of a strip into another strip's half";
      assert !(flag_clear & bank_request.half = head.half) "flag clear and refill write on one edge";
      map_stage[b].valid := true;
      map_stage[b].half := head.half;
      for i: 0..QUEUE_LIMIT-2 do
        queue[b].slot[i] := queue[b].slot[i + 1];
      end;
      undefine queue[b].slot[QUEUE_LIMIT - 1];
      queue[b].count := queue[b].count - 1;
    end;
  end;

  -- flag clear of a released half
  if flag_clear then
    for b: bank_t do
      memory[bank_request.half][b].valid := false;
      undefine memory[bank_request.half][b].tag;
    end;
    if state[bank_request.half] = FREE then
      undefine half_tag[bank_request.half];
      undefine expected[bank_request.half];
    end;
  end;

  -- queue enqueue from the bank input register, token A first
  for b: bank_t do
    for k: 1..4 do
      if k <= bank_input.writes[b] then
        queue[b].slot[queue[b].count].half := bank_input.half;
        queue[b].slot[queue[b].count].tag := bank_input.tag;
        queue[b].count := queue[b].count + 1;
      end;
    end;
    assert queue[b].count <= DEPTH "write queue overflow";
  end;

  -- relay to bank input register, crossbar register to relay, rank decision to crossbar register
  bank_input := relay;
  relay := crossbar;
  clear_stage(next_crossbar);
  if accept_a & exists b: bank_t do write_a[b] > 0 | (accept_b & write_b[b] > 0) end then
    next_crossbar.half := fill_half;
    next_crossbar.tag := lane_tag[lane_a];
    for b: bank_t do
      next_crossbar.writes[b] := write_a[b];
    end;
  end;
  if accept_b then
    assert lane_tag[lane_b] = lane_tag[lane_a] "a cycle's writes belong to two strips";
    for b: bank_t do
      next_crossbar.writes[b] := next_crossbar.writes[b] + write_b[b];
    end;
  end;
  crossbar := next_crossbar;

  -- occupancy copy, same rule as the queue
  for b: bank_t do
    occupancy[b] := base[b];
    if accept_a then
      occupancy[b] := occupancy[b] + write_a[b];
    end;
    if accept_b then
      occupancy[b] := occupancy[b] + write_b[b];
    end;
  end;

  -- half control: landing timers, loaded the cycle after the strip end
  next_state := state;
  for h: half_t do
    if land_load[h] then
      land_count[h] := occupancy_max + 2;
      land_load[h] := false;
    elsif state[h] = LAND then
      if land_count[h] = 0 then
        next_state[h] := READ;
        undefine land_count[h];
      else
        land_count[h] := land_count[h] - 1;
      end;
    end;
  end;

  -- half control: strip start and end from the rank unit
  if start then
    assert state[fill_half] = FREE "strip start into a half not FREE";
    next_state[fill_half] := FILL;
    half_tag[fill_half] := lane_tag[lane_a];
    for b: bank_t do
      expected[fill_half][b] := false;
    end;
  end;
  if accept_a then
    for b: bank_t do
      expected[fill_half][b] := expected[fill_half][b] | write_a[b] > 0;
    end;
  end;
  if accept_b then
    for b: bank_t do
      expected[fill_half][b] := expected[fill_half][b] | write_b[b] > 0;
    end;
  end;
  if finish then
    assert next_state[fill_half] = FILL "strip end for a half not in FILL";
    next_state[fill_half] := LAND;
    land_load[fill_half] := true;
  end;

  -- read port: the request register takes the reader's request
  clear_request(next_request);
  if state[read_half] = READ & !release then
    assert half_tag[read_half] = read_tag "strips drain out of order";
    next_request.valid := true;
    next_request.release := false;
    next_request.half := read_half;
    next_request.tag := half_tag[read_half];
  elsif release then
    next_request.valid := true;
    next_request.release := true;
    next_request.half := read_half;
    next_state[read_half] := FREE;
    read_half := 1 - read_half;
    read_tag := (read_tag + 1) % TAGS;
  end;
  bank_request := request;
  request := next_request;
  state := next_state;

  -- lanes and ranking order
  if finish then
    fill_half := 1 - fill_half;
    strip_active := false;
  elsif start then
    strip_active := true;
  end;
  if accept_a then
    if beat[lane_a] = BEATS - 1 then
      beat[lane_a] := 0;
      lane_tag[lane_a] := (lane_tag[lane_a] + 1) % TAGS;
    else
      beat[lane_a] := beat[lane_a] + 1;
    end;
    first_lane := 1 - first_lane;
  end;
  if accept_b then
    if beat[lane_b] = BEATS - 1 then
      beat[lane_b] := 0;
      lane_tag[lane_b] := (lane_tag[lane_b] + 1) % TAGS;
    else
      beat[lane_b] := beat[lane_b] + 1;
    end;
    first_lane := 1 - first_lane;
  end;

  normalize();
end;
endruleset;

-- The copy equals the queue three edges ahead
invariant "occupancy copy is exact"
  forall b: bank_t do
    occupancy[b] = after_edge(after_edge(after_edge(queue[b].count, stage_count(bank_input, b)), stage_count(relay, b)),
                              stage_count(crossbar, b))
  end;

invariant "one half in FILL at most"
  !(state[0] = FILL & state[1] = FILL);

invariant "ranking order follows the beats"
  (first_lane = 0 -> beat[0] = beat[1] & lane_tag[0] = lane_tag[1])
  & (first_lane = 1 -> (beat[0] = beat[1] + 1 & lane_tag[0] = lane_tag[1]) | (beat[0] = 0 & beat[1] = BEATS - 1 & lane_tag[0] = (lane_tag[1] + 1) % TAGS));
