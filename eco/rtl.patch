diff -ruN a/rtl/refresh_table.sv b/rtl/refresh_table.sv
--- a/rtl/refresh_table.sv
+++ b/rtl/refresh_table.sv
@@ -16,6 +16,7 @@
   input  logic [SET_BITS-1:0]      s3_set,
   output logic                     can_start,
   input  logic                     start,
+  input  logic [SET_BITS-1:0]      start_set,
 
   // Accepted updates and updates in the macro
   input  logic                     accept,
@@ -107,7 +108,7 @@
 
     always_ff @(posedge clk) begin
       if (starting) begin
-        entry_set[entry] <= s3_set;
+        entry_set[entry] <= start_set;
       end
       if (refresh_here) begin
         last_index[entry] <= accept_index;
diff -ruN a/rtl/register_ring_slave.sv b/rtl/register_ring_slave.sv
--- a/rtl/register_ring_slave.sv
+++ b/rtl/register_ring_slave.sv
@@ -88,6 +88,7 @@
   logic        incoming_taken;
   logic        incoming_forward;
   logic        held_forward;
+  logic        held_cut;
 
   assign incoming_is_data = held_valid && held_header;
   assign incoming_request = reg_in_valid
@@ -95,18 +96,23 @@
                          && !reg_in[RESPONSE_BIT]
                          && (reg_in[11:8] == core_id);
   assign incoming_taken   = incoming_request || (reg_in_valid && incoming_is_data && held_taken);
-  assign incoming_forward = reg_in_valid && !incoming_taken;
-  assign held_forward     = held_valid && !held_taken;
+  assign incoming_forward = reg_in_valid && !incoming_taken && !(incoming_is_data && held_cut);
+  assign held_forward     = held_valid && !held_taken && !held_cut;
+
+  // The framing follows reg_in in reset too, so that the data word of a frame
+  // whose header came during the reset is known and dropped with it
+  always_ff @(posedge clk) begin
+    held_valid <= reg_in_valid;
+    held_header <= reg_in_valid && !incoming_is_data;
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      held_valid <= 1'b0;
-      held_header <= 1'b0;
       held_taken <= 1'b0;
+      held_cut <= 1'b1;
     end else begin
-      held_valid <= reg_in_valid;
-      held_header <= reg_in_valid && !incoming_is_data;
       held_taken <= incoming_taken;
+      held_cut <= incoming_is_data && held_cut;
     end
   end
 
diff -ruN a/rtl/response_unit.sv b/rtl/response_unit.sv
--- a/rtl/response_unit.sv
+++ b/rtl/response_unit.sv
@@ -52,6 +52,7 @@
   output logic                     place_reserve,
   output logic                     scrub_add,
   output logic                     refresh_start,
+  output logic [SET_BITS-1:0]      refresh_set,
 
   // West edge
   output logic                     ring_presp_valid,
@@ -159,6 +160,7 @@
   logic       cmd_push_combined;
   logic       drain_active;
   logic [7:0] drain_timer;
+  logic       refresh_waiting;
 
   // A command pushed by the combined response in this cycle is not yet seen
   // in cmd_pending, so it is added here
@@ -170,7 +172,7 @@
   assign cause[CAUSE_BANK] = s3_bank_retry;
   assign cause[CAUSE_ECC] = s3_read && (set_error || s3_in_refresh);
   assign cause[CAUSE_RESOURCE] = !s3_own && ((need_slot && !slot_free)
-                                          || (need_command && (!place_free || drain_active)));
+                                          || (need_command && (!place_free || drain_active || refresh_waiting)));
   assign cause[CAUSE_OWN] = s3_own && (own_command || ((is_upgrade || is_castout) && !valid_copy));
 
   assign cause_first = cause & ~(cause << 1) & ~(cause << 2) & ~(cause << 3)
@@ -277,9 +279,32 @@
   assign want_refresh = read_done && set_bad;
 
   // The REFRESH command shares the place fields and the command push with the
-  // combined response, which has priority. A set that loses stays out of
-  // refresh until a later snoop finds the error again.
-  assign refresh_start = want_refresh && refresh_can_start && place_free && !cmd_push_combined;
+  // combined response, which has priority. A start that loses waits with its
+  // set, and new place reservations are held back until it has started.
+  logic                refresh_lost;
+  logic [SET_BITS-1:0] waiting_set;
+
+  // The table could take the waiting set when its start was lost, and no other
+  // refresh starts while it waits, so it is not asked again.
+  assign refresh_set = refresh_waiting ? waiting_set : s3_set;
+  assign refresh_start = (refresh_waiting || (want_refresh && refresh_can_start)) && place_free && !cmd_push_combined;
+  assign refresh_lost = want_refresh && refresh_can_start && !refresh_waiting && !refresh_start;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      refresh_waiting <= 1'b0;
+    end else if (refresh_lost) begin
+      refresh_waiting <= 1'b1;
+    end else if (refresh_start) begin
+      refresh_waiting <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (refresh_lost) begin
+      waiting_set <= s3_set;
+    end
+  end
 
   // ============================================================================
   // Counter events
@@ -373,7 +398,7 @@
 
   // The new state of the write is also the state that the command gives the
   // L2. A REFRESH command names only its set.
-  assign load_line = refresh_start ? {TAG_BITS'(0), s3_set} : cr_line;
+  assign load_line = refresh_start ? {TAG_BITS'(0), refresh_set} : cr_line;
   assign load_way = refresh_start ? 3'd0 : cr_way;
   assign load_state = refresh_start ? 3'(STATE_I) : new_state;
   assign load_slot = (supply && !refresh_start) ? cr_slot : 5'd0;
diff -ruN a/rtl/snoop_agent.sv b/rtl/snoop_agent.sv
--- a/rtl/snoop_agent.sv
+++ b/rtl/snoop_agent.sv
@@ -452,6 +452,7 @@
   logic [REFRESH_DEPTH-1:0] refresh_hold_end;
   logic                     refresh_start;
   logic                     refresh_can_start;
+  logic [SET_BITS-1:0]      refresh_set;
   logic [BANKS-1:0]         bank_room;
   logic                     offer_valid;
   logic [PLACE_BITS-1:0]    offer_place;
@@ -541,6 +542,7 @@
     .s3_set                (s3_set),
     .can_start             (refresh_can_start),
     .start                 (refresh_start),
+    .start_set             (refresh_set),
     .accept                (update_accept),
     .accept_kind           (accept_kind),
     .accept_set            (accept_set),
@@ -699,6 +701,7 @@
     .place_reserve           (place_reserve),
     .scrub_add               (scrub_add),
     .refresh_start           (refresh_start),
+    .refresh_set             (refresh_set),
     .ring_presp_valid        (ring_presp_valid),
     .ring_presp              (ring_presp),
     .retry_event             (retry_event),
