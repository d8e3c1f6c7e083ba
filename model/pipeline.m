-- =============================================================================
-- pipeline.m - cycle model of one snoop agent and its L2
-- =============================================================================

#ifdef WITHOUT_OWN_RETRY
const OWN_RETRY: false;
#else
const OWN_RETRY: true;
#endif

#ifdef WITHOUT_OWN_EXEMPT
const OWN_EXEMPT: false;
#else
const OWN_EXEMPT: true;
#endif

const UPDATE_ORDER: true;

#ifdef WITHOUT_SNOOP_COMPARE
const SNOOP_COMPARE: false;
#else
const SNOOP_COMPARE: true;
#endif

#ifdef WITHOUT_RESERVATION
const RESERVATION: false;
#else
const RESERVATION: true;
#endif

#ifdef WITHOUT_LINE_RESERVATION
const LINE_RESERVATION: false;
#else
const LINE_RESERVATION: true;
#endif

#ifdef WITHOUT_RESERVED_RETRY
const RESERVED_RETRY: false;
#else
const RESERVED_RETRY: true;
#endif

#ifdef WITHOUT_REFRESH_RETRY
const REFRESH_RETRY: false;
#else
const REFRESH_RETRY: true;
#endif

#ifdef WITHOUT_REFRESH_WAIT
const REFRESH_WAIT: false;
#else
const REFRESH_WAIT: true;
#endif

#ifdef WITHOUT_REFRESH_WRITTEN
const REFRESH_WRITTEN: false;
#else
const REFRESH_WRITTEN: true;
#endif

#ifdef WITHOUT_PLACE_HELD
const PLACE_HELD: false;
#else
const PLACE_HELD: true;
#endif

#ifdef WITHOUT_REFRESH_PLACE
const REFRESH_PLACE: false;
#else
const REFRESH_PLACE: true;
#endif

#ifdef WITHOUT_REFRESH_KEPT
const REFRESH_KEPT: false;
#else
const REFRESH_KEPT: true;
#endif

#ifdef WITHOUT_CAPACITY
#define EXTRA_PLACES 0
#else
#define EXTRA_PLACES STALL_LIMIT
#endif

#ifndef SNOOP_LIMIT
#define SNOOP_LIMIT 4
#endif

-- -----------------------------------------------------------------------------
-- Sizes, scaled from D = 32 and 16-cycle limits
-- -----------------------------------------------------------------------------

#define STALL_LIMIT 2

