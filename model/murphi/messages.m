-- Request and return protocol

const
  PAIRS : 3;
  QUEUE_DEPTH : 2;
  LANES : 2;
  NORTH_SLICES : 2;
  SOUTH_SLICES : 1;
  BUSY_LIMIT : 1;
  PROGRESS_LIMIT : 16;

  -- Fault switches, all false in the design
  READY_REREGISTERED : false;
  ROUND_ROBIN : false;
  SKIP_DRAIN : false;
  UNRESERVED_READ : false;

  SLOTS : 2 * LANES;
  BUSES : 2;
  SLICES : NORTH_SLICES + SOUTH_SLICES;
  NO_LOOKUP : SLICES;
  TARGETS : SLICES + 1;
  NO_BEAT : TARGETS * TARGETS;

type
  pair_t : 0..PAIRS - 1;
  pair_count_t : 0..PAIRS;
  row_t : 0..1;
  bus_t : 0..BUSES - 1;
  slice_t : 0..SLICES - 1;
  slot_t : 0..SLOTS + LANES - 1;
  slot_count_t : 0..SLOTS + LANES;
  queue_t : 0..QUEUE_DEPTH - 1;
  depth_t : 0..QUEUE_DEPTH;
  target_t : 0..NO_LOOKUP;
  beat_t : 0..NO_BEAT;
  phase_t : enum { SETTLED, HOLDING, WRITING };

  -- Lookup or result: tag, bank slice and setting
  item_t : record
    wrap : boolean;
    pair : pair_t;
    row : row_t;
    slice : slice_t;
    epoch : boolean;
  end;

  request_t : record
    valid : array [row_t] of boolean;
    lane : array [row_t] of item_t;
    write : boolean;
  end;

  queue_state_t : record
    count : depth_t;
    entry : array [queue_t] of item_t;
  end;

  -- Two lanes of two entries, pooled, oldest first
  stage_t : record
    count : slot_count_t;
    entry : array [slot_t] of item_t;
  end;

  bank_t : record
    macro_valid : boolean;
    macro : item_t;
    result_valid : boolean;
    result : item_t;
    ready : boolean;
    ready_seen : boolean;
    local_first : boolean;
    pulse : array [slice_t] of boolean;
    response : boolean;
    epoch : boolean;
  end;

  row_state_t : record
    expected : boolean;
    done : boolean;
    slice : slice_t;
  end;

  pair_state_t : record
    wrap : boolean;
    epoch : boolean;
    row : array [row_t] of row_state_t;
  end;

  drivers_t : array [bus_t] of request_t;
  requests_t : array [slice_t] of request_t;
  queues_t : array [slice_t] of queue_state_t;
  banks_t : array [slice_t] of bank_t;
  stages_t : array [slice_t] of stage_t;
  merges_t : array [bus_t] of stage_t;
  credits_t : array [slice_t] of depth_t;
  flags_t : array [bus_t] of boolean;
  rob_t : array [pair_t] of pair_state_t;
  copies_t : array [pair_t] of array [row_t] of 0..15;

var
  driver : drivers_t;
  credit : credits_t;
  request : requests_t;
  queue : queues_t;
  bank : banks_t;
  stage : stages_t;
  merge : merges_t;
  merge_ready : flags_t;
  merge_ready_seen : flags_t;
  busy_cycles : 0..BUSY_LIMIT;
  north_first : boolean;
  rob : rob_t;
  head : pair_t;
  head_wrap : boolean;
  allocated : pair_count_t;
  enable : boolean;
  epoch : boolean;
  phase : phase_t;
  answered : flags_t;
  waiting : 0..PROGRESS_LIMIT + 1;

-- Slice numbering, nearest the center first on each bus
function bus_of(s : slice_t) : bus_t;
begin
  return (s < NORTH_SLICES) ? 0 : 1;
end;

function first_slice(b : bus_t) : slice_t;
begin
  return (b = 0) ? 0 : NORTH_SLICES;
end;

function last_slice(b : bus_t) : slice_t;
begin
  return (b = 0) ? NORTH_SLICES - 1 : SLICES - 1;
end;

