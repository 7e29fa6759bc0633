-- Meter bank pipeline, cycle by cycle: arbiter, B0 to B7, bypasses and sweep

const
  LANES: 4;

  -- B0 to B6 hold the operations in flight. The memory takes the word of B6
  -- at the edge that ends it, and places 7 to 10 keep the written states
  -- that the bypass still reaches back to.
  WRITER: 6;
  HISTORY: 10;
  FARTHEST: 6;

  -- A meter's state is kept as a lag: the number of operations granted on
  -- that meter after the one that wrote it. A read is right when its lag is
  -- the reader's own lag plus one.
  LAG_LIMIT: 7;

  -- Lanes 0 to 3 are alike under rotation with the pointer, so only lane 0
  -- keeps a wait counter. The lanes alone make it wait 7 cycles at most, a
  -- forced sweep slot adds one and a management operation two.
  WAIT_LIMIT: 10;

  -- Scaled down from 64 cycles. How often forced slots and management
  -- operations come is bounded instead by the window rule below.
  SWEEP_FORCE: 3;
  SWEEP_WAIT_LIMIT: 16;

  -- The sweep writes six cycles after its read, at the same edge as the
  -- lane operation that was read with it
  SWEEP_WRITE: 6;

type
  lane_t: 0..LANES-1;
  stage_t: 0..HISTORY;
  lag_t: 0..LAG_LIMIT;
  distance_t: 0..FARTHEST;

  -- Two meters in one memory, so that traffic can keep the sweep from it
  meter_t: scalarset(2);

  operation_t: record
    valid: boolean;
    meter: meter_t;
    lag: lag_t;
    forward: distance_t;
    time_source: lag_t;
    token_source: lag_t;
  end;

var
  head_valid: array [lane_t] of boolean;
  head_meter: array [lane_t] of meter_t;
  pointer: lane_t;
  wait: 0..WAIT_LIMIT;

  manager_valid: boolean;
  manager_meter: meter_t;

  stage: array [stage_t] of operation_t;
  memory_lag: array [meter_t] of lag_t;

  sweep_pending: boolean;
  sweep_busy: boolean;
  sweep_meter: meter_t;
  sweep_blocked: 0..SWEEP_FORCE;
  sweep_wait: 0..SWEEP_WAIT_LIMIT;
  sweep_req: boolean;
  hole_given: boolean;
  sweep_age: 0..SWEEP_WRITE;
  sweep_lag: lag_t;
  sweep_cancel: boolean;

  -- At most one forced slot and one management operation fall into one
  -- wait of lane 0. The design has at least 64 cycles between forced
  -- slots, and a register transfer takes longer than a wait.
  hole_seen: boolean;
  manager_seen: boolean;

-- Arbitration

function last_granted(meter: meter_t): boolean;
begin
  return stage[0].valid & stage[0].meter = meter;
end;

function refused(lane: lane_t): boolean;
begin
  return last_granted(head_meter[lane]);
end;

function hole_now(): boolean;
begin
  return sweep_req & !hole_given & !hole_seen;
end;

function manager_now(): boolean;
begin
  return !hole_now() & manager_valid & !last_granted(manager_meter);
end;

-- The granted lane, or LANES for none
function grant_of(): 0..LANES;
var lane: lane_t;
begin
  if hole_now() | manager_now() then
    return LANES;
  end;
  for offset: 0..LANES-1 do
    lane := (pointer + offset) % LANES;
    if head_valid[lane] & !refused(lane) then
      return lane;
    end;
  end;
  return LANES;
end;

-- A refused first lane keeps the pointer whoever is granted
function pointer_after(): lane_t;
var lane: lane_t;
begin
  if hole_now() then
    return pointer;
  end;
  for offset: 0..LANES-1 do
    lane := (pointer + offset) % LANES;
    if head_valid[lane] then
      if refused(lane) then
        return lane;
      elsif manager_now() then
        return pointer;
      else
        return (lane + 1) % LANES;
      end;
    end;
  end;
  return pointer;
end;

-- Pipeline

function in_flight(meter: meter_t): boolean;
begin
  return exists s: 0..WRITER do stage[s].valid & stage[s].meter = meter end;
end;

procedure clear_operation(var operation: operation_t);
begin
  operation.valid := false;
  undefine operation.meter;
  undefine operation.lag;
  undefine operation.forward;
  undefine operation.time_source;
  undefine operation.token_source;
end;

