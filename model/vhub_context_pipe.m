-- vhub context pipeline, one rule per clk_core cycle

const
  INDICES : 2;
  READ_LATENCY : 3;
  VALUE_MOD : 4;

  -- Requester 0 is port P (core). Requesters 1 and 2 are bus requesters (a
  -- DMA engine and the descriptor fetcher).
  REQUESTERS : 3;

  -- Design variants, each one a rule as first written or a plausible slip. 0 is the design.
  --   1 the DMA engine (requester 1) reads without taking the lock
  --   2 a parked read stops every read behind it at the port
  --   3 bus-side reads are issued in either bus phase
  --   4 reads have priority over writes at the port
  --   5 a write-back may not wait at all, even behind another write-back
  VARIANT : 0;

type
  index_t : 0..INDICES-1;
  value_t : 0..VALUE_MOD-1;
  requester_t : 0..REQUESTERS-1;
  stage_t : 1..READ_LATENCY;

  requester_phase_t : enum { R_IDLE, R_READ, R_HOLD, R_WRITE };

  -- choice of a requester in a cycle: 0 nothing, 1 or 2 act on index 0 or 1
  choice_t : 0..INDICES;

var
  bus_phase : 0..1;
  memory : array [index_t] of value_t;
  shadow : array [index_t] of value_t;

  locks : array [index_t] of record
    locked : boolean;
    owner : requester_t;
  end;

  -- requester state and its pending request register
  requesters : array [requester_t] of record
    phase : requester_phase_t;
    index : index_t;
    value : value_t;
    held : 0..1;
    fresh : boolean;
    pending : boolean;
    waited : 0..2;
  end;

  pipe : array [stage_t] of record
    valid : boolean;
    requester : requester_t;
    index : index_t;
    value : value_t;
  end;

  -- response for the bus side, waiting for the next bus edge
  bus_response : record
    valid : boolean;
    requester : requester_t;
    value : value_t;
  end;

  last_read : requester_t;

function is_bus(r : requester_t) : boolean;
begin
  return r != 0;
end;

function takes_lock(r : requester_t) : boolean;
begin
  return !(VARIANT = 1 & r = 1);
end;

function write_waiting(r : requester_t) : boolean;
begin
  return requesters[r].pending & requesters[r].phase = R_WRITE;
end;

function read_waiting(r : requester_t) : boolean;
begin
  return requesters[r].pending & requesters[r].phase = R_READ;
end;

-- A read may go to the port when its index is free and, on the bus side,
-- in bus phase 0 only, so that bus responses leave the pipe at least two
-- core cycles apart.
function read_eligible(r : requester_t) : boolean;
begin
  if !read_waiting(r) then
    return false;
  end;
  if takes_lock(r) & locks[requesters[r].index].locked then
    return false;
  end;
  if VARIANT != 3 & is_bus(r) & bus_phase != 0 then
    return false;
  end;
  return true;
end;

function parked(r : requester_t) : boolean;
begin
  return read_waiting(r) & takes_lock(r) & locks[requesters[r].index].locked;
end;

procedure deliver(r : requester_t; v : value_t);
begin
  assert requesters[r].phase = R_READ & !requesters[r].pending "response to a requester that is not waiting";
  requesters[r].phase := R_HOLD;
  requesters[r].value := v;
  requesters[r].held := 0;
  requesters[r].fresh := true;
end;

procedure release(i : index_t; r : requester_t);
begin
  if takes_lock(r) then
    assert locks[i].locked & locks[i].owner = r "write-back of an index the requester does not hold";
    locks[i].locked := false;
    undefine locks[i].owner;
  end;
end;

startstate
begin
  bus_phase := 0;
  for i : index_t do
    memory[i] := 0;
    shadow[i] := 0;
    locks[i].locked := false;
    undefine locks[i].owner;
  end;
  for r : requester_t do
    undefine requesters[r];
    requesters[r].phase := R_IDLE;
    requesters[r].pending := false;
  end;
  for s : stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  undefine bus_response;
  bus_response.valid := false;
  last_read := REQUESTERS - 1;
end;

ruleset choice0 : choice_t; choice1 : choice_t; choice2 : choice_t do
rule "clock"
  true
