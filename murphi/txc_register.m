-- each clock domain's edge is one rule and the two fire in any order, so the
-- model holds at every ratio of the register and core clocks
const
  IDS: 4;
  RESET_STEPS: 4;
  HOLD_OFF: 4;

  -- false for release 1.0's front end
  SCHEME_1V1: true;

  -- parts of release 1.1's fix, each set false by one fault run
  LINK_OFF_REGISTER_RESET: true;
  START_AFTER_HOLD_OFF: true;
  START_AFTER_LINK: true;
  HOST_HALF_OFF_CORE_RESET: true;
  REQUEST_WHILE_WAITING: true;

  -- parts of the handshake in both releases, each set false by one fault run
  HELD_COMMAND: true;
  ACK_UNTIL_RELEASE: true;
  RDATA_WITH_ACK: true;

type
  id_t: scalarset(IDS);
  steps_t: 0..RESET_STEPS;
  hold_off_t: 0..HOLD_OFF;

  -- Valid is false for data of no command, unknown at power-on or torn when
  -- sampled in the cycle it changed. A torn command is a write if either value was.
  command_t: record
    valid: boolean;
    id: id_t;
    write: boolean;
  end;

  host_t: enum { HOST_IDLE, HOST_REQUEST, HOST_RELEASE, HOST_CUT };
  front_t: enum { FRONT_IDLE, FRONT_LOAD, FRONT_WAIT_ACK, FRONT_ACK, FRONT_WAIT_RELEASE };
  link_t: enum { LINK_IDLE, LINK_REQUEST, LINK_RELEASE };
  core_t: enum { CORE_IDLE, CORE_ACCESS, CORE_ACK };
  stages_t: array[0..1] of boolean;

var
  -- reset pins, with the steps of their own clock since they fell
  reg_rst_n: boolean;
  reg_rst_n_low: steps_t;
  rst_n: boolean;
  rst_n_low: steps_t;

  -- host
  host: host_t;
  reg_req: boolean;
  host_id: id_t;
  host_write: boolean;

  -- register front end
  reg_reset_sync: stages_t;
  ready_sync: stages_t;
  ack_sync: stages_t;
  busy_sync: stages_t;
  front: front_t;
  link: link_t;
  holdoff: hold_off_t;
  request_level: boolean;
  reg_ack: boolean;
  held: command_t;

  -- core side
  core_reset_sync: stages_t;
  request_sync: stages_t;
  memory_ready: boolean;
  core: core_t;
  core_ack: boolean;
  core_busy: boolean;
  command: command_t;
  core_rdata: command_t;

  -- ghost state
  held_changed: boolean;
  held_was_write: boolean;
  rdata_changed: boolean;
  quiet: hold_off_t;
  clear_reg_steps: 0..3;
  clear_core_steps: 0..2;
  performed: array[id_t] of boolean;
  resets_stopped: boolean;

-- three registers hold commands, so one of four ids is always free
function stored(i: id_t): boolean;
begin
  return (held.valid & held.id = i)
    | (command.valid & command.id = i)
    | (core_rdata.valid & core_rdata.id = i);
end;

function same(a: command_t; b: command_t): boolean;
begin
  return a.valid & b.valid & a.id = b.id & a.write = b.write;
end;

procedure forget(var c: command_t);
begin
  c.valid := false;
  undefine c.id;
  c.write := true;
end;

-- an id leaves every trace once no register holds it
procedure tidy();
begin
  for i: id_t do
    if !stored(i) & !(host != HOST_IDLE & host_id = i) then
      performed[i] := false;
    endif;
  endfor;
  if host = HOST_IDLE then
    undefine host_id;
    undefine host_write;
  endif;
end;

procedure shift(var s: stages_t; d: boolean);
begin
  s[1] := s[0];
  s[0] := d;
end;

-- register clock

