-- =============================================================================
-- message.m - ring coherence messages of three cores on two lines
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Rules that a counterexample run switches off
-- -----------------------------------------------------------------------------

#ifdef WITHOUT_OWN_RETRY
const OWN_RETRY: false;
#else
const OWN_RETRY: true;
#endif

#ifdef WITHOUT_OWN_UPGRADE_RETRY
const OWN_UPGRADE_RETRY: false;
#else
const OWN_UPGRADE_RETRY: true;
#endif

#ifdef WITHOUT_OWN_CASTOUT_RETRY
const OWN_CASTOUT_RETRY: false;
#else
const OWN_CASTOUT_RETRY: true;
#endif

#ifdef WITHOUT_OWN_EXEMPT
const OWN_EXEMPT: false;
#else
const OWN_EXEMPT: true;
#endif

#ifdef WITHOUT_UPDATE_ORDER
const UPDATE_ORDER: false;
#else
const UPDATE_ORDER: true;
#endif

#ifdef WITHOUT_DATA_FIRST
const DATA_FIRST: false;
#else
const DATA_FIRST: true;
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

#ifdef WITHOUT_REFRESH_KEEPS_ENTRY
const REFRESH_KEEPS_ENTRY: false;
#else
const REFRESH_KEEPS_ENTRY: true;
#endif

#ifdef WITHOUT_REFRESH_AFTER_EVICT
const REFRESH_AFTER_EVICT: false;
#else
const REFRESH_AFTER_EVICT: true;
#endif

#ifdef WITHOUT_REFRESH_KEPT
const REFRESH_KEPT: false;
#else
const REFRESH_KEPT: true;
#endif

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

#ifndef REQUEST_LIMIT
#define REQUEST_LIMIT 5
#endif
#ifndef ERROR_LIMIT
#define ERROR_LIMIT 1
#endif

const
  CORE_COUNT:     3;
  LINE_COUNT:     2;
  STORE_LIMIT:    1;
  PLACES:         2;
  UPDATE_DEPTH:   4;
  REQUESTS:       REQUEST_LIMIT;
  ERRORS:         ERROR_LIMIT;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  core_t:    scalarset(CORE_COUNT);
  line_t:    0 .. LINE_COUNT - 1;
  version_t: 0 .. STORE_LIMIT;
  place_t:   0 .. PLACES - 1;
  places_t:  0 .. PLACES;
  slot_t:    0 .. UPDATE_DEPTH - 1;
  slots_t:   0 .. UPDATE_DEPTH;

  rank_t:    0 .. 3;

  state_t:   enum { I, S, SL, T, M };
  kind_t:    enum { READ, RFO, UPGRADE, CASTOUT };
  resp_t:    enum { NULL, SHARED, CLAIM_SL, CLAIM_T, CLAIM_M, RETRY };
  command_kind_t: enum { SUPPLY, STATE_COMMAND, REFRESH_COMMAND };
  update_kind_t:  enum { ALLOCATE, EVICT, STATE_UPDATE, REFRESH_UPDATE };

  -- floor is the version of the other line that the writer had stored before
  value_t: record
    version: version_t;
    floor:   version_t;
  end;

  transaction_t: record
    active:  boolean;
    kind:    kind_t;
    line:    line_t;
    partial: array [core_t] of resp_t;
  end;

  entry_t: record
    live:      boolean;
    requester: core_t;
    kind:      kind_t;
    found:     state_t;
    reserved:  boolean;
    good:      boolean;
    ahead:     places_t;
  end;

  command_t: record
    kind:      command_kind_t;
    line:      line_t;
    state:     state_t;
    requester: core_t;
  end;

  update_t: record
    kind:  update_kind_t;
    line:  line_t;
    state: state_t;
    own:   boolean;
  end;

  agent_t: record
    directory:     array [line_t] of state_t;
    damaged:       array [line_t] of boolean;
    entry:         array [line_t] of entry_t;
    pending_write: array [line_t] of state_t;
    commands:      array [place_t] of command_t;
    command_count: places_t;
    reserved:      places_t;
    refreshing:    boolean;
    refreshed:     array [line_t] of boolean;
    refresh_waiting: boolean;
  end;

  cache_t: record
    state:          array [line_t] of state_t;
    value:          array [line_t] of value_t;
    evicting:       array [line_t] of boolean;
    waiting_data:   array [line_t] of boolean;
    waiting_update: array [line_t] of boolean;
    updates:        array [slot_t] of update_t;
    update_count:   slots_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  ring:          array [core_t] of transaction_t;
  agent:         array [core_t] of agent_t;
  cache:         array [core_t] of cache_t;
  memory:        array [line_t] of value_t;
  latest:        array [line_t] of value_t;
  stored:        array [core_t] of array [line_t] of version_t;
  read_floor:    array [core_t] of array [line_t] of version_t;
  errors_left:   0 .. ERRORS;
  requests_left: 0 .. REQUESTS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function other(line: line_t): line_t;
