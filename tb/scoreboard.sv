// ============================================================================
// scoreboard.sv - cycle stepping and checks of the nest ports
// ============================================================================

package scoreboard;

  import snoop_agent_model::*;
  import tb_base::*;
  import ring_agent::*;
  import l2_agent::*;

  class ready_record;
    longint n = '0;
    bit     valid = '0;
    bit     accepted = '0;
    longint line = '0;
    bit     in_reset = '0;
    bit     seen = '0;
    bit     ready_next = '0;
  endclass

  class nest_env;
    agent_model   model;
    ring_agent    ring;
    l2_agent      l2;
    random_source rng;
    bit [3:0]     core_id = '0;

    snoop_request pipe[$];
    snoop_txn     by_issue[longint];

    // nest reset pin, and a pulse of it that falls and rises between two edges
    bit     reset_n = '0;
    bit     reset_request = '0;
    longint reset_low_at = '0;
    longint release_edge = '0;
    bit     pulse_request = '0;
    bit     pulse_now = '0;

    // data ring credits: beats sent and not yet credited stay below
    // CREDIT_INIT, which a write changes at once; credit_limit is the larger
    // of the old and new value while a write crosses to the nest side.
    int     outstanding = '0;
    int     credit_init = CREDIT_RESET;
    int     credit_limit = CREDIT_RESET;

    // intervention port hold check
    bit        last_command_valid = '0;
    bit        last_command_ready = '0;
    bit [63:0] last_command = '0;

    ready_record ready_log[$];
    bit          reset_noise = '0;

    // throughput window
    longint window_start = '0;
    longint window_end = '0;
    longint window_lookups = '0;
    longint window_retries = '0;
    longint window_snoops = '0;
    bit     window_strict = '0;

    bit [63:0] signature = '0;
    longint line_busy[longint];
    int     next_id = '0;
    longint snoops_issued = '0;
    longint retries_seen = '0;
    longint answers_seen = '0;
    longint last_activity = '0;

    function new(random_source rng, bit [3:0] core_id);
      this.rng           = rng;
      this.core_id       = core_id;
      this.model         = new(core_id);
      this.ring          = new(rng, core_id);
      this.l2            = new(rng);
      this.reset_n       = 0;
      this.reset_request = 0;
      this.reset_low_at  = 0;
      this.release_edge  = NEVER;
      this.window_start  = NEVER;
      this.window_end    = NEVER;
    endfunction

    // ------------------------------------------------------------------------
    // Line bookkeeping for the stimulus
    // ------------------------------------------------------------------------

    function void touch(longint line, longint busy_until);
      if (!line_busy.exists(line) || line_busy[line] < busy_until)
        line_busy[line] = busy_until;
    endfunction

    function bit line_free(longint line, longint cycle);
      return !line_busy.exists(line) || line_busy[line] < cycle;
    endfunction

    function bit quiet();
      return pipe.size() == 0 && ring.idle() && l2.idle() && model.quiet(nest_cycle);
    endfunction

    // ------------------------------------------------------------------------
    // One clk_nest cycle: outputs of the cycle in, inputs of the cycle out
    // ------------------------------------------------------------------------

    function void step(longint cycle,
                       logic presp_valid, logic [31:0] presp,
                       logic data_valid, logic [287:0] data_beat,
                       logic update_ready, logic command_valid, logic [63:0] command_word,
                       output bit snoop_valid, output bit [127:0] flit,
                       output bit cresp_valid, output bit [31:0] cresp_word,
                       output bit credit,
                       output bit update_valid, output bit [63:0] update_word,
                       output bit command_ready,
                       output bit l2_valid, output bit [255:0] l2_data,
                       output bit reset_out);
      bit           was_high = '0;
      bit           in_reset = '0;
      snoop_request request;
      cresp_item    item;
      l2_update     head;
      l2_beat       beat;
      bit [255:0]   data [4];
      string        error;
      snoop_txn     txn;
      ready_record  record;

      // The reset is asserted from edge A0 to edge E0 + 1, so the cycle that
      // ends at the release edge is still in reset (section 9.1).
      nest_cycle = cycle;
      was_high   = reset_n;
      in_reset   = !reset_n || cycle == release_edge + 1;

      snoop_valid   = 0;
      flit          = '0;
      cresp_valid   = 0;
      cresp_word    = '0;
      credit        = 0;
      update_valid  = 0;
      update_word   = '0;
      command_ready = 0;
      l2_valid      = 0;
      l2_data       = '0;

      // ---------------- outputs of the cycle -------------------------------
      if (cycle > 8) begin
        if ($isunknown({presp_valid, data_valid, update_ready, command_valid}))
          fail($sformatf("a valid or ready output is unknown: presp %b data %b ready %b command %b",
                         presp_valid, data_valid, update_ready, command_valid));
      end
      if (in_reset && cycle > 8) begin
        if (data_valid === 1'b1)
          fail("ring_data_valid is 1 in nest reset");
        if (command_valid === 1'b1)
          fail("l2_intervene_valid is 1 in nest reset");
        if (update_ready === 1'b1)
          fail("l2_update_ready is 1 in nest reset");
      end

      // ---------------- inputs of the cycle --------------------------------
      // Conditions here stay simple and nested: Verilator 5.046 folds a
      // compound test of a handle that a method call assigned.
      item    = null;
      head    = null;
      beat    = null;
      request = ring.next_snoop(cycle);
      if (in_reset) begin
        command_ready = chance(rng, 50);
        // transfers that the agent must ignore while in reset
        if (reset_noise) begin
          cresp_valid = chance(rng, 50);
          cresp_word  = 32'(rng.next());
          credit      = chance(rng, 50);
          l2_valid    = chance(rng, 30);
          l2_data     = rng.wide();
        end
      end
      else begin
        item = ring.cresp_now(cycle);
        if (item == null) begin
          if (chance(rng, ring.stray_percent))
            item = stray_cresp();
        end
        credit        = ring.credit_now(cycle);
        head          = l2.head(cycle);
        command_ready = l2.ready(cycle, command_valid === 1'b1, command_word);
        beat          = l2.beat_now(cycle);
      end

      // ---------------- transfers ------------------------------------------
      if (item != null) begin
        if (trace)
          $display("TRACE %0d cresp tag %03h outcome %0d supplier %0d", cycle, item.tag, item.outcome, item.supplier);
        cresp_valid = 1;
        cresp_word  = {12'd0, item.supplier, 2'd0, item.outcome, item.tag};
        model.cresp(item.tag, item.outcome, item.supplier, cycle);
        if (item.txn != null) begin
          if (item.txn.own)
            l2.own_done(item.txn, item.outcome == O_GOOD || item.outcome == O_SUPPLIED,
                        item.outcome, cycle);
        end
        last_activity = cycle;
      end

      if (head != null) begin
        update_valid = 1;
        update_word  = head.word();
        model.own_update_presented(head.line(), head.kind, cycle, update_ready === 1'b1);
        if (trace)
          $display("TRACE %0d update %016h line %011h ready %b", cycle, head.word(), head.line(), update_ready);
        if (update_ready === 1'b1) begin
          model.update(head.kind, head.set, head.way, head.tag, head.state, cycle);
          touch(head.line(), cycle + 160);
          l2.update_taken();
          last_activity = cycle;
        end
      end

      if (head != null)
        model.update_port(cycle, 1, update_ready === 1'b1, head.line());
      else
        model.update_port(cycle, 0, 0, -1);

      model.cresp_act(cycle);

      if (!in_reset && last_command_valid && !last_command_ready) begin
        if (command_valid !== 1'b1 || command_word !== last_command)
          fail($sformatf("l2_intervene dropped or changed before it was accepted (%016h then %016h)",
                         last_command, command_word));
      end
      if (command_valid === 1'b1 && command_ready && !in_reset) begin
        if (trace)
          $display("TRACE %0d command %016h", cycle, command_word);
        model.last_supply = null;
        error = model.command(command_word, cycle);
        if (error != "")
          fail(error);
        l2.command(command_word, cycle, data);
        if (model.last_supply != null)
          model.supply_data(model.last_supply, data[0], data[1], data[2], data[3]);
        touch({command_word[48:15], command_word[11:2]}, cycle + 160);
        last_activity = cycle;
      end
      last_command_valid = (command_valid === 1'b1) && !in_reset;
      last_command_ready = command_ready;
      last_command       = command_word;

      if (data_valid === 1'b1 && !in_reset) begin
        if (outstanding >= credit_limit)
          fail($sformatf("data ring beat sent with %0d beats not yet credited and CREDIT_INIT %0d",
                         outstanding, credit_limit));
        error = model.beat(data_beat, cycle);
        if (error != "")
          fail(error);
        ring.beat_sent(cycle);
        last_activity = cycle;
      end
      if (!in_reset)
        outstanding += ((data_valid === 1'b1) ? 1 : 0) - int'(credit);

      if (beat != null) begin
        l2_valid = 1;
        l2_data  = beat.data;
      end

      // ---------------- partial response of the snoop from cycle - 4 -------
      answer(cycle, presp_valid, presp);

      // ---------------- S1 of the snoop from cycle - 1 ---------------------
      if (by_issue.exists(cycle - 1))
        model.lookup(by_issue[cycle - 1], cycle);
      model.tick(cycle);

      // ---------------- snoop of the cycle ---------------------------------
      if (request != null) begin
        txn = new(next_id, cycle, request.tag, request.kind, request.pa, core_id);
        next_id++;
        request.txn = txn;
        model.remember(txn);
        by_issue[cycle] = txn;
        pipe.push_back(request);
        snoop_valid = 1;
        flit        = {61'd0, request.pa, request.kind, request.tag};
        if (trace)
          $display("TRACE %0d snoop #%0d tag %03h type %0d line %011h set %0d", cycle, txn.id,
                   request.tag, request.kind, txn.line, txn.set);
        if (txn.own && !in_reset)
          l2.own_issued(txn);
        touch(txn.line, cycle + 200);
        snoops_issued++;
        last_activity = cycle;
      end

      // ---------------- everything on the ports, for the comparison --------
      sign({snoop_valid, flit[66:0]});
      sign({cresp_valid, cresp_word});
      sign({update_valid, update_word});
      if (command_valid === 1'b1 && command_ready)
        sign(command_word);
      if (presp_valid === 1'b1)
        sign(presp);
      if (data_valid === 1'b1)
        sign(data_beat[63:0]);

      // ---------------- l2_update_ready of section 6.3 ---------------------
      if (ready_log.size() > 0 && ready_log[ready_log.size() - 1].n == cycle - 1) begin
        ready_log[ready_log.size() - 1].seen       = 1;
        ready_log[ready_log.size() - 1].ready_next = (update_ready === 1'b1);
      end
      record = new();
      record.n        = cycle;
      record.valid    = update_valid;
      record.accepted = update_valid && (update_ready === 1'b1);
      record.line     = -1;
      if (head != null)
        record.line = head.line();
      record.in_reset = in_reset || (reset_request == 0);
      ready_log.push_back(record);
      while (ready_log.size() > 0 && ready_log[0].n + 5 <= cycle) begin
        record = ready_log.pop_front();
        if (record.seen)
          check_ready(record);
      end

      if (cycle % 64 == 0) begin
        model.prune(cycle);
        foreach (by_issue[c])
          if (c < cycle - 16)
            by_issue.delete(c);
      end

      // ---------------- nest reset pin, changed in the second half ---------
      // Edge A0 ends this cycle. A pulse that rises again before the edge is
      // sampled high there, so this edge is A0 and E0 at once.
      pulse_now = 0;
      if (reset_n && !reset_request)
        reset_asserted(cycle);
      if (reset_n && reset_request && pulse_request) begin
        pulse_request = 0;
        pulse_now     = 1;
        reset_asserted(cycle);
        reset_released(cycle);
      end
      if (!reset_n && reset_request)
        reset_released(cycle);
      reset_n   = reset_request;
      reset_out = reset_n;
    endfunction

    function void reset_asserted(longint a0);
      if (trace)
        $display("TRACE %0d nest reset asserted at edge A0 %0d", a0, a0);
      reset_low_at = a0;
      model.reset_assert(a0);
      // every partial response from cycle A0 + 1 on is RETRY
      foreach (pipe[i])
        if (pipe[i].txn.issue + 4 >= a0 + 1)
          pipe[i].txn.forced_retry = 1;
      ring.nest_reset();
      l2.clear();
      ready_log.delete();
      last_command_valid = 0;
    endfunction

    function void reset_released(longint e0);
      if (trace)
        $display("TRACE %0d nest reset pin sampled high at edge E0 %0d", e0, e0);
      model.reset_release(e0);
      release_edge = e0;
      outstanding  = 0;
      credit_init  = CREDIT_RESET;
      credit_limit = CREDIT_RESET;
    endfunction

    function void sign(bit [67:0] value);
      signature = (signature ^ value[63:0] ^ {60'd0, value[67:64]}) * 64'h0000_0100_0000_01b3;
    endfunction

    function cresp_item stray_cresp();
      cresp_item item;
      bit [3:0]  core = '0;
      item = new();
      core     = ring.other_core();
      item.tag = {core, 8'(below(rng, 256))};
      if (!ring.tag_free(item.tag) || model.live.exists(item.tag))
        return null;
      item.outcome  = 2'(below(rng, 4));
      item.supplier = core_id;
      item.txn      = null;
      return item;
    endfunction

    // ------------------------------------------------------------------------
    // Partial responses
    // ------------------------------------------------------------------------

    function void answer(longint cycle, logic presp_valid, logic [31:0] presp);
      snoop_request request;
      string        error;
      bit [2:0]     response = '0;
      if (pipe.size() == 0 || pipe[0].txn.issue != cycle - 4) begin
        if (presp_valid === 1'b1 && cycle > 8)
          fail($sformatf("partial response %08h in cycle %0d with no snoop four cycles earlier",
                         presp, cycle));
        return;
      end
      request = pipe.pop_front();
      if (presp_valid !== 1'b1) begin
        fail($sformatf("%s: no partial response in cycle %0d", request.txn.text(), cycle));
        response = R_RETRY;
      end
      else begin
        response = presp[14:12];
        if (presp[11:0] !== request.tag || presp[19:16] !== core_id || presp[15] !== 1'b0 ||
            presp[31:20] !== 12'd0)
          fail($sformatf("%s: partial response %08h has a wrong tag, core or reserved field",
                         request.txn.text(), presp));
        if (response != R_NULL && response != R_SHARED && response != R_CLAIM_SL &&
            response != R_CLAIM_T && response != R_CLAIM_M && response != R_RETRY)
          fail($sformatf("%s: reserved response code %0d", request.txn.text(), response));
      end
      error = model.judge(request.txn, response, cycle);
      if (trace)
        $display("TRACE %0d presp #%0d %0d allowed %s", cycle, request.txn.id, response,
                 causes_text(request.txn.allowed));
      if (error != "")
        fail(error);
      if (request.expect_response >= 0 && response != 3'(request.expect_response))
        fail($sformatf("%s ('%s'): answered %0d, the scenario expects %0d (causes allowed: %s)",
                       request.txn.text(), request.label, response, request.expect_response,
                       causes_text(request.txn.allowed)));
      answers_seen++;
      if (response == R_RETRY)
        retries_seen++;
      if (request.txn.issue >= window_start && request.txn.issue < window_end) begin
        window_snoops++;
        if (response == R_RETRY) begin
          window_retries++;
          if (window_strict)
            fail($sformatf("%s: RETRY in the workload window (causes allowed: %s)",
                           request.txn.text(), causes_text(request.txn.allowed)));
        end
        else
          window_lookups++;
      end
      if (!in_reset_now())
        ring.presp_seen(request, response, cycle);
      else
        ring.tag_busy.delete(request.tag);
    endfunction

    function bit in_reset_now();
      return !reset_n || nest_cycle == release_edge + 1;
    endfunction

    // ------------------------------------------------------------------------
    // l2_update_ready in cycle n + 1 for the update presented in cycle n
    // ------------------------------------------------------------------------

    function void check_ready(ready_record record);
      int  block = '0;
      bit  snoop_sure = '0;
      bit  snoop_maybe = '0;
      longint n = '0;
      n = record.n;
      if (record.in_reset)
        return;
      if (record.ready_next && (!record.valid || record.accepted)) begin
        if (!record.valid)
          fail($sformatf("l2_update_ready is 1 in cycle %0d, with no update presented in cycle %0d",
                         n + 1, n));
        else
          fail($sformatf("l2_update_ready is 1 in cycle %0d, right after an update was accepted in cycle %0d",
                         n + 1, n));
        return;
      end
      if (!record.valid || record.accepted)
        return;
      snoop_sure  = 0;
      snoop_maybe = 0;
      for (longint c = n - 1; c <= n; c++)
        if (by_issue.exists(c) && by_issue[c].line == record.line && type_known(by_issue[c].kind)) begin
          snoop_maybe = 1;
          if (by_issue[c].judged && by_issue[c].response != R_RETRY)
            snoop_sure = 1;
        end
      block = model.update_block(record.line, n, snoop_sure, snoop_maybe);
      if (record.ready_next && block == 2)
        fail($sformatf("l2_update_ready is 1 in cycle %0d for an update of line %011h that collides in cycle %0d (section 6.3)",
                       n + 1, record.line, n));
      if (!record.ready_next && block == 0)
        fail($sformatf("l2_update_ready is 0 in cycle %0d, though the update of line %011h presented in cycle %0d collides with nothing and the queue has room (section 6.3)",
                       n + 1, record.line, n));
    endfunction
  endclass

endpackage
