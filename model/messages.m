-- Lane requests, grants and results, and the register port across two clocks

const
  LANES: 2;
  METERS: 2;
  BANKS: 2;
  QUEUE_DEPTH: 1;

  -- Grant to bank output, scaled down from the design's pipeline
  LATENCY: 2;

  -- Core edges between two management edges, four in the design
  RATIO_MIN: 3;
  RATIO_MAX: 5;

  -- Reset lengths at the pins in edges of their own clock, and the core's
  -- initialization, scaled down with the operations. Each is the smallest
  -- that passes.
  CORE_RESET_MIN: 2;
  CORE_INIT: 10;
  MGMT_RESET_MIN: 2;

  -- Longest lane wait in core cycles, and longest transfer in management
  -- cycles while the core runs, both reached
  LANE_WAIT_LIMIT: 4;
  BUSY_LIMIT: 4;

type
  lane_t: 0..LANES-1;
  meter_t: 0..METERS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..LATENCY-1;
  entry_t: 0..QUEUE_DEPTH-1;
  rank_t: 0..QUEUE_DEPTH+LATENCY;
  input_t: 0..METERS;
  inputs_t: array [lane_t] of input_t;

  -- Register commands: a read of STATUS, which the port answers itself, a
  -- register access, a profile write, and a meter operation on meter 0
  command_t: enum { STATUS, REGISTER, PROFILE, METER };
  choice_t: 0..4;

  operation_t: record
    valid: boolean;
    manager: boolean;
    lane: lane_t;
    rank: rank_t;
    meter: meter_t;
  end;

  result_t: record
    valid: boolean;
    rank: rank_t;
  end;

  core_state_t: enum { CORE_IDLE, CORE_REGISTER, CORE_BLOCK, CORE_WRITE, CORE_SLOT, CORE_FLIGHT, CORE_DONE };
  port_state_t: enum { PORT_IDLE, PORT_BUSY, PORT_ACK };
  master_state_t: enum { MASTER_IDLE, MASTER_REQ, MASTER_DROP };

var
  -- Meters 0 and 1 share bank 0, or sit in banks 0 and 1
  split: boolean;

  -- Core clock domain
  core_pin: boolean;
  core_count: 0..CORE_RESET_MIN;
  core_reset1: boolean;
  core_reset2: boolean;
  core_init: 0..CORE_INIT;
  queue_count: array [lane_t] of 0..QUEUE_DEPTH;
  queue: array [lane_t] of array [entry_t] of meter_t;
  ready: array [lane_t] of boolean;
  pointer: array [bank_t] of lane_t;
  pipe: array [bank_t] of array [slot_t] of operation_t;
  result: array [lane_t] of result_t;
  wait: array [lane_t] of 0..LANE_WAIT_LIMIT;
  core_state: core_state_t;
  done_level: boolean;
  req_sync1: boolean;
  req_sync2: boolean;

  -- Management clock domain
  mgmt_pin: boolean;
  mgmt_count: 0..MGMT_RESET_MIN;
  mgmt_reset1: boolean;
  mgmt_reset2: boolean;
  port_in_reset: boolean;
  port_state: port_state_t;
  req_level: boolean;
  ack: boolean;
  held_valid: boolean;
  held_command: command_t;
  done_sync1: boolean;
  done_sync2: boolean;
  busy_edges: 0..BUSY_LIMIT;
  master_state: master_state_t;
  master_req: boolean;
  master_command: command_t;

  core_edges: 0..RATIO_MAX;

  -- Ghost state: whether each completion belongs to the transfer that the
  -- port holds now, and whether it was raised before the last core reset
  core_current: boolean;
  done_current: boolean;
  sync1_current: boolean;
  sync2_current: boolean;
  sync1_old: boolean;
  sync2_old: boolean;

function bank_of(meter: meter_t): bank_t;
begin
  if split then
    return meter;
  else
    return 0;
  end;
