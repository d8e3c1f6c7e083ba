// ==============================================================================
// place_store.sv - places for directory writes and L2 commands
// ==============================================================================

module place_store
  import snoop_agent_pkg::*;
#(
  parameter int PLACES = 48
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // S3 reservation and refresh start
  output logic                     place_free,
  output logic [PLACE_BITS-1:0]    place_next,
  input  logic                     reserve,
  input  logic                     refresh_start,

  // Combined response of a snoop holding a place
  input  logic                     combined_valid,
  input  logic [PLACE_BITS-1:0]    combined_place,
  input  logic                     combined_write,
  input  logic                     combined_command,

  // Fields of the write and command, or of a REFRESH command
  input  logic [LINE_BITS-1:0]     load_line,
  input  logic [2:0]               load_way,
  input  logic [1:0]               load_state,
  input  logic [SLOT_BITS-1:0]     load_slot,
  input  logic [1:0]               load_kind,

  // S1 collision check
  input  logic [LINE_BITS-1:0]     s1_line,
  output logic                     buffer_hit,

  // Arrival order against updates of the same bank
  input  logic [BANKS-1:0]         order_valid,
  input  logic [UPDATE_INDEX-1:0]  order_index [BANKS],
  input  logic                     dispatch_take,
  input  logic [UPDATE_INDEX-1:0]  dispatch_index,
  input  logic [1:0]               dispatch_bank,
  output logic [BANKS-1:0]         bank_waiting,

  // Refresh hold
  input  logic [REFRESH_DEPTH-1:0] refresh_hold,
  input  logic [SET_BITS-1:0]      refresh_set [REFRESH_DEPTH],
  input  logic [REFRESH_DEPTH-1:0] refresh_end,

  // Offer to a bank with room
  input  logic [BANKS-1:0]         bank_room,
  output logic                     offer_valid,
  output logic [PLACE_BITS-1:0]    offer_place,
  output logic [LINE_BITS-1:0]     offer_line,
  output logic [2:0]               offer_way,
  output logic [2:0]               offer_state,
  input  logic                     offer_take,

  // Writes in the macro
  input  logic [BANKS-1:0]         complete,
  input  logic [PLACE_BITS-1:0]    complete_place [BANKS],

  // L2 commands
  output logic                     cmd_pending,
  input  logic [LINE_BITS-1:0]     probe_line,
  output logic                     probe_hit,
  output logic                     supply_accept,
  output logic [SLOT_BITS-1:0]     supply_accept_slot,
  output logic                     l2_intervene_valid,
  output logic [63:0]              l2_intervene,
  input  logic                     l2_intervene_ready
);

  // ============================================================================
  // Command word
  // ============================================================================

  // L2 command without its reserved bits 63:58 and the state's top bits,
  // since a place only holds I, S or T
  typedef struct packed {
    logic [4:0]  slot;
    logic [1:0]  state;
    logic [33:0] tag;
    logic [2:0]  way;
    logic [9:0]  set;
    logic [1:0]  kind;
  } command_t;

  function automatic command_t command_of(logic [LINE_BITS-1:0] line, logic [2:0] way, logic [1:0] state,
                                          logic [SLOT_BITS-1:0] slot, logic [1:0] kind);
    command_t word;
    word.slot = slot;
    word.state = state;
    word.tag = line[LINE_BITS-1:SET_BITS];
    word.way = way;
    word.set = line[SET_BITS-1:0];
    word.kind = kind;
    return word;
  endfunction

  function automatic logic names_line(logic [1:0] kind);
    return (kind == COMMAND_SUPPLY) || (kind == COMMAND_STATE);
  endfunction

  // ============================================================================
  // Place state
  // ============================================================================

  logic [PLACES-1:0]       reserved;
  logic [PLACES-1:0]       pending;
  logic [PLACES-1:0]       commanded;
  logic [PLACES-1:0]       in_progress;
  logic [PLACES-1:0]       after_valid;
  logic [UPDATE_INDEX-1:0] after_index [PLACES];
  logic [LINE_BITS-1:0]    place_line [PLACES];
  logic [2:0]              place_way [PLACES];
  logic [1:0]              place_state [PLACES];
  logic [SLOT_BITS-1:0]    place_slot [PLACES];
  logic [1:0]              place_kind [PLACES];

  logic [PLACES-1:0]       free;
  logic [PLACES-1:0]       free_prefix;
  logic [PLACES-1:0]       free_first;
  logic [PLACES-1:0]       pick;

  logic                    command_push;
  logic [PLACE_BITS-1:0]   push_place;
  logic                    command_accept;
  logic [PLACE_BITS-1:0]   head_place;

  // ============================================================================
  // Reservation
  // ============================================================================

  assign free = ~reserved & ~pending & ~commanded;

  always_comb begin
    free_prefix = free;
    for (int shift = 1; shift < PLACES; shift = shift * 2) begin
      free_prefix = free_prefix | (free_prefix << shift);
    end
  end

  assign free_first = free & ~(free_prefix << 1);
  assign place_free = |free;

  always_comb begin
    place_next = '0;
    for (int index = 0; index < PLACES; index++) begin
      if (free_first[index]) begin
        place_next = place_next | PLACE_BITS'(index);
      end
    end
  end

  // ============================================================================
  // Hold and order of a new write
  // ============================================================================

  // A write never enters in the cycle of a refresh start, because the refresh
  // waits for a cycle without a combined-response command and every write
  // comes with one. The set of a new write is therefore only compared with
  // refreshes already in the table.
  logic       write_held;
  logic [1:0] write_held_entry;
  logic [1:0] write_bank;

  assign write_bank = load_line[1:0];

  always_comb begin
    write_held = 1'b0;
    write_held_entry = '0;
    for (int entry = 0; entry < REFRESH_DEPTH; entry++) begin
      if (refresh_hold[entry] && !refresh_end[entry] && (refresh_set[entry] == load_line[SET_BITS-1:0])) begin
        write_held = 1'b1;
        write_held_entry = 2'(entry);
      end
    end
  end

  // ============================================================================
  // Places
  // ============================================================================

  logic                  combined_load;
  logic [PLACES-1:0]     write_here;
  logic [PLACES-1:0]     command_here;
  logic [PLACES-1:0]     load_here;
  logic [PLACES-1:0]     complete_here;

  assign combined_load = combined_write || combined_command;

  for (genvar index = 0; index < PLACES; index++) begin : g_place
    logic [1:0] bank;
    logic       combined_here;
    logic       refresh_here;
    logic       reserve_here;
    logic       accept_here;
    logic       order_done;
    logic       place_clock;

    assign combined_here = (combined_place == PLACE_BITS'(index));
    assign refresh_here = refresh_start && free_first[index];
    assign reserve_here = reserve && free_first[index];
    assign accept_here = command_accept && (head_place == PLACE_BITS'(index));
    assign write_here[index] = combined_write && combined_here;
    assign command_here[index] = (combined_command && combined_here) || refresh_here;
    assign load_here[index] = (combined_load && combined_here) || refresh_here;

    always_comb begin
      complete_here[index] = 1'b0;
      for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
        if (complete[bank_index] && (complete_place[bank_index] == PLACE_BITS'(index))) begin
          complete_here[index] = 1'b1;
        end
      end
    end

    assign bank = place_line[index][1:0];
    assign order_done = dispatch_take && (dispatch_bank == bank) && (dispatch_index == after_index[index]);

    always_ff @(posedge clk) begin
      if (reset) begin
        reserved[index] <= 1'b0;
        pending[index] <= 1'b0;
        commanded[index] <= 1'b0;
        in_progress[index] <= 1'b0;
        after_valid[index] <= 1'b0;
      end else begin
        reserved[index] <= (reserved[index] | reserve_here) & ~(combined_valid && combined_here);
        pending[index] <= (pending[index] & ~complete_here[index]) | write_here[index];
        commanded[index] <= (commanded[index] & ~accept_here) | command_here[index];
        in_progress[index] <= (in_progress[index] | (offer_take && (offer_place == PLACE_BITS'(index)))) & ~complete_here[index];
        if (write_here[index]) begin
          after_valid[index] <= order_valid[write_bank];
        end else begin
          after_valid[index] <= after_valid[index] & ~order_done;
        end
      end
    end

    clock_gate place_gate (
      .clk         (clk),
      .enable      (load_here[index] || reset),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    logic [UPDATE_INDEX-1:0] after_index_q;
    logic [LINE_BITS-1:0]    line_q;
    logic [2:0]              way_q;
    logic [1:0]              state_q;
    logic [SLOT_BITS-1:0]    slot_q;
    logic [1:0]              kind_q;

    // The order entry is loaded with the fields, and only read while the
    // write's flag is set
    always_ff @(posedge place_clock) begin
      after_index_q <= order_index[write_bank];
      line_q <= load_line;
      way_q <= load_way;
      state_q <= load_state;
      slot_q <= load_slot;
      kind_q <= load_kind;
    end

    assign after_index[index] = after_index_q;
    assign place_line[index] = line_q;
    assign place_way[index] = way_q;
    assign place_state[index] = state_q;
    assign place_slot[index] = slot_q;
    assign place_kind[index] = kind_q;
  end

  // ============================================================================
  // Bank order of the places' writes
  // ============================================================================

  // Each write links to the write before it in its bank, and it may go to
  // the bank only once that write is taken. A write held for a refresh joins
  // its bank when the refresh ends, behind the writes that entered before the
  // end. Until then the held writes of an entry form a list of their own,
  // whose first write links to a code above the place numbers. The code
  // carries the entry and a generation bit, so that the first write of the
  // entry's next refresh gets another code even if the splice of the last
  // one is still waiting.
  localparam int CODES     = 2 * REFRESH_DEPTH;
  localparam int LINK_BITS = $clog2(PLACES + CODES);

  function automatic logic [LINK_BITS-1:0] code_of(logic generation, logic [1:0] entry);
    return LINK_BITS'(PLACES) + LINK_BITS'({generation, entry});
  endfunction

  logic [PLACES-1:0]        linked;
  logic [LINK_BITS-1:0]     link [PLACES];
  logic [LINK_BITS-1:0]     new_link;
  logic                     new_linked;

  logic [PLACE_BITS-1:0]    tail [BANKS];
  logic [BANKS-1:0]         tail_valid;
  logic [BANKS-1:0]         tail_live;
  logic [BANKS-1:0]         tail_write;
  logic [PLACE_BITS-1:0]    bank_last [BANKS];
  logic [BANKS-1:0]         bank_last_valid;

  logic [PLACE_BITS-1:0]    held_last [REFRESH_DEPTH];
  logic [REFRESH_DEPTH-1:0] held_valid;
  logic [REFRESH_DEPTH-1:0] generation;
  logic [REFRESH_DEPTH-1:0] release_now;

  logic [REFRESH_DEPTH-1:0] splice_wait;
  logic [PLACE_BITS-1:0]    splice_link [REFRESH_DEPTH];
  logic [REFRESH_DEPTH-1:0] splice_linked;
  logic [REFRESH_DEPTH-1:0] splice_pick;
  logic                     splice_valid;
  logic [LINK_BITS-1:0]     splice_code;
  logic [PLACE_BITS-1:0]    splice_place;
  logic                     splice_place_valid;

  // Last write of each bank after this cycle's take and release. At most one
  // entry of a bank ends in a cycle, since an end is the write of the entry's
  // last REFRESH update and a bank writes one update a cycle.
  logic [PLACE_BITS-1:0]    offer_tail;

  assign offer_tail = tail[offer_line[1:0]];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tail
    assign tail_live[bank] = tail_valid[bank]
                           && !(offer_take && (offer_line[1:0] == 2'(bank)) && (offer_tail == offer_place));
    assign tail_write[bank] = combined_write && !write_held && (write_bank == 2'(bank));

    always_comb begin
      bank_last[bank] = tail[bank];
      bank_last_valid[bank] = tail_live[bank];
      for (int entry = 0; entry < REFRESH_DEPTH; entry++) begin
        if (release_now[entry] && (refresh_set[entry][1:0] == 2'(bank))) begin
          bank_last[bank] = held_last[entry];
          bank_last_valid[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= bank_last_valid | tail_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      tail[bank] <= tail_write[bank] ? combined_place : bank_last[bank];
    end
  end

  // Link of a new write
  always_comb begin
    if (write_held) begin
      new_link = held_valid[write_held_entry] ? LINK_BITS'(held_last[write_held_entry])
                                              : code_of(generation[write_held_entry], write_held_entry);
      new_linked = 1'b1;
    end else begin
      new_link = LINK_BITS'(bank_last[write_bank]);
      new_linked = bank_last_valid[write_bank];
    end
  end

  // Held lists and their release
  for (genvar entry = 0; entry < REFRESH_DEPTH; entry++) begin : g_held
    logic joins;
    logic [1:0] bank;

    assign bank = refresh_set[entry][1:0];
    assign joins = combined_write && write_held && (write_held_entry == 2'(entry));
    assign release_now[entry] = refresh_end[entry] && held_valid[entry];

    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid[entry] <= 1'b0;
        generation[entry] <= 1'b0;
        splice_wait[entry] <= 1'b0;
      end else begin
        held_valid[entry] <= (held_valid[entry] && !release_now[entry]) || joins;
        generation[entry] <= generation[entry] ^ release_now[entry];
        splice_wait[entry] <= release_now[entry] || (splice_wait[entry] && !splice_pick[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (joins) begin
        held_last[entry] <= combined_place;
      end
      if (release_now[entry]) begin
        splice_link[entry] <= tail[bank];
        splice_linked[entry] <= tail_live[bank];
      end else begin
        splice_linked[entry] <= splice_linked[entry] && !(offer_take && (offer_place == splice_link[entry]));
      end
    end
  end

  // The first write of a released list is linked to the bank's last write at
  // the end, one entry a cycle from the next cycle on. An entry ends at most
  // once in 16 cycles, since each end follows eight REFRESH updates accepted
  // at most every other cycle, so a splice never waits past its entry's next
  // end and the generation bit is enough.
  always_comb begin
    splice_pick = '0;
    for (int entry = REFRESH_DEPTH - 1; entry >= 0; entry--) begin
      if (splice_wait[entry]) begin
        splice_pick = REFRESH_DEPTH'(1 << entry);
      end
    end
  end

  always_comb begin
    splice_code = '0;
    splice_place = '0;
    splice_place_valid = 1'b0;
    for (int entry = 0; entry < REFRESH_DEPTH; entry++) begin
      if (splice_pick[entry]) begin
        splice_code = splice_code | code_of(!generation[entry], 2'(entry));
        splice_place = splice_place | splice_link[entry];
        splice_place_valid = splice_linked[entry] && !(offer_take && (offer_place == splice_link[entry]));
      end
    end
  end

  assign splice_valid = |splice_wait;

  for (genvar index = 0; index < PLACES; index++) begin : g_link
    logic splice_here;
    logic link_taken;

    assign splice_here = splice_valid && linked[index] && (link[index] == splice_code);
    assign link_taken = offer_take && (link[index] == LINK_BITS'(offer_place));

    always_ff @(posedge clk) begin
      if (reset) begin
        linked[index] <= 1'b0;
      end else if (write_here[index]) begin
        linked[index] <= new_linked;
      end else if (splice_here) begin
        linked[index] <= splice_place_valid;
      end else begin
        linked[index] <= linked[index] && !link_taken;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here[index]) begin
        link[index] <= new_link;
      end else if (splice_here) begin
        link[index] <= LINK_BITS'(splice_place);
      end
    end
  end

  // ============================================================================
  // S1 collision check and update-queue order
  // ============================================================================

  // The first unlinked write of a bank that waits for no update came before
  // the oldest undispatched update of the bank, which must then wait. Held
  // and linked writes let updates pass, since a released write can sit
  // behind a write that waits for a later update. While a release waits for
  // its splice, the bank is treated as waiting.
  logic [PLACES-1:0] line_hit;
  logic [PLACES-1:0] first_in_bank;

  for (genvar index = 0; index < PLACES; index++) begin : g_compare
    assign line_hit[index] = pending[index] && (place_line[index] == s1_line);
    assign first_in_bank[index] = pending[index] && !in_progress[index] && !after_valid[index] && !linked[index];
  end

  assign buffer_hit = |line_hit;

  always_comb begin
    bank_waiting = {BANKS{|(splice_wait & ~splice_linked)}};
    for (int index = 0; index < PLACES; index++) begin
      bank_waiting[place_line[index][1:0]] = bank_waiting[place_line[index][1:0]] | first_in_bank[index];
    end
  end

  // ============================================================================
  // Offer to the banks in turn
  // ============================================================================

  // Only the first unlinked write of a bank may be picked, so each bank has
  // at most one candidate and the pick is a turn among the banks. The pick
  // is registered as an offer, so that the bank's take only has to look at
  // one place. The place on offer is left out of the next pick and, being
  // untaken, keeps the next write of its bank linked.
  logic [PLACES-1:0]     eligible;
  logic [BANKS-1:0]      bank_ready;
  logic [1:0]            last_bank;
  logic [1:0]            pick_bank;
  logic                  pick_valid;
  logic [PLACE_BITS-1:0] pick_place;
  logic [LINE_BITS-1:0]  pick_line;
  logic [2:0]            pick_way;
  logic [1:0]            pick_state;
  logic [1:0]            offer_state_q;

  for (genvar index = 0; index < PLACES; index++) begin : g_eligible
    assign eligible[index] = first_in_bank[index]
                           && bank_room[place_line[index][1:0]]
                           && !(offer_valid && (offer_place == PLACE_BITS'(index)));
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_ready
    logic [PLACES-1:0] in_bank;

    for (genvar index = 0; index < PLACES; index++) begin : g_in_bank
      assign in_bank[index] = (place_line[index][1:0] == 2'(bank));
    end

    assign bank_ready[bank] = |(eligible & in_bank);
  end

  // The next ready bank after the last one picked
  always_comb begin
    pick_bank = last_bank;
    for (int step = BANKS - 1; step > 0; step--) begin
      if (bank_ready[2'(last_bank + 2'(step))]) begin
        pick_bank = 2'(last_bank + 2'(step));
      end
    end
  end

  assign pick_valid = |bank_ready;

  for (genvar index = 0; index < PLACES; index++) begin : g_pick
    assign pick[index] = eligible[index] && (place_line[index][1:0] == pick_bank);
  end

  always_comb begin
    pick_place = '0;
    pick_line = '0;
    pick_way = '0;
    pick_state = '0;
    for (int index = 0; index < PLACES; index++) begin
      if (pick[index]) begin
        pick_place = pick_place | PLACE_BITS'(index);
        pick_line = pick_line | place_line[index];
        pick_way = pick_way | place_way[index];
        pick_state = pick_state | place_state[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      last_bank <= '0;
    end else begin
      offer_valid <= pick_valid;
      if (pick_valid) begin
        last_bank <= pick_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_place <= pick_place;
    offer_line <= pick_line;
    offer_way <= pick_way;
    offer_state_q <= pick_state;
  end

  assign offer_state = {1'b0, offer_state_q};

  // ============================================================================
  // Command order
  // ============================================================================

  // Place numbers wait in a ring behind the head register, which drives the
  // L2 port. The head is only empty when the ring is, so the ring needs one
  // entry less than there are places. A pointer's lap bit tells a full ring
  // from an empty one.
  localparam int RING_DEPTH = PLACES - 1;
  localparam int RING_BITS  = $clog2(RING_DEPTH);

  logic [PLACE_BITS-1:0] ring_place [RING_DEPTH];
  logic [RING_BITS-1:0]  ring_write_pointer;
  logic [RING_BITS-1:0]  ring_read_pointer;
  logic                  ring_write_lap;
  logic                  ring_read_lap;
  logic [PLACE_BITS-1:0] ring_head_place;
  command_t              ring_head_command;
  logic                  ring_empty;
  logic                  head_valid;
  command_t              head_word;
  logic                  head_open;
  logic                  head_from_ring;
  logic                  head_from_push;
  logic                  push_to_ring;

  function automatic logic [RING_BITS-1:0] ring_next(logic [RING_BITS-1:0] pointer);
    return (pointer == RING_BITS'(RING_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign command_push   = combined_command || refresh_start;
  assign push_place     = refresh_start ? place_next : combined_place;
  assign command_accept = head_valid && l2_intervene_ready;
  assign head_open      = !head_valid || l2_intervene_ready;
  assign ring_empty     = (ring_write_pointer == ring_read_pointer) && (ring_write_lap == ring_read_lap);
  assign head_from_ring = head_open && !ring_empty;
  assign head_from_push = head_open && ring_empty && command_push;
  assign push_to_ring   = command_push && !head_from_push;

  // Every push is written at the write pointer, so the clock enables do not
  // wait for the head. Only a kept push moves the pointer.
  for (genvar index = 0; index < RING_DEPTH; index++) begin : g_ring
    logic                  ring_clock;
    logic [PLACE_BITS-1:0] place_q;

    clock_gate ring_gate (
      .clk         (clk),
      .enable      (command_push && (ring_write_pointer == RING_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      place_q <= push_place;
    end

    assign ring_place[index] = place_q;
  end

  assign ring_head_place = ring_place[ring_read_pointer];

  always_comb begin
    ring_head_command = '0;
    for (int index = 0; index < PLACES; index++) begin
      if (ring_head_place == PLACE_BITS'(index)) begin
        ring_head_command = ring_head_command
                          | command_of(place_line[index], place_way[index], place_state[index],
                                       place_slot[index], place_kind[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_write_pointer <= '0;
      ring_read_pointer <= '0;
      ring_write_lap <= 1'b0;
      ring_read_lap <= 1'b0;
    end else begin
      if (push_to_ring) begin
        ring_write_pointer <= ring_next(ring_write_pointer);
        ring_write_lap <= ring_write_lap ^ (ring_write_pointer == RING_BITS'(RING_DEPTH - 1));
      end
      if (head_from_ring) begin
        ring_read_pointer <= ring_next(ring_read_pointer);
        ring_read_lap <= ring_read_lap ^ (ring_read_pointer == RING_BITS'(RING_DEPTH - 1));
      end
    end
  end

  // ============================================================================
  // Head of the queue and the L2 port
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= head_from_ring || head_from_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_word <= ring_head_command;
      head_place <= ring_head_place;
    end else if (head_from_push) begin
      head_word <= command_of(load_line, load_way, load_state, load_slot, load_kind);
      head_place <= push_place;
    end
  end

  assign l2_intervene_valid = head_valid && !reset;
  assign l2_intervene = {6'd0, head_word.slot, 2'd0, head_word.state, head_word.tag, head_word.way, head_word.set,
                         head_word.kind};
  assign cmd_pending = head_valid;

  assign supply_accept = command_accept && (head_word.kind == COMMAND_SUPPLY);
  assign supply_accept_slot = head_word.slot;

  // ============================================================================
  // Probe of unaccepted SUPPLY and STATE commands
  // ============================================================================

  logic [PLACES-1:0] probe_match;

  for (genvar index = 0; index < PLACES; index++) begin : g_probe
    assign probe_match[index] = commanded[index] && names_line(place_kind[index]) && (place_line[index] == probe_line);
  end

  assign probe_hit = |probe_match;

endmodule
