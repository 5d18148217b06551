const
  lane_count: 2;
  ray_count: 3;
  line_count: 3;
  way_count: 2;
  mshr_count: 3;

  -- 0 is the design, and each other value seeds a fault that make model-faults must see caught
  seeded_fault: 0;
  fault_wake_on_completion: 1;
  fault_victim_ignores_pin: 2;
  fault_fill_slot_drops_request: 3;

type
  lane_t: 0 .. lane_count - 1;
  ray_t: 0 .. ray_count - 1;
  lane0_pick_t: 0 .. 2;
  line_t: scalarset(line_count);
  way_t: 0 .. way_count - 1;
  mshr_t: scalarset(mshr_count);
  count_t: 0 .. ray_count;
  age_t: 0 .. 7;
  retry_stage_t: 2 .. 5;

  ray_status_t: enum { ray_idle, ray_ready, ray_fetching, ray_parked };
  ray_state_t: record
    status: ray_status_t;
    line: line_t;
    woken: boolean;
    mshr: mshr_t;
    age: age_t;
  end;

  request_t: record
    valid: boolean;
    ray: ray_t;
    line: line_t;
    woken: boolean;
    mshr: mshr_t;
  end;

  slot_kind_t: enum { slot_idle, slot_request, slot_fill_read, slot_fill_write };
  slot_t: record
    kind: slot_kind_t;
    lane: lane_t;
    request: request_t;
    fill_mshr: mshr_t;
    read_tag: array [way_t] of line_t;
  end;

  result_kind_t: enum { result_none, result_hit, result_miss, result_retry, result_wake };
  result_t: record
    kind: result_kind_t;
    lane: lane_t;
    ray: ray_t;
    mshr: mshr_t;
    way: way_t;
    data_low: line_t;
    data_high: line_t;
  end;

  retry_t: record
    valid: boolean;
    ray: ray_t;
  end;

  wake_t: record
    valid: boolean;
    mshr: mshr_t;
  end;

  mshr_status_t: enum { mshr_free, mshr_queued, mshr_outstanding, mshr_filled, mshr_pinned };
  mshr_state_t: record
    status: mshr_status_t;
    line: line_t;
    way: way_t;
    count: count_t;
  end;

  mshr_queue_t: record
    length: 0 .. mshr_count;
    entry: array [0 .. mshr_count - 1] of mshr_t;
  end;

  line_queue_t: record
    length: 0 .. mshr_count;
    entry: array [0 .. mshr_count - 1] of line_t;
  end;

var
  ray: array [ray_t] of ray_state_t;
  woke: array [lane_t] of array [mshr_t] of boolean;

  -- each register is named after the edge at which a request launched at edge 0 reaches it
  request0: array [lane_t] of request_t;
  input1: array [lane_t] of request_t;
  slot2: slot_t;
  compare3: result_t;
  capture4: result_t;
  response5: result_t;
  retry_path: array [lane_t] of array [retry_stage_t] of retry_t;
  output6: array [lane_t] of result_t;
  wake6: wake_t;

  valid: array [way_t] of boolean;
  tag: array [way_t] of line_t;
  data_low: array [way_t] of line_t;
  data_high: array [way_t] of line_t;
  mshr: array [mshr_t] of mshr_state_t;

  l1_request_queue: mshr_queue_t;
  fill_order: mshr_queue_t;
  l1_owed: line_queue_t;
  l1_next_beat_high: boolean;
  beat_valid: boolean;
  beat_data: line_t;
  buffer_full: boolean;
  buffer_mshr: mshr_t;
  buffer_low: line_t;
  buffer_high: line_t;

-- registers

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.kind := result_none;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := slot_idle;
end;

procedure clear_retry(var retry: retry_t);
begin
  undefine retry;
  retry.valid := false;
end;

procedure clear_wake(var wake: wake_t);
begin
  undefine wake;
  wake.valid := false;
end;

-- queues

procedure pop_mshr(var queue: mshr_queue_t);
begin
  for i: 0 .. mshr_count - 2 do
    if i + 1 < queue.length then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.length - 1];
  queue.length := queue.length - 1;
end;