procedure register_clock();
var
  reset: boolean;
  link_reset: boolean;
  link_ack: boolean;
  start: boolean;
  next_front: front_t;
  next_link: link_t;
  next_request: boolean;
  next_ack: boolean;
  sample: command_t;
begin
  reset := !reg_reset_sync[1];
  link_reset := SCHEME_1V1 & !ready_sync[1];
  next_front := front;
  next_link := link;
  next_request := request_level;
  next_ack := reg_ack;

  if rdata_changed then
    forget(sample);
  else
    sample := core_rdata;
  endif;

  if SCHEME_1V1 then
    -- handshake with the core
    link_ack := link = LINK_REQUEST & ack_sync[1];
    start := front = FRONT_IDLE & reg_req & !link_reset & !busy_sync[1]
      & (!START_AFTER_LINK | link = LINK_IDLE)
      & (!START_AFTER_HOLD_OFF | (!reset & holdoff = 0));
    if link_reset | (!LINK_OFF_REGISTER_RESET & reset) then
      next_link := LINK_IDLE;
      next_request := false;
    else
      switch link
      case LINK_IDLE:
        if REQUEST_WHILE_WAITING & front = FRONT_WAIT_ACK | !REQUEST_WHILE_WAITING & start then
          next_request := true;
          next_link := LINK_REQUEST;
        endif;
      case LINK_REQUEST:
        if ack_sync[1] then
          next_request := false;
          next_link := LINK_RELEASE;
        endif;
      case LINK_RELEASE:
        if !ack_sync[1] then
          next_link := LINK_IDLE;
        endif;
      endswitch;
    endif;

    -- host half
    if reset | (!HOST_HALF_OFF_CORE_RESET & link_reset) then
      next_front := FRONT_IDLE;
      next_ack := false;
    else
      switch front
      case FRONT_IDLE:
        if start then
          next_front := FRONT_WAIT_ACK;
        endif;
      case FRONT_WAIT_ACK:
        if link_ack then
          next_ack := true;
          next_front := FRONT_ACK;
        endif;
      case FRONT_ACK:
        if !reg_req then
          next_ack := false;
          next_front := FRONT_IDLE;
        endif;
      endswitch;
    endif;

    if link_reset then
      ack_sync[0] := false;
      ack_sync[1] := false;
      busy_sync[0] := true;
      busy_sync[1] := true;
    else
      shift(ack_sync, core_ack);
      shift(busy_sync, core_busy);
    endif;
    shift(ready_sync, memory_ready);
  else
    start := front = FRONT_IDLE & reg_req & holdoff = 0 & !busy_sync[1];
    if reset then
      next_front := FRONT_IDLE;
      next_request := false;
      next_ack := false;
    else
      switch front
      case FRONT_IDLE:
        if start then
          next_front := FRONT_LOAD;
        endif;
      case FRONT_LOAD:
        next_request := true;
        next_front := FRONT_WAIT_ACK;
      case FRONT_WAIT_ACK:
        if ack_sync[1] then
          next_ack := true;
          next_front := FRONT_ACK;
        endif;
      case FRONT_ACK:
        if !reg_req then
          next_ack := false;
          next_request := false;
          next_front := FRONT_WAIT_RELEASE;
        endif;
      case FRONT_WAIT_RELEASE:
        if !ack_sync[1] then
          next_front := FRONT_IDLE;
        endif;
      endswitch;
    endif;

    if reset then
      ack_sync[0] := false;
      ack_sync[1] := false;
      busy_sync[0] := true;
      busy_sync[1] := true;
    else
      shift(ack_sync, core_ack);
      shift(busy_sync, core_busy);
    endif;
  endif;

  -- four phases and data seen by the host
  if front = FRONT_IDLE & next_front != FRONT_IDLE then
    if reset | quiet < HOLD_OFF then
      error "a command is taken during a register reset or its hold-off";
    endif;
    if core != CORE_IDLE | core_ack | request_sync[0] | request_sync[1] | request_level then
      error "a command is taken before the core has finished an earlier access";
    endif;
  endif;
  -- A host that has pulled reg_rst_n may drop reg_req at once, and reg_ack may
  -- still rise in the two cycles before the reset reaches the front end.
  if !reg_ack & next_ack then
    if !reg_req & host != HOST_CUT then
      error "reg_ack rises without a pending reg_req";
    endif;
    if host = HOST_REQUEST & !(sample.valid & sample.id = host_id) then
      error "an access completes with another command's data";
    endif;
  endif;
  if reg_ack & !next_ack & reg_req & !reset then
    error "reg_ack falls before reg_req";
  endif;

  if HELD_COMMAND & start
     | !HELD_COMMAND & host != HOST_IDLE & !(held.valid & held.id = host_id & held.write = host_write) then
    held_was_write := held.write;
    held.valid := true;
    held.id := host_id;
    held.write := host_write;
    held_changed := true;
  endif;
  front := next_front;
  link := next_link;
  request_level := next_request;
  reg_ack := next_ack;

  if reset then
    holdoff := HOLD_OFF;
    quiet := 0;
  else
    if holdoff > 0 then
      holdoff := holdoff - 1;
    endif;
    if quiet < HOLD_OFF then
      quiet := quiet + 1;
    endif;
  endif;

  if !memory_ready & clear_reg_steps < 3 then
    clear_reg_steps := clear_reg_steps + 1;
  endif;
  if !reg_rst_n & reg_rst_n_low < RESET_STEPS then
    reg_rst_n_low := reg_rst_n_low + 1;
  endif;
  shift(reg_reset_sync, reg_rst_n);
  rdata_changed := false;
