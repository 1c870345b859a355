-- WINDOW, MODULUS, SCAN_WIDTH, PATIENCE, GAPS, LIST_ENTRIES, SWEEP_ROWS and
-- SWEEP_PATIENCE stand for 256, 65536, 128, 64, 24, 8, 128 and 16. Every
-- buffer lies in the last row that the sweep visits, and the rows before it
-- hold free entries.
const
  QUEUES: 1;
  BUFFERS: 2;
  WINDOW: 4;
  MODULUS: 8;
  BANKS: 2;
  SCAN_WIDTH: 2;
  INPUT_DEPTH: 2;
  PATIENCE: 1;
  GAPS: 4;
  LIST_ENTRIES: 1;
  SWEEP_ROWS: 1;
  SWEEP_PATIENCE: 1;
  FAULTY_ISSUES: true;
  SECOND_ISSUES: false;
  EVENT_BACKPRESSURE: true;

  -- A scan held in the cycle in which a round ends is parked after that
  -- round's release, and with the list then empty no round ends again, so
  -- its queue is never requested. True releases it with that round.
  RELEASE_HELD_SCAN: true;

  -- rules under test, each set false by one fault run
  WAIT_SAME_BUFFER: true;
  TAIL_FURTHEST: true;
  OPEN_WITH_TAIL: true;
  ISSUE_ALONE: true;
  ISSUE_BLOCK: true;
  MERGE_AT_READ_EDGE: true;
  DROP_COPY_ON_ISSUE: true;
  REQUEST_STAYS_AT_START: true;
  HEAD_AT_TAIL: true;
  SCAN_AFTER_WRITEBACK: true;
  SCAN_AGAIN_AT_WIDTH: true;
  FLAG_BEHIND_TAIL: true;
  LIST_AT_COMPLETION: true;
  SKIP_WRITTEN: true;
  LOW_AT_ROUND_END: true;
  HOLD_AT_SPAN: true;
  MARK_HELD_COPIES: true;

type
  queue_t: scalarset(QUEUES);
  buffer_t: scalarset(BUFFERS);
  slot_t: 0..MODULUS-1;
  index_t: 0..WINDOW-1;
  bank_t: 0..BANKS-1;
  count_t: 0..SCAN_WIDTH;
  span_t: 1..WINDOW;
  position_t: 0..2*WINDOW-1;
  gaps_t: array[0..GAPS-1] of boolean;
  list_index_t: 0..LIST_ENTRIES-1;
  drain_t: 0..3;

  opcode_t: enum { ISSUE, COMPLETE };

  -- The slot of a completion, faulty, second and passed are ghost fields.
  -- second marks a descriptor of a slot that has two buffers, and passed one
  -- whose slot the head has passed. A completion takes index from its map
  -- entry, listed and passed_lap from the passed list at E4, and duplicate
  -- from its bank read, or stale from a marked entry. An issue takes head and
  -- tail from its queue-state read, and its gaps are the row as it stands at
  -- E5, since issues go alone. unmarked is set on a record whose
  -- copy of the entry missed a mark.
  record_t: record
    opcode: opcode_t;
    queue: queue_t;
    buffer: buffer_t;
    slot: slot_t;
    faulty: boolean;
    second: boolean;
    passed: boolean;
    unmarked: boolean;
    index: index_t;
    duplicate: boolean;
    stale: boolean;
    listed: boolean;
    passed_lap: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  stage_t: record
    count: 0..2;
    entry: array[0..1] of record_t;
  end;

  input_t: record
    count: 0..INPUT_DEPTH;
    entry: array[0..INPUT_DEPTH-1] of record_t;
  end;

  -- valid is the live bit; a stale entry keeps its queue and index
  map_entry_t: record
    valid: boolean;
    stale: boolean;
    queue: queue_t;
    index: index_t;
  end;

  window_t: array[index_t] of boolean;
  windows_t: array[queue_t] of window_t;
  banks_t: array[bank_t] of boolean;

  row_t: record
    bits: window_t;
    head: slot_t;
    tail: slot_t;
  end;

  -- The view of one queue's bank rows and queue-state row, with the rows held
  -- so far, is the memory as it stood before the last edge. landed and
  -- landed_issue are the writes of that edge to the queue's rows, and former
  -- is a ghost copy of the rows before it, kept once every row is held.
  gather_t: record
    resident: boolean;
    queue: queue_t;
    held: banks_t;
    held_state: boolean;
    bits: window_t;
    head: slot_t;
    tail: slot_t;
    landed: window_t;
    landed_issue: boolean;
    former: row_t;
    waited: 0..PATIENCE;
  end;

  candidate_t: record
    valid: boolean;
    queue: queue_t;
  end;

  scan_t: record
    valid: boolean;
    queue: queue_t;
    head: slot_t;
    count: count_t;
  end;

  open_t: record
    valid: boolean;
    queue: queue_t;
    base: index_t;
    span: span_t;
  end;

  -- a LOST descriptor's completion never comes
  descriptor_state_t: enum { FREE, ALLOCATED, ISSUED, LOST };

  descriptor_t: record
    state: descriptor_state_t;
    queue: queue_t;
    slot: slot_t;
    faulty: boolean;
    second: boolean;
    passed: boolean;
  end;

  list_entry_t: record
    valid: boolean;
    queue: queue_t;
    low: position_t;
    mark: position_t;
    high: position_t;
  end;

  sweep_t: record
    running: boolean;
    drain: drain_t;
    row: 0..SWEEP_ROWS-1;
    map_pending: array[buffer_t] of boolean;
    have_map: array[buffer_t] of boolean;
    entry: array[buffer_t] of map_entry_t;
    dirty: array[buffer_t] of boolean;
    have_laps: array[buffer_t] of boolean;
    laps: array[buffer_t] of boolean;
    marked: array[buffer_t] of boolean;
    waited: 0..SWEEP_PATIENCE;
  end;

