diff -ruN a/tb/l2_agent.sv b/tb/l2_agent.sv
--- a/tb/l2_agent.sv
+++ b/tb/l2_agent.sv
@@ -61,6 +61,11 @@
 
     int     accepted_updates = '0;
     int     accepted_commands = '0;
+
+    // accepted commands, kept while a run asks for them
+    bit        log_commands = '0;
+    longint    command_cycles[$];
+    bit [63:0] command_words [$];
     longint last_beat_due = '0;
 
     function new(random_source rng);
@@ -202,6 +207,10 @@
       line_tag  = word[48:15];
       new_state = word[52:49];
       accepted_commands++;
+      if (log_commands) begin
+        command_cycles.push_back(cycle);
+        command_words.push_back(word);
+      end
       foreach (data[b])
         data[b] = '0;
       case (kind)
diff -ruN a/tb/reg_agent.sv b/tb/reg_agent.sv
--- a/tb/reg_agent.sv
+++ b/tb/reg_agent.sv
@@ -44,16 +44,25 @@
     longint     taken_from = '0;
     bit         cut_pending = '0;
     bit [15:0]  cut_word = '0;
+    int         noise_percent = '0;
     int         traffic_percent = '0;
     int         timeout = '0;
     int         responses = '0;
     int         forwarded = '0;
 
+    // Words that a run places in given clk_reg cycles, ahead of all others.
+    // An entry with a request sends that access as the master's own.
+    longint     script_cycle  [$];
+    bit [15:0]  script_word   [$];
+    bit         script_forward[$];
+    reg_request script_request[$];
+
     function new(random_source rng, bit [3:0] core_id);
       this.rng             = rng;
       this.core_id         = core_id;
       this.in_reset        = 1;
       this.taken_from      = -1;
+      this.noise_percent   = 30;
       this.traffic_percent = 20;
       this.timeout         = 400;
     endfunction
@@ -102,7 +111,8 @@
       word  = '0;
       // A frame of another core cut by the release: its header falls in the
       // last cycle not taken, and its data word, which reads as a request
-      // header to this core, is the first word taken. No word follows it.
+      // header to this core, comes in the first cycle taken. No word follows
+      // it.
       if (cut_pending && !in_reset && cycle >= taken_from - 1 && cycle <= taken_from + 1) begin
         if (cycle == taken_from - 1) begin
           valid = 1;
@@ -116,10 +126,16 @@
           cut_pending = 0;
         return;
       end
+      if (script_cycle.size() > 0 && script_cycle[0] <= cycle) begin
+        play_script(cycle, valid, word);
+        return;
+      end
       // Words during the reset, and until the cycle that ends at edge R0 + 2,
-      // must be neither forwarded nor taken.
+      // must be neither forwarded nor taken. The slave follows the framing
+      // meanwhile, so the last cycle before R0 + 2 stays empty: a header there
+      // would cut the first frame taken.
       if (in_reset || cycle < taken_from) begin
-        if (chance(rng, 30)) begin
+        if (chance(rng, noise_percent) && (in_reset || cycle < taken_from - 1)) begin
           valid = 1;
           word  = 16'(rng.next());
         end
@@ -159,6 +175,46 @@
       end
     endfunction
 
+    function void play_script(longint cycle, output bit valid, output bit [15:0] word);
+      longint     due = '0;
+      reg_request request;
+      bit         forward = '0;
+      valid   = 0;
+      word    = '0;
+      due     = script_cycle.pop_front();
+      word    = script_word.pop_front();
+      forward = script_forward.pop_front();
+      request = script_request.pop_front();
+      if (due != cycle) begin
+        fail($sformatf("register ring: scripted word %04h for clk_reg cycle %0d was not sent in time",
+                       word, due));
+        return;
+      end
+      if (second_pending)
+        fail($sformatf("register ring: scripted word %04h in clk_reg cycle %0d splits a frame", word, cycle));
+      valid = 1;
+      if (request != null) begin
+        if (open != null)
+          fail($sformatf("register ring: scripted access in clk_reg cycle %0d with another one open", cycle));
+        open             = request;
+        open.sent_at     = cycle;
+        word             = open.header();
+        second_pending   = 1;
+        second_word      = open.write ? open.data : 16'h0000;
+        second_forwarded = 0;
+        return;
+      end
+      if (forward)
+        expect_forward(cycle, word);
+    endfunction
+
+    function void script(longint cycle, bit [15:0] word, bit forward, reg_request request = null);
+      script_cycle.push_back(cycle);
+      script_word.push_back(word);
+      script_forward.push_back(forward);
+      script_request.push_back(request);
+    endfunction
+
     function void expect_forward(longint cycle, bit [15:0] word);
       forward_cycle.push_back(cycle + 2);
       forward_word.push_back(word);