end;

-- core clock

procedure core_clock(clear_ends: boolean);
var
  reset: boolean;
  ready: boolean;
begin
  reset := !core_reset_sync[1];
  ready := memory_ready;

  if core = CORE_IDLE & request_sync[1] & memory_ready then
    if held_changed then
      forget(command);
      command.write := held.write | held_was_write;
    else
      command := held;
    endif;
  endif;
  if (RDATA_WITH_ACK & core = CORE_ACCESS | !RDATA_WITH_ACK & core = CORE_ACK)
     & !same(core_rdata, command) then
    core_rdata := command;
    rdata_changed := true;
  endif;

  if reset then
    core := CORE_IDLE;
    core_ack := false;
    core_busy := false;
    request_sync[0] := false;
    request_sync[1] := false;
    memory_ready := false;
    -- writes before a core reset are lost with the registers
    for i: id_t do
      performed[i] := false;
    endfor;
  else
    core_busy := core != CORE_IDLE | request_sync[1];
    switch core
    case CORE_IDLE:
      if request_sync[1] & memory_ready then
        core := CORE_ACCESS;
      endif;
    case CORE_ACCESS:
      if command.write then
        if !command.valid then
          error "a write is performed with another command's data";
        endif;
        if performed[command.id] then
          error "a write is performed twice";
        endif;
        performed[command.id] := true;
      endif;
      core_ack := true;
      core := CORE_ACK;
    case CORE_ACK:
      if !request_sync[1] | !ACK_UNTIL_RELEASE then
        core_ack := false;
        core_busy := false;
        core := CORE_IDLE;
      endif;
    endswitch;
    shift(request_sync, request_level);

    if !memory_ready & clear_reg_steps = 3 & clear_core_steps < 2 then
      clear_core_steps := clear_core_steps + 1;
    endif;
    if !ready & clear_ends & clear_core_steps = 2 then
      memory_ready := true;
      clear_reg_steps := 0;
      clear_core_steps := 0;
    endif;
  endif;

  if !rst_n & rst_n_low < RESET_STEPS then
    rst_n_low := rst_n_low + 1;
  endif;
  shift(core_reset_sync, rst_n);
  held_changed := false;
  held_was_write := false;
end;

rule "register clock"
  true
==>
begin
  register_clock();
  tidy();
end;