procedure push_mshr(var queue: mshr_queue_t; entry: mshr_t);
begin
  queue.entry[queue.length] := entry;
  queue.length := queue.length + 1;
end;

procedure pop_line(var queue: line_queue_t);
begin
  for i: 0 .. mshr_count - 2 do
    if i + 1 < queue.length then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.length - 1];
  queue.length := queue.length - 1;
end;

-- bank tables

function held(m: mshr_t): boolean;
begin
  return mshr[m].status != mshr_free;
end;

function hit_way_exists(line: line_t): boolean;
begin
  return exists w: way_t do valid[w] & tag[w] = line end;
end;

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if valid[w] & tag[w] = line then
      return w;
    end;
  end;
  error "no way holds the line";
end;

function claimed(w: way_t): boolean;
begin
  return exists m: mshr_t do held(m) & mshr[m].way = w end;
end;

function usable(w: way_t): boolean;
begin
  if seeded_fault = fault_victim_ignores_pin then
    return !exists m: mshr_t do held(m) & mshr[m].status != mshr_pinned & mshr[m].way = w end;
  end;
  return !claimed(w);
end;

function joinable(line: line_t): boolean;
begin
  return exists m: mshr_t do held(m) & mshr[m].line = line end;
end;

function join_mshr(line: line_t): mshr_t;
begin
  for m: mshr_t do
    if held(m) & mshr[m].line = line then
      return m;
    end;
  end;
  error "no MSHR holds the line";
end;

function free_mshr_exists(): boolean;
begin
  return exists m: mshr_t do !held(m) end;
end;

-- free entries are interchangeable, so taking the first loses no behaviour
function free_mshr(): mshr_t;
begin
  for m: mshr_t do
    if !held(m) then
      return m;
    end;
  end;
  error "no free MSHR";
end;

procedure release(m: mshr_t);
begin
  undefine mshr[m];
  mshr[m].status := mshr_free;
  for l: lane_t do
    woke[l][m] := false;
  end;
end;

-- the compare at edge 3 of the request in slot 2 allocates only in this case
function allocates(): boolean;
begin
  return slot2.kind = slot_request
    & !hit_way_exists(slot2.request.line)
    & !slot2.request.woken
    & !joinable(slot2.request.line)
    & free_mshr_exists()
    & exists w: way_t do usable(w) end;
end;

-- rays 0 and 1 sit in lane 0, ray 2 in lane 1
function lane_of(r: ray_t): lane_t;
begin
  if r = ray_count - 1 then
    return 1;
  end;
  return 0;
end;

-- the fill path owns the next tag slot
function fill_slot_next(): boolean;
begin
  return (buffer_full & slot2.kind != slot_fill_read) | slot2.kind = slot_fill_read;
end;

startstate "reset"
begin
  for r: ray_t do
    undefine ray[r];
    ray[r].status := ray_idle;
  end;
  for l: lane_t do
    for m: mshr_t do
      woke[l][m] := false;
    end;
    clear_request(request0[l]);
    clear_request(input1[l]);
    for s: retry_stage_t do
      clear_retry(retry_path[l][s]);
    end;
    clear_result(output6[l]);
  end;
  clear_slot(slot2);
  clear_result(compare3);
  clear_result(capture4);
  clear_result(response5);
  clear_wake(wake6);
  for w: way_t do
    valid[w] := false;
    undefine tag[w];
    undefine data_low[w];
    undefine data_high[w];
  end;
  for m: mshr_t do
    undefine mshr[m];
    mshr[m].status := mshr_free;
  end;
  undefine l1_request_queue;
  l1_request_queue.length := 0;
  undefine fill_order;
  fill_order.length := 0;
  undefine l1_owed;
  l1_owed.length := 0;
  l1_next_beat_high := false;
  beat_valid := false;
  undefine beat_data;
  buffer_full := false;
  undefine buffer_mshr;
  undefine buffer_low;
  undefine buffer_high;
end;

-- a ray picks the next node it wants; the lane launches it at some later edge

ruleset r: ray_t; x: line_t do
  rule "ray picks its next node"
    ray[r].status = ray_idle
  ==>
  begin
    ray[r].status := ray_ready;
    ray[r].line := x;
    ray[r].woken := false;
  end;
