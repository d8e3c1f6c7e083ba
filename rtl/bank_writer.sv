// ==============================================================================
// bank_writer.sv - read-modify-write engines and initialization of the banks
// ==============================================================================

module bank_writer
  import snoop_agent_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  output logic                     init_done,

  // S1 snoop reads
  input  logic [BANKS-1:0]         s1_request,
  output logic [BANKS-1:0]         bank_reserved,

  // Bank port control
  output logic [BANKS-1:0]         snoop_read,
  output logic [BANKS-1:0]         engine_read,
  output logic [BANKS-1:0]         engine_write,
  output logic [BANK_SET_BITS-1:0] engine_set [BANKS],
  output logic                     init_write,
  output logic [BANK_SET_BITS-1:0] init_set,

  // Merge of the read set, in the cycle after the engine's read
  output logic [BANKS-1:0]         merge,
  output logic [1:0]               merge_kind [BANKS],
  output logic [2:0]               merge_way [BANKS],
  output logic [WAY_BITS-1:0]      merge_word [BANKS],

  // Error injection
  input  logic                     inject_armed,
  output logic                     inject_done,
  output logic [BANKS-1:0]         inject_apply,

  // Update queue
  input  logic                     update_valid,
  input  logic [UPDATE_INDEX-1:0]  update_index,
  input  logic [1:0]               update_bank,
  input  logic [BANK_SET_BITS-1:0] update_set,
  input  logic [2:0]               update_way,
  input  logic [WAY_BITS-1:0]      update_word,
  output logic                     update_take,

  // Write buffer offer
  output logic [BANKS-1:0]         offer_room,
  input  logic                     buffer_valid,
  input  logic [PLACE_BITS-1:0]    buffer_place,
  input  logic [LINE_BITS-1:0]     buffer_line,
  input  logic [2:0]               buffer_way,
  input  logic [2:0]               buffer_state,
  output logic                     buffer_take,

  // Scrub queue
  output logic [BANKS-1:0]         scrub_want,
  input  logic                     scrub_valid,
  input  logic [1:0]               scrub_index,
  input  logic [SET_BITS-1:0]      scrub_set,
  output logic                     scrub_take,

  // Writes in the macro
  output logic [BANKS-1:0]         update_complete,
  output logic [UPDATE_INDEX-1:0]  update_complete_index [BANKS],
  output logic [BANKS-1:0]         buffer_complete,
  output logic [PLACE_BITS-1:0]    buffer_complete_place [BANKS],
  output logic [BANKS-1:0]         scrub_complete,
  output logic [1:0]               scrub_complete_index [BANKS]
);

  localparam int INDEX_BITS = PLACE_BITS;

  localparam logic [1:0] PHASE_READ  = 2'd0;
  localparam logic [1:0] PHASE_MERGE = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  typedef struct packed {
    logic [1:0]               kind;
    logic [INDEX_BITS-1:0]    index;
    logic [BANK_SET_BITS-1:0] set;
    logic [2:0]               way;
    logic [WAY_BITS-1:0]      word;
  } descriptor_t;

  // ============================================================================
  // Initialization
  // ============================================================================

  logic [BANK_SET_BITS-1:0] init_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + BANK_SET_BITS'(1);
      if (init_count == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_write = !reset && !init_done;
  assign init_set = init_count;

  // ============================================================================
  // Descriptors from the sources
  // ============================================================================

  descriptor_t      update_descriptor;
  descriptor_t      buffer_descriptor;
  descriptor_t      scrub_descriptor;
  logic [BANKS-1:0] bank_room;
  logic [BANKS-1:0] update_here;
  logic [BANKS-1:0] buffer_here;
  logic [BANKS-1:0] scrub_here;

  assign update_descriptor.kind = WRITE_UPDATE;
  assign update_descriptor.index = INDEX_BITS'(update_index);
  assign update_descriptor.set = update_set;
  assign update_descriptor.way = update_way;
  assign update_descriptor.word = update_word;

  // A combined-response write carries the way word of the snoop's tag in
  // the new state. The bank writes it only if the way still holds that tag.
  assign buffer_descriptor.kind = WRITE_BUFFER;
  assign buffer_descriptor.index = buffer_place;
  assign buffer_descriptor.set = buffer_line[SET_BITS-1:2];
  assign buffer_descriptor.way = buffer_way;
  assign buffer_descriptor.word = secded_encode({1'b0, buffer_state, buffer_line[LINE_BITS-1:SET_BITS]});

  assign scrub_descriptor.kind = WRITE_SCRUB;
  assign scrub_descriptor.index = INDEX_BITS'(scrub_index);
  assign scrub_descriptor.set = scrub_set[SET_BITS-1:2];
  assign scrub_descriptor.way = '0;
  assign scrub_descriptor.word = '0;

  // Updates first, then the places' writes, then scrubs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_route
    assign update_here[bank] = update_valid && (update_bank == 2'(bank)) && bank_room[bank];
    assign buffer_here[bank] = buffer_valid && (buffer_line[1:0] == 2'(bank)) && bank_room[bank]
                             && !update_here[bank];
    assign scrub_want[bank] = bank_room[bank]
                            && !(update_valid && (update_bank == 2'(bank)))
                            && !(buffer_valid && (buffer_line[1:0] == 2'(bank)));
    assign scrub_here[bank] = scrub_valid && (scrub_set[1:0] == 2'(bank));
  end

  assign update_take = |update_here;
  assign buffer_take = |buffer_here;
  assign scrub_take = |scrub_here;

  // ============================================================================
  // Engines
  // ============================================================================

  logic [BANKS-1:0] write_now;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_engine
    descriptor_t current;
    descriptor_t following;
    logic        current_valid;
    logic        following_valid;
    logic        following_merge;
    logic [1:0]  phase;
    logic [3:0]  wait_count;
    logic        urgent;
    logic        reserved;
    logic        port_free;
    logic        current_read;
    logic        following_read;
    logic        merge_current;
    logic        want_port;
    logic        blocked;
    logic        load;
    descriptor_t load_descriptor;

    // The place store's offer arrives a cycle after it is picked, so it is
    // picked for a bank that has room or is about to write
    assign bank_room[bank] = !following_valid;
    assign offer_room[bank] = !following_valid || (current_valid && (phase == PHASE_WRITE));

    assign load = update_here[bank] || buffer_here[bank] || scrub_here[bank];
    assign load_descriptor = update_here[bank] ? update_descriptor
                           : buffer_here[bank] ? buffer_descriptor
                           : scrub_descriptor;

    // Snoops win the bank unless it is reserved for a write that has waited
    assign snoop_read[bank] = s1_request[bank] && !reserved;
    assign port_free = !snoop_read[bank] && init_done && !reset;
    assign current_read = current_valid && (phase == PHASE_READ) && port_free;
    assign write_now[bank] = current_valid && (phase == PHASE_WRITE) && port_free;
    assign want_port = current_valid && ((phase == PHASE_READ) || (phase == PHASE_WRITE));
    assign blocked = want_port && !port_free;

    // The following write of another set is read while the current one
    // merges. Its data is merged only if the current write takes the port
    // in the next cycle, since the buffer is free only then; else the read
    // is repeated later.
    assign following_read = following_valid && !following_merge && current_valid && (phase == PHASE_MERGE)
                          && (following.set != current.set) && port_free;
    assign merge_current = current_valid && (phase == PHASE_MERGE);

    assign engine_read[bank] = current_read || following_read;
    assign engine_write[bank] = write_now[bank];
    assign engine_set[bank] = following_read ? following.set : current.set;
    assign bank_reserved[bank] = reserved;

    assign merge[bank] = merge_current || (following_merge && write_now[bank]);
    assign merge_kind[bank] = following_merge ? following.kind : current.kind;
    assign merge_way[bank] = following_merge ? following.way : current.way;
    assign merge_word[bank] = following_merge ? following.word : current.word;

    assign update_complete[bank] = write_now[bank] && (current.kind == WRITE_UPDATE);
    assign update_complete_index[bank] = current.index[UPDATE_INDEX-1:0];
    assign buffer_complete[bank] = write_now[bank] && (current.kind == WRITE_BUFFER);
    assign buffer_complete_place[bank] = current.index;
    assign scrub_complete[bank] = write_now[bank] && (current.kind == WRITE_SCRUB);
    assign scrub_complete_index[bank] = current.index[1:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        current_valid <= 1'b0;
        following_valid <= 1'b0;
        following_merge <= 1'b0;
        phase <= PHASE_READ;
      end else if (write_now[bank]) begin
        current_valid <= following_valid || load;
        following_valid <= following_valid && load;
        following_merge <= 1'b0;
        phase <= (following_valid && following_merge) ? PHASE_WRITE : PHASE_READ;
      end else begin
        if (!current_valid) begin
          current_valid <= load;
        end else if (!following_valid) begin
          following_valid <= load;
        end
        following_merge <= following_read;
        if (current_read) begin
          phase <= PHASE_MERGE;
        end else if (merge_current) begin
          phase <= PHASE_WRITE;
        end
      end
    end

    // A load goes to the following descriptor only while the current one
    // is busy
    logic current_clock;
    logic following_clock;

    clock_gate current_gate (
      .clk         (clk),
      .enable      (write_now[bank] || (!current_valid && load) || reset),
      .test_enable (scan_en),
      .gated_clk   (current_clock)
    );

    clock_gate following_gate (
      .clk         (clk),
      .enable      ((load && current_valid && !write_now[bank]) || reset),
      .test_enable (scan_en),
      .gated_clk   (following_clock)
    );

    always_ff @(posedge current_clock) begin
      current <= (write_now[bank] && following_valid) ? following : load_descriptor;
    end

    always_ff @(posedge following_clock) begin
      following <= load_descriptor;
    end

    // A write refused for 16 cycles in a row reserves the next cycle. If
    // that was its read, its write cycle is reserved as well.
    always_ff @(posedge clk) begin
      if (reset) begin
        wait_count <= '0;
        urgent <= 1'b0;
        reserved <= 1'b0;
      end else begin
        if (current_read || write_now[bank]) begin
          wait_count <= '0;
        end else if (blocked && (wait_count != 4'(WAIT_LIMIT - 1))) begin
          wait_count <= wait_count + 4'd1;
        end
        if (current_read) begin
          urgent <= reserved;
        end else if (write_now[bank]) begin
          urgent <= 1'b0;
        end
        reserved <= (blocked && (wait_count == 4'(WAIT_LIMIT - 1))) || (merge_current && urgent);
      end
    end
  end

  // ============================================================================
  // Error injection
  // ============================================================================

  // The lowest bank that writes takes the armed flips, and the armed bit
  // clears at the next edge
  always_comb begin
    inject_apply = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (write_now[bank]) begin
        inject_apply = BANKS'(1 << bank);
      end
    end
    if (!inject_armed) begin
      inject_apply = '0;
    end
  end

  assign inject_done = |inject_apply;

endmodule