begin
  return LINE_COUNT - 1 - line;
end;

function valid(state: state_t): boolean;
begin
  return state != I;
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

function rank(resp: resp_t): rank_t;
begin
  switch resp
    case CLAIM_SL: return 1;
    case CLAIM_T:  return 2;
    case CLAIM_M:  return 3;
    else           return 0;
  endswitch;
end;

-- New states that a SUPPLY can give a line held in a state
function supplies(state: state_t; next: state_t): boolean;
begin
  switch state
    case SL: return next = S | next = I;
    case T:  return next = T | next = I;
    case M:  return next = T | next = I;
    else     return false;
  endswitch;
end;

-- Directory change and L2 command of a GOOD combined response
function needs_command(kind: kind_t; found: state_t): boolean;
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

-- State of an L2 line once the commands queued for it are applied
function settled(core: core_t; line: line_t): state_t;
var state: state_t;
begin
  state := cache[core].state[line];
  for place: place_t do
    if place < agent[core].command_count then
      if agent[core].commands[place].kind != REFRESH_COMMAND
         & agent[core].commands[place].line = line then
        state := agent[core].commands[place].state;
      endif;
    endif;
  endfor;
  return state;
end;

function command_for(core: core_t; line: line_t): boolean;
begin
  return exists place: place_t do
    place < agent[core].command_count
    & agent[core].commands[place].kind != REFRESH_COMMAND
    & agent[core].commands[place].line = line
  endexists;
end;

-- Places in use. A held write always comes with a command, and no snoop to
-- the line is answered while it waits, so a queued command for the line
-- belongs to it and the place is counted once.
function places_used(core: core_t): 0 .. PLACES + LINE_COUNT;
var count: 0 .. PLACES + LINE_COUNT;
begin
  count := agent[core].command_count + agent[core].reserved;
  for line: line_t do
    if !isundefined(agent[core].pending_write[line]) & !command_for(core, line) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function busy(core: core_t; line: line_t): boolean;
begin
  return cache[core].waiting_data[line] | cache[core].waiting_update[line]
       | cache[core].evicting[line]
       | (ring[core].active & ring[core].line = line);
end;

function waiting(core: core_t): boolean;
begin
  return (exists line: line_t do
            cache[core].waiting_data[line] | cache[core].waiting_update[line]
          endexists)
       | (exists slot: slot_t do
            slot < cache[core].update_count & cache[core].updates[slot].own
          endexists);
end;

procedure push_command(core: core_t; kind: command_kind_t; line: line_t;
                       state: state_t; requester: core_t);
begin
  assert agent[core].command_count < PLACES "command queue overflow";
  alias slot: agent[core].commands[agent[core].command_count] do
    slot.kind := kind;
    slot.line := line;
    slot.state := state;
    slot.requester := requester;
  endalias;
  agent[core].command_count := agent[core].command_count + 1;
end;

procedure start_refresh(core: core_t; requester: core_t);
begin
  agent[core].refreshing := true;
  agent[core].refresh_waiting := false;
  for way: line_t do
    agent[core].refreshed[way] := false;
  endfor;
  push_command(core, REFRESH_COMMAND, 0, I, requester);
end;

procedure push_update(core: core_t; kind: update_kind_t; line: line_t;
                      state: state_t; own: boolean);
begin
  assert cache[core].update_count < UPDATE_DEPTH "update port overflow";
  alias slot: cache[core].updates[cache[core].update_count] do
    slot.kind := kind;
    slot.line := line;
    slot.state := state;
    slot.own := own;
  endalias;
  cache[core].update_count := cache[core].update_count + 1;
end;

procedure free_entry(core: core_t; line: line_t);
begin
  undefine agent[core].entry[line];
  agent[core].entry[line].live := false;
end;

-- The write changes the way only while it still holds the line
procedure write_way(core: core_t; line: line_t; state: state_t);
begin
  if agent[core].directory[line] != I then
    agent[core].directory[line] := state;
  endif;
