// ==============================================================================
// write_buffer.sv - places for combined-response directory writes
// ==============================================================================

module write_buffer
  import snoop_agent_pkg::*;
#(
  parameter int PLACES = 48
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // S3 reservation
  output logic                    place_free,
  output logic [PLACE_BITS-1:0]   place_next,
  input  logic                    reserve,

  // Combined response
  input  logic                    write,
  input  logic [PLACE_BITS-1:0]   write_place,
  input  logic [LINE_BITS-1:0]    write_line,
  input  logic [2:0]              write_way,
  input  logic [2:0]              write_state,
  input  logic                    release_place,
  input  logic [PLACE_BITS-1:0]   release_index,

  // S1 collision check
  input  logic [LINE_BITS-1:0]    s1_line,
  output logic                    buffer_hit,

  // Arrival order against updates of the same bank
  input  logic [BANKS-1:0]        order_valid,
  input  logic [UPDATE_INDEX-1:0] order_index [BANKS],
  input  logic                    dispatch_take,
  input  logic [UPDATE_INDEX-1:0] dispatch_index,
  input  logic [1:0]              dispatch_bank,
  output logic [BANKS-1:0]        bank_waiting,

  // Refresh hold
  input  logic [REFRESH_DEPTH-1:0] refresh_hold,
  input  logic [SET_BITS-1:0]      refresh_set [REFRESH_DEPTH],
  input  logic [REFRESH_DEPTH-1:0] refresh_end,
  input  logic                     refresh_start,
  input  logic [1:0]               refresh_start_entry,
  input  logic [SET_BITS-1:0]      refresh_start_set,

  // Offer to a bank with room
  input  logic [BANKS-1:0]        bank_room,
  output logic                    offer_valid,
  output logic [PLACE_BITS-1:0]   offer_place,
  output logic [LINE_BITS-1:0]    offer_line,
  output logic [2:0]              offer_way,
  output logic [2:0]              offer_state,
  input  logic                    offer_take,

  // Writes in the macro
  input  logic [BANKS-1:0]        complete,
  input  logic [PLACE_BITS-1:0]   complete_place [BANKS]
);

  // ============================================================================
  // Place state
  // ============================================================================

  logic [PLACES-1:0]       reserved;
  logic [PLACES-1:0]       pending;
  logic [PLACES-1:0]       in_progress;
  logic [PLACES-1:0]       after_valid;
  logic [UPDATE_INDEX-1:0] after_index [PLACES];
  logic [PLACES-1:0]       held;
  logic [1:0]              held_entry [PLACES];
  logic [LINE_BITS-1:0]    place_line [PLACES];
  logic [2:0]              place_way [PLACES];
  logic [2:0]              place_state [PLACES];

  logic [PLACES-1:0]       free;
  logic [PLACES-1:0]       free_prefix;
  logic [PLACES-1:0]       free_first;
  logic [PLACES-1:0]       write_here;
  logic [PLACES-1:0]       release_here;
  logic [PLACES-1:0]       reserve_here;
  logic [PLACES-1:0]       complete_here;
  logic [PLACES-1:0]       pick;

  // ============================================================================
  // Reservation
  // ============================================================================

  assign free = ~reserved & ~pending;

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

  logic                    write_held;
  logic [1:0]              write_held_entry;
  logic [1:0]              write_bank;

  assign write_bank = write_line[1:0];

  always_comb begin
    write_held = 1'b0;
    write_held_entry = '0;
    for (int entry = 0; entry < REFRESH_DEPTH; entry++) begin
      if (refresh_hold[entry] && !refresh_end[entry] && (refresh_set[entry] == write_line[SET_BITS-1:0])) begin
        write_held = 1'b1;
        write_held_entry = 2'(entry);
      end
    end
    if (refresh_start && (refresh_start_set == write_line[SET_BITS-1:0])) begin
      write_held = 1'b1;
      write_held_entry = refresh_start_entry;
    end
  end

  // ============================================================================
  // Place flags
  // ============================================================================

  for (genvar index = 0; index < PLACES; index++) begin : g_place
    logic [1:0] bank;
    logic       order_done;
    logic       hold_done;
    logic       place_clock;

    assign bank = place_line[index][1:0];
    assign write_here[index] = write && (write_place == PLACE_BITS'(index));
    assign release_here[index] = release_place && (release_index == PLACE_BITS'(index));
    assign reserve_here[index] = reserve && free_first[index];

    always_comb begin
      complete_here[index] = 1'b0;
      for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
        if (complete[bank_index] && (complete_place[bank_index] == PLACE_BITS'(index))) begin
          complete_here[index] = 1'b1;
        end
      end
    end

    assign order_done = dispatch_take && (dispatch_bank == bank) && (dispatch_index == after_index[index]);
    assign hold_done = refresh_end[held_entry[index]];

    always_ff @(posedge clk) begin
      if (reset) begin
        reserved[index] <= 1'b0;
        pending[index] <= 1'b0;
        in_progress[index] <= 1'b0;
        after_valid[index] <= 1'b0;
        held[index] <= 1'b0;
      end else begin
        reserved[index] <= (reserved[index] | reserve_here[index]) & ~write_here[index] & ~release_here[index];
        pending[index] <= (pending[index] & ~complete_here[index]) | write_here[index];
        in_progress[index] <= (in_progress[index] | (offer_take && (offer_place == PLACE_BITS'(index)))) & ~complete_here[index];
        if (write_here[index]) begin
          after_valid[index] <= order_valid[write_bank];
          held[index] <= write_held;
        end else begin
          after_valid[index] <= after_valid[index] & ~order_done;
          held[index] <= held[index] & ~hold_done;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_here[index]) begin
        after_index[index] <= order_index[write_bank];
        held_entry[index] <= write_held_entry;
      end
    end

    clock_gate place_gate (
      .clk         (clk),
      .enable      (write_here[index] || reset),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    logic [LINE_BITS-1:0] line_q;
    logic [2:0]           way_q;
    logic [2:0]           state_q;

    always_ff @(posedge place_clock) begin
      line_q <= write_line;
      way_q <= write_way;
      state_q <= write_state;
    end

    assign place_line[index] = line_q;
    assign place_way[index] = way_q;
    assign place_state[index] = state_q;
  end

  // ============================================================================
  // S1 collision check and update-queue order
  // ============================================================================

  // A place that has not yet gone to its bank and waits for no update came
  // before the oldest undispatched update of its bank, which must then wait.
  // Places held for a refresh let updates pass.
  logic [PLACES-1:0] line_hit;
  logic [PLACES-1:0] first_in_bank;

  for (genvar index = 0; index < PLACES; index++) begin : g_compare
    assign line_hit[index] = pending[index] && (place_line[index] == s1_line);
    assign first_in_bank[index] = pending[index] && !in_progress[index] && !after_valid[index] && !held[index];
  end

  assign buffer_hit = |line_hit;

  always_comb begin
    bank_waiting = '0;
    for (int index = 0; index < PLACES; index++) begin
      bank_waiting[place_line[index][1:0]] = bank_waiting[place_line[index][1:0]] | first_in_bank[index];
    end
  end

  // ============================================================================
  // Round-robin offer to the banks
  // ============================================================================

  // The pick is registered as an offer, so that the bank's take only has to
  // look at one place. The place on offer is left out of the next pick.
  logic [PLACES-1:0]     eligible;
  logic [PLACES-1:0]     eligible_upper;
  logic [PLACES-1:0]     upper_mask;
  logic [PLACES-1:0]     candidates;
  logic [PLACES-1:0]     candidate_prefix;
  logic [PLACE_BITS-1:0] last_pick;
  logic [PLACE_BITS-1:0] pick_place;
  logic [LINE_BITS-1:0]  pick_line;
  logic [2:0]            pick_way;
  logic [2:0]            pick_state;

  for (genvar index = 0; index < PLACES; index++) begin : g_eligible
    assign eligible[index] = pending[index] && !in_progress[index] && !after_valid[index] && !held[index]
                           && bank_room[place_line[index][1:0]]
                           && !(offer_valid && (offer_place == PLACE_BITS'(index)));
  end

  assign upper_mask = ~PLACES'(0) << ({1'b0, last_pick} + (PLACE_BITS + 1)'(1));

  assign eligible_upper = eligible & upper_mask;
  assign candidates = (|eligible_upper) ? eligible_upper : eligible;

  always_comb begin
    candidate_prefix = candidates;
    for (int shift = 1; shift < PLACES; shift = shift * 2) begin
      candidate_prefix = candidate_prefix | (candidate_prefix << shift);
    end
  end

  assign pick = candidates & ~(candidate_prefix << 1);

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
      last_pick <= '0;
    end else begin
      offer_valid <= |eligible;
      if (|eligible) begin
        last_pick <= pick_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_place <= pick_place;
    offer_line <= pick_line;
    offer_way <= pick_way;
    offer_state <= pick_state;
  end

endmodule
