// ============================================================================
// snoop_agent_model.sv - reference model of the snoop agent
// ============================================================================

package snoop_agent_model;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int DEPTH          = 32;
  localparam int UPDATE_ENTRIES = 16;
  localparam int PLACES         = DEPTH + 16;
  localparam int BUFFER_SLOTS   = 32;
  localparam int REFRESH_SETS   = 4;
  localparam int SCRUB_SETS     = 4;
  localparam int SETS           = 1024;
  localparam int WAYS           = 8;

  localparam bit [3:0] T_READ    = 4'd1;
  localparam bit [3:0] T_RFO     = 4'd2;
  localparam bit [3:0] T_UPGRADE = 4'd3;
  localparam bit [3:0] T_CASTOUT = 4'd4;

  localparam bit [2:0] R_NULL     = 3'd0;
  localparam bit [2:0] R_SHARED   = 3'd1;
  localparam bit [2:0] R_CLAIM_SL = 3'd2;
  localparam bit [2:0] R_CLAIM_T  = 3'd3;
  localparam bit [2:0] R_CLAIM_M  = 3'd4;
  localparam bit [2:0] R_RETRY    = 3'd7;

  localparam bit [3:0] ST_I  = 4'd0;
  localparam bit [3:0] ST_S  = 4'd1;
  localparam bit [3:0] ST_SL = 4'd2;
  localparam bit [3:0] ST_T  = 4'd3;
  localparam bit [3:0] ST_M  = 4'd4;

  localparam bit [1:0] U_ALLOCATE = 2'd0;
  localparam bit [1:0] U_EVICT    = 2'd1;
  localparam bit [1:0] U_STATE    = 2'd2;
  localparam bit [1:0] U_REFRESH  = 2'd3;

  localparam bit [1:0] C_SUPPLY  = 2'd0;
  localparam bit [1:0] C_STATE   = 2'd1;
  localparam bit [1:0] C_REFRESH = 2'd2;

  localparam bit [1:0] O_RETRY    = 2'd0;
  localparam bit [1:0] O_GOOD     = 2'd1;
  localparam bit [1:0] O_SUPPLIED = 2'd2;

  // Retry causes, in the order of their counters
  localparam int CAUSE_INIT     = 0;
  localparam int CAUSE_COLLIDE  = 1;
  localparam int CAUSE_FULL     = 2;
  localparam int CAUSE_BANK     = 3;
  localparam int CAUSE_ECC      = 4;
  localparam int CAUSE_RESOURCE = 5;
  localparam int CAUSE_OWN      = 6;
  localparam int CAUSES         = 7;

  // Register addresses
  localparam bit [7:0] REG_ID                = 8'h00;
  localparam bit [7:0] REG_STATUS            = 8'h01;
  localparam bit [7:0] REG_CONTROL           = 8'h02;
  localparam bit [7:0] REG_CREDIT_INIT       = 8'h03;
  localparam bit [7:0] REG_INJECT_CONTROL    = 8'h04;
  localparam bit [7:0] REG_INJECT_BITS       = 8'h05;
  localparam bit [7:0] REG_ECC_CORRECTABLE   = 8'h06;
  localparam bit [7:0] REG_ECC_UNCORRECTABLE = 8'h07;
  localparam bit [7:0] REG_ECC_LAST_SET      = 8'h08;
  localparam bit [7:0] REG_RETRY_INIT        = 8'h09;
  localparam bit [7:0] REG_LOOKUPS           = 8'h10;
  localparam bit [7:0] REG_INTERVENTIONS     = 8'h11;
  localparam bit [7:0] REG_INFLIGHT_PEAK     = 8'h12;

  localparam int CREDIT_RESET = 16;

  // A combined response on the port in cycle n is registered at the west edge
  // like the flit and acts in cycle n + 1, the cycle that section 5.2 calls
  // the cycle of the combined response.
  localparam int CRESP_DELAY = 1;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Bank access, as the model bounds it. Each bank serves its writes in
  // order. The write at the head may wait 16 refused cycles for its read and,
  // when the read found a free cycle, 16 more for its write, each with the
  // reservation registered one cycle ahead, so it is in the macro at the
  // latest 36 cycles after it reached the head (interface specification,
  // section 6.2). The model takes no credit for free cycles before that, and
  // a snoop answered normally proves that its line's writes are done.
  localparam int WRITE_HEAD_LIMIT = 36;
  localparam int WRITE_SLACK      = 0;
  localparam int BANK_WAIT         = 12;

  // ==========================================================================
  // SEC-DED code of a way
  // ==========================================================================

  bit [37:0] check_mask [6];
  int        data_at_position [64];
  bit        code_ready = '0;

  function automatic void code_setup();
    int position = '0;
    int j = '0;
    if (code_ready)
      return;
    foreach (data_at_position[p])
      data_at_position[p] = -1;
    foreach (check_mask[i])
      check_mask[i] = '0;
    position = 2;
    j = 0;
    while (j < 38) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        data_at_position[position] = j;
        for (int i = 0; i < 6; i++)
          if (position[i])
            check_mask[i][j] = 1'b1;
        j++;
      end
    end
    code_ready = 1;
  endfunction

  function automatic bit [44:0] way_encode(bit [33:0] tag, bit [3:0] state);
    bit [37:0] data = '0;
    bit [6:0]  check = '0;
    code_setup();
    data = {state, tag};
    for (int i = 0; i < 6; i++)
      check[i] = ^(data & check_mask[i]);
    check[6] = (^data) ^ (^check[5:0]);
    return {check, data};
  endfunction

  // Class 0 clean, 1 correctable, 2 uncorrectable or unused state code
  function automatic int way_decode(bit [44:0] raw, output bit [44:0] fixed);
    bit [5:0] syndrome = '0;
    bit       parity = '0;
    int       result = '0;
    code_setup();
    fixed = raw;
    for (int i = 0; i < 6; i++)
      syndrome[i] = raw[38 + i] ^ (^(raw[37:0] & check_mask[i]));
    parity = ^raw;
    result = 0;
    if (parity) begin
      result = 1;
      if (syndrome == 0)
        fixed[44] = ~fixed[44];
      else if ((syndrome & (syndrome - 1)) == 0) begin
        for (int i = 0; i < 6; i++)
          if (syndrome[i])
            fixed[38 + i] = ~fixed[38 + i];
      end
      else if (data_at_position[syndrome] >= 0)
        fixed[data_at_position[syndrome]] = ~fixed[data_at_position[syndrome]];
      else
        result = 2;
    end
    else if (syndrome != 0)
      result = 2;
    if (result != 2 && fixed[37:34] > ST_M)
      result = 2;
    return result;
  endfunction

  // ==========================================================================
  // Protocol tables
  // ==========================================================================

  function automatic bit type_known(bit [3:0] kind);
    return kind >= T_READ && kind <= T_CASTOUT;
  endfunction

  function automatic bit [2:0] partial_for(bit [3:0] kind, bit [3:0] state);
    if (!type_known(kind) || state == ST_I)
      return R_NULL;
    if (kind == T_READ || kind == T_RFO) begin
      case (state)
        ST_S:    return R_SHARED;
        ST_SL:   return R_CLAIM_SL;
        ST_T:    return R_CLAIM_T;
        default: return R_CLAIM_M;
      endcase
    end
    return R_SHARED;
  endfunction

  function automatic bit claims(bit [3:0] state);
    return state == ST_SL || state == ST_T || state == ST_M;
  endfunction

  function automatic bit needs_command(bit [3:0] kind, bit [3:0] state);
    if (kind == T_READ)
      return claims(state);
    if (kind == T_RFO || kind == T_UPGRADE)
      return state != ST_I;
    return 0;
  endfunction

  function automatic bit needs_slot(bit [3:0] kind, bit [3:0] state);
    return (kind == T_READ || kind == T_RFO) && claims(state);
  endfunction

  // Directory write and L2 command on a GOOD combined response
  function automatic void action_for(bit [3:0] kind, bit [3:0] state, bit chosen,
                                     output bit write, output bit [3:0] new_state,
                                     output bit command, output bit [1:0] command_kind,
                                     output bit [3:0] command_state);
    write         = 0;
    new_state     = state;
    command       = 0;
    command_kind  = C_STATE;
    command_state = ST_I;
    if (state == ST_I)
      return;
    case (kind)
      T_READ: begin
        if (chosen && claims(state)) begin
          command       = 1;
          command_kind  = C_SUPPLY;
          command_state = (state == ST_SL) ? ST_S : ST_T;
          new_state     = command_state;
          write         = (new_state != state);
        end
      end
      T_RFO: begin
        write     = 1;
        new_state = ST_I;
        command   = 1;
        command_kind = (chosen && claims(state)) ? C_SUPPLY : C_STATE;
      end
      T_UPGRADE: begin
        write     = 1;
        new_state = ST_I;
        command   = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_INIT:     return "init";
      CAUSE_COLLIDE:  return "collide";
      CAUSE_FULL:     return "full";
      CAUSE_BANK:     return "bank";
      CAUSE_ECC:      return "ecc";
      CAUSE_RESOURCE: return "resource";
      CAUSE_OWN:      return "own";
      default:        return "?";
    endcase
  endfunction

  function automatic string causes_text(bit [CAUSES-1:0] mask);
    string text;
    text = "";
    for (int k = 0; k < CAUSES; k++)
      if (mask[k])
        text = {text, (text == "") ? "" : ",", cause_name(k)};
    return (text == "") ? "none" : text;
  endfunction

  // ==========================================================================
  // Intervals
  // ==========================================================================

  // Something that holds a line, a set or a resource. It is visible for
  // certain from start_def to end_def and perhaps from start_pos to end_pos.
  localparam int H_ENTRY   = 0;
  localparam int H_UPDATE  = 1;
  localparam int H_WRITE   = 2;
  localparam int H_SCRUB   = 3;
  localparam int H_COMMAND = 4;
  localparam int H_PLACE   = 5;
  localparam int H_SLOT    = 6;
  localparam int H_ECC     = 7;
  localparam int H_REFRESH = 8;
  localparam int H_DRAIN   = 9;
  localparam int H_WAIT    = 10;

  localparam int DRAIN_CYCLES = 256;

  // An update refused this many cycles in a row reserves its line (section 6.3)
  localparam int RESERVE_CYCLES = 16;

  class hold;
    int     kind = '0;
    longint line = '0;
    int     set = '0;
    int     bank = '0;
    longint start_def = '0;
    longint start_pos = '0;
    longint end_def = '0;
    longint end_pos = '0;
    longint capacity_def = '0;
    longint capacity_pos = '0;
    longint bound = '0;
    longint fixed_at = '0;
    longint eligible = '0;
    hold    fixed_by;
    hold    parts[$];
    bit     deferred = '0;
    int     owner = '0;

    function new(int kind, longint line, int set, longint start_def, longint start_pos);
      this.kind      = kind;
      this.line      = line;
      this.set       = set;
      this.bank      = set & 3;
      this.start_def = start_def;
      this.start_pos = start_pos;
      this.end_def   = NEVER;
      this.end_pos   = NEVER;
      this.capacity_def = NEVER;
      this.capacity_pos = NEVER;
      this.bound     = NEVER;
      this.fixed_at  = NEVER;
      this.eligible  = NEVER;
      this.fixed_by  = null;
      this.deferred  = 0;
      this.owner     = -1;
    endfunction


    function void finish_entry(longint last_def, longint last_pos, longint free_def,
                               longint free_pos);
      finish(last_def, last_pos);
      capacity_def = free_def;
      capacity_pos = free_pos;
    endfunction

    function void finish(longint last_def, longint last_pos);
      if (end_def == NEVER || last_def < end_def)
        end_def = last_def;
      if (end_pos == NEVER || last_pos < end_pos)
        end_pos = last_pos;
    endfunction
  endclass

  class hold_list;
    hold items[$];
  endclass

  // Interval checks are package functions: Verilator 5.046 drops the first
  // of two consecutive 'if (object.method()) flag = 1' inside a loop.
  function automatic bit certain(hold item, longint t);
    return item.start_def <= t && t <= item.end_def;
  endfunction

  function automatic bit possible(hold item, longint t);
    longint last = '0;
    last = (item.end_pos < item.bound) ? item.end_pos : item.bound;
    return item.start_pos <= t && t <= last;
  endfunction

  // A place stays held while any of its parts, the write and the command of
  // its combined response, may still be pending.
  function automatic longint last_possible(hold item);
    longint last = '0;
    longint part = '0;
    last = (item.end_pos < item.bound) ? item.end_pos : item.bound;
    foreach (item.parts[i]) begin
      part = (item.parts[i].end_pos < item.parts[i].bound) ? item.parts[i].end_pos
                                                           : item.parts[i].bound;
      if (part > last)
        last = part;
    end
    return last;
  endfunction

  // An error mark stays open until the write that fixed it is known done.
  function automatic bit mark_open(hold mark, longint t);
    longint last = '0;
    if (mark.start_pos > t)
      return 0;
    if (mark.fixed_at == NEVER)
      return 1;
    last = mark.end_pos;
    if (mark.fixed_by != null) begin
      if (mark.fixed_by.bound < last)
        last = mark.fixed_by.bound;
    end
    return t <= last;
  endfunction

  // ==========================================================================
  // Snoop transaction
  // ==========================================================================

  class snoop_txn;
    int        id = '0;
    longint    issue = '0;
    bit [11:0] tag = '0;
    bit [3:0]  kind = '0;
    bit [50:0] pa = '0;
    bit        own = '0;
    longint    line = '0;
    int        set = '0;
    int        bank = '0;
    bit [33:0] dtag = '0;

    // directory seen in S1
    bit        looked_up = '0;
    int        way = '0;
    bit [3:0]  state = '0;
    int        set_class = '0;
    int        ways_correctable = '0;
    int        ways_uncorrectable = '0;
    bit        set_writes_open = '0;
    bit        scrub_unsure = '0;
    bit [2:0]  predicted = '0;
    bit        need_command = '0;
    bit        need_slot = '0;
    bit        forced_retry = '0;
    bit        own_command_maybe = '0;
    bit        own_command_sure = '0;

    // answer
    bit        judged = '0;
    bit [2:0]  response = '0;
    bit [CAUSES-1:0] allowed = '0;
    bit [CAUSES-1:0] required = '0;

    // combined response
    bit        cresp_seen = '0;
    longint    cresp_cycle = '0;
    bit [1:0]  outcome = '0;
    bit        chosen = '0;
    bit        own_good = '0;
    longint    own_good_cycle = '0;
    longint    own_update_cycle = '0;
    bit [1:0]  command_kind = '0;
    int        slot = '0;

    hold       entry;
    hold       place;
    hold       buffer_slot;
    hold       write;
    hold       command;

    function new(int id, longint issue, bit [11:0] tag, bit [3:0] kind, bit [50:0] pa,
                 bit [3:0] core_id);
      this.id     = id;
      this.issue  = issue;
      this.tag    = tag;
      this.kind   = kind;
      this.pa     = pa;
      this.own    = (tag[11:8] == core_id);
      this.line   = longint'(pa[50:7]);
      this.set    = int'(pa[16:7]);
      this.bank   = int'(pa[8:7]);
      this.dtag   = pa[50:17];
      this.slot   = -1;
    endfunction

    function string text();
      return $sformatf("snoop #%0d tag %03h type %0d pa %013h (set %0d bank %0d) on the port in cycle %0d",
                       id, tag, kind, pa, set, bank, issue);
    endfunction
  endclass

  // ==========================================================================
  // Expected L2 command and data line
  // ==========================================================================

  class expected_command;
    bit [1:0]  kind = '0;
    int        set = '0;
    int        way = '0;
    bit [33:0] tag = '0;
    bit [3:0]  state = '0;
    longint    time_processed = '0;
    longint    window_low = '0;
    longint    window_high = '0;
    bit        optional = '0;
    snoop_txn  txn;

    // a refresh whose start in S3 was lost, or may have been (section 6.6)
    hold       start_wait;
    hold       refresh;
    hold       place;
    bit        lost = '0;
    longint    first_start = '0;
    longint    last_start = '0;
  endclass

  class expected_line;
    bit [11:0]  tag = '0;
    int         slot = '0;
    bit [255:0] data [4];
    int         sent = '0;
    snoop_txn   txn;
  endclass

  // ==========================================================================
  // The agent
  // ==========================================================================

  class agent_model;
    bit [3:0]  core_id = '0;
    bit [44:0] dir [SETS][WAYS];

    // reset and initialization
    bit        in_reset = '0;
    longint    reset_fall = '0;
    longint    first_high = '0;
    longint    answer_from = '0;
    longint    ready_from = '0;
    longint    count_from = '0;

    // intervals
    hold entries  [$];
    hold writes   [$];

    // the writes again, by line, set, bank and kind
    hold_list line_writes [longint];
    hold_list set_writes  [int];
    hold      bank_writes [4][$];
    hold      scrub_writes  [$];
    hold      update_writes [$];
    hold places   [$];
    hold queue    [$];
    hold slots    [$];
    hold marks    [$];
    hold drains   [$];
    hold refreshes[$];
    hold waits    [$];

    snoop_txn live      [bit [11:0]];
    snoop_txn acting    [$];
    snoop_txn own_wait  [$];
    snoop_txn own_freed [$];
    snoop_txn judged_log[$];

    // refresh bookkeeping by set
    int       refresh_ways [int];
    snoop_txn deferred     [int][$];

    expected_command commands[$];
    expected_command waiting [$];
    expected_line    lines   [$];
    snoop_txn        last_supply;
    int              slot_busy[BUFFER_SLOTS];

    // error injection
    bit        inject_armed = '0;
    int        inject_way = '0;
    int        inject_bit_a = '0;
    int        inject_bit_b = '0;
    bit        inject_two = '0;
    bit        inject_done = '0;

    // counter expectations as [low, high]
    longint    retry_low  [CAUSES];
    longint    retry_high [CAUSES];
    longint    lookups = '0;
    longint    lookups_high = '0;
    longint    interventions = '0;
    longint    correctable_low = '0;
    longint    correctable_high = '0;
    longint    uncorrectable_low = '0;
    longint    uncorrectable_high = '0;
    int        last_error_set = '0;
    bit        last_error_sure = '0;
    int        peak_low = '0;
    int        peak_high = '0;

    hold       bank_queue [4][$];
    longint    bank_head_start [4];
    hold       current_write;

    // update port history for the line reservation of section 6.3
    int        refused_run = '0;
    longint    reserved_line [longint];

    bit        trace_resources = '0;
    string     notes[$];

    function new(bit [3:0] core_id);
      this.core_id = core_id;
      code_setup();
      clear();
      in_reset    = 1;
      answer_from = NEVER;
      ready_from  = NEVER;
      count_from  = NEVER;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void clear();
      foreach (dir[s, w])
        dir[s][w] = '0;
      entries.delete();
      writes.delete();
      line_writes.delete();
      set_writes.delete();
      scrub_writes.delete();
      update_writes.delete();
      for (int b = 0; b < 4; b++) begin
        bank_queue[b].delete();
        bank_writes[b].delete();
        bank_head_start[b] = 0;
      end
      current_write = null;
      places.delete();
      queue.delete();
      slots.delete();
      marks.delete();
      drains.delete();
      refreshes.delete();
      waits.delete();
      waiting.delete();
      live.delete();
      acting.delete();
      own_wait.delete();
      own_freed.delete();
      refresh_ways.delete();
      deferred.delete();
      commands.delete();
      lines.delete();
      foreach (slot_busy[i])
        slot_busy[i] = 0;
      inject_armed = 0;
      inject_done  = 0;
      for (int k = 0; k < CAUSES; k++) begin
        retry_low[k]  = 0;
        retry_high[k] = 0;
      end
      lookups            = 0;
      lookups_high       = 0;
      interventions      = 0;
      correctable_low    = 0;
      correctable_high   = 0;
      uncorrectable_low  = 0;
      uncorrectable_high = 0;
      last_error_set     = 0;
      last_error_sure    = 0;
      peak_low           = 0;
      peak_high          = 0;
    endfunction

    // The pin falls in the second half of cycle 'cycle'.
    function void reset_assert(longint cycle);
      in_reset    = 1;
      refused_run = 0;
      reset_fall  = cycle;
      answer_from = NEVER;
      ready_from  = NEVER;
      count_from  = NEVER;
      clear();
    endfunction

    // The pin is first sampled high at edge 'edge_high'.
    function void reset_release(longint edge_high);
      in_reset    = 0;
      first_high  = edge_high;
      answer_from = edge_high + 257;
      ready_from  = edge_high + 259;
      count_from  = edge_high + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Line reservation of a waiting update
    // ------------------------------------------------------------------------

    // The update port in cycle n. The reservation holds in cycle n when the
    // update was presented and refused in each of the 16 cycles before, all
    // after the initialization, and is still presented in cycle n.
    function void update_port(longint n, bit valid, bit accepted, longint line);
      if (valid && refused_run >= RESERVE_CYCLES)
        reserved_line[n] = line;
      if (valid && !accepted && !in_reset && n + 1 >= ready_from) begin
        if (refused_run < RESERVE_CYCLES)
          refused_run++;
      end
      else
        refused_run = 0;
    endfunction

    function longint reserved_at(longint n);
      if (reserved_line.exists(n))
        return reserved_line[n];
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Directory writes
    // ------------------------------------------------------------------------

    function int set_class(int set, output int correctable, output int uncorrectable);
      bit [44:0] fixed = '0;
      int        result = '0;
      int        way_class = '0;
      result        = 0;
      correctable   = 0;
      uncorrectable = 0;
      for (int w = 0; w < WAYS; w++) begin
        way_class = way_decode(dir[set][w], fixed);
        if (way_class == 1)
          correctable++;
        if (way_class == 2)
          uncorrectable++;
        if (way_class > result)
          result = way_class;
      end
      return result;
    endfunction

    // Read-modify-write of a set. way < 0 writes no way (a scrub).
    function void write_set(int set, int way, bit [33:0] tag, bit [3:0] state, longint cycle);
      bit [44:0] fixed = '0;
      int        old_class = '0;
      int        new_class = '0;
      int        c = '0;
      int        u = '0;
      old_class = set_class(set, c, u);
      if (old_class == 2)
        refresh_by_write(set, cycle, u + c);
      for (int w = 0; w < WAYS; w++) begin
        if (w == way)
          dir[set][w] = way_encode(tag, state);
        else if (way_decode(dir[set][w], fixed) == 1)
          dir[set][w] = fixed;
      end
      if (inject_armed) begin
        dir[set][inject_way][inject_bit_a] = ~dir[set][inject_way][inject_bit_a];
        if (inject_two)
          dir[set][inject_way][inject_bit_b] = ~dir[set][inject_way][inject_bit_b];
        inject_armed = 0;
        inject_done  = 1;
      end
      new_class = set_class(set, c, u);
      set_changed(set, old_class, new_class, cycle);
    endfunction

    // An error that a write puts into the model reaches the macro later, and
    // one that a write removes stays in the macro until that write is done.
    function void set_changed(int set, int old_class, int new_class, longint cycle);
      hold mark;
      if (old_class == 0 && new_class != 0) begin
        mark = new(H_ECC, -1, set, NEVER, cycle + 1);
        marks.push_back(mark);
      end
      if (old_class != 0 && new_class == 0) begin
        foreach (marks[i])
          if (marks[i].set == set && marks[i].fixed_at == NEVER) begin
            marks[i].fixed_at = cycle;
            marks[i].fixed_by = current_write;
          end
      end
    endfunction

    function bit has_mark(int set);
      foreach (marks[i])
        if (marks[i].set == set && marks[i].end_pos == NEVER)
          return 1;
      return 0;
    endfunction

    function hold add_write(int kind, longint line, int set, longint cycle);
      hold write;
      write = new(kind, line, set, cycle, cycle);
      write.end_def  = cycle + 1;
      write.eligible = cycle + 1;
      writes.push_back(write);
      bank_queue[set & 3].push_back(write);
      bank_writes[set & 3].push_back(write);
      if (!line_writes.exists(line))
        line_writes[line] = new();
      line_writes[line].items.push_back(write);
      if (!set_writes.exists(set))
        set_writes[set] = new();
      set_writes[set].items.push_back(write);
      case (kind)
        H_SCRUB:  scrub_writes.push_back(write);
        H_UPDATE: update_writes.push_back(write);
        default:  ;
      endcase
      current_write = write;
      return write;
    endfunction

    // The bank service of section 6.2, one cycle. A write that a snoop has
    // already proved done leaves the head at once.
    function void tick(longint cycle);
      hold head;
      resolve_waits(cycle);
      for (int b = 0; b < 4; b++) begin
        while (bank_queue[b].size() > 0) begin
          head = bank_queue[b][0];
          if (head.end_pos >= cycle)
            break;
          void'(bank_queue[b].pop_front());
          bank_head_start[b] = cycle;
        end
        if (bank_queue[b].size() == 0)
          continue;
        head = bank_queue[b][0];
        if (bank_head_start[b] < head.eligible)
          bank_head_start[b] = head.eligible;
        if (cycle - bank_head_start[b] >= WRITE_HEAD_LIMIT) begin
          if (cycle + WRITE_SLACK < head.bound)
            head.bound = cycle + WRITE_SLACK;
          void'(bank_queue[b].pop_front());
          bank_head_start[b] = cycle + 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Snoop in S1: the directory as the snoop sees it
    // ------------------------------------------------------------------------

    function void lookup(snoop_txn txn, longint cycle);
      bit [44:0] raw = '0;
      int        c = '0;
      int        u = '0;
      txn.looked_up = 1;
      txn.way       = -1;
      txn.state     = ST_I;
      for (int w = 0; w < WAYS; w++) begin
        raw = dir[txn.set][w];
        if (raw[33:0] == txn.dtag && (txn.way < 0 || raw[37:34] != ST_I)) begin
          if (txn.way >= 0 && txn.state != ST_I && raw[37:34] != ST_I)
            notes.push_back($sformatf("set %0d holds tag %09h in two valid ways", txn.set, txn.dtag));
          txn.way   = w;
          txn.state = raw[37:34];
        end
      end
      txn.set_class          = set_class(txn.set, c, u);
      txn.ways_correctable   = c;
      txn.ways_uncorrectable = u;
      txn.set_writes_open    = 0;
      if (set_writes.exists(txn.set))
        foreach (set_writes[txn.set].items[i])
          if (possible(set_writes[txn.set].items[i], cycle))
            txn.set_writes_open = 1;
      txn.scrub_unsure = scrubs_open(cycle) >= SCRUB_SETS;
      if (txn.own || !type_known(txn.kind))
        txn.predicted = R_NULL;
      else
        txn.predicted = partial_for(txn.kind, txn.state);
      txn.need_command = !txn.own && needs_command(txn.kind, txn.state);
      txn.need_slot    = !txn.own && needs_slot(txn.kind, txn.state);
    endfunction

    function int scrubs_open(longint cycle);
      int count = '0;
      count = 0;
      foreach (scrub_writes[i])
        if (possible(scrub_writes[i], cycle))
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Interval counts
    // ------------------------------------------------------------------------

    function void count_at(ref hold list[$], longint t, output int sure, output int maybe);
      sure  = 0;
      maybe = 0;
      foreach (list[i]) begin
        if (certain(list[i], t))
          sure++;
        if (possible(list[i], t))
          maybe++;
      end
    endfunction

    // Entries for capacity: a freed entry is free for S1 in its own cycle.
    function void entries_at(longint t, int skip, output int sure, output int maybe);
      sure  = 0;
      maybe = 0;
      foreach (entries[i]) begin
        if (entries[i].owner == skip)
          continue;
        if (entries[i].start_def <= t && t <= entries[i].capacity_def)
          sure++;
        if (entries[i].start_pos <= t && t <= entries[i].capacity_pos)
          maybe++;
      end
    endfunction

    // Live entries at the end of cycle t, after its allocation and frees
    function void live_after(longint t, output int sure, output int maybe);
      sure  = 0;
      maybe = 0;
      foreach (entries[i]) begin
        if (entries[i].start_def - 1 <= t && t <= entries[i].capacity_def)
          sure++;
        if (entries[i].start_pos - 1 <= t && t <= entries[i].capacity_pos + 1)
          maybe++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Partial response judgement, in cycle issue + 4
    // ------------------------------------------------------------------------

    function string judge(snoop_txn txn, bit [2:0] response, longint cycle);
      bit [CAUSES-1:0] allowed = '0;
      bit [CAUSES-1:0] required = '0;
      longint          t1 = '0;
      longint          t3 = '0;
      int              sure = '0;
      int              maybe = '0;
      bit              line_maybe = '0;
      bit              line_sure = '0;
      string           error;
      t1       = txn.issue + 1;
      t3       = txn.issue + 3;
      allowed  = '0;
      required = '0;
      error    = "";

      // reset and initialization. A snoop of a reserved type is never
      // retried (section 5.3), not even then.
      if ((txn.forced_retry || txn.issue < answer_from) && type_known(txn.kind)) begin
        allowed[CAUSE_INIT]  = 1;
        required[CAUSE_INIT] = 1;
      end

      if (!required[CAUSE_INIT] && type_known(txn.kind)) begin
        // collisions on the line
        line_maybe = 0;
        line_sure  = 0;
        foreach (entries[i])
          if (entries[i].line == txn.line && entries[i].owner != txn.id) begin
            if (possible(entries[i], t1))
              line_maybe = 1;
            if (certain(entries[i], t1))
              line_sure = 1;
          end
        if (line_writes.exists(txn.line))
          foreach (line_writes[txn.line].items[i]) begin
            hold write;
            write = line_writes[txn.line].items[i];
            if (possible(write, t1))
              line_maybe = 1;
            if (certain(write, t1))
              line_sure = 1;
          end
        // a snoop to the line of a reserved update
        if (reserved_at(t1) == txn.line) begin
          line_maybe = 1;
          line_sure  = 1;
        end
        allowed[CAUSE_COLLIDE]  = line_maybe;
        required[CAUSE_COLLIDE] = line_sure;

        // table full
        entries_at(t1, txn.id, sure, maybe);
        allowed[CAUSE_FULL]  = maybe >= DEPTH;
        required[CAUSE_FULL] = sure >= DEPTH;

        // bank reserved for a write that has waited
        for (int i = 0; i < bank_writes[txn.bank].size(); i++) begin
          hold write;
          write = bank_writes[txn.bank][i];
          if (write.start_pos > t1 - BANK_WAIT)
            break;
          if (possible(write, t1)) begin
            allowed[CAUSE_BANK] = 1;
            break;
          end
        end

        // ECC and refresh
        if (txn.set_class != 0)
          allowed[CAUSE_ECC] = 1;
        foreach (marks[i])
          if (marks[i].set == txn.set && mark_open(marks[i], t1))
            allowed[CAUSE_ECC] = 1;
        foreach (refreshes[i])
          if (refreshes[i].set == txn.set) begin
            if (possible(refreshes[i], t1) || possible(refreshes[i], t3))
              allowed[CAUSE_ECC] = 1;
            if (certain(refreshes[i], t1))
              required[CAUSE_ECC] = 1;
          end
        if (txn.set_class != 0 && !txn.set_writes_open && !txn.scrub_unsure)
          required[CAUSE_ECC] = 1;

        // buffer slot and place in S3
        if (txn.need_slot) begin
          count_at(slots, t3, sure, maybe);
          if (maybe >= BUFFER_SLOTS)
            allowed[CAUSE_RESOURCE] = 1;
          if (sure >= BUFFER_SLOTS)
            required[CAUSE_RESOURCE] = 1;
        end
        // One pool of places serves the write and the command, and every
        // snoop that needs a write also needs a command (interface
        // specification, section 6.4).
        if (txn.need_command) begin
          places_at(t3, sure, maybe);
          if (maybe >= PLACES)
            allowed[CAUSE_RESOURCE] = 1;
          if (sure >= PLACES)
            required[CAUSE_RESOURCE] = 1;
        end
        if (trace_resources) begin
          int ps = '0;
          int pm = '0;
          int ss = '0;
          int sm = '0;
          places_at(t3, ps, pm);
          count_at(slots, t3, ss, sm);
          $display("TRACE resources of #%0d in S3 %0d: places %0d to %0d, slots %0d to %0d, response %0d",
                   txn.id, t3, ps, pm, ss, sm, response);
        end

        // own-core rules, judged in S3
        if (txn.own) begin
          foreach (queue[i])
            if (queue[i].kind == H_COMMAND) begin
              if (possible(queue[i], t3))
                txn.own_command_maybe = 1;
              if (certain(queue[i], t3))
                txn.own_command_sure = 1;
            end
          if (txn.own_command_maybe)
            allowed[CAUSE_OWN] = 1;
          if (txn.own_command_sure)
            required[CAUSE_OWN] = 1;
          if ((txn.kind == T_UPGRADE || txn.kind == T_CASTOUT) && txn.state == ST_I) begin
            allowed[CAUSE_OWN] = 1;
            if (!line_maybe && txn.set_class == 0 && !allowed[CAUSE_ECC])
              required[CAUSE_OWN] = 1;
          end
        end

        // the drain flag of section 5.3, and a refresh that waits to start
        // (section 6.6), hold back other cores' commands
        if (txn.need_command) begin
          foreach (drains[i]) begin
            if (possible(drains[i], t3))
              allowed[CAUSE_RESOURCE] = 1;
            if (certain(drains[i], t3))
              required[CAUSE_RESOURCE] = 1;
          end
          foreach (waits[i]) begin
            if (possible(waits[i], t3))
              allowed[CAUSE_RESOURCE] = 1;
            if (certain(waits[i], t3))
              required[CAUSE_RESOURCE] = 1;
          end
        end
      end

      txn.allowed  = allowed;
      txn.required = required;
      txn.response = response;
      txn.judged   = 1;

      if (response == R_RETRY) begin
        if (allowed == '0) begin
          error = $sformatf("%s: RETRY, but no cause of section 5.3 holds (expected %0d)",
                            txn.text(), txn.predicted);
          if (trace_resources) begin
            int es = '0;
            int em = '0;
            int ps = '0;
            int pm = '0;
            live_after(t3, es, em);
            places_at(t3, ps, pm);
            $display("TRACE unexplained #%0d: live entries %0d to %0d, places %0d to %0d, sum %0d to %0d",
                     txn.id, es, em, ps, pm, es + ps, em + pm);
          end
          if (trace_resources)
            for (int i = 0; i < bank_writes[txn.bank].size(); i++)
              if (bank_writes[txn.bank][i].start_pos > t1 - 200)
                $display("TRACE write kind %0d line %011h set %0d entered %0d bound %0d end %0d",
                         bank_writes[txn.bank][i].kind, bank_writes[txn.bank][i].line,
                         bank_writes[txn.bank][i].set, bank_writes[txn.bank][i].start_pos,
                         bank_writes[txn.bank][i].bound, bank_writes[txn.bank][i].end_pos);
        end
      end
      else if (required != '0) begin
        error = $sformatf("%s: answered %0d, expected RETRY for cause %s",
                          txn.text(), response, causes_text(required));
        if (required[CAUSE_FULL] && trace_resources)
          foreach (entries[i])
            if (entries[i].owner != txn.id && entries[i].start_def <= t1 && t1 <= entries[i].capacity_def) begin
              snoop_txn o;
              o = find_txn(entries[i].owner);
              if (o != null)
                $display("TRACE live #%0d own %0d good %0d/%0d issue %0d cresp %0d/%0d resp %0d line %011h", o.id, o.own, o.own_good, o.own_good_cycle, o.issue, o.cresp_seen, o.cresp_cycle, o.response, o.line);
            end
      end
      else if (response != txn.predicted)
        error = $sformatf("%s: answered %0d, expected %0d (state %0d in way %0d)",
                          txn.text(), response, txn.predicted, txn.state, txn.way);

      record(txn, t1, t3, cycle);
      return error;
    endfunction

    // A place is held from its reservation in S3 until the later of its
    // write in the macro and its command accepted, or by a REFRESH command
    // until the L2 accepts it.
    function void places_at(longint t, output int sure, output int maybe);
      bit s = '0;
      bit m = '0;
      sure  = 0;
      maybe = 0;
      foreach (places[i]) begin
        s = certain(places[i], t);
        m = possible(places[i], t);
        foreach (places[i].parts[k]) begin
          if (certain(places[i].parts[k], t))
            s = 1;
          if (possible(places[i].parts[k], t))
            m = 1;
        end
        sure  += int'(s);
        maybe += int'(m);
      end
    endfunction

    // ------------------------------------------------------------------------
    // After the answer: entries, reservations, evidence and counters
    // ------------------------------------------------------------------------

    function void record(snoop_txn txn, longint t1, longint t3, longint cycle);
      bit retried = '0;
      bit bank_maybe = '0;
      bit reads = '0;
      bit error_set = '0;
      bit error_any = '0;
      int sure = '0;
      int maybe = '0;
      retried    = (txn.response == R_RETRY);
      bank_maybe = txn.allowed[CAUSE_BANK];

      if (txn.required[CAUSE_INIT] || !type_known(txn.kind)) begin
        count_answer(txn, cycle);
        return;
      end

      // entry
      txn.entry = new(H_ENTRY, txn.line, txn.set, retried ? NEVER : t1 + 1, t1 + 1);
      txn.entry.owner = txn.id;
      if (retried)
        txn.entry.finish_entry(t3, t3, t3, t3);
      entries.push_back(txn.entry);

      if (!retried) begin
        live_after(t1, sure, maybe);
        if (sure > peak_low)
          peak_low = sure;
        if (maybe > peak_high)
          peak_high = maybe;
        if (live.exists(txn.tag))
          notes.push_back($sformatf("tag %03h reused while live", txn.tag));
        live[txn.tag] = txn;
        if (txn.need_command) begin
          txn.place = new(H_PLACE, txn.line, txn.set, t3 + 1, t3 + 1);
          places.push_back(txn.place);
        end
        if (txn.need_slot) begin
          txn.buffer_slot = new(H_SLOT, txn.line, txn.set, t3 + 1, t3 + 1);
          slots.push_back(txn.buffer_slot);
        end
        evidence(txn, t1);
      end
      else
        live_after(t1, sure, maybe);
      if (maybe > peak_high)
        peak_high = maybe;

      // ECC side effects of the read. Every snoop that reads its bank counts
      // an error it finds and schedules the scrub or starts the refresh,
      // collisions included; only a snoop retried for a reserved bank does
      // not read.
      reads     = !bank_maybe;
      error_set = txn.set_class != 0 && !txn.set_writes_open && !txn.scrub_unsure;
      error_any = txn.set_class != 0 || has_mark(txn.set);
      if (retried && error_any) begin
        if (txn.set_class == 2 || txn.set_class == 0)
          uncorrectable_high++;
        if (txn.set_class == 1 || txn.set_class == 0 || txn.ways_correctable > 0)
          correctable_high++;
        if (reads && error_set) begin
          if (txn.set_class == 2)
            uncorrectable_low++;
          else
            correctable_low++;
        end
        last_error_set  = txn.set;
        last_error_sure = reads && error_set;
      end
      if (retried && txn.set_class == 1)
        schedule_scrub(txn, t3, reads);
      if (retried && txn.set_class == 2)
        schedule_refresh(txn, t1, t3, reads);

      // the drain flag: set by an own-core snoop retried for an unaccepted
      // L2 command, cleared by one answered normally
      if (txn.own) begin
        if (retried && txn.own_command_maybe)
          drain_set(t3, txn.own_command_sure &&
                        (txn.allowed & ((1 << CAUSE_OWN) - 1)) == '0);
        if (!retried)
          drain_clear(t3);
      end

      count_answer(txn, cycle);
    endfunction

    // A snoop answered normally proves that nothing held its line in S1 and
    // that its set read clean.
    function void evidence(snoop_txn txn, longint t1);
      if (line_writes.exists(txn.line))
        foreach (line_writes[txn.line].items[i]) begin
          hold write;
          write = line_writes[txn.line].items[i];
          if (write.start_def <= t1 && write.end_pos > t1 - 1)
            write.end_pos = t1 - 1;
        end
      foreach (marks[i])
        if (marks[i].set == txn.set && marks[i].fixed_at < t1 && marks[i].end_pos > t1 - 1)
          marks[i].end_pos = t1 - 1;
    endfunction

    function void schedule_scrub(snoop_txn txn, longint t3, bit sure);
      hold scrub;
      int  c = '0;
      int  u = '0;
      int  old_class = '0;
      foreach (scrub_writes[i])
        if (scrub_writes[i].set == txn.set && possible(scrub_writes[i], t3))
          return;
      if (!sure || scrubs_open(t3) >= SCRUB_SETS) begin
        notes.push_back($sformatf("scrub of set %0d not certain", txn.set));
        return;
      end
      scrub = add_write(H_SCRUB, -1, txn.set, t3);
      write_set(txn.set, -1, '0, ST_I, t3);
    endfunction

    function void schedule_refresh(snoop_txn txn, longint t1, longint t3, bit sure);
      expected_command wanted;
      int              tables = '0;
      int              s = '0;
      int              m = '0;
      bit              pushed = '0;
      bit              other_sure = '0;
      bit              other_maybe = '0;
      if (in_refresh(txn.set))
        return;
      tables = 0;
      foreach (refreshes[i])
        if (refreshes[i].end_pos == NEVER)
          tables++;
      places_at(t3, s, m);
      pushed = command_pushed(t3);

      // One refresh waits at a time, and while it waits no other starts.
      foreach (waits[i])
        if (waits[i].set != txn.set) begin
          if (certain(waits[i], t3))
            other_sure = 1;
          if (possible(waits[i], t3))
            other_maybe = 1;
        end
      if (other_sure)
        return;

      // a set starts no refresh while its last one is still being written
      foreach (refreshes[i])
        if (refreshes[i].set == txn.set && refreshes[i].end_pos != NEVER &&
            refreshes[i].end_pos + WRITE_HEAD_LIMIT * 8 + WRITE_SLACK >= t1)
          sure = 0;
      foreach (commands[i])
        if (commands[i].kind == C_REFRESH && commands[i].set == txn.set) begin
          // one that a write may have started becomes required
          if (commands[i].optional && sure && tables < REFRESH_SETS && !other_maybe && !pushed &&
              m < PLACES)
            commands[i].optional = 0;
          return;
        end
      wanted = new();
      wanted.kind           = C_REFRESH;
      wanted.set            = txn.set;
      wanted.time_processed = t3;
      wanted.window_low     = t1;
      wanted.window_high    = t3 + 2;
      wanted.optional       = !sure || tables >= REFRESH_SETS || other_maybe;
      wanted.txn            = txn;
      wanted.first_start    = NEVER;
      wanted.last_start     = NEVER;
      if (!pushed && m < PLACES) begin
        insert_command(wanted);
        if (!wanted.optional) begin
          enter_refresh(txn.set, t3 + 1, t3);
          void'(refresh_queued(txn.set, t3 + 1, t3));
        end
        return;
      end

      // The start lost to a combined-response command or found no free
      // place, or may have, so the refresh waits with its set. Its start is
      // resolved cycle by cycle in resolve_waits.
      wanted.window_high = NEVER;
      wanted.lost        = !wanted.optional && (pushed || s >= PLACES);
      wanted.start_wait  = new(H_WAIT, -1, txn.set, wanted.lost ? t3 + 1 : NEVER, t3 + 1);
      waits.push_back(wanted.start_wait);
      waiting.push_back(wanted);
      insert_command(wanted);
      if (!wanted.optional) begin
        enter_refresh(txn.set, NEVER, t3);
        wanted.refresh = refreshes[refreshes.size() - 1];
        wanted.place   = refresh_queued(txn.set, NEVER, t3 + 1);
      end
    endfunction

    function bit command_pushed(longint cycle);
      foreach (queue[i])
        if (queue[i].kind == H_COMMAND && queue[i].line != -1 && queue[i].start_pos == cycle)
          return 1;
      return 0;
    endfunction

    // A refresh that waits starts in the first cycle in which no
    // combined-response command is pushed and a place is free. The earliest
    // and the latest cycle that can be are found as the cycles pass.
    function void resolve_waits(longint cycle);
      expected_command wanted;
      bit              pushed = '0;
      int              s = '0;
      int              m = '0;
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        wanted = waiting[i];
        if (cycle < wanted.start_wait.start_pos)
          continue;
        pushed = command_pushed(cycle);
        places_at(cycle, s, m);
        if (wanted.first_start == NEVER && !pushed && s < PLACES) begin
          wanted.first_start = cycle;
          wanted.start_wait.end_def = cycle;
        end
        if (!pushed && m < PLACES)
          wait_resolved(wanted, cycle);
      end
    endfunction

    // The refresh has started in cycle 'last' at the latest.
    function void wait_resolved(expected_command wanted, longint last);
      foreach (waiting[i])
        if (waiting[i] == wanted) begin
          waiting.delete(i);
          break;
        end
      wanted.last_start = last;
      if (wanted.first_start == NEVER || wanted.first_start > last)
        wanted.first_start = last;
      wanted.start_wait.finish(last, last);
      wanted.window_high = (last > wanted.time_processed + 2) ? last : wanted.time_processed + 2;
      if (wanted.refresh != null)
        wanted.refresh.start_def = last + 1;
      if (wanted.place != null)
        wanted.place.start_def = last + 1;
    endfunction

    // Section 6.6 does not limit the refresh to errors that snoops find, so
    // the read of a read-modify-write may start one as well. The REFRESH is
    // then optional here, and a later snoop still requires one.
    function void refresh_by_write(int set, longint cycle, int ways);
      expected_command wanted;
      uncorrectable_high += ways;
      if (in_refresh(set))
        return;
      foreach (commands[i])
        if (commands[i].kind == C_REFRESH && commands[i].set == set)
          return;
      wanted = new();
      wanted.kind           = C_REFRESH;
      wanted.set            = set;
      wanted.time_processed = cycle;
      wanted.window_low     = cycle;
      wanted.window_high    = NEVER;
      wanted.optional       = 1;
      insert_command(wanted);
    endfunction

    // The flag clears by itself 256 cycles after it was set.
    function void drain_set(longint t, bit sure);
      hold drain;
      foreach (drains[i])
        if (drains[i].end_pos == NEVER) begin
          if (t + DRAIN_CYCLES + 4 > drains[i].bound)
            drains[i].bound = t + DRAIN_CYCLES + 4;
          if (sure && drains[i].start_def == NEVER) begin
            drains[i].start_def = t + 2;
            drains[i].end_def   = t + 1 + DRAIN_CYCLES;
          end
          return;
        end
      drain = new(H_DRAIN, -1, -1, sure ? t + 2 : NEVER, t);
      drain.bound = t + DRAIN_CYCLES + 4;
      if (sure)
        drain.end_def = t + 1 + DRAIN_CYCLES;
      drains.push_back(drain);
    endfunction

    function void drain_clear(longint t);
      foreach (drains[i])
        if (drains[i].end_pos == NEVER && drains[i].start_pos <= t)
          drains[i].finish(t - 1, t + 1);
    endfunction

    // A command counts as queued for the own-core exception of section 6.3,
    // and holds back an own-core update, from the cycle after the one that
    // pushed it up to the cycle in which the L2 accepts it.
    function bit command_held(longint n, bit sure);
      longint last = '0;
      foreach (queue[i])
        if (queue[i].kind == H_COMMAND) begin
          if (sure && queue[i].start_def != NEVER && queue[i].start_def + 1 <= n &&
              (queue[i].end_def == NEVER || n <= queue[i].end_def + 1))
            return 1;
          last = last_possible(queue[i]);
          if (!sure && queue[i].start_pos + 1 <= n && (last == NEVER || n <= last + 1))
            return 1;
        end
      return 0;
    endfunction

    // The L2 presents the update of an own-core line in cycle n. An update
    // that a queued command holds back, so that it is not accepted in cycle
    // n, sets the drain flag. One accepted in cycle n was not held back.
    function void own_update_presented(longint line, bit [1:0] kind, longint n, bit accepted);
      bit maybe = '0;
      bit sure = '0;
      if (accepted)
        return;
      foreach (own_wait[i])
        if (own_wait[i].line == line && own_wait[i].own_good_cycle <= n - 1) begin
          maybe = command_held(n - 1, 0) || command_held(n, 0);
          sure  = own_wait[i].own_good_cycle < n - 1 && command_held(n - 1, 1) &&
                  command_held(n, 1);
          if (maybe)
            drain_set(n, sure);
        end
    endfunction

    function void enter_refresh(int set, longint start_def, longint start_pos);
      hold refresh;
      refresh = new(H_REFRESH, -1, set, start_def, start_pos);
      refreshes.push_back(refresh);
      refresh_ways[set] = 0;
    endfunction

    // A refresh that waits to start does not hold writes yet.
    function bit refresh_begun(int set, longint cycle);
      foreach (refreshes[i])
        if (refreshes[i].set == set && refreshes[i].end_pos == NEVER && refreshes[i].start_def <= cycle)
          return 1;
      return 0;
    endfunction

    function bit in_refresh(int set);
      foreach (refreshes[i])
        if (refreshes[i].set == set && refreshes[i].end_pos == NEVER)
          return 1;
      return 0;
    endfunction

    function void insert_command(expected_command wanted);
      int at = '0;
      at = commands.size();
      while (at > 0 && commands[at - 1].time_processed > wanted.time_processed)
        at--;
      commands.insert(at, wanted);
    endfunction

    function void count_answer(snoop_txn txn, longint cycle);
      bit counted = '0;
      bit earlier_sure = '0;
      bit earlier_maybe = '0;
      counted = txn.issue >= count_from;
      if (txn.issue + 4 < count_from)
        return;
      if (txn.response != R_RETRY) begin
        lookups_high++;
        if (counted)
          lookups++;
        return;
      end
      earlier_sure  = 0;
      earlier_maybe = 0;
      for (int k = 0; k < CAUSES; k++) begin
        if (txn.allowed[k] && !earlier_sure)
          retry_high[k]++;
        if (txn.required[k] && !earlier_maybe && counted)
          retry_low[k]++;
        if (txn.required[k])
          earlier_sure = 1;
        if (txn.allowed[k])
          earlier_maybe = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Combined response
    // ------------------------------------------------------------------------

    function void cresp(bit [11:0] tag, bit [1:0] outcome, bit [3:0] supplier, longint port_cycle);
      longint   cycle = '0;
      snoop_txn txn;
      bit       good = '0;
      cycle = port_cycle + CRESP_DELAY;
      if (in_reset || !live.exists(tag))
        return;
      txn = live[tag];
      live.delete(tag);
      txn.cresp_seen  = 1;
      txn.cresp_cycle = cycle;
      txn.outcome     = outcome;
      good            = (outcome == O_GOOD || outcome == O_SUPPLIED);
      txn.chosen      = (outcome == O_SUPPLIED && supplier == core_id);

      // The entry is free for a snoop in S1 in the cycle the combined
      // response acts, but a snoop to the same line then still collides.
      if (txn.own) begin
        if (good) begin
          txn.own_good       = 1;
          txn.own_good_cycle = cycle;
          own_wait.push_back(txn);
        end
        else
          txn.entry.finish_entry(cycle, cycle, cycle - 1, cycle - 1);
        return;
      end
      txn.entry.finish_entry(cycle, cycle, cycle - 1, cycle - 1);
      acting.push_back(txn);
    endfunction

    // The write and the command of a combined response enter in the cycle it
    // acts, after any update accepted in that cycle (section 6.2).
    function void cresp_act(longint cycle);
      snoop_txn        txn;
      bit              good = '0;
      bit              write = '0;
      bit [3:0]        new_state = '0;
      bit              command = '0;
      bit [1:0]        command_kind = '0;
      bit [3:0]        command_state = '0;
      expected_command wanted;
      while (acting.size() > 0 && acting[0].cresp_cycle <= cycle) begin
        txn     = acting.pop_front();
        good    = (txn.outcome == O_GOOD || txn.outcome == O_SUPPLIED);
        write   = 0;
        command = 0;
        if (good)
          action_for(txn.kind, txn.state, txn.chosen, write, new_state, command,
                     command_kind, command_state);

        if (txn.place != null)
          txn.place.finish(cycle - 1, cycle);
        if (write) begin
          txn.write = add_write(H_WRITE, txn.line, txn.set, cycle);
          if (txn.place != null)
            txn.place.parts.push_back(txn.write);
          if (refresh_begun(txn.set, cycle)) begin
            txn.write.deferred = 1;
            void'(bank_queue[txn.set & 3].pop_back());
            deferred[txn.set].push_back(txn);
          end
          else
            apply_cresp_write(txn, new_state, cycle);
        end
        txn.command_kind = command_kind;

        if (command) begin
          txn.command = new(H_COMMAND, txn.line, txn.set, cycle, cycle);
          queue.push_back(txn.command);
          if (txn.place != null)
            txn.place.parts.push_back(txn.command);
          wanted = new();
          wanted.kind           = command_kind;
          wanted.set            = txn.set;
          wanted.way            = txn.way;
          wanted.tag            = txn.dtag;
          wanted.state          = command_state;
          wanted.time_processed = cycle;
          wanted.window_low     = cycle;
          wanted.window_high    = cycle;
          wanted.txn            = txn;
          insert_command(wanted);
        end

        if (txn.buffer_slot != null) begin
          if (!command || command_kind != C_SUPPLY)
            txn.buffer_slot.finish(cycle - 1, cycle);
        end
      end
    endfunction

    function void apply_cresp_write(snoop_txn txn, bit [3:0] new_state, longint cycle);
      bit [44:0] fixed = '0;
      int        way_class = '0;
      current_write = txn.write;
      way_class = way_decode(dir[txn.set][txn.way], fixed);
      if (way_class != 2 && fixed[33:0] == txn.dtag && fixed[37:34] != ST_I)
        write_set(txn.set, txn.way, txn.dtag, new_state, cycle);
    endfunction

    function bit [3:0] cresp_new_state(snoop_txn txn);
      bit       write = '0;
      bit [3:0] new_state = '0;
      bit       command = '0;
      bit [1:0] command_kind = '0;
      bit [3:0] command_state = '0;
      action_for(txn.kind, txn.state, txn.chosen, write, new_state, command,
                 command_kind, command_state);
      return new_state;
    endfunction

    // ------------------------------------------------------------------------
    // L2 update accepted in 'cycle'
    // ------------------------------------------------------------------------

    function void update(bit [1:0] kind, int set, int way, bit [33:0] tag, bit [3:0] state,
                         longint cycle);
      longint line = '0;
      hold    write;
      line  = {tag, set[9:0]};
      write = add_write(H_UPDATE, line, set, cycle + 1);
      write.end_def  = cycle + 1;
      write.eligible = cycle + 1;
      write_set(set, way, tag, (kind == U_EVICT) ? ST_I : state, cycle);

      // own-core entry freed by the update that names its line, any kind
      // but REFRESH
      for (int i = 0; i < own_wait.size(); i++)
        if (own_wait[i].line == line && kind != U_REFRESH) begin
          own_wait[i].entry.finish_entry(cycle, cycle, cycle - 1, cycle);
          own_wait[i].own_update_cycle = cycle;
          own_freed.push_back(own_wait[i]);
          own_wait.delete(i);
          break;
        end

      if (kind == U_REFRESH && refresh_ways.exists(set) && in_refresh(set)) begin
        refresh_ways[set] = refresh_ways[set] | (1 << way);
        if (refresh_ways[set] == 8'hff)
          leave_refresh(set, cycle);
      end
    endfunction

    function void leave_refresh(int set, longint cycle);
      snoop_txn txn;
      foreach (refreshes[i])
        if (refreshes[i].set == set && refreshes[i].end_pos == NEVER)
          refreshes[i].finish(cycle, cycle + 1);
      refresh_ways.delete(set);
      if (deferred.exists(set)) begin
        while (deferred[set].size() > 0) begin
          txn = deferred[set].pop_front();
          txn.write.eligible = cycle + 1;
          bank_queue[set & 3].push_back(txn.write);
          current_write = txn.write;
          apply_cresp_write(txn, cresp_new_state(txn), cycle);
        end
        deferred.delete(set);
      end
    endfunction

    // ------------------------------------------------------------------------
    // L2 command accepted in 'cycle'
    // ------------------------------------------------------------------------

    function string command(bit [63:0] word, longint cycle);
      bit [1:0]        kind = '0;
      int              set = '0;
      int              way = '0;
      bit [33:0]       tag = '0;
      bit [3:0]        state = '0;
      int              slot = '0;
      expected_command wanted;
      int              at = '0;
      kind  = word[1:0];
      set   = int'(word[11:2]);
      way   = int'(word[14:12]);
      tag   = word[48:15];
      state = word[52:49];
      slot  = int'(word[57:53]);
      if (word[63:58] != 0)
        return $sformatf("L2 command %016h in cycle %0d: reserved bits 63:58 not 0", word, cycle);

      if (kind == C_REFRESH) begin
        if (way != 0 || tag != 0 || state != 0 || slot != 0)
          return $sformatf("REFRESH command %016h in cycle %0d: way, tag, state and slot must be 0",
                           word, cycle);
        at = -1;
        foreach (commands[i])
          if (commands[i].kind == C_REFRESH && commands[i].set == set) begin
            at = i;
            break;
          end
        if (at < 0) begin
          // The L2 may take the REFRESH of a snoop's error in the cycle that
          // its partial response is judged, before it is expected here.
          int c = '0;
          int u = '0;
          if (set_class(set, c, u) == 2 && !in_refresh(set)) begin
            enter_refresh(set, cycle, cycle);
            return "";
          end
          return $sformatf("REFRESH command for set %0d in cycle %0d was not expected", set, cycle);
        end
        for (int i = 0; i < at; i++)
          if (commands[i].kind != C_REFRESH && commands[i].time_processed < commands[at].window_low)
            return $sformatf("REFRESH command for set %0d in cycle %0d passed an earlier command for set %0d",
                             set, cycle, commands[i].set);
        wanted = commands[at];
        if (wanted.start_wait != null) begin
          if (wanted.lost && cycle <= wanted.first_start)
            return $sformatf("REFRESH command for set %0d in cycle %0d: its refresh lost its start and cannot start before cycle %0d (section 6.6)",
                             set, cycle, wanted.first_start);
          if (wanted.lost)
            foreach (commands[i])
              if (commands[i].kind != C_REFRESH && commands[i].time_processed < wanted.first_start)
                return $sformatf("REFRESH command for set %0d in cycle %0d passed the command for set %0d pushed in cycle %0d while it waited (section 3.5)",
                                 set, cycle, commands[i].set, commands[i].time_processed);
          if (wanted.last_start == NEVER)
            wait_resolved(wanted, cycle - 1);
        end
        commands.delete(at);
        if (wanted.optional)
          enter_refresh(set, cycle, cycle);
        else
          refresh_accepted(set, cycle);
        return "";
      end

      at = -1;
      foreach (commands[i])
        if (commands[i].kind != C_REFRESH) begin
          at = i;
          break;
        end
      if (at < 0)
        return $sformatf("L2 command %016h in cycle %0d was not expected", word, cycle);
      for (int i = 0; i < at; i++)
        if (!commands[i].optional && commands[i].window_high < commands[at].time_processed)
          return $sformatf("L2 command %016h in cycle %0d passed the REFRESH command of set %0d",
                           word, cycle, commands[i].set);
      wanted = commands[at];
      if (kind == 2'd3 || kind != wanted.kind || set != wanted.set || way != wanted.way ||
          tag != wanted.tag || state != wanted.state)
        return $sformatf("L2 command %016h in cycle %0d: expected kind %0d set %0d way %0d tag %09h state %0d for %s",
                         word, cycle, wanted.kind, wanted.set, wanted.way, wanted.tag, wanted.state,
                         wanted.txn.text());
      if (kind == C_SUPPLY) begin
        if (slot_busy[slot] != 0)
          return $sformatf("SUPPLY command in cycle %0d names slot %0d, which still holds a line",
                           cycle, slot);
      end
      else if (slot != 0)
        return $sformatf("L2 command %016h in cycle %0d: slot must be 0", word, cycle);
      commands.delete(at);
      // drop optional refreshes that this command has passed
      for (int i = at - 1; i >= 0; i--)
        if (commands[i].optional && commands[i].window_high < wanted.time_processed)
          commands.delete(i);
      wanted.txn.command.finish(cycle - 1, cycle);
      wanted.txn.slot = slot;
      if (kind == C_SUPPLY) begin
        slot_busy[slot] = 1;
        last_supply     = wanted.txn;
      end
      return "";
    endfunction

    // The L2 has accepted a SUPPLY and returns these beats.
    function void supply_data(snoop_txn txn, bit [255:0] beat0, bit [255:0] beat1,
                              bit [255:0] beat2, bit [255:0] beat3);
      expected_line line;
      line = new();
      line.tag     = txn.tag;
      line.slot    = txn.slot;
      line.data[0] = beat0;
      line.data[1] = beat1;
      line.data[2] = beat2;
      line.data[3] = beat3;
      line.sent    = 0;
      line.txn     = txn;
      lines.push_back(line);
    endfunction

    // A refresh command takes a place until the L2 accepts it.
    function hold refresh_queued(int set, longint start_def, longint start_pos);
      hold place;
      place = new(H_COMMAND, -1, set, start_def, start_pos);
      queue.push_back(place);
      places.push_back(place);
      return place;
    endfunction

    function void refresh_accepted(int set, longint cycle);
      foreach (queue[i])
        if (queue[i].kind == H_COMMAND && queue[i].line == -1 && queue[i].set == set &&
            queue[i].end_pos == NEVER) begin
          queue[i].finish(cycle - 1, cycle);
          break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Data ring beat in 'cycle'
    // ------------------------------------------------------------------------

    function string beat(bit [287:0] word, longint cycle);
      expected_line line;
      bit [31:0]    header = '0;
      if (lines.size() == 0)
        return $sformatf("data ring beat %08h in cycle %0d was not expected", word[31:0], cycle);
      line   = lines[0];
      header = {10'd0, core_id, 2'(line.sent), line.tag[11:8], line.tag};
      if (word[31:0] != header)
        return $sformatf("data ring beat in cycle %0d: header %08h, expected %08h", cycle,
                         word[31:0], header);
      if (word[287:32] != line.data[line.sent])
        return $sformatf("data ring beat %0d of tag %03h in cycle %0d: data differs from the L2's",
                         line.sent, line.tag, cycle);
      line.sent++;
      if (line.sent == 4) begin
        void'(lines.pop_front());
        interventions++;
        slot_busy[line.slot] = 0;
        if (line.txn.buffer_slot != null)
          line.txn.buffer_slot.finish(cycle, cycle + 1);
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // L2 update readiness (section 6.3), judged for cycle n + 1
    // ------------------------------------------------------------------------

    // Returns 2 when ready must be 0, 1 when it may be 0, 0 when it must be 1.
    function int update_block(longint line, longint n, bit snoop_sure, bit snoop_maybe);
      int block = '0;
      int sure = '0;
      int maybe = '0;
      block = 0;
      if (n + 1 < ready_from)
        return 2;
      foreach (entries[i])
        if (entries[i].line == line) begin
          bit held_sure = '0;
          bit held_maybe = '0;
          held_sure  = entry_holds_update(entries[i], n, 1);
          held_maybe = entry_holds_update(entries[i], n, 0);
          if (held_sure)
            block = 2;
          else if (held_maybe && block < 1)
            block = 1;
        end
      foreach (queue[i])
        if (queue[i].kind == H_COMMAND && queue[i].line == line) begin
          if (certain(queue[i], n))
            block = 2;
          else if (possible(queue[i], n) && block < 1)
            block = 1;
        end
      foreach (own_wait[i])
        if (own_wait[i].line == line && own_wait[i].own_good_cycle <= n) begin
          if (own_wait[i].own_good_cycle < n && command_held(n, 1))
            block = 2;
          else if (command_held(n, 0) && block < 1)
            block = 1;
        end
      // The readiness is judged some cycles late, when the update that freed
      // an own-core entry may already have left own_wait.
      foreach (own_freed[i])
        if (own_freed[i].line == line && own_freed[i].own_good_cycle <= n &&
            n < own_freed[i].own_update_cycle) begin
          if (own_freed[i].own_good_cycle < n && command_held(n, 1))
            block = 2;
          else if (command_held(n, 0) && block < 1)
            block = 1;
        end
      // snoops no longer hold back a reserved update
      if (reserved_at(n) == line) begin
        snoop_sure  = 0;
        snoop_maybe = 0;
      end
      if (snoop_sure)
        block = 2;
      else if (snoop_maybe && block < 1)
        block = 1;
      sure  = 0;
      maybe = 0;
      foreach (update_writes[i])
        if (update_writes[i].start_pos <= n && possible(update_writes[i], n))
          maybe++;
      if (maybe >= UPDATE_ENTRIES && block < 1)
        block = 1;
      return block;
    endfunction

    function bit entry_holds_update(hold entry, longint n, bit sure);
      snoop_txn txn;
      longint   last = '0;
      txn = find_txn(entry.owner);
      if (txn == null)
        return 0;
      if (entry.start_def == NEVER)
        return sure ? 0 : (entry.start_pos - 1 <= n && n <= entry.end_pos);
      last = entry.end_pos;
      if (txn.own && txn.own_good)
        last = txn.own_good_cycle;
      if (sure) begin
        if (txn.own && txn.own_good)
          last = txn.own_good_cycle - 1;
        else
          last = entry.end_def;
        return entry.start_def - 1 <= n && n <= last;
      end
      return entry.start_pos - 1 <= n && n <= last;
    endfunction

    snoop_txn by_id[int];

    function void remember(snoop_txn txn);
      by_id[txn.id] = txn;
    endfunction

    function snoop_txn find_txn(int id);
      if (by_id.exists(id))
        return by_id[id];
      return null;
    endfunction

    // ------------------------------------------------------------------------
    // Housekeeping
    // ------------------------------------------------------------------------

    function void prune(longint cycle);
      longint old = '0;
      old = cycle - 128;
      prune_list(entries, old);
      prune_list(writes, old);
      prune_list(scrub_writes, old);
      prune_list(update_writes, old);
      for (int b = 0; b < 4; b++)
        prune_list(bank_writes[b], old);
      foreach (line_writes[line]) begin
        prune_list(line_writes[line].items, old);
        if (line_writes[line].items.size() == 0)
          line_writes.delete(line);
      end
      foreach (set_writes[set]) begin
        prune_list(set_writes[set].items, old);
        if (set_writes[set].items.size() == 0)
          set_writes.delete(set);
      end
      prune_list(places, old);
      prune_list(queue, old);
      prune_list(slots, old);
      prune_list(marks, old);
      prune_list(drains, old);
      prune_list(refreshes, old);
      prune_list(waits, old);
      foreach (reserved_line[c])
        if (c < old)
          reserved_line.delete(c);
      for (int i = own_freed.size() - 1; i >= 0; i--)
        if (own_freed[i].own_update_cycle < old)
          own_freed.delete(i);
      foreach (by_id[id])
        if (by_id[id].issue < old && !live.exists(by_id[id].tag) &&
            (by_id[id].entry == null || last_possible(by_id[id].entry) < old) &&
            !by_id[id].own_good)
          by_id.delete(id);
    endfunction

    function void prune_list(ref hold list[$], longint old);
      int keep = '0;
      keep = 0;
      for (int i = 0; i < list.size(); i++)
        if (last_possible(list[i]) >= old || (list[i].kind == H_ECC && list[i].fixed_at == NEVER)) begin
          list[keep] = list[i];
          keep++;
        end
      while (list.size() > keep)
        void'(list.pop_back());
    endfunction

    function int required_commands();
      int count = '0;
      count = 0;
      foreach (commands[i])
        if (!commands[i].optional)
          count++;
      return count;
    endfunction

    // Nothing of the agent is still in flight.
    function bit quiet(longint cycle);
      int s = '0;
      int m = '0;
      if (live.size() != 0 || own_wait.size() != 0 || lines.size() != 0 || acting.size() != 0)
        return 0;
      foreach (commands[i])
        if (!commands[i].optional)
          return 0;
      if (deferred.size() != 0)
        return 0;
      foreach (refreshes[i])
        if (refreshes[i].end_pos == NEVER)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
