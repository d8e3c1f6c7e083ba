// ==============================================================================
// intervention_unit.sv - intervention buffer and data ring sender
// ==============================================================================

module intervention_unit
  import snoop_agent_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [3:0]               core_id,
  input  logic [7:0]               credit_init,

  output logic                     slot_free,
  output logic [SLOT_BITS-1:0]     slot_next,
  input  logic                     slot_take,
  input  logic                     slot_release,
  input  logic [SLOT_BITS-1:0]     slot_release_id,

  input  logic                     supply_push,
  input  logic [SLOT_BITS-1:0]     supply_slot,
  input  logic [RING_TAG_BITS-1:0] supply_ring_tag,
  input  logic                     supply_accept,
  input  logic [SLOT_BITS-1:0]     supply_accept_slot,

  input  logic                     l2_data_valid,
  input  logic [255:0]             l2_data,

  output logic                     ring_data_valid,
  output logic [287:0]             ring_data_beat,
  input  logic                     ring_data_credit,
  output logic                     line_sent
);

  localparam int SLOTS = 32;

  // ============================================================================
  // Buffer slots
  // ============================================================================

  logic [SLOTS-1:0] slot_free_mask;
  logic [SLOTS-1:0] slot_first_free;
  logic [SLOTS-1:0] slot_taken_mask;
  logic [SLOTS-1:0] slot_released_mask;
  logic [SLOTS-1:0] slot_sent_mask;
  logic             output_last;
  logic             output_valid;
  logic [4:0]       output_slot;

  // Lowest free slot, one-hot
  assign slot_first_free = slot_free_mask & (~slot_free_mask + SLOTS'(1));

  always_comb begin
    slot_next = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_first_free[index]) begin
        slot_next = slot_next | 5'(index);
      end
    end
  end

  assign slot_free = |slot_free_mask;

  assign slot_taken_mask = slot_take ? slot_first_free : '0;
  assign slot_released_mask = slot_release ? (SLOTS'(1) << slot_release_id) : '0;
  assign slot_sent_mask = (output_valid && output_last) ? (SLOTS'(1) << output_slot) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_mask <= '1;
    end else begin
      slot_free_mask <= (slot_free_mask & ~slot_taken_mask) | slot_released_mask | slot_sent_mask;
    end
  end

  // ============================================================================
  // Ring tags of supplied lines
  // ============================================================================

  logic [11:0]      slot_tag [SLOTS];
  logic [SLOTS-1:0] slot_tag_clock;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_tag
    clock_gate slot_tag_gate (
      .clk         (clk),
      .enable      (supply_push && (supply_slot == 5'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_tag_clock[slot])
    );

    logic [11:0] tag;

    always_ff @(posedge slot_tag_clock[slot]) begin
      tag <= supply_ring_tag;
    end

    assign slot_tag[slot] = tag;
  end

  // ============================================================================
  // Order of accepted SUPPLY commands
  // ============================================================================

  logic [4:0] order_slot [SLOTS];
  logic [5:0] order_write;
  logic [5:0] order_read;
  logic       order_push;
  logic [4:0] order_push_slot;
  logic       order_pop;
  logic       order_empty;
  logic [4:0] order_head_slot;

  // The accept is registered before it enters the order, which keeps the
  // L2's ready off the FIFO's write decode. The first beat of that SUPPLY
  // is written two cycles after the accept at the earliest, when the
  // entry is there.
  always_ff @(posedge clk) begin
    if (reset) begin
      order_push <= 1'b0;
    end else begin
      order_push <= supply_accept;
    end
  end

  always_ff @(posedge clk) begin
    order_push_slot <= supply_accept_slot;
  end

  assign order_empty = (order_write == order_read);
  assign order_head_slot = order_slot[order_read[4:0]];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_write[4:0]] <= order_push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 6'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 6'd1;
      end
    end
  end

  // ============================================================================
  // L2 data into the buffer
  // ============================================================================

  // Beats are registered at the east edge and written on the next cycle
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_clock;
  logic         beat_write;
  logic [1:0]   fill_beat;

  clock_gate beat_gate (
    .clk         (clk),
    .enable      (l2_data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= l2_data;
  end

  // A beat with no SUPPLY outstanding breaks the L2's promise and is dropped
  assign beat_write = beat_valid && !order_empty;
  assign order_pop = beat_write && (fill_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      fill_beat <= 2'd0;
    end else begin
      beat_valid <= l2_data_valid;
      if (beat_write) begin
        fill_beat <= fill_beat + 2'd1;
      end
    end
  end

  // ============================================================================
  // Lines ready to send, in order of their last beat
  // ============================================================================

  logic [4:0] ready_slot [SLOTS];
  logic [5:0] ready_write;
  logic [5:0] ready_read;
  logic       ready_empty;
  logic [4:0] send_slot;
  logic       send_pop;

  assign ready_empty = (ready_write == ready_read);
  assign send_slot = ready_slot[ready_read[4:0]];

  always_ff @(posedge clk) begin
    if (order_pop) begin
      ready_slot[ready_write[4:0]] <= order_head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_write <= '0;
      ready_read <= '0;
    end else begin
      if (order_pop) begin
        ready_write <= ready_write + 6'd1;
      end
      if (send_pop) begin
        ready_read <= ready_read + 6'd1;
      end
    end
  end

  // ============================================================================
  // Data ring sender
  // ============================================================================

  logic [7:0]   beats_uncredited;
  logic         send_issue;
  logic [1:0]   send_beat;
  logic         read_valid;
  logic [4:0]   read_slot;
  logic [1:0]   read_beat;
  logic [255:0] read_data;
  logic [11:0]  read_tag;
  logic         output_clock;
  logic [255:0] output_data;
  logic [3:0]   output_core;
  logic [1:0]   output_beat;
  logic [11:0]  output_tag;

  // A beat's credit is taken when its read is issued, two cycles before
  // it is on the port. Counting the beats not yet credited, rather than
  // the credits left, lets a write of CREDIT_INIT take effect at once.
  assign send_issue = !ready_empty && (beats_uncredited < credit_init);
  assign send_pop = send_issue && (send_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_uncredited <= 8'd0;
    end else begin
      beats_uncredited <= beats_uncredited + 8'(send_issue) - 8'(ring_data_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_beat <= 2'd0;
      read_valid <= 1'b0;
    end else begin
      if (send_issue) begin
        send_beat <= send_beat + 2'd1;
      end
      read_valid <= send_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (send_issue) begin
      read_slot <= send_slot;
      read_beat <= send_beat;
    end
  end

  // Four macros side by side, each holding 64 bits of every beat
  for (genvar part = 0; part < 4; part++) begin : g_buffer
    buffer_ram buffer (
      .clk           (clk),
      .write_enable  (beat_write),
      .write_address ({order_head_slot, fill_beat}),
      .write_data    (beat_data[64 * part +: 64]),
      .read_enable   (send_issue),
      .read_address  ({send_slot, send_beat}),
      .read_data     (read_data[64 * part +: 64])
    );
  end

  assign read_tag = slot_tag[read_slot];

  clock_gate output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // The header's fixed and repeated bits are not registered
  always_ff @(posedge output_clock) begin
    output_data <= read_data;
    output_core <= core_id;
    output_beat <= read_beat;
    output_tag <= read_tag;
    output_slot <= read_slot;
    output_last <= (read_beat == 2'd3);
  end

  assign ring_data_beat = {output_data, 10'd0, output_core, output_beat, output_tag[11:8], output_tag};

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= read_valid;
    end
  end

  assign ring_data_valid = output_valid && !reset;
  assign line_sent = output_valid && output_last && !reset;

endmodule