end;

function core_running(): boolean;
begin
  return !core_pin & !core_reset1 & !core_reset2 & core_init = 0;
end;

procedure clear_operation(var operation: operation_t);
begin
  operation.valid := false;
  undefine operation.manager;
  undefine operation.lane;
  undefine operation.rank;
  undefine operation.meter;
end;

procedure clear_result(var slot: result_t);
begin
  slot.valid := false;
  undefine slot.rank;
end;

-- Operations of a lane that are past its queue
function outstanding(lane: lane_t): rank_t;
var count: rank_t;
begin
  count := 0;
  for bank: bank_t do
    for slot: slot_t do
      if pipe[bank][slot].valid & !pipe[bank][slot].manager then
        if pipe[bank][slot].lane = lane then
          count := count + 1;
        end;
      end;
    end;
  end;
  if result[lane].valid then
    count := count + 1;
  end;
  return count;
end;

-- A completion that the port holds no transfer for is stale
procedure forget_completions();
begin
  core_current := false;
  done_current := false;
  sync1_current := false;
  sync2_current := false;
end;

-- Synchronous core reset
procedure reset_core();
begin
  for lane: lane_t do
    queue_count[lane] := 0;
    for entry: entry_t do
      undefine queue[lane][entry];
    end;
    ready[lane] := false;
    clear_result(result[lane]);
    wait[lane] := 0;
  end;
  for bank: bank_t do
    pointer[bank] := 0;
    for slot: slot_t do
      clear_operation(pipe[bank][slot]);
    end;
  end;
  core_state := CORE_IDLE;
  done_level := false;
  req_sync1 := false;
  req_sync2 := false;
  core_current := false;
  done_current := false;
  if port_state = PORT_BUSY then
    busy_edges := 0;
  end;
  sync1_old := sync1_old | done_sync1;
  sync2_old := sync2_old | done_sync2;
end;

-- Synchronous reset of the port
procedure reset_port();
begin
  port_state := PORT_IDLE;
  req_level := false;
  ack := false;
  held_valid := false;
  undefine held_command;
  done_sync1 := false;
  done_sync2 := false;
  undefine busy_edges;
  forget_completions();
  sync1_old := false;
  sync2_old := false;
end;

-- The master is reset by the pin itself and abandons its transfer
procedure reset_master();
begin
  master_state := MASTER_IDLE;
  master_req := false;
  undefine master_command;
end;

procedure core_edge(inputs: inputs_t);
var
  next_pipe: array [bank_t] of array [slot_t] of operation_t;
  next_result: array [lane_t] of result_t;
  flight_done: boolean;
  granted: array [bank_t] of 0..LANES;
  manager_bank: bank_t;
  manager_granted: boolean;
  block: boolean;
  found: boolean;
  lane: lane_t;
  head: meter_t;
  rank: rank_t;
  in_reset: boolean;