const
  DEPTH:   2;
  STALL:   STALL_LIMIT;
  PLACES:  DEPTH + EXTRA_PLACES;
  QUEUE:   1;
  PENDING: 4;
  WAIT:    1;
  EARLY:   5;
  LATE:    6;
  SNOOPS:  SNOOP_LIMIT;
  ERRORS:  1;

  OTHER_SET:  2;
  OTHER_BANK: 3;

  -- A command reserved in S3 is pushed at most LATE - 3 cycles later, so a
  -- refresh that waits from S3 starts within that many cycles with a place free
  REFRESH_BOUND: LATE - 3;

  -- Refused cycles before an update reserves its line
  LINE_WAIT: STALL_LIMIT;

  -- The last entry that can name a reserved line is allocated in S1 in the
  -- last unreserved cycle, and ready is computed without it LATE cycles later
  UPDATE_BOUND: LINE_WAIT + LATE - 1;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  way_t:     0 .. 1;
  line_t:    0 .. 3;
  bank_t:    0 .. 1;
  entry_t:   0 .. DEPTH - 1;
  entries_t: 0 .. DEPTH;
  places_t:  0 .. PLACES;
  holders_t: 0 .. DEPTH + PLACES + PENDING;
  age_t:     0 .. LATE;
  wait_t:    0 .. WAIT + 3;
  pending_t: 0 .. PENDING;
  slot_t:    0 .. PENDING - 1;

  state_t:        enum { I, S, SL, T, M };
  kind_t:         enum { READ, RFO, UPGRADE, CASTOUT };
  resp_t:         enum { NULL, SHARED, CLAIM_SL, CLAIM_T, CLAIM_M, RETRY };
  input_t:        enum { NONE, OWN, TRACKED, UNTRACKED };
  command_kind_t: enum { SUPPLY, STATE_COMMAND, REFRESH_COMMAND };
  update_kind_t:  enum { ALLOCATE, EVICT, STATE_UPDATE, REFRESH_UPDATE };

  -- One snoop between the port and S3, with what S1 and S2 found
  snoop_t: record
    valid:    boolean;
    line:     line_t;
    kind:     kind_t;
    own:      boolean;
    hit:      boolean;
    entry:    entries_t;
    collide:  boolean;
    bank_out: boolean;
    found:    state_t;
    damaged:  boolean;
  end;

  inflight_t: record
    live:    boolean;
    line:    line_t;
    kind:    kind_t;
    own:     boolean;
    found:   state_t;
    write:   boolean;
    command: boolean;
    good:    boolean;
    ahead:   places_t;
    age:     age_t;
  end;

  -- Update-queue entries and combined-response writes, in arrival order
  -- exposed marks a write whose place was freed before it reached the macro
  write_t: record
    update:  boolean;
    kind:    update_kind_t;
    line:    line_t;
    state:   state_t;
    read:    boolean;
    exposed: boolean;
  end;

  command_t: record
    kind:  command_kind_t;
    line:  line_t;
    state: state_t;
  end;

  update_t: record
    kind:  update_kind_t;
    line:  way_t;
    state: state_t;
    own:   boolean;
  end;

  request_t: record
    active: boolean;
    kind:   kind_t;
    line:   way_t;
    sent:   boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- pipeline, index 1 is the snoop in S1 this cycle
  stage:          array [1 .. 3] of snoop_t;

  inflight:       array [entry_t] of inflight_t;
  writes:         array [slot_t] of write_t;
  write_count:    pending_t;
  commands:       array [0 .. PLACES - 1] of command_t;
  command_count:  places_t;
  reserved:       places_t;
  reserved_for:   array [bank_t] of 0 .. 2;
  bank_wait:      array [bank_t] of wait_t;
  update_ready:   boolean;

  -- Cycles in a row the oldest update was presented and refused
  update_refused: 0 .. LINE_WAIT;

  -- Refused cycles of the oldest update in which neither the L2 nor the
  -- update queue held it back, and those of them held by snoops alone
  update_held:    0 .. UPDATE_BOUND + 1;
  update_snooped: 0 .. LINE_WAIT + 1;

  directory:      array [way_t] of state_t;
  damaged:        boolean;
  refreshing:     boolean;
  refreshed:      array [way_t] of boolean;
  refresh_waiting: boolean;

  -- Cycles with a free place since a snoop lost a refresh start
  refresh_owed:   0 .. REFRESH_BOUND + 1;

  -- L2
  cache:          array [way_t] of state_t;
  evicting:       array [way_t] of boolean;
  waiting_update: array [way_t] of boolean;
  request:        request_t;
  updates:        array [0 .. 3] of update_t;
  update_count:   0 .. 4;
  stalled:        0 .. STALL + 1;

  snoops_left:    0 .. SNOOPS;
  errors_left:    0 .. ERRORS;
  resting:        boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function bank(line: line_t): bank_t;
begin
  if line = OTHER_BANK then
    return 1;
  endif;
  return 0;
end;

function tracked(line: line_t): boolean;
begin
  return line < OTHER_SET;
end;

function claim(state: state_t): resp_t;
begin
  switch state
    case SL: return CLAIM_SL;
    case T:  return CLAIM_T;
    case M:  return CLAIM_M;
    else     return SHARED;
  endswitch;
end;

function response(kind: kind_t; found: state_t): resp_t;
begin
  if found = I then
    return NULL;
  elsif kind = READ | kind = RFO then
    return claim(found);
  else
    return SHARED;
  endif;
end;

function changes(kind: kind_t; found: state_t): boolean;
begin
  switch kind
    case READ:         return found = SL | found = M;
    case RFO, UPGRADE: return found != I;
    else               return false;
  endswitch;
end;