==>
var choice : array [requester_t] of choice_t;
var port_write : boolean;
var port_read : boolean;
var selected : requester_t;
var candidate : requester_t;
var i : index_t;
var any_parked : boolean;
var any_eligible : boolean;
begin
  choice[0] := choice0;
  choice[1] := choice1;
  choice[2] := choice2;
  port_write := false;
  port_read := false;
  undefine selected;

  -- bus response register, loaded to the bus domain at the end of phase 0
  if bus_phase = 0 & bus_response.valid then
    deliver(bus_response.requester, bus_response.value);
    undefine bus_response;
    bus_response.valid := false;
  end;

  -- read data leaving the pipe
  if pipe[READ_LATENCY].valid then
    if is_bus(pipe[READ_LATENCY].requester) then
      assert !bus_response.valid "two bus responses in one bus cycle";
      bus_response.valid := true;
      bus_response.requester := pipe[READ_LATENCY].requester;
      bus_response.value := pipe[READ_LATENCY].value;
    else
      deliver(pipe[READ_LATENCY].requester, pipe[READ_LATENCY].value);
    end;
  end;
  for s := READ_LATENCY to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  undefine pipe[1];
  pipe[1].valid := false;

  -- port: a write-back first, then a read in round robin
  if VARIANT != 4 then
    for r : requester_t do
      if !port_write & write_waiting(r) then
        port_write := true;
        selected := r;
      end;
    end;
  end;

  any_parked := false;
  for r : requester_t do
    if parked(r) then
      any_parked := true;
    end;
  end;
  if !port_write & !(VARIANT = 2 & any_parked) then
    for k := 1 to REQUESTERS do
      candidate := (last_read + k) % REQUESTERS;
      if !port_read & read_eligible(candidate) then
        port_read := true;
        selected := candidate;
      end;
    end;
  end;

  if VARIANT = 4 & !port_read then
    for r : requester_t do
      if !port_write & write_waiting(r) then
        port_write := true;
        selected := r;
      end;
    end;
  end;

  -- nothing issued while something could go
  any_eligible := false;
  for r : requester_t do
    if write_waiting(r) | read_eligible(r) then
      any_eligible := true;
    end;
  end;
  assert port_write | port_read | !any_eligible "a parked request blocks another index";

  if port_write then
    i := requesters[selected].index;
    memory[i] := (requesters[selected].value + 1) % VALUE_MOD;
    shadow[i] := (shadow[i] + 1) % VALUE_MOD;
    release(i, selected);
    undefine requesters[selected];
    requesters[selected].phase := R_IDLE;
    requesters[selected].pending := false;
  end;

  if port_read then
    i := requesters[selected].index;
    if takes_lock(selected) then
      locks[i].locked := true;
      locks[i].owner := selected;
    end;
    pipe[1].valid := true;
    pipe[1].requester := selected;
    pipe[1].index := i;
    pipe[1].value := memory[i];
    requesters[selected].pending := false;
    last_read := selected;
  end;

  -- write-backs left waiting
  for r : requester_t do
    if write_waiting(r) then
      if port_read then
        error "write-back waits behind a read";
      end;
      if VARIANT = 5 then
        error "write-back waits behind another write-back";
      end;
      assert requesters[r].waited < 2 "write-back waits more than two cycles";
      requesters[r].waited := requesters[r].waited + 1;
    end;
  end;

  -- requesters: new reads and write-backs. Bus requesters load the core's
  -- request register only at the end of bus phase 0.
  for r : requester_t do
    if !is_bus(r) | bus_phase = 0 then
      switch requesters[r].phase
      case R_IDLE:
        if choice[r] != 0 then
          requesters[r].phase := R_READ;
          requesters[r].index := choice[r] - 1;
          requesters[r].pending := true;
        end;
      case R_HOLD:
        if requesters[r].fresh then
          requesters[r].fresh := false;
        elsif choice[r] != 0 | requesters[r].held = 1 then
          requesters[r].phase := R_WRITE;
          requesters[r].pending := true;
          requesters[r].waited := 0;
          undefine requesters[r].held;
          undefine requesters[r].fresh;
        else
          requesters[r].held := 1;
        end;
      end;
    end;
  end;

  bus_phase := 1 - bus_phase;
end;
end;

invariant "no lost update"
  forall i : index_t do memory[i] = shadow[i] end;

invariant "a requester holds at most one index"
  forall r : requester_t do
    forall i : index_t do
      forall j : index_t do
        (i != j & locks[i].locked & locks[j].locked) -> (locks[i].owner != r | locks[j].owner != r)
      end
    end
  end;

liveness "every read-modify-write completes"
  forall r : requester_t do requesters[r].phase = R_IDLE end;
