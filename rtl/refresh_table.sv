// ==============================================================================
// refresh_table.sv - sets being rewritten by the L2
// ==============================================================================

module refresh_table
  import snoop_agent_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // S2 snoop check, answered in S3
  input  logic [SET_BITS-1:0]      s2_set,
  output logic                     s3_in_refresh,

  // S3 start
  input  logic [SET_BITS-1:0]      s3_set,
  output logic                     can_start,
  input  logic                     start,
  input  logic [SET_BITS-1:0]      start_set,

  // Accepted updates and updates in the macro
  input  logic                     accept,
  input  logic [1:0]               accept_kind,
  input  logic [SET_BITS-1:0]      accept_set,
  input  logic [2:0]               accept_way,
  input  logic [UPDATE_INDEX-1:0]  accept_index,
  input  logic [BANKS-1:0]         update_complete,
  input  logic [UPDATE_INDEX-1:0]  update_complete_index [BANKS],

  // Hold of combined-response writes
  output logic [REFRESH_DEPTH-1:0] hold,
  output logic [SET_BITS-1:0]      hold_set [REFRESH_DEPTH],
  output logic [REFRESH_DEPTH-1:0] hold_end,

  output logic                     refresh_active
);

  // An entry is active from the error until REFRESH updates for all eight
  // ways are accepted, and then drains until the last of them is in the
  // macro. Snoops retry while it is active, and combined-response writes
  // wait until it is free.
  logic [REFRESH_DEPTH-1:0] active;
  logic [REFRESH_DEPTH-1:0] draining;
  logic [WAYS-1:0]          ways_done [REFRESH_DEPTH];
  logic [UPDATE_INDEX-1:0]  last_index [REFRESH_DEPTH];
  logic [SET_BITS-1:0]      entry_set [REFRESH_DEPTH];
  logic [REFRESH_DEPTH-1:0] busy;
  logic [REFRESH_DEPTH-1:0] settling [2];
  logic [REFRESH_DEPTH-1:0] taken;
  logic [REFRESH_DEPTH-1:0] s2_match;
  logic [REFRESH_DEPTH-1:0] s3_match;
  logic [REFRESH_DEPTH-1:0] free_first;

  // A snoop in S3 read its set up to two cycles before, so an entry keeps
  // blocking starts of its set, and stays taken, for two cycles after its
  // last REFRESH update is in the macro. Otherwise a snoop that read the set
  // before that write would find the old error and start a second refresh.
  assign busy = active | draining;
  assign taken = busy | settling[0] | settling[1];
  assign hold = busy;
  assign refresh_active = |active;

  for (genvar entry = 0; entry < REFRESH_DEPTH; entry++) begin : g_match
    assign hold_set[entry] = entry_set[entry];
    assign s2_match[entry] = active[entry] && (entry_set[entry] == s2_set);
    assign s3_match[entry] = taken[entry] && (entry_set[entry] == s3_set);
  end

  always_ff @(posedge clk) begin
    s3_in_refresh <= |s2_match;
  end

  // ============================================================================
  // Start
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      settling[0] <= '0;
      settling[1] <= '0;
    end else begin
      settling[0] <= hold_end;
      settling[1] <= settling[0];
    end
  end

  assign free_first = ~taken & (taken + REFRESH_DEPTH'(1));
  assign can_start = !(|s3_match) && !(&taken);

  // ============================================================================
  // Progress
  // ============================================================================

  for (genvar entry = 0; entry < REFRESH_DEPTH; entry++) begin : g_entry
    logic            starting;
    logic            refresh_here;
    logic [WAYS-1:0] ways_next;

    assign starting = start && free_first[entry];
    assign refresh_here = accept && (accept_kind == UPDATE_REFRESH) && active[entry]
                        && (accept_set == entry_set[entry]);
    assign ways_next = ways_done[entry] | WAYS'(1 << accept_way);
    assign hold_end[entry] = draining[entry]
                           && update_complete[entry_set[entry][1:0]]
                           && (update_complete_index[entry_set[entry][1:0]] == last_index[entry]);

    always_ff @(posedge clk) begin
      if (reset) begin
        active[entry] <= 1'b0;
        draining[entry] <= 1'b0;
        ways_done[entry] <= '0;
      end else if (starting) begin
        active[entry] <= 1'b1;
        ways_done[entry] <= '0;
      end else if (refresh_here) begin
        ways_done[entry] <= ways_next;
        if (&ways_next) begin
          active[entry] <= 1'b0;
          draining[entry] <= 1'b1;
        end
      end else if (hold_end[entry]) begin
        draining[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        entry_set[entry] <= start_set;
      end
      if (refresh_here) begin
        last_index[entry] <= accept_index;
      end
    end
  end

endmodule
