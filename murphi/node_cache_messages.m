const
  lane_count: 2;
  rays_per_lane: 2;
  line_count: 3;
  way_count: 2;
  mshr_count: 3;
  response_depth: rays_per_lane + mshr_count;

  -- 0 is the design, and each other value seeds a fault that make model-faults must see caught
  seeded_fault: 0;
  fault_wake_on_completion: 1;
  fault_retry_drops_pin: 2;
  fault_victim_ignores_pin: 3;

type
  lane_t: scalarset(lane_count);
  ray_t: scalarset(rays_per_lane);
  line_t: scalarset(line_count);
  way_t: scalarset(way_count);
  mshr_t: scalarset(mshr_count);
  count_t: 0 .. lane_count * rays_per_lane;

  ray_status_t: enum { ray_idle, ray_ready, ray_fetching, ray_parked };
  ray_state_t: record
    status: ray_status_t;
    line: line_t;
    woken: boolean;
    mshr: mshr_t;
  end;

  response_kind_t: enum { response_hit, response_miss, response_retry, response_wake };
  response_t: record
    kind: response_kind_t;
    ray: ray_t;
    mshr: mshr_t;
    data_low: line_t;
    data_high: line_t;
  end;

  response_queue_t: record
    length: 0 .. response_depth;
    entry: array [0 .. response_depth - 1] of response_t;
  end;

  mshr_queue_t: record
    length: 0 .. mshr_count;
    entry: array [0 .. mshr_count - 1] of mshr_t;
  end;

  line_queue_t: record
    length: 0 .. mshr_count;
    entry: array [0 .. mshr_count - 1] of line_t;
  end;

  mshr_status_t: enum { mshr_free, mshr_queued, mshr_outstanding, mshr_filled, mshr_pinned };
  mshr_state_t: record
    status: mshr_status_t;
    line: line_t;
    way: way_t;
    count: count_t;
    wake_sent: boolean;
  end;

var
  ray: array [lane_t] of array [ray_t] of ray_state_t;
  response_channel: array [lane_t] of response_queue_t;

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

-- queues

procedure pop_response(var queue: response_queue_t);
begin
  for i: 0 .. response_depth - 2 do
    if i + 1 < queue.length then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.length - 1];
  queue.length := queue.length - 1;
end;

procedure push_response(var queue: response_queue_t; response: response_t);
begin
  assert queue.length < response_depth "response channel overflow";
  queue.entry[queue.length] := response;
  queue.length := queue.length + 1;
end;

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

procedure release(m: mshr_t);
begin
  undefine mshr[m];
  mshr[m].status := mshr_free;
end;

-- a lane whose rays neither wait on the MSHR nor have a notice for it queued drops
-- the wake, so it is not queued here; the bank checks that no join follows the wake
function waits_for(l: lane_t; m: mshr_t): boolean;
begin
  return (exists r: ray_t do ray[l][r].status = ray_parked & ray[l][r].mshr = m end)
    | (exists i: 0 .. response_depth - 1 do
         i < response_channel[l].length
         & response_channel[l].entry[i].kind = response_miss
         & response_channel[l].entry[i].mshr = m
       end);
end;

procedure send_wake(m: mshr_t);
var
  wake: response_t;
begin
  undefine wake;
  wake.kind := response_wake;
  wake.mshr := m;
  for l: lane_t do
    if waits_for(l, m) then
      push_response(response_channel[l], wake);
    end;
  end;
  mshr[m].wake_sent := true;
end;

startstate "reset"
begin
  for l: lane_t do
    for r: ray_t do
      undefine ray[l][r];
      ray[l][r].status := ray_idle;
    end;
    undefine response_channel[l];
    response_channel[l].length := 0;
  end;
  for w: way_t do
    valid[w] := false;
    undefine tag[w];
    undefine data_low[w];
    undefine data_high[w];
  end;
  for m: mshr_t do
    release(m);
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

-- lane sends a request and the bank answers it

function requestable(l: lane_t; r: ray_t; x: line_t): boolean;
begin
  return ray[l][r].status = ray_idle
    | (ray[l][r].status = ray_ready & ray[l][r].line = x);
end;

function woken_read(l: lane_t; r: ray_t): boolean;
begin
  return ray[l][r].status = ray_ready & ray[l][r].woken;