begin
  core_edges := core_edges + 1;

  -- Reset synchronizer
  if core_pin & core_count < CORE_RESET_MIN then
    core_count := core_count + 1;
  end;
  in_reset := core_reset2;
  core_reset2 := core_reset1;
  core_reset1 := core_pin;
  if in_reset then
    reset_core();
    core_init := CORE_INIT;
    return;
  end;
  if core_init > 0 then
    core_init := core_init - 1;
    req_sync2 := req_sync1;
    req_sync1 := req_level;
    return;
  end;

  -- Results visible at the lanes
  for lane: lane_t do
    if result[lane].valid then
      assert result[lane].rank = 0 "result out of order";
      for bank: bank_t do
        for slot: slot_t do
          if pipe[bank][slot].valid & !pipe[bank][slot].manager then
            if pipe[bank][slot].lane = lane then
              pipe[bank][slot].rank := pipe[bank][slot].rank - 1;
            end;
          end;
        end;
      end;
    end;
    clear_result(next_result[lane]);
  end;

  -- Bank outputs
  flight_done := false;
  for bank: bank_t do
    if pipe[bank][LATENCY-1].valid then
      if pipe[bank][LATENCY-1].manager then
        assert core_state = CORE_FLIGHT "unexpected meter completion";
        flight_done := true;
      else
        lane := pipe[bank][LATENCY-1].lane;
        assert !next_result[lane].valid "two results for one lane";
        next_result[lane].valid := true;
        next_result[lane].rank := pipe[bank][LATENCY-1].rank;
      end;
    end;
    for slot: 1..LATENCY-1 do
      next_pipe[bank][slot] := pipe[bank][slot-1];
    end;
    clear_operation(next_pipe[bank][0]);
  end;

  -- Arbitration, with every lane blocked in the cycle before a profile write
  block := core_state = CORE_BLOCK;
  manager_bank := bank_of(0);
  manager_granted := false;
  for bank: bank_t do
    granted[bank] := LANES;
    if core_state = CORE_SLOT & bank = manager_bank then
      if !(pipe[bank][0].valid & pipe[bank][0].meter = 0) then
        manager_granted := true;
      end;
    end;
    if !block & !(manager_granted & bank = manager_bank) then
      for offset: 0..LANES-1 do
        lane := (pointer[bank] + offset) % LANES;
        if granted[bank] = LANES & queue_count[lane] > 0 then
          head := queue[lane][0];
          if bank_of(head) = bank then
            if !(pipe[bank][0].valid & pipe[bank][0].meter = head) then
              granted[bank] := lane;
            end;
          end;
        end;
      end;
    end;

    -- Pointer rule: a refused first lane keeps the pointer
    found := false;
    for offset: 0..LANES-1 do
      lane := (pointer[bank] + offset) % LANES;
      if !found & queue_count[lane] > 0 then
        head := queue[lane][0];
        if bank_of(head) = bank & !block then
          found := true;
          if pipe[bank][0].valid & pipe[bank][0].meter = head then
            pointer[bank] := lane;
          elsif granted[bank] < LANES then
            pointer[bank] := (granted[bank] + 1) % LANES;
          end;
        end;
      end;
    end;
  end;

  pipe := next_pipe;
  result := next_result;

  -- Grants leave the queues
  for bank: bank_t do
    if manager_granted & bank = manager_bank then
      pipe[bank][0].valid := true;
      pipe[bank][0].manager := true;
      pipe[bank][0].meter := 0;
    elsif granted[bank] < LANES then
      lane := granted[bank];
      rank := outstanding(lane);
      pipe[bank][0].valid := true;
      pipe[bank][0].manager := false;
      pipe[bank][0].lane := lane;
      pipe[bank][0].rank := rank;
      pipe[bank][0].meter := queue[lane][0];
      for entry: entry_t do
        if entry + 1 < queue_count[lane] then
          queue[lane][entry] := queue[lane][entry+1];
        else
          undefine queue[lane][entry];
        end;
      end;
      queue_count[lane] := queue_count[lane] - 1;
    end;
  end;

  -- Waits: a lane with a head that no bank granted
  for lane: lane_t do
    if queue_count[lane] > 0 & !block & granted[0] != lane & granted[1] != lane then
      assert wait[lane] < LANE_WAIT_LIMIT "lane starves";
      wait[lane] := wait[lane] + 1;
    elsif granted[0] = lane | granted[1] = lane then
      wait[lane] := 0;
    end;
  end;

  -- Accepted requests
  for lane: lane_t do
    if inputs[lane] < METERS then
      assert ready[lane] "request without ready";
      queue[lane][queue_count[lane]] := inputs[lane];
      queue_count[lane] := queue_count[lane] + 1;
    end;
    ready[lane] := queue_count[lane] < QUEUE_DEPTH;
    if queue_count[lane] = 0 then
      wait[lane] := 0;
    end;
  end;

  -- Register command execution
  switch core_state
  case CORE_IDLE:
    if req_sync2 then
      -- The held command is sampled under the synchronized request
      if port_state = PORT_BUSY then
        core_current := true;
      else
        assert !held_valid "command executed after its acknowledge";
        core_current := false;
      end;
      if !held_valid then
        core_state := CORE_REGISTER;
      else
        switch held_command
        case STATUS: core_state := CORE_REGISTER;
        case REGISTER: core_state := CORE_REGISTER;
        case PROFILE: core_state := CORE_BLOCK;
        case METER: core_state := CORE_SLOT;
        end;
      end;
    end;
  case CORE_REGISTER:
    core_state := CORE_DONE;
  case CORE_BLOCK:
    core_state := CORE_WRITE;
  case CORE_WRITE:
    core_state := CORE_DONE;
  case CORE_SLOT:
    if manager_granted then
      core_state := CORE_FLIGHT;
    end;
  case CORE_FLIGHT:
    if flight_done then
      core_state := CORE_DONE;
    end;
  case CORE_DONE:
    if !req_sync2 then
      core_state := CORE_IDLE;
    end;
  end;
  if core_state = CORE_DONE & !done_level then
    done_current := core_current;
  end;
  done_level := core_state = CORE_DONE;
  if !done_level then
    done_current := false;
  end;
  if core_state = CORE_IDLE then
    core_current := false;
  end;

  -- A new request can only follow the fall of the last one
  if req_sync1 & !req_sync2 then
    assert core_state = CORE_IDLE "new request while a command runs";
  end;
  req_sync2 := req_sync1;
  req_sync1 := req_level;
