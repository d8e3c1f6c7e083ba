// ============================================================================
// snoop_agent_tb.sv - self-checking top-level testbench of snoop_agent
// ============================================================================

`timescale 1ns/1ps

module snoop_agent_tb;

  import snoop_agent_model::*;
  import tb_base::*;
  import ring_agent::*;
  import l2_agent::*;
  import reg_agent::*;
  import scoreboard::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  bit           clk_nest = 1'b0;
  logic         rst_nest_n;
  logic         ring_snoop_valid;
  logic [127:0] ring_snoop_flit;
  logic         ring_cresp_valid;
  logic [31:0]  ring_cresp;
  logic         ring_presp_valid;
  logic [31:0]  ring_presp;
  logic         ring_data_valid;
  logic [287:0] ring_data_beat;
  logic         ring_data_credit;
  logic         l2_update_valid;
  logic [63:0]  l2_update;
  logic         l2_update_ready;
  logic         l2_intervene_valid;
  logic [63:0]  l2_intervene;
  logic         l2_intervene_ready;
  logic         l2_data_valid;
  logic [255:0] l2_data;
  bit           clk_reg = 1'b0;
  logic         rst_reg_n;
  logic         reg_in_valid;
  logic [15:0]  reg_in;
  logic         reg_out_valid;
  logic [15:0]  reg_out;
  logic [3:0]   core_id;
  bit           clk_scan = 1'b0;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  snoop_agent dut (
    .clk_nest           (clk_nest),
    .rst_nest_n         (rst_nest_n),
    .ring_snoop_valid   (ring_snoop_valid),
    .ring_snoop_flit    (ring_snoop_flit),
    .ring_cresp_valid   (ring_cresp_valid),
    .ring_cresp         (ring_cresp),
    .ring_presp_valid   (ring_presp_valid),
    .ring_presp         (ring_presp),
    .ring_data_valid    (ring_data_valid),
    .ring_data_beat     (ring_data_beat),
    .ring_data_credit   (ring_data_credit),
    .l2_update_valid    (l2_update_valid),
    .l2_update          (l2_update),
    .l2_update_ready    (l2_update_ready),
    .l2_intervene_valid (l2_intervene_valid),
    .l2_intervene       (l2_intervene),
    .l2_intervene_ready (l2_intervene_ready),
    .l2_data_valid      (l2_data_valid),
    .l2_data            (l2_data),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .reg_in_valid       (reg_in_valid),
    .reg_in             (reg_in),
    .reg_out_valid      (reg_out_valid),
    .reg_out            (reg_out),
    .core_id            (core_id),
    .clk_scan           (clk_scan),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  // The clocks are two-state variables that start low from their
  // declarations, so that no simulator sees an edge at time 0. Cycle n ends
  // at rising edge n.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk_nest = ~clk_nest;
  end

  // An odd number of picoseconds keeps every clk_reg edge off the clk_nest
  // ones, so that both simulators order the two sides alike. The ECC sweep
  // shortens the period for a while.
  real reg_half_ns = 5.0;

  initial begin
    #3.301;
    forever #(reg_half_ns) clk_reg = ~clk_reg;
  end

  // clk_scan runs only in the scan run, which gives it one pulse at a time

  // ==========================================================================
  // Environment
  // ==========================================================================

  random_source rng;
  random_source reg_rng;
  nest_env      env;
  agent_model   model;
  ring_agent    ring;
  l2_agent      l2;
  reg_agent     regs;

  string  test_name;
  int     seed = '0;
  int     watched_cause = '0;
  longint nest_now = 1;
  longint reg_now  = 1;
  bit     reg_reset_request = '0;
  bit     reg_reset_pin = '0;
  bit     running = '0;
  bit     agents_drive = 1'b1;

  initial begin
    rst_nest_n         = 1'b0;
    rst_reg_n          = 1'b0;
    ring_snoop_valid   = 1'b0;
    ring_snoop_flit    = '0;
    ring_cresp_valid   = 1'b0;
    ring_cresp         = '0;
    ring_data_credit   = 1'b0;
    l2_update_valid    = 1'b0;
    l2_update          = '0;
    l2_intervene_ready = 1'b0;
    l2_data_valid      = 1'b0;
    l2_data            = '0;
    reg_in_valid       = 1'b0;
    reg_in             = '0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
  end

  // Nest side: outputs of the cycle are sampled and inputs driven at the
  // falling edge, half a cycle earlier the design samples them.
  always @(negedge clk_nest) begin
    bit         snoop_valid;
    bit [127:0] flit;
    bit         cresp_valid;
    bit [31:0]  cresp_word;
    bit         credit;
    bit         update_valid;
    bit [63:0]  update_word;
    bit         command_ready;
    bit         data_valid;
    bit [255:0] data_word;
    bit         reset_pin;
    nest_now = nest_now + 1;
    if (running && agents_drive) begin
      env.step(nest_now, ring_presp_valid, ring_presp, ring_data_valid, ring_data_beat,
               l2_update_ready, l2_intervene_valid, l2_intervene,
               snoop_valid, flit, cresp_valid, cresp_word, credit, update_valid, update_word,
               command_ready, data_valid, data_word, reset_pin);
      ring_snoop_valid   = snoop_valid;
      ring_snoop_flit    = flit;
      ring_cresp_valid   = cresp_valid;
      ring_cresp         = cresp_word;
      ring_data_credit   = credit;
      l2_update_valid    = update_valid;
      l2_update          = update_word;
      l2_intervene_ready = command_ready;
      l2_data_valid      = data_valid;
      l2_data            = data_word;
      rst_nest_n         = reset_pin;
      if (env.pulse_now) begin
        rst_nest_n = 1'b0;
        #(period_ns / 8.0);
        rst_nest_n = 1'b1;
      end
    end
  end

  // Register ring side, on clk_reg
  always @(negedge clk_reg) begin
    bit        valid;
    bit [15:0] word;
    reg_now = reg_now + 1;
    if (running && agents_drive) begin
      regs.observe(reg_now, reg_out_valid, reg_out);
      if (reg_reset_pin && !reg_reset_request)
        regs.reset_assert();
      if (!reg_reset_pin && reg_reset_request)
        regs.reset_release(reg_now);
      reg_reset_pin = reg_reset_request;
      rst_reg_n     = reg_reset_pin;
      regs.drive(reg_now, valid, word);
      reg_in_valid = valid;
      reg_in       = word;
      regs.watchdog(reg_now);
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  longint watchdog_cycles = '0;

  always @(posedge clk_nest) begin
    if (running && stop_now)
      end_run();
    if (running && nest_now > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      end_run();
    end
  end

  task automatic end_run();
    running = 0;
    if (model != null)
      foreach (model.notes[i])
        if (i < 8)
          $display("note: %s", model.notes[i]);
    $display("snoops %0d answered %0d retried %0d, L2 updates %0d, L2 commands %0d, data beats %0d, register responses %0d, signature %016h",
             env.snoops_issued, env.answers_seen, env.retries_seen, l2.accepted_updates,
             l2.accepted_commands, ring.beats_seen, regs.responses, env.signature);
    $display("FIGURE cycles %0d", nest_now);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void progress(string text);
    $display("cycle %0d: %s", nest_now, text);
  endfunction

  function automatic longint next_cycle();
    return nest_now + 1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_nest);
  endtask

  task automatic wait_until(longint cycle);
    while (nest_now + 1 < cycle)
      @(posedge clk_nest);
  endtask

  task automatic wait_quiet(int settle = 120, int limit = 20000);
    longint start = '0;
    start = nest_now;
    while (!env.quiet()) begin
      @(posedge clk_nest);
      if (nest_now - start > limit) begin
        fail($sformatf("the agent did not become quiet within %0d cycles (%0d commands, %0d lines, %0d live entries, %0d L2 updates pending)",
                       limit, model.commands.size(), model.lines.size(), model.live.size(),
                       l2.updates.size()));
        return;
      end
    end
    cycles(settle);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_up();
    env.reset_request = 0;
    reg_reset_request = 0;
    cycles(12);
    reg_reset_request = 1;
    env.reset_request = 1;
    cycles(2);
    wait_until(model.answer_from + 4);
  endtask

  task automatic between_runs();
    traffic_stop = 1;
    wait_quiet();
    traffic_stop = 0;
  endtask

  task automatic nest_reset(int low_cycles);
    env.reset_request = 0;
    cycles(low_cycles);
    env.reset_request = 1;
    cycles(2);
  endtask

  task automatic reg_reset(int low_cycles);
    reg_reset_request = 0;
    repeat (low_cycles) @(posedge clk_reg);
    reg_reset_request = 1;
    @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic reg_access(bit [7:0] address, bit write, bit [15:0] data,
                            output bit [1:0] status, output bit [15:0] value);
    reg_request request;
    // An access open at a register ring reset loses its response, and the
    // master sends it again.
    do begin
      request = regs.push(address, write, data);
      while (!request.done)
        @(posedge clk_reg);
    end while (request.lost && !stop_now);
    status = request.status;
    value  = request.read_data;
  endtask

  task automatic reg_read(bit [7:0] address, output bit [15:0] value);
    bit [1:0] status = '0;
    reg_access(address, 0, 16'h0000, status, value);
    if (status != 0)
      fail($sformatf("read of register %02h answered status %0d", address, status));
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] data);
    bit [1:0]  status = '0;
    bit [15:0] value = '0;
    reg_access(address, 1, data, status, value);
    if (status != 0)
      fail($sformatf("write of register %02h answered status %0d", address, status));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [15:0] expected, bit [15:0] mask = 16'hffff);
    bit [15:0] value = '0;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, value,
                     expected, mask));
  endtask

  task automatic reg_expect_range(bit [7:0] address, longint low, longint high, string name);
    bit [15:0] value = '0;
    reg_read(address, value);
    if (high - low >= 65536)
      return;
    if (!in_window(value, low, high))
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  function automatic bit in_window(bit [15:0] value, longint low, longint high);
    for (longint v = low; v <= high; v++)
      if (value == 16'(v))
        return 1;
    return 0;
  endfunction

  // Every counter against the model, with the agent quiet
  task automatic check_counters();
    bit [15:0] value = '0;
    for (int k = 0; k < CAUSES; k++)
      reg_expect_range(REG_RETRY_INIT + 8'(k), model.retry_low[k], model.retry_high[k],
                       $sformatf("RETRY_%s", cause_name(k)));
    reg_expect_range(REG_LOOKUPS, model.lookups, model.lookups_high, "LOOKUPS");
    reg_expect_range(REG_INTERVENTIONS, model.interventions, model.interventions, "INTERVENTIONS");
    reg_expect_range(REG_ECC_CORRECTABLE, model.correctable_low, model.correctable_high,
                     "ECC_CORRECTABLE");
    reg_expect_range(REG_ECC_UNCORRECTABLE, model.uncorrectable_low, model.uncorrectable_high,
                     "ECC_UNCORRECTABLE");
    reg_expect_range(REG_INFLIGHT_PEAK, model.peak_low,
                     (model.peak_high > DEPTH) ? DEPTH : model.peak_high, "INFLIGHT_PEAK");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("STATUS reads %04h with the agent initialized and no set in refresh", value));
    reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});
  endtask

  // The write reaches the nest side at some point before its response.
  task automatic credit_init_write(int value);
    if (value > env.credit_limit)
      env.credit_limit = value;
    reg_write(REG_CREDIT_INIT, 16'(value));
    env.credit_init  = value;
    env.credit_limit = value;
  endtask

  task automatic clear_counters();
    reg_write(REG_CONTROL, 16'h0001);
    for (int k = 0; k < CAUSES; k++) begin
      model.retry_low[k]  = 0;
      model.retry_high[k] = 0;
    end
    model.lookups            = 0;
    model.lookups_high       = 0;
    model.interventions      = 0;
    model.correctable_low    = 0;
    model.correctable_high   = 0;
    model.uncorrectable_low  = 0;
    model.uncorrectable_high = 0;
    model.peak_low           = 0;
    model.peak_high          = 0;
    reg_expect(REG_CONTROL, 16'h0000);
    reg_expect(REG_LOOKUPS, 16'h0000);
  endtask

  // Arms the injection of the next directory write
  task automatic inject(int way, int bit_a, int bit_b = -1);
    bit [15:0] value = '0;
    reg_write(REG_INJECT_BITS, {2'b00, 6'(bit_b < 0 ? 0 : bit_b), 2'b00, 6'(bit_a)});
    reg_write(REG_INJECT_CONTROL, {11'd0, 3'(way), (bit_b >= 0), 1'b1});
    reg_read(REG_INJECT_CONTROL, value);
    if (value[0] !== 1'b1)
      fail("INJECT_CONTROL bit 0 does not read 1 once armed");
    model.inject_armed = 1;
    model.inject_done  = 0;
    model.inject_way   = way;
    model.inject_bit_a = bit_a;
    model.inject_bit_b = bit_b;
    model.inject_two   = (bit_b >= 0);
  endtask

  task automatic inject_spent();
    if (!model.inject_done)
      fail("the armed injection was not applied by the next directory write");
    reg_expect(REG_INJECT_CONTROL, 16'h0000, 16'h0001);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic bit [33:0] fresh_tag();
    bit [33:0] tag = '0;
    do
      tag = 34'(rng.next());
    while (tag == 0);
    return tag;
  endfunction

  function automatic bit [50:0] pa_of(int set, bit [33:0] tag);
    int offset;
    offset = below(rng, 128);
    return {tag, 10'(set), 7'(offset)};
  endfunction

  function automatic longint line_of(int set, bit [33:0] tag);
    return {tag, 10'(set)};
  endfunction

  function automatic snoop_request snoop(bit [3:0] kind, int set, bit [33:0] tag, int core = -1,
                                         longint at = -1, int latency = -1, int outcome = -1,
                                         int expect_response = -1, string label = "");
    snoop_request request;
    bit [50:0]    pa;
    // The address is taken into a variable first: Verilator 5.046 passes 0
    // to a constructor whose argument is a call of such a function.
    pa      = pa_of(set, tag);
    request = new(kind, pa);
    if (core >= 0) begin
      request.tag       = ring.new_tag(4'(core));
      request.tag_given = 1;
    end
    request.at              = at;
    request.latency         = latency;
    request.expect_response = expect_response;
    request.label           = label;
    if (outcome == 3) begin
      request.outcome  = O_SUPPLIED;
      request.supplier = core_id;
    end
    else
      request.outcome = outcome;
    ring.push(request);
    return request;
  endfunction

  function automatic snoop_request own_snoop(bit [3:0] kind, int set, bit [33:0] tag,
                                             longint at = -1, int latency = -1, int outcome = -1,
                                             int expect_response = -1);
    return snoop(kind, set, tag, core_id, at, latency, outcome, expect_response);
  endfunction

  function automatic bit [3:0] any_state();
    int pick = '0;
    pick = below(rng, 100);
    if (pick < 30)
      return ST_S;
    if (pick < 50)
      return ST_SL;
    if (pick < 70)
      return ST_T;
    return ST_M;
  endfunction

  task automatic drain_updates();
    longint start = '0;
    start = nest_now;
    while (l2.updates.size() > 0 && nest_now - start < 20000)
      @(posedge clk_nest);
  endtask

  // Fills ways 0 to 'ways' - 1 of the given sets
  task automatic preload(int sets[$], int ways);
    foreach (sets[i])
      for (int w = 0; w < ways; w++) begin
        bit [33:0] tag = '0;
        tag = fresh_tag();
        l2.allocate(sets[i], w, tag, any_state());
      end
    drain_updates();
    wait_quiet();
  endtask

  // Snoops every valid line of the given sets and lets the model judge them
  task automatic sweep(int sets[$]);
    foreach (sets[i])
      for (int w = 0; w < WAYS; w++)
        if (l2.state[sets[i]][w] != ST_I || model.dir[sets[i]][w][37:34] != ST_I) begin
          void'(snoop(T_READ, sets[i], l2.tag[sets[i]][w], -1, -1, -1, O_RETRY));
          cycles(1);
        end
    wait_quiet();
  endtask

  // ==========================================================================
  // Traffic of every kind
  // ==========================================================================

  int        pool_set[$];
  bit [33:0] pool_tag[$];
  int        traffic_snoop_percent    = 70;
  int        traffic_own_percent      = 10;
  int        traffic_update_percent   = 8;
  int        traffic_reserved_percent = 2;
  bit        traffic_stop = '0;

  task automatic make_pool(int lines, int sets);
    int first = '0;
    pool_set.delete();
    pool_tag.delete();
    first = below(rng, SETS - sets);
    for (int i = 0; i < lines; i++) begin
      pool_set.push_back(first + below(rng, sets));
      pool_tag.push_back(fresh_tag());
    end
  endtask

  function automatic bit [3:0] other_type();
    int pick = '0;
    pick = below(rng, 100);
    if (pick < traffic_reserved_percent)
      return 4'(chance(rng, 50) ? 0 : between(rng, 5, 15));
    if (pick < 45)
      return T_READ;
    if (pick < 70)
      return T_RFO;
    if (pick < 90)
      return T_UPGRADE;
    return T_CASTOUT;
  endfunction

  task automatic traffic_cycle();
    int        pick = '0;
    int        set = '0;
    int        way = '0;
    bit [33:0] tag = '0;
    bit [3:0]  kind = '0;
    if (pool_set.size() == 0)
      return;
    if (chance(rng, traffic_snoop_percent) && ring.requests.size() < 2) begin
      pick = below(rng, pool_set.size());
      set  = pool_set[pick];
      tag  = pool_tag[pick];
      if (chance(rng, traffic_own_percent)) begin
        way = l2.find(set, tag);
        if (way >= 0 && l2.state[set][way] == ST_M)
          kind = chance(rng, 50) ? T_CASTOUT : T_RFO;
        else if (way >= 0)
          kind = chance(rng, 60) ? T_UPGRADE : T_RFO;
        else
          kind = chance(rng, 60) ? T_READ : T_RFO;
        if (l2.free_way(set, tag) < 0 && way < 0)
          kind = T_UPGRADE;
        void'(own_snoop(kind, set, tag));
      end
      else
        void'(snoop(other_type(), set, tag));
    end
    if (chance(rng, traffic_update_percent) && l2.updates.size() < 3) begin
      pick = below(rng, pool_set.size());
      set  = pool_set[pick];
      tag  = pool_tag[pick];
      way  = l2.find(set, tag);
      if (way < 0) begin
        way = l2.free_way(set, tag);
        if (way >= 0)
          l2.allocate(set, way, tag, any_state());
        else begin
          way = below(rng, WAYS);
          if (l2.state[set][way] == ST_S || l2.state[set][way] == ST_SL)
            l2.evict(set, way);
        end
      end
      else if (chance(rng, 50))
        l2.evict(set, way);
      else
        l2.send(U_STATE, set, way, tag, any_state());
    end
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      traffic_cycle();
      @(posedge clk_nest);
    end
  endtask

  task automatic background_registers(int count);
    bit [1:0]  status = '0;
    bit [15:0] value = '0;
    bit [7:0]  address = '0;
    int        bit_a = '0;
    int        bit_b = '0;
    bit        write = '0;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      case (below(reg_rng, 6))
        0: reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});
        1: reg_expect(REG_STATUS, 16'h0001, 16'h0001);
        2: begin
          bit_a = below(reg_rng, 45);
          bit_b = below(reg_rng, 45);
          reg_write(REG_INJECT_BITS, {2'b00, 6'(bit_b), 2'b00, 6'(bit_a)});
        end
        3: begin
          address = 8'(between(reg_rng, 8'h13, 8'hff));
          write   = chance(reg_rng, 50);
          reg_access(address, write, 16'(reg_rng.next()), status, value);
          if (status != 2'd2)
            fail($sformatf("access of unmapped register %02h answered status %0d, expected 2",
                           address, status));
          if (!write && value != 0)
            fail($sformatf("read of unmapped register %02h returned %04h", address, value));
        end
        4: reg_read(8'(between(reg_rng, REG_ECC_CORRECTABLE, REG_INFLIGHT_PEAK)), value);
        default: reg_expect(REG_CREDIT_INIT, 16'(CREDIT_RESET), 16'h00ff);
      endcase
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  int claim_times[$];

  function automatic bit claim_allowed(longint cycle);
    while (claim_times.size() > 0 && claim_times[0] < cycle - 64)
      void'(claim_times.pop_front());
    return claim_times.size() < 9;
  endfunction

  function automatic snoop_request workload_snoop(longint cycle, int bank);
    bit [50:0] pa;
    int        set = '0;
    int        way = '0;
    bit [33:0] tag = '0;
    bit [3:0]  state = '0;
    bit [3:0]  kind = '0;
    snoop_request request;
    if (chance(rng, 55))
      for (int attempt = 0; attempt < 6; attempt++) begin
        set   = below(rng, 64) * 4 + bank;
        way   = below(rng, WAYS);
        state = l2.state[set][way];
        tag   = l2.tag[set][way];
        if (state == ST_I || !env.line_free(line_of(set, tag), cycle))
          continue;
        if (model.dir[set][way] != way_encode(tag, state))
          continue;
        if (claims(state)) begin
          if (claim_allowed(cycle) && chance(rng, 70)) begin
            kind = chance(rng, 50) ? T_READ : T_RFO;
            claim_times.push_back(int'(cycle));
          end
          else
            kind = T_UPGRADE;
        end
        else
          kind = (below(rng, 100) < 40) ? T_READ : (chance(rng, 50) ? T_RFO : T_UPGRADE);
        pa      = pa_of(set, tag);
        request = new(kind, pa);
        return request;
      end
    set = below(rng, 256) * 4 + bank;
    kind = (below(rng, 100) < 60) ? T_READ : (chance(rng, 50) ? T_RFO : T_UPGRADE);
    tag     = fresh_tag();
    pa      = pa_of(set, tag);
    request = new(kind, pa);
    return request;
  endfunction

  // The L2 refills and evicts lines of the hot sets alongside the snoops.
  task automatic workload_l2(longint cycle);
    int        set = '0;
    int        way = '0;
    bit [33:0] tag = '0;
    if (l2.updates.size() >= 2)
      return;
    set = below(rng, 256);
    set = (set / 4) % 64 * 4 + set % 4;
    if (chance(rng, 30)) begin
      way = l2.free_way(set, 34'd0);
      if (way < 0 || l2.state[set][way] != ST_I)
        return;
      if (!env.line_free(line_of(set, l2.tag[set][way]), cycle))
        return;
      tag = fresh_tag();
      l2.allocate(set, way, tag, any_state());
      env.touch(line_of(set, tag), cycle + 400);
    end
    else if (chance(rng, 4)) begin
      way = below(rng, WAYS);
      tag = l2.tag[set][way];
      if ((l2.state[set][way] == ST_S || l2.state[set][way] == ST_SL) &&
          env.line_free(line_of(set, tag), cycle)) begin
        l2.evict(set, way);
        env.touch(line_of(set, tag), cycle + 400);
      end
    end
  endtask

  task automatic test_workload();
    int           hot[$];
    longint       start = '0;
    longint       count = '0;
    longint       cycle = '0;
    snoop_request request;
    real          figure;
    start_up();
    for (int set = 0; set < 256; set++)
      hot.push_back(set);
    preload(hot, 3);

    ring.retry_percent  = 5;
    ring.chosen_percent = 85;
    ring.credit_low     = 3;
    ring.credit_high    = 12;
    l2.ready_percent    = 90;

    count = 5000;
    start = next_cycle();
    env.window_start  = start + 200;
    env.window_end    = start + count - 50;
    env.window_strict = 1;
    for (longint i = 0; i < count; i++) begin
      cycle = start + i;
      if ((i / 1000) % 2 == 1) begin
        ring.latency_low  = 28;
        ring.latency_high = 32;
      end
      else begin
        ring.latency_low  = 5;
        ring.latency_high = 32;
      end
      request = workload_snoop(cycle, int'(cycle % 4));
      request.at = cycle;
      ring.push(request);
      env.touch(line_of(int'(request.pa[16:7]), request.pa[50:17]), cycle + 200);
      workload_l2(cycle);
      @(posedge clk_nest);
    end
    wait_quiet();

    figure = real'(env.window_lookups) / real'(env.window_end - env.window_start);
    $display("workload: %0d snoops in the window of %0d cycles, %0d answered, %0d retried",
             env.window_snoops, env.window_end - env.window_start, env.window_lookups,
             env.window_retries);
    $display("FIGURE lookups_per_cycle %0.3f", figure);
    $display("FIGURE window_start_ns %0.1f", real'(env.window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(env.window_end) * period_ns);
    if (env.window_snoops != env.window_end - env.window_start)
      fail("the workload did not put a snoop on the port in every cycle of its window");
    if (figure < 1.0)
      fail($sformatf("lookups_per_cycle %0.3f is below 1.0", figure));
    check_counters();
  endtask

  // ==========================================================================
  // Run: collide
  // ==========================================================================

  longint accepted_at[longint];

  // Records when the L2 update of each line is accepted.
  always @(posedge clk_nest)
    if (running && l2_update_valid === 1'b1 && l2_update_ready === 1'b1 && rst_nest_n === 1'b1)
      accepted_at[{l2_update[48:15], l2_update[11:2]}] = nest_now;

  task automatic test_collide();
    int           set = '0;
    bit [33:0]    tag = '0;
    bit [33:0]    tags[$];
    longint       c = '0;
    longint       p = '0;
    longint       c0 = '0;
    longint       line = '0;
    snoop_request request;
    int           own_set = '0;
    bit [15:0]    value = '0;
    start_up();

    // back-to-back snoops to one line
    set = 40;
    tag = fresh_tag();
    l2.allocate(set, 3, tag, ST_M);
    wait_quiet();
    c = next_cycle() + 2;
    void'(snoop(T_READ, set, tag, -1, c, 20, O_RETRY, R_CLAIM_M, "first"));
    for (int i = 1; i <= 4; i++)
      void'(snoop(T_READ, set, tag, -1, c + i, -1, -1, R_RETRY, "behind"));
    wait_quiet();
    void'(snoop(T_RFO, set, tag, -1, -1, -1, O_RETRY, R_CLAIM_M, "again"));
    wait_quiet();

    // snoops against the write of a combined response
    set = 41;
    tag = fresh_tag();
    l2.allocate(set, 0, tag, ST_S);
    wait_quiet();
    c = next_cycle() + 2;
    void'(snoop(T_RFO, set, tag, -1, c, 6, O_GOOD, R_SHARED, "writer"));
    void'(snoop(T_READ, set, tag, -1, c + 5, -1, -1, R_RETRY, "S1 in the cresp cycle"));
    void'(snoop(T_READ, set, tag, -1, c + 6, -1, -1, R_RETRY, "S1 after the cresp"));
    wait_quiet();
    void'(snoop(T_READ, set, tag, -1, -1, -1, -1, R_NULL, "after the write"));
    wait_quiet();

    // snoop in the cycle after an update was accepted
    set = 42;
    tag = fresh_tag();
    p = next_cycle();
    l2.allocate(set, 1, tag, ST_SL);
    void'(snoop(T_READ, set, tag, -1, p + 1, -1, O_RETRY, R_RETRY, "after the update"));
    wait_quiet();
    line = line_of(set, tag);
    check(accepted_at.exists(line) && accepted_at[line] == p + 1,
          $sformatf("update presented in cycle %0d alone was accepted in cycle %0d, expected %0d (section 6.3)",
                    p, accepted_at.exists(line) ? accepted_at[line] : -1, p + 1));
    void'(snoop(T_READ, set, tag, -1, -1, -1, O_RETRY, R_CLAIM_SL, "update written"));
    wait_quiet();

    // update against a snoop in S1 in cycle n + 1 and in cycle n
    for (int variant = 0; variant < 2; variant++) begin
      set = 43 + variant;
      tag = fresh_tag();
      p   = next_cycle() + 1;
      void'(snoop(T_READ, set, tag, -1, p - variant, 10, O_GOOD, R_NULL, "snoop against update"));
      wait_until(p);
      l2.allocate(set, 2, tag, ST_S);
      wait_quiet();
      line = line_of(set, tag);
      check(accepted_at.exists(line) && accepted_at[line] > p - variant + 10,
            $sformatf("update of line %011h accepted in cycle %0d while the snoop of cycle %0d held the line",
                      line, accepted_at.exists(line) ? accepted_at[line] : -1, p - variant));
    end

    // update against a live entry and its unsent SUPPLY
    set = 45;
    tag = fresh_tag();
    l2.allocate(set, 1, tag, ST_M);
    wait_quiet();
    l2.stall = 1;
    c = next_cycle();
    void'(snoop(T_READ, set, tag, -1, c, 25, 3, R_CLAIM_M, "supplier"));
    wait_until(c + 3);
    l2.send(U_STATE, set, 1, tag, ST_T);
    wait_until(c + 45);
    line = line_of(set, tag);
    check(!accepted_at.exists(line) || accepted_at[line] < c,
          "update accepted while its line had an unsent L2 command");
    l2.stall = 0;
    wait_quiet();
    check(accepted_at.exists(line) && accepted_at[line] > c + 45,
          "update of a line with a SUPPLY command never accepted");

    // full table and reuse of an entry in the cycle it is freed
    set = 60;
    tag = fresh_tag();
    l2.allocate(set, 0, tag, ST_S);
    l2.allocate(set, 1, fresh_tag(), ST_S);
    wait_quiet();
    clear_counters();
    c0 = next_cycle() + 4;
    wait_until(c0 - 1);
    for (int i = 0; i < 4; i++)
      tags.push_back(fresh_tag());
    // Another core's RFO of line Y and then its STATE command, which the L2
    // does not take until the end, keep the L2's EVICT of Y waiting, so the
    // ALLOCATEs of four own-core reads wait behind it and their entries stay
    // live. Snoops alone cannot hold an update back for long, since it then
    // reserves its line. A READ of line Z every 33 cycles comes the cycle
    // after the previous one's entry is freed, and the cycle before it stays
    // empty so that no other snoop takes that entry.
    for (longint t = c0; t < c0 + 200; t++) begin
      if (t == c0 + 30)
        l2.stall = 1;
      if (t < c0 + 165 && (t - c0) % 33 == 0)
        void'(snoop(T_READ, set, l2.tag[set][1], -1, t, 32, O_GOOD, R_SHARED, "chain"));
      else if (t == c0 + 1)
        void'(snoop(T_RFO, set, tag, -1, t, 32, O_GOOD, R_SHARED, "holds the EVICT back"));
      else if (t == c0 + 2)
        l2.evict(set, 0);
      else if (t >= c0 + 3 && t < c0 + 7) begin
        int own = '0;
        own = int'(t - c0 - 3);
        void'(own_snoop(T_READ, 61 + own, tags[own], t, 6, O_GOOD, R_NULL));
      end
      else if (t >= c0 + 10 && t < c0 + 165 && (t - c0) % 33 != 32)
        void'(snoop(T_READ, 100 + int'(t % 512), fresh_tag(), -1, t, 32, O_GOOD));
      @(posedge clk_nest);
    end
    line = line_of(set, tag);
    check(!accepted_at.exists(line) || accepted_at[line] < c0,
          "the EVICT was accepted while the STATE command of its line waited");
    l2.stall = 0;
    wait_quiet();
    if (model.retry_high[CAUSE_FULL] == 0)
      fail("the full-table phase never filled the in-flight table");

    buffer_cycle();
    check_counters();
  endtask

  // An RFO every cycle keeps the in-flight table full and walks the writes
  // through the write-buffer places. Each line is then snooped again and
  // must not collide with a place that its write has left.
  task automatic buffer_cycle();
    int     sets[$];
    longint c = '0;
    for (int i = 0; i < 64; i++)
      sets.push_back(900 + i);
    preload(sets, 2);
    for (int way = 0; way < 2; way++) begin
      c = next_cycle() + 2;
      foreach (sets[i])
        void'(snoop(T_RFO, sets[i], l2.tag[sets[i]][way], -1, c + i, 32, O_GOOD));
      wait_quiet();
    end

    for (int way = 0; way < 2; way++)
      foreach (sets[i]) begin
        void'(snoop(T_READ, sets[i], l2.tag[sets[i]][way], -1, -1, -1, O_RETRY,
                    partial_for(T_READ, model.dir[sets[i]][way][37:34]), "after its write"));
        cycles(1);
      end
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: stride
  // ==========================================================================

  task automatic test_stride();
    int        sets[$];
    bit [33:0] tags[$];
    int        set = '0;
    longint    start = '0;
    longint    last = '0;
    longint    gap = '0;
    longint    worst = '0;
    longint    line = '0;
    longint    times[$];
    bit [15:0] value = '0;
    start_up();

    for (int i = 0; i < 40; i++) begin
      sets.push_back(below(rng, 256) * 4);
      tags.push_back(fresh_tag());
    end
    ring.latency_low  = 6;
    ring.latency_high = 12;
    ring.retry_percent = 0;
    start = next_cycle();
    for (int i = 0; i < 40; i++)
      l2.allocate(sets[i], below(rng, WAYS), tags[i], ST_SL);
    for (longint i = 0; i < 1500; i++) begin
      set = int'(((start + i) * 4) % SETS);
      void'(snoop(T_READ, set, fresh_tag(), -1, start + i));
      @(posedge clk_nest);
    end
    wait_quiet();

    for (int i = 0; i < 40; i++) begin
      line = line_of(sets[i], tags[i]);
      if (!accepted_at.exists(line))
        fail($sformatf("update %0d of the stride run was never accepted", i));
      else
        times.push_back(accepted_at[line]);
    end
    times.sort();
    worst = 0;
    for (int i = 17; i < times.size(); i++) begin
      gap = times[i] - times[i - 1];
      if (gap > worst)
        worst = gap;
    end
    $display("stride: %0d retries, last update accepted %0d cycles after the first, longest gap %0d cycles",
             env.retries_seen, times[times.size() - 1] - times[0], worst);
    if (worst > 30)
      fail($sformatf("with the bank under a snoop every cycle an update waited %0d cycles for the previous one (section 6.2 bounds it)",
                     worst));
    if (env.retries_seen == 0)
      fail("no snoop was answered RETRY for a reserved bank");
    if (env.retries_seen > 2 * 40)
      fail($sformatf("%0d bank retries for 40 writes", env.retries_seen));
    reg_expect_range(REG_RETRY_INIT + 8'(CAUSE_BANK), env.retries_seen, env.retries_seen, "RETRY_BANK");
    sweep(sets);
    check_counters();
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================

  task automatic load_set(int set, int ways);
    for (int w = 0; w < ways; w++) begin
      bit [33:0] tag = '0;
      tag = fresh_tag();
      l2.allocate(set, w, tag, any_state());
    end
  endtask

  task automatic expect_snoop(int set, int way, int response, string label);
    void'(snoop(T_READ, set, l2.tag[set][way], -1, -1, -1, O_RETRY, response, label));
    wait_quiet();
  endtask

  task automatic test_ecc();
    bit [15:0] value = '0;
    int        s0 = '0;
    int        s1 = '0;
    int        s2 = '0;
    int        s3 = '0;
    int        s4 = '0;
    int        s5 = '0;
    start_up();
    s0 = 100;
    s1 = 201;
    s2 = 302;
    s3 = 403;
    s4 = 0;
    s5 = 605;

    // single error, scrub
    load_set(s0, 3);
    wait_quiet();
    inject(1, 5);
    l2.send(U_STATE, s0, 0, l2.tag[s0][0], l2.state[s0][0]);
    wait_quiet();
    inject_spent();
    expect_snoop(s0, 1, R_RETRY, "single error");
    reg_expect(REG_ECC_CORRECTABLE, 16'd1);
    reg_expect(REG_ECC_LAST_SET, 16'h8000 | 16'(s0));
    reg_expect(REG_RETRY_INIT + 8'(CAUSE_ECC), 16'd1);
    expect_snoop(s0, 1, partial_for(T_READ, l2.state[s0][1]), "scrubbed");
    expect_snoop(s0, 0, partial_for(T_READ, l2.state[s0][0]), "scrubbed, other way");

    // single error in a check bit, two snoops in a row
    load_set(s5, 2);
    wait_quiet();
    inject(0, 42);
    l2.send(U_STATE, s5, 1, l2.tag[s5][1], l2.state[s5][1]);
    wait_quiet();
    inject_spent();
    void'(snoop(T_READ, s5, l2.tag[s5][0], -1, -1, -1, O_RETRY, R_RETRY, "check bit"));
    void'(snoop(T_READ, s5, l2.tag[s5][1], -1, -1, -1, O_RETRY, R_RETRY, "check bit again"));
    wait_quiet();
    expect_snoop(s5, 0, partial_for(T_READ, l2.state[s5][0]), "check bit scrubbed");

    // double error, refresh held by the L2
    load_set(s1, 6);
    wait_quiet();
    inject(2, 3, 20);
    l2.send(U_STATE, s1, 0, l2.tag[s1][0], l2.state[s1][0]);
    wait_quiet();
    inject_spent();
    l2.stall = 1;
    void'(snoop(T_READ, s1, l2.tag[s1][5], -1, -1, -1, O_RETRY, R_RETRY, "double error"));
    cycles(40);
    reg_expect(REG_STATUS, 16'h0003);
    void'(snoop(T_READ, s1, l2.tag[s1][4], -1, -1, -1, O_RETRY, R_RETRY, "set in refresh"));
    cycles(20);
    l2.stall = 0;
    wait_quiet();
    reg_expect(REG_STATUS, 16'h0001);
    reg_expect(REG_ECC_LAST_SET, 16'h8000 | 16'(s1));
    expect_snoop(s1, 2, partial_for(T_READ, l2.state[s1][2]), "refreshed");

    // double error kept by a later read-modify-write of another way
    load_set(s2, 4);
    wait_quiet();
    inject(3, 1, 30);
    l2.allocate(s2, 6, fresh_tag(), ST_SL);
    wait_quiet();
    inject_spent();
    l2.stall = 1;
    l2.send(U_STATE, s2, 0, l2.tag[s2][0], ST_T);
    cycles(60);
    void'(snoop(T_READ, s2, l2.tag[s2][6], -1, -1, -1, O_RETRY, R_RETRY, "double error kept"));
    cycles(40);
    l2.stall = 0;
    wait_quiet();
    expect_snoop(s2, 3, partial_for(T_READ, l2.state[s2][3]), "refreshed after rmw");

    // single error corrected by a later read-modify-write of another way
    load_set(s3, 4);
    wait_quiet();
    inject(2, 7);
    l2.send(U_STATE, s3, 0, l2.tag[s3][0], l2.state[s3][0]);
    wait_quiet();
    inject_spent();
    l2.send(U_STATE, s3, 1, l2.tag[s3][1], l2.state[s3][1]);
    wait_quiet();
    expect_snoop(s3, 2, partial_for(T_READ, l2.state[s3][2]), "corrected by rmw");

    // unused state code, in set 0, whose address is all zeros like an idle bus
    load_set(s4, 3);
    wait_quiet();
    l2.send(U_ALLOCATE, s4, 3, fresh_tag(), 4'd9);
    l2.state[s4][3] = ST_I;
    wait_quiet();
    expect_snoop(s4, 0, R_RETRY, "unused state code");
    wait_quiet();
    expect_snoop(s4, 1, partial_for(T_READ, l2.state[s4][1]), "refreshed unused code");

    scrub_own_set();
    scrub_queue_full();
    ecc_sweep();
    refresh_held();
    check_counters();
  endtask

  // Sets 900 to 903 share their index within the bank. Each one in turn is
  // scrubbed while the other three hold single errors, which a scrub of the
  // wrong bank would remove.
  task automatic scrub_own_set();
    int set = '0;
    for (int b = 0; b < 4; b++)
      load_set(900 + b, 2);
    wait_quiet();
    reg_write(REG_INJECT_BITS, 16'd9);
    for (int scrubbed = 0; scrubbed < 4; scrubbed++) begin
      for (int b = 0; b < 4; b++) begin
        set = 900 + b;
        inject_quick(1, 9);
        l2.send(U_STATE, set, 0, l2.tag[set][0], l2.state[set][0]);
        while (!model.inject_done)
          @(posedge clk_nest);
      end
      wait_quiet();
      expect_snoop(900 + scrubbed, 1, R_RETRY, "single error, scrubbed");
      for (int b = 0; b < 4; b++)
        if (b != scrubbed)
          expect_snoop(900 + b, 1, R_RETRY, "single error kept by the scrub of another bank");
      for (int b = 0; b < 4; b++)
        expect_snoop(900 + b, 1, partial_for(T_READ, l2.state[900 + b][1]), "scrubbed");
    end
    inject_spent();
  endtask

  // Five sets of bank 0 with single errors are snooped in consecutive
  // cycles, and misses to the bank behind them keep it busy, so that the
  // first four scrubs wait in the scrub queue together and the fifth may find
  // it full. Every set must then read clean, after a second snoop at most.
  task automatic scrub_queue_full();
    int     sets[5];
    longint c = '0;
    foreach (sets[i]) begin
      sets[i] = 920 + 4 * i;
      load_set(sets[i], 2);
    end
    wait_quiet();
    reg_write(REG_INJECT_BITS, 16'd9);
    foreach (sets[i]) begin
      inject_quick(1, 9);
      l2.send(U_STATE, sets[i], 0, l2.tag[sets[i]][0], l2.state[sets[i]][0]);
      while (!model.inject_done)
        @(posedge clk_nest);
    end
    wait_quiet();
    c = next_cycle() + 2;
    foreach (sets[i])
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][1], -1, c + i, -1, O_RETRY, R_RETRY,
                  "single error, four scrubs queued"));
    // drawn one at a time, since simulators order the arguments of a call
    // differently
    for (int i = 5; i < 24; i++) begin
      int        set = '0;
      bit [33:0] tag = '0;
      set = 4 * below(rng, 200);
      tag = fresh_tag();
      void'(snoop(T_READ, set, tag, -1, c + i, -1, O_RETRY));
    end
    wait_quiet();
    foreach (sets[i])
      expect_snoop(sets[i], 1, (i < 4) ? partial_for(T_READ, l2.state[sets[i]][1]) : -1,
                   "after four scrubs queued");
    expect_snoop(sets[4], 1, partial_for(T_READ, l2.state[sets[4]][1]), "fifth set scrubbed");
  endtask

  // Arms one flip without reading back, for the long sweeps
  task automatic inject_quick(int way, int bit_a);
    reg_write(REG_INJECT_CONTROL, {11'd0, 3'(way), 1'b0, 1'b1});
    model.inject_armed = 1;
    model.inject_done  = 0;
    model.inject_way   = way;
    model.inject_bit_a = bit_a;
    model.inject_bit_b = -1;
    model.inject_two   = 0;
  endtask

  // Every bank, way and bit position takes one single error. Set 640 + 4w + b
  // collects the errors of way w in bank b, one position after the other. The
  // update that carries each flip rewrites the next way of the set, and a
  // snoop then finds the flip and schedules its scrub. A correction that the
  // scrub misses turns the next flip of that way into a double error.
  task automatic ecc_sweep();
    int sets[WAYS][4];
    int set = '0;
    int next = '0;
    foreach (sets[w, b]) begin
      sets[w][b] = 640 + 4 * w + b;
      load_set(sets[w][b], WAYS);
    end
    drain_updates();
    wait_quiet();

    // clk_reg runs at 2 ns instead of 10 ns during the sweep, only so that
    // 1,440 flips can be armed within the bench's time. The register path
    // crosses by handshake and does not depend on the ratio of the clocks.
    reg_half_ns = 1.0;
    @(posedge clk_reg);
    for (int position = 0; position < 45; position++) begin
      reg_write(REG_INJECT_BITS, 16'(position));
      for (int way = 0; way < WAYS; way++)
        for (int b = 0; b < 4; b++) begin
          set  = sets[way][b];
          next = (way + 1) % WAYS;
          inject_quick(way, position);
          l2.send(U_STATE, set, next, l2.tag[set][next], l2.state[set][next]);
          while (!model.inject_done)
            @(posedge clk_nest);
          cycles(3);
          void'(snoop(T_READ, set, l2.tag[set][way], -1, -1, -1, O_RETRY, R_RETRY,
                      $sformatf("bit %0d flipped in way %0d", position, way)));
          cycles(2);
        end
    end
    reg_half_ns = 5.0;
    @(posedge clk_reg);
    wait_quiet(40);

    foreach (sets[w, b])
      for (int v = 0; v < WAYS; v++) begin
        set = sets[w][b];
        void'(snoop(T_READ, set, l2.tag[set][v], -1, -1, -1, O_RETRY,
                    partial_for(T_READ, l2.state[set][v]),
                    $sformatf("every position of way %0d corrected", w)));
        cycles(1);
      end
    wait_quiet(20);
    inject_spent();
    reg_expect(REG_ECC_LAST_SET, 16'h8000 | 16'(sets[WAYS - 1][3]));
  endtask

  // The L2 rewrites the bad way first and holds the other seven REFRESH
  // updates, so the set reads clean while it is still in refresh.
  task automatic refresh_held();
    int        set = '0;
    int        commands = '0;
    longint    start = '0;
    set = 811;
    load_set(set, WAYS);
    drain_updates();
    wait_quiet();
    inject(0, 4, 25);
    l2.send(U_STATE, set, 1, l2.tag[set][1], l2.state[set][1]);
    wait_quiet();
    inject_spent();

    commands = l2.accepted_commands;
    void'(snoop(T_READ, set, l2.tag[set][3], -1, -1, -1, O_RETRY, R_RETRY, "double error, way 0"));
    start = nest_now;
    while (l2.accepted_commands == commands && nest_now - start < 2000)
      @(posedge clk_nest);
    if (l2.updates.size() != WAYS || l2.updates[0].way != 0) begin
      fail($sformatf("REFRESH of set %0d not seen as eight updates (%0d queued)", set,
                     l2.updates.size()));
      return;
    end
    while (l2.updates.size() > 1)
      void'(l2.updates.pop_back());
    drain_updates();
    cycles(40);
    reg_expect(REG_STATUS, 16'h0003);
    for (int w = 0; w < WAYS; w++) begin
      void'(snoop(T_READ, set, l2.tag[set][w], -1, -1, -1, O_RETRY, R_RETRY,
                  "bad way restated, seven REFRESH updates held"));
      cycles(3);
    end
    cycles(20);

    for (int w = 1; w < WAYS; w++)
      l2.send(U_REFRESH, set, w, l2.tag[set][w], l2.state[set][w]);
    wait_quiet();
    reg_expect(REG_STATUS, 16'h0001);
    for (int w = 0; w < WAYS; w++)
      expect_snoop(set, w, partial_for(T_READ, l2.state[set][w]), "refresh complete");
  endtask

  // ==========================================================================
  // Run: exhaust
  // ==========================================================================

  task automatic test_exhaust();
    int        sets[$];
    int        set = '0;
    bit [33:0] tag = '0;
    longint    start = '0;
    int        count = '0;
    longint    retries = '0;
    start_up();

    // command queue: invalidations with the L2 not ready
    for (int i = 0; i < 60; i++)
      sets.push_back(100 + 5 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 0, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    l2.stall = 1;
    start = next_cycle() + 1;
    foreach (sets[i])
      void'(snoop(T_RFO, sets[i], l2.tag[sets[i]][0], -1, start + i, 6, O_GOOD));
    wait_until(start + 160);
    if (env.retries_seen == 0)
      fail("no invalidation was retried with the command queue full");
    l2.stall = 0;
    wait_quiet();
    foreach (sets[i])
      if (model.dir[sets[i]][0][37:34] != ST_I)
        void'(snoop(T_RFO, sets[i], l2.tag[sets[i]][0], -1, -1, 6, O_GOOD, R_SHARED, "again"));
    wait_quiet();
    sweep(sets);

    // buffer slots: supplier claims with the L2 not ready, misses beside them
    sets.delete();
    for (int i = 0; i < 40; i++)
      sets.push_back(2 + 7 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 1, fresh_tag(), ST_M);
    foreach (sets[i])
      l2.allocate(sets[i], 2, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    l2.stall = 1;
    start = next_cycle() + 1;
    count = 0;
    retries = env.retries_seen;
    foreach (sets[i]) begin
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][1], -1, start + count, 6, 3));
      count++;
      if (i % 4 == 0) begin
        void'(snoop(T_READ, sets[i] + 1, fresh_tag(), -1, start + count, 6, O_GOOD, R_NULL,
                    "miss among claims"));
        count++;
      end
      if (i % 4 == 1) begin
        void'(snoop(T_READ, sets[i], l2.tag[sets[i]][2], -1, start + count, 6, O_GOOD, R_SHARED,
                    "shared hit among claims"));
        count++;
      end
    end
    wait_until(start + count + 60);
    if (env.retries_seen == retries)
      fail("no supplier claim was retried with every buffer slot taken");
    l2.stall = 0;
    wait_quiet();

    // data ring credits withheld
    sets.delete();
    for (int i = 0; i < 10; i++)
      sets.push_back(600 + 3 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 4, fresh_tag(), ST_T);
    drain_updates();
    wait_quiet();
    ring.credit_hold = 1;
    start = next_cycle() + 1;
    foreach (sets[i])
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][4], -1, start + 2 * i, 8, 3, R_CLAIM_T));
    wait_until(start + 200);
    if (env.outstanding != env.credit_init)
      fail($sformatf("with credits withheld the data ring stopped with %0d beats not credited, CREDIT_INIT %0d",
                     env.outstanding, env.credit_init));
    ring.credit_hold = 0;
    wait_quiet();

    // a smaller CREDIT_INIT takes effect at once
    credit_init_write(6);
    sets.delete();
    for (int i = 0; i < 4; i++)
      sets.push_back(700 + 3 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 4, fresh_tag(), ST_M);
    drain_updates();
    wait_quiet();
    ring.credit_hold = 1;
    start = next_cycle() + 1;
    foreach (sets[i])
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][4], -1, start + 2 * i, 8, 3, R_CLAIM_M));
    wait_until(start + 150);
    if (env.outstanding != 6)
      fail($sformatf("with CREDIT_INIT 6 and credits withheld the data ring stopped with %0d beats not credited",
                     env.outstanding));
    ring.credit_hold = 0;
    wait_quiet();
    credit_init_write(CREDIT_RESET);
    reg_expect(REG_CREDIT_INIT, 16'(CREDIT_RESET));

    // write buffer and update queue with one bank under snoops every cycle
    sets.delete();
    for (int i = 0; i < 80; i++)
      sets.push_back(4 * (i + 10) + 1);
    foreach (sets[i])
      l2.allocate(sets[i], 5, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    start = next_cycle() + 1;
    for (int i = 0; i < 20; i++)
      l2.allocate(sets[i], 6, fresh_tag(), ST_SL);
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0 && i / 2 < sets.size())
        void'(snoop(T_RFO, sets[i / 2], l2.tag[sets[i / 2]][5], -1, start + i, 6, O_GOOD));
      else
      begin
        int set = '0;
        set = 4 * below(rng, 256) + 1;
        void'(snoop(T_READ, set, fresh_tag(), -1, start + i, 6, O_GOOD));
      end
    end
    wait_until(start + 420);
    wait_quiet();
    sweep(sets);
    check_counters();

    places_held_by_refresh();
    check_counters();
  endtask

  // Seven RFOs to a set whose combined responses come after the set has gone
  // into refresh, so that their writes wait in the write buffer
  task automatic held_writes(int set, longint c);
    for (int w = 0; w < 7; w++)
      void'(snoop(T_RFO, set, l2.tag[set][w], -1, c + w, 32, O_GOOD, R_SHARED, "write to be held"));
    wait_until(c + 9);
    l2.send(U_ALLOCATE, set, 7, fresh_tag(), 4'd9);
    l2.state[set][7] = ST_I;
    void'(snoop(T_READ, set, fresh_tag(), -1, c + 16, -1, O_RETRY, R_RETRY, "starts the refresh"));
  endtask

  // Three sets in refresh hold 21 writes in places 0 to 20, and eleven live
  // RFOs hold places 21 to 31, so that the fourth set's writes wait in places
  // 32 to 38. The sets then leave refresh one at a time, the last one first,
  // and each one's lines must be free of the write buffer at once.
  task automatic places_held_by_refresh();
    int        held[4];
    int        fillers[$];
    longint    c = '0;
    held = '{801, 802, 803, 804};
    foreach (held[k])
      for (int w = 0; w < WAYS; w++)
        l2.allocate(held[k], w, fresh_tag(), ST_S);
    for (int i = 0; i < 11; i++) begin
      fillers.push_back(4 * (220 + i));
      l2.allocate(fillers[i], 0, fresh_tag(), ST_S);
    end
    drain_updates();
    wait_quiet();
    l2.hold_refresh = 1;

    for (int k = 0; k < 3; k++) begin
      c = next_cycle() + 1;
      held_writes(held[k], c);
      wait_until(c + 50);
    end
    c = next_cycle() + 1;
    foreach (fillers[i])
      void'(snoop(T_RFO, fillers[i], l2.tag[fillers[i]][0], -1, c + i, 32, O_GOOD, R_SHARED,
                  "live reservation"));
    held_writes(held[3], c + 11);
    wait_until(c + 80);
    if (l2.held_refresh.size() != 4 * WAYS)
      fail($sformatf("%0d REFRESH updates held, expected those of four sets",
                     l2.held_refresh.size()));

    for (int k = 3; k >= 0; k--) begin
      l2.release_refresh(held[k]);
      drain_updates();
      cycles(40);
      for (int w = 0; w < WAYS; w++) begin
        void'(snoop(T_READ, held[k], l2.tag[held[k]][w], -1, -1, -1, -1,
                    partial_for(T_READ, l2.state[held[k]][w]), "after its refresh"));
        cycles(1);
      end
      cycles(20);
    end
    l2.hold_refresh = 0;
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: own
  // ==========================================================================

  task automatic test_own();
    int        set = '0;
    bit [33:0] tag = '0;
    bit [33:0] other = '0;
    longint    c = '0;
    longint    g = '0;
    start_up();

    // own read: entry blocks other cores until the update is in
    set = 70;
    tag = fresh_tag();
    other = fresh_tag();
    l2.allocate(71, 0, other, ST_S);
    wait_quiet();
    c = next_cycle() + 1;
    void'(snoop(T_READ, 71, other, -1, c, 30, O_GOOD, R_SHARED, "holds the older update"));
    void'(own_snoop(T_READ, set, tag, c + 1, 10, O_GOOD, R_NULL));
    wait_until(c + 3);
    l2.evict(71, 0);
    void'(snoop(T_READ, set, tag, -1, c + 4, -1, -1, R_RETRY, "earlier GOOD"));
    void'(snoop(T_READ, set, tag, -1, c + 12, -1, -1, R_RETRY, "GOOD, update not in"));
    void'(snoop(T_RFO, set, tag, -1, c + 20, -1, -1, R_RETRY, "GOOD, update waits"));
    wait_quiet();
    void'(snoop(T_READ, set, tag, -1, -1, -1, O_RETRY, R_CLAIM_SL, "after the update"));
    wait_quiet();

    // own read with the update sent at once
    set = 72;
    tag = fresh_tag();
    c = next_cycle() + 1;
    void'(own_snoop(T_RFO, set, tag, c, 8, O_GOOD, R_NULL));
    void'(snoop(T_READ, set, tag, -1, c + 8, -1, -1, R_RETRY, "S1 after own GOOD"));
    wait_quiet();
    void'(snoop(T_READ, set, tag, -1, -1, -1, O_RETRY, R_CLAIM_M, "own line now M"));
    wait_quiet();

    // own snoop retried by the ring frees its entry
    set = 73;
    tag = fresh_tag();
    c = next_cycle() + 1;
    void'(own_snoop(T_READ, set, tag, c, 8, O_RETRY, R_NULL));
    void'(snoop(T_READ, set, tag, -1, c + 9, -1, -1, R_NULL, "after own RETRY"));
    wait_quiet();

    // own snoops while an invalidation waits for the L2
    set = 74;
    tag = fresh_tag();
    l2.allocate(set, 0, tag, ST_S);
    wait_quiet();
    l2.stall = 1;
    c = next_cycle() + 1;
    void'(snoop(T_RFO, set, tag, -1, c, 6, O_GOOD, R_SHARED, "invalidation"));
    other = fresh_tag();
    void'(own_snoop(T_READ, 75, other, c + 20, 8, O_GOOD, R_RETRY));
    void'(own_snoop(T_RFO, 76, fresh_tag(), c + 30, 8, O_GOOD, R_RETRY));
    wait_until(c + 60);
    l2.stall = 0;
    wait_quiet();
    void'(own_snoop(T_READ, 75, other, -1, 8, O_GOOD, R_NULL));
    wait_quiet();

    // own upgrade without and with a valid copy
    void'(own_snoop(T_UPGRADE, 77, fresh_tag(), -1, 8, O_GOOD, R_RETRY));
    wait_quiet();
    tag = fresh_tag();
    l2.allocate(78, 2, tag, ST_S);
    wait_quiet();
    void'(own_snoop(T_UPGRADE, 78, tag, -1, 8, O_GOOD, R_NULL));
    wait_quiet();
    void'(snoop(T_READ, 78, tag, -1, -1, -1, O_RETRY, R_CLAIM_M, "upgraded"));
    wait_quiet();

    // own castout of a modified line
    void'(own_snoop(T_CASTOUT, 78, tag, -1, 8, O_GOOD, R_NULL));
    wait_quiet();
    void'(snoop(T_READ, 78, tag, -1, -1, -1, O_RETRY, R_NULL, "cast out"));
    wait_quiet();

    // own and other cores racing on a few lines
    make_pool(24, 6);
    traffic_own_percent    = 40;
    traffic_snoop_percent  = 80;
    traffic_update_percent = 6;
    ring.latency_low  = 5;
    ring.latency_high = 20;
    traffic(2000);
    wait_quiet();

    // no place or slot is left taken by the racing
    begin
      int lines[$];
      for (int i = 0; i < 40; i++)
        lines.push_back(400 + 3 * i);
      foreach (lines[i])
        l2.allocate(lines[i], 0, fresh_tag(), ST_S);
      drain_updates();
      wait_quiet();
      foreach (lines[i]) begin
        void'(snoop(T_RFO, lines[i], l2.tag[lines[i]][0], -1, -1, 6, O_GOOD, R_SHARED, "after racing"));
        cycles(2);
      end
      wait_quiet();
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: reset_nest
  // ==========================================================================

  task automatic test_reset_nest();
    int           any_set = '0;
    longint       e0 = '0;
    bit [1:0]     status = '0;
    bit [15:0]    value = '0;
    start_up();
    make_pool(64, 40);
    traffic_own_percent = 10;
    env.reset_noise     = 1;
    traffic(800);

    // reset in mid-traffic, snoops every cycle throughout
    fork
      begin
        reg_access(REG_ID, 0, 0, status, value);
      end
      begin
        env.reset_request = 0;
        ring.requests.delete();
        for (int i = 0; i < 24; i++) begin
          any_set = below(rng, SETS);
          if (i == 12)
            void'(snoop(4'd0, any_set, fresh_tag(), -1, -1, -1, -1, R_NULL, "reserved type in reset"));
          else
            void'(snoop(T_READ, any_set, fresh_tag()));
          @(posedge clk_nest);
        end
        env.reset_request = 1;
      end
    join
    e0 = model.first_high;
    ring.requests.delete();
    through_initialization(e0, 333);
    credits_after_reset(400);
    check_counters();

    ring.stray_percent = 5;
    traffic(800);
    ring.stray_percent = 0;
    wait_quiet();
    check_counters();

    reset_pulse();
    reset_on_capture();
  endtask

  // A nest reset on the ring side's capture edge. A read of CREDIT_INIT, which
  // holds its reset value, is met by a one-cycle nest reset some clk_nest
  // cycles after its header. The answer must be the one held before the
  // reset, with status 0, or status 1 with data 0 (interface specification,
  // sections 8.1 and 9.2). The first offset that keeps the held answer is
  // found by halving, and the reset then falls in each of the 20 cycles before
  // it. The ring side has taken the answer at most one clk_reg edge before the
  // reset that still gives status 1, so these 20 cycles, over two clk_reg
  // periods, contain the last clk_nest cycle before the capture edge.
  int capture_held = '0;
  int capture_busy = '0;

  task automatic read_met_by_reset(longint offset, output bit held);
    reg_request request;
    request = regs.push(REG_CREDIT_INIT, 0, 16'h0000);
    while (request.sent_at == 0)
      @(posedge clk_nest);
    cycles(int'(offset));
    nest_reset(1);
    while (!request.done)
      @(posedge clk_nest);
    held = 0;
    if (request.status == 2'd0 && request.read_data == 16'(CREDIT_RESET)) begin
      held = 1;
      capture_held++;
    end
    else if (request.status == 2'd1 && request.read_data == 16'h0000)
      capture_busy++;
    else
      fail($sformatf("read met by a nest reset %0d cycles after its header answered status %0d data %04h",
                     offset, request.status, request.read_data));
    wait_until(model.answer_from + 4);
  endtask

  task automatic reset_on_capture();
    reg_request request;
    longint     header_at = '0;
    longint     low = '0;
    longint     high = '0;
    longint     middle = '0;
    bit         held = '0;
    progress("nest reset on the ring side's capture edge");
    wait_quiet();
    request = regs.push(REG_CREDIT_INIT, 0, 16'h0000);
    while (request.sent_at == 0)
      @(posedge clk_nest);
    header_at = nest_now;
    while (!request.done)
      @(posedge clk_nest);

    low  = 0;
    high = nest_now - header_at;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      read_met_by_reset(middle, held);
      if (held)
        high = middle;
      else
        low = middle;
    end
    for (longint offset = (high > 20) ? high - 20 : 0; offset < high; offset++)
      read_met_by_reset(offset, held);
    $display("reset on capture: first held answer %0d cycles after the header, %0d held, %0d with status 1",
             high, capture_held, capture_busy);
    if (capture_held == 0 || capture_busy == 0)
      fail("the nest resets did not span the capture of the answer");
  endtask

  // Snoops every cycle through the initialization, an update from the first
  // cycle allowed and a register access meanwhile
  task automatic through_initialization(longint e0, int set);
    int           any_set = '0;
    bit [33:0]    tag = '0;
    longint       line = '0;
    snoop_request first;
    bit [1:0]     status = '0;
    bit [15:0]    value = '0;
    tag = fresh_tag();
    line = line_of(set, tag);
    fork
      begin
        reg_access(REG_STATUS, 0, 0, status, value);
        if (status != 2'd1)
          fail($sformatf("register access during initialization answered status %0d, expected 1",
                         status));
      end
      begin
        while (next_cycle() <= e0 + 262) begin
          if (next_cycle() == e0 + 200)
            l2.allocate(set, 0, tag, ST_M);
          any_set = below(rng, SETS);
          if (next_cycle() == e0 + 257)
            first = snoop(T_READ, any_set, fresh_tag(), -1, next_cycle(), -1, -1, R_NULL,
                          "first cycle after initialization");
          else if (next_cycle() == e0 + 100)
            void'(snoop(4'd9, any_set, fresh_tag(), -1, next_cycle(), -1, -1, R_NULL,
                        "reserved type during initialization"));
          else
            void'(snoop(T_READ, any_set, fresh_tag(), -1, next_cycle()));
          @(posedge clk_nest);
        end
      end
    join
    wait_quiet();
    check(accepted_at.exists(line) && accepted_at[line] == e0 + 259,
          $sformatf("first update accepted in cycle %0d, section 9.1 allows it from cycle %0d",
                    accepted_at.exists(line) ? accepted_at[line] : -1, e0 + 259));
  endtask

  // The data ring starts again with the credits of CREDIT_INIT's reset value,
  // and credit pulses during the reset were not counted.
  task automatic credits_after_reset(int first_set);
    int     sets[$];
    longint beats;
    for (int i = 0; i < 6; i++)
      sets.push_back(first_set + 5 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 1, fresh_tag(), ST_M);
    drain_updates();
    wait_quiet();
    ring.credit_hold = 1;
    beats = ring.beats_seen;
    foreach (sets[i]) begin
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][1], -1, -1, 8, 3, R_CLAIM_M, "credits"));
      cycles(2);
    end
    cycles(150);
    if (ring.beats_seen - beats != CREDIT_RESET)
      fail($sformatf("after the nest reset the data ring sent %0d beats on its %0d credits",
                     ring.beats_seen - beats, CREDIT_RESET));
    ring.credit_hold = 0;
    wait_quiet();
  endtask

  // A pin pulse between two edges resets the agent for one cycle. Lines wait
  // for credits, an L2 command waits for ready and registers hold written
  // values when it comes. No snoop is in flight, so that the pulse is judged
  // apart from the partial responses of the long reset.
  task automatic reset_pulse();
    int     sets[$];
    longint e0 = '0;
    longint last_snoop = '0;
    progress("reset pulse between two edges");
    credit_init_write(9);
    reg_write(REG_INJECT_BITS, 16'h0305);
    for (int i = 0; i < 6; i++)
      sets.push_back(520 + 7 * i);
    foreach (sets[i])
      l2.allocate(sets[i], 2, fresh_tag(), ST_T);
    l2.allocate(560, 0, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    ring.credit_hold = 1;
    foreach (sets[i]) begin
      void'(snoop(T_READ, sets[i], l2.tag[sets[i]][2], -1, -1, 8, 3, R_CLAIM_T, "before the pulse"));
      cycles(2);
    end
    cycles(60);
    l2.stall = 1;
    void'(snoop(T_RFO, 560, l2.tag[560][0], -1, -1, 6, O_GOOD, R_SHARED, "command at the pulse"));
    last_snoop = next_cycle();
    wait_until(last_snoop + 12);
    if (env.outstanding != 9)
      fail($sformatf("before the pulse %0d beats wait for credits, expected 9", env.outstanding));

    env.pulse_request = 1;
    cycles(1);
    e0 = model.first_high;
    if (e0 < last_snoop + 4)
      fail("the reset pulse came with a snoop in flight");
    ring.credit_hold = 0;
    l2.stall = 0;
    through_initialization(e0, 561);
    reg_expect(REG_CREDIT_INIT, 16'(CREDIT_RESET));
    reg_expect(REG_INJECT_BITS, 16'h0000);
    credits_after_reset(600);
    check_counters();
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  task automatic test_reset_reg();
    reg_request request;
    bit [1:0]   status = '0;
    bit [15:0]  value = '0;
    bit [15:0]  earlier = '0;
    longint     taken = '0;
    start_up();
    make_pool(64, 40);
    traffic_stop = 0;
    fork
      traffic(100000);
    join_none

    reg_write(REG_INJECT_BITS, 16'h0102);
    reg_expect(REG_INJECT_BITS, 16'h0102, 16'h3f3f);

    progress("register ring reset while a write is open");
    // register ring reset while a write is open
    request = regs.push(REG_INJECT_BITS, 1, 16'h0a0b);
    while (request.sent_at == 0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    reg_reset_request = 0;
    repeat (6) @(posedge clk_reg);
    if (!request.lost)
      fail("the access open at the register ring reset was answered");
    request = regs.push(REG_INJECT_BITS, 0, 16'h0000);
    reg_reset_request = 1;
    while (!request.done)
      @(posedge clk_reg);
    if (request.sent_at != regs.taken_from)
      fail($sformatf("first request after the register ring reset left in cycle %0d, not %0d",
                     request.sent_at, regs.taken_from));
    if (request.status != 0 || (request.read_data != 16'h0102 && request.read_data != 16'h0a0b))
      fail($sformatf("first access after the register ring reset answered status %0d data %04h",
                     request.status, request.read_data));
    earlier = request.read_data;
    reg_expect(REG_INJECT_BITS, earlier);
    reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});

    progress("register ring reset with nothing open");
    reg_reset(4);
    reg_expect(REG_STATUS, 16'h0001);

    progress("frame cut by the release of a register ring reset");
    regs.cut_word    = {1'b0, 1'b1, 2'b00, core_id, REG_INJECT_BITS};
    regs.cut_pending = 1;
    reg_reset(3);
    while (regs.cut_pending)
      @(posedge clk_reg);
    reg_expect(REG_INJECT_BITS, earlier);

    progress("nest reset while an access is open");
    traffic_stop = 1;
    wait_quiet();
    request = regs.push(REG_ID, 0, 16'h0000);
    while (request.sent_at == 0)
      @(posedge clk_reg);
    env.reset_request = 0;
    while (!request.done)
      @(posedge clk_reg);
    if (request.status != 2'd1)
      fail($sformatf("access open at the nest reset answered status %0d, expected 1", request.status));
    reg_access(REG_ID, 0, 0, status, value);
    if (status != 2'd1)
      fail($sformatf("access during the nest reset answered status %0d, expected 1", status));

    progress("register ring reset inside the nest reset");
    reg_reset(3);
    reg_access(REG_ID, 0, 0, status, value);
    if (status != 2'd1)
      fail($sformatf("access during the nest reset answered status %0d, expected 1", status));
    env.reset_request = 1;
    cycles(2);
    wait_until(model.answer_from);
    reg_access(REG_ID, 0, 0, status, value);
    if (status == 2'd0 && value != {8'(DEPTH), 4'd0, core_id})
      fail($sformatf("first access after the initialization read ID %04h", value));
    if (status != 2'd0 && status != 2'd1)
      fail($sformatf("first access after the initialization answered status %0d", status));
    reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});
    reg_expect(REG_INJECT_BITS, 16'h0000);

    traffic_stop = 0;
    fork
      traffic(1500);
    join_none
    for (int i = 0; i < 6; i++) begin
      reg_expect(REG_CREDIT_INIT, 16'(CREDIT_RESET));
      if (i == 3)
        reg_reset(2);
    end
    traffic_stop = 1;
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Run: refresh_wait
  // ==========================================================================

  // Other cores' RFOs of lines in S, one a cycle with the combined response
  // 32 cycles after the flit, push a STATE command in every cycle. A
  // requester's READ of a set with a double error comes every seventh cycle,
  // so its S3 cycle always meets a pushed command, and the gaps that its own
  // RETRY combined responses leave never fall on it. The first READ meets the
  // first command, before any write of the RFOs waits for a bank, so that it
  // surely reads its set.
  task automatic test_refresh_wait();
    int           bad = '0;
    int           sets[$];
    int           set = '0;
    int           way = '0;
    int           lines = '0;
    snoop_request hitters[longint];
    snoop_request attempts[$];
    snoop_request request;
    snoop_txn     txn;
    longint       start = '0;
    longint       cycle = '0;
    longint       stop_at = '0;
    longint       loss = '0;
    longint       accepted = '0;
    longint       answered = '0;
    longint       processed = '0;
    longint       delay = '0;
    int           refresh_index = '0;
    int           found = '0;
    int           waited_commands = '0;
    int           waited_retries = '0;
    bit [63:0]    word = '0;
    bit [15:0]    value = '0;
    start_up();
    l2.ready_percent = 100;

    // requester's set, double error in way 2
    bad = 517;
    for (int w = 0; w < WAYS; w++)
      l2.allocate(bad, w, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    inject(2, 3, 20);
    l2.send(U_STATE, bad, 0, l2.tag[bad][0], l2.state[bad][0]);
    wait_quiet();
    inject_spent();

    // Lines in S for the RFOs, four ways of 160 sets outside the requester's
    // bank. Their updates would keep the model unsure for a long time whether
    // the requester's first READ found its bank reserved.
    for (int s = 300; sets.size() < 160; s++)
      if (s % 4 != bad % 4)
        sets.push_back(s);
    foreach (sets[i])
      for (int w = 0; w < 4; w++)
        l2.allocate(sets[i], w, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    clear_counters();
    l2.log_commands = 1;

    // one snoop a cycle until the requester is answered
    start    = next_cycle();
    stop_at  = start + 600;
    answered = -1;
    for (longint i = 0; start + i < stop_at; i++) begin
      cycle = start + i;
      if (answered < 0 && i >= 30 && (i - 30) % 7 == 0) begin
        if (attempts.size() == 64) begin
          fail($sformatf("the requester's READ of set %0d was answered RETRY %0d times", bad,
                         attempts.size()));
          break;
        end
        request = snoop(T_READ, bad, l2.tag[bad][5], 2, cycle, 32, O_GOOD, -1, "requester");
        attempts.push_back(request);
      end
      else begin
        if (lines == sets.size() * 4) begin
          fail("the run has used every line in S");
          break;
        end
        set = sets[lines % sets.size()];
        way = lines / sets.size();
        lines++;
        hitters[cycle] = snoop(T_RFO, set, l2.tag[set][way], -1, cycle, 32, O_GOOD);
      end
      foreach (attempts[k]) begin
        txn = attempts[k].txn;
        if (txn != null) begin
          if (answered < 0 && txn.judged && txn.response != R_RETRY) begin
            answered = txn.issue;
            stop_at  = cycle + 40;
          end
        end
      end
      @(posedge clk_nest);
    end
    wait_quiet();
    l2.log_commands = 0;

    // the loss: the first READ finds the error in a cycle with a command pushed
    loss = attempts[0].txn.issue + 3;
    if (attempts[0].txn.response != R_RETRY)
      fail("the requester's first READ was not answered RETRY");
    if (!hitters.exists(loss - 33) || hitters[loss - 33].txn.response == R_RETRY) begin
      fail($sformatf("no combined-response command was pushed in cycle %0d, the S3 cycle of the requester's first READ",
                     loss));
      return;
    end

    // the REFRESH, and its start
    refresh_index = -1;
    foreach (l2.command_words[k]) begin
      word = l2.command_words[k];
      if (refresh_index < 0 && word[1:0] == C_REFRESH && int'(word[11:2]) == bad)
        refresh_index = k;
    end
    if (refresh_index < 0) begin
      fail($sformatf("no REFRESH command for set %0d within %0d cycles of the loss in cycle %0d",
                     bad, stop_at - loss, loss));
      return;
    end
    accepted = l2.command_cycles[refresh_index];
    delay    = accepted - 1 - loss;
    $display("refresh_wait: start lost in cycle %0d, REFRESH for set %0d on the L2 port and accepted in cycle %0d, refresh started at most %0d cycles after the loss",
             loss, bad, accepted, delay);
    if (delay > 30)
      fail($sformatf("the refresh started %0d cycles after the loss, more than 30", delay));

    // Order of the commands. The L2 takes every command in the cycle after
    // its push, so the refresh started in cycle accepted - 1.
    foreach (hitters[c]) begin
      if (hitters[c].txn.response == R_RETRY) begin
        if (c + 3 > loss && c + 3 < accepted)
          waited_retries++;
        continue;
      end
      if (c + 3 > loss && c + 3 < accepted)
        fail($sformatf("%s: answered %0d while the refresh waited", hitters[c].txn.text(),
                       hitters[c].txn.response));
      processed = c + 33;
      found = -1;
      foreach (l2.command_words[k]) begin
        word = l2.command_words[k];
        if (found < 0 && word[1:0] == C_STATE && int'(word[11:2]) == hitters[c].txn.set &&
            word[48:15] == hitters[c].txn.dtag)
          found = k;
      end
      if (found < 0)
        fail($sformatf("%s: no STATE command", hitters[c].txn.text()));
      else if (processed < accepted - 1 && found > refresh_index)
        fail($sformatf("the REFRESH passed the command pushed in cycle %0d, before its start",
                       processed));
      else if (processed >= accepted - 1 && found < refresh_index)
        fail($sformatf("the command pushed in cycle %0d passed the REFRESH", processed));
      else if (processed >= loss && processed < accepted - 1)
        waited_commands++;
    end
    $display("refresh_wait: %0d commands pushed while the refresh waited, %0d snoops retried for a place meanwhile",
             waited_commands, waited_retries);
    if (waited_commands == 0 || waited_retries == 0)
      fail("the refresh did not wait");

    // the requester after the REFRESH updates
    if (answered < 0)
      fail($sformatf("the requester's READ of set %0d was never answered after the refresh", bad));
    else
      $display("refresh_wait: the requester's READ answered %0d in cycle %0d, at attempt %0d",
               attempts[attempts.size() - 1].txn.response, answered + 4, attempts.size());

    reg_read(REG_RETRY_INIT + 8'(CAUSE_RESOURCE), value);
    if (value != 16'(waited_retries))
      fail($sformatf("RETRY_RESOURCE reads %0d, %0d snoops were retried while the refresh waited",
                     value, waited_retries));
    check_counters();
  endtask

  // ==========================================================================
  // Run: reset_frame
  // ==========================================================================

  // Words are taken from clk_reg cycle 'first_taken' on (R0 + 2)
  task automatic reg_release_at(longint first_taken);
    while (reg_now + 3 < first_taken)
      @(posedge clk_reg);
    reg_reset_request = 1;
    @(posedge clk_reg);
    if (regs.taken_from != first_taken)
      fail($sformatf("register ring reset released for clk_reg cycle %0d, planned %0d",
                     regs.taken_from, first_taken));
  endtask

  function automatic bit [15:0] frame_header(bit response, bit write, bit [3:0] core,
                                             bit [7:0] address);
    return {response, write, 2'b00, core, address};
  endfunction

  // Frame of header and data word at 'cycle', neither forwarded nor taken
  function automatic void frame_before(longint cycle, bit [15:0] header, bit [15:0] data);
    regs.script(cycle, header, 0);
    regs.script(cycle + 1, data, 0);
  endfunction

  // The release falls in the header cycle, the data cycle or the idle cycle
  // of a frame, with frames one by one or back to back. A frame to this core
  // carries a data word that reads as a request header to another core, and
  // the other way round, since release 1.1 read the data word of a cut frame
  // as a header.
  task automatic test_reset_frame();
    reg_request request;
    longint     first = '0;
    longint     next = '0;
    longint     request_at = '0;
    bit [3:0]   other = '0;
    bit [15:0]  kept = '0;
    bit [15:0]  value = '0;
    bit [15:0]  early = '0;
    bit [15:0]  cut_header = '0;
    bit [15:0]  cut_data = '0;
    int         cut = '0;
    int         releases = '0;
    int         forwarded = '0;
    int         performed = '0;
    string      where;
    start_up();
    regs.noise_percent   = 0;
    regs.traffic_percent = 0;
    other = core_id + 4'd3;
    kept  = 16'h0102;
    reg_write(REG_INJECT_BITS, kept);
    forwarded = regs.forwarded;

    for (int stream = 0; stream < 2; stream++)
      for (int position = 0; position < 3; position++)
        for (int target = 0; target < 2; target++) begin
          case (position)
            0:       where = "header";
            1:       where = "data word";
            default: where = "idle cycle";
          endcase
          if (target == 0)
            where = {where, " of a frame to this core"};
          else
            where = {where, " of a frame to another core"};
          if (stream == 1)
            where = {where, ", frames back to back"};
          progress({"register ring reset released in the ", where});
          value = {2'b00, 6'(releases + 1), 2'b00, 6'(3 * releases + 7)};
          early = {2'b00, 6'(releases + 33), 2'b00, 6'(releases + 40)};
          cut_header = (target == 0) ? frame_header(0, 1, core_id, REG_INJECT_BITS)
                                     : frame_header(0, 1, other, REG_INJECT_BITS);
          cut_data   = (target == 0) ? frame_header(0, 1, other, REG_INJECT_BITS)
                                     : frame_header(0, 1, core_id, REG_INJECT_BITS);

          // the reset, with reg_in idle
          reg_reset_request = 0;
          repeat (3) @(posedge clk_reg);
          first = reg_now + 12;

          // frames up to the release
          if (position == 0) begin
            if (stream == 1) begin
              frame_before(first - 6, frame_header(0, 0, other, REG_ID), 16'h1234);
              frame_before(first - 4, frame_header(0, 1, core_id, REG_INJECT_BITS), early);
              frame_before(first - 2, cut_header, cut_data);
            end
            else
              frame_before(first - 3, cut_header, cut_data);
            next = first;
          end
          else if (position == 1) begin
            if (stream == 1) begin
              frame_before(first - 7, frame_header(0, 1, core_id, REG_INJECT_BITS), early);
              frame_before(first - 5, frame_header(1, 0, other, REG_STATUS), 16'h0001);
              frame_before(first - 3, frame_header(0, 0, core_id, REG_ID), 16'h0000);
            end
            regs.script(first - 1, cut_header, 0);
            regs.script(first, cut_data, 0);
            next = first + 1;
            cut++;
          end
          else begin
            if (stream == 1)
              frame_before(first - 4, frame_header(0, 1, other, REG_CREDIT_INIT), 16'h0004);
            frame_before(first - 2, cut_header, cut_data);
            next = first + 1;
          end

          // First whole frames after the release: a write to this core and a
          // response passing by, or a frame of another core and a read that
          // finds the register as the last write left it
          request = new();
          request.address = REG_INJECT_BITS;
          request.write   = (target == 0);
          request.data    = (target == 0) ? value : 16'h0000;
          request.core    = core_id;
          if (target == 0) begin
            request_at = next;
            regs.script(next, 16'h0000, 0, request);
            next += (stream == 1) ? 2 : 3;
            regs.script(next, frame_header(1, 0, core_id, REG_ID), 1);
            regs.script(next + 1, 16'h5a5a, 1);
          end
          else begin
            regs.script(next, frame_header(0, 0, other, REG_INJECT_BITS), 1);
            regs.script(next + 1, cut_data, 1);
            next += (stream == 1) ? 2 : 3;
            request_at = next;
            regs.script(next, 16'h0000, 0, request);
          end

          reg_release_at(first);
          while (!request.done || regs.script_cycle.size() > 0 || regs.forward_cycle.size() > 0)
            @(posedge clk_reg);
          repeat (8) @(posedge clk_reg);
          if (request.sent_at != request_at || request.lost || request.status != 0)
            fail($sformatf("access sent in clk_reg cycle %0d (planned %0d) after the release: lost %0d, status %0d",
                           request.sent_at, request_at, request.lost, request.status));
          else
            performed++;
          if (target == 0)
            kept = value;
          else if (request.read_data != kept)
            fail($sformatf("INJECT_BITS reads %04h after the release, %04h was written last",
                           request.read_data, kept));
          reg_expect(REG_INJECT_BITS, kept);
          releases++;
        end

    forwarded = regs.forwarded - forwarded;
    $display("reset_frame: %0d releases, %0d of them in the data word of a frame, %0d words forwarded after them, %0d accesses performed",
             releases, cut, forwarded, performed);
    if (forwarded != 2 * releases)
      fail($sformatf("%0d words forwarded after the releases, expected %0d", forwarded, 2 * releases));
    reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});
    regs.noise_percent   = 30;
    regs.traffic_percent = 20;
  endtask

  // ==========================================================================
  // Run: reset_pulse_traffic
  // ==========================================================================

  // Other cores' READs of lines held in M, one a cycle, meet a pin pulse
  // between two edges. Every partial response from the cycle after edge A0
  // on is RETRY. The snoops in S1 to S3 at the pulse must leave no place or
  // slot taken: after the initialization the L2 stalls while 32 supplier
  // claims and 16 invalidations take every slot and every place, and each of
  // them is answered normally.
  task automatic test_reset_pulse_traffic();
    int           claim_sets[$];
    int           shared_sets[$];
    int           set = '0;
    longint       first = '0;
    longint       a0 = '0;
    longint       e0 = '0;
    longint       start = '0;
    int           expected = '0;
    bit [33:0]    tag = '0;
    start_up();
    l2.ready_percent = 100;
    for (int i = 0; i < 33; i++)
      claim_sets.push_back(300 + 3 * i);
    foreach (claim_sets[i])
      l2.allocate(claim_sets[i], 0, fresh_tag(), ST_M);
    drain_updates();
    wait_quiet();

    // READs of M lines in every cycle, the pulse in the eleventh
    progress("reset pulse between two edges with a snoop in every cycle");
    first = next_cycle() + 2;
    a0    = first + 10;
    for (int i = 0; i < 18; i++) begin
      set = claim_sets[i];
      if (first + i <= a0 - 4)
        expected = R_CLAIM_M;
      else
        expected = R_RETRY;
      void'(snoop(T_READ, set, l2.tag[set][0], -1, first + i, 20, O_RETRY, expected,
                  "READ of an M line at the pulse"));
    end
    wait_until(a0);
    env.pulse_request = 1;
    cycles(1);
    e0 = model.first_high;
    if (e0 != a0)
      fail($sformatf("the pulse was planned for edge %0d and came at edge %0d", a0, e0));
    wait_until(first + 24);
    ring.requests.delete();
    through_initialization(e0, 299);

    // every slot and every place, with the L2 stalled
    progress("every slot and place after the pulse");
    claim_sets.delete();
    for (int i = 0; i < 33; i++)
      claim_sets.push_back(400 + 3 * i);
    for (int i = 0; i < 17; i++)
      shared_sets.push_back(500 + 3 * i);
    foreach (claim_sets[i])
      l2.allocate(claim_sets[i], 1, fresh_tag(), ST_M);
    foreach (shared_sets[i])
      l2.allocate(shared_sets[i], 2, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    l2.stall = 1;
    start = next_cycle() + 2;
    for (int i = 0; i < 32; i++) begin
      set = claim_sets[i];
      void'(snoop(T_READ, set, l2.tag[set][1], -1, start + 2 * i, 6, 3, R_CLAIM_M,
                  "supplier claim after the pulse"));
    end
    for (int i = 0; i < 16; i++) begin
      set = shared_sets[i];
      void'(snoop(T_RFO, set, l2.tag[set][2], -1, start + 64 + 2 * i, 6, O_GOOD, R_SHARED,
                  "invalidation after the pulse"));
    end
    set = claim_sets[32];
    void'(snoop(T_READ, set, l2.tag[set][1], -1, start + 100, 6, O_GOOD, R_RETRY,
                "supplier claim with every slot and place taken"));
    set = shared_sets[16];
    void'(snoop(T_RFO, set, l2.tag[set][2], -1, start + 102, 6, O_GOOD, R_RETRY,
                "invalidation with every place taken"));
    wait_until(start + 130);
    l2.stall = 0;
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Run: update_livelock
  // ==========================================================================

  // This core's RFO of a line gets a GOOD combined response, and the L2
  // presents its ALLOCATE from the next cycle. Other cores' READs of the line
  // come every other cycle, so that one of them is in S1 or on the port in
  // every cycle. After 16 refused cycles the update reserves its line and is
  // accepted in the next cycle, and the READs are retried as collisions.
  task automatic test_update_livelock();
    int           set = '0;
    bit [33:0]    tag = '0;
    longint       line = '0;
    longint       c = '0;
    longint       presented = '0;
    longint       accepted = '0;
    int           retried = '0;
    int           answered = '0;
    snoop_request own;
    snoop_request reads[$];
    start_up();
    l2.ready_percent = 100;
    set  = 90;
    tag  = fresh_tag();
    line = line_of(set, tag);
    c    = next_cycle() + 2;
    own  = own_snoop(T_RFO, set, tag, c, 20, O_GOOD, R_NULL);
    for (longint t = c + 11; t < c + 411; t += 2)
      reads.push_back(snoop(T_READ, set, tag, -1, t, 10, O_RETRY, -1, "READ of the allocated line"));
    wait_quiet();

    presented = c + 21;
    accepted  = accepted_at.exists(line) ? accepted_at[line] : -1;
    foreach (reads[i]) begin
      if (reads[i].txn.response == R_RETRY)
        retried++;
      else
        answered++;
    end
    $display("update_livelock: ALLOCATE presented from cycle %0d, accepted in cycle %0d, %0d READs retried, %0d answered",
             presented, accepted, retried, answered);
    if (!own.txn.own_good || own.txn.cresp_cycle != presented)
      fail($sformatf("the own RFO's GOOD combined response was processed in cycle %0d, planned %0d",
                     own.txn.cresp_cycle, presented));
    if (accepted != presented + RESERVE_CYCLES + 1)
      fail($sformatf("the ALLOCATE presented from cycle %0d under READs of its line was accepted in cycle %0d, expected %0d after %0d refused cycles (section 6.3)",
                     presented, accepted, presented + RESERVE_CYCLES + 1, RESERVE_CYCLES));
    foreach (reads[i])
      if (reads[i].txn.issue + 1 <= accepted && reads[i].txn.response != R_RETRY)
        fail($sformatf("%s: answered %0d in S1 before the update was accepted in cycle %0d",
                       reads[i].txn.text(), reads[i].txn.response, accepted));
    if (answered == 0)
      fail("no READ of the line was answered after its update");
    check_counters();
  endtask

  // ==========================================================================
  // Run: drain_update
  // ==========================================================================

  // This core's RFO has its GOOD combined response on the port in cycle c,
  // and the L2 presents its ALLOCATE from c + 1. Another core's RFO of a line
  // in S has its GOOD combined response in c + 1, so its STATE command counts
  // as queued from c + 3. The update is accepted by c + 3 and was never held
  // back by the command, so it sets no drain flag, and later invalidations of
  // other cores are answered SHARED.
  task automatic test_drain_update();
    int        own_set = '0;
    int        shared_set = '0;
    bit [33:0] own_tag = '0;
    longint    own_line = '0;
    longint    c = '0;
    longint    accepted = '0;
    int        later[6];
    start_up();
    l2.ready_percent = 100;
    own_set    = 95;
    shared_set = 96;
    own_tag    = fresh_tag();
    own_line   = line_of(own_set, own_tag);
    l2.allocate(shared_set, 0, fresh_tag(), ST_S);
    later = '{0, 3, 10, 20, 40, 80};
    foreach (later[k])
      l2.allocate(200 + 5 * k, 1, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    l2.log_commands = 1;

    c = next_cycle() + 24;
    void'(own_snoop(T_RFO, own_set, own_tag, c - 20, 20, O_GOOD, R_NULL));
    void'(snoop(T_RFO, shared_set, l2.tag[shared_set][0], -1, c - 19, 20, O_GOOD, R_SHARED,
                "invalidation with its combined response after the own GOOD"));
    foreach (later[k])
      void'(snoop(T_RFO, 200 + 5 * k, l2.tag[200 + 5 * k][1], -1, c + 4 + later[k], 6, O_GOOD,
                  R_SHARED, "invalidation after the own update was accepted"));
    wait_quiet();
    l2.log_commands = 0;

    accepted = accepted_at.exists(own_line) ? accepted_at[own_line] : -1;
    $display("drain_update: own combined response in cycle %0d, its ALLOCATE accepted in cycle %0d, first STATE command accepted in cycle %0d",
             c, accepted, (l2.command_cycles.size() > 0) ? l2.command_cycles[0] : -1);
    if (accepted < c + 1 || accepted > c + 3)
      fail($sformatf("the own ALLOCATE presented from cycle %0d was accepted in cycle %0d, expected by cycle %0d (section 6.3)",
                     c + 1, accepted, c + 3));
    if (l2.command_cycles.size() == 0 || l2.command_cycles[0] != c + 3)
      fail($sformatf("the STATE command of the combined response in cycle %0d was not accepted in cycle %0d",
                     c + 1, c + 3));
    l2.command_cycles.delete();
    l2.command_words.delete();
    check_counters();
  endtask

  // ==========================================================================
  // Run: refresh_once
  // ==========================================================================

  // A double error in way 7, the last way that the REFRESH updates restate.
  // Misses to other sets of the bank in every cycle make each update write
  // wait for its bank reservation, and from 20 cycles after the snoop that
  // finds the error every snoop to the bank goes to the set. One of them
  // reads the set just before the last REFRESH update is written and is in
  // S3 after it. It is answered RETRY and must start no second refresh.
  task automatic test_refresh_once();
    int        set = '0;
    int        bank = '0;
    int        refreshes = '0;
    longint    start = '0;
    longint    finder = '0;
    int        other = '0;
    bit [63:0] word = '0;
    start_up();
    l2.ready_percent = 100;
    set  = 629;
    bank = set % 4;
    for (int w = 0; w < WAYS; w++)
      l2.allocate(set, w, fresh_tag(), ST_S);
    drain_updates();
    wait_quiet();
    inject(7, 3, 20);
    l2.send(U_STATE, set, 0, l2.tag[set][0], l2.state[set][0]);
    wait_quiet();
    inject_spent();
    l2.log_commands = 1;

    start  = next_cycle() + 2;
    finder = start + 10;
    for (longint t = start; t < start + 400; t++) begin
      if (t == finder)
        void'(snoop(T_READ, set, l2.tag[set][2], -1, t, 8, O_RETRY, R_RETRY, "finds the double error"));
      else if (t >= finder + 20)
        void'(snoop(T_READ, set, fresh_tag(), -1, t, 8, O_RETRY, -1, "miss in the set"));
      else begin
        other = 4 * below(rng, 255) + bank;
        if (other >= set)
          other += 4;
        void'(snoop(T_READ, other, fresh_tag(), -1, t, 8, O_RETRY));
      end
      @(posedge clk_nest);
    end
    wait_quiet();
    l2.log_commands = 0;

    foreach (l2.command_words[k]) begin
      word = l2.command_words[k];
      if (word[1:0] == C_REFRESH && int'(word[11:2]) == set) begin
        refreshes++;
        $display("refresh_once: REFRESH command for set %0d accepted in cycle %0d", set,
                 l2.command_cycles[k]);
      end
    end
    if (refreshes != 1)
      fail($sformatf("%0d REFRESH commands for set %0d after one double error, expected 1 (section 6.6)",
                     refreshes, set));
    l2.command_cycles.delete();
    l2.command_words.delete();
    for (int w = 0; w < WAYS; w++)
      expect_snoop(set, w, partial_for(T_READ, l2.state[set][w]), "after the refresh");
    reg_expect(REG_STATUS, 16'h0001);
    check_counters();
  endtask

  // ==========================================================================
  // Run: write_order
  // ==========================================================================

  // Two sets of bank 0 are kept busy with invalidations, whose combined-
  // response writes wait in their places, and with the L2's allocations and
  // evictions of its own in them. Snoops address bank 0 in nine cycles of
  // every ten, so that writes queue, but no write waits 16 refused cycles
  // and no snoop is retried for a reserved bank. A READ of a line with a waiting write is
  // then retried only for the collision with that write, and the first one
  // answered normally shows that the write is in the macro. Its S1 cycle
  // thus bounds the cycle in which each write lands from both sides, and the
  // writes must land in arrival order within each set, each one at most 36
  // cycles after it becomes the oldest waiting for its bank (section 6.2).
  localparam int ORDER_SETS      = 2;
  localparam int ORDER_PENDING   = 14;
  localparam int ORDER_CYCLES    = 2400;
  localparam int ORDER_FRAME     = 10;

  localparam int WAY_IDLE        = 0;
  localparam int WAY_RFO         = 1;
  localparam int WAY_WRITE       = 2;
  localparam int WAY_FREE        = 3;
  localparam int WAY_UPDATE      = 4;
  localparam int WAY_SETTLE      = 5;

  // writes in the order they arrive
  longint    order_line     [$];
  int        order_set      [$];
  bit        order_update   [$];
  longint    order_arrival  [$];
  longint    order_retry    [$];
  longint    order_clear    [$];
  longint    order_probe_at [$];
  bit        order_probing  [$];

  // A probe READ of the line of write 'index'
  snoop_request probe_request [$];
  int           probe_write   [$];

  bit          cresp_taken [longint];

  // The combined response of each snoop gets a cycle of its own.
  function automatic int free_latency(longint issue, int low, int high);
    int latency = '0;
    latency = between(rng, low, high);
    while (cresp_taken.exists(issue + latency))
      latency++;
    cresp_taken[issue + latency] = 1;
    return latency;
  endfunction

  function automatic int add_order_write(longint line, int set, bit update, longint arrival,
                                         longint now);
    order_line.push_back(line);
    order_set.push_back(set);
    order_update.push_back(update);
    order_arrival.push_back(arrival);
    order_retry.push_back(-1);
    order_clear.push_back(-1);
    order_probe_at.push_back(now + 1);
    order_probing.push_back(0);
    return order_line.size() - 1;
  endfunction

  function automatic longint order_key(int index);
    return 2 * order_arrival[index] + (order_update[index] ? 0 : 1);
  endfunction

  task automatic test_write_order();
    int           sets[ORDER_SETS];
    int           phase  [ORDER_SETS][WAYS];
    int           write  [ORDER_SETS][WAYS];
    longint       settle_at [ORDER_SETS][WAYS];
    longint       sent   [ORDER_SETS][WAYS];
    snoop_request rfo    [ORDER_SETS][WAYS];
    longint       t = '0;
    longint       start = '0;
    longint       line = '0;
    int           pending = '0;
    int           pick = '0;
    int           index = '0;
    int           set = '0;
    int           way = '0;
    int           latency = '0;
    int           waited = '0;
    int           worst = '0;
    int           inversions = '0;
    int           bounded = '0;
    int           updates = '0;
    longint       oldest = '0;
    longint       earlier = '0;
    bit           known = '0;
    bit           sent_one = '0;
    bit           made = '0;
    longint       evict_at = '0;
    bit [33:0]    tag = '0;
    int           sorted[$];
    snoop_txn     txn;
    start_up();
    l2.ready_percent = 100;
    order_line.delete();
    order_set.delete();
    order_update.delete();
    order_arrival.delete();
    order_retry.delete();
    order_clear.delete();
    order_probe_at.delete();
    order_probing.delete();
    probe_request.delete();
    probe_write.delete();
    cresp_taken.delete();

    sets = '{680, 684};
    foreach (sets[k])
      for (int w = 0; w < WAYS; w++) begin
        l2.allocate(sets[k], w, fresh_tag(), ST_S);
        phase[k][w] = WAY_IDLE;
        write[k][w] = -1;
        settle_at[k][w] = 0;
        sent[k][w]  = 0;
        rfo[k][w]   = null;
      end
    drain_updates();
    wait_quiet();

    start = next_cycle();
    t     = start;
    while (t < start + ORDER_CYCLES || pending > 0) begin
      if (t > start + ORDER_CYCLES + 3000) begin
        fail($sformatf("write_order: %0d writes still waiting 3000 cycles after the last invalidation",
                       pending));
        break;
      end

      // probe answers: a RETRY is a collision with the write, anything else
      // shows the write in the macro
      for (int i = probe_request.size() - 1; i >= 0; i--) begin
        txn = probe_request[i].txn;
        if (txn == null)
          continue;
        if (!txn.judged)
          continue;
        index = probe_write[i];
        if (txn.response == R_RETRY) begin
          if (txn.issue + 1 > order_retry[index])
            order_retry[index] = txn.issue + 1;
          order_probe_at[index] = t + 1;
        end
        else if (order_clear[index] < 0 || txn.issue + 1 < order_clear[index])
          order_clear[index] = txn.issue + 1;
        order_probing[index] = 0;
        probe_request.delete(i);
        probe_write.delete(i);
      end

      // progress of each way
      pending = 0;
      foreach (phase[k, w]) begin
        set = sets[k];
        case (phase[k][w])
          WAY_RFO: begin
            txn = rfo[k][w].txn;
            if (txn != null) begin
              if (txn.judged && txn.response == R_RETRY) begin
                phase[k][w] = WAY_IDLE;
                settle_at[k][w] = t + 1;
              end
              else if (txn.judged && txn.response != R_SHARED) begin
                fail($sformatf("%s: answered %0d, the line is in S", txn.text(), txn.response));
                phase[k][w] = WAY_FREE;
              end
              else if (txn.cresp_seen) begin
                write[k][w] = add_order_write(txn.line, set, 0, txn.cresp_cycle, t);
                phase[k][w] = WAY_WRITE;
              end
            end
          end
          WAY_WRITE, WAY_UPDATE: begin
            index = write[k][w];
            if (index >= 0) begin
              if (order_clear[index] >= 0) begin
                if (order_update[index] && l2.state[set][w] == ST_S) begin
                  phase[k][w] = WAY_SETTLE;
                  settle_at[k][w] = t + 12;
                end
                else
                  phase[k][w] = WAY_FREE;
              end
            end
          end
          WAY_SETTLE: begin
            if (t >= settle_at[k][w])
              phase[k][w] = WAY_IDLE;
          end
          default: ;
        endcase
      end

      // The L2 refills a free way or evicts a line, one update at a time.
      // An update is followed once the port has accepted it.
      foreach (phase[k, w]) begin
        set  = sets[k];
        line = line_of(set, l2.tag[set][w]);
        if (phase[k][w] == WAY_UPDATE && write[k][w] < 0 && accepted_at.exists(line)) begin
          if (accepted_at[line] >= sent[k][w]) begin
            write[k][w] = add_order_write(line, set, 1, accepted_at[line], t);
            updates++;
          end
        end
      end
      if (l2.updates.size() == 0 && t < start + ORDER_CYCLES) begin
        sent_one = 0;
        foreach (phase[k, w]) begin
          if (sent_one)
            continue;
          set = sets[k];
          if (phase[k][w] == WAY_FREE && l2.state[set][w] == ST_I) begin
            tag = fresh_tag();
            l2.allocate(set, w, tag, ST_S);
            phase[k][w] = WAY_UPDATE;
            write[k][w] = -1;
            sent[k][w]  = t;
            sent_one    = 1;
          end
          else if (phase[k][w] == WAY_IDLE && t >= settle_at[k][w] && t >= evict_at) begin
            l2.evict(set, w);
            phase[k][w] = WAY_UPDATE;
            write[k][w] = -1;
            sent[k][w]  = t;
            sent_one    = 1;
            evict_at    = t + between(rng, 60, 150);
          end
        end
      end

      foreach (order_clear[i])
        if (order_clear[i] < 0)
          pending++;
      foreach (phase[k, w])
        if (phase[k][w] == WAY_RFO || (phase[k][w] == WAY_UPDATE && write[k][w] < 0))
          pending++;

      // Bank 0 is addressed in S1 in all cycles of a frame but the last,
      // two of them by invalidations when they may go.
      made = 0;
      if ((t % ORDER_FRAME == 0 || t % ORDER_FRAME == ORDER_FRAME / 2) && pending < ORDER_PENDING &&
          t < start + ORDER_CYCLES) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int k = '0;
          if (made)
            continue;
          k   = below(rng, ORDER_SETS);
          way = below(rng, WAYS);
          set = sets[k];
          if (phase[k][way] == WAY_IDLE && t >= settle_at[k][way] && l2.state[set][way] == ST_S) begin
            latency = free_latency(t, 5, 14);
            rfo[k][way] = snoop(chance(rng, 70) ? T_RFO : T_UPGRADE, set, l2.tag[set][way], -1, t,
                                latency, O_GOOD, -1, "invalidation that writes the set");
            phase[k][way] = WAY_RFO;
            made = 1;
          end
        end
      end
      if (t % ORDER_FRAME != ORDER_FRAME - 1 && !made) begin
        pick = -1;
        foreach (order_clear[i])
          if (order_clear[i] < 0 && !order_probing[i] && order_probe_at[i] <= t)
            if (pick < 0 || order_probe_at[i] < order_probe_at[pick])
              pick = i;
        if (pick >= 0) begin
          latency = free_latency(t, 5, 5);
          probe_request.push_back(snoop(T_READ, order_set[pick], 34'(order_line[pick] >> 10), -1, t,
                                        latency, O_RETRY, -1, "READ of a line with a waiting write"));
          probe_write.push_back(pick);
          order_probing[pick] = 1;
        end
      end
      @(posedge clk_nest);
      t = next_cycle();
    end
    wait_quiet();

    // arrival order, an update before a place's write of the same cycle
    foreach (order_line[i]) begin
      int at = '0;
      at = sorted.size();
      while (at > 0 && order_key(sorted[at - 1]) > order_key(i))
        at--;
      sorted.insert(at, i);
    end

    // Order within each set. A write whose line was still retried in S1
    // cycle r is not in the macro before r, and one whose line was answered
    // in S1 cycle a is in the macro before a.
    foreach (sorted[a])
      for (int b = a + 1; b < sorted.size(); b++) begin
        int i = '0;
        int j = '0;
        i = sorted[a];
        j = sorted[b];
        if (order_set[j] == order_set[i] && order_clear[j] >= 0 && order_retry[i] > order_clear[j]) begin
          inversions++;
          if (inversions <= 4)
            fail($sformatf("write_order: the write of line %011h to set %0d entered in cycle %0d and was still waiting in cycle %0d, after the write of line %011h that entered in cycle %0d was in the macro before cycle %0d (section 6.2)",
                           order_line[i], order_set[i], order_arrival[i], order_retry[i],
                           order_line[j], order_arrival[j], order_clear[j]));
        end
      end

    // The bound for each write: it becomes the oldest waiting for bank 0
    // when every earlier write is in the macro.
    earlier = 0;
    known   = 1;
    foreach (sorted[a]) begin
      int i = '0;
      i = sorted[a];
      if (!known)
        break;
      oldest = order_arrival[i] + 1;
      if (earlier > oldest)
        oldest = earlier;
      if (order_retry[i] >= 0) begin
        waited = int'(order_retry[i] - oldest);
        if (waited > worst)
          worst = waited;
        if (waited > WRITE_HEAD_LIMIT) begin
          bounded++;
          if (bounded <= 4)
            fail($sformatf("write_order: the write of line %011h to set %0d became the oldest waiting for its bank by cycle %0d and was still waiting in cycle %0d, more than %0d cycles later (section 6.2)",
                           order_line[i], order_set[i], oldest, order_retry[i], WRITE_HEAD_LIMIT));
        end
      end
      if (order_clear[i] < 0)
        known = 0;
      else if (order_clear[i] > earlier)
        earlier = order_clear[i];
    end
    $display("write_order: %0d writes (%0d of them L2 updates), %0d out of order within a set, longest wait as the oldest at least %0d cycles, %0d beyond %0d",
             order_line.size(), updates, inversions, worst, bounded, WRITE_HEAD_LIMIT);
    if (order_line.size() < 100)
      fail($sformatf("write_order: only %0d writes were followed", order_line.size()));
    check_counters();
  endtask

  // ==========================================================================
  // Run: cases (scenario files)
  // ==========================================================================

  function automatic bit [3:0] state_code(string word);
    case (word)
      "I":     return ST_I;
      "S":     return ST_S;
      "SL":    return ST_SL;
      "T":     return ST_T;
      "M":     return ST_M;
      default: return 4'(number(word));
    endcase
  endfunction

  function automatic bit [3:0] type_code(string word);
    case (word)
      "READ":    return T_READ;
      "RFO":     return T_RFO;
      "UPGRADE": return T_UPGRADE;
      "CASTOUT": return T_CASTOUT;
      default:   return 4'(number(word));
    endcase
  endfunction

  function automatic int response_code(string word);
    case (word)
      "NULL":     return R_NULL;
      "SHARED":   return R_SHARED;
      "CLAIM_SL": return R_CLAIM_SL;
      "CLAIM_T":  return R_CLAIM_T;
      "CLAIM_M":  return R_CLAIM_M;
      "RETRY":    return R_RETRY;
      "-":        return -1;
      default: begin
        fail($sformatf("scenario: unknown response '%s'", word));
        return -1;
      end
    endcase
  endfunction

  function automatic int outcome_code(string word);
    case (word)
      "RETRY":  return O_RETRY;
      "GOOD":   return O_GOOD;
      "OTHER":  return O_SUPPLIED;
      "SUPPLY": return 3;
      "-":      return -1;
      default: begin
        fail($sformatf("scenario: unknown outcome '%s'", word));
        return -1;
      end
    endcase
  endfunction

  function automatic longint number(string word);
    longint value = '0;
    if (word == "-")
      return -1;
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      if ($sscanf(word.substr(2, word.len() - 1), "%h", value) != 1)
        fail($sformatf("scenario: bad number '%s'", word));
      return value;
    end
    if ($sscanf(word, "%d", value) != 1)
      fail($sformatf("scenario: bad number '%s'", word));
    return value;
  endfunction

  longint scenario_tag [string];

  // Tags are named in the scenario files, so that a file never depends on
  // the random source.
  function automatic bit [33:0] tag_named(string word);
    if (word.len() > 2 && word.substr(0, 1) == "0x")
      return 34'(number(word));
    if (!scenario_tag.exists(word))
      scenario_tag[word] = longint'(fresh_tag());
    return 34'(scenario_tag[word]);
  endfunction

  snoop_request scenario_snoops [string];

  task automatic run_scenario(string path);
    int           file = '0;
    string        text;
    string        word [12];
    int           count = '0;
    int           line_number = '0;
    longint       cursor = '0;
    snoop_request request;
    int           core = '0;
    bit [1:0]     status = '0;
    bit [15:0]    value = '0;
    longint       first_snoop = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("scenario %s cannot be opened", path));
      return;
    end
    $display("scenario %s", path);
    first_snoop = env.snoops_issued;
    scenario_tag.delete();
    scenario_snoops.delete();
    cursor = next_cycle();
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0)
        break;
      line_number++;
      foreach (word[i])
        word[i] = "";
      // The return value of $sscanf differs between simulators on a short
      // line, so the words are counted here.
      void'($sscanf(text, "%s %s %s %s %s %s %s %s %s %s %s %s", word[0], word[1], word[2],
                    word[3], word[4], word[5], word[6], word[7], word[8], word[9], word[10],
                    word[11]));
      count = 0;
      foreach (word[i])
        if (word[i] != "")
          count = i + 1;
      if (count == 0)
        continue;
      if (word[0].substr(0, 0) == "#")
        continue;
      if (trace)
        $display("TRACE %0d scenario line %0d: %s %s %s (cursor %0d)", nest_now, line_number,
                 word[0], word[1], word[2], cursor);
      wait_until(cursor);
      // a command that waited for the register ring leaves the cursor behind
      if (cursor < next_cycle())
        cursor = next_cycle();
      case (word[0])
        "load": begin
          l2.allocate(int'(number(word[1])), int'(number(word[2])), tag_named(word[3]),
                      state_code(word[4]));
        end
        "fill": begin
          // fill FIRST_SET SET_STEP COUNT WAY TAG_PREFIX STATE
          for (int i = 0; i < number(word[3]); i++) begin
            int set = '0;
            set = int'(number(word[1]) + i * number(word[2])) % SETS;
            l2.allocate(set, int'(number(word[4])), tag_named($sformatf("%s_%0d", word[5], set)),
                        state_code(word[6]));
          end
        end
        "evict": l2.evict(int'(number(word[1])), int'(number(word[2])));
        "state": begin
          l2.send(U_STATE, int'(number(word[1])), int'(number(word[2])),
                  l2.tag[number(word[1])][number(word[2])], state_code(word[3]));
        end
        "l2_holds": begin
          l2.state[number(word[1])][number(word[2])] = state_code(word[3]);
        end
        "snoop", "sweep": begin
          // snoop LABEL CORE TYPE SET TAG LATENCY OUTCOME EXPECT
          // sweep LABEL CORE TYPE FIRST_SET SET_STEP COUNT TAG_PREFIX LATENCY OUTCOME EXPECT
          int total = '0;
          total = (word[0] == "snoop") ? 1 : int'(number(word[6]));
          for (int i = 0; i < total; i++) begin
            int        set = '0;
            bit [33:0] tag = '0;
            int        base = '0;
            base = (word[0] == "snoop") ? 0 : 2;
            if (word[0] == "snoop") begin
              set = int'(number(word[4]));
              tag = tag_named(word[5]);
            end
            else begin
              set = int'(number(word[4]) + i * number(word[5])) % SETS;
              tag = tag_named($sformatf("%s_%0d", word[7], set));
            end
            core = (word[2] == "own") ? int'(core_id) :
                   (word[2] == "other") ? -1 : int'(number(word[2]));
            request = snoop(type_code(word[3]), set, tag, core, cursor,
                            int'(number(word[6 + base])), outcome_code(word[7 + base]),
                            response_code(word[8 + base]), word[1]);
            scenario_snoops[word[1]] = request;
            cursor++;
            if (i + 1 < total) begin
              wait_until(cursor);
            end
          end
        end
        "wait": cursor += number(word[1]);
        "until": cursor = scenario_snoops[word[1]].txn.issue + number(word[2]);
        "quiet": begin
          wait_quiet();
          cursor = next_cycle();
        end
        "l2ready": begin
          l2.stall = (word[1] == "off");
          if (word[1] == "always")
            l2.ready_percent = 100;
        end
        "credits": ring.credit_hold = (word[1] == "off");
        "inject": begin
          inject(int'(number(word[1])), int'(number(word[2])),
                 (count > 3) ? int'(number(word[3])) : -1);
          cursor = next_cycle();
        end
        "injected": inject_spent();
        "regread": begin
          reg_access(8'(number(word[1])), 0, 0, status, value);
          if (status != 0 || (word[2] != "-" && value != 16'(number(word[2]))))
            fail($sformatf("%s line %0d: register %s reads %04h status %0d, expected %s", path,
                           line_number, word[1], value, status, word[2]));
          cursor = next_cycle();
        end
        "show": begin
          reg_access(8'(number(word[1])), 0, 0, status, value);
          $display("%s line %0d: register %s reads %0d (status %0d)", path, line_number, word[1],
                   value, status);
          cursor = next_cycle();
        end
        "regwrite": begin
          reg_write(8'(number(word[1])), 16'(number(word[2])));
          cursor = next_cycle();
        end
        "accepted_after": begin
          // accepted_after SET TAG LABEL: the update of the line was accepted
          // after the combined response of the labelled snoop
          longint line = '0;
          line = line_of(int'(number(word[1])), tag_named(word[2]));
          if (!accepted_at.exists(line) ||
              accepted_at[line] <= scenario_snoops[word[3]].txn.cresp_cycle)
            fail($sformatf("%s line %0d: update of set %s tag %s accepted in cycle %0d, not after the combined response of '%s' (cycle %0d)",
                           path, line_number, word[1], word[2],
                           accepted_at.exists(line) ? accepted_at[line] : -1, word[3],
                           scenario_snoops[word[3]].txn.cresp_cycle));
        end
        "accepted_by": begin
          // accepted_by SET TAG LABEL OFFSET: the update of the line was
          // accepted at most OFFSET cycles after the labelled combined
          // response was on the port
          longint line = '0;
          longint due = '0;
          line = line_of(int'(number(word[1])), tag_named(word[2]));
          due  = scenario_snoops[word[3]].txn.cresp_cycle - CRESP_DELAY + number(word[4]);
          if (!accepted_at.exists(line) || accepted_at[line] > due ||
              accepted_at[line] <= scenario_snoops[word[3]].txn.cresp_cycle - CRESP_DELAY)
            fail($sformatf("%s line %0d: update of set %s tag %s accepted in cycle %0d, expected by %0d",
                           path, line_number, word[1], word[2],
                           accepted_at.exists(line) ? accepted_at[line] : -1, due));
        end
        "counters": check_counters();
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, word[0]));
      endcase
    end
    $fclose(file);
    wait_quiet();
    if (env.snoops_issued == first_snoop)
      fail($sformatf("scenario %s put no snoop on the port", path));
  endtask

  task automatic test_cases();
    int    list = '0;
    string name;
    string text;
    start_up();
    if ($value$plusargs("case=%s", name)) begin
      run_scenario({"tests/cases/", name});
      check_counters();
      return;
    end
    list = $fopen("tests/cases/cases.lst", "r");
    if (list == 0) begin
      fail("tests/cases/cases.lst cannot be opened");
      return;
    end
    while (!$feof(list)) begin
      text = "";
      if ($fgets(text, list) == 0)
        break;
      name = "";
      void'($sscanf(text, "%s", name));
      if (name == "")
        continue;
      if (name.substr(0, 0) == "#")
        continue;
      run_scenario({"tests/cases/", name});
      nest_reset(6);
      wait_until(model.answer_from + 4);
      l2.ready_percent   = 90;
      l2.stall           = 0;
      ring.credit_hold   = 0;
    end
    $fclose(list);
  endtask

  // ==========================================================================
  // Run: scan
  // ==========================================================================

  // Test mode puts both domains on clk_scan and lets each reset pin act
  // without its synchronizer. The cycle that ends at clk_scan edge n is
  // cycle n, as on clk_nest.
  longint    scan_now = '0;
  int        scan_expect [longint];
  bit [11:0] scan_tags [longint];
  bit [31:0] scan_cresp [longint];

  task automatic scan_pulse();
    #5.0 clk_scan = 1'b1;
    scan_now++;
    #5.0 clk_scan = 1'b0;
  endtask

  // A snoop from core_id + 1 on the port in the next cycle, and its RETRY
  // combined response six cycles later
  function automatic void scan_snoop(bit [3:0] kind, int set, bit [33:0] line_tag, int expected);
    longint    cycle = '0;
    bit [11:0] tag = '0;
    cycle = scan_now + 1;
    tag   = {core_id + 4'd1, 8'(cycle)};
    ring_snoop_valid = 1'b1;
    ring_snoop_flit  = {61'd0, line_tag, 10'(set), 7'd0, kind, tag};
    scan_expect[cycle] = expected;
    scan_tags[cycle]   = tag;
    scan_cresp[cycle + 6] = {12'd0, core_id + 4'd1, 2'd0, O_RETRY, tag};
  endfunction

  // One clock: inputs set before the call are on the port in the cycle that
  // the edge ends. The partial response of the flit from four cycles before
  // the new cycle is then checked.
  task automatic scan_cycle();
    longint cycle = '0;
    ring_cresp_valid = scan_cresp.exists(scan_now + 1);
    ring_cresp       = ring_cresp_valid ? scan_cresp[scan_now + 1] : 32'd0;
    scan_pulse();
    scan_cresp.delete(scan_now);
    ring_snoop_valid = 1'b0;
    ring_snoop_flit  = '0;
    ring_cresp_valid = 1'b0;
    ring_cresp       = '0;
    cycle = scan_now + 1;
    if (cycle <= 8) begin
      scan_expect.delete(cycle - 4);
      return;
    end
    if (scan_expect.exists(cycle - 4)) begin
      if (ring_presp_valid !== 1'b1 || ring_presp[11:0] !== scan_tags[cycle - 4] ||
          ring_presp[19:16] !== core_id)
        fail($sformatf("test mode: partial response valid %b word %08h in clk_scan cycle %0d, expected tag %03h",
                       ring_presp_valid, ring_presp, cycle, scan_tags[cycle - 4]));
      else if (ring_presp[14:12] != 3'(scan_expect[cycle - 4]))
        fail($sformatf("test mode: snoop of clk_scan cycle %0d answered %0d, expected %0d",
                       cycle - 4, ring_presp[14:12], scan_expect[cycle - 4]));
      scan_expect.delete(cycle - 4);
    end
    else if (ring_presp_valid !== 1'b0)
      fail($sformatf("test mode: partial response in clk_scan cycle %0d with no snoop four cycles earlier",
                     cycle));
  endtask

  function automatic void scan_nest_outputs_low(string when);
    if (l2_update_ready !== 1'b0 || l2_intervene_valid !== 1'b0 || ring_data_valid !== 1'b0)
      fail($sformatf("test mode, %s: ready %b, L2 command valid %b, data ring valid %b in clk_scan cycle %0d",
                     when, l2_update_ready, l2_intervene_valid, ring_data_valid, scan_now + 1));
  endfunction

  function automatic void scan_update(bit [1:0] kind, int set, int way, bit [33:0] tag,
                                      bit [3:0] state);
    l2_update_valid = 1'b1;
    l2_update       = {11'd0, state, tag, 3'(way), 10'(set), kind};
  endfunction

  // Nest reset released at edge E0, snoops in every cycle of the
  // initialization and an update presented before it ends. With the
  // synchronizer bypassed, edge E0 is the first edge out of reset, two
  // cycles before E0 + 2 of functional mode.
  task automatic scan_initialization(int update_set, bit [33:0] update_tag);
    longint e0 = '0;
    longint cycle = '0;
    e0 = scan_now + 1;
    rst_nest_n = 1'b1;
    while (scan_now + 1 <= e0 + 258) begin
      cycle = scan_now + 1;
      scan_snoop(T_READ, 200 + int'(cycle % 512), fresh_tag(), (cycle < e0 + 255) ? R_RETRY : R_NULL);
      if (cycle == e0 + 250)
        scan_update(U_ALLOCATE, update_set, 3, update_tag, ST_T);
      scan_cycle();
      cycle = scan_now + 1;
      if (l2_update_ready !== 1'(cycle == e0 + 257))
        fail($sformatf("test mode: l2_update_ready is %b in clk_scan cycle %0d, E0 + %0d",
                       l2_update_ready, cycle, cycle - e0));
      if (l2_update_ready === 1'b1) begin
        scan_cycle();
        l2_update_valid = 1'b0;
        l2_update       = '0;
      end
    end
  endtask

  // A register ring frame from the testbench, words in consecutive cycles
  task automatic scan_register_read(bit [7:0] address, output bit [1:0] status,
                                    output bit [15:0] value);
    bit response = '0;
    reg_in_valid = 1'b1;
    reg_in       = {1'b0, 1'b0, 2'b00, core_id, address};
    scan_cycle();
    reg_in       = 16'h0000;
    scan_cycle();
    reg_in_valid = 1'b0;
    reg_in       = '0;
    for (int i = 0; i < 64; i++) begin
      scan_cycle();
      if (reg_out_valid === 1'b1) begin
        if (reg_out[15] !== 1'b1 || reg_out[11:0] !== {core_id, address})
          fail($sformatf("test mode: word %04h on reg_out is not the response to a read of %02h",
                         reg_out, address));
        status = reg_out[13:12];
        scan_cycle();
        value = reg_out;
        if (reg_out_valid !== 1'b1)
          fail("test mode: response header without its data word");
        return;
      end
    end
    fail($sformatf("test mode: no response to the read of register %02h", address));
  endtask

  task automatic test_scan();
    bit [33:0] held_tag = '0;
    bit [33:0] captured_tag = '0;
    bit [15:0] header = '0;
    bit [15:0] value = '0;
    bit [1:0]  status = '0;
    longint    r0 = '0;
    longint    cycle = '0;
    agents_drive = 0;
    // after the port initialization at time 0
    #1.0;
    test_mode  = 1'b1;
    scan_en    = 1'b0;
    rst_nest_n = 1'b0;
    rst_reg_n  = 1'b0;
    $display("test mode, scan_en low, clk_scan 10 ns");

    // power-up reset with a snoop in every cycle
    for (int i = 0; i < 16; i++) begin
      scan_snoop(T_READ, 100 + i, fresh_tag(), R_RETRY);
      reg_in_valid = chance(rng, 50);
      reg_in       = 16'(rng.next());
      scan_cycle();
      if (scan_now > 8)
        scan_nest_outputs_low("power-up reset");
      if (scan_now > 2 && reg_out_valid !== 1'b0)
        fail($sformatf("test mode: reg_out_valid is %b in register ring reset", reg_out_valid));
    end

    // Register ring reset released at edge R0 during the nest initialization.
    // The word of the cycle that ends at R0 is the first one taken.
    held_tag = fresh_tag();
    header   = {1'b0, 1'b1, 2'b00, core_id + 4'd2, 8'h31};
    fork
      scan_initialization(40, held_tag);
      begin
        r0 = scan_now + 21;
        while (scan_now + 1 < r0 - 1) begin
          reg_in_valid = chance(rng, 50);
          reg_in       = 16'(rng.next());
          @(negedge clk_scan);
        end
        reg_in_valid = 1'b1;
        reg_in       = header ^ 16'h00ff;
        @(negedge clk_scan);
        rst_reg_n    = 1'b1;
        reg_in       = header;
        @(negedge clk_scan);
        reg_in       = 16'h5aa5;
        @(negedge clk_scan);
        reg_in_valid = 1'b0;
        reg_in       = '0;
        repeat (4) begin
          cycle = scan_now + 1;
          if (reg_out_valid !== 1'(cycle == r0 + 2 || cycle == r0 + 3) ||
              (cycle == r0 + 2 && reg_out !== header) || (cycle == r0 + 3 && reg_out !== 16'h5aa5))
            fail($sformatf("test mode: reg_out valid %b word %04h in clk_scan cycle R0 + %0d",
                           reg_out_valid, reg_out, cycle - r0));
          @(negedge clk_scan);
        end
      end
    join

    scan_register_read(REG_ID, status, value);
    if (status != 2'd0 || value != {8'(DEPTH), 4'd0, core_id})
      fail($sformatf("test mode: ID read with status %0d as %04h", status, value));
    scan_snoop(T_READ, 40, held_tag, R_CLAIM_T);
    repeat (10)
      scan_cycle();

    // Each pin asserts its reset as soon as it falls, between two edges
    scan_snoop(T_READ, 300, fresh_tag(), R_NULL);
    scan_cycle();
    scan_cycle();
    scan_cycle();
    scan_update(U_ALLOCATE, 41, 0, fresh_tag(), ST_M);
    scan_cycle();
    if (l2_update_ready !== 1'b1 || ring_presp_valid !== 1'b1 || ring_presp[14:12] !== R_NULL)
      fail("test mode: no ready or no NULL answer before the nest reset pin fell");
    #2.0;
    rst_nest_n = 1'b0;
    #0.1;
    if (l2_update_ready !== 1'b0)
      fail("test mode: l2_update_ready stays 1 after the nest reset pin fell");
    if (ring_presp_valid !== 1'b1 || ring_presp[14:12] !== R_RETRY)
      fail($sformatf("test mode: partial response %08h after the nest reset pin fell, expected RETRY",
                     ring_presp));
    scan_cycle();
    l2_update_valid = 1'b0;
    l2_update       = '0;
    scan_nest_outputs_low("nest reset");

    reg_in_valid = 1'b1;
    reg_in       = header;
    scan_cycle();
    reg_in       = 16'hc33c;
    scan_cycle();
    reg_in_valid = 1'b0;
    reg_in       = '0;
    if (reg_out_valid !== 1'b1 || reg_out !== header)
      fail("test mode: header of another core not forwarded");
    #2.0;
    rst_reg_n = 1'b0;
    #0.1;
    if (reg_out_valid !== 1'b0)
      fail("test mode: reg_out_valid stays 1 after the register ring reset pin fell");
    scan_cycle();
    if (reg_out_valid !== 1'b0)
      fail("test mode: a word forwarded in register ring reset");
    rst_reg_n = 1'b1;
    scan_cycle();

    held_tag = fresh_tag();
    scan_initialization(43, held_tag);
    repeat (6)
      scan_cycle();

    // Capture cycles with scan_en low: an update is captured by one pulse
    // and held while clk_nest and clk_reg run, then taken by the next.
    captured_tag = fresh_tag();
    scan_update(U_ALLOCATE, 42, 5, captured_tag, ST_M);
    scan_cycle();
    if (l2_update_ready !== 1'b1)
      fail("test mode: the capture pulse did not raise l2_update_ready");
    #200.0;
    if (l2_update_ready !== 1'b1 || ring_presp_valid !== 1'b0 || reg_out_valid !== 1'b0)
      fail("test mode: outputs moved while clk_scan was stopped");
    scan_cycle();
    l2_update_valid = 1'b0;
    l2_update       = '0;
    if (l2_update_ready !== 1'b0)
      fail("test mode: l2_update_ready stays 1 after the update was taken");
    repeat (20)
      scan_cycle();

    scan_snoop(T_READ, 42, captured_tag, R_CLAIM_M);
    scan_cycle();
    scan_snoop(T_READ, 43, held_tag, R_CLAIM_T);
    repeat (12)
      scan_cycle();
    if (scan_expect.size() != 0)
      fail("test mode: partial responses not seen");
    $display("test mode: %0d clk_scan cycles", scan_now);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic ecc_event();
    int set = '0;
    int way = '0;
    int bit_a = '0;
    set = below(rng, SETS);
    load_set(set, between(rng, 2, 5));
    wait_quiet();
    way   = below(rng, WAYS);
    bit_a = below(rng, 45);
    if (chance(rng, 50))
      inject(way, bit_a, (bit_a + 1 + below(rng, 44)) % 45);
    else
      inject(way, bit_a);
    l2.send(U_STATE, set, 0, l2.tag[set][0], l2.state[set][0]);
    wait_quiet();
    inject_spent();
    void'(snoop(T_READ, set, l2.tag[set][1], -1, -1, -1, O_RETRY));
    wait_quiet();
    void'(snoop(T_READ, set, l2.tag[set][0], -1, -1, -1, O_RETRY));
    wait_quiet();
  endtask

  task automatic test_random();
    int phases = '0;
    int lines = '0;
    start_up();
    phases = 5;
    for (int phase = 0; phase < phases; phase++) begin
      lines = between(rng, 16, 200);
      make_pool(lines, between(rng, 4, 200));
      traffic_snoop_percent    = between(rng, 30, 100);
      traffic_own_percent      = between(rng, 0, 30);
      traffic_update_percent   = between(rng, 2, 20);
      traffic_reserved_percent = between(rng, 0, 4);
      ring.latency_low         = between(rng, 5, 20);
      ring.latency_high        = between(rng, ring.latency_low, 32);
      ring.retry_percent       = between(rng, 0, 20);
      ring.reserved_outcome_percent = between(rng, 0, 30);
      ring.chosen_percent      = between(rng, 30, 100);
      ring.credit_low          = between(rng, 1, 10);
      ring.credit_high         = ring.credit_low + below(rng, 20);
      ring.stray_percent       = between(rng, 0, 3);
      l2.ready_percent         = between(rng, 40, 100);
      l2.data_low              = between(rng, 1, 6);
      l2.data_high             = l2.data_low + below(rng, 10);
      l2.gap_percent           = between(rng, 0, 40);
      traffic_stop             = 0;
      fork
        background_registers(6);
      join_none
      for (int part = 0; part < 4; part++) begin
        if (chance(rng, 15))
          l2.stall_until = nest_now + between(rng, 5, 40);
        if (chance(rng, 10))
          ring.credit_hold = 1;
        traffic(250);
        ring.credit_hold = 0;
        if (chance(rng, 8))
          reg_reset(between(rng, 1, 4));
      end
      traffic_stop = 1;
      ring.stray_percent = 0;
      wait_quiet();
      if (chance(rng, 50))
        ecc_event();
      if (chance(rng, 25)) begin
        check_counters();
        clear_counters();
      end
      if (phase == phases / 2 && chance(rng, 50)) begin
        check_counters();
        env.reset_noise = 1;
        nest_reset(between(rng, 2, 30));
        wait_until(model.answer_from + 4);
      end
    end
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    rng = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919);
    core_id = (test_name == "random") ? 4'(below(rng, 16)) : 4'd5;
    env   = new(rng, core_id);
    model = env.model;
    model.trace_resources = $test$plusargs("trace_resources");
    ring  = env.ring;
    l2    = env.l2;
    reg_rng = new(64'(seed) * 64'd2_000_029 + 64'd17);
    regs  = new(reg_rng, core_id);
    reg_reset_request = 0;
    reg_reset_pin     = 0;
    watchdog_cycles   = 120000;
    running           = 1;
    $display("run %s, seed %0d, core %0d, clk_nest period %0.3f ns", test_name, seed, core_id,
             period_ns);
    // diagnosis: the retry counters read over and over through the ring
    if ($value$plusargs("watch_counter=%d", watched_cause))
      fork
        forever begin
          bit [15:0] watched;
          bit [1:0]  status;
          @(posedge clk_reg);
          if (model.answer_from < nest_now) begin
            reg_access(REG_RETRY_INIT + 8'(watched_cause), 0, 0, status, watched);
            $display("WATCH %0d %s %0d", nest_now, cause_name(watched_cause), watched);
          end
        end
      join_none
    case (test_name)
      "workload":   test_workload();
      // The sign-off bench takes twelve runs, so each later check also
      // follows the run of its subject
      "collide":    begin test_collide(); between_runs(); test_update_livelock(); end
      "stride":     begin test_stride(); between_runs(); test_write_order(); end
      "ecc":        begin test_ecc(); between_runs(); test_refresh_wait(); between_runs(); test_refresh_once(); end
      "exhaust":    test_exhaust();
      "own":        begin test_own(); between_runs(); test_drain_update(); end
      "reset_nest": begin test_reset_nest(); between_runs(); test_reset_pulse_traffic(); end
      "reset_reg":  begin test_reset_reg(); between_runs(); test_reset_frame(); end
      "reset_frame": test_reset_frame();
      "refresh_wait": test_refresh_wait();
      "reset_pulse_traffic": test_reset_pulse_traffic();
      "update_livelock": test_update_livelock();
      "drain_update": test_drain_update();
      "write_order": test_write_order();
      "refresh_once": test_refresh_once();
      "cases":      test_cases();
      "random":     test_random();
      "scan":       test_scan();
      default:      fail($sformatf("unknown run '%s'", test_name));
    endcase
    traffic_stop = 1;
    wait_quiet();
    if (model.required_commands() != 0 || model.lines.size() != 0)
      fail($sformatf("%0d L2 commands and %0d data lines still expected at the end",
                     model.required_commands(), model.lines.size()));
    end_run();
  end

endmodule
