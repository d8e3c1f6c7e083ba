// ==============================================================================
// directory_bank.sv - one directory bank with compare, ECC and merge
// ==============================================================================

module directory_bank
  import snoop_agent_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Port control in S1
  input  logic                     snoop_read,
  input  logic [BANK_SET_BITS-1:0] snoop_set,
  input  logic [TAG_BITS-1:0]      snoop_tag,
  input  logic                     engine_read,
  input  logic                     engine_write,
  input  logic [BANK_SET_BITS-1:0] engine_set,
  input  logic                     init_write,
  input  logic [BANK_SET_BITS-1:0] init_set,

  // Merge in the cycle after an engine read
  input  logic                     merge,
  input  logic [1:0]               merge_kind,
  input  logic [2:0]               merge_way,
  input  logic [WAY_BITS-1:0]      merge_word,

  // Error injection on this write
  input  logic                     inject_apply,
  input  logic [2:0]               inject_way,
  input  logic [5:0]               inject_bit_a,
  input  logic [5:0]               inject_bit_b,
  input  logic                     inject_flip_b,

  // Snoop result for S3
  output logic [2:0]               s3_state,
  output logic [2:0]               s3_way,
  output logic                     s3_error,
  output logic                     s3_bad
);

  localparam int READ_BITS = MACROS_PER_BANK * MACRO_BITS;

  // ============================================================================
  // Macros
  // ============================================================================

  logic                     ram_enable;
  logic                     ram_write;
  logic [BANK_SET_BITS-1:0] ram_address;
  logic [READ_BITS-1:0]     ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [READ_BITS-1:0]     ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SET_WORD_BITS-1:0] set_buffer;
  logic [SET_WORD_BITS-1:0] inject_mask;

  // Address and enable come from registers through one level of select,
  // since the macro clocks are scheduled early
  assign ram_enable = init_write || snoop_read || engine_read || engine_write;
  assign ram_write = init_write || engine_write;
  assign ram_address = init_write ? init_set : (snoop_read ? snoop_set : engine_set);

  // Initialization writes the set buffer, which is cleared in reset and not
  // loaded again before initialization ends. Flips go only with engine
  // writes, which wait for that end too, so the write data needs no select.
  assign ram_write_data = {{(READ_BITS - SET_WORD_BITS){1'b0}}, set_buffer ^ inject_mask};

  for (genvar part = 0; part < MACROS_PER_BANK; part++) begin : g_macro
    directory_ram ram (
      .clk          (clk),
      .enable       (ram_enable),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (ram_write_data[MACRO_BITS * part +: MACRO_BITS]),
      .read_data    (ram_read_data[MACRO_BITS * part +: MACRO_BITS])
    );
  end

  // ============================================================================
  // Error injection mask
  // ============================================================================

  always_comb begin
    inject_mask = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int position = 0; position < WAY_BITS; position++) begin
        inject_mask[WAY_BITS * way + position] = inject_apply
                                               && (inject_way == 3'(way))
                                               && ((inject_bit_a == 6'(position))
                                                   || (inject_flip_b && (inject_bit_b == 6'(position))));
      end
    end
  end

  // ============================================================================
  // Decode of every way
  // ============================================================================

  logic [WAY_BITS-1:0] raw_way [WAYS];
  logic [WAY_BITS-1:0] corrected_way [WAYS];
  logic [WAYS-1:0]     way_error;
  logic [WAYS-1:0]     way_bad;

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    assign raw_way[way] = ram_read_data[WAY_BITS * way +: WAY_BITS];

    secded_decoder decoder (
      .way_word       (raw_way[way]),
      .corrected_word (corrected_way[way]),
      .error          (way_error[way]),
      .bad            (way_bad[way])
    );
  end

  // ============================================================================
  // S2 compare, select and rank
  // ============================================================================

  logic [TAG_BITS-1:0] compare_tag;
  logic                compare_clock;
  logic [WAYS-1:0]     tag_match;
  logic [WAYS-1:0]     match_m;
  logic [WAYS-1:0]     match_t;
  logic [WAYS-1:0]     match_sl;
  logic [WAYS-1:0]     match_s;
  logic [WAYS-1:0]     ranked;
  logic [2:0]          hit_state;
  logic [2:0]          hit_way;

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (snoop_read || reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_tag <= snoop_tag;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign tag_match[way] = (raw_way[way][TAG_BITS-1:0] == compare_tag);
    assign match_m[way] = tag_match[way] && (raw_way[way][37:34] == STATE_M);
    assign match_t[way] = tag_match[way] && (raw_way[way][37:34] == STATE_T);
    assign match_sl[way] = tag_match[way] && (raw_way[way][37:34] == STATE_SL);
    assign match_s[way] = tag_match[way] && (raw_way[way][37:34] == STATE_S);
  end

  // M outranks T, T outranks SL, SL outranks S
  always_comb begin
    if (|match_m) begin
      hit_state = 3'(STATE_M);
      ranked = match_m;
    end else if (|match_t) begin
      hit_state = 3'(STATE_T);
      ranked = match_t;
    end else if (|match_sl) begin
      hit_state = 3'(STATE_SL);
      ranked = match_sl;
    end else if (|match_s) begin
      hit_state = 3'(STATE_S);
      ranked = match_s;
    end else begin
      hit_state = 3'(STATE_I);
      ranked = '0;
    end
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ranked[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_state <= hit_state;
    s3_way <= hit_way;
    s3_error <= |way_error;
    s3_bad <= |way_bad;
  end

  // ============================================================================
  // Merge
  // ============================================================================

  // Ways with an uncorrectable error or an unused state go back as read.
  // A combined-response write changes its way only if the way still holds
  // the snoop's tag in a valid state. Its merge word is that tag encoded
  // afresh in the new state, so only the state and check bits are taken,
  // which keeps the late tag compare off the select of the tag bits.
  logic [SET_WORD_BITS-1:0] merged_set;
  logic                     buffer_clock;

  for (genvar way = 0; way < WAYS; way++) begin : g_merge
    logic [WAY_BITS-1:0] kept;
    logic                holds_line;
    logic                selected;

    assign kept = way_bad[way] ? raw_way[way] : corrected_way[way];
    assign holds_line = !way_bad[way]
                      && (corrected_way[way][TAG_BITS-1:0] == merge_word[TAG_BITS-1:0])
                      && (corrected_way[way][37:34] != STATE_I);
    assign selected = (merge_way == 3'(way));

    always_comb begin
      merged_set[WAY_BITS * way +: WAY_BITS] = kept;
      if (selected && (merge_kind == WRITE_UPDATE)) begin
        merged_set[WAY_BITS * way +: WAY_BITS] = merge_word;
      end else if (selected && (merge_kind == WRITE_BUFFER) && holds_line) begin
        merged_set[WAY_BITS * way + TAG_BITS +: WAY_BITS - TAG_BITS] = merge_word[WAY_BITS-1:TAG_BITS];
      end
    end
  end

  clock_gate buffer_gate (
    .clk         (clk),
    .enable      (merge || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    set_buffer <= reset ? '0 : merged_set;
  end

endmodule