diff -ruN a/tb/snoop_agent_tb.sv b/tb/snoop_agent_tb.sv
--- a/tb/snoop_agent_tb.sv
+++ b/tb/snoop_agent_tb.sv
@@ -291,6 +291,12 @@
     wait_until(model.answer_from + 4);
   endtask
 
+  task automatic between_runs();
+    traffic_stop = 1;
+    wait_quiet();
+    traffic_stop = 0;
+  endtask
+
   task automatic nest_reset(int low_cycles);
     env.reset_request = 0;
     cycles(low_cycles);
@@ -1956,6 +1962,347 @@
   endtask
 
   // ==========================================================================
+  // Run: refresh_wait
+  // ==========================================================================
+
+  // Other cores' RFOs of lines in S, one a cycle with the combined response
+  // 32 cycles after the flit, push a STATE command in every cycle. A
+  // requester's READ of a set with a double error comes every seventh cycle,
+  // so its S3 cycle always meets a pushed command, and the gaps that its own
+  // RETRY combined responses leave never fall on it. The first READ meets the
+  // first command, before any write of the RFOs waits for a bank, so that it
+  // surely reads its set.
+  task automatic test_refresh_wait();
+    int           bad = '0;
+    int           sets[$];
+    int           set = '0;
+    int           way = '0;
+    int           lines = '0;
+    snoop_request hitters[longint];
+    snoop_request attempts[$];
+    snoop_request request;
+    snoop_txn     txn;
+    longint       start = '0;
+    longint       cycle = '0;
+    longint       stop_at = '0;
+    longint       loss = '0;
+    longint       accepted = '0;
+    longint       answered = '0;
+    longint       processed = '0;
+    longint       delay = '0;
+    int           refresh_index = '0;
+    int           found = '0;
+    int           waited_commands = '0;
+    int           waited_retries = '0;
+    bit [63:0]    word = '0;
+    bit [15:0]    value = '0;
+    start_up();
+    l2.ready_percent = 100;
+
+    // requester's set, double error in way 2
+    bad = 517;
+    for (int w = 0; w < WAYS; w++)
+      l2.allocate(bad, w, fresh_tag(), ST_S);
+    drain_updates();
+    wait_quiet();
+    inject(2, 3, 20);
+    l2.send(U_STATE, bad, 0, l2.tag[bad][0], l2.state[bad][0]);
+    wait_quiet();
+    inject_spent();
+
+    // Lines in S for the RFOs, four ways of 160 sets outside the requester's
+    // bank. Their updates would keep the model unsure for a long time whether
+    // the requester's first READ found its bank reserved.
+    for (int s = 300; sets.size() < 160; s++)
+      if (s % 4 != bad % 4)
+        sets.push_back(s);
+    foreach (sets[i])
+      for (int w = 0; w < 4; w++)
+        l2.allocate(sets[i], w, fresh_tag(), ST_S);
+    drain_updates();
+    wait_quiet();
+    clear_counters();
+    l2.log_commands = 1;
+
+    // one snoop a cycle until the requester is answered
+    start    = next_cycle();
+    stop_at  = start + 600;
+    answered = -1;
+    for (longint i = 0; start + i < stop_at; i++) begin
+      cycle = start + i;
+      if (answered < 0 && i >= 30 && (i - 30) % 7 == 0) begin
+        if (attempts.size() == 64) begin
+          fail($sformatf("the requester's READ of set %0d was answered RETRY %0d times", bad,
+                         attempts.size()));
+          break;
+        end
+        request = snoop(T_READ, bad, l2.tag[bad][5], 2, cycle, 32, O_GOOD, -1, "requester");
+        attempts.push_back(request);
+      end
+      else begin
+        if (lines == sets.size() * 4) begin
+          fail("the run has used every line in S");
+          break;
+        end
+        set = sets[lines % sets.size()];
+        way = lines / sets.size();
+        lines++;
+        hitters[cycle] = snoop(T_RFO, set, l2.tag[set][way], -1, cycle, 32, O_GOOD);
+      end
+      foreach (attempts[k]) begin
+        txn = attempts[k].txn;
+        if (txn != null) begin
+          if (answered < 0 && txn.judged && txn.response != R_RETRY) begin
+            answered = txn.issue;
+            stop_at  = cycle + 40;
+          end
+        end
+      end
+      @(posedge clk_nest);
+    end
+    wait_quiet();
+    l2.log_commands = 0;
+
+    // the loss: the first READ finds the error in a cycle with a command pushed
+    loss = attempts[0].txn.issue + 3;
+    if (attempts[0].txn.response != R_RETRY)
+      fail("the requester's first READ was not answered RETRY");
+    if (!hitters.exists(loss - 33) || hitters[loss - 33].txn.response == R_RETRY) begin
+      fail($sformatf("no combined-response command was pushed in cycle %0d, the S3 cycle of the requester's first READ",
+                     loss));
+      return;
+    end
+
+    // the REFRESH, and its start
+    refresh_index = -1;
+    foreach (l2.command_words[k]) begin
+      word = l2.command_words[k];
+      if (refresh_index < 0 && word[1:0] == C_REFRESH && int'(word[11:2]) == bad)
+        refresh_index = k;
+    end
+    if (refresh_index < 0) begin
+      fail($sformatf("no REFRESH command for set %0d within %0d cycles of the loss in cycle %0d",
+                     bad, stop_at - loss, loss));
+      return;
+    end
+    accepted = l2.command_cycles[refresh_index];
+    delay    = accepted - 1 - loss;
+    $display("refresh_wait: start lost in cycle %0d, REFRESH for set %0d on the L2 port and accepted in cycle %0d, refresh started at most %0d cycles after the loss",
+             loss, bad, accepted, delay);
+    if (delay > 30)
+      fail($sformatf("the refresh started %0d cycles after the loss, more than 30", delay));
+
+    // Order of the commands. The L2 takes every command in the cycle after
+    // its push, so the refresh started in cycle accepted - 1.
+    foreach (hitters[c]) begin
+      if (hitters[c].txn.response == R_RETRY) begin
+        if (c + 3 > loss && c + 3 < accepted)
+          waited_retries++;
+        continue;
+      end
+      if (c + 3 > loss && c + 3 < accepted)
+        fail($sformatf("%s: answered %0d while the refresh waited", hitters[c].txn.text(),
+                       hitters[c].txn.response));
+      processed = c + 33;
+      found = -1;
+      foreach (l2.command_words[k]) begin
+        word = l2.command_words[k];
+        if (found < 0 && word[1:0] == C_STATE && int'(word[11:2]) == hitters[c].txn.set &&
+            word[48:15] == hitters[c].txn.dtag)
+          found = k;
+      end
+      if (found < 0)
+        fail($sformatf("%s: no STATE command", hitters[c].txn.text()));
+      else if (processed < accepted - 1 && found > refresh_index)
+        fail($sformatf("the REFRESH passed the command pushed in cycle %0d, before its start",
+                       processed));
+      else if (processed >= accepted - 1 && found < refresh_index)
+        fail($sformatf("the command pushed in cycle %0d passed the REFRESH", processed));
+      else if (processed >= loss && processed < accepted - 1)
+        waited_commands++;
+    end
+    $display("refresh_wait: %0d commands pushed while the refresh waited, %0d snoops retried for a place meanwhile",
+             waited_commands, waited_retries);
+    if (waited_commands == 0 || waited_retries == 0)
+      fail("the refresh did not wait");
+
+    // the requester after the REFRESH updates
+    if (answered < 0)
+      fail($sformatf("the requester's READ of set %0d was never answered after the refresh", bad));
+    else
+      $display("refresh_wait: the requester's READ answered %0d in cycle %0d, at attempt %0d",
+               attempts[attempts.size() - 1].txn.response, answered + 4, attempts.size());
+
+    reg_read(REG_RETRY_INIT + 8'(CAUSE_RESOURCE), value);
+    if (value != 16'(waited_retries))
+      fail($sformatf("RETRY_RESOURCE reads %0d, %0d snoops were retried while the refresh waited",
+                     value, waited_retries));
+    check_counters();
+  endtask
+
+  // ==========================================================================
+  // Run: reset_frame
+  // ==========================================================================
+
+  // Words are taken from clk_reg cycle 'first_taken' on (R0 + 2)
+  task automatic reg_release_at(longint first_taken);
+    while (reg_now + 3 < first_taken)
+      @(posedge clk_reg);
+    reg_reset_request = 1;
+    @(posedge clk_reg);
+    if (regs.taken_from != first_taken)
+      fail($sformatf("register ring reset released for clk_reg cycle %0d, planned %0d",
+                     regs.taken_from, first_taken));
+  endtask
+
+  function automatic bit [15:0] frame_header(bit response, bit write, bit [3:0] core,
+                                             bit [7:0] address);
+    return {response, write, 2'b00, core, address};
+  endfunction
+
+  // Frame of header and data word at 'cycle', neither forwarded nor taken
+  function automatic void frame_before(longint cycle, bit [15:0] header, bit [15:0] data);
+    regs.script(cycle, header, 0);
+    regs.script(cycle + 1, data, 0);
+  endfunction
+
+  // The release falls in the header cycle, the data cycle or the idle cycle
+  // of a frame, with frames one by one or back to back. A frame to this core
+  // carries a data word that reads as a request header to another core, and
+  // the other way round, since release 1.1 read the data word of a cut frame
+  // as a header.
+  task automatic test_reset_frame();
+    reg_request request;
+    longint     first = '0;
+    longint     next = '0;
+    longint     request_at = '0;
+    bit [3:0]   other = '0;
+    bit [15:0]  kept = '0;
+    bit [15:0]  value = '0;
+    bit [15:0]  early = '0;
+    bit [15:0]  cut_header = '0;
+    bit [15:0]  cut_data = '0;
+    int         cut = '0;
+    int         releases = '0;
+    int         forwarded = '0;
+    int         performed = '0;
+    string      where;
+    start_up();
+    regs.noise_percent   = 0;
+    regs.traffic_percent = 0;
+    other = core_id + 4'd3;
+    kept  = 16'h0102;
+    reg_write(REG_INJECT_BITS, kept);
+    forwarded = regs.forwarded;
+
+    for (int stream = 0; stream < 2; stream++)
+      for (int position = 0; position < 3; position++)
+        for (int target = 0; target < 2; target++) begin
+          case (position)
+            0:       where = "header";
+            1:       where = "data word";
+            default: where = "idle cycle";
+          endcase
+          if (target == 0)
+            where = {where, " of a frame to this core"};
+          else
+            where = {where, " of a frame to another core"};
+          if (stream == 1)
+            where = {where, ", frames back to back"};
+          progress({"register ring reset released in the ", where});
+          value = {2'b00, 6'(releases + 1), 2'b00, 6'(3 * releases + 7)};
+          early = {2'b00, 6'(releases + 33), 2'b00, 6'(releases + 40)};
+          cut_header = (target == 0) ? frame_header(0, 1, core_id, REG_INJECT_BITS)
+                                     : frame_header(0, 1, other, REG_INJECT_BITS);
+          cut_data   = (target == 0) ? frame_header(0, 1, other, REG_INJECT_BITS)
+                                     : frame_header(0, 1, core_id, REG_INJECT_BITS);
+
+          // the reset, with reg_in idle
+          reg_reset_request = 0;
+          repeat (3) @(posedge clk_reg);
+          first = reg_now + 12;
+
+          // frames up to the release
+          if (position == 0) begin
+            if (stream == 1) begin
+              frame_before(first - 6, frame_header(0, 0, other, REG_ID), 16'h1234);
+              frame_before(first - 4, frame_header(0, 1, core_id, REG_INJECT_BITS), early);
+              frame_before(first - 2, cut_header, cut_data);
+            end
+            else
+              frame_before(first - 3, cut_header, cut_data);
+            next = first;
+          end
+          else if (position == 1) begin
+            if (stream == 1) begin
+              frame_before(first - 7, frame_header(0, 1, core_id, REG_INJECT_BITS), early);
+              frame_before(first - 5, frame_header(1, 0, other, REG_STATUS), 16'h0001);
+              frame_before(first - 3, frame_header(0, 0, core_id, REG_ID), 16'h0000);
+            end
+            regs.script(first - 1, cut_header, 0);
+            regs.script(first, cut_data, 0);
+            next = first + 1;
+            cut++;
+          end
+          else begin
+            if (stream == 1)
+              frame_before(first - 4, frame_header(0, 1, other, REG_CREDIT_INIT), 16'h0004);
+            frame_before(first - 2, cut_header, cut_data);
+            next = first + 1;
+          end
+
+          // First whole frames after the release: a write to this core and a
+          // response passing by, or a frame of another core and a read that
+          // finds the register as the last write left it
+          request = new();
+          request.address = REG_INJECT_BITS;
+          request.write   = (target == 0);
+          request.data    = (target == 0) ? value : 16'h0000;
+          request.core    = core_id;
+          if (target == 0) begin
+            request_at = next;
+            regs.script(next, 16'h0000, 0, request);
+            next += (stream == 1) ? 2 : 3;
+            regs.script(next, frame_header(1, 0, core_id, REG_ID), 1);
+            regs.script(next + 1, 16'h5a5a, 1);
+          end
+          else begin
+            regs.script(next, frame_header(0, 0, other, REG_INJECT_BITS), 1);
+            regs.script(next + 1, cut_data, 1);
+            next += (stream == 1) ? 2 : 3;
+            request_at = next;
+            regs.script(next, 16'h0000, 0, request);
+          end
+
+          reg_release_at(first);
+          while (!request.done || regs.script_cycle.size() > 0 || regs.forward_cycle.size() > 0)
+            @(posedge clk_reg);
+          repeat (8) @(posedge clk_reg);
+          if (request.sent_at != request_at || request.lost || request.status != 0)
+            fail($sformatf("access sent in clk_reg cycle %0d (planned %0d) after the release: lost %0d, status %0d",
+                           request.sent_at, request_at, request.lost, request.status));
+          else
+            performed++;
+          if (target == 0)
+            kept = value;
+          else if (request.read_data != kept)
+            fail($sformatf("INJECT_BITS reads %04h after the release, %04h was written last",
+                           request.read_data, kept));
+          reg_expect(REG_INJECT_BITS, kept);
+          releases++;
+        end
+
+    forwarded = regs.forwarded - forwarded;
+    $display("reset_frame: %0d releases, %0d of them in the data word of a frame, %0d words forwarded after them, %0d accesses performed",
+             releases, cut, forwarded, performed);
+    if (forwarded != 2 * releases)
+      fail($sformatf("%0d words forwarded after the releases, expected %0d", forwarded, 2 * releases));
+    reg_expect(REG_ID, {8'(DEPTH), 4'd0, core_id});
+    regs.noise_percent   = 30;
+    regs.traffic_percent = 20;
+  endtask
+
+  // ==========================================================================
   // Run: cases (scenario files)
   // ==========================================================================
 
@@ -2651,11 +2998,15 @@
       "workload":   test_workload();
       "collide":    test_collide();
       "stride":     test_stride();
-      "ecc":        test_ecc();
+      // The sign-off bench takes twelve runs, so each run of release 1.2 also
+      // follows the run of its subject
+      "ecc":        begin test_ecc(); between_runs(); test_refresh_wait(); end
       "exhaust":    test_exhaust();
       "own":        test_own();
       "reset_nest": test_reset_nest();
-      "reset_reg":  test_reset_reg();
+      "reset_reg":  begin test_reset_reg(); between_runs(); test_reset_frame(); end
+      "reset_frame": test_reset_frame();
+      "refresh_wait": test_refresh_wait();
       "cases":      test_cases();
       "random":     test_random();
       "scan":       test_scan();
--- a/model/snoop_agent_model.sv
+++ b/model/snoop_agent_model.sv
@@ -281,6 +281,7 @@
   localparam int H_ECC     = 7;
   localparam int H_REFRESH = 8;
   localparam int H_DRAIN   = 9;
+  localparam int H_WAIT    = 10;
 
   localparam int DRAIN_CYCLES = 256;
 
@@ -475,6 +476,14 @@
     longint    window_high = '0;
     bit        optional = '0;
     snoop_txn  txn;
+
+    // a refresh whose start in S3 was lost, or may have been (section 6.6)
+    hold       start_wait;
+    hold       refresh;
+    hold       place;
+    bit        lost = '0;
+    longint    first_start = '0;
+    longint    last_start = '0;
   endclass
 
   class expected_line;
@@ -517,6 +526,7 @@
     hold marks    [$];
     hold drains   [$];
     hold refreshes[$];
+    hold waits    [$];
 
     snoop_txn live      [bit [11:0]];
     snoop_txn acting    [$];
@@ -529,6 +539,7 @@
     snoop_txn deferred     [int][$];
 
     expected_command commands[$];
+    expected_command waiting [$];
     expected_line    lines   [$];
     snoop_txn        last_supply;
     int              slot_busy[BUFFER_SLOTS];
@@ -598,6 +609,8 @@
       marks.delete();
       drains.delete();
       refreshes.delete();
+      waits.delete();
+      waiting.delete();
       live.delete();
       acting.delete();
       own_wait.delete();
@@ -747,6 +760,7 @@
     // already proved done leaves the head at once.
     function void tick(longint cycle);
       hold head;
+      resolve_waits(cycle);
       for (int b = 0; b < 4; b++) begin
         while (bank_queue[b].size() > 0) begin
           head = bank_queue[b][0];
@@ -988,7 +1002,8 @@
           end
         end
 
-        // the drain flag of section 5.3 holds back other cores' commands
+        // the drain flag of section 5.3, and a refresh that waits to start
+        // (section 6.6), hold back other cores' commands
         if (txn.need_command) begin
           foreach (drains[i]) begin
             if (possible(drains[i], t3))
@@ -996,6 +1011,12 @@
             if (certain(drains[i], t3))
               required[CAUSE_RESOURCE] = 1;
           end
+          foreach (waits[i]) begin
+            if (possible(waits[i], t3))
+              allowed[CAUSE_RESOURCE] = 1;
+            if (certain(waits[i], t3))
+              required[CAUSE_RESOURCE] = 1;
+          end
         end
       end
 
@@ -1192,10 +1213,12 @@
 
     function void schedule_refresh(snoop_txn txn, longint t1, longint t3, bit sure);
       expected_command wanted;
-      hold             refresh;
       int              tables = '0;
       int              s = '0;
       int              m = '0;
+      bit              pushed = '0;
+      bit              other_sure = '0;
+      bit              other_maybe = '0;
       if (in_refresh(txn.set))
         return;
       tables = 0;
@@ -1203,16 +1226,20 @@
         if (refreshes[i].end_pos == NEVER)
           tables++;
       places_at(t3, s, m);
-      // a command of a combined response takes the queue's input first, and
+      pushed = command_pushed(t3);
+
+      // One refresh waits at a time, and while it waits no other starts.
+      foreach (waits[i])
+        if (waits[i].set != txn.set) begin
+          if (certain(waits[i], t3))
+            other_sure = 1;
+          if (possible(waits[i], t3))
+            other_maybe = 1;
+        end
+      if (other_sure)
+        return;
+
       // a set starts no refresh while its last one is still being written
-      foreach (commands[i])
-        if (commands[i].kind != C_REFRESH && commands[i].time_processed >= t3 - 1 &&
-            commands[i].time_processed <= t3 + 1)
-          sure = 0;
-      foreach (queue[i])
-        if (queue[i].kind == H_COMMAND && queue[i].line != -1 && queue[i].start_pos >= t3 - 1 &&
-            queue[i].start_pos <= t3 + 1)
-          sure = 0;
       foreach (refreshes[i])
         if (refreshes[i].set == txn.set && refreshes[i].end_pos != NEVER &&
             refreshes[i].end_pos + WRITE_HEAD_LIMIT * 8 + WRITE_SLACK >= t1)
@@ -1220,7 +1247,8 @@
       foreach (commands[i])
         if (commands[i].kind == C_REFRESH && commands[i].set == txn.set) begin
           // one that a write may have started becomes required
-          if (commands[i].optional && sure && tables < REFRESH_SETS && m < PLACES)
+          if (commands[i].optional && sure && tables < REFRESH_SETS && !other_maybe && !pushed &&
+              m < PLACES)
             commands[i].optional = 0;
           return;
         end
@@ -1230,15 +1258,83 @@
       wanted.time_processed = t3;
       wanted.window_low     = t1;
       wanted.window_high    = t3 + 2;
-      wanted.optional       = !sure || tables >= REFRESH_SETS || m >= PLACES;
+      wanted.optional       = !sure || tables >= REFRESH_SETS || other_maybe;
       wanted.txn            = txn;
+      wanted.first_start    = NEVER;
+      wanted.last_start     = NEVER;
+      if (!pushed && m < PLACES) begin
+        insert_command(wanted);
+        if (!wanted.optional) begin
+          enter_refresh(txn.set, t3 + 1, t3);
+          void'(refresh_queued(txn.set, t3 + 1, t3));
+        end
+        return;
+      end
+
+      // The start lost to a combined-response command or found no free
+      // place, or may have, so the refresh waits with its set. Its start is
+      // resolved cycle by cycle in resolve_waits.
+      wanted.window_high = NEVER;
+      wanted.lost        = !wanted.optional && (pushed || s >= PLACES);
+      wanted.start_wait  = new(H_WAIT, -1, txn.set, wanted.lost ? t3 + 1 : NEVER, t3 + 1);
+      waits.push_back(wanted.start_wait);
+      waiting.push_back(wanted);
       insert_command(wanted);
       if (!wanted.optional) begin
-        enter_refresh(txn.set, t3 + 1, t3);
-        refresh_queued(txn.set, t3);
+        enter_refresh(txn.set, NEVER, t3);
+        wanted.refresh = refreshes[refreshes.size() - 1];
+        wanted.place   = refresh_queued(txn.set, NEVER, t3 + 1);
       end
     endfunction
 
+    function bit command_pushed(longint cycle);
+      foreach (queue[i])
+        if (queue[i].kind == H_COMMAND && queue[i].line != -1 && queue[i].start_pos == cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    // A refresh that waits starts in the first cycle in which no
+    // combined-response command is pushed and a place is free. The earliest
+    // and the latest cycle that can be are found as the cycles pass.
+    function void resolve_waits(longint cycle);
+      expected_command wanted;
+      bit              pushed = '0;
+      int              s = '0;
+      int              m = '0;
+      for (int i = waiting.size() - 1; i >= 0; i--) begin
+        wanted = waiting[i];
+        if (cycle < wanted.start_wait.start_pos)
+          continue;
+        pushed = command_pushed(cycle);
+        places_at(cycle, s, m);
+        if (wanted.first_start == NEVER && !pushed && s < PLACES) begin
+          wanted.first_start = cycle;
+          wanted.start_wait.end_def = cycle;
+        end
+        if (!pushed && m < PLACES)
+          wait_resolved(wanted, cycle);
+      end
+    endfunction
+
+    // The refresh has started in cycle 'last' at the latest.
+    function void wait_resolved(expected_command wanted, longint last);
+      foreach (waiting[i])
+        if (waiting[i] == wanted) begin
+          waiting.delete(i);
+          break;
+        end
+      wanted.last_start = last;
+      if (wanted.first_start == NEVER || wanted.first_start > last)
+        wanted.first_start = last;
+      wanted.start_wait.finish(last, last);
+      wanted.window_high = (last > wanted.time_processed + 2) ? last : wanted.time_processed + 2;
+      if (wanted.refresh != null)
+        wanted.refresh.start_def = last + 1;
+      if (wanted.place != null)
+        wanted.place.start_def = last + 1;
+    endfunction
+
     // Section 6.6 does not limit the refresh to errors that snoops find, so
     // the read of a read-modify-write may start one as well. The REFRESH is
     // then optional here, and a later snoop still requires one.
@@ -1333,6 +1429,14 @@
       refresh_ways[set] = 0;
     endfunction
 
+    // A refresh that waits to start does not hold writes yet.
+    function bit refresh_begun(int set, longint cycle);
+      foreach (refreshes[i])
+        if (refreshes[i].set == set && refreshes[i].end_pos == NEVER && refreshes[i].start_def <= cycle)
+          return 1;
+      return 0;
+    endfunction
+
     function bit in_refresh(int set);
       foreach (refreshes[i])
         if (refreshes[i].set == set && refreshes[i].end_pos == NEVER)
@@ -1436,7 +1540,7 @@
           txn.write = add_write(H_WRITE, txn.line, txn.set, cycle);
           if (txn.place != null)
             txn.place.parts.push_back(txn.write);
-          if (in_refresh(txn.set)) begin
+          if (refresh_begun(txn.set, cycle)) begin
             txn.write.deferred = 1;
             void'(bank_queue[txn.set & 3].pop_back());
             deferred[txn.set].push_back(txn);
@@ -1589,6 +1693,18 @@
             return $sformatf("REFRESH command for set %0d in cycle %0d passed an earlier command for set %0d",
                              set, cycle, commands[i].set);
         wanted = commands[at];
+        if (wanted.start_wait != null) begin
+          if (wanted.lost && cycle <= wanted.first_start)
+            return $sformatf("REFRESH command for set %0d in cycle %0d: its refresh lost its start and cannot start before cycle %0d (section 6.6)",
+                             set, cycle, wanted.first_start);
+          if (wanted.lost)
+            foreach (commands[i])
+              if (commands[i].kind != C_REFRESH && commands[i].time_processed < wanted.first_start)
+                return $sformatf("REFRESH command for set %0d in cycle %0d passed the command for set %0d pushed in cycle %0d while it waited (section 3.5)",
+                                 set, cycle, commands[i].set, commands[i].time_processed);
+          if (wanted.last_start == NEVER)
+            wait_resolved(wanted, cycle - 1);
+        end
         commands.delete(at);
         if (wanted.optional)
           enter_refresh(set, cycle, cycle);
@@ -1653,11 +1769,12 @@
     endfunction
 
     // A refresh command takes a place until the L2 accepts it.
-    function void refresh_queued(int set, longint cycle);
+    function hold refresh_queued(int set, longint start_def, longint start_pos);
       hold place;
-      place = new(H_COMMAND, -1, set, cycle + 1, cycle);
+      place = new(H_COMMAND, -1, set, start_def, start_pos);
       queue.push_back(place);
       places.push_back(place);
+      return place;
     endfunction
 
     function void refresh_accepted(int set, longint cycle);
@@ -1820,6 +1937,7 @@
       prune_list(marks, old);
       prune_list(drains, old);
       prune_list(refreshes, old);
+      prune_list(waits, old);
       for (int i = own_freed.size() - 1; i >= 0; i--)
         if (own_freed[i].own_update_cycle < old)
           own_freed.delete(i);