end;

procedure drop_line(core: core_t; line: line_t);
begin
  cache[core].state[line] := I;
  undefine cache[core].value[line];
end;

-- -----------------------------------------------------------------------------
-- Snoop at one agent
-- -----------------------------------------------------------------------------

procedure snoop(core: core_t; requester: core_t);
var line: line_t;
    kind: kind_t;
    found: state_t;
    resp: resp_t;
    needs: boolean;
begin
  line := ring[requester].line;
  kind := ring[requester].kind;
  alias a: agent[core] do

    -- ECC and refresh
    if exists way: line_t do a.damaged[way] endexists then
      if !a.refreshing & !a.refresh_waiting then
        if places_used(core) < PLACES then
          start_refresh(core, requester);
        else
          a.refresh_waiting := REFRESH_KEPT;
        endif;
      endif;
      ring[requester].partial[core] := RETRY;
      return;
    endif;
    if REFRESH_RETRY & a.refreshing then
      ring[requester].partial[core] := RETRY;
      return;
    endif;

    -- Collision
    if a.entry[line].live | !isundefined(a.pending_write[line]) then
      ring[requester].partial[core] := RETRY;
      return;
    endif;

    found := a.directory[line];
    needs := false;
    if core = requester then
      if OWN_RETRY & a.command_count > 0 then
        resp := RETRY;
      elsif OWN_UPGRADE_RETRY & kind = UPGRADE & found = I then
        resp := RETRY;
      elsif OWN_CASTOUT_RETRY & kind = CASTOUT & found = I then
        resp := RETRY;
      else
        resp := NULL;
      endif;
    else
      needs := needs_command(kind, found);
      if found = I then
        resp := NULL;
      elsif kind = READ | kind = RFO then
        resp := claim(found);
      else
        resp := SHARED;
      endif;
      if needs & (places_used(core) >= PLACES | a.refresh_waiting) then
        resp := RETRY;
      endif;
    endif;

    ring[requester].partial[core] := resp;
    if resp != RETRY then
      a.entry[line].live := true;
      a.entry[line].requester := requester;
      a.entry[line].kind := kind;
      a.entry[line].found := found;
      a.entry[line].reserved := needs;
      a.entry[line].good := false;
      a.entry[line].ahead := 0;
      if needs then
        a.reserved := a.reserved + 1;
      endif;
    endif;
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Combined response at one agent
-- -----------------------------------------------------------------------------

procedure combined(core: core_t; requester: core_t; line: line_t; good: boolean;
                   supplier: core_t; supplied: boolean);
var chosen: boolean;
    state: state_t;
begin
  alias a: agent[core] do
  alias e: a.entry[line] do
    if ring[requester].partial[core] = RETRY then
      return;
    endif;
    assert e.live & e.requester = requester "combined response without entry";

    if e.reserved then
      a.reserved := a.reserved - 1;
    endif;

    if !good then
      free_entry(core, line);
      return;
    endif;

    -- Own core keeps its entry until its L2 update arrives
    if core = requester then
      e.good := true;
      e.reserved := false;
      e.ahead := a.command_count;
      return;
    endif;

    chosen := supplied & supplier = core;
    state := next_state(e.kind, e.found);
    if (e.found = SL | e.found = T | e.found = M) & e.kind = READ & !chosen then
      state := e.found;
    endif;
    if needs_command(e.kind, e.found) & (e.kind != READ | chosen) then
      if chosen then
        push_command(core, SUPPLY, line, state, requester);
      else
        push_command(core, STATE_COMMAND, line, state, requester);
      endif;
    endif;
    if state != e.found then
      if REFRESH_WAIT & a.refreshing then
        a.pending_write[line] := state;
      else
        write_way(core, line, state);
      endif;
    endif;
    free_entry(core, line);
  endalias;
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine ring;
  undefine agent;
  undefine cache;
  for core: core_t do
    ring[core].active := false;
    for line: line_t do
      agent[core].directory[line] := I;
      agent[core].damaged[line] := false;
      agent[core].entry[line].live := false;
      agent[core].refreshed[line] := false;
      cache[core].state[line] := I;
      cache[core].evicting[line] := false;
      cache[core].waiting_data[line] := false;
      cache[core].waiting_update[line] := false;
      stored[core][line] := 0;
      read_floor[core][line] := 0;
    endfor;
    agent[core].command_count := 0;
    agent[core].reserved := 0;
    agent[core].refreshing := false;
    agent[core].refresh_waiting := false;
    cache[core].update_count := 0;
  endfor;
  for line: line_t do
    memory[line].version := 0;
    memory[line].floor := 0;
    latest[line] := memory[line];
  endfor;
  errors_left := ERRORS;
  requests_left := REQUESTS;
