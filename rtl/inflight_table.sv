// ==============================================================================
// inflight_table.sv - in-flight entries, collision check and allocation
// ==============================================================================

module inflight_table
  import snoop_agent_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 32,
  parameter int ENTRY_BITS     = $clog2(INFLIGHT_DEPTH)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // S1 collision check and allocation
  input  logic                     s1_request,
  input  logic [LINE_BITS-1:0]     s1_line,
  input  logic [LINE_BITS-1:0]     s1_compare_line,
  input  logic [RING_TAG_BITS-1:0] s1_ring_tag,
  input  logic [1:0]               s1_type,
  input  logic                     s1_own,
  input  logic                     queue_hit,
  input  logic                     buffer_hit,
  output logic                     s1_collision,
  output logic                     s1_full,
  output logic                     s1_allocated,
  output logic [ENTRY_BITS-1:0]    s1_entry,

  // S3 entry update or release
  input  logic                     s3_confirm,
  input  logic                     s3_release,
  input  logic [ENTRY_BITS-1:0]    s3_entry,
  input  logic [2:0]               s3_way,
  input  logic [2:0]               s3_state,
  input  logic [SLOT_BITS-1:0]     s3_slot,
  input  logic [PLACE_BITS-1:0]    s3_place,
  input  logic                     s3_has_slot,
  input  logic                     s3_has_command,
  input  logic                     s3_has_place,

  // Combined response
  input  logic                     ring_cresp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              ring_cresp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     cr_valid,
  output logic [1:0]               cr_outcome,
  output logic [3:0]               cr_supplier,
  output logic                     cr_own,
  output logic [1:0]               cr_type,
  output logic [RING_TAG_BITS-1:0] cr_ring_tag,
  output logic [LINE_BITS-1:0]     cr_line,
  output logic [2:0]               cr_way,
  output logic [2:0]               cr_state,
  output logic [SLOT_BITS-1:0]     cr_slot,
  output logic [PLACE_BITS-1:0]    cr_place,
  output logic                     cr_has_slot,
  output logic                     cr_has_command,
  output logic                     cr_has_place,

  // L2 update check
  input  logic [LINE_BITS-1:0]     update_line,
  input  logic                     update_refresh,
  input  logic                     own_update_hold,
  output logic                     own_update_held,
  output logic                     update_entry_hit,
  input  logic                     update_accept,

  output logic [5:0]               inflight_count
);

  localparam int DEPTH = INFLIGHT_DEPTH;

  // ============================================================================
  // Entry state
  // ============================================================================

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_awaiting;
  logic [LINE_BITS-1:0]     entry_line [DEPTH];
  logic [RING_TAG_BITS-1:0] entry_ring_tag [DEPTH];
  logic [1:0]               entry_type [DEPTH];
  logic                     entry_own [DEPTH];
  logic [2:0]               entry_way [DEPTH];
  logic [2:0]               entry_state [DEPTH];
  logic [SLOT_BITS-1:0]     entry_slot [DEPTH];
  logic [PLACE_BITS-1:0]    entry_place [DEPTH];
  logic                     entry_has_slot [DEPTH];
  logic                     entry_has_command [DEPTH];
  logic                     entry_has_place [DEPTH];

  logic [DEPTH-1:0]         allocate;
  logic [DEPTH-1:0]         confirm;
  logic [DEPTH-1:0]         release_s3;
  logic [DEPTH-1:0]         release_combined;
  logic [DEPTH-1:0]         release_update;
  logic [DEPTH-1:0]         start_awaiting;

  // ============================================================================
  // Combined-response match at the port
  // ============================================================================

  // The tag compare runs on the port's flit and is registered, so the
  // processing cycle starts from a one-hot match
  logic [DEPTH-1:0] cresp_match;
  logic [DEPTH-1:0] cresp_match_q;
  logic             cresp_good;

  for (genvar index = 0; index < DEPTH; index++) begin : g_cresp_match
    assign cresp_match[index] = entry_valid[index]
                              && !entry_awaiting[index]
                              && (entry_ring_tag[index] == ring_cresp[11:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cresp_match_q <= '0;
    end else begin
      cresp_match_q <= ring_cresp_valid ? cresp_match : '0;
    end
    cr_outcome <= ring_cresp[13:12];
    cr_supplier <= ring_cresp[19:16];
  end

  assign cresp_good = (cr_outcome == OUTCOME_GOOD_MEMORY) || (cr_outcome == OUTCOME_GOOD_CACHE);
  assign cr_valid = (|cresp_match_q) && !reset;

  for (genvar index = 0; index < DEPTH; index++) begin : g_cresp_release
    assign start_awaiting[index] = cresp_match_q[index] && cresp_good && entry_own[index];
    assign release_combined[index] = cresp_match_q[index] && !(cresp_good && entry_own[index]);
  end

  // ============================================================================
  // S1 collision check and allocation
  // ============================================================================

  logic [DEPTH-1:0] entry_hit;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_prefix;
  logic [DEPTH-1:0] pick;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry_hit
    assign entry_hit[index] = entry_valid[index] && (entry_line[index] == s1_compare_line);
  end

  // An entry freed by its combined response in this cycle is free for reuse
  assign free = ~entry_valid | release_combined;

  // Lowest free entry by a log-depth prefix OR
  always_comb begin
    free_prefix = free;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      free_prefix = free_prefix | (free_prefix << shift);
    end
  end

  assign pick = free & ~(free_prefix << 1);

  assign s1_collision = (|entry_hit) || queue_hit || buffer_hit;
  assign s1_full = !(|free);
  assign s1_allocated = s1_request && !s1_collision && !s1_full;
  assign allocate = s1_allocated ? pick : '0;

  always_comb begin
    s1_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (pick[index]) begin
        s1_entry = s1_entry | ENTRY_BITS'(index);
      end
    end
  end

  // ============================================================================
  // L2 update check
  // ============================================================================

  // Own-core entries after their GOOD combined response do not hold the
  // update back, except while an L2 command is still unaccepted: the L2 must
  // have taken every older invalidation before it uses its own request's
  // data. The accepted update that names such an entry's line frees it, unless
  // it is a REFRESH update, which only restates the set.
  logic [DEPTH-1:0] update_hit;
  logic [DEPTH-1:0] update_own_match;
  logic [DEPTH-1:0] update_own_match_q;
  logic             update_refresh_q;

  for (genvar index = 0; index < DEPTH; index++) begin : g_update_hit
    logic line_match;
    assign line_match = (entry_line[index] == update_line);
    assign update_hit[index] = entry_valid[index] && !entry_awaiting[index] && line_match;
    assign update_own_match[index] = entry_valid[index] && entry_awaiting[index] && line_match;
  end

  assign update_entry_hit = (|update_hit) || ((|update_own_match) && own_update_hold);
  // The update accepted in this cycle was not held back, even though a
  // command may have become queued in the same cycle
  assign own_update_held = (|update_own_match) && own_update_hold && !update_accept;

  always_ff @(posedge clk) begin
    update_own_match_q <= update_own_match;
    update_refresh_q <= update_refresh;
  end

  assign release_update = (update_accept && !update_refresh_q) ? update_own_match_q : '0;

  // ============================================================================
  // Valid and awaiting flags
  // ============================================================================

  for (genvar index = 0; index < DEPTH; index++) begin : g_flags
    assign confirm[index] = s3_confirm && (s3_entry == ENTRY_BITS'(index));
    assign release_s3[index] = s3_release && (s3_entry == ENTRY_BITS'(index));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_awaiting <= '0;
    end else begin
      entry_valid <= (entry_valid & ~release_combined & ~release_s3 & ~release_update) | allocate;
      entry_awaiting <= (entry_awaiting | start_awaiting) & ~allocate & ~release_update;
    end
  end

  // ============================================================================
  // Entry payload
  // ============================================================================

  // Two gated groups per entry: the S1 fields written at allocation and the
  // S3 fields written once the snoop's response is known
  for (genvar index = 0; index < DEPTH; index++) begin : g_payload
    logic allocate_clock;
    logic confirm_clock;

    clock_gate allocate_gate (
      .clk         (clk),
      .enable      (allocate[index] || reset),
      .test_enable (scan_en),
      .gated_clk   (allocate_clock)
    );

    clock_gate confirm_gate (
      .clk         (clk),
      .enable      (confirm[index] || reset),
      .test_enable (scan_en),
      .gated_clk   (confirm_clock)
    );

    logic [LINE_BITS-1:0]     line_q;
    logic [RING_TAG_BITS-1:0] ring_tag_q;
    logic [1:0]               type_q;
    logic                     own_q;
    logic [2:0]               way_q;
    logic [2:0]               state_q;
    logic [SLOT_BITS-1:0]     slot_q;
    logic [PLACE_BITS-1:0]    place_q;
    logic                     has_slot_q;
    logic                     has_command_q;
    logic                     has_place_q;

    always_ff @(posedge allocate_clock) begin
      line_q <= s1_line;
      ring_tag_q <= s1_ring_tag;
      type_q <= s1_type;
      own_q <= s1_own;
    end

    always_ff @(posedge confirm_clock) begin
      way_q <= s3_way;
      state_q <= s3_state;
      slot_q <= s3_slot;
      place_q <= s3_place;
      has_slot_q <= s3_has_slot;
      has_command_q <= s3_has_command;
      has_place_q <= s3_has_place;
    end

    assign entry_line[index] = line_q;
    assign entry_ring_tag[index] = ring_tag_q;
    assign entry_type[index] = type_q;
    assign entry_own[index] = own_q;
    assign entry_way[index] = way_q;
    assign entry_state[index] = state_q;
    assign entry_slot[index] = slot_q;
    assign entry_place[index] = place_q;
    assign entry_has_slot[index] = has_slot_q;
    assign entry_has_command[index] = has_command_q;
    assign entry_has_place[index] = has_place_q;
  end

  // ============================================================================
  // Payload of the entry being processed
  // ============================================================================

  always_comb begin
    cr_own = 1'b0;
    cr_type = '0;
    cr_ring_tag = '0;
    cr_line = '0;
    cr_way = '0;
    cr_state = '0;
    cr_slot = '0;
    cr_place = '0;
    cr_has_slot = 1'b0;
    cr_has_command = 1'b0;
    cr_has_place = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (cresp_match_q[index]) begin
        cr_own = cr_own | entry_own[index];
        cr_type = cr_type | entry_type[index];
        cr_ring_tag = cr_ring_tag | entry_ring_tag[index];
        cr_line = cr_line | entry_line[index];
        cr_way = cr_way | entry_way[index];
        cr_state = cr_state | entry_state[index];
        cr_slot = cr_slot | entry_slot[index];
        cr_place = cr_place | entry_place[index];
        cr_has_slot = cr_has_slot | entry_has_slot[index];
        cr_has_command = cr_has_command | entry_has_command[index];
        cr_has_place = cr_has_place | entry_has_place[index];
      end
    end
  end

  // ============================================================================
  // Live entry count
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= 6'($countones(entry_valid));
    end
  end

endmodule
