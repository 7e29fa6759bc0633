-- Pace of one bank's sweep against any traffic and any tick length

const
  -- A visit falls due at every toggle of time bit 4, which comes 16 cycles
  -- apart at TICK 0 and further apart at every other value.
  TICK_SPACING: 16;

  -- bank_sweep: up to seven visits wait, and the slot request follows 64
  -- starved cycles or six waiting visits (DUE_REQUEST)
  DUE_LIMIT: 7;
  DUE_ASK: 6;
  HUNGER_LAST: 63;
  DUE_REQUEST: true;

  -- After a read, no visit starts until its six stages have drained
  READ_STAGES: 6;

  -- arbiter: the next bubble is held off for 15 cycles, and a bubble of
  -- arbitration cycle b leaves B0 empty in cycle b + 4
  HOLDOFF: 15;
  BUBBLE_DELAY: 4;

type
  count_t: 0..DUE_LIMIT;

var
  due: count_t;
  hunger: 0..HUNGER_LAST;
  request: boolean;
  stages: 0..READ_STAGES;
  since_tick: 1..TICK_SPACING;

  sweep_pending: boolean;
  holdoff: 0..HOLDOFF;
  bubble_pipe: array [1..BUBBLE_DELAY] of boolean;

startstate "reset"
begin
  due := 0;
  hunger := 0;
  request := false;
  stages := 0;
  since_tick := TICK_SPACING;
  sweep_pending := false;
  holdoff := 0;
  for stage: 1..BUBBLE_DELAY do
    bubble_pipe[stage] := false;
  end;
end;

-- One core cycle. The traffic chooses whether the operation in B0 reads the
-- sweep's memory and whether one in flight is on the sweep's meter; only a
-- bubble's empty B0 is beyond its choice.
ruleset tick: boolean; lane_busy: boolean; conflict: boolean do
rule "cycle"
  !tick | since_tick = TICK_SPACING
==>
var
  pending: boolean;
  busy: boolean;
  read: boolean;
  visit: boolean;
  starved: boolean;
  bubble: boolean;
begin
  -- Sweep in this cycle
  pending := due != 0 & stages = 0;
  busy := lane_busy & !bubble_pipe[BUBBLE_DELAY];
  read := pending & !conflict & !busy;
  visit := pending & conflict | read;
  starved := pending & !conflict & busy;

  assert !(tick & !visit & due = DUE_LIMIT) "a due visit is lost";

  -- Arbiter, from the request of this cycle
  bubble := sweep_pending & holdoff = 0;
  sweep_pending := request;
  if bubble then
    holdoff := HOLDOFF;
  elsif holdoff != 0 then
    holdoff := holdoff - 1;
  endif;
  for stage := BUBBLE_DELAY to 2 by -1 do
    bubble_pipe[stage] := bubble_pipe[stage - 1];
  end;
  bubble_pipe[1] := bubble;

  -- Sweep registers
  if visit then
    hunger := 0;
    request := false;
  elsif starved then
    if hunger = HUNGER_LAST | DUE_REQUEST & due >= DUE_ASK then
      request := true;
    endif;
    if hunger = HUNGER_LAST then
      hunger := 0;
    else
      hunger := hunger + 1;
    endif;
  endif;

  if tick & !visit & due != DUE_LIMIT then
    due := due + 1;
  elsif visit & !tick then
    due := due - 1;
  endif;

  if read then
    stages := READ_STAGES;
  elsif stages != 0 then
    stages := stages - 1;
  endif;

  if tick then
    since_tick := 1;
  elsif since_tick != TICK_SPACING then
    since_tick := since_tick + 1;
  endif;
end;
end;

invariant "at most six visits wait" due <= DUE_ASK;
cover "six visits waiting" due = DUE_ASK;
cover "forced slot reaches B0" bubble_pipe[BUBBLE_DELAY] & due != 0;
cover "request held off" sweep_pending & holdoff != 0;