end;

-- Port handshake and completion synchronizer
procedure port_step();
begin
  if done_sync1 & !done_sync2 then
    assert port_state = PORT_BUSY "unexpected completion";
  end;
  switch port_state
  case PORT_IDLE:
    if master_req & !done_sync2 & master_command = STATUS then
      port_state := PORT_ACK;
      ack := true;
      held_valid := true;
      held_command := STATUS;
    elsif master_req & !done_sync2 then
      port_state := PORT_BUSY;
      req_level := true;
      held_valid := true;
      held_command := master_command;
      busy_edges := 0;
      forget_completions();
    end;
  case PORT_BUSY:
    if done_sync2 then
      assert sync2_current "acknowledge with another transfer's completion";
      port_state := PORT_ACK;
      ack := true;
      req_level := false;
      undefine busy_edges;
      forget_completions();
    elsif core_running() then
      assert busy_edges < BUSY_LIMIT "transfer never completes";
      busy_edges := busy_edges + 1;
    end;
  case PORT_ACK:
    if !master_req then
      port_state := PORT_IDLE;
      ack := false;
    end;
  end;

  done_sync2 := done_sync1;
  sync2_current := sync1_current;
  sync2_old := sync1_old;
  done_sync1 := done_level;
  sync1_current := done_current;
  sync1_old := false;
end;

procedure mgmt_edge(choice: choice_t);
var
  old_ack: boolean;
  in_reset: boolean;
begin
  core_edges := 0;
  old_ack := ack;

  -- Reset synchronizer
  if mgmt_pin & mgmt_count < MGMT_RESET_MIN then
    mgmt_count := mgmt_count + 1;
  end;
  in_reset := mgmt_reset2;
  mgmt_reset2 := mgmt_reset1;
  mgmt_reset1 := mgmt_pin;

  if in_reset then
    reset_port();
    port_in_reset := true;
  else
    if port_in_reset then
      -- The port starts from two low levels, so the abandoned command must
      -- have ended in the core
      assert !core_running() | (core_state = CORE_IDLE & !done_level) "reset shorter than the abandoned transfer";
      port_in_reset := false;
    end;
    port_step();
  end;

  -- Master
  switch master_state
  case MASTER_IDLE:
    if choice < 4 then
      master_state := MASTER_REQ;
      master_req := true;
      switch choice
      case 0: master_command := STATUS;
      case 1: master_command := REGISTER;
      case 2: master_command := PROFILE;
      case 3: master_command := METER;
      end;
    end;
  case MASTER_REQ:
    if old_ack & choice = 0 then
      master_state := MASTER_DROP;
      master_req := false;
      undefine master_command;
    end;
  case MASTER_DROP:
    if !old_ack then
      master_state := MASTER_IDLE;
    end;
  end;