-- Age compare on {wrap, pair}
function seq_older(wrap_a : boolean; pair_a : pair_t; wrap_b : boolean; pair_b : pair_t) : boolean;
begin
  if wrap_a = wrap_b then
    return pair_a < pair_b;
  end;
  return pair_a > pair_b;
end;

-- Order results, row 0 first within a pair
function older(a : item_t; b : item_t) : boolean;
begin
  if a.pair = b.pair then
    assert a.wrap = b.wrap "two live pairs share an index";
    return a.row < b.row;
  end;
  return seq_older(a.wrap, a.pair, b.wrap, b.pair);
end;

function age(p : pair_t) : pair_count_t;
begin
  return (p + PAIRS - head) % PAIRS;
end;

function live(p : pair_t) : boolean;
begin
  return age(p) < allocated;
end;

function pair_complete(pair : pair_state_t) : boolean;
begin
  for r : row_t do
    if pair.row[r].expected & !pair.row[r].done then
      return false;
    end;
  end;
  return true;
end;

function head_complete() : boolean;
begin
  return allocated > 0 & pair_complete(rob[head]);
end;

function drained() : boolean;
begin
  if allocated > 0 then
    return false;
  end;
  for b : bus_t do
    for r : row_t do
      if driver[b].valid[r] then
        return false;
      end;
    end;
  end;
  for s : slice_t do
    if credit[s] < QUEUE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

procedure clear_request(var lanes : request_t);
begin
  undefine lanes;
  lanes.write := false;
  for r : row_t do
    lanes.valid[r] := false;
  end;
end;

-- Place a result by age, or behind the others under round robin
procedure insert(var held : stage_t; item : item_t; limit : slot_count_t);
var
  i : slot_count_t;
  moving : boolean;
begin
  assert held.count < limit "return stage overflow";
  i := held.count;
  moving := !ROUND_ROBIN;
  while moving do
    if i = 0 then
      moving := false;
    elsif older(item, held.entry[i - 1]) then
      held.entry[i] := held.entry[i - 1];
      i := i - 1;
    else
      moving := false;
    end;
  end;
  held.entry[i] := item;
  held.count := held.count + 1;
end;

procedure drop_front(var held : stage_t; k : slot_count_t);
begin
  for i : slot_t do
    if i + k < held.count then
      held.entry[i] := held.entry[i + k];
    else
      undefine held.entry[i];
    end;
  end;
  held.count := held.count - k;
end;

-- Write one result into its row of the reorder buffer
procedure write_row(var buffer : rob_t; item : item_t);
begin
  alias pair : buffer[item.pair]; row : buffer[item.pair].row[item.row] do
    assert live(item.pair) "result for a free pair";
    assert pair.wrap = item.wrap "result for an earlier use of the pair";
    assert row.expected "result for a row that expects none";
    assert !row.done "second result for a row";
    assert row.slice = item.slice "result from the wrong bank";
    assert pair.epoch = item.epoch "result judged under another setting";
    row.done := true;
  end;
end;

startstate "reset"
begin
  undefine driver;
  undefine request;
  undefine queue;
  undefine bank;
  undefine stage;
  undefine merge;
  undefine rob;
  for b : bus_t do
    clear_request(driver[b]);
    merge[b].count := 0;
    merge_ready[b] := true;
    merge_ready_seen[b] := true;
    answered[b] := false;
  end;
  for s : slice_t do
    credit[s] := QUEUE_DEPTH;
    clear_request(request[s]);
    queue[s].count := 0;
    stage[s].count := 0;
    alias here : bank[s] do
      here.macro_valid := false;
      here.result_valid := false;
      here.ready := true;
      here.ready_seen := true;
      here.local_first := false;
      for q : slice_t do
        here.pulse[q] := false;
      end;
      here.response := false;
      here.epoch := false;
    end;
  end;
  busy_cycles := 0;
  north_first := false;
  head := 0;
  head_wrap := false;
  allocated := 0;
  enable := true;
  epoch := false;
  phase := SETTLED;
  waiting := 0;
end;

