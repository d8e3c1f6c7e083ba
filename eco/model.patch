diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -59,13 +59,14 @@
 M, each store followed by a barrier. Its agent has the directory, one in-flight
 entry for each line, the places with their reservations and the order of their
 L2 commands, the combined-response writes held for a refresh, the set's
-refresh state and the update compare of the interface specification, section
-6.3. Other writes reach the directory in the step of their combined response,
-so a place is held by its command, and by its write only while a refresh holds
-that write back. The ring delivers each snoop to the requester's own agent and
-to the other agents in either order, combines the partial responses, and
-delivers the combined response to every agent and the requester's L2 in one
-step. Supplied data goes straight to the requester.
+refresh state with the refresh that waits for a free place (section 6.6), and
+the update compare of the interface specification, section 6.3. Other writes
+reach the directory in the step of their combined response, so a place is held
+by its command, and by its write only while a refresh holds that write back.
+The ring delivers each snoop to the requester's own agent and to the other
+agents in either order, combines the partial responses, and delivers the
+combined response to every agent and the requester's L2 in one step. Supplied
+data goes straight to the requester.
 
 The other agents take a snoop in one step. Their answers depend on their own
 state alone, and a combined response only follows the last of them, so
@@ -143,7 +144,11 @@
 that needs a command and held until its write is in the macro and its command
 is accepted, and a REFRESH command holds one until it is accepted. Places
 freed in a cycle are taken again from the next cycle, since the specification
-states no bypass for them.
+states no bypass for them. A refresh start in S3 that meets a combined-response
+command pushed in its cycle, or finds no free place, is kept in one waiting
+register. While it waits, snoops that need a place are retried, and it starts
+in the first cycle with no combined-response command pushed and a place free
+at the start of the cycle.
 
 The L2 issues its own requests, evicts S and SL lines, and accepts commands
 when the environment sets ready. Other cores send READ and RFO for the two
@@ -172,6 +177,10 @@
                                                   there are
    every write reaches its bank in time           the oldest write of a bank is in the macro
                                                   within its wait and its two reserved cycles
+   a lost refresh start is made in time           a refresh start lost in S3 is made within
+                                                  LATE - 3 = 3 cycles that have a free
+                                                  place, the model's image of the 30 cycles
+                                                  of section 6.6
    unexpected messages                            every command fits the L2 state that takes it
    deadlock                                       with the budget spent, no state other than a
                                                   quiescent one is left unchanged by every move
@@ -216,6 +225,14 @@
 ``WITHOUT_PLACE_HELD`` a reservation takes a place freed early while its
 write still waits, as an allocator may, and the write is lost.
 
+A refresh start is lost in the cycle model only to a combined-response
+command. A loss for want of a place needs four place-holding snoops and is not
+reached within the budget, so the wait for a freed place is checked only by the
+message model, which has no cycles and bounds no wait. The cycle bound is
+checked for a free place alone, and the longest wait reached is 2 cycles, since
+the budget and the two in-flight entries leave at most two place-holding
+snoops behind the one that finds the error.
+
 5. Rules and counterexamples
 ============================
 
@@ -241,6 +258,7 @@
    ``WITHOUT_REFRESH_KEEPS_ENTRY``     REFRESH never frees an own entry (proposed)     message   22     one supplier
    ``WITHOUT_REFRESH_AFTER_EVICT``     REFRESH reports evicted lines I (proposed)      message   22     unexpected SUPPLY
    ``WITHOUT_REFRESH_WRITTEN``         refresh ends when written (proposed)            cycle     29     directory matches the L2
+   ``WITHOUT_REFRESH_KEPT``            lost refresh start waits (6.6)                  cycle     14     a lost refresh start is made in time
    ``WITHOUT_SNOOP_COMPARE``           update compare with S0 and S1 (6.3)             cycle     22     directory disagrees with the L2
    ``WITHOUT_RESERVATION``             write reservation (6.2)                         cycle     12     write reaches its bank
    ``WITHOUT_CAPACITY``                D + 16 places (1, 6.4)                          cycle     14     place missing
@@ -256,6 +274,15 @@
 a way that a REFRESH update has restored but a held write has yet to correct.
 The rule is kept, and the switch is not among the counterexamples.
 
+The switch ``WITHOUT_REFRESH_KEPT`` drops a lost refresh start, as release 1.1
+did. Its counterexample is the directed scenario of section 6.6: a snoop finds
+the error in S3 in the cycle in which a GOOD combined response pushes its STATE
+command, the start is dropped, and no later snoop reaches the set. It shows that
+the loss is reached at the model's size and that release 1.1 gave no bound on
+the start. It does not show the endless retry of release 1.1, which needs a
+combined-response command in every cycle and cannot arise within the snoop
+budget. The message model, which has no cycles, does not fail without the rule.
+
 The switch ``WITHOUT_REFRESH_PLACE`` lets a refresh start without a free
 place (section 6.6). The cycle model does not fail without it either. A
 refresh can only find every place taken when four other snoops hold them,