-- Every state of the meter ages by one when a new operation on it is granted
procedure bump(meter: meter_t);
begin
  for s: stage_t do
    if stage[s].valid & stage[s].meter = meter then
      assert stage[s].lag < LAG_LIMIT "lag overflow";
      stage[s].lag := stage[s].lag + 1;
      if !isundefined(stage[s].time_source) then
        stage[s].time_source := stage[s].time_source + 1;
      end;
      if !isundefined(stage[s].token_source) then
        stage[s].token_source := stage[s].token_source + 1;
      end;
    end;
  end;
  assert memory_lag[meter] < LAG_LIMIT "lag overflow";
  memory_lag[meter] := memory_lag[meter] + 1;
  if sweep_busy then
    if sweep_meter = meter then
      sweep_lag := sweep_lag + 1;
    end;
  end;
end;

-- Distance to the youngest older operation on the same meter, found in B0
function distance_of(meter: meter_t): distance_t;
begin
  for d: 2..FARTHEST do
    if stage[d].valid & stage[d].meter = meter then
      return d;
    end;
  end;
  return 0;
end;

-- The bypass taps the place that the distance found in B0 points to
function tapped(reader: stage_t): lag_t;
var source: stage_t;
begin
  source := reader + stage[reader].forward;
  assert stage[source].valid & stage[source].meter = stage[reader].meter "bypass source lost";
  return stage[source].lag;
end;

-- One core clock edge
procedure clock();
var
  next: array [stage_t] of operation_t;
  granted: 0..LANES;
  manager: boolean;
  hole: boolean;
  next_pointer: lane_t;
  entering: meter_t;
  lane_read: boolean;
  lane_write: boolean;
  sweep_free: boolean;
  sweep_reads: boolean;
  sweep_writes: boolean;
  sweep_read_lag: lag_t;
begin
  granted := grant_of();
  manager := manager_now();
  hole := hole_now();
  next_pointer := pointer_after();

  -- Sweep read, when no lane operation reads the memory
  lane_read := stage[0].valid;
  sweep_free := sweep_pending & !lane_read;
  sweep_reads := false;
  if sweep_free then
    if in_flight(sweep_meter) then
      sweep_pending := false;
      sweep_req := false;
      undefine sweep_meter;
    else
      sweep_reads := true;
      sweep_read_lag := memory_lag[sweep_meter];
    end;
    undefine sweep_blocked;
    sweep_wait := 0;
  elsif sweep_pending then
    if sweep_blocked < SWEEP_FORCE then
      sweep_blocked := sweep_blocked + 1;
    end;
    if sweep_blocked = SWEEP_FORCE then
      sweep_req := true;
    end;
    assert sweep_wait < SWEEP_WAIT_LIMIT "sweep starves";
    sweep_wait := sweep_wait + 1;
  end;

  -- History of written states
  for place: WRITER+1..HISTORY-1 do
    next[place+1] := stage[place];
  end;
  next[WRITER+1] := stage[WRITER];

  -- B6 to B7: memory write
  lane_write := stage[WRITER].valid;
  if lane_write then
    assert stage[WRITER].lag < memory_lag[stage[WRITER].meter] "lost update";
  end;

  -- B5 to B6: add, debit and color use the tokens
  next[6] := stage[5];
  if stage[5].valid then
    assert stage[5].token_source = stage[5].lag + 1 "stale tokens";
    undefine next[6].token_source;
  end;

  -- B4 to B5: token bypass, from B6 or the history
  next[5] := stage[4];
  if stage[4].valid then
    if stage[4].forward > 0 then
      next[5].token_source := tapped(4);
    end;
    undefine next[5].forward;
  end;

  next[4] := stage[3];

  -- B2 to B3: time bypass, from B4 to B6 or the history
  next[3] := stage[2];
  if stage[2].valid then
    if stage[2].forward > 0 then
      next[3].time_source := tapped(2);
    end;
    assert next[3].time_source = next[3].lag + 1 "stale time";
    undefine next[3].time_source;
  end;

  next[2] := stage[1];

  -- B0 to B1: memory read, which returns the old word when the same edge
  -- writes it, and the bypass distance
  next[1] := stage[0];
  if lane_read then
    next[1].forward := distance_of(stage[0].meter);
    if next[1].forward = 0 then
      next[1].time_source := memory_lag[stage[0].meter];
      next[1].token_source := memory_lag[stage[0].meter];
    end;
  end;

  -- Only the history places that a bypass will still tap are kept
  for place: WRITER+1..HISTORY do
    if !exists reader: 1..4 do
      next[reader].valid & !isundefined(next[reader].forward) & reader + next[reader].forward = place
    end then
      clear_operation(next[place]);
    end;
  end;

  -- Sweep write, six cycles after its read
  sweep_writes := sweep_busy & sweep_age + 1 = SWEEP_WRITE;
  if sweep_writes then
    assert !lane_write "two writes to one memory";
    if !sweep_cancel then
      assert sweep_lag = memory_lag[sweep_meter] "sweep overwrites a newer state";
      memory_lag[sweep_meter] := sweep_lag;
    end;
  end;
  if lane_write then
    memory_lag[stage[WRITER].meter] := stage[WRITER].lag;
  end;
  if sweep_writes then
    sweep_busy := false;
    undefine sweep_meter;
    undefine sweep_age;
    undefine sweep_lag;
    undefine sweep_cancel;
  elsif sweep_busy then
    sweep_age := sweep_age + 1;
  end;
  if sweep_reads then
    sweep_pending := false;
    sweep_req := false;
    sweep_busy := true;
    sweep_age := 0;
    sweep_cancel := false;
    sweep_lag := sweep_read_lag;
  end;
  if !sweep_pending then
    undefine sweep_wait;
  end;
  if !sweep_req then
    hole_given := false;
  elsif hole then
    hole_given := true;
  end;

  -- B0: the granted operation
  clear_operation(next[0]);
  if granted < LANES then
    entering := head_meter[granted];
    head_valid[granted] := false;
    undefine head_meter[granted];
  elsif manager then
    entering := manager_meter;
    manager_valid := false;
    undefine manager_meter;
  end;
  if !isundefined(entering) then
    next[0].valid := true;
    next[0].meter := entering;
    next[0].lag := 0;
  end;
  pointer := next_pointer;
  stage := next;
  if !isundefined(entering) then
    bump(entering);
    stage[0].lag := 0;
    if sweep_busy then
      if sweep_meter = entering then
        sweep_cancel := true;
      end;
    end;
  end;

  -- Wait of lane 0
  if manager then
    manager_seen := true;
  end;
  if hole then
    hole_seen := true;
  end;
  if granted = 0 | !head_valid[0] then
    wait := 0;
    hole_seen := false;
    manager_seen := false;
  else
    assert wait < WAIT_LIMIT "lane starves";
    wait := wait + 1;
  end;