end;

-- one clock edge

procedure launch(r: ray_t);
var
  l: lane_t;
begin
  l := lane_of(r);
  request0[l].valid := true;
  request0[l].ray := r;
  request0[l].line := ray[r].line;
  request0[l].woken := ray[r].woken;
  if ray[r].woken then
    request0[l].mshr := ray[r].mshr;
  end;
  ray[r].status := ray_fetching;
  ray[r].age := 0;
end;

ruleset
  lane0_pick: lane0_pick_t;
  lane1_launches: boolean;
  second_lane_wins: boolean;
  victim: way_t;
  l1_beat: boolean
do
  rule "clock edge"
    (lane0_pick = 2 | ray[lane0_pick].status = ray_ready)
    & (!lane1_launches | ray[ray_count - 1].status = ray_ready)
    & (!second_lane_wins | (input1[0].valid & input1[1].valid & !fill_slot_next()))
    & (allocates() -> usable(victim))
    & (!allocates() -> victim = 0)
    & (!l1_beat | l1_owed.length > 0)
  ==>
  var
    r: ray_t;
    m: mshr_t;
    w: way_t;
    x: line_t;
    winner: lane_t;
    result: result_t;
    wake: wake_t;
    data_read: boolean;
    data_written: boolean;
  begin
    data_read := false;
    data_written := false;

    -- L1 takes the request offered since an earlier edge; its delay is in the beats
    if l1_request_queue.length > 0 then
      m := l1_request_queue.entry[0];
      pop_mshr(l1_request_queue);
      assert !exists n: mshr_t do mshr[n].status = mshr_outstanding & mshr[n].line = mshr[m].line end
        "line requested twice while outstanding";
      mshr[m].status := mshr_outstanding;
      push_mshr(fill_order, m);
      l1_owed.entry[l1_owed.length] := mshr[m].line;
      l1_owed.length := l1_owed.length + 1;
    end;

    -- edge 7: lanes capture responses and the wake
    for s: ray_t do
      if ray[s].status = ray_fetching then
        assert ray[s].age < 7 "request has no response seven cycles after launch";
        ray[s].age := ray[s].age + 1;
      end;
    end;

    for l: lane_t do
      if output6[l].kind != result_none then
        r := output6[l].ray;
        assert lane_of(r) = l & ray[r].status = ray_fetching "response for a ray that is not fetching";
        assert ray[r].age = 7 "response earlier than seven cycles after launch";
        switch output6[l].kind
        case result_hit:
          assert output6[l].data_low = ray[r].line & output6[l].data_high = ray[r].line
            "hit returned another line's data";
          undefine ray[r];
          ray[r].status := ray_idle;
        case result_miss:
          m := output6[l].mshr;
          assert !ray[r].woken "miss notice for a woken read";
          assert !woke[l][m] "wake overtook a miss notice";
          ray[r].status := ray_parked;
          ray[r].mshr := m;
          undefine ray[r].age;
        case result_retry:
          ray[r].status := ray_ready;
          undefine ray[r].age;
        else
          error "unexpected response kind at a lane";
        end;
      end;

      if wake6.valid then
        m := wake6.mshr;
        woke[l][m] := true;
        for s: ray_t do
          if lane_of(s) = l & ray[s].status = ray_parked & ray[s].mshr = m then
            ray[s].status := ray_ready;
            ray[s].woken := true;
          end;
        end;
      end;
    end;

    -- edge 6: per-lane select of the bank response or the retry path, and the wake
    for l: lane_t do
      clear_result(output6[l]);
      if retry_path[l][5].valid then
        output6[l].kind := result_retry;
        output6[l].ray := retry_path[l][5].ray;
      end;
    end;
    clear_wake(wake6);
    switch response5.kind
    case result_none:
    case result_wake:
      wake6.valid := true;
      wake6.mshr := response5.mshr;
    else
      assert output6[response5.lane].kind = result_none "two responses for one lane in one cycle";
      output6[response5.lane] := response5;
    end;

    -- edges 3 to 5 of the retry path
    for l: lane_t do
      retry_path[l][5] := retry_path[l][4];
      retry_path[l][4] := retry_path[l][3];
      retry_path[l][3] := retry_path[l][2];
    end;

    -- edge 5: response register
    response5 := capture4;

    -- edge 4: data capture
    capture4 := compare3;
    if compare3.kind = result_hit then
      capture4.data_low := data_low[compare3.way];
      capture4.data_high := data_high[compare3.way];
      undefine capture4.way;
    end;

    -- edge 3: tag compare, table updates and data macro address
    clear_result(result);
    switch slot2.kind
    case slot_request:
      result.lane := slot2.lane;
      result.ray := slot2.request.ray;
      x := slot2.request.line;
      if hit_way_exists(x) then
        w := hit_way(x);
        result.kind := result_hit;
        result.way := w;
        data_read := true;
        if slot2.request.woken then
          m := slot2.request.mshr;
          assert mshr[m].status = mshr_pinned "woken read of an MSHR that is not pinned";
          assert mshr[m].line = x & mshr[m].way = w "woken read hit another way than its MSHR's";
          mshr[m].count := mshr[m].count - 1;
          if mshr[m].count = 0 then
            release(m);
          end;
        end;
      elsif slot2.request.woken then
        error "woken read missed its pinned line";
      elsif joinable(x) then
        m := join_mshr(x);
        assert mshr[m].status != mshr_pinned "pinned line not in its way";
        mshr[m].count := mshr[m].count + 1;
        result.kind := result_miss;
        result.mshr := m;
      elsif allocates() then
        assert !claimed(victim) "victim way is reserved or pinned";
        m := free_mshr();
        mshr[m].status := mshr_queued;
        mshr[m].line := x;
        mshr[m].way := victim;
        mshr[m].count := 1;
        for l: lane_t do
          woke[l][m] := false;
        end;
        push_mshr(l1_request_queue, m);
        result.kind := result_miss;
        result.mshr := m;
      else
        result.kind := result_retry;
      end;
    case slot_fill_write:
      if seeded_fault != fault_wake_on_completion then
        result.kind := result_wake;
        result.mshr := slot2.fill_mshr;
      end;
    else
    end;
    compare3 := result;

    -- edge 2: the fill path takes the tag slot, or one request wins it
    if fill_slot_next() then
      if slot2.kind = slot_fill_read then
        m := slot2.fill_mshr;
        w := mshr[m].way;
        assert buffer_full & buffer_mshr = m "fill write without its buffered line";
        assert mshr[m].status = mshr_filled "fill write for an MSHR that is not filled";
        assert mshr[m].count > 0 "fill for an MSHR with no waiting ray";
        assert forall n: mshr_t do n = m | !held(n) | mshr[n].way != w end
          "fill written into a way that another MSHR holds";
        for v: way_t do
          if v = w then
            tag[v] := mshr[m].line;
          elsif isundefined(slot2.read_tag[v]) then
            undefine tag[v];
          else
            tag[v] := slot2.read_tag[v];
          end;
        end;
        valid[w] := true;
        data_low[w] := buffer_low;
        data_high[w] := buffer_high;
        data_written := true;
        mshr[m].status := mshr_pinned;
        buffer_full := false;
        undefine buffer_mshr;
        undefine buffer_low;
        undefine buffer_high;
        clear_slot(slot2);
        slot2.kind := slot_fill_write;
        slot2.fill_mshr := m;
      else
        m := buffer_mshr;
        clear_slot(slot2);
        slot2.kind := slot_fill_read;
        slot2.fill_mshr := m;
        for v: way_t do
          if !isundefined(tag[v]) then
            slot2.read_tag[v] := tag[v];
          end;
        end;
      end;
      for l: lane_t do
        clear_retry(retry_path[l][2]);
        if input1[l].valid & seeded_fault != fault_fill_slot_drops_request then
          retry_path[l][2].valid := true;
          retry_path[l][2].ray := input1[l].ray;
        end;
      end;
    else
      clear_slot(slot2);
      if second_lane_wins | !input1[0].valid then
        winner := 1;
      else
        winner := 0;
      end;
      for l: lane_t do
        clear_retry(retry_path[l][2]);
        if input1[l].valid then
          if l = winner then
            slot2.kind := slot_request;
            slot2.lane := l;
            slot2.request := input1[l];
          else
            retry_path[l][2].valid := true;
            retry_path[l][2].ray := input1[l].ray;
          end;
        end;
      end;
    end;
    assert !(data_read & data_written) "data macro read and written at one edge";

    -- edge 1: cache input register
    for l: lane_t do
      input1[l] := request0[l];
    end;

    -- fill beats, low first; the buffer was written above if it was due
    if l1_beat then
      assert fill_order.length > 0 "fill beat with no request outstanding";
      if !l1_next_beat_high then
        beat_valid := true;
        beat_data := l1_owed.entry[0];
        l1_next_beat_high := true;
      else
        m := fill_order.entry[0];
        assert beat_valid "high beat without a low beat";
        assert !buffer_full "fill buffer overrun";
        assert mshr[m].status = mshr_outstanding "fill for an MSHR that is not outstanding";
        pop_mshr(fill_order);
        buffer_full := true;
        buffer_mshr := m;
        buffer_low := beat_data;
        buffer_high := l1_owed.entry[0];
        beat_valid := false;
        undefine beat_data;
        pop_line(l1_owed);
        l1_next_beat_high := false;
        mshr[m].status := mshr_filled;
        if seeded_fault = fault_wake_on_completion then
          -- the fault sends the wake straight to the lanes on the last beat
          wake6.valid := true;
          wake6.mshr := m;
        end;
      end;
    end;

    -- edge 0: lanes launch
    for l: lane_t do
      clear_request(request0[l]);
    end;
    if lane0_pick != 2 then
      launch(lane0_pick);
    end;
    if lane1_launches then
      launch(ray_count - 1);
    end;
  end;
