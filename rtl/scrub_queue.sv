// ==============================================================================
// scrub_queue.sv - sets waiting for a correcting rewrite
// ==============================================================================

module scrub_queue
  import snoop_agent_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // S3 request
  input  logic                  add,
  input  logic [SET_BITS-1:0]   add_set,

  // Pick for a bank with room
  input  logic [BANKS-1:0]      bank_want,
  output logic                  pick_valid,
  output logic [1:0]            pick_index,
  output logic [SET_BITS-1:0]   pick_set,
  input  logic                  pick_take,

  // Scrubs in the macro
  input  logic [BANKS-1:0]      complete,
  input  logic [1:0]            complete_index [BANKS]
);

  logic [SCRUB_DEPTH-1:0] entry_valid;
  logic [SCRUB_DEPTH-1:0] entry_taken;
  logic [SET_BITS-1:0]    entry_set [SCRUB_DEPTH];
  logic [SCRUB_DEPTH-1:0] same_set;
  logic [SCRUB_DEPTH-1:0] free_first;
  logic [SCRUB_DEPTH-1:0] eligible;
  logic [SCRUB_DEPTH-1:0] eligible_first;
  logic [SCRUB_DEPTH-1:0] added;
  logic [SCRUB_DEPTH-1:0] completed;

  // ============================================================================
  // Add, at most one scrub per set
  // ============================================================================

  for (genvar entry = 0; entry < SCRUB_DEPTH; entry++) begin : g_same
    assign same_set[entry] = entry_valid[entry] && (entry_set[entry] == add_set);
  end

  assign free_first = ~entry_valid & (entry_valid + SCRUB_DEPTH'(1));
  assign added = (add && !(|same_set)) ? free_first : '0;

  // ============================================================================
  // Pick
  // ============================================================================

  for (genvar entry = 0; entry < SCRUB_DEPTH; entry++) begin : g_eligible
    assign eligible[entry] = entry_valid[entry] && !entry_taken[entry] && bank_want[entry_set[entry][1:0]];
  end

  assign eligible_first = eligible & (~eligible + SCRUB_DEPTH'(1));
  assign pick_valid = |eligible;

  always_comb begin
    pick_index = '0;
    pick_set = '0;
    for (int entry = 0; entry < SCRUB_DEPTH; entry++) begin
      if (eligible_first[entry]) begin
        pick_index = pick_index | 2'(entry);
        pick_set = pick_set | entry_set[entry];
      end
    end
  end

  // ============================================================================
  // Entry state
  // ============================================================================

  always_comb begin
    completed = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (complete[bank]) begin
        completed[complete_index[bank]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_taken <= '0;
    end else begin
      entry_valid <= (entry_valid & ~completed) | added;
      entry_taken <= (entry_taken | (pick_take ? eligible_first : '0)) & ~completed;
    end
  end

  for (genvar entry = 0; entry < SCRUB_DEPTH; entry++) begin : g_set
    always_ff @(posedge clk) begin
      if (added[entry]) begin
        entry_set[entry] <= add_set;
      end
    end
  end

endmodule