var
  -- source
  source: array[buffer_t] of descriptor_t;
  next_slot: array[queue_t] of slot_t;
  faulty_open: array[queue_t] of boolean;
  stopped: boolean;

  -- tables, each buffer in a map macro of its own
  map: array[buffer_t] of map_entry_t;
  bitmap: windows_t;
  head: array[queue_t] of slot_t;
  tail: array[queue_t] of slot_t;
  gaps: array[queue_t] of gaps_t;
  lap: array[buffer_t] of boolean;

  -- reordered queues, passed list and map sweep
  reordered: array[queue_t] of boolean;
  parked: array[queue_t] of boolean;
  crowded: boolean;
  list: array[list_index_t] of list_entry_t;
  sweep: sweep_t;

  -- scheduler and scanner
  pending: array[queue_t] of boolean;
  candidate: candidate_t;
  gather: gather_t;
  e8: scan_t;
  e9: scan_t;
  late_open: open_t;

  -- records
  input: input_t;
  e3: stage_t;
  e4: stage_t;
  e5: stage_t;

  -- ghost state
  issued: array[queue_t] of array[slot_t] of boolean;
  completed: array[queue_t] of array[slot_t] of boolean;

function distance(origin: slot_t; target: slot_t): slot_t;
begin
  return (target + MODULUS - origin) % MODULUS;
end;

function advance(origin: slot_t; steps: 0..MODULUS): slot_t;
begin
  return (origin + steps) % MODULUS;
end;

function bank_of(i: index_t): bank_t;
begin
  return i % BANKS;
end;

function position(s: slot_t): position_t;
begin
  return s % (2 * WINDOW);
end;

function lap_of(s: slot_t): boolean;
begin
  return (s / WINDOW) % 2 = 1;
end;

-- an index of the list range [low, high), taken modulo the window
function in_range(i: index_t; low: position_t; high: position_t): boolean;
begin
  return (i + WINDOW - low % WINDOW) % WINDOW < (high + 2 * WINDOW - low) % (2 * WINDOW);
end;

-- lap of the passed slot at an index of [low, high)
function passed_lap(i: index_t; low: position_t): boolean;
begin
  return (low >= WINDOW) != (i < low % WINDOW);
end;

function covers(o: open_t; i: index_t): boolean;
begin
  return (i + WINDOW - o.base) % WINDOW < o.span;
end;

procedure push(var s: stage_t; r: record_t);
begin
  s.entry[s.count] := r;
  s.count := s.count + 1;
end;

procedure clear_stage(var s: stage_t);
begin
  s.count := 0;
  undefine s.entry;
end;

procedure pop_input();
begin
  for k: 0..INPUT_DEPTH-1 do
    if k + 1 < input.count then
      input.entry[k] := input.entry[k + 1];
    endif;
  endfor;
  input.count := input.count - 1;
  undefine input.entry[input.count];
end;

function has_buffer(s: stage_t; b: buffer_t): boolean;
begin
  for k: 0..1 do
    if k < s.count then
      if s.entry[k].buffer = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function gathered(): boolean;
begin
  if !gather.resident | !gather.held_state then
    return false;
  endif;
  for k: bank_t do
    if !gather.held[k] then
      return false;
    endif;
  endfor;
  return true;
end;

function starting(ready: boolean): boolean;
begin
  return candidate.valid & (!gather.resident | (ready & gathered()));
end;

-- queues that the scheduler may not pick: the candidate, the queue gathered
-- and the queues whose head is still to be written
function excluded(q: queue_t): boolean;
begin
  if candidate.valid then
    if candidate.queue = q then
      return true;
    endif;
  endif;
  if gather.resident then
    if gather.queue = q then
      return true;
    endif;
  endif;
  if SCAN_AFTER_WRITEBACK then
    if e8.valid then
      if e8.queue = q then
        return true;
      endif;
    endif;
    if e9.valid then
      if e9.queue = q then
        return true;
      endif;
    endif;
  endif;
  return false;
end;

function any_available(): boolean;
begin
  for q: queue_t do
    if pending[q] & !excluded(q) then
      return true;
    endif;
  endfor;
  return false;
end;

-- a completion at E5 that sets its bit, with the lap bits as they stand
function accepting(r: record_t): boolean;
begin
  if r.opcode != COMPLETE | r.stale then
    return false;
  endif;
  if r.listed then
    if lap[r.buffer] = r.passed_lap then
      return false;
    endif;
  endif;
  return !r.duplicate;
end;

-- the first completion at E5 that sets its bit and may become the candidate at once
function bypass_lane(): 0..2;
begin
  for k: 0..1 do
    if k < e5.count then
      if e5.entry[k].opcode = COMPLETE then
        if accepting(e5.entry[k]) & !excluded(e5.entry[k].queue) then
          return k;
        endif;
      endif;
    endif;
  endfor;
  return 2;
end;

-- a low ready matters only to a gather that could launch
function ready_allowed(ready: boolean): boolean;
begin
  return ready | (EVENT_BACKPRESSURE & !stopped & gathered());
end;

-- the scheduler refills its candidate from the pending queues
function choosing(ready: boolean): boolean;
begin
  return (!candidate.valid | starting(ready)) & any_available();
end;

procedure inject(b: buffer_t);
var
  r: record_t;
begin
  undefine r;
  r.opcode := (source[b].state = ALLOCATED) ? ISSUE : COMPLETE;
  r.queue := source[b].queue;
  r.buffer := b;
  r.slot := source[b].slot;
  r.faulty := source[b].faulty;
  r.second := source[b].second;
  r.passed := source[b].passed;
  r.unmarked := false;
  input.entry[input.count] := r;
  input.count := input.count + 1;
  if source[b].state = ALLOCATED then
    source[b].state := ISSUED;
  else
    undefine source[b];
    source[b].state := FREE;
  endif;
end;

