// ==============================================================================
// register_ring_slave.sv - register ring stop on clk_reg
// ==============================================================================

module register_ring_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  core_id,

  input  logic        reg_in_valid,
  input  logic [15:0] reg_in,
  output logic        reg_out_valid,
  output logic [15:0] reg_out,

  output logic        access_request,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [15:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status,
  input  logic        nest_reset
);

  // ============================================================================
  // Frame header fields and status codes
  // ============================================================================

  localparam int RESPONSE_BIT = 15;
  localparam int WRITE_BIT    = 14;

  localparam logic [1:0] STATUS_NEST_BUSY = 2'd1;

  // ============================================================================
  // Crossings from clk_nest
  // ============================================================================

  logic acknowledge_seen;
  logic acknowledge_seen_before;
  logic acknowledge_quiet;
  logic nest_reset_held;
  logic nest_in_reset;

  sync_cell acknowledge_sync (
    .clk (clk),
    .d   (access_acknowledge),
    .q   (acknowledge_seen)
  );

  // A nest reset can be shorter than one clk_reg period. The reset
  // synchronizer holds it until two clk_reg edges after it ends, and the
  // plain synchronizer behind it then sees every nest reset.
  reset_sync nest_reset_stretch (
    .clk       (clk),
    .rst_n     (~nest_reset),
    .test_mode (1'b0),
    .reset     (nest_reset_held)
  );

  sync_cell nest_reset_sync (
    .clk (clk),
    .d   (nest_reset_held),
    .q   (nest_in_reset)
  );

  // Two low samples in a row are needed, so that a nest reset which cleared
  // the acknowledge is visible on nest_in_reset by then
  always_ff @(posedge clk) begin
    acknowledge_seen_before <= acknowledge_seen;
  end

  assign acknowledge_quiet = !acknowledge_seen && !acknowledge_seen_before;

  // ============================================================================
  // Ring pipeline and frame decode
  // ============================================================================

  // Stage one holds the word from reg_in, stage two drives reg_out
  logic        held_valid;
  logic [15:0] held_word;
  logic        held_header;
  logic        held_taken;
  logic        out_valid;
  logic [15:0] out_word;
  logic        incoming_is_data;
  logic        incoming_request;
  logic        incoming_taken;
  logic        incoming_forward;
  logic        held_forward;
  logic        held_cut;

  assign incoming_is_data = held_valid && held_header;
  assign incoming_request = reg_in_valid
                         && !incoming_is_data
                         && !reg_in[RESPONSE_BIT]
                         && (reg_in[11:8] == core_id);
  assign incoming_taken   = incoming_request || (reg_in_valid && incoming_is_data && held_taken);
  assign incoming_forward = reg_in_valid && !incoming_taken && !(incoming_is_data && held_cut);
  assign held_forward     = held_valid && !held_taken && !held_cut;

  // The framing follows reg_in in reset too, so that the data word of a frame
  // whose header came during the reset is known and dropped with it
  always_ff @(posedge clk) begin
    held_valid <= reg_in_valid;
    held_header <= reg_in_valid && !incoming_is_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_taken <= 1'b0;
      held_cut <= 1'b1;
    end else begin
      held_taken <= incoming_taken;
      held_cut <= incoming_is_data && held_cut;
    end
  end

  always_ff @(posedge clk) begin
    held_word <= reg_in;
  end

  // ============================================================================
  // Access sequence
  // ============================================================================

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    START,
    WAIT,
    RELEASE,
    RESPOND,
    RESPOND_DATA
  } access_state_t;

  access_state_t state;
  logic          capture_header;
  logic          capture_data;
  logic          capture_answer;
  logic          answer_busy;
  logic          request_clock;
  logic          data_clock;
  logic          answer_clock;
  logic [1:0]    response_status;
  logic [15:0]   response_rdata;
  logic          insert_header;
  logic          insert_data;

  assign capture_header = (state == IDLE) && held_valid && held_header && held_taken;
  assign capture_data   = (state == HEADER) && held_valid && !held_header && held_taken;
  assign capture_answer = (state == WAIT) && !nest_in_reset && acknowledge_seen;
  assign answer_busy    = nest_in_reset && ((state == START) || (state == WAIT) || (state == RELEASE));
  assign insert_header  = (state == RESPOND) && !held_forward && !incoming_forward;
  assign insert_data    = (state == RESPOND_DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture_header) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= capture_data ? START : IDLE;
        end
        START: begin
          if (nest_in_reset) begin
            state <= RESPOND;
          end else if (acknowledge_quiet) begin
            state <= WAIT;
            access_request <= 1'b1;
          end
        end
        WAIT: begin
          if (nest_in_reset) begin
            state <= RESPOND;
            access_request <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= RELEASE;
            access_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (nest_in_reset || acknowledge_quiet) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (insert_header) begin
            state <= RESPOND_DATA;
          end
        end
        // RESPOND_DATA
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request, stable while the request is raised and never reset
  clock_gate request_gate (
    .clk         (clk),
    .enable      (capture_header),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    access_address <= held_word[7:0];
    access_write <= held_word[WRITE_BIT];
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (capture_data),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    access_wdata <= held_word;
  end

  // Answer from the nest side, or status 1 when a nest reset met the access
  clock_gate answer_gate (
    .clk         (clk),
    .enable      (capture_answer || answer_busy),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (answer_busy) begin
      response_status <= STATUS_NEST_BUSY;
      response_rdata <= 16'd0;
    end else begin
      response_status <= access_status;
      response_rdata <= access_rdata;
    end
  end

  // ============================================================================
  // Ring output
  // ============================================================================

  logic [15:0] response_header;
  logic [15:0] response_data;

  assign response_header = {1'b1, access_write, response_status, core_id, access_address};
  assign response_data = access_write ? access_wdata : response_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= held_forward || insert_header || insert_data;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_data) begin
      out_word <= response_data;
    end else if (insert_header) begin
      out_word <= response_header;
    end else begin
      out_word <= held_word;
    end
  end

  assign reg_out_valid = out_valid && !reset;
  assign reg_out = out_word;

endmodule
