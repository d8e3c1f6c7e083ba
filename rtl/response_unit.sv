// ==============================================================================
// response_unit.sv - partial responses and combined-response actions
// ==============================================================================

module response_unit
  import snoop_agent_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [3:0]               core_id,

  // S3 snoop
  input  logic                     s3_valid,
  input  logic                     s3_known,
  input  logic                     s3_own,
  input  logic [1:0]               s3_type,
  input  logic [RING_TAG_BITS-1:0] s3_ring_tag,
  input  logic [SET_BITS-1:0]      s3_set,
  input  logic [BANKS-1:0]         s3_bank,
  input  logic                     s3_read,
  input  logic                     s3_init_retry,
  input  logic                     s3_bank_retry,
  input  logic                     s3_collision,
  input  logic                     s3_full,
  input  logic                     s3_allocated,
  input  logic                     s3_in_refresh,

  // Directory result of each bank
  input  logic [2:0]               bank_state [BANKS],
  input  logic [2:0]               bank_way [BANKS],
  input  logic [BANKS-1:0]         bank_error,
  input  logic [BANKS-1:0]         bank_bad,

  // Resources, as at the start of the cycle
  input  logic                     slot_free,
  input  logic                     place_free,
  input  logic                     cmd_pending,
  input  logic                     own_update_held,
  input  logic                     refresh_can_start,

  // S3 entry update
  output logic                     entry_confirm,
  output logic                     entry_release,
  output logic [2:0]               entry_way,
  output logic [2:0]               entry_state,
  output logic                     entry_has_slot,
  output logic                     entry_has_command,
  output logic                     entry_has_place,

  // S3 reservations and error handling
  output logic                     slot_take,
  output logic                     place_reserve,
  output logic                     scrub_add,
  output logic                     refresh_start,
  output logic [SET_BITS-1:0]      refresh_set,

  // West edge
  output logic                     ring_presp_valid,
  output logic [31:0]              ring_presp,

  // Counter events
  output logic [6:0]               retry_event,
  output logic                     lookup_event,
  output logic                     ecc_correctable_event,
  output logic                     ecc_uncorrectable_event,
  output logic [SET_BITS-1:0]      ecc_set,

  // Combined response of one entry
  input  logic                     cr_valid,
  input  logic [1:0]               cr_outcome,
  input  logic [3:0]               cr_supplier,
  input  logic                     cr_own,
  input  logic [1:0]               cr_type,
  input  logic [RING_TAG_BITS-1:0] cr_ring_tag,
  input  logic [LINE_BITS-1:0]     cr_line,
  input  logic [2:0]               cr_way,
  input  logic [2:0]               cr_state,
  input  logic [SLOT_BITS-1:0]     cr_slot,
  input  logic [PLACE_BITS-1:0]    cr_place,
  input  logic                     cr_has_slot,
  input  logic                     cr_has_command,
  input  logic                     cr_has_place,

  // Combined-response actions
  output logic                     combined_valid,
  output logic [PLACE_BITS-1:0]    combined_place,
  output logic                     combined_write,
  output logic                     combined_command,
  output logic                     slot_release,
  output logic [SLOT_BITS-1:0]     slot_release_id,
  output logic                     supply_push,
  output logic [SLOT_BITS-1:0]     supply_slot,
  output logic [RING_TAG_BITS-1:0] supply_ring_tag,

  // Fields of the place, for a combined response or a REFRESH command
  output logic [LINE_BITS-1:0]     load_line,
  output logic [2:0]               load_way,
  output logic [1:0]               load_state,
  output logic [SLOT_BITS-1:0]     load_slot,
  output logic [1:0]               load_kind
);

  // ============================================================================
  // Directory result of the snoop's bank
  // ============================================================================

  logic [2:0] hit_state;
  logic [2:0] hit_way;
  logic       set_error;
  logic       set_bad;

  always_comb begin
    hit_state = '0;
    hit_way = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (s3_bank[bank]) begin
        hit_state = hit_state | bank_state[bank];
        hit_way = hit_way | bank_way[bank];
      end
    end
  end

  assign set_error = |(bank_error & s3_bank);
  assign set_bad = |(bank_bad & s3_bank);

  // ============================================================================
  // Needs of the combined response
  // ============================================================================

  logic is_read;
  logic is_rfo;
  logic is_upgrade;
  logic is_castout;
  logic valid_copy;
  logic supplier_state;
  logic need_slot;
  logic need_place;
  logic need_command;

  assign is_read = (s3_type == TYPE_READ);
  assign is_rfo = (s3_type == TYPE_RFO);
  assign is_upgrade = (s3_type == TYPE_UPGRADE);
  assign is_castout = (s3_type == TYPE_CASTOUT);
  assign valid_copy = (hit_state != 3'(STATE_I));
  assign supplier_state = (hit_state == 3'(STATE_SL)) || (hit_state == 3'(STATE_T)) || (hit_state == 3'(STATE_M));

  assign need_slot = (is_read || is_rfo) && supplier_state;
  assign need_place = (is_read && ((hit_state == 3'(STATE_SL)) || (hit_state == 3'(STATE_M))))
                   || ((is_rfo || is_upgrade) && valid_copy);
  assign need_command = (is_read && supplier_state) || ((is_rfo || is_upgrade) && valid_copy);

  // ============================================================================
  // Retry causes
  // ============================================================================

  logic [6:0] cause;
  logic [6:0] cause_first;
  logic       retry;
  logic       own_command;
  logic       cmd_push_combined;
  logic       drain_active;
  logic [7:0] drain_timer;
  logic       refresh_waiting;

  // A command pushed by the combined response in this cycle is not yet seen
  // in cmd_pending, so it is added here
  assign own_command = cmd_pending || cmd_push_combined;

  assign cause[CAUSE_INIT] = s3_init_retry || reset;
  assign cause[CAUSE_COLLIDE] = s3_collision;
  assign cause[CAUSE_FULL] = s3_full;
  assign cause[CAUSE_BANK] = s3_bank_retry;
  assign cause[CAUSE_ECC] = s3_read && (set_error || s3_in_refresh);
  assign cause[CAUSE_RESOURCE] = !s3_own && ((need_slot && !slot_free)
                                          || (need_command && (!place_free || drain_active || refresh_waiting)));
  assign cause[CAUSE_OWN] = s3_own && (own_command || ((is_upgrade || is_castout) && !valid_copy));

  assign cause_first = cause & ~(cause << 1) & ~(cause << 2) & ~(cause << 3)
                     & ~(cause << 4) & ~(cause << 5) & ~(cause << 6);
  assign retry = s3_known && (|cause);

  // ============================================================================
  // Own-core drain guard
  // ============================================================================

  // Other cores' hits could keep L2 commands queued for ever and starve this
  // core's own requests. An own-core retry for a pending command stops new
  // place reservations until an own-core snoop gets through, or for 256
  // cycles at most.
  logic       drain_start;
  logic       drain_end;

  assign drain_start = (s3_valid && s3_known && s3_own && own_command) || own_update_held;
  assign drain_end = (s3_valid && s3_known && s3_own && !retry) || (drain_timer == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_timer <= 8'd0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_timer <= 8'd255;
    end else if (drain_active) begin
      drain_active <= !drain_end;
      drain_timer <= drain_timer - 8'd1;
    end
  end

  // ============================================================================
  // Partial response
  // ============================================================================

  logic [2:0] response_code;

  always_comb begin
    if (!s3_known || s3_own) begin
      response_code = RESP_NULL;
    end else if (!valid_copy) begin
      response_code = RESP_NULL;
    end else if (!(is_read || is_rfo)) begin
      response_code = RESP_SHARED;
    end else begin
      case (hit_state)
        3'(STATE_M):  response_code = RESP_CLAIM_M;
        3'(STATE_T):  response_code = RESP_CLAIM_T;
        3'(STATE_SL): response_code = RESP_CLAIM_SL;
        default:      response_code = RESP_SHARED;
      endcase
    end
    if (retry) begin
      response_code = RESP_RETRY;
    end
  end

  logic [3:0]  presp_core_q;
  logic [2:0]  presp_code_q;
  logic [11:0] presp_tag_q;
  logic        presp_known_q;

  always_ff @(posedge clk) begin
    ring_presp_valid <= s3_valid;
    presp_core_q <= core_id;
    presp_code_q <= response_code;
    presp_tag_q <= s3_ring_tag;
    presp_known_q <= s3_known;
  end

  // The response register was loaded before a nest reset reached S3, so the
  // reset turns the answer leaving in its first cycle into RETRY here. A
  // reserved type stays NULL.
  assign ring_presp = {12'd0, presp_core_q, 1'b0, (reset && presp_known_q) ? RESP_RETRY : presp_code_q, presp_tag_q};

  // ============================================================================
  // Reservations and entry update
  // ============================================================================

  logic commit;

  assign commit = s3_valid && s3_known && !retry && !s3_own;

  // Every snoop that can write the directory can also send a command, so
  // one place covers both.
  assign slot_take = commit && need_slot;
  assign place_reserve = commit && need_command;

  assign entry_confirm = s3_valid && s3_allocated && !retry;
  assign entry_release = s3_valid && s3_allocated && retry;
  assign entry_way = hit_way;
  assign entry_state = hit_state;
  assign entry_has_slot = !s3_own && need_slot;
  assign entry_has_command = !s3_own && need_command;
  assign entry_has_place = !s3_own && need_place;

  // ============================================================================
  // Scrub and refresh
  // ============================================================================

  logic read_done;
  logic want_refresh;

  assign read_done = s3_valid && s3_read;
  assign scrub_add = read_done && set_error && !set_bad;
  assign want_refresh = read_done && set_bad;

  // The REFRESH command shares the place fields and the command push with the
  // combined response, which has priority. A start that loses waits with its
  // set, and new place reservations are held back until it has started.
  logic                refresh_lost;
  logic [SET_BITS-1:0] waiting_set;

  // The table could take the waiting set when its start was lost, and no other
  // refresh starts while it waits, so it is not asked again.
  assign refresh_set = refresh_waiting ? waiting_set : s3_set;
  assign refresh_start = (refresh_waiting || (want_refresh && refresh_can_start)) && place_free && !cmd_push_combined;
  assign refresh_lost = want_refresh && refresh_can_start && !refresh_waiting && !refresh_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_waiting <= 1'b0;
    end else if (refresh_lost) begin
      refresh_waiting <= 1'b1;
    end else if (refresh_start) begin
      refresh_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_lost) begin
      waiting_set <= s3_set;
    end
  end

  // ============================================================================
  // Counter events
  // ============================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_event <= '0;
      lookup_event <= 1'b0;
      ecc_correctable_event <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
    end else begin
      retry_event <= (s3_valid && retry) ? cause_first : '0;
      lookup_event <= s3_valid && !retry;
      ecc_correctable_event <= scrub_add;
      ecc_uncorrectable_event <= want_refresh;
    end
    ecc_set <= s3_set;
  end

  // ============================================================================
  // Combined-response actions
  // ============================================================================

  logic       good;
  logic       chosen;
  logic       write_needed;
  logic [1:0] new_state;
  logic       command_needed;
  logic [1:0] command_kind;
  logic       supply;

  assign good = (cr_outcome == OUTCOME_GOOD_MEMORY) || (cr_outcome == OUTCOME_GOOD_CACHE);
  assign chosen = (cr_outcome == OUTCOME_GOOD_CACHE) && (cr_supplier == core_id);

  always_comb begin
    write_needed = 1'b0;
    new_state = 2'(STATE_I);
    command_needed = 1'b0;
    command_kind = COMMAND_STATE;
    case (cr_type)
      TYPE_READ: begin
        if (chosen && (cr_state == 3'(STATE_SL))) begin
          write_needed = 1'b1;
          new_state = 2'(STATE_S);
          command_needed = 1'b1;
          command_kind = COMMAND_SUPPLY;
        end else if (chosen && ((cr_state == 3'(STATE_T)) || (cr_state == 3'(STATE_M)))) begin
          write_needed = (cr_state == 3'(STATE_M));
          new_state = 2'(STATE_T);
          command_needed = 1'b1;
          command_kind = COMMAND_SUPPLY;
        end
      end
      TYPE_RFO, TYPE_UPGRADE: begin
        if (cr_state != 3'(STATE_I)) begin
          write_needed = 1'b1;
          command_needed = 1'b1;
          if ((cr_type == TYPE_RFO) && chosen && (cr_state != 3'(STATE_S))) begin
            command_kind = COMMAND_SUPPLY;
          end
        end
      end
      TYPE_CASTOUT: begin
      end
    endcase
  end

  logic act;

  assign act = cr_valid && !cr_own && good;
  assign supply = (command_kind == COMMAND_SUPPLY);
  assign cmd_push_combined = act && command_needed && cr_has_command;

  // A place that the response leaves without a write or a command is freed.
  assign combined_valid = cr_valid && cr_has_command;
  assign combined_place = cr_place;
  assign combined_write = act && write_needed && cr_has_place;
  assign combined_command = cmd_push_combined;

  assign slot_release = cr_valid && cr_has_slot && !(cmd_push_combined && supply);
  assign slot_release_id = cr_slot;

  assign supply_push = cmd_push_combined && supply;
  assign supply_slot = cr_slot;
  assign supply_ring_tag = cr_ring_tag;

  // ============================================================================
  // Place fields
  // ============================================================================

  // The new state of the write is also the state that the command gives the
  // L2. It is I, S or T, so two bits carry it. A REFRESH command names only
  // its set.
  assign load_line = refresh_start ? {TAG_BITS'(0), refresh_set} : cr_line;
  assign load_way = refresh_start ? 3'd0 : cr_way;
  assign load_state = refresh_start ? 2'(STATE_I) : new_state;
  assign load_slot = (supply && !refresh_start) ? cr_slot : 5'd0;
  assign load_kind = refresh_start ? COMMAND_REFRESH : command_kind;

endmodule