end;

-- -----------------------------------------------------------------------------
-- Requests of each L2
-- -----------------------------------------------------------------------------

ruleset core: core_t; line: line_t; kind: kind_t do
  rule "request"
    requests_left > 0
    & !ring[core].active
    & !busy(core, line)
    & !waiting(core)
    & (  (kind = READ    & cache[core].state[line] = I)
       | (kind = RFO     & cache[core].state[line] = I)
       | (kind = UPGRADE & (cache[core].state[line] = S
                            | cache[core].state[line] = SL
                            | cache[core].state[line] = T))
       | (kind = CASTOUT & (cache[core].state[line] = T
                            | cache[core].state[line] = M)))
  ==>
  begin
    requests_left := requests_left - 1;
    ring[core].active := true;
    ring[core].kind := kind;
    ring[core].line := line;
    undefine ring[core].partial;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Snoop delivery
-- -----------------------------------------------------------------------------

-- The other agents answer from their own state alone, so they take the snoop
-- in one step. Only the own agent may see it before or after that.
ruleset requester: core_t do
  rule "own snoop"
    ring[requester].active & isundefined(ring[requester].partial[requester])
  ==>
  begin
    snoop(requester, requester);
  endrule;

  rule "ring snoop"
    ring[requester].active
    & exists core: core_t do
        core != requester & isundefined(ring[requester].partial[core])
      endexists
  ==>
  begin
    for core: core_t do
      if core != requester then
        snoop(core, requester);
      endif;
    endfor;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Combined response, seen by every agent in one step
-- -----------------------------------------------------------------------------

ruleset requester: core_t do
  rule "combined response"
    ring[requester].active
    & forall core: core_t do
        !isundefined(ring[requester].partial[core])
      endforall
  ==>
  var good: boolean;
      supplied: boolean;
      supplier: core_t;
      claims: 0 .. CORE_COUNT;
      best: resp_t;
      line: line_t;
      kind: kind_t;
  begin
    line := ring[requester].line;
    kind := ring[requester].kind;
    good := true;
    claims := 0;
    best := NULL;
    supplied := false;
    supplier := requester;
    for core: core_t do
      alias resp: ring[requester].partial[core] do
        if resp = RETRY then
          good := false;
        elsif rank(resp) > 0 then
          claims := claims + 1;
          if rank(resp) > rank(best) then
            best := resp;
            supplier := core;
            supplied := true;
          endif;
        endif;
      endalias;
    endfor;
    assert !good | claims <= 1 "two suppliers";

    for core: core_t do
      combined(core, requester, line, good, supplier, supplied);
    endfor;

    -- Requester L2
    alias c: cache[requester] do
      if good then
        switch kind
          case READ, RFO:
            if kind = RFO then
              c.state[line] := M;
            elsif best = CLAIM_T | best = CLAIM_M then
              c.state[line] := S;
            else
              c.state[line] := SL;
            endif;
            undefine c.value[line];
            if supplied then
              c.waiting_data[line] := true;
            else
              c.value[line] := memory[line];
            endif;
            c.waiting_update[line] := UPDATE_ORDER;
            push_update(requester, ALLOCATE, line, c.state[line], true);
          case UPGRADE:
            assert valid(c.state[line]) "upgrade of a line the L2 no longer holds";
            c.state[line] := M;
            c.waiting_update[line] := UPDATE_ORDER;
            push_update(requester, STATE_UPDATE, line, M, true);
          case CASTOUT:
            assert c.state[line] = T | c.state[line] = M "castout of a line not owned";
            memory[line] := c.value[line];
            c.evicting[line] := true;
            push_update(requester, EVICT, line, I, true);
        endswitch;
      endif;
    endalias;

    undefine ring[requester];
    ring[requester].active := false;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- L2 accepts the oldest command
-- -----------------------------------------------------------------------------

