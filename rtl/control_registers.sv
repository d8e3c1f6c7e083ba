// ==============================================================================
// control_registers.sv - nest-side registers and counters
// ==============================================================================

module control_registers #(
  parameter int INFLIGHT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  core_id,

  input  logic        access_request,
  input  logic [7:0]  access_address,
  input  logic        access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_acknowledge,
  output logic [15:0] access_rdata,
  output logic [1:0]  access_status,
  input  logic        reg_reset,

  input  logic        init_done,
  input  logic        refresh_active,
  input  logic        ecc_correctable_event,
  input  logic        ecc_uncorrectable_event,
  input  logic [9:0]  ecc_set,
  input  logic [6:0]  retry_event,
  input  logic        lookup_event,
  input  logic        intervention_event,
  input  logic [5:0]  inflight_count,

  output logic [7:0]  credit_init,
  output logic        inject_armed,
  output logic        inject_flip_b,
  output logic [2:0]  inject_way,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  input  logic        inject_done
);

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h02;
  localparam logic [7:0] ADDRESS_CREDIT_INIT    = 8'h03;
  localparam logic [7:0] ADDRESS_INJECT_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_INJECT_BITS    = 8'h05;
  localparam logic [7:0] ADDRESS_ECC_LAST_SET   = 8'h08;
  localparam logic [7:0] ADDRESS_INFLIGHT_PEAK  = 8'h12;

  // Counters in address order, ECC_CORRECTABLE at 0x06 to INTERVENTIONS at
  // 0x11, skipping ECC_LAST_SET at 0x08
  localparam int COUNTERS = 11;

  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{
    8'h06, 8'h07, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h11
  };

  localparam logic [7:0]  CREDIT_INIT_RESET = 8'd16;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_NEST_BUSY = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED  = 2'd2;

  // ============================================================================
  // Handshake with the ring side
  // ============================================================================

  logic request_seen;
  logic ring_in_reset;
  logic perform;
  logic perform_write;
  logic answer_clock;

  sync_cell request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  sync_cell ring_reset_sync (
    .clk (clk),
    .d   (reg_reset),
    .q   (ring_in_reset)
  );

  // A request is served once. The acknowledge falls with the request, also
  // while the ring side is in reset, so the ring side is never left waiting.
  // A nest reset neither clears a raised acknowledge nor serves a request, so
  // the held answer cannot change while the ring side may be capturing it.
  assign perform = request_seen && !access_acknowledge && !ring_in_reset && !reset;
  assign perform_write = perform && access_write && init_done;

  always_ff @(posedge clk) begin
    if (perform) begin
      access_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      access_acknowledge <= 1'b0;
    end
  end

  // ============================================================================
  // Writable registers
  // ============================================================================

  logic counter_clear;

  assign counter_clear = perform_write && (access_address == ADDRESS_CONTROL) && access_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_init <= CREDIT_INIT_RESET;
    end else if (perform_write && (access_address == ADDRESS_CREDIT_INIT)) begin
      credit_init <= access_wdata[7:0];
    end
  end

  // A write in the cycle of inject_done arms the next directory write
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_flip_b <= 1'b0;
      inject_way <= 3'd0;
    end else if (perform_write && (access_address == ADDRESS_INJECT_CONTROL)) begin
      inject_armed <= access_wdata[0];
      inject_flip_b <= access_wdata[1];
      inject_way <= access_wdata[4:2];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_bit_a <= 6'd0;
      inject_bit_b <= 6'd0;
    end else if (perform_write && (access_address == ADDRESS_INJECT_BITS)) begin
      inject_bit_a <= access_wdata[5:0];
      inject_bit_b <= access_wdata[13:8];
    end
  end

  // ============================================================================
  // Counters
  // ============================================================================

  logic [15:0]         counter_value [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clock;

  assign counter_event = {intervention_event, lookup_event, retry_event, ecc_uncorrectable_event, ecc_correctable_event};

  // Clock enables are forced on in reset. A clear in the cycle of an event
  // wins, so that event is not counted.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    clock_gate counter_gate (
      .clk         (clk),
      .enable      (reset || counter_clear || counter_event[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clock[index])
    );

    logic [15:0] count;

    always_ff @(posedge counter_clock[index]) begin
      if (reset || counter_clear) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter_value[index] = count;
  end

  // ============================================================================
  // Error log and high-water mark
  // ============================================================================

  logic       ecc_last_valid;
  logic [9:0] ecc_last_set;
  logic [5:0] inflight_peak;

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_last_valid <= 1'b0;
      ecc_last_set <= 10'd0;
    end else if (ecc_correctable_event || ecc_uncorrectable_event) begin
      ecc_last_valid <= 1'b1;
      ecc_last_set <= ecc_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      inflight_peak <= 6'd0;
    end else if (inflight_count > inflight_peak) begin
      inflight_peak <= inflight_count;
    end
  end

  // ============================================================================
  // Read data and status
  // ============================================================================

  logic [15:0] read_value;
  logic        address_mapped;

  assign address_mapped = (access_address <= ADDRESS_INFLIGHT_PEAK);

  always_comb begin
    read_value = 16'd0;
    case (access_address)
      ADDRESS_ID:             read_value = {8'(INFLIGHT_DEPTH), 4'd0, core_id};
      ADDRESS_STATUS:         read_value = {14'd0, refresh_active, init_done};
      ADDRESS_CREDIT_INIT:    read_value = {8'd0, credit_init};
      ADDRESS_INJECT_CONTROL: read_value = {11'd0, inject_way, inject_flip_b, inject_armed};
      ADDRESS_INJECT_BITS:    read_value = {2'd0, inject_bit_b, 2'd0, inject_bit_a};
      ADDRESS_ECC_LAST_SET:   read_value = {ecc_last_valid, 5'd0, ecc_last_set};
      ADDRESS_INFLIGHT_PEAK:  read_value = {10'd0, inflight_peak};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_address == COUNTER_ADDRESS[index]) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

  // Held for the ring side until the next access, never reset
  clock_gate answer_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (!init_done) begin
      access_status <= STATUS_NEST_BUSY;
      access_rdata <= 16'd0;
    end else if (!address_mapped) begin
      access_status <= STATUS_UNMAPPED;
      access_rdata <= 16'd0;
    end else begin
      access_status <= STATUS_OK;
      access_rdata <= read_value;
    end
  end

endmodule