-- One clock cycle with the inputs chosen freely
ruleset beat : beat_t; egress : boolean; change : boolean; busy : boolean do
  rule "cycle"
    (beat = NO_BEAT | (phase = SETTLED & allocated < PAIRS & (enable | beat = NO_LOOKUP * TARGETS + NO_LOOKUP) & (!enable | beat / TARGETS != NO_LOOKUP)))
    & (egress | head_complete())
    & (!change | phase = SETTLED)
    & (!busy | (busy_cycles < BUSY_LIMIT & stage[0].count > 0))
  ==>
  var
    next_driver : drivers_t;
    next_credit : credits_t;
    next_request : requests_t;
    next_queue : queues_t;
    next_bank : banks_t;
    next_stage : stages_t;
    next_merge : merges_t;
    next_rob : rob_t;
    next_allocated : pair_count_t;
    target : array [row_t] of target_t;
    need : array [slice_t] of 0..2;
    issue : boolean;
    retire : boolean;
    tail : pair_t;
    tail_wrap : boolean;
    held : 0..SLOTS + LANES + 1;
    room : -LANES..SLOTS;
    fire : boolean;
    sent : array [slice_t] of 0..LANES;
    ready : boolean;
    pick : bus_t;
    settled : boolean;
  begin
    next_driver := driver;
    next_credit := credit;
    next_request := request;
    next_queue := queue;
    next_bank := bank;
    next_stage := stage;
    next_merge := merge;
    next_rob := rob;

    -- Decode the beat and check credits
    issue := false;
    for s : slice_t do
      need[s] := 0;
    end;
    if beat != NO_BEAT then
      target[0] := beat / TARGETS;
      target[1] := beat % TARGETS;
      issue := true;
      for r : row_t do
        if target[r] != NO_LOOKUP then
          need[target[r]] := need[target[r]] + 1;
        end;
      end;
      for s : slice_t do
        if need[s] > credit[s] then
          issue := false;
        end;
      end;
    end;

    -- Issue the whole beat into one pair
    for b : bus_t do
      clear_request(next_driver[b]);
    end;
    if issue then
      tail := (head + allocated) % PAIRS;
      tail_wrap := (head + allocated >= PAIRS) ? !head_wrap : head_wrap;
      next_rob[tail].wrap := tail_wrap;
      next_rob[tail].epoch := epoch;
      for r : row_t do
        alias row : next_rob[tail].row[r] do
          if target[r] != NO_LOOKUP then
            row.expected := true;
            row.done := false;
            row.slice := target[r];
            alias lanes : next_driver[bus_of(target[r])] do
              lanes.valid[r] := true;
              lanes.lane[r].wrap := tail_wrap;
              lanes.lane[r].pair := tail;
              lanes.lane[r].row := r;
              lanes.lane[r].slice := target[r];
            end;
            next_credit[target[r]] := next_credit[target[r]] - 1;
          else
            undefine row;
            row.expected := false;
            row.done := true;
          end;
        end;
      end;
    end;

    for s : slice_t do
      alias here : bank[s]; next : next_bank[s]; lanes : request[s] do

        -- Move requests one slice out
        if s = first_slice(bus_of(s)) then
          next_request[s] := driver[bus_of(s)];
        else
          next_request[s] := request[s - 1];
          for r : row_t do
            if request[s - 1].valid[r] then
              if request[s - 1].lane[r].slice = s - 1 then
                undefine next_request[s].lane[r];
                next_request[s].valid[r] := false;
              end;
            end;
          end;
        end;

        -- Issue a read only into reserved room
        held := stage[s].count;
        if here.macro_valid & !UNRESERVED_READ then
          held := held + 1;
        end;
        if here.result_valid & !UNRESERVED_READ then
          held := held + 1;
        end;
        room := SLOTS - held;
        if s != last_slice(bus_of(s)) & here.ready then
          room := room - LANES;
        end;
        fire := queue[s].count > 0 & room >= 1;

        if fire then
          next.macro_valid := true;
          next.macro := queue[s].entry[0];
          for i : queue_t do
            if i + 1 < queue[s].count then
              next_queue[s].entry[i] := queue[s].entry[i + 1];
            else
              undefine next_queue[s].entry[i];
            end;
          end;
          next_queue[s].count := queue[s].count - 1;
        else
          next.macro_valid := false;
          undefine next.macro;
        end;

        -- Queue own lookups, lane 0 first
        for r : row_t do
          if lanes.valid[r] then
            if lanes.lane[r].slice = s then
              assert next_queue[s].count < QUEUE_DEPTH "bank queue overflow";
              next_queue[s].entry[next_queue[s].count] := lanes.lane[r];
              next_queue[s].count := next_queue[s].count + 1;
            end;
          end;
        end;

        -- Judge the read under the slice setting
        next.result_valid := here.macro_valid;
        if here.macro_valid then
          next.result := here.macro;
          next.result.slice := s;
          next.result.epoch := here.epoch;
        else
          undefine next.result;
        end;

        -- Pass credits and the write response toward the center
        next.pulse[s] := fire;
        for q : slice_t do
          if q > s & bus_of(q) = bus_of(s) then
            next.pulse[q] := bank[s + 1].pulse[q];
          end;
        end;
        if lanes.write then
          next.epoch := !here.epoch;
        end;
        if s = last_slice(bus_of(s)) then
          next.response := lanes.write;
        else
          next.response := bank[s + 1].response;
        end;
      end;
    end;

    -- Decide what each return stage sends
    for s : slice_t do
      if s = first_slice(bus_of(s)) then
        ready := READY_REREGISTERED ? merge_ready_seen[bus_of(s)] : merge_ready[bus_of(s)];
      else
        ready := READY_REREGISTERED ? bank[s - 1].ready_seen : bank[s - 1].ready;
      end;
      if !ready then
        sent[s] := 0;
      elsif stage[s].count >= LANES then
        sent[s] := LANES;
      else
        sent[s] := stage[s].count;
      end;
    end;

    -- Fill each return stage from the far side and the local bank
    for s : slice_t do
      alias here : bank[s]; next : next_bank[s] do
        drop_front(next_stage[s], sent[s]);
        if here.result_valid & here.local_first then
          insert(next_stage[s], here.result, SLOTS);
        end;
        if s != last_slice(bus_of(s)) then
          for i : 0..LANES - 1 do
            if i < sent[s + 1] then
              insert(next_stage[s], stage[s + 1].entry[i], SLOTS);
            end;
          end;
        end;
        if here.result_valid & !here.local_first then
          insert(next_stage[s], here.result, SLOTS);
        end;
        if ROUND_ROBIN & here.result_valid & s != last_slice(bus_of(s)) then
          if sent[s + 1] > 0 then
            next.local_first := !here.local_first;
          end;
        end;

        held := next_stage[s].count;
        if next.macro_valid then
          held := held + 1;
        end;
        if next.result_valid then
          held := held + 1;
        end;
        next.ready := held <= SLOTS - LANES;
        next.ready_seen := READY_REREGISTERED ? here.ready : true;
      end;
    end;

    -- Merge the oldest results into the reorder buffer
    for b : bus_t do
      for i : 0..LANES - 1 do
        if i < sent[first_slice(b)] then
          insert(next_merge[b], stage[first_slice(b)].entry[i], SLOTS + LANES);
        end;
      end;
    end;
    for i : 0..LANES - 1 do
      if next_merge[0].count > 0 | next_merge[1].count > 0 then
        if next_merge[0].count = 0 then
          pick := 1;
        elsif next_merge[1].count = 0 then
          pick := 0;
        elsif ROUND_ROBIN then
          pick := north_first ? 0 : 1;
        elsif older(next_merge[1].entry[0], next_merge[0].entry[0]) then
          pick := 1;
        else
          pick := 0;
        end;
        write_row(next_rob, next_merge[pick].entry[0]);
        drop_front(next_merge[pick], 1);
      end;
    end;
    if ROUND_ROBIN & merge[0].count + sent[first_slice(0)] > 0 & merge[1].count + sent[first_slice(1)] > 0 then
      north_first := !north_first;
    end;

    -- Hold the north bus for contention the small buffer cannot create
    for b : bus_t do
      assert next_merge[b].count <= SLOTS "merge input overflow";
      merge_ready_seen[b] := READY_REREGISTERED ? merge_ready[b] : true;
      merge_ready[b] := next_merge[b].count <= SLOTS - LANES & !(busy & b = 0);
    end;
    busy_cycles := busy ? busy_cycles + 1 : 0;

    -- Return credits
    for s : slice_t do
      if bank[first_slice(bus_of(s))].pulse[s] then
        assert next_credit[s] < QUEUE_DEPTH "credit above queue depth";
        next_credit[s] := next_credit[s] + 1;
      end;
    end;

    -- Retire the head pair
    retire := head_complete() & egress;
    next_allocated := allocated + (issue ? 1 : 0) - (retire ? 1 : 0);
    if retire then
      undefine next_rob[head];
    end;

    -- Drain, write the setting and wait for both far slices
    if phase = SETTLED then
      if change then
        phase := HOLDING;
      end;
    elsif phase = HOLDING then
      if SKIP_DRAIN | drained() then
        for b : bus_t do
          next_driver[b].write := true;
          answered[b] := false;
        end;
        phase := WRITING;
      end;
    else
      settled := true;
      for b : bus_t do
        if bank[first_slice(b)].response then
          answered[b] := true;
        end;
        if !answered[b] then
          settled := false;
        end;
      end;
      if settled then
        phase := SETTLED;
        enable := !enable;
        epoch := !epoch;
      end;
    end;

    -- Count cycles the head pair waits for results
    if retire then
      head_wrap := (head = PAIRS - 1) ? !head_wrap : head_wrap;
      head := (head + 1) % PAIRS;
    end;
    if next_allocated > 0 & !pair_complete(next_rob[head]) then
      if retire | allocated = 0 then
        waiting := 1;
      elsif waiting <= PROGRESS_LIMIT then
        waiting := waiting + 1;
      end;
    else
      waiting := 0;
    end;

    driver := next_driver;
    credit := next_credit;
    request := next_request;
    queue := next_queue;
    bank := next_bank;
    stage := next_stage;
    merge := next_merge;
    rob := next_rob;
    allocated := next_allocated;
  end;
