// ==============================================================================
// snoop_agent.sv - ring snoop agent of one core
// ==============================================================================

module snoop_agent
  import snoop_agent_pkg::*;
#(
  parameter int INFLIGHT_DEPTH = 32
) (
  input  logic         clk_nest,
  input  logic         rst_nest_n,

  // West edge
  input  logic         ring_snoop_valid,
  input  logic [127:0] ring_snoop_flit,
  input  logic         ring_cresp_valid,
  input  logic [31:0]  ring_cresp,
  output logic         ring_presp_valid,
  output logic [31:0]  ring_presp,
  output logic         ring_data_valid,
  output logic [287:0] ring_data_beat,
  input  logic         ring_data_credit,

  // East edge
  input  logic         l2_update_valid,
  input  logic [63:0]  l2_update,
  output logic         l2_update_ready,
  output logic         l2_intervene_valid,
  output logic [63:0]  l2_intervene,
  input  logic         l2_intervene_ready,
  input  logic         l2_data_valid,
  input  logic [255:0] l2_data,

  // North edge
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_in_valid,
  input  logic [15:0]  reg_in,
  output logic         reg_out_valid,
  output logic [15:0]  reg_out,

  // South edge
  input  logic [3:0]   core_id,
  input  logic         clk_scan,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(INFLIGHT_DEPTH);
  localparam int PLACES     = INFLIGHT_DEPTH + 16;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic clk;
  logic reg_clk;
  logic reset;
  logic reg_reset;

  clock_mux nest_clock_mux (
    .clk0    (clk_nest),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk)
  );

  clock_mux reg_clock_mux (
    .clk0    (clk_reg),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (reg_clk)
  );

  reset_sync nest_reset_sync (
    .clk       (clk),
    .rst_n     (rst_nest_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  reset_sync reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // ============================================================================
  // Core number
  // ============================================================================

  // The strap is static, but its port budget would otherwise run on into the
  // clock-gate enables of the intervention unit and, across the crossing
  // bound, into the ring slave's decode. Each side therefore takes a
  // registered copy on its own clock.
  logic [3:0] nest_core_id;
  logic [3:0] reg_core_id;
  logic       cmd_pending;
  logic       own_update_match_held;

  always_ff @(posedge clk) begin
    nest_core_id <= core_id;
  end

  always_ff @(posedge reg_clk) begin
    reg_core_id <= core_id;
  end

  // ============================================================================
  // Registers
  // ============================================================================

  logic         access_request;
  logic [7:0]   access_address;
  logic         access_write;
  logic [15:0]  access_wdata;
  logic         access_acknowledge;
  logic [15:0]  access_rdata;
  logic [1:0]   access_status;
  logic         init_done;
  logic         refresh_active;
  logic         ecc_correctable_event;
  logic         ecc_uncorrectable_event;
  logic [9:0]   ecc_set;
  logic [6:0]   retry_event;
  logic         lookup_event;
  logic         line_sent;
  logic [5:0]   inflight_count;
  logic [7:0]   credit_init;
  logic         inject_armed;
  logic         inject_flip_b;
  logic [2:0]   inject_way;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_done;

  register_ring_slave ring_slave (
    .clk                (reg_clk),
    .reset              (reg_reset),
    .scan_en            (scan_en),
    .core_id            (reg_core_id),
    .reg_in_valid       (reg_in_valid),
    .reg_in             (reg_in),
    .reg_out_valid      (reg_out_valid),
    .reg_out            (reg_out),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .access_status      (access_status),
    .nest_reset         (reset)
  );

  control_registers #(
    .INFLIGHT_DEPTH (INFLIGHT_DEPTH)
  ) registers (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .core_id                 (nest_core_id),
    .access_request          (access_request),
    .access_address          (access_address),
    .access_write            (access_write),
    .access_wdata            (access_wdata),
    .access_acknowledge      (access_acknowledge),
    .access_rdata            (access_rdata),
    .access_status           (access_status),
    .reg_reset               (reg_reset),
    .init_done               (init_done),
    .refresh_active          (refresh_active),
    .ecc_correctable_event   (ecc_correctable_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .ecc_set                 (ecc_set),
    .retry_event             (retry_event),
    .lookup_event            (lookup_event),
    .intervention_event      (line_sent),
    .inflight_count          (inflight_count),
    .credit_init             (credit_init),
    .inject_armed            (inject_armed),
    .inject_flip_b           (inject_flip_b),
    .inject_way              (inject_way),
    .inject_bit_a            (inject_bit_a),
    .inject_bit_b            (inject_bit_b),
    .inject_done             (inject_done)
  );

  // ============================================================================
  // Snoop pipeline
  // ============================================================================

  logic                     port_known;
  logic [LINE_BITS-1:0]     port_line;
  logic                     s1_valid;
  logic                     s1_known;
  logic                     s1_own;
  logic [1:0]               s1_type;
  logic [RING_TAG_BITS-1:0] s1_ring_tag;
  logic [LINE_BITS-1:0]     s1_line;
  logic [LINE_BITS-1:0]     s1_line_table;
  logic [LINE_BITS-1:0]     s1_line_queue;
  logic [LINE_BITS-1:0]     s1_line_buffer;
  logic [BANKS-1:0]         s1_bank;
  logic                     s1_snoop;
  logic                     s1_init_retry;
  logic                     s1_bank_retry;
  logic                     s1_request;
  logic [BANKS-1:0]         s1_bank_request;
  logic                     s1_collision;
  logic                     s1_full;
  logic                     s1_allocated;
  logic [ENTRY_BITS-1:0]    s1_entry;
  logic [BANKS-1:0]         bank_reserved;
  logic [SET_BITS-1:0]      s2_set;
  logic                     s3_valid;
  logic                     s3_known;
  logic                     s3_own;
  logic [1:0]               s3_type;
  logic [RING_TAG_BITS-1:0] s3_ring_tag;
  logic [SET_BITS-1:0]      s3_set;
  logic [BANKS-1:0]         s3_bank;
  logic                     s3_read;
  logic                     s3_init_retry;
  logic                     s3_bank_retry;
  logic                     s3_collision;
  logic                     s3_full;
  logic                     s3_allocated;
  logic [ENTRY_BITS-1:0]    s3_entry;
  logic                     s3_in_refresh;

  snoop_input #(
    .ENTRY_BITS (ENTRY_BITS)
  ) input_stage (
    .clk              (clk),
    .reset            (reset),
    .core_id          (nest_core_id),
    .ring_snoop_valid (ring_snoop_valid),
    .ring_snoop_flit  (ring_snoop_flit),
    .port_known       (port_known),
    .port_line        (port_line),
    .s1_valid         (s1_valid),
    .s1_known         (s1_known),
    .s1_own           (s1_own),
    .s1_type          (s1_type),
    .s1_ring_tag      (s1_ring_tag),
    .s1_line          (s1_line),
    .s1_line_table    (s1_line_table),
    .s1_line_queue    (s1_line_queue),
    .s1_line_buffer   (s1_line_buffer),
    .s1_bank          (s1_bank),
    .s1_init_retry    (s1_init_retry),
    .s1_bank_retry    (s1_bank_retry),
    .s1_collision     (s1_collision),
    .s1_full          (s1_full),
    .s1_allocated     (s1_allocated),
    .s1_entry         (s1_entry),
    .s2_set           (s2_set),
    .s3_valid         (s3_valid),
    .s3_known         (s3_known),
    .s3_own           (s3_own),
    .s3_type          (s3_type),
    .s3_ring_tag      (s3_ring_tag),
    .s3_set           (s3_set),
    .s3_bank          (s3_bank),
    .s3_read          (s3_read),
    .s3_init_retry    (s3_init_retry),
    .s3_bank_retry    (s3_bank_retry),
    .s3_collision     (s3_collision),
    .s3_full          (s3_full),
    .s3_allocated     (s3_allocated),
    .s3_entry         (s3_entry)
  );

  assign s1_snoop = s1_valid && s1_known;
  assign s1_init_retry = reset || !init_done;
  assign s1_bank_retry = |(s1_bank & bank_reserved);
  assign s1_request = s1_snoop && !s1_init_retry && !s1_bank_retry;
  assign s1_bank_request = (s1_snoop && !s1_init_retry) ? s1_bank : '0;

  // ============================================================================
  // In-flight table
  // ============================================================================

  logic                     queue_hit;
  logic                     buffer_hit;
  logic                     entry_confirm;
  logic                     entry_release;
  logic [2:0]               entry_way;
  logic [2:0]               entry_state;
  logic                     entry_has_slot;
  logic                     entry_has_command;
  logic                     entry_has_place;
  logic                     slot_free;
  logic [SLOT_BITS-1:0]     slot_next;
  logic                     place_free;
  logic [PLACE_BITS-1:0]    place_next;
  logic                     cr_valid;
  logic [1:0]               cr_outcome;
  logic [3:0]               cr_supplier;
  logic                     cr_own;
  logic [1:0]               cr_type;
  logic [RING_TAG_BITS-1:0] cr_ring_tag;
  logic [LINE_BITS-1:0]     cr_line;
  logic [2:0]               cr_way;
  logic [2:0]               cr_state;
  logic [SLOT_BITS-1:0]     cr_slot;
  logic [PLACE_BITS-1:0]    cr_place;
  logic                     cr_has_slot;
  logic                     cr_has_command;
  logic                     cr_has_place;
  logic [LINE_BITS-1:0]     update_line;
  logic                     update_entry_hit;
  logic                     update_accept;

  inflight_table #(
    .INFLIGHT_DEPTH (INFLIGHT_DEPTH)
  ) table_unit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s1_request       (s1_request),
    .s1_line          (s1_line),
    .s1_compare_line  (s1_line_table),
    .s1_ring_tag      (s1_ring_tag),
    .s1_type          (s1_type),
    .s1_own           (s1_own),
    .queue_hit        (queue_hit),
    .buffer_hit       (buffer_hit),
    .s1_collision     (s1_collision),
    .s1_full          (s1_full),
    .s1_allocated     (s1_allocated),
    .s1_entry         (s1_entry),
    .s3_confirm       (entry_confirm),
    .s3_release       (entry_release),
    .s3_entry         (s3_entry),
    .s3_way           (entry_way),
    .s3_state         (entry_state),
    .s3_slot          (slot_next),
    .s3_place         (place_next),
    .s3_has_slot      (entry_has_slot),
    .s3_has_command   (entry_has_command),
    .s3_has_place     (entry_has_place),
    .ring_cresp_valid (ring_cresp_valid),
    .ring_cresp       (ring_cresp),
    .cr_valid         (cr_valid),
    .cr_outcome       (cr_outcome),
    .cr_supplier      (cr_supplier),
    .cr_own           (cr_own),
    .cr_type          (cr_type),
    .cr_ring_tag      (cr_ring_tag),
    .cr_line          (cr_line),
    .cr_way           (cr_way),
    .cr_state         (cr_state),
    .cr_slot          (cr_slot),
    .cr_place         (cr_place),
    .cr_has_slot      (cr_has_slot),
    .cr_has_command   (cr_has_command),
    .cr_has_place     (cr_has_place),
    .update_line      (update_line),
    .update_refresh   (l2_update[1:0] == UPDATE_REFRESH),
    .own_update_hold  (cmd_pending),
    .own_update_held  (own_update_match_held),
    .update_entry_hit (update_entry_hit),
    .update_accept    (update_accept),
    .inflight_count   (inflight_count)
  );

  // ============================================================================
  // Update queue
  // ============================================================================

  logic                    probe_hit;
  logic [1:0]              accept_kind;
  logic [SET_BITS-1:0]     accept_set;
  logic [2:0]              accept_way;
  logic [UPDATE_INDEX-1:0] accept_index;
  logic [BANKS-1:0]        order_valid;
  logic [UPDATE_INDEX-1:0] order_index [BANKS];
  logic                    dispatch_valid;
  logic [UPDATE_INDEX-1:0] dispatch_index;
  logic [1:0]              dispatch_bank;
  logic [BANK_SET_BITS-1:0] dispatch_set;
  logic [2:0]              dispatch_way;
  logic [WAY_BITS-1:0]     dispatch_word;
  logic [BANKS-1:0]        bank_waiting;
  logic                    dispatch_take;
  logic [BANKS-1:0]        update_complete;
  logic [UPDATE_INDEX-1:0] update_complete_index [BANKS];

  update_queue queue_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .l2_update_valid (l2_update_valid),
    .l2_update       (l2_update),
    .l2_update_ready (l2_update_ready),
    .update_line     (update_line),
    .entry_hit       (update_entry_hit),
    .probe_hit       (probe_hit),
    .s1_snoop        (s1_snoop),
    .s1_line         (s1_line),
    .s1_compare_line (s1_line_queue),
    .port_snoop      (ring_snoop_valid && port_known),
    .port_line       (port_line),
    .queue_hit       (queue_hit),
    .accept          (update_accept),
    .accept_kind     (accept_kind),
    .accept_set      (accept_set),
    .accept_way      (accept_way),
    .accept_index    (accept_index),
    .order_valid     (order_valid),
    .order_index     (order_index),
    .dispatch_valid  (dispatch_valid),
    .dispatch_index  (dispatch_index),
    .dispatch_bank   (dispatch_bank),
    .dispatch_set    (dispatch_set),
    .dispatch_way    (dispatch_way),
    .dispatch_word   (dispatch_word),
    .bank_waiting    (bank_waiting),
    .dispatch_take   (dispatch_take),
    .complete        (update_complete),
    .complete_index  (update_complete_index)
  );

  // ============================================================================
  // Places, scrub queue and refresh table
  // ============================================================================

  logic                     place_reserve;
  logic                     combined_valid;
  logic [PLACE_BITS-1:0]    combined_place;
  logic                     combined_write;
  logic                     combined_command;
  logic [LINE_BITS-1:0]     load_line;
  logic [2:0]               load_way;
  logic [1:0]               load_state;
  logic [SLOT_BITS-1:0]     load_slot;
  logic [1:0]               load_kind;
  logic                     supply_accept;
  logic [SLOT_BITS-1:0]     supply_accept_slot;
  logic [REFRESH_DEPTH-1:0] refresh_hold;
  logic [SET_BITS-1:0]      refresh_hold_set [REFRESH_DEPTH];
  logic [REFRESH_DEPTH-1:0] refresh_hold_end;
  logic                     refresh_start;
  logic                     refresh_can_start;
  logic [SET_BITS-1:0]      refresh_set;
  logic [BANKS-1:0]         bank_room;
  logic                     offer_valid;
  logic [PLACE_BITS-1:0]    offer_place;
  logic [LINE_BITS-1:0]     offer_line;
  logic [2:0]               offer_way;
  logic [2:0]               offer_state;
  logic                     offer_take;
  logic [BANKS-1:0]         buffer_complete;
  logic [PLACE_BITS-1:0]    buffer_complete_place [BANKS];
  logic                     scrub_add;
  logic [BANKS-1:0]         scrub_want;
  logic                     scrub_valid;
  logic [1:0]               scrub_index;
  logic [SET_BITS-1:0]      scrub_set;
  logic                     scrub_take;
  logic [BANKS-1:0]         scrub_complete;
  logic [1:0]               scrub_complete_index [BANKS];

  place_store #(
    .PLACES (PLACES)
  ) place_unit (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .place_free         (place_free),
    .place_next         (place_next),
    .reserve            (place_reserve),
    .refresh_start      (refresh_start),
    .combined_valid     (combined_valid),
    .combined_place     (combined_place),
    .combined_write     (combined_write),
    .combined_command   (combined_command),
    .load_line          (load_line),
    .load_way           (load_way),
    .load_state         (load_state),
    .load_slot          (load_slot),
    .load_kind          (load_kind),
    .s1_line            (s1_line_buffer),
    .buffer_hit         (buffer_hit),
    .order_valid        (order_valid),
    .order_index        (order_index),
    .dispatch_take      (dispatch_take),
    .dispatch_index     (dispatch_index),
    .dispatch_bank      (dispatch_bank),
    .bank_waiting       (bank_waiting),
    .refresh_hold       (refresh_hold),
    .refresh_set        (refresh_hold_set),
    .refresh_end        (refresh_hold_end),
    .bank_room          (bank_room),
    .offer_valid        (offer_valid),
    .offer_place        (offer_place),
    .offer_line         (offer_line),
    .offer_way          (offer_way),
    .offer_state        (offer_state),
    .offer_take         (offer_take),
    .complete           (buffer_complete),
    .complete_place     (buffer_complete_place),
    .cmd_pending        (cmd_pending),
    .probe_line         (update_line),
    .probe_hit          (probe_hit),
    .supply_accept      (supply_accept),
    .supply_accept_slot (supply_accept_slot),
    .l2_intervene_valid (l2_intervene_valid),
    .l2_intervene       (l2_intervene),
    .l2_intervene_ready (l2_intervene_ready)
  );

  scrub_queue scrub_unit (
    .clk            (clk),
    .reset          (reset),
    .add            (scrub_add),
    .add_set        (s3_set),
    .bank_want      (scrub_want),
    .pick_valid     (scrub_valid),
    .pick_index     (scrub_index),
    .pick_set       (scrub_set),
    .pick_take      (scrub_take),
    .complete       (scrub_complete),
    .complete_index (scrub_complete_index)
  );

  refresh_table refresh_unit (
    .clk                   (clk),
    .reset                 (reset),
    .s2_set                (s2_set),
    .s3_in_refresh         (s3_in_refresh),
    .s3_set                (s3_set),
    .can_start             (refresh_can_start),
    .start                 (refresh_start),
    .start_set             (refresh_set),
    .accept                (update_accept),
    .accept_kind           (accept_kind),
    .accept_set            (accept_set),
    .accept_way            (accept_way),
    .accept_index          (accept_index),
    .update_complete       (update_complete),
    .update_complete_index (update_complete_index),
    .hold                  (refresh_hold),
    .hold_set              (refresh_hold_set),
    .hold_end              (refresh_hold_end),
    .refresh_active        (refresh_active)
  );

  // ============================================================================
  // Bank writes and directory banks
  // ============================================================================

  logic [BANKS-1:0]         snoop_read;
  logic [BANKS-1:0]         engine_read;
  logic [BANKS-1:0]         engine_write;
  logic [BANK_SET_BITS-1:0] engine_set [BANKS];
  logic                     init_write;
  logic [BANK_SET_BITS-1:0] init_set;
  logic [BANKS-1:0]         merge;
  logic [1:0]               merge_kind [BANKS];
  logic [2:0]               merge_way [BANKS];
  logic [WAY_BITS-1:0]      merge_word [BANKS];
  logic [BANKS-1:0]         inject_apply;
  logic [2:0]               bank_state [BANKS];
  logic [2:0]               bank_way [BANKS];
  logic [BANKS-1:0]         bank_error;
  logic [BANKS-1:0]         bank_bad;

  bank_writer writer_unit (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .s1_request            (s1_bank_request),
    .bank_reserved         (bank_reserved),
    .snoop_read            (snoop_read),
    .engine_read           (engine_read),
    .engine_write          (engine_write),
    .engine_set            (engine_set),
    .init_write            (init_write),
    .init_set              (init_set),
    .merge                 (merge),
    .merge_kind            (merge_kind),
    .merge_way             (merge_way),
    .merge_word            (merge_word),
    .inject_armed          (inject_armed),
    .inject_done           (inject_done),
    .inject_apply          (inject_apply),
    .update_valid          (dispatch_valid),
    .update_index          (dispatch_index),
    .update_bank           (dispatch_bank),
    .update_set            (dispatch_set),
    .update_way            (dispatch_way),
    .update_word           (dispatch_word),
    .update_take           (dispatch_take),
    .offer_room            (bank_room),
    .buffer_valid          (offer_valid),
    .buffer_place          (offer_place),
    .buffer_line           (offer_line),
    .buffer_way            (offer_way),
    .buffer_state          (offer_state),
    .buffer_take           (offer_take),
    .scrub_want            (scrub_want),
    .scrub_valid           (scrub_valid),
    .scrub_index           (scrub_index),
    .scrub_set             (scrub_set),
    .scrub_take            (scrub_take),
    .update_complete       (update_complete),
    .update_complete_index (update_complete_index),
    .buffer_complete       (buffer_complete),
    .buffer_complete_place (buffer_complete_place),
    .scrub_complete        (scrub_complete),
    .scrub_complete_index  (scrub_complete_index)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    directory_bank bank_unit (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .snoop_read    (snoop_read[bank]),
      .snoop_set     (s1_line[SET_BITS-1:2]),
      .snoop_tag     (s1_line[LINE_BITS-1:SET_BITS]),
      .engine_read   (engine_read[bank]),
      .engine_write  (engine_write[bank]),
      .engine_set    (engine_set[bank]),
      .init_write    (init_write),
      .init_set      (init_set),
      .merge         (merge[bank]),
      .merge_kind    (merge_kind[bank]),
      .merge_way     (merge_way[bank]),
      .merge_word    (merge_word[bank]),
      .inject_apply  (inject_apply[bank]),
      .inject_way    (inject_way),
      .inject_bit_a  (inject_bit_a),
      .inject_bit_b  (inject_bit_b),
      .inject_flip_b (inject_flip_b),
      .s3_state      (bank_state[bank]),
      .s3_way        (bank_way[bank]),
      .s3_error      (bank_error[bank]),
      .s3_bad        (bank_bad[bank])
    );
  end

  // ============================================================================
  // Responses and combined-response actions
  // ============================================================================

  logic                     slot_take;
  logic                     slot_release;
  logic [SLOT_BITS-1:0]     slot_release_id;
  logic                     supply_push;
  logic [SLOT_BITS-1:0]     supply_slot;
  logic [RING_TAG_BITS-1:0] supply_ring_tag;

  response_unit response (
    .clk                     (clk),
    .reset                   (reset),
    .core_id                 (nest_core_id),
    .s3_valid                (s3_valid),
    .s3_known                (s3_known),
    .s3_own                  (s3_own),
    .s3_type                 (s3_type),
    .s3_ring_tag             (s3_ring_tag),
    .s3_set                  (s3_set),
    .s3_bank                 (s3_bank),
    .s3_read                 (s3_read),
    .s3_init_retry           (s3_init_retry),
    .s3_bank_retry           (s3_bank_retry),
    .s3_collision            (s3_collision),
    .s3_full                 (s3_full),
    .s3_allocated            (s3_allocated),
    .s3_in_refresh           (s3_in_refresh),
    .bank_state              (bank_state),
    .bank_way                (bank_way),
    .bank_error              (bank_error),
    .bank_bad                (bank_bad),
    .slot_free               (slot_free),
    .place_free              (place_free),
    .cmd_pending             (cmd_pending),
    .own_update_held         (l2_update_valid && own_update_match_held),
    .refresh_can_start       (refresh_can_start),
    .entry_confirm           (entry_confirm),
    .entry_release           (entry_release),
    .entry_way               (entry_way),
    .entry_state             (entry_state),
    .entry_has_slot          (entry_has_slot),
    .entry_has_command       (entry_has_command),
    .entry_has_place         (entry_has_place),
    .slot_take               (slot_take),
    .place_reserve           (place_reserve),
    .scrub_add               (scrub_add),
    .refresh_start           (refresh_start),
    .refresh_set             (refresh_set),
    .ring_presp_valid        (ring_presp_valid),
    .ring_presp              (ring_presp),
    .retry_event             (retry_event),
    .lookup_event            (lookup_event),
    .ecc_correctable_event   (ecc_correctable_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .ecc_set                 (ecc_set),
    .cr_valid                (cr_valid),
    .cr_outcome              (cr_outcome),
    .cr_supplier             (cr_supplier),
    .cr_own                  (cr_own),
    .cr_type                 (cr_type),
    .cr_ring_tag             (cr_ring_tag),
    .cr_line                 (cr_line),
    .cr_way                  (cr_way),
    .cr_state                (cr_state),
    .cr_slot                 (cr_slot),
    .cr_place                (cr_place),
    .cr_has_slot             (cr_has_slot),
    .cr_has_command          (cr_has_command),
    .cr_has_place            (cr_has_place),
    .combined_valid          (combined_valid),
    .combined_place          (combined_place),
    .combined_write          (combined_write),
    .combined_command        (combined_command),
    .slot_release            (slot_release),
    .slot_release_id         (slot_release_id),
    .supply_push             (supply_push),
    .supply_slot             (supply_slot),
    .supply_ring_tag         (supply_ring_tag),
    .load_line               (load_line),
    .load_way                (load_way),
    .load_state              (load_state),
    .load_slot               (load_slot),
    .load_kind               (load_kind)
  );

  // ============================================================================
  // Intervention unit
  // ============================================================================

  intervention_unit intervention (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .core_id            (nest_core_id),
    .credit_init        (credit_init),
    .slot_free          (slot_free),
    .slot_next          (slot_next),
    .slot_take          (slot_take),
    .slot_release       (slot_release),
    .slot_release_id    (slot_release_id),
    .supply_push        (supply_push),
    .supply_slot        (supply_slot),
    .supply_ring_tag    (supply_ring_tag),
    .supply_accept      (supply_accept),
    .supply_accept_slot (supply_accept_slot),
    .l2_data_valid      (l2_data_valid),
    .l2_data            (l2_data),
    .ring_data_valid    (ring_data_valid),
    .ring_data_beat     (ring_data_beat),
    .ring_data_credit   (ring_data_credit),
    .line_sent          (line_sent)
  );

endmodule