function quiet(): boolean;
begin
  if !stopped | input.count > 0 | e3.count > 0 | e4.count > 0 | e5.count > 0 then
    return false;
  endif;
  if e8.valid | e9.valid | gather.resident | candidate.valid | late_open.valid then
    return false;
  endif;
  if sweep.running | sweep.drain != 0 | crowded then
    return false;
  endif;
  for b: buffer_t do
    if source[b].state = ALLOCATED | source[b].state = ISSUED then
      return false;
    endif;
  endfor;
  for q: queue_t do
    if pending[q] | faulty_open[q] then
      return false;
    endif;
  endfor;
  for k: list_index_t do
    if list[k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- descriptors and records of slot s of queue q, in the source and in flight,
-- leaving out an issue outside the window, whose slot is s one window on
procedure tag_stage(var t: stage_t; q: queue_t; s: slot_t; passing: boolean);
begin
  for k: 0..1 do
    if k < t.count then
      if t.entry[k].queue = q & t.entry[k].slot = s & !t.entry[k].faulty then
        if passing then
          t.entry[k].passed := true;
        else
          t.entry[k].second := true;
        endif;
      endif;
    endif;
  endfor;
end;

-- The source drops an issue not yet sent once its slot is passed, so that no
-- issue is held back until the slot numbers wrap.
procedure tag(q: queue_t; s: slot_t; passing: boolean);
begin
  for b: buffer_t do
    if source[b].state != FREE then
      if source[b].queue = q & source[b].slot = s & !source[b].faulty then
        if passing & source[b].state = ALLOCATED then
          undefine source[b];
          source[b].state := FREE;
        elsif passing then
          source[b].passed := true;
        else
          source[b].second := true;
        endif;
      endif;
    endif;
  endfor;
  for k: 0..INPUT_DEPTH-1 do
    if k < input.count then
      if input.entry[k].queue = q & input.entry[k].slot = s & !input.entry[k].faulty then
        if passing then
          input.entry[k].passed := true;
        else
          input.entry[k].second := true;
        endif;
      endif;
    endif;
  endfor;
  tag_stage(e3, q, s, passing);
  tag_stage(e4, q, s, passing);
  tag_stage(e5, q, s, passing);
end;

-- a completion that the slice must accept: its slot issued, neither passed nor completed
function owed(r: record_t): boolean;
begin
  return !r.passed & issued[r.queue][r.slot] & !completed[r.queue][r.slot];
end;

function listed_slots(): boolean;
begin
  for k: list_index_t do
    if list[k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- source

ruleset q: queue_t; b: buffer_t do

  rule "allocate"
    !stopped & source[b].state = FREE & !faulty_open[q]
    & distance(head[q], next_slot[q]) < WINDOW
  ==>
  begin
    source[b].state := ALLOCATED;
    source[b].queue := q;
    source[b].slot := next_slot[q];
    source[b].faulty := false;
    source[b].second := false;
    source[b].passed := false;
    next_slot[q] := advance(next_slot[q], 1);
  end;

  -- no other slot of the queue is allocated until this issue has been
  -- checked, so that its slot stays outside the window
  rule "allocate outside the window"
    FAULTY_ISSUES & !stopped & source[b].state = FREE & !faulty_open[q]
    & distance(head[q], next_slot[q]) < WINDOW
  ==>
  begin
    source[b].state := ALLOCATED;
    source[b].queue := q;
    source[b].slot := advance(next_slot[q], WINDOW);
    source[b].faulty := true;
    source[b].second := false;
    source[b].passed := false;
    faulty_open[q] := true;
  end;

  -- a second buffer on a slot that one buffer holds, at most two to a slot
  ruleset s: slot_t do
    rule "allocate a slot again"
      SECOND_ISSUES & !stopped & source[b].state = FREE
      & distance(head[q], s) < distance(head[q], next_slot[q])
      & exists c: buffer_t do
          (source[c].state = ALLOCATED | source[c].state = ISSUED)
          & source[c].queue = q & source[c].slot = s & !source[c].second
        end
      & forall c: buffer_t do
          source[c].state != FREE -> !(source[c].queue = q & source[c].slot = s & source[c].second)
        end
    ==>
    begin
      tag(q, s, false);
      source[b].state := ALLOCATED;
      source[b].queue := q;
      source[b].slot := s;
      source[b].faulty := false;
      source[b].second := true;
      source[b].passed := false;
    end;
  endruleset;

  -- the buffer of a slot that its twin has completed may never complete
  rule "lose a completion"
    source[b].state = ISSUED & source[b].second & source[b].queue = q
    & (source[b].passed | completed[q][source[b].slot])
  ==>
  begin
    source[b].state := LOST;
  end;

endruleset;

-- a state from which the slice cannot drain once allocation stops is a deadlock
rule "stop allocating"
  !stopped
==>
begin
  stopped := true;
end;

rule "resume allocating"
  quiet()
==>
begin
  stopped := false;
end;

procedure open_positions(o: open_t; var bank_write: banks_t; var open_now: windows_t);
var
  touched: banks_t;
begin
  for k: bank_t do
    touched[k] := false;
  endfor;
  for i: index_t do
    if covers(o, i) then
      touched[bank_of(i)] := true;
      bitmap[o.queue][i] := false;
      open_now[o.queue][i] := true;
    endif;
  endfor;
  for k: bank_t do
    if touched[k] then
      if bank_write[k] then
        error "bank write port used twice";
      endif;
      bank_write[k] := true;
    endif;
  endfor;
end;

-- One core cycle, ending at its edge. Every write lands at that edge, and a
-- read at that edge returns the row as it was before it, so the writes of the
-- same edge reach a reader only through the forwards that the design has.
-- ready is the slice's registered copy of rcl_ready.
procedure cycle(ready: boolean);
var
  old_map: array[buffer_t] of map_entry_t;
  old_bitmap: windows_t;
  old_head: array[queue_t] of slot_t;
  old_tail: array[queue_t] of slot_t;
  old_e5: stage_t;
  set_now: windows_t;
  open_now: windows_t;
  tail_now: array[queue_t] of boolean;
  arriving: array[queue_t] of boolean;
  map_write: array[buffer_t] of boolean;
  bank_read: banks_t;
  bank_write: banks_t;
  state_read: boolean;
  state_write: boolean;
  complete: boolean;
  launch: boolean;
  start: boolean;
  record_block: boolean;
  issue_block: boolean;
  next_candidate: candidate_t;
  lane: 0..2;
  r: record_t;
  entry: map_entry_t;
  o: open_t;
  q: queue_t;
  s: slot_t;
  room: slot_t;
  count: count_t;
  valid: array[0..1] of boolean;
  needs_bank: array[0..1] of boolean;
  needs_state: array[0..1] of boolean;
  waits: array[0..1] of boolean;
  bank: array[0..1] of bank_t;
  go: array[0..1] of boolean;
  clash: boolean;
  rest: stage_t;
  gathering: boolean;
  row: queue_t;
  shared: banks_t;
  shared_state: boolean;
  read_now: banks_t;
  old_held: banks_t;
  old_held_state: boolean;
  held_any: boolean;
  old_gaps: array[queue_t] of gaps_t;
  old_lap: array[buffer_t] of boolean;
  stall: boolean;
  round_start: boolean;
  round_end: boolean;
  scan_queue: queue_t;
  scan_add: boolean;
  scan_hold: boolean;
  scan_match: boolean;
  scan_entry: list_index_t;
  scan_from: position_t;
  scan_to: position_t;
  free_exists: boolean;
  free_entry: list_index_t;
  span: 0..4*WINDOW;
  further: boolean;
  filled: boolean;
  behind: slot_t;
  move: slot_t;
  protect: boolean;
  taken: array[buffer_t] of boolean;
  map_read: array[buffer_t] of boolean;
  lap_busy: array[buffer_t] of boolean;
  listed_entry: array[buffer_t] of boolean;
  lap_read: array[buffer_t] of boolean;
  marks: array[buffer_t] of boolean;
  want_write: array[buffer_t] of boolean;
  mark_write: array[buffer_t] of boolean;
  listed_any: boolean;
  sweep_ready: boolean;
  laps_held: boolean;
  want_laps: boolean;
  unit_done: boolean;
  waiting: boolean;
  new_high: position_t;
  new_gaps: gaps_t;
begin
  -- decisions on the registers at the start of the cycle
  complete := gathered();
  launch := complete & ready;
  start := starting(ready);
  stall := sweep.waited = SWEEP_PATIENCE;
  record_block := (gather.resident & !complete & gather.waited = PATIENCE) | stall;
  round_start := !sweep.running & sweep.drain = 0 & listed_slots();
  round_end := sweep.drain = 1;
  issue_block := false;
  if ISSUE_BLOCK & e8.valid then
    issue_block := e8.count > 0;
  endif;

  -- a candidate taken from the waiting queues gets its queue from the rule's pick
  undefine next_candidate;
  next_candidate.valid := false;
  if !candidate.valid | start then
    lane := bypass_lane();
    if any_available() then
      next_candidate.valid := true;
    elsif lane < 2 then
      next_candidate.valid := true;
      next_candidate.queue := e5.entry[lane].queue;
    endif;
  else
    next_candidate := candidate;
  endif;

  old_map := map;
  old_bitmap := bitmap;
  old_head := head;
  old_tail := tail;
  old_e5 := e5;
  old_gaps := gaps;
  old_lap := lap;
  undefine old_held;
  undefine old_held_state;
  if gather.resident then
    old_held := gather.held;
    old_held_state := gather.held_state;
  endif;
  for p: queue_t do
    tail_now[p] := false;
    arriving[p] := false;
    for i: index_t do
      set_now[p][i] := false;
      open_now[p][i] := false;
    endfor;
  endfor;
  for b: buffer_t do
    map_write[b] := false;
    taken[b] := false;
  endfor;
  scan_add := false;
  scan_hold := false;
  scan_match := false;
  undefine scan_queue;
  undefine scan_entry;
  undefine scan_from;
  undefine scan_to;
  free_exists := false;
  undefine free_entry;
  for k: list_index_t do
    if !list[k].valid & !free_exists then
      free_exists := true;
      free_entry := k;
    endif;
  endfor;
  for k: bank_t do
    bank_read[k] := false;
    bank_write[k] := false;
  endfor;
  state_read := false;
  state_write := false;

  -- e9: head write at the E10 edge, unless the passed slots cannot be listed
  -- yet. A reordered queue, or one still listed, lists the slots that its
  -- head passes.
  if e9.valid then
    q := e9.queue;
    if e9.count > 0 then
      scan_queue := q;
      scan_from := position(e9.head);
      scan_to := position(advance(e9.head, e9.count));
      for k: list_index_t do
        if list[k].valid then
          if list[k].queue = q then
            scan_match := true;
            scan_entry := k;
          endif;
        endif;
      endfor;
      if reordered[q] | scan_match then
        if scan_match then
          span := (scan_from + 2 * WINDOW - list[scan_entry].low) % (2 * WINDOW)
                + (scan_to + 2 * WINDOW - scan_from) % (2 * WINDOW);
          scan_hold := (HOLD_AT_SPAN & span > WINDOW) | crowded;
        else
          scan_hold := !free_exists;
        endif;
        scan_add := !scan_hold;
      endif;
    endif;
    if e9.count > 0 & !scan_hold then
      if e9.head != head[q] then
        error "reclaim events of a queue do not chain";
      endif;
      for i: 0..SCAN_WIDTH-1 do
        if i < e9.count then
          s := advance(e9.head, i);
          if distance(head[q], s) >= distance(head[q], tail[q]) then
            error "head passes the posted tail";
          endif;
          if !issued[q][s] | !completed[q][s] then
            error "head passes a slot whose completion was not accepted";
          endif;
          issued[q][s] := false;
          completed[q][s] := false;
          tag(q, s, true);
        endif;
      endfor;
      state_write := true;
      head[q] := advance(e9.head, e9.count);
    endif;
    if SCAN_AGAIN_AT_WIDTH & e9.count = SCAN_WIDTH & !scan_hold then
      arriving[q] := true;
    endif;
  endif;

  -- open left over from the last cycle's tail write
  if late_open.valid then
    open_positions(late_open, bank_write, open_now);
    undefine late_open;
    late_open.valid := false;
  endif;

  -- e5: E6 writes, a bit set and scan request, or the window check with map
  -- entry, tail and open
  for k: 0..1 do
    if k < e5.count then
      r := e5.entry[k];
      q := r.queue;
      if r.opcode = COMPLETE then
        if map_write[r.buffer] then
          error "map write port used twice";
        endif;
        map_write[r.buffer] := true;
        undefine map[r.buffer];
        map[r.buffer].valid := false;
        map[r.buffer].stale := false;
        undefine lap[r.buffer];
        if r.stale then
          if owed(r) then
            error "completion finds its entry marked stale";
          endif;
        else
          protect := false;
          if r.listed then
            protect := old_lap[r.buffer] = r.passed_lap;
          endif;
          if r.duplicate | protect then
            if owed(r) then
              error "completion of its own slot is taken as a duplicate";
            endif;
          else
            if r.passed then
              error "completion of a passed slot is taken as the slot one window on";
            endif;
            if !issued[q][r.slot] then
              error "completion of a slot whose issue was not accepted";
            endif;
            if completed[q][r.slot] then
              error "completion counted twice";
            endif;
            if bank_write[bank_of(r.index)] then
              error "bank write port used twice";
            endif;
            bank_write[bank_of(r.index)] := true;
            bitmap[q][r.index] := true;
            set_now[q][r.index] := true;
            completed[q][r.slot] := true;
            arriving[q] := true;
          endif;
        endif;
      elsif distance(r.head, r.slot) < WINDOW then
        if r.faulty then
          error "issue outside the window is accepted";
        endif;
        if r.passed then
          error "issue of a passed slot is accepted";
        endif;
        if issued[q][r.slot] & !r.second then
          error "slot issued twice";
        endif;
        if map_write[r.buffer] then
          error "map write port used twice";
        endif;
        map_write[r.buffer] := true;
        map[r.buffer].valid := true;
        map[r.buffer].stale := false;
        map[r.buffer].queue := q;
        map[r.buffer].index := r.slot % WINDOW;
        lap[r.buffer] := lap_of(r.slot);
        issued[q][r.slot] := true;

        -- gaps and reordered flag
        further := distance(r.head, r.tail) < distance(r.head, advance(r.slot, 1));
        behind := distance(advance(r.slot, 1), r.tail);
        filled := false;
        if !further & behind < GAPS then
          filled := old_gaps[q][behind];
        endif;
        if further then
          move := distance(r.tail, advance(r.slot, 1));
          for i: 0..GAPS-1 do
            new_gaps[i] := i != 0 & i < move;
            if i >= move then
              new_gaps[i] := old_gaps[q][i - move];
            endif;
          endfor;
          gaps[q] := new_gaps;
        elsif filled then
          gaps[q][behind] := false;
        endif;
        if FLAG_BEHIND_TAIL & !further & !filled then
          reordered[q] := true;
        elsif r.head = r.tail then
          reordered[q] := false;
        endif;

        if !TAIL_FURTHEST | further then
          if state_write then
            error "queue-state write port used twice";
          endif;
          state_write := true;
          tail[q] := advance(r.slot, 1);
          tail_now[q] := true;
          o.valid := true;
          o.queue := q;
          o.base := r.tail % WINDOW;
          o.span := ((advance(r.slot, 1) % WINDOW + WINDOW - o.base - 1) % WINDOW) + 1;
          if OPEN_WITH_TAIL then
            open_positions(o, bank_write, open_now);
          else
            late_open := o;
          endif;
        endif;
      elsif !r.faulty & !r.passed then
        error "issue inside the window is dropped";
      endif;
      if r.opcode = ISSUE & r.faulty then
        faulty_open[q] := false;
      endif;
    endif;
  endfor;
  clear_stage(e5);

  -- e8 to e9, and launch into e8, whose view must equal the rows as they
  -- stood before the last edge
  e9 := e8;
  undefine e8;
  e8.valid := false;
  if launch then
    q := gather.queue;
    for i: index_t do
      if gather.bits[i] != gather.former.bits[i] then
        error "scan view differs from the bank rows at launch";
      endif;
    endfor;
    if gather.head != gather.former.head | gather.tail != gather.former.tail then
      error "scan view differs from the queue-state row at launch";
    endif;
    room := distance(gather.head, gather.tail);
    count := 0;
    for i: 0..SCAN_WIDTH-1 do
      if count = i & gather.bits[advance(gather.head, i) % WINDOW] & (!HEAD_AT_TAIL | i < room) then
        count := i + 1;
      endif;
    endfor;
    e8.valid := true;
    e8.queue := q;
    e8.head := gather.head;
    e8.count := count;
  endif;

  -- E5 grant in order, the younger replaying on a port clash. The forwards of
  -- map writes at E3 and E4 make a record's entry the map as it stands, except
  -- for the write of a record of its buffer at E5, for which it waits a cycle.
  for k: 0..1 do
    valid[k] := k < e4.count;
    needs_bank[k] := false;
    needs_state[k] := false;
    waits[k] := false;
    bank[k] := 0;
    if valid[k] then
      r := e4.entry[k];
      entry := old_map[r.buffer];
      if r.unmarked & entry.stale then
        entry.valid := true;
        entry.stale := false;
      endif;
      waits[k] := WAIT_SAME_BUFFER & has_buffer(old_e5, r.buffer);
      if r.opcode = COMPLETE then
        if entry.valid then
          needs_bank[k] := entry.queue = r.queue;
          bank[k] := bank_of(entry.index);
        endif;
      else
        needs_state[k] := !entry.valid & !entry.stale;
      endif;
    endif;
  endfor;
  gathering := start | (gather.resident & !launch);
  if start then
    row := candidate.queue;
  elsif gathering then
    row := gather.queue;
  endif;
  for k: bank_t do
    shared[k] := false;
  endfor;
  shared_state := false;

  clash := (needs_bank[0] & needs_bank[1] & bank[0] = bank[1]) | (needs_state[0] & needs_state[1])
         | (ISSUE_ALONE & ((needs_state[0] & needs_bank[1]) | (needs_bank[0] & needs_state[1])));
  go[0] := valid[0] & !record_block & !waits[0] & !(needs_state[0] & issue_block);
  go[1] := valid[1] & !record_block & !waits[1] & !(needs_state[1] & issue_block) & go[0] & !clash;

  clear_stage(rest);
  for k: 0..1 do
    if valid[k] & !go[k] then
      push(rest, e4.entry[k]);
    elsif go[k] then
      r := e4.entry[k];
      q := r.queue;
      entry := old_map[r.buffer];
      if r.unmarked & entry.stale then
        entry.valid := true;
        entry.stale := false;
      endif;
      if r.opcode = COMPLETE then
        if entry.stale then
          -- a marked entry of its queue is freed as a duplicate
          if entry.queue = q then
            r.stale := true;
            push(e5, r);
          elsif owed(r) then
            error "completion finds an entry of another queue";
          endif;
        elsif !entry.valid then
          if !r.faulty & !r.second & !r.passed then
            error "completion finds no valid entry for its buffer";
          endif;
        elsif entry.queue != q then
          error "completion finds an entry of another queue";
        elsif entry.index != r.slot % WINDOW then
          error "completion finds an entry of another descriptor";
        else
          if bank_read[bank[k]] then
            error "bank read port used twice";
          endif;
          bank_read[bank[k]] := true;
          if gathering then
            shared[bank[k]] := q = row;
          endif;
          r.index := entry.index;
          -- the set or open landing at the read edge forwarded
          r.duplicate := (old_bitmap[q][r.index] & !open_now[q][r.index]) | set_now[q][r.index];
          r.stale := false;
          r.listed := false;
          undefine r.passed_lap;
          for j: list_index_t do
            if LIST_AT_COMPLETION & list[j].valid then
              if list[j].queue = q & in_range(r.index, list[j].low, list[j].high) then
                r.listed := true;
                r.passed_lap := passed_lap(r.index, list[j].low);
              endif;
            endif;
          endfor;
          push(e5, r);
        endif;
      else
        if entry.valid | entry.stale then
          error "issue of a buffer whose entry another descriptor holds";
        endif;
        if state_read then
          error "queue-state read port used twice";
        endif;
        state_read := true;
        if gathering then
          shared_state := q = row;
        endif;
        -- head forwarded from the scan event at E10, which head already holds
        r.head := head[q];
        r.tail := old_tail[q];
        if tail_now[q] then
          r.tail := tail[q];
        endif;
        push(e5, r);
      endif;
    endif;
  endfor;
  e4 := rest;

  -- gather: a held row takes the sets of the last edge, and an issue that
  -- landed there drops every row. A row missing at the start of the cycle is
  -- read on this edge when no record reads its macro, or when a record reads
  -- that same row.
  if start then
    q := candidate.queue;
    undefine gather;
    gather.resident := true;
    gather.queue := q;
    gather.waited := 0;
    gather.held_state := false;
    for k: bank_t do
      gather.held[k] := false;
    endfor;
  elsif launch then
    undefine gather;
    gather.resident := false;
  elsif gather.resident then
    q := gather.queue;
    if DROP_COPY_ON_ISSUE & gather.landed_issue then
      for k: bank_t do
        gather.held[k] := false;
      endfor;
      gather.held_state := false;
      undefine gather.bits;
      undefine gather.head;
      undefine gather.tail;
    else
      for i: index_t do
        if gather.held[bank_of(i)] then
          gather.bits[i] := gather.bits[i] | gather.landed[i];
        endif;
      endfor;
    endif;
    if !complete & gather.waited < PATIENCE then
      gather.waited := gather.waited + 1;
    endif;
  endif;
  if gathering then
    q := gather.queue;
    for k: bank_t do
      read_now[k] := false;
      if !gather.held[k] & (start | !old_held[k]) then
        if !bank_read[k] then
          bank_read[k] := true;
          read_now[k] := true;
        else
          read_now[k] := shared[k];
        endif;
      endif;
      if read_now[k] then
        gather.held[k] := true;
        for i: index_t do
          if bank_of(i) = k then
            gather.bits[i] := old_bitmap[q][i];
          endif;
        endfor;
      endif;
    endfor;
    if !gather.held_state & (start | !old_held_state) then
      if !state_read | shared_state then
        state_read := true;
        gather.held_state := true;
        gather.head := old_head[q];
        gather.tail := old_tail[q];
      endif;
    endif;
    held_any := gather.held_state;
    for i: index_t do
      gather.landed[i] := set_now[q][i] & gather.held[bank_of(i)] & (MERGE_AT_READ_EDGE | !read_now[bank_of(i)]);
      held_any := held_any | gather.held[bank_of(i)];
    endfor;
    gather.landed_issue := tail_now[q] & held_any;
    undefine gather.former;
    if gathered() then
      gather.former.bits := old_bitmap[q];
      gather.former.head := old_head[q];
      gather.former.tail := old_tail[q];
    endif;
  endif;

  -- scheduler. A request that arrives in the start cycle stays, because its
  -- set lands on the start's read edge.
  if start & REQUEST_STAYS_AT_START then
    pending[candidate.queue] := false;
  endif;
  for p: queue_t do
    if round_end & (parked[p] | (RELEASE_HELD_SCAN & scan_hold & scan_queue = p)) then
      arriving[p] := true;
    endif;
    if arriving[p] then
      pending[p] := true;
    endif;
  endfor;
  if start & !REQUEST_STAYS_AT_START then
    pending[candidate.queue] := false;
  endif;
  candidate := next_candidate;

  -- e3 to e4 once every record at e4 has gone, and E3 map reads from the
  -- input queue, two only when they name different map macros
  if e4.count = 0 then
    e4 := e3;
    clear_stage(e3);
  endif;
  if e3.count = 0 & input.count > 0 & !stall then
    push(e3, input.entry[0]);
    pop_input();
    taken[e3.entry[0].buffer] := true;
    if input.count > 0 then
      if input.entry[0].buffer != e3.entry[0].buffer then
        push(e3, input.entry[0]);
        pop_input();
        taken[e3.entry[1].buffer] := true;
      endif;
    endif;
  endif;

  -- sweep of the map rows, each macro read on a cycle when no record takes it
  -- at E3 and each lap bit when no record of its buffer is at E5
  sweep_ready := true;
  laps_held := true;
  for b: buffer_t do
    sweep_ready := sweep_ready & sweep.have_map[b];
    laps_held := laps_held & sweep.have_laps[b];
    lap_busy[b] := has_buffer(old_e5, b);
  endfor;
  listed_any := false;
  for b: buffer_t do
    listed_entry[b] := false;
    marks[b] := false;
    if sweep.have_map[b] & sweep.row = SWEEP_ROWS - 1 then
      if sweep.entry[b].valid & (!SKIP_WRITTEN | !sweep.dirty[b]) then
        for k: list_index_t do
          if list[k].valid then
            if list[k].queue = sweep.entry[b].queue
               & in_range(sweep.entry[b].index, list[k].low, list[k].high) then
              listed_entry[b] := true;
              -- a freed entry's lap bit is left undefined, and only a
              -- written entry reaches here, as if it matched
              if sweep.have_laps[b] then
                if isundefined(sweep.laps[b]) then
                  marks[b] := true;
                else
                  marks[b] := sweep.laps[b] = passed_lap(sweep.entry[b].index, list[k].low);
                endif;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
    listed_any := listed_any | listed_entry[b];
  endfor;
  want_laps := sweep_ready & listed_any & !laps_held;
  unit_done := sweep_ready & !listed_any;
  if sweep_ready & listed_any & laps_held then
    unit_done := true;
  endif;
  waiting := false;
  for b: buffer_t do
    map_read[b] := sweep.running & !sweep.have_map[b] & !sweep.map_pending[b] & !taken[b];
    lap_read[b] := want_laps & !sweep.have_laps[b] & !lap_busy[b];
    want_write[b] := sweep_ready & laps_held & !sweep.marked[b] & marks[b];
    mark_write[b] := want_write[b] & !map_write[b];
    if want_write[b] & !mark_write[b] then
      unit_done := false;
    endif;
    if (sweep.running & !sweep.have_map[b] & !sweep.map_pending[b] & !map_read[b])
       | (want_laps & !sweep.have_laps[b] & !lap_read[b]) then
      waiting := true;
    endif;
  endfor;
  if exists b: buffer_t do want_write[b] end & !exists b: buffer_t do mark_write[b] end then
    waiting := true;
  endif;

  -- marks land with the writes of this edge, also on the copies held at E3
  -- and E4
  for b: buffer_t do
    if mark_write[b] then
      if !map[b].valid & !map[b].stale then
        map[b].queue := sweep.entry[b].queue;
        map[b].index := sweep.entry[b].index;
      endif;
      map[b].valid := false;
      map[b].stale := true;
    endif;
  endfor;
  for k: 0..1 do
    if k < e3.count then
      if map_write[e3.entry[k].buffer] then
        e3.entry[k].unmarked := false;
      endif;
      if mark_write[e3.entry[k].buffer] & !MARK_HELD_COPIES then
        e3.entry[k].unmarked := true;
      endif;
    endif;
    if k < e4.count then
      if map_write[e4.entry[k].buffer] then
        e4.entry[k].unmarked := false;
      endif;
      if mark_write[e4.entry[k].buffer] & !MARK_HELD_COPIES then
        e4.entry[k].unmarked := true;
      endif;
    endif;
  endfor;

  -- sweep registers
  if round_start then
    sweep.running := true;
  endif;
  if sweep.drain != 0 then
    sweep.drain := sweep.drain - 1;
  endif;
  for b: buffer_t do
    sweep.have_map[b] := sweep.have_map[b] | sweep.map_pending[b];
    sweep.map_pending[b] := map_read[b];
    if map_read[b] & sweep.row = SWEEP_ROWS - 1 then
      sweep.entry[b] := old_map[b];
      sweep.dirty[b] := map_write[b];
    elsif (sweep.have_map[b] | sweep.map_pending[b]) & sweep.row = SWEEP_ROWS - 1 then
      sweep.dirty[b] := sweep.dirty[b] | map_write[b];
    endif;
    if lap_read[b] then
      sweep.have_laps[b] := true;
      if !isundefined(old_lap[b]) then
        sweep.laps[b] := old_lap[b];
      endif;
    endif;
    sweep.marked[b] := sweep.marked[b] | mark_write[b];
  endfor;
  if unit_done then
    for b: buffer_t do
      sweep.have_map[b] := false;
      sweep.have_laps[b] := false;
      sweep.marked[b] := false;
      sweep.dirty[b] := false;
    endfor;
    undefine sweep.entry;
    undefine sweep.laps;
    if sweep.row = SWEEP_ROWS - 1 then
      sweep.running := false;
      sweep.drain := 3;
      sweep.row := 0;
    else
      sweep.row := sweep.row + 1;
    endif;
  endif;
  if !waiting then
    sweep.waited := 0;
  elsif sweep.waited < SWEEP_PATIENCE then
    sweep.waited := sweep.waited + 1;
  endif;

  -- passed list: a round sweeps up to its start's high, so low takes that
  -- mark when the round ends
  for k: list_index_t do
    if scan_add & !scan_match & k = free_entry then
      list[k].valid := true;
      list[k].queue := scan_queue;
      list[k].low := scan_from;
      list[k].mark := scan_from;
      list[k].high := scan_to;
    elsif list[k].valid then
      new_high := list[k].high;
      if scan_add & scan_match & k = scan_entry then
        new_high := scan_to;
      endif;
      if round_end & list[k].mark = new_high then
        undefine list[k];
        list[k].valid := false;
      else
        if round_start then
          list[k].mark := list[k].high;
          if !LOW_AT_ROUND_END then
            list[k].low := list[k].high;
          endif;
        endif;
        if round_end then
          list[k].low := list[k].mark;
        endif;
        list[k].high := new_high;
      endif;
    endif;
  endfor;

  -- held queues wait for the end of a round
  if round_end then
    for p: queue_t do
      parked[p] := false;
    endfor;
  endif;
  if free_exists then
    crowded := false;
  endif;
  if scan_hold then
    parked[scan_queue] := true;
    if !scan_match then
      crowded := true;
    endif;
  endif;
end;

-- ready stays high once allocation stops, so that a drained slice stutters
ruleset ready: boolean do

  rule "cycle"
    ready_allowed(ready) & !choosing(ready)
  ==>
  begin
    cycle(ready);
  end;

endruleset;

-- the scheduler's round robin is left open, so pick is any queue that it may choose
ruleset ready: boolean; pick: queue_t do

  rule "cycle with a pick"
    ready_allowed(ready) & choosing(ready) & pending[pick] & !excluded(pick)
  ==>
  begin
    cycle(ready);
    candidate.queue := pick;
  end;

endruleset;

-- the source sends the record of buffer b, the issue of an allocated
-- descriptor or the completion of an issued one
ruleset ready: boolean; b: buffer_t do

  rule "cycle with a record sent"
    ready_allowed(ready) & !choosing(ready) & source[b].state != FREE
  ==>
  begin
    cycle(ready);
    if input.count < INPUT_DEPTH & source[b].state != FREE then
      inject(b);
    endif;
  end;

endruleset;

ruleset ready: boolean; pick: queue_t; b: buffer_t do

  rule "cycle with a pick and a record sent"
    ready_allowed(ready) & choosing(ready) & pending[pick] & !excluded(pick) & source[b].state != FREE
  ==>
  begin
    cycle(ready);
    candidate.queue := pick;
    if input.count < INPUT_DEPTH & source[b].state != FREE then
      inject(b);
    endif;
  end;

endruleset;

-- the memory clear sets every bitmap bit
startstate
begin
  for b: buffer_t do
    undefine source[b];
    source[b].state := FREE;
    undefine map[b];
    map[b].valid := false;
    map[b].stale := false;
    undefine lap[b];
  endfor;
  for q: queue_t do
    reordered[q] := false;
    parked[q] := false;
    for i: 0..GAPS-1 do
      gaps[q][i] := false;
    endfor;
    next_slot[q] := 0;
    faulty_open[q] := false;
    head[q] := 0;
    tail[q] := 0;
    pending[q] := false;
    for i: index_t do
      bitmap[q][i] := true;
    endfor;
    for s: slot_t do
      issued[q][s] := false;
      completed[q][s] := false;
    endfor;
  endfor;
  stopped := false;
  crowded := false;
  for k: list_index_t do
    undefine list[k];
    list[k].valid := false;
  endfor;
  undefine sweep;
  sweep.running := false;
  sweep.drain := 0;
  sweep.row := 0;
  sweep.waited := 0;
  for b: buffer_t do
    sweep.map_pending[b] := false;
    sweep.have_map[b] := false;
    sweep.have_laps[b] := false;
    sweep.marked[b] := false;
    sweep.dirty[b] := false;
  endfor;
  undefine candidate;
  candidate.valid := false;
  undefine gather;
  gather.resident := false;
  undefine e8;
  e8.valid := false;
  undefine e9;
  e9.valid := false;
  undefine late_open;
  late_open.valid := false;
  input.count := 0;
  undefine input.entry;
  clear_stage(e3);
  clear_stage(e4);
  clear_stage(e5);
end;

-- properties

invariant "tail covers every accepted issue"
  forall q: queue_t do
    distance(head[q], tail[q]) <= WINDOW
    & forall s: slot_t do
        issued[q][s] -> distance(head[q], s) < distance(head[q], tail[q])
      end
  end;

invariant "bitmap holds exactly the completed slots before the tail"
  forall q: queue_t do
    forall s: slot_t do
      (distance(head[q], s) < distance(head[q], tail[q]) -> bitmap[q][s % WINDOW] = completed[q][s])
      & (completed[q][s] -> issued[q][s])
    end
  end;

-- the position of a passed slot then stands for a slot not yet issued
invariant "a completion of a passed slot finds its bit set"
  forall q: queue_t do
    forall s: slot_t do
      distance(s, head[q]) > 0 & distance(s, head[q]) <= WINDOW
      & distance(head[q], advance(s, WINDOW)) >= distance(head[q], tail[q])
      -> bitmap[q][s % WINDOW]
    end
  end;

invariant "a drained slice has returned every slot"
  quiet()
  -> forall q: queue_t do
       head[q] = next_slot[q]
       & tail[q] = next_slot[q]
       & forall s: slot_t do !completed[q][s] end
     end;