@@ -294,6 +321,9 @@
     is in the macro, after the refresh. A refresh can therefore hold places
     for longer than the 16 cycles of the sizing, and a hit may be retried for
     lack of a place while a set is in refresh.
+11. A waiting refresh judges the free place by the places in use at the start
+    of the cycle, as a reservation in S3 does. A snoop in S3 in the cycle in
+    which the waiting refresh starts is still retried if it needs a place.
 
 7. Run times
 ============
@@ -308,10 +338,10 @@
    ==================================  ===========  ============  ==========
    Run                                 States       Rules fired   Time
    ==================================  ===========  ============  ==========
-   message, every rule on              9,375,912    37,157,983    192 s
-   cycle, every rule on                3,333,818    11,314,842    97 s
-   ``make model``                                                 5 min 3 s
-   ``make model-counterexamples``                                 8 min 54 s
+   message, every rule on              9,379,183    37,169,903    193 s
+   cycle, every rule on                3,332,448    11,311,538    107 s
+   ``make model``                                                 5 min 16 s
+   ``make model-counterexamples``                                 8 min 3 s
    ==================================  ===========  ============  ==========
 
 Each counterexample is found within 1 s to 60 s of checking.
diff -ruN a/model/message.m b/model/message.m
--- a/model/message.m
+++ b/model/message.m
@@ -66,6 +66,12 @@
 const REFRESH_AFTER_EVICT: true;
 #endif
 
+#ifdef WITHOUT_REFRESH_KEPT
+const REFRESH_KEPT: false;
+#else
+const REFRESH_KEPT: true;
+#endif
+
 -- -----------------------------------------------------------------------------
 -- Sizes
 -- -----------------------------------------------------------------------------
@@ -154,6 +160,7 @@
     reserved:      places_t;
     refreshing:    boolean;
     refreshed:     array [line_t] of boolean;
+    refresh_waiting: boolean;
   end;
 
   cache_t: record
@@ -322,6 +329,16 @@
   agent[core].command_count := agent[core].command_count + 1;
 end;
 
+procedure start_refresh(core: core_t; requester: core_t);
+begin
+  agent[core].refreshing := true;
+  agent[core].refresh_waiting := false;
+  for way: line_t do
+    agent[core].refreshed[way] := false;
+  endfor;
+  push_command(core, REFRESH_COMMAND, 0, I, requester);
+end;
+
 procedure push_update(core: core_t; kind: update_kind_t; line: line_t;
                       state: state_t; own: boolean);
 begin
@@ -372,12 +389,12 @@
 
     -- ECC and refresh
     if exists way: line_t do a.damaged[way] endexists then
-      if !a.refreshing & places_used(core) < PLACES then
-        a.refreshing := true;
-        for way: line_t do
-          a.refreshed[way] := false;
-        endfor;
-        push_command(core, REFRESH_COMMAND, 0, I, requester);
+      if !a.refreshing & !a.refresh_waiting then
+        if places_used(core) < PLACES then
+          start_refresh(core, requester);
+        else
+          a.refresh_waiting := REFRESH_KEPT;
+        endif;
       endif;
       ring[requester].partial[core] := RETRY;
       return;
@@ -414,7 +431,7 @@
       else
         resp := SHARED;
       endif;
-      if needs & places_used(core) >= PLACES then
+      if needs & (places_used(core) >= PLACES | a.refresh_waiting) then
         resp := RETRY;
       endif;
     endif;
@@ -518,6 +535,7 @@
     agent[core].command_count := 0;
     agent[core].reserved := 0;
     agent[core].refreshing := false;
+    agent[core].refresh_waiting := false;
     cache[core].update_count := 0;
   endfor;
   for line: line_t do
@@ -832,6 +850,19 @@
 endruleset;
 
 -- -----------------------------------------------------------------------------
+-- Refresh that waited for a free place
+-- -----------------------------------------------------------------------------
+
+ruleset core: core_t do
+  rule "waiting refresh starts"
+    agent[core].refresh_waiting & places_used(core) < PLACES
+  ==>
+  begin
+    start_refresh(core, core);
+  endrule;
+endruleset;
+
+-- -----------------------------------------------------------------------------
 -- L2 evicts a clean line without a ring transaction
 -- -----------------------------------------------------------------------------
 
@@ -974,7 +1005,7 @@
     !ring[core].active
     & agent[core].command_count = 0
     & cache[core].update_count = 0
-    & !agent[core].refreshing
+    & !agent[core].refreshing & !agent[core].refresh_waiting
     & forall line: line_t do
         !agent[core].entry[line].live
         & isundefined(agent[core].pending_write[line])
diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk
+++ b/model/model.mk
@@ -36,6 +36,7 @@
     pipeline:WITHOUT_RESERVATION \
     pipeline:WITHOUT_REFRESH_WAIT \
     pipeline:WITHOUT_REFRESH_WRITTEN \
+    pipeline:WITHOUT_REFRESH_KEPT \
     pipeline:WITHOUT_CAPACITY \
     pipeline:WITHOUT_PLACE_HELD
 
diff -ruN a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -58,6 +58,12 @@
 const REFRESH_PLACE: true;
 #endif
 