ruleset core: core_t do
  rule "L2 accepts command"
    agent[core].command_count > 0
    & (agent[core].commands[0].kind = REFRESH_COMMAND
       -> cache[core].update_count + LINE_COUNT <= UPDATE_DEPTH)
    & (DATA_FIRST & agent[core].commands[0].kind != REFRESH_COMMAND
       -> !cache[core].waiting_data[agent[core].commands[0].line])
  ==>
  var command: command_t;
  begin
    command := agent[core].commands[0];
    alias c: cache[core] do
    alias line: command.line do
      switch command.kind
        case SUPPLY:
          assert supplies(c.state[line], command.state) & !c.waiting_data[line]
                 "SUPPLY that does not fit the state of the line";
          assert cache[command.requester].waiting_data[line]
                 "data for a request that expects none";
          cache[command.requester].value[line] := c.value[line];
          cache[command.requester].waiting_data[line] := false;
          if command.state = I then
            drop_line(core, line);
          else
            c.state[line] := command.state;
          endif;
        case STATE_COMMAND:
          assert valid(c.state[line]) & !c.waiting_data[line]
                 "STATE command to a line the L2 does not hold";
          drop_line(core, line);
        case REFRESH_COMMAND:
          for way: line_t do
            if REFRESH_AFTER_EVICT & c.evicting[way] then
              push_update(core, REFRESH_UPDATE, way, I, false);
            else
              push_update(core, REFRESH_UPDATE, way, c.state[way], false);
            endif;
          endfor;
      endswitch;
    endalias;
    endalias;

    for place: place_t do
      if place + 1 < agent[core].command_count then
        agent[core].commands[place] := agent[core].commands[place + 1];
      endif;
    endfor;
    agent[core].command_count := agent[core].command_count - 1;
    undefine agent[core].commands[agent[core].command_count];
    for line: line_t do
      if agent[core].entry[line].live & agent[core].entry[line].ahead > 0 then
        agent[core].entry[line].ahead := agent[core].entry[line].ahead - 1;
      endif;
    endfor;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Update compare
-- -----------------------------------------------------------------------------

function frees_entry(core: core_t; update: update_t): boolean;
begin
  return agent[core].entry[update.line].live
       & agent[core].entry[update.line].good
       & (update.kind != REFRESH_UPDATE | !REFRESH_KEEPS_ENTRY);
end;

function update_held(core: core_t): boolean;
var update: update_t;
begin
  update := cache[core].updates[0];
  alias e: agent[core].entry[update.line] do
    return (e.live & !(e.good & OWN_EXEMPT))
         | command_for(core, update.line)
         | (UPDATE_ORDER & frees_entry(core, update) & e.ahead > 0);
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Agent accepts the oldest L2 update
-- -----------------------------------------------------------------------------

ruleset core: core_t do
  rule "agent accepts update"
    cache[core].update_count > 0 & !update_held(core)
  ==>
  var update: update_t;
      frees: boolean;
  begin
    update := cache[core].updates[0];
    alias a: agent[core] do
    alias e: a.entry[update.line] do
      frees := frees_entry(core, update);

      if !a.damaged[update.line] then
        assert update.kind != ALLOCATE | a.directory[update.line] = I
               "ALLOCATE of a line the directory holds";
        assert update.kind != STATE_UPDATE | a.directory[update.line] != I
               "STATE update of a line the directory does not hold";
      endif;
      if update.kind = EVICT then
        a.directory[update.line] := I;
      else
        a.directory[update.line] := update.state;
      endif;
      a.damaged[update.line] := false;

      if update.kind = REFRESH_UPDATE & a.refreshing then
        a.refreshed[update.line] := true;
        if forall way: line_t do a.refreshed[way] endforall then
          a.refreshing := false;
          for way: line_t do
            a.refreshed[way] := false;
          endfor;
        endif;
      endif;

      if frees then
        free_entry(core, update.line);
      endif;
    endalias;
    endalias;

    alias c: cache[core] do
      if update.own then
        c.waiting_update[update.line] := false;
      endif;
      if update.kind = EVICT then
        c.evicting[update.line] := false;
        drop_line(core, update.line);
      endif;
      for slot: slot_t do
        if slot + 1 < c.update_count then
          c.updates[slot] := c.updates[slot + 1];
        endif;
      endfor;
      c.update_count := c.update_count - 1;
      undefine c.updates[c.update_count];
    endalias;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Directory writes held for a refresh
-- -----------------------------------------------------------------------------

ruleset core: core_t; line: line_t do
  rule "held write"
    !isundefined(agent[core].pending_write[line]) & !agent[core].refreshing
  ==>
  begin
    write_way(core, line, agent[core].pending_write[line]);
    undefine agent[core].pending_write[line];
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Refresh that waited for a free place
-- -----------------------------------------------------------------------------