-- The memory clear takes 128 core cycles, longer than three register cycles
-- at every core period the part runs at, so it ends only after three
-- register edges and then two core edges.
ruleset clear_ends: boolean do
  rule "core clock"
    true
  ==>
  begin
    core_clock(clear_ends);
    tidy();
  end;
endruleset;

-- resets

rule "register reset falls"
  reg_rst_n & !resets_stopped
==>
begin
  reg_rst_n := false;
  reg_rst_n_low := 0;
  if host = HOST_REQUEST then
    host := HOST_CUT;
  endif;
end;

-- a request still raised when the reset rises is a new access
ruleset i: id_t do
  rule "register reset rises"
    !reg_rst_n & reg_rst_n_low = RESET_STEPS
    & (host = HOST_CUT & reg_req -> !stored(i))
  ==>
  begin
    reg_rst_n := true;
    reg_rst_n_low := 0;
    if host = HOST_CUT then
      if reg_req then
        host := HOST_REQUEST;
        host_id := i;
      else
        host := HOST_RELEASE;
      endif;
    endif;
    tidy();
  end;
endruleset;

rule "core reset falls"
  rst_n & !resets_stopped
==>
begin
  rst_n := false;
  rst_n_low := 0;
end;

rule "core reset rises"
  !rst_n & rst_n_low = RESET_STEPS
==>
begin
  rst_n := true;
  rst_n_low := 0;
end;

-- from here on, no reset falls again
rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

-- host

ruleset i: id_t; write: boolean do
  rule "host raises reg_req"
    host = HOST_IDLE & !reg_ack & !stored(i)
  ==>
  begin
    reg_req := true;
    host_id := i;
    host_write := write;
    if reg_rst_n then
      host := HOST_REQUEST;
    else
      host := HOST_CUT;
    endif;
  end;
endruleset;

rule "host takes reg_ack"
  host = HOST_REQUEST & reg_ack
==>
begin
  reg_req := false;
  host := HOST_RELEASE;
end;

rule "host sees reg_ack fall"
  host = HOST_RELEASE & !reg_ack
==>
begin
  host := HOST_IDLE;
  tidy();
end;

rule "host drops a cut request"
  host = HOST_CUT & reg_req
==>
begin
  reg_req := false;
end;

-- power-on, both resets low

startstate
begin
  reg_rst_n := false;
  reg_rst_n_low := 0;
  rst_n := false;
  rst_n_low := 0;

  host := HOST_IDLE;
  reg_req := false;
  undefine host_id;
  undefine host_write;

  for s: 0..1 do
    reg_reset_sync[s] := false;
    ready_sync[s] := false;
    ack_sync[s] := false;
    busy_sync[s] := true;
    core_reset_sync[s] := false;
    request_sync[s] := false;
  endfor;
  front := FRONT_IDLE;
  link := LINK_IDLE;
  holdoff := HOLD_OFF;
  request_level := false;
  reg_ack := false;
  forget(held);

  memory_ready := false;
  core := CORE_IDLE;
  core_ack := false;
  core_busy := false;
  forget(command);
  forget(core_rdata);

  held_changed := false;
  held_was_write := false;
  rdata_changed := false;
  quiet := 0;
  clear_reg_steps := 0;
  clear_core_steps := 0;
  for i: id_t do
    performed[i] := false;
  endfor;
  resets_stopped := false;
end;

liveness "once resets stop, every access ends its four phases"
  resets_stopped & host = HOST_IDLE;

-- the cases the fix is for are reached

cover "the core performs a write the host has abandoned"
  core = CORE_ACK & command.valid & command.write
  & host != HOST_IDLE & host_id != command.id;

cover "a request waits after its hold-off for a cut handshake"
  front = FRONT_IDLE & reg_req & quiet = HOLD_OFF & link != LINK_IDLE;

cover "a core reset drops the request of a waiting access"
  front = FRONT_WAIT_ACK & link = LINK_IDLE & !ready_sync[1];
