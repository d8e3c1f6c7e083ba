// ============================================================================
// l2_agent.sv - L2 cache side of the testbench
// ============================================================================

package l2_agent;

  import snoop_agent_model::*;
  import tb_base::*;

  class l2_update;
    bit [1:0]  kind = '0;
    int        set = '0;
    int        way = '0;
    bit [33:0] tag = '0;
    bit [3:0]  state = '0;
    longint    presented = '0;

    function bit [63:0] word();
      return {11'd0, state, tag, 3'(way), 10'(set), kind};
    endfunction

    function longint line();
      return {tag, 10'(set)};
    endfunction
  endclass

  class l2_beat;
    bit [255:0] data = '0;
    longint     due = '0;
  endclass

  // An own-core request waiting for its combined response
  class own_request;
    bit [3:0]  kind = '0;
    int        set = '0;
    bit [33:0] tag = '0;
    snoop_txn  txn;
  endclass

  class l2_agent;
    random_source rng;

    bit [33:0] tag     [SETS][WAYS];
    bit [3:0]  state   [SETS][WAYS];
    int        version [longint];
    longint    data_due [longint];

    l2_update   updates[$];
    l2_beat     beats  [$];
    own_request owns   [$];

    // L2 behaviour
    int     ready_percent = '0;
    longint stall_until = '0;
    bit     stall = '0;
    bit     hold_refresh = '0;
    l2_update held_refresh[$];
    int     data_low = '0;
    int     data_high = '0;
    int     gap_percent = '0;

    int     accepted_updates = '0;
    int     accepted_commands = '0;

    // accepted commands, kept while a run asks for them
    bit        log_commands = '0;
    longint    command_cycles[$];
    bit [63:0] command_words [$];
    longint last_beat_due = '0;

    function new(random_source rng);
      this.rng           = rng;
      this.ready_percent = 90;
      this.data_low      = 2;
      this.data_high     = 8;
      this.gap_percent   = 10;
      clear();
    endfunction

    function void clear();
      foreach (tag[s, w]) begin
        tag[s][w]   = '0;
        state[s][w] = ST_I;
      end
      version.delete();
      data_due.delete();
      updates.delete();
      beats.delete();
      owns.delete();
      held_refresh.delete();
      hold_refresh  = 0;
      stall_until   = 0;
      stall         = 0;
      last_beat_due = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Contents
    // ------------------------------------------------------------------------

    function int find(int set, bit [33:0] line_tag);
      for (int w = 0; w < WAYS; w++)
        if (tag[set][w] == line_tag && state[set][w] != ST_I)
          return w;
      return -1;
    endfunction

    // A way for a new line: one that held the tag, else an invalid one
    function int free_way(int set, bit [33:0] line_tag);
      for (int w = 0; w < WAYS; w++)
        if (tag[set][w] == line_tag)
          return w;
      for (int w = 0; w < WAYS; w++)
        if (state[set][w] == ST_I)
          return w;
      return -1;
    endfunction

    function int line_version(longint line);
      if (!version.exists(line))
        version[line] = 0;
      return version[line];
    endfunction

    // ------------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------------

    function void send(bit [1:0] kind, int set, int way, bit [33:0] line_tag, bit [3:0] new_state);
      l2_update item;
      item = new();
      item.kind  = kind;
      item.set   = set;
      item.way   = way;
      item.tag   = line_tag;
      item.state = new_state;
      item.presented = -1;
      updates.push_back(item);
      if (kind != U_REFRESH) begin
        tag[set][way]   = line_tag;
        state[set][way] = (kind == U_EVICT) ? ST_I : new_state;
      end
    endfunction

    function void allocate(int set, int way, bit [33:0] line_tag, bit [3:0] new_state);
      send(U_ALLOCATE, set, way, line_tag, new_state);
    endfunction

    function void evict(int set, int way);
      send(U_EVICT, set, way, tag[set][way], ST_I);
    endfunction

    function l2_update head(longint cycle);
      if (updates.size() == 0)
        return null;
      if (updates[0].presented < 0)
        updates[0].presented = cycle;
      return updates[0];
    endfunction

    // The REFRESH updates of a set that were held back, in their order
    function void release_refresh(int set);
      for (int i = held_refresh.size() - 1; i >= 0; i--)
        if (held_refresh[i].set == set) begin
          updates.push_back(held_refresh[i]);
          held_refresh.delete(i);
        end
    endfunction

    function void update_taken();
      void'(updates.pop_front());
      accepted_updates++;
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // It takes no SUPPLY or STATE for a line of its own request whose data
    // has not arrived yet.
    function bit ready(longint cycle, bit valid, bit [63:0] word);
      longint line = '0;
      if (stall || cycle < stall_until)
        return 0;
      if (valid && word[1:0] != C_REFRESH) begin
        line = {word[48:15], word[11:2]};
        if (data_due.exists(line)) begin
          if (data_due[line] > cycle)
            return 0;
        end
      end
      return chance(rng, ready_percent);
    endfunction

    // Returns the line's data for a SUPPLY.
    function void command(bit [63:0] word, longint cycle, output bit [255:0] data [4]);
      bit [1:0]  kind = '0;
      int        set = '0;
      int        way = '0;
      bit [33:0] line_tag = '0;
      bit [3:0]  new_state = '0;
      l2_beat    beat;
      longint    due = '0;
      kind      = word[1:0];
      set       = int'(word[11:2]);
      way       = int'(word[14:12]);
      line_tag  = word[48:15];
      new_state = word[52:49];
      accepted_commands++;
      if (log_commands) begin
        command_cycles.push_back(cycle);
        command_words.push_back(word);
      end
      foreach (data[b])
        data[b] = '0;
      case (kind)
        C_SUPPLY: begin
          for (int b = 0; b < 4; b++)
            data[b] = line_data({line_tag, 10'(set)}, line_version({line_tag, 10'(set)}), b);
          due = cycle + between(rng, data_low, data_high);
          if (due <= last_beat_due)
            due = last_beat_due + 1;
          for (int b = 0; b < 4; b++) begin
            beat = new();
            beat.data = data[b];
            beat.due  = due;
            beats.push_back(beat);
            due += chance(rng, gap_percent) ? between(rng, 2, 4) : 1;
          end
          last_beat_due = due - 1;
          if (tag[set][way] == line_tag)
            state[set][way] = new_state;
        end
        C_STATE: begin
          if (tag[set][way] == line_tag)
            state[set][way] = new_state;
        end
        C_REFRESH: begin
          for (int w = 0; w < WAYS; w++)
            send(U_REFRESH, set, w, tag[set][w], state[set][w]);
          if (hold_refresh)
            repeat (WAYS)
              held_refresh.push_back(updates.pop_back());
        end
        default: ;
      endcase
    endfunction

    function l2_beat beat_now(longint cycle);
      if (beats.size() == 0 || beats[0].due > cycle)
        return null;
      return beats.pop_front();
    endfunction

    // ------------------------------------------------------------------------
    // Own-core requests
    // ------------------------------------------------------------------------

    function void own_issued(snoop_txn txn);
      own_request request;
      request = new();
      request.kind = txn.kind;
      request.set  = txn.set;
      request.tag  = txn.dtag;
      request.txn  = txn;
      owns.push_back(request);
    endfunction

    // The combined response of an own-core snoop. On GOOD the L2 reports the
    // line at once, which frees the agent's entry.
    function void own_done(snoop_txn txn, bit good, bit [1:0] outcome, longint cycle);
      own_request request;
      int         way = '0;
      int         victim = '0;
      request = null;
      foreach (owns[i])
        if (owns[i].txn == txn) begin
          request = owns[i];
          owns.delete(i);
          break;
        end
      if (request == null)
        return;
      if (!good)
        return;
      data_due[{request.tag, 10'(request.set)}] = cycle + between(rng, 3, 20);
      way = find(request.set, request.tag);
      case (request.kind)
        T_READ: begin
          if (way < 0) begin
            way = free_way(request.set, request.tag);
            if (way < 0) begin
              victim = below(rng, WAYS);
              for (int w = 0; w < WAYS; w++)
                if (state[request.set][w] == ST_S || state[request.set][w] == ST_SL)
                  victim = w;
              evict(request.set, victim);
              way = victim;
            end
            allocate(request.set, way, request.tag, (outcome == O_GOOD) ? ST_SL : ST_S);
          end
          else
            send(U_STATE, request.set, way, request.tag, state[request.set][way]);
        end
        T_RFO, T_UPGRADE: begin
          if (way < 0) begin
            way = free_way(request.set, request.tag);
            if (way < 0) begin
              victim = below(rng, WAYS);
              evict(request.set, victim);
              way = victim;
            end
            allocate(request.set, way, request.tag, ST_M);
          end
          else
            send(U_STATE, request.set, way, request.tag, ST_M);
          version[{request.tag, 10'(request.set)}] = line_version({request.tag, 10'(request.set)}) + 1;
        end
        T_CASTOUT: begin
          if (way < 0)
            way = free_way(request.set, request.tag);
          if (way < 0)
            way = 0;
          send(U_EVICT, request.set, way, request.tag, ST_I);
        end
        default: ;
      endcase
    endfunction

    function bit idle();
      return updates.size() == 0 && beats.size() == 0 && owns.size() == 0;
    endfunction
  endclass

endpackage