end;

procedure launch(l: lane_t; r: ray_t; x: line_t);
begin
  if ray[l][r].status = ray_idle then
    ray[l][r].line := x;
    ray[l][r].woken := false;
  end;
  ray[l][r].status := ray_fetching;
end;

procedure answer(l: lane_t; r: ray_t; kind: response_kind_t; m: mshr_t; w: way_t);
var
  response: response_t;
begin
  undefine response;
  response.kind := kind;
  response.ray := r;
  if kind = response_miss then
    response.mshr := m;
  end;
  if kind = response_hit then
    response.data_low := data_low[w];
    response.data_high := data_high[w];
  end;
  push_response(response_channel[l], response);
end;

ruleset l: lane_t; r: ray_t; x: line_t do
  rule "request hits"
    requestable(l, r, x) & hit_way_exists(x)
  ==>
  var
    w: way_t;
    m: mshr_t;
  begin
    w := hit_way(x);
    if woken_read(l, r) then
      m := ray[l][r].mshr;
      assert mshr[m].status = mshr_pinned "woken read of an MSHR that is not pinned";
      assert mshr[m].line = x & mshr[m].way = w "woken read hit another way than its MSHR's";
      mshr[m].count := mshr[m].count - 1;
      if mshr[m].count = 0 then
        release(m);
      end;
    end;
    launch(l, r, x);
    undefine m;
    answer(l, r, response_hit, m, w);
  end;

  rule "woken read misses"
    requestable(l, r, x) & woken_read(l, r) & !hit_way_exists(x)
  ==>
  begin
    error "woken read missed its pinned line";
  end;

  rule "request misses and joins an MSHR"
    requestable(l, r, x) & !woken_read(l, r) & !hit_way_exists(x) & joinable(x)
  ==>
  var
    m: mshr_t;
    w: way_t;
  begin
    m := join_mshr(x);
    assert mshr[m].status != mshr_pinned "pinned line not in its way";
    assert !mshr[m].wake_sent "join after the wake was sent";
    mshr[m].count := mshr[m].count + 1;
    launch(l, r, x);
    undefine w;
    answer(l, r, response_miss, m, w);
  end;

  -- a retry answers a lost allocation, a fill slot, no free MSHR or no usable way,
  -- so the bank may give one to any request
  rule "request is retried"
    requestable(l, r, x)
  ==>
  var
    m: mshr_t;
    w: way_t;
  begin
    if seeded_fault = fault_retry_drops_pin & woken_read(l, r) then
      m := ray[l][r].mshr;
      mshr[m].count := mshr[m].count - 1;
      if mshr[m].count = 0 then
        release(m);
      end;
    end;
    launch(l, r, x);
    undefine m;
    undefine w;
    answer(l, r, response_retry, m, w);
  end;
end;

ruleset l: lane_t; r: ray_t; x: line_t; m: mshr_t; v: way_t do
  rule "request misses and takes an MSHR and a victim way"
    requestable(l, r, x) & !woken_read(l, r) & !hit_way_exists(x) & !joinable(x)
    & !held(m) & usable(v)
  ==>
  var
    w: way_t;
  begin
    assert !claimed(v) "victim way is reserved or pinned";
    mshr[m].status := mshr_queued;
    mshr[m].line := x;
    mshr[m].way := v;
    mshr[m].count := 1;
    mshr[m].wake_sent := false;
    push_mshr(l1_request_queue, m);
    launch(l, r, x);
    undefine w;
    answer(l, r, response_miss, m, w);
  end;
end;

-- L1 request, fill beats and the fill write

-- bounds the channels of a lane that takes its messages late; no wake is lost
function wakes_queued(l: lane_t): 0 .. response_depth;
var
  count: 0 .. response_depth;
begin
  count := 0;
  for i: 0 .. response_depth - 1 do
    if i < response_channel[l].length then
      if response_channel[l].entry[i].kind = response_wake then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

rule "L1 takes a request"
  l1_request_queue.length > 0
==>
var
  m: mshr_t;