function commands_needed(kind: kind_t; found: state_t): boolean;
begin
  switch kind
    case READ:         return found = SL | found = T | found = M;
    case RFO, UPGRADE: return found != I;
    else               return false;
  endswitch;
end;

function next_state(kind: kind_t; found: state_t): state_t;
begin
  switch kind
    case READ:
      switch found
        case SL: return S;
        case M:  return T;
        else     return found;
      endswitch;
    case RFO, UPGRADE:
      return I;
    else
      return found;
  endswitch;
end;

function supplies(state: state_t; next: state_t): boolean;
begin
  switch state
    case SL: return next = S | next = I;
    case T:  return next = T | next = I;
    case M:  return next = T | next = I;
    else     return false;
  endswitch;
end;

-- L2 state of a line once the queued commands are applied
function settled(way: way_t): state_t;
var state: state_t;
begin
  state := cache[way];
  for place: 0 .. PLACES - 1 do
    if place < command_count then
      if commands[place].kind != REFRESH_COMMAND & commands[place].line = way then
        state := commands[place].state;
      endif;
    endif;
  endfor;
  return state;
end;

function line_commanded(line: line_t): boolean;
begin
  return exists place: 0 .. PLACES - 1 do
    place < command_count
    & commands[place].kind != REFRESH_COMMAND
    & commands[place].line = line
  endexists;
end;

function line_live(line: line_t): boolean;
begin
  return exists entry: entry_t do
    inflight[entry].live & inflight[entry].line = line
  endexists;
end;

function line_written(line: line_t): boolean;
begin
  return exists slot: slot_t do
    slot < write_count & writes[slot].line = line
  endexists;
end;

function queue_count(): pending_t;
var count: pending_t;
begin
  count := 0;
  for slot: slot_t do
    if slot < write_count then
      if writes[slot].update then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Combined-response writes whose command has been accepted. A write always
-- comes with a command, and no snoop to the line can take a place while the
-- write waits, so a queued command for the line belongs to that write.
function lone_writes(): pending_t;
var count: pending_t;
begin
  count := 0;
  for slot: slot_t do
    if slot < write_count then
      if !writes[slot].update & !line_commanded(writes[slot].line) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Places in use: reserved in S3, holding a command, or holding a write
function places_used(): holders_t;
begin
  return reserved + command_count + lone_writes();
end;

-- Places that the reservation counts as taken
function places_taken(): holders_t;
begin
  if PLACE_HELD then
    return places_used();
  endif;
  return reserved + command_count;
end;

function exposed_write(): pending_t;
begin
  for slot: slot_t do
    if slot < write_count then
      if writes[slot].exposed then
        return slot;
      endif;
    endif;
  endfor;
  return PENDING;
end;

-- A combined-response write to the refreshing set is held back
function eligible(slot: slot_t): boolean;
begin
  return !(REFRESH_WAIT & refreshing & !writes[slot].update
           & tracked(writes[slot].line));
end;

-- Oldest eligible write of a bank, PENDING when none
function head(which: bank_t): pending_t;
begin
  for slot: slot_t do
    if slot < write_count then
      if bank(writes[slot].line) = which & eligible(slot) then
        return slot;
      endif;
    endif;
  endfor;
  return PENDING;
end;

function in_progress(which: bank_t): pending_t;
begin
  for slot: slot_t do
    if slot < write_count then
      if bank(writes[slot].line) = which & writes[slot].read then
        return slot;
      endif;
    endif;
  endfor;
  return PENDING;
end;

function update_frees(update: update_t): boolean;
begin
  return exists entry: entry_t do
    inflight[entry].live & inflight[entry].own & inflight[entry].good
    & inflight[entry].line = update.line
    & update.kind != REFRESH_UPDATE
  endexists;
end;

function own_ahead(line: line_t): boolean;
begin
  return exists entry: entry_t do
    inflight[entry].live & inflight[entry].own & inflight[entry].good
    & inflight[entry].line = line & inflight[entry].ahead > 0
  endexists;
end;

procedure push_command(kind: command_kind_t; line: line_t; state: state_t);
begin
  assert command_count < PLACES "command queue overflow";
  commands[command_count].kind := kind;
  commands[command_count].line := line;
  commands[command_count].state := state;
  command_count := command_count + 1;