end;

-- checks on the tables

invariant "one MSHR holds a way"
  forall m: mshr_t do forall n: mshr_t do
    m = n | !held(m) | !held(n) | mshr[m].way != mshr[n].way
  end end;

invariant "one MSHR holds a line"
  forall m: mshr_t do forall n: mshr_t do
    m = n | !held(m) | !held(n) | mshr[m].line != mshr[n].line
  end end;

invariant "a line sits in one way"
  forall v: way_t do forall w: way_t do
    v = w | !valid[v] | !valid[w] | tag[v] != tag[w]
  end end;

invariant "a line in flight is not cached"
  forall m: mshr_t do
    !held(m) | mshr[m].status = mshr_pinned | !hit_way_exists(mshr[m].line)
  end;

invariant "a pinned line stays in its way"
  forall m: mshr_t do
    mshr[m].status != mshr_pinned | (valid[mshr[m].way] & tag[mshr[m].way] = mshr[m].line)
  end;

invariant "a way holds the data of its tag"
  forall w: way_t do
    !valid[w] | (data_low[w] = tag[w] & data_high[w] = tag[w])
  end;

invariant "a held MSHR has a waiting ray"
  forall m: mshr_t do
    !held(m) | mshr[m].count > 0
  end;

liveness "every parked ray is woken and every MSHR released"
  forall r: ray_t do ray[r].status != ray_parked end
  & forall m: mshr_t do !held(m) end;

-- the states that the review findings need must be reached

cover "both lanes in the input register"
  input1[0].valid & input1[1].valid;

cover "a request meets a fill slot"
  fill_slot_next() & exists l: lane_t do input1[l].valid end;

cover "a request joins in the last slot before the fill's slots"
  slot2.kind = slot_request & buffer_full
  & mshr[buffer_mshr].line = slot2.request.line;

cover "a woken read is retried"
  exists r: ray_t do
    ray[r].status = ray_fetching & ray[r].woken
    & retry_path[lane_of(r)][5].valid & retry_path[lane_of(r)][5].ray = r
  end;

cover "a miss finds both ways held with an MSHR free"
  slot2.kind = slot_request & !slot2.request.woken
  & !hit_way_exists(slot2.request.line) & !joinable(slot2.request.line)
  & free_mshr_exists() & forall w: way_t do claimed(w) end;