begin
  m := l1_request_queue.entry[0];
  pop_mshr(l1_request_queue);
  assert !exists n: mshr_t do mshr[n].status = mshr_outstanding & mshr[n].line = mshr[m].line end
    "line requested twice while outstanding";
  mshr[m].status := mshr_outstanding;
  push_mshr(fill_order, m);
  l1_owed.entry[l1_owed.length] := mshr[m].line;
  l1_owed.length := l1_owed.length + 1;
end;

rule "L1 sends the low beat"
  l1_owed.length > 0 & !l1_next_beat_high
==>
begin
  assert fill_order.length > 0 "fill beat with no request outstanding";
  assert !beat_valid "low beat overwrites a held beat";
  beat_valid := true;
  beat_data := l1_owed.entry[0];
  l1_next_beat_high := true;
end;

-- the pipeline writes a complete fill within two cycles, before the next one completes
rule "L1 sends the high beat"
  l1_owed.length > 0 & l1_next_beat_high & !buffer_full
==>
var
  m: mshr_t;
begin
  assert beat_valid "high beat without a low beat";
  m := fill_order.entry[0];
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
    send_wake(m);
  end;
end;

rule "bank writes the fill and sends the wake"
  buffer_full & forall l: lane_t do wakes_queued(l) < mshr_count end
==>
var
  m: mshr_t;
  w: way_t;
begin
  m := buffer_mshr;
  w := mshr[m].way;
  assert mshr[m].status = mshr_filled "fill write for an MSHR that is not filled";
  assert mshr[m].count > 0 "fill for an MSHR with no waiting ray";
  assert forall n: mshr_t do n = m | !held(n) | mshr[n].way != w end
    "fill written into a way that another MSHR holds";
  tag[w] := mshr[m].line;
  valid[w] := true;
  data_low[w] := buffer_low;
  data_high[w] := buffer_high;
  mshr[m].status := mshr_pinned;
  if seeded_fault != fault_wake_on_completion then
    send_wake(m);
  end;
  buffer_full := false;
  undefine buffer_mshr;
  undefine buffer_low;
  undefine buffer_high;
end;

-- lane takes a response or a wake

ruleset l: lane_t do
  rule "lane takes a response"
    response_channel[l].length > 0
  ==>
  var
    response: response_t;
    r: ray_t;
  begin
    response := response_channel[l].entry[0];
    pop_response(response_channel[l]);

    if response.kind = response_wake then
      for s: ray_t do
        if ray[l][s].status = ray_parked & ray[l][s].mshr = response.mshr then
          ray[l][s].status := ray_ready;
          ray[l][s].woken := true;
        end;
      end;

    else
      r := response.ray;
      assert ray[l][r].status = ray_fetching "response for a ray that is not fetching";

      switch response.kind
      case response_hit:
        assert response.data_low = ray[l][r].line & response.data_high = ray[l][r].line
          "hit returned another line's data";
        undefine ray[l][r];
        ray[l][r].status := ray_idle;
      case response_miss:
        assert !ray[l][r].woken "miss notice for a woken read";
        ray[l][r].status := ray_parked;
        ray[l][r].mshr := response.mshr;
      case response_retry:
        -- a read that was not woken may go for any node next, a superset of the lane
        if ray[l][r].woken then
          ray[l][r].status := ray_ready;
        else
          undefine ray[l][r];
          ray[l][r].status := ray_idle;
        end;
      end;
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
  forall l: lane_t do forall r: ray_t do ray[l][r].status != ray_parked end end
  & forall m: mshr_t do !held(m) end;

-- the states that the review findings need must be reached

cover "both ways held while an MSHR is free"
  forall w: way_t do claimed(w) end & exists m: mshr_t do !held(m) end;

cover "two lines pinned"
  exists m: mshr_t do exists n: mshr_t do
    m != n & mshr[m].status = mshr_pinned & mshr[n].status = mshr_pinned
  end end;

cover "a joined ray waits on a buffered fill"
  exists m: mshr_t do mshr[m].status = mshr_filled & mshr[m].count > 1 end;

cover "a miss notice queued ahead of its wake"
  exists l: lane_t do exists i: 0 .. response_depth - 2 do
    i + 1 < response_channel[l].length
    & response_channel[l].entry[i].kind = response_miss
    & response_channel[l].entry[i + 1].kind = response_wake
    & response_channel[l].entry[i].mshr = response_channel[l].entry[i + 1].mshr
  end end;