+#ifdef WITHOUT_REFRESH_KEPT
+const REFRESH_KEPT: false;
+#else
+const REFRESH_KEPT: true;
+#endif
+
 #ifdef WITHOUT_CAPACITY
 #define EXTRA_PLACES 0
 #else
@@ -89,6 +95,10 @@
   OTHER_SET:  2;
   OTHER_BANK: 3;
 
+  -- A command reserved in S3 is pushed at most LATE - 3 cycles later, so a
+  -- refresh that waits from S3 starts within that many cycles with a place free
+  REFRESH_BOUND: LATE - 3;
+
 -- -----------------------------------------------------------------------------
 -- Types
 -- -----------------------------------------------------------------------------
@@ -193,6 +203,10 @@
   damaged:        boolean;
   refreshing:     boolean;
   refreshed:      array [way_t] of boolean;
+  refresh_waiting: boolean;
+
+  -- Cycles with a free place since a snoop lost a refresh start
+  refresh_owed:   0 .. REFRESH_BOUND + 1;
 
   -- L2
   cache:          array [way_t] of state_t;
@@ -490,6 +504,15 @@
   stage[index].valid := false;
 end;
 
+procedure start_refresh();
+begin
+  refreshing := true;
+  refreshed[0] := false;
+  refreshed[1] := false;
+  refresh_owed := 0;
+  push_command(REFRESH_COMMAND, 0, I);
+end;
+
 -- -----------------------------------------------------------------------------
 -- Directory write into the macro
 -- -----------------------------------------------------------------------------
@@ -522,7 +545,7 @@
 -- S3: retry merge, reservations, entry update
 -- -----------------------------------------------------------------------------
 
-procedure stage_three(queued: places_t; taken: holders_t);
+procedure stage_three(queued: places_t; taken: holders_t; pushed: boolean);
 var retry: boolean;
     write: boolean;
     command: boolean;
@@ -541,11 +564,15 @@
     if !s.bank_out & tracked(s.line) then
       if s.damaged then
         retry := true;
-        if !refreshing & (taken < PLACES | !REFRESH_PLACE) then
-          refreshing := true;
-          refreshed[0] := false;
-          refreshed[1] := false;
-          push_command(REFRESH_COMMAND, 0, I);
+        if !refreshing & !refresh_waiting then
+          if !pushed & (taken < PLACES | !REFRESH_PLACE) then
+            start_refresh();
+          else
+            refresh_waiting := REFRESH_KEPT;
+            if refresh_owed = 0 then
+              refresh_owed := 1;
+            endif;
+          endif;
         endif;
       elsif REFRESH_RETRY & refreshing then
         retry := true;
@@ -562,7 +589,9 @@
       else
         write := changes(s.kind, s.found);
         command := commands_needed(s.kind, s.found);
-        if command & taken >= PLACES then
+        if command & refresh_waiting then
+          retry := true;
+        elsif command & taken >= PLACES then
           assert stalled > STALL | refreshing
                  "place missing although the L2 stalled no longer than allowed";
           retry := true;
@@ -813,6 +842,8 @@
   endfor;
   damaged := false;
   refreshing := false;
+  refresh_waiting := false;
+  refresh_owed := 0;
   request.active := false;
   update_count := 0;
   stalled := 0;
@@ -904,6 +935,7 @@
       freed: array [entry_t] of boolean;
       slot: pending_t;
       uses: boolean;
+      pushed: boolean;
   begin
 
     -- Port
@@ -932,6 +964,13 @@
     queue_free := queue_count() < QUEUE;
     queued := command_count;
     taken := places_taken();
+    pushed := false;
+    if cresp < DEPTH & good then
+      pushed := inflight[cresp].command;
+    endif;
+    if refresh_owed > 0 & refresh_owed <= REFRESH_BOUND & taken < PLACES then
+      refresh_owed := refresh_owed + 1;
+    endif;
 
     -- S1 against the tables as they stand at the start of the cycle; an
     -- entry that the combined response frees in this cycle can be taken
@@ -1002,7 +1041,13 @@
       endif;
     endif;
 
-    stage_three(queued, taken);
+    stage_three(queued, taken, pushed);
+
+    -- A waiting refresh starts in a cycle without a combined-response command
+    if refresh_waiting & !pushed & (taken < PLACES | !REFRESH_PLACE) then
+      refresh_waiting := false;
+      start_refresh();
+    endif;
 
     if cresp < DEPTH then
       combined(cresp, good);
@@ -1079,11 +1124,15 @@
 begin
   return request.active = false
        & write_count = 0 & command_count = 0 & update_count = 0
-       & !refreshing
+       & !refreshing & !refresh_waiting
        & forall entry: entry_t do !inflight[entry].live endforall
        & forall index: 1 .. 3 do !stage[index].valid endforall;
 end;
 
+-- A start lost to a combined-response command or a full store is made later
+invariant "a lost refresh start is made in time"
+  refresh_owed <= REFRESH_BOUND;
+
 invariant "directory matches the L2 when idle"
   quiescent() & !damaged
   -> forall way: way_t do directory[way] = cache[way] endforall;