ruleset core: core_t do
  rule "waiting refresh starts"
    agent[core].refresh_waiting & places_used(core) < PLACES
  ==>
  begin
    start_refresh(core, core);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- L2 evicts a clean line without a ring transaction
-- -----------------------------------------------------------------------------

ruleset core: core_t; line: line_t do
  rule "silent evict"
    (cache[core].state[line] = S | cache[core].state[line] = SL)
    & !busy(core, line)
    & cache[core].update_count = 0
  ==>
  begin
    cache[core].evicting[line] := true;
    push_update(core, EVICT, line, I, false);
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Loads and stores, each store followed by a barrier
-- -----------------------------------------------------------------------------

ruleset core: core_t; line: line_t do
  -- A load that neither fails nor raises a floor changes nothing, so it is
  -- left out to keep every cycle out of the state graph.
  rule "load"
    valid(cache[core].state[line])
    & !cache[core].waiting_data[line] & !cache[core].waiting_update[line]
    & (cache[core].value[line].version < read_floor[core][line]
       | cache[core].value[line].floor > read_floor[core][other(line)])
  ==>
  begin
    alias value: cache[core].value[line] do
      assert value.version >= read_floor[core][line]
             "load returned a value older than one already implied";
      if value.floor > read_floor[core][other(line)] then
        read_floor[core][other(line)] := value.floor;
      endif;
    endalias;
  endrule;

  rule "store"
    cache[core].state[line] = M & !busy(core, line)
    & latest[line].version < STORE_LIMIT
  ==>
  begin
    assert cache[core].value[line].version = latest[line].version
           "owner stores over old data";
    latest[line].version := latest[line].version + 1;
    latest[line].floor := stored[core][other(line)];
    stored[core][line] := latest[line].version;
    cache[core].value[line] := latest[line];
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Uncorrectable directory error
-- -----------------------------------------------------------------------------

ruleset core: core_t do
  -- An error takes the place of one request, to keep the state count down.
  rule "directory error"
    errors_left > 0
    & requests_left > 0
    & !agent[core].refreshing
    & !agent[core].entry[0].live
    & isundefined(agent[core].pending_write[0])
  ==>
  begin
    errors_left := errors_left - 1;
    requests_left := requests_left - 1;
    agent[core].damaged[0] := true;
    undefine agent[core].directory[0];
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

function holders(line: line_t; lowest: rank_t): 0 .. CORE_COUNT;
var count: 0 .. CORE_COUNT;
    state: state_t;
begin
  count := 0;
  for core: core_t do
    state := settled(core, line);
    if (lowest = 0 & state != I) | (lowest > 0 & rank(claim(state)) >= lowest) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function modified(line: line_t): boolean;
begin
  return exists core: core_t do settled(core, line) = M endexists;
end;

function current(line: line_t): boolean;
begin
  return forall core: core_t do
    cache[core].state[line] = I
    | cache[core].waiting_data[line]
    | cache[core].value[line].version = latest[line].version
    | settled(core, line) = I
  endforall;
end;

function owned(line: line_t): boolean;
begin
  return exists core: core_t do
    cache[core].state[line] = M | cache[core].state[line] = T
  endexists;
end;

invariant "one owner"
  forall line: line_t do holders(line, 2) <= 1 endforall;

invariant "one supplier"
  forall line: line_t do holders(line, 1) <= 1 endforall;

invariant "modified is the only copy"
  forall line: line_t do !modified(line) | holders(line, 0) = 1 endforall;

invariant "every copy holds the latest data"
  forall line: line_t do current(line) endforall;

invariant "memory holds the latest data without an owner"
  forall line: line_t do
    owned(line) | memory[line].version = latest[line].version
  endforall;

-- -----------------------------------------------------------------------------
-- Deadlock
-- -----------------------------------------------------------------------------

-- The request budget makes every other path finite, so a state without an
-- enabled rule that is not quiescent is a deadlock.
function quiescent(): boolean;
begin
  return forall core: core_t do
    !ring[core].active
    & agent[core].command_count = 0
    & cache[core].update_count = 0
    & !agent[core].refreshing & !agent[core].refresh_waiting
    & forall line: line_t do
        !agent[core].entry[line].live
        & isundefined(agent[core].pending_write[line])
        & !cache[core].waiting_data[line]
        & !cache[core].waiting_update[line]
      endforall
  endforall;
end;

rule "rest"
  quiescent()
==>
begin
end;