end;

startstate "reset"
begin
  for lane: lane_t do
    head_valid[lane] := false;
    undefine head_meter[lane];
  end;
  pointer := 0;
  wait := 0;
  manager_valid := false;
  undefine manager_meter;
  for s: stage_t do
    clear_operation(stage[s]);
  end;
  for meter: meter_t do
    memory_lag[meter] := 0;
  end;
  sweep_pending := false;
  sweep_busy := false;
  undefine sweep_meter;
  undefine sweep_blocked;
  undefine sweep_wait;
  sweep_req := false;
  hole_given := false;
  undefine sweep_age;
  undefine sweep_lag;
  undefine sweep_cancel;
  hole_seen := false;
  manager_seen := false;
end;

-- Inputs arrive between edges

ruleset lane: lane_t; meter: meter_t do
  rule "lane request"
    !head_valid[lane]
  ==>
  begin
    head_valid[lane] := true;
    head_meter[lane] := meter;
  end;
end;

ruleset meter: meter_t do
  rule "management request"
    !manager_valid & !manager_seen
  ==>
  begin
    manager_valid := true;
    manager_meter := meter;
  end;
end;

ruleset meter: meter_t do
  rule "sweep turn"
    !sweep_pending & !sweep_busy
  ==>
  begin
    sweep_pending := true;
    sweep_meter := meter;
    sweep_blocked := 0;
    sweep_wait := 0;
  end;
end;

rule "clock"
begin
  clock();
end;

invariant "memory is current when nothing is in flight"
  forall meter: meter_t do
    !in_flight(meter) -> memory_lag[meter] = 0
  end;

invariant "no two operations on one meter in adjacent stages"
  forall s: 0..WRITER-1 do
    (stage[s].valid & stage[s+1].valid) -> stage[s].meter != stage[s+1].meter
  end;

cover "same-meter refusal" exists lane: lane_t do head_valid[lane] & refused(lane) end;
cover "distance two on one meter" stage[0].valid & stage[2].valid & stage[0].meter = stage[2].meter;
cover "three operations on one meter" stage[1].valid & stage[3].valid & stage[5].valid & stage[1].meter = stage[3].meter & stage[3].meter = stage[5].meter;
cover "management operation refused" manager_valid & !hole_now() & !manager_now();
cover "forced sweep slot" sweep_req & hole_given;
cover "sweep skipped" sweep_pending & !stage[0].valid & in_flight(sweep_meter);
cover "sweep cancelled" sweep_busy & sweep_cancel;
cover "bypass from the history" stage[4].valid & stage[4].forward >= 4;
cover "lane waits the limit" wait = WAIT_LIMIT;
