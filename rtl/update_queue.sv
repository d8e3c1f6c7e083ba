// ==============================================================================
// update_queue.sv - L2 update port and queue of sixteen updates
// ==============================================================================

module update_queue
  import snoop_agent_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        init_done,

  // East edge
  input  logic                        l2_update_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 l2_update,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        l2_update_ready,

  // Update check against snoops, entries and unsent commands
  output logic [LINE_BITS-1:0]        update_line,
  input  logic                        entry_hit,
  input  logic                        probe_hit,
  input  logic                        s1_snoop,
  input  logic [LINE_BITS-1:0]        s1_line,
  input  logic [LINE_BITS-1:0]        s1_compare_line,
  input  logic                        port_snoop,
  input  logic [LINE_BITS-1:0]        port_line,

  // S1 collision check
  output logic                        queue_hit,

  // Accepted update
  output logic                        accept,
  output logic [1:0]                  accept_kind,
  output logic [SET_BITS-1:0]         accept_set,
  output logic [2:0]                  accept_way,
  output logic [UPDATE_INDEX-1:0]     accept_index,

  // Youngest undispatched update of each bank, for the order of the places' writes
  output logic [BANKS-1:0]            order_valid,
  output logic [UPDATE_INDEX-1:0]     order_index [BANKS],

  // Oldest undispatched update, offered to its bank
  output logic                        dispatch_valid,
  output logic [UPDATE_INDEX-1:0]     dispatch_index,
  output logic [1:0]                  dispatch_bank,
  output logic [BANK_SET_BITS-1:0]    dispatch_set,
  output logic [2:0]                  dispatch_way,
  output logic [WAY_BITS-1:0]         dispatch_word,
  input  logic [BANKS-1:0]            bank_waiting,
  input  logic                        dispatch_take,

  // Updates written into their bank
  input  logic [BANKS-1:0]            complete,
  input  logic [UPDATE_INDEX-1:0]     complete_index [BANKS]
);

  localparam int DEPTH = UPDATE_DEPTH;

  // ============================================================================
  // Storage
  // ============================================================================

  logic [DEPTH-1:0]        entry_valid;
  logic [SET_BITS-1:0]     entry_set [DEPTH];
  logic [2:0]              entry_way [DEPTH];
  logic [TAG_BITS-1:0]     entry_tag [DEPTH];
  logic [3:0]              entry_state [DEPTH];
  logic [UPDATE_INDEX-1:0] slot;
  logic [UPDATE_INDEX-1:0] dispatch;
  logic                    ready_q;
  logic [DEPTH-1:0]        free_prefix;
  logic [DEPTH-1:0]        free_first;
  logic [DEPTH-1:0]        write_entry;
  logic [DEPTH-1:0]        complete_entry;

  assign update_line = {l2_update[48:15], l2_update[11:2]};

  // An EVICT writes state I
  logic [3:0] new_state;

  assign new_state = (l2_update[1:0] == UPDATE_EVICT) ? STATE_I : l2_update[52:49];

  // The reset is asserted after ready was registered, so ready is masked here
  assign l2_update_ready = ready_q && !reset;
  assign accept = l2_update_valid && l2_update_ready;
  assign accept_kind = l2_update[1:0];
  assign accept_set = l2_update[11:2];
  assign accept_way = l2_update[14:12];
  assign accept_index = slot;

  // Updates of different banks finish in any order, so a new update takes
  // the lowest free entry and the order of arrival is kept in a list of
  // entry numbers
  always_comb begin
    free_prefix = ~entry_valid;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      free_prefix = free_prefix | (free_prefix << shift);
    end
  end

  assign free_first = ~entry_valid & ~(free_prefix << 1);

  always_comb begin
    slot = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (free_first[index]) begin
        slot = slot | UPDATE_INDEX'(index);
      end
    end
  end

  // ============================================================================
  // Line reservation
  // ============================================================================

  // Snoops to the line of the presented update would otherwise hold it back
  // for as long as they keep coming. After 16 refused cycles the update
  // reserves its line: snoops to it are retried in S1 and no longer count
  // against ready. The line is kept in a register for the S1 compare, and
  // snoops are ignored for ready only while that line is still presented.
  localparam int RESERVE_WAIT = 16;

  logic [4:0]           wait_count;
  logic                 wait_full;
  logic [LINE_BITS-1:0] reserved_line;
  logic                 line_reserved;
  logic                 reserve_hit;

  assign wait_full = (wait_count == 5'(RESERVE_WAIT));
  assign line_reserved = wait_full && (reserved_line == update_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (!l2_update_valid || accept || !init_done) begin
      wait_count <= '0;
    end else if (!wait_full) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_update_valid && !wait_full) begin
      reserved_line <= update_line;
    end
  end

  // ============================================================================
  // Ready
  // ============================================================================

  logic snoop_now_hit;
  logic snoop_next_hit;
  logic snoop_hold;

  assign snoop_now_hit = s1_snoop && (s1_line == update_line);
  assign snoop_next_hit = port_snoop && (port_line == update_line);
  assign snoop_hold = (snoop_now_hit || snoop_next_hit) && !line_reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= l2_update_valid
              && !accept
              && !entry_hit
              && !snoop_hold
              && !probe_hit
              && !(&entry_valid)
              && init_done;
    end
  end

  // ============================================================================
  // Entries
  // ============================================================================

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    assign write_entry[index] = accept && free_first[index];

    always_comb begin
      complete_entry[index] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (complete[bank] && (complete_index[bank] == UPDATE_INDEX'(index))) begin
          complete_entry[index] = 1'b1;
        end
      end
    end

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_entry[index] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [SET_BITS-1:0] set_q;
    logic [2:0]          way_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [3:0]          state_q;

    always_ff @(posedge entry_clock) begin
      set_q <= l2_update[11:2];
      way_q <= l2_update[14:12];
      tag_q <= l2_update[48:15];
      state_q <= new_state;
    end

    assign entry_set[index] = set_q;
    assign entry_way[index] = way_q;
    assign entry_tag[index] = tag_q;
    assign entry_state[index] = state_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~complete_entry) | write_entry;
    end
  end

  // ============================================================================
  // Order of arrival
  // ============================================================================

  logic [UPDATE_INDEX-1:0] order_slot [DEPTH];
  logic [1:0]              order_bank [DEPTH];
  logic [UPDATE_INDEX:0]   order_write;
  logic [UPDATE_INDEX:0]   order_read;
  logic                    waiting;

  assign waiting = (order_write != order_read);
  assign dispatch = order_slot[order_read[UPDATE_INDEX-1:0]];
  assign dispatch_bank = order_bank[order_read[UPDATE_INDEX-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (accept) begin
        order_write <= order_write + (UPDATE_INDEX + 1)'(1);
      end
      if (dispatch_take) begin
        order_read <= order_read + (UPDATE_INDEX + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      order_slot[order_write[UPDATE_INDEX-1:0]] <= slot;
      order_bank[order_write[UPDATE_INDEX-1:0]] <= accept_set[1:0];
    end
  end

  // ============================================================================
  // S1 collision check
  // ============================================================================

  logic [DEPTH-1:0] line_hit;

  for (genvar index = 0; index < DEPTH; index++) begin : g_line_hit
    assign line_hit[index] = entry_valid[index] && ({entry_tag[index], entry_set[index]} == s1_compare_line);
  end

  assign reserve_hit = wait_full && (reserved_line == s1_compare_line);
  assign queue_hit = (|line_hit) || reserve_hit;

  // ============================================================================
  // Youngest undispatched update per bank
  // ============================================================================

  // Each bank loads its writes in the order they arrived. A write-buffer
  // place waits until the updates of its bank that came before it are
  // dispatched, and dispatch is in queue order.

  logic [BANKS-1:0]        last_valid;
  logic [UPDATE_INDEX-1:0] last_index [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_last
    logic accept_here;
    logic last_done;

    assign accept_here = accept && (accept_set[1:0] == 2'(bank));
    assign last_done = dispatch_take && (dispatch_bank == 2'(bank)) && (dispatch == last_index[bank]);

    always_ff @(posedge clk) begin
      if (reset) begin
        last_valid[bank] <= 1'b0;
        last_index[bank] <= '0;
      end else if (accept_here) begin
        last_valid[bank] <= 1'b1;
        last_index[bank] <= slot;
      end else if (last_done) begin
        last_valid[bank] <= 1'b0;
      end
    end

    // An update accepted in the same cycle counts as older than a write
    // entering its place
    assign order_valid[bank] = accept_here || (last_valid[bank] && !last_done);
    assign order_index[bank] = accept_here ? slot : last_index[bank];
  end

  // ============================================================================
  // Dispatch
  // ============================================================================

  // The bank of the oldest waiting update is kept beside its entry number,
  // so the place store's verdict on it comes early in the cycle
  assign dispatch_valid = waiting && !bank_waiting[dispatch_bank];
  assign dispatch_index = dispatch;
  assign dispatch_set = entry_set[dispatch][SET_BITS-1:2];
  assign dispatch_way = entry_way[dispatch];
  // The way word is encoded after the select, so the queue holds no check bits
  assign dispatch_word = secded_encode({entry_state[dispatch], entry_tag[dispatch]});

endmodule