end;

procedure push_write(update: boolean; kind: update_kind_t; line: line_t;
                     state: state_t);
begin
  assert write_count < PENDING "write list overflow";
  writes[write_count].update := update;
  writes[write_count].kind := kind;
  writes[write_count].line := line;
  writes[write_count].state := state;
  writes[write_count].read := false;
  writes[write_count].exposed := false;
  write_count := write_count + 1;
end;

procedure remove_write(slot: slot_t);
begin
  for next: slot_t do
    if next >= slot & next + 1 < write_count then
      writes[next] := writes[next + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

procedure push_update(kind: update_kind_t; line: way_t; state: state_t;
                      own: boolean);
begin
  assert update_count < 4 "L2 update overflow";
  updates[update_count].kind := kind;
  updates[update_count].line := line;
  updates[update_count].state := state;
  updates[update_count].own := own;
  update_count := update_count + 1;
end;

procedure free_inflight(entry: entry_t);
begin
  undefine inflight[entry];
  inflight[entry].live := false;
end;

procedure clear_stage(index: 1 .. 3);
begin
  undefine stage[index];
  stage[index].valid := false;
end;

procedure start_refresh();
begin
  refreshing := true;
  refreshed[0] := false;
  refreshed[1] := false;
  refresh_owed := 0;
  push_command(REFRESH_COMMAND, 0, I);
end;

-- -----------------------------------------------------------------------------
-- Directory write into the macro
-- -----------------------------------------------------------------------------

procedure apply_write(slot: slot_t);
begin
  alias w: writes[slot] do
    if tracked(w.line) then
      if w.update then
        if w.kind = EVICT then
          directory[w.line] := I;
        else
          directory[w.line] := w.state;
        endif;
        if w.line = 0 then
          damaged := false;
        endif;
        if REFRESH_WRITTEN & w.kind = REFRESH_UPDATE & refreshing then
          refreshed[w.line] := true;
        endif;
      elsif directory[w.line] != I & !(w.line = 0 & damaged) then
        directory[w.line] := w.state;
      endif;
    endif;
  endalias;
  remove_write(slot);
end;

-- -----------------------------------------------------------------------------
-- S3: retry merge, reservations, entry update
-- -----------------------------------------------------------------------------

procedure stage_three(queued: places_t; taken: holders_t; pushed: boolean);
var retry: boolean;
    write: boolean;
    command: boolean;
    slot: pending_t;
begin
  alias s: stage[3] do
    if !s.valid then
      return;
    endif;

    retry := s.collide | s.entry = DEPTH | s.bank_out;
    write := false;
    command := false;

    -- Directory errors and refresh
    if !s.bank_out & tracked(s.line) then
      if s.damaged then
        retry := true;
        if !refreshing & !refresh_waiting then
          if !pushed & (taken < PLACES | !REFRESH_PLACE) then
            start_refresh();
          else
            refresh_waiting := REFRESH_KEPT;
            if refresh_owed = 0 then
              refresh_owed := 1;
            endif;
          endif;
        endif;
      elsif REFRESH_RETRY & refreshing then
        retry := true;
      endif;
    endif;

    if !retry then
      if s.own then
        if OWN_RETRY & queued > 0 then
          retry := true;
        elsif (s.kind = UPGRADE | s.kind = CASTOUT) & s.found = I then
          retry := true;
        endif;
      else
        write := changes(s.kind, s.found);
        command := commands_needed(s.kind, s.found);
        if command & refresh_waiting then
          retry := true;
        elsif command & taken >= PLACES then
          assert stalled > STALL | refreshing
                 "place missing although the L2 stalled no longer than allowed";
          retry := true;
        endif;
        if !retry & tracked(s.line) then
          assert s.found = settled(s.line) "directory disagrees with the L2";
        endif;
      endif;
    endif;

    if retry then
      if s.entry < DEPTH then
        free_inflight(s.entry);
      endif;
      if s.own then
        undefine request;
        request.active := false;
      endif;
    else
      alias e: inflight[s.entry] do
        e.found := s.found;
        e.write := write;
        e.command := command;
        if command then
          reserved := reserved + 1;
          -- A place freed early may be the one taken, and its write is lost.
          slot := exposed_write();
          if slot < PENDING then
            remove_write(slot);
          endif;
        endif;
      endalias;
    endif;
    clear_stage(3);
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Combined response
-- -----------------------------------------------------------------------------

procedure combined(entry: entry_t; good: boolean);
var state: state_t;
begin
  alias e: inflight[entry] do
    if e.command then
      reserved := reserved - 1;
    endif;

    if !good then
      if e.own then
        undefine request;
        request.active := false;
      endif;
      free_inflight(entry);
      return;
    endif;

    if e.own then
      e.good := true;
      e.write := false;
      e.command := false;
      e.ahead := command_count;
      switch e.kind
        case READ, RFO:
          if e.kind = READ then
            cache[e.line] := SL;
          else
            cache[e.line] := M;
          endif;
          waiting_update[e.line] := true;
          push_update(ALLOCATE, e.line, cache[e.line], true);
        case UPGRADE:
          assert cache[e.line] != I "upgrade of a line the L2 no longer holds";
          cache[e.line] := M;
          waiting_update[e.line] := true;
          push_update(STATE_UPDATE, e.line, M, true);
        case CASTOUT:
          assert cache[e.line] = T | cache[e.line] = M "castout of a line not owned";
          evicting[e.line] := true;
          waiting_update[e.line] := true;
          push_update(EVICT, e.line, I, true);
      endswitch;
      undefine request;
      request.active := false;
      return;
    endif;

    state := next_state(e.kind, e.found);
    if e.command then
      if response(e.kind, e.found) = CLAIM_SL
         | response(e.kind, e.found) = CLAIM_T
         | response(e.kind, e.found) = CLAIM_M then
        push_command(SUPPLY, e.line, state);
      else
        push_command(STATE_COMMAND, e.line, state);
      endif;
    endif;
    if e.write then
      push_write(false, STATE_UPDATE, e.line, state);
    endif;
    free_inflight(entry);
  endalias;
end;

-- -----------------------------------------------------------------------------
-- L2 command accept
-- -----------------------------------------------------------------------------

procedure accept_command();
var command: command_t;
begin
  command := commands[0];
  for place: 0 .. PLACES - 1 do
    if place + 1 < command_count then
      commands[place] := commands[place + 1];
    endif;
  endfor;
  command_count := command_count - 1;
  undefine commands[command_count];
  for entry: entry_t do
    if inflight[entry].live & inflight[entry].good & inflight[entry].ahead > 0 then
      inflight[entry].ahead := inflight[entry].ahead - 1;
    endif;
  endfor;

  -- Freed with its command accepted, a place can be taken again while its
  -- write still waits for the bank.
  if !PLACE_HELD & command.kind != REFRESH_COMMAND then
    for slot: slot_t do
      if slot < write_count then
        if !writes[slot].update & writes[slot].line = command.line then
          writes[slot].exposed := true;
        endif;
      endif;
    endfor;
  endif;

  if !tracked(command.line) & command.kind != REFRESH_COMMAND then
    return;
  endif;
  switch command.kind
    case SUPPLY:
      assert supplies(cache[command.line], command.state)
             "SUPPLY that does not fit the state of the line";
      cache[command.line] := command.state;
    case STATE_COMMAND:
      assert cache[command.line] != I "STATE command to a line the L2 does not hold";
      cache[command.line] := I;
    case REFRESH_COMMAND:
      for way: way_t do
        if evicting[way] then
          push_update(REFRESH_UPDATE, way, I, false);
        else
          push_update(REFRESH_UPDATE, way, cache[way], false);
        endif;
      endfor;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Update port
-- -----------------------------------------------------------------------------

-- Line reservation of a long refused update
function line_reserved(): boolean;
begin
  return LINE_RESERVATION & update_refused = LINE_WAIT;
end;

-- Snoops in S1 and on the port, dropped while the update reserves its line
function snoop_holds(port: snoop_t): boolean;
begin
  alias u: updates[0] do
    return SNOOP_COMPARE & !line_reserved()
         & (  (stage[1].valid & stage[1].line = u.line)
            | (port.valid & port.line = u.line));
  endalias;
end;

function entry_holds(): boolean;
begin
  alias u: updates[0] do
    return exists entry: entry_t do
      inflight[entry].live & inflight[entry].line = u.line
      & !(OWN_EXEMPT & inflight[entry].own & inflight[entry].good)
    endexists;
  endalias;
end;

-- Held back by L2 commands, own or queued ahead
function command_holds(): boolean;
begin
  alias u: updates[0] do
    return line_commanded(u.line)
         | (UPDATE_ORDER & update_frees(u) & own_ahead(u.line));
  endalias;
end;

procedure accept_update();
var update: update_t;
begin
  update := updates[0];
  for slot: 0 .. 2 do
    if slot + 1 < update_count then
      updates[slot] := updates[slot + 1];
    endif;
  endfor;
  update_count := update_count - 1;
  undefine updates[update_count];

  if update_frees(update) then
    for entry: entry_t do
      if inflight[entry].live & inflight[entry].own & inflight[entry].line = update.line then
        free_inflight(entry);
      endif;
    endfor;
  endif;
  if update.own then
    waiting_update[update.line] := false;
  endif;
  if update.kind = EVICT then
    evicting[update.line] := false;
    cache[update.line] := I;
  endif;

  push_write(true, update.kind, update.line, update.state);

  if update.kind = REFRESH_UPDATE & refreshing & !REFRESH_WRITTEN then
    refreshed[update.line] := true;
    if refreshed[0] & refreshed[1] then
      refreshing := false;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine stage;
  undefine inflight;
  undefine writes;
  undefine commands;
  undefine updates;
  undefine request;
  for index: 1 .. 3 do
    stage[index].valid := false;
  endfor;
  for entry: entry_t do
    inflight[entry].live := false;
  endfor;
  write_count := 0;
  command_count := 0;
  reserved := 0;
  for which: bank_t do
    reserved_for[which] := 0;
    bank_wait[which] := 0;
  endfor;
  update_ready := false;
  update_refused := 0;
  update_held := 0;
  update_snooped := 0;
  for way: way_t do
    directory[way] := I;
    refreshed[way] := false;
    cache[way] := I;
    evicting[way] := false;
    waiting_update[way] := false;
  endfor;
  damaged := false;
  refreshing := false;
  refresh_waiting := false;
  refresh_owed := 0;
  request.active := false;
  update_count := 0;
  stalled := 0;
  snoops_left := SNOOPS;
  errors_left := ERRORS;
  resting := false;
end;

-- -----------------------------------------------------------------------------
-- L2 decisions between cycles
-- -----------------------------------------------------------------------------

ruleset way: way_t; kind: kind_t do
  rule "L2 request"
    !request.active & snoops_left > 0
    & !evicting[way] & !waiting_update[0] & !waiting_update[1]
    & (  ((kind = READ | kind = RFO) & cache[way] = I)
       | (kind = UPGRADE & (cache[way] = S | cache[way] = SL | cache[way] = T))
       | (kind = CASTOUT & (cache[way] = T | cache[way] = M)))
  ==>
  begin
    snoops_left := snoops_left - 1;
    request.active := true;
    request.kind := kind;
    request.line := way;
    request.sent := false;
  endrule;
endruleset;

ruleset way: way_t do
  rule "silent evict"
    (cache[way] = S | cache[way] = SL) & !evicting[way] & update_count = 0
    & !(request.active & request.line = way)
  ==>
  begin
    evicting[way] := true;
    push_update(EVICT, way, I, false);
  endrule;
endruleset;

rule "directory error"
  errors_left > 0 & snoops_left > 0 & !refreshing
  & !line_live(0) & !line_written(0)
  & !(stage[1].valid & stage[1].line = 0)
  & !(stage[2].valid & stage[2].line = 0)
  & !(stage[3].valid & stage[3].line = 0)
==>
begin
  errors_left := errors_left - 1;
  snoops_left := snoops_left - 1;
  damaged := true;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

ruleset input: input_t; way: way_t; kind: kind_t; hit: boolean;
        cresp: entries_t; good: boolean; ready: boolean do
  rule "cycle"
    -- port snoop
    (  (input = NONE & way = 0 & kind = READ & !hit)
     | (input = OWN & request.active & !request.sent
        & way = request.line & kind = request.kind & !hit)
     | (input = TRACKED & snoops_left > 0 & (kind = READ | kind = RFO) & !hit)
     | (input = UNTRACKED & snoops_left > 0 & kind = RFO & hit))
    -- combined response, one a cycle, within its window
    & (cresp = DEPTH
       -> !good
          & !exists entry: entry_t do
               inflight[entry].live & !inflight[entry].good
               & inflight[entry].age = LATE
             endexists)
    & (cresp < DEPTH
       -> inflight[cresp].live & !inflight[cresp].good
          & inflight[cresp].age >= EARLY
          & !exists entry: entry_t do
               entry != cresp & inflight[entry].live & !inflight[entry].good
               & inflight[entry].age = LATE
             endexists)
    -- L2 command port
    & (!ready -> command_count > 0)
  ==>
  var port: snoop_t;
      queued: places_t;
      taken: holders_t;
      presented: boolean;
      accepted: boolean;
      queue_free: boolean;
      freed: array [entry_t] of boolean;
      slot: pending_t;
      uses: boolean;
      pushed: boolean;
  begin

    -- Port
    undefine port;
    port.valid := input != NONE;
    if port.valid & input != OWN then
      snoops_left := snoops_left - 1;
    endif;
    if port.valid then
      port.kind := kind;
      port.own := input = OWN;
      port.hit := hit;
      switch input
        case OWN, TRACKED: port.line := way;
        else
          if way = 0 then
            port.line := OTHER_SET;
          else
            port.line := OTHER_BANK;
          endif;
      endswitch;
      if input = OWN then
        request.sent := true;
      endif;
    endif;
    queue_free := queue_count() < QUEUE;
    queued := command_count;
    taken := places_taken();
    pushed := false;
    if cresp < DEPTH & good then
      pushed := inflight[cresp].command;
    endif;
    if refresh_owed > 0 & refresh_owed <= REFRESH_BOUND & taken < PLACES then
      refresh_owed := refresh_owed + 1;
    endif;

    -- S1 against the tables as they stand at the start of the cycle; an
    -- entry that the combined response frees in this cycle can be taken
    for entry: entry_t do
      freed[entry] := false;
    endfor;
    if cresp < DEPTH then
      freed[cresp] := !good | !inflight[cresp].own;
    endif;
    alias s: stage[1] do
      if s.valid then
        s.collide := line_live(s.line) | line_written(s.line);
        -- The reserved update no longer waits for this snoop, so the snoop
        -- must not read the line before the update is in the queue.
        if RESERVED_RETRY & line_reserved() then
          if s.line = updates[0].line then
            s.collide := true;
          endif;
        endif;
        s.bank_out := reserved_for[bank(s.line)] > 0;
        s.entry := DEPTH;
        if !s.collide then
          for entry: entry_t do
            if s.entry = DEPTH & (!inflight[entry].live | freed[entry]) then
              s.entry := entry;
            endif;
          endfor;
        endif;
        if !s.bank_out then
          if tracked(s.line) then
            s.found := directory[s.line];
            s.damaged := damaged;
          elsif s.hit then
            s.found := S;
            s.damaged := false;
          else
            s.found := I;
            s.damaged := false;
          endif;
        endif;
      endif;
    endalias;

    -- Banks: a cycle is free when the snoop in S1 does not read the bank
    for which: bank_t do
      uses := stage[1].valid & bank(stage[1].line) = which & !stage[1].bank_out;
      if !uses then
        slot := in_progress(which);
        if slot < PENDING then
          apply_write(slot);
          bank_wait[which] := 0;
        else
          slot := head(which);
          if slot < PENDING then
            writes[slot].read := true;
          endif;
        endif;
      endif;
    endfor;

    -- L2 update port, ready registered from the last cycle
    presented := update_count > 0;
    accepted := update_ready & presented;
    if accepted then
      accept_update();
    endif;
    update_ready := !accepted & update_count > 0 & queue_free
                    & !entry_holds() & !snoop_holds(port)
                    & !command_holds();

    -- Refused cycles of the oldest update
    if !presented | accepted then
      update_refused := 0;
      update_held := 0;
      update_snooped := 0;
    else
      if update_refused < LINE_WAIT then
        update_refused := update_refused + 1;
      endif;
      if !update_ready & queue_free & !command_holds() then
        if update_held <= UPDATE_BOUND then
          update_held := update_held + 1;
        endif;
        if !entry_holds() & update_snooped <= LINE_WAIT then
          update_snooped := update_snooped + 1;
        endif;
      endif;
    endif;

    -- L2 command port
    if command_count > 0 then
      if ready then
        accept_command();
      elsif stalled <= STALL then
        stalled := stalled + 1;
      endif;
    endif;

    stage_three(queued, taken, pushed);

    -- A waiting refresh starts in a cycle without a combined-response command
    if refresh_waiting & !pushed & (taken < PLACES | !REFRESH_PLACE) then
      refresh_waiting := false;
      start_refresh();
    endif;

    if cresp < DEPTH then
      combined(cresp, good);
    endif;

    -- Allocation in S1
    if stage[1].valid & stage[1].entry < DEPTH then
      alias e: inflight[stage[1].entry] do
        e.live := true;
        e.line := stage[1].line;
        e.kind := stage[1].kind;
        e.own := stage[1].own;
        e.good := false;
        e.write := false;
        e.command := false;
        e.ahead := 0;
        e.age := 1;
      endalias;
    endif;

    -- Write waits and the bank reservation, registered one cycle ahead
    for which: bank_t do
      if reserved_for[which] > 0 then
        reserved_for[which] := reserved_for[which] - 1;
      endif;
      slot := head(which);
      if slot < PENDING then
        if bank_wait[which] < WAIT + 3 then
          bank_wait[which] := bank_wait[which] + 1;
        endif;
        if RESERVATION & reserved_for[which] = 0 & bank_wait[which] >= WAIT then
          if in_progress(which) < PENDING then
            reserved_for[which] := 1;
          else
            reserved_for[which] := 2;
          endif;
        endif;
      endif;
    endfor;

    -- Refresh ends once its updates are in the macro
    if REFRESH_WRITTEN & refreshing
       & forall way: way_t do refreshed[way] endforall then
      refreshing := false;
    endif;

    -- Entry ages
    for entry: entry_t do
      if inflight[entry].live & !inflight[entry].good & inflight[entry].age < LATE then
        inflight[entry].age := inflight[entry].age + 1;
      endif;
    endfor;

    -- Pipeline shift
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := port;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

-- The oldest write of a bank is in the macro within its reserved cycles
invariant "every write reaches its bank in time"
  forall which: bank_t do bank_wait[which] <= WAIT + 2 endforall;

-- A place is taken again only after its write and its command are both done
invariant "places in use fit the store"
  places_used() <= PLACES;

function quiescent(): boolean;
begin
  return request.active = false
       & write_count = 0 & command_count = 0 & update_count = 0
       & !refreshing & !refresh_waiting
       & forall entry: entry_t do !inflight[entry].live endforall
       & forall index: 1 .. 3 do !stage[index].valid endforall;
end;

-- Update waits, counted while the L2 and the queue let the update in
invariant "snoops hold an update back only until it reserves its line"
  update_snooped <= LINE_WAIT;

invariant "an update is accepted in time"
  update_held <= UPDATE_BOUND;

-- A start lost to a combined-response command or a full store is made later
invariant "a lost refresh start is made in time"
  refresh_owed <= REFRESH_BOUND;

invariant "directory matches the L2 when idle"
  quiescent() & !damaged
  -> forall way: way_t do directory[way] = cache[way] endforall;

-- -----------------------------------------------------------------------------
-- Deadlock
-- -----------------------------------------------------------------------------

-- With the snoop budget spent, a deadlocked agent ends in a state that every
-- rule leaves unchanged, which the checker reports. This rule keeps quiescent
-- states out of that report.
rule "rest"
  quiescent()
==>
begin
  resting := !resting;
end;