end;

procedure power_on(two_banks: boolean);
begin
  split := two_banks;
  core_edges := 0;
  core_pin := true;
  core_count := 0;
  core_reset1 := true;
  core_reset2 := true;
  core_init := 0;
  mgmt_pin := true;
  mgmt_count := 0;
  mgmt_reset1 := true;
  mgmt_reset2 := true;
  port_in_reset := true;
  reset_port();
  reset_master();
  reset_core();
end;

startstate "meters in one bank"
begin
  power_on(false);
end;

startstate "meters in two banks"
begin
  power_on(true);
end;

ruleset in0: input_t; in1: input_t do
  rule "core edge"
    core_edges < RATIO_MAX &
    (in0 = METERS | ready[0]) &
    (in1 = METERS | ready[1])
  ==>
  var inputs: inputs_t;
  begin
    inputs[0] := in0;
    inputs[1] := in1;
    core_edge(inputs);
  end;
end;

ruleset choice: choice_t do
  rule "management edge"
    core_edges >= RATIO_MIN &
    (choice = 4 | (master_state = MASTER_IDLE & !mgmt_pin) | (master_state = MASTER_REQ & choice = 0 & ack))
  ==>
  begin
    mgmt_edge(choice);
  end;
end;

rule "core reset asserted"
  !core_pin
==>
begin
  core_pin := true;
  core_count := 0;
end;

rule "core reset released"
  core_pin & core_count = CORE_RESET_MIN
==>
begin
  core_pin := false;
end;

rule "management reset asserted"
  !mgmt_pin
==>
begin
  mgmt_pin := true;
  mgmt_count := 0;
  reset_master();
end;

rule "management reset released"
  mgmt_pin & mgmt_count = MGMT_RESET_MIN
==>
begin
  mgmt_pin := false;
end;

invariant "no acknowledge while nothing is held"
  ack -> held_valid;

-- Every operation past a queue has its own place in the lane's order
invariant "no result lost or doubled"
  forall bank: bank_t do forall slot: slot_t do
    (pipe[bank][slot].valid & !pipe[bank][slot].manager) ->
      (pipe[bank][slot].rank < outstanding(pipe[bank][slot].lane) &
       forall other: bank_t do forall place: slot_t do
         (other != bank | place != slot) & pipe[other][place].valid & !pipe[other][place].manager &
         pipe[other][place].lane = pipe[bank][slot].lane -> pipe[other][place].rank != pipe[bank][slot].rank
       end end &
       (result[pipe[bank][slot].lane].valid -> result[pipe[bank][slot].lane].rank != pipe[bank][slot].rank))
  end end;

cover "acknowledge of a completion from before a core reset" port_state = PORT_BUSY & done_sync2 & sync2_old;
cover "profile write blocks a lane" core_state = CORE_BLOCK & queue_count[0] > 0;
cover "meter operation refused by the same-meter rule" core_state = CORE_SLOT & pipe[0][0].valid & pipe[0][0].meter = 0;
cover "results on both lanes in one cycle" result[0].valid & result[1].valid;
cover "abandoned command ends during a management reset" port_in_reset & done_level;
cover "transfer waits through a core reset" port_state = PORT_BUSY & core_reset2;
cover "STATUS read during core initialization" port_state = PORT_ACK & held_command = STATUS & core_init > 0;
cover "command sampled from the reset port" core_running() & core_state = CORE_IDLE & req_sync2 & !held_valid;