end;

-- Count every copy of a lookup or its result
procedure count_copy(var c : copies_t; item : item_t);
begin
  c[item.pair][item.row] := c[item.pair][item.row] + 1;
end;

procedure count_stage(var c : copies_t; held : stage_t);
begin
  for i : slot_t do
    if i < held.count then
      count_copy(c, held.entry[i]);
    end;
  end;
end;

procedure count_request(var c : copies_t; lanes : request_t);
begin
  for r : row_t do
    if lanes.valid[r] then
      count_copy(c, lanes.lane[r]);
    end;
  end;
end;

function one_copy_each() : boolean;
var
  c : copies_t;
begin
  for p : pair_t do
    for r : row_t do
      c[p][r] := 0;
    end;
  end;
  for b : bus_t do
    count_request(c, driver[b]);
    count_stage(c, merge[b]);
  end;
  for s : slice_t do
    count_request(c, request[s]);
    for i : queue_t do
      if i < queue[s].count then
        count_copy(c, queue[s].entry[i]);
      end;
    end;
    if bank[s].macro_valid then
      count_copy(c, bank[s].macro);
    end;
    if bank[s].result_valid then
      count_copy(c, bank[s].result);
    end;
    count_stage(c, stage[s]);
  end;
  for p : pair_t do
    for r : row_t do
      if live(p) & rob[p].row[r].expected & !rob[p].row[r].done then
        if c[p][r] != 1 then
          return false;
        end;
      elsif c[p][r] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Count credits held by one bank
function owed(s : slice_t) : 0..64;
var
  c : 0..64;
begin
  c := credit[s] + queue[s].count;
  for r : row_t do
    if driver[bus_of(s)].valid[r] then
      if driver[bus_of(s)].lane[r].slice = s then
        c := c + 1;
      end;
    end;
  end;
  for z : slice_t do
    for r : row_t do
      if request[z].valid[r] then
        if request[z].lane[r].slice = s then
          c := c + 1;
        end;
      end;
    end;
    if bank[z].pulse[s] then
      c := c + 1;
    end;
  end;
  return c;
end;

invariant "one copy of every awaited lookup"
  one_copy_each();

invariant "credits conserved per bank"
  forall s : slice_t do
    owed(s) = QUEUE_DEPTH
  end;

invariant "age compare matches allocation order"
  forall p : pair_t do
    forall q : pair_t do
      (live(p) & live(q) & p != q) ->
        seq_older(rob[p].wrap, p, rob[q].wrap, q) = (age(p) < age(q))
    end
  end;

invariant "head pair completes in time"
  waiting <= PROGRESS_LIMIT;
