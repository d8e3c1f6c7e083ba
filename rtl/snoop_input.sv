// ==============================================================================
// snoop_input.sv - snoop flit register and pipeline to S3
// ==============================================================================

module snoop_input
  import snoop_agent_pkg::*;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [3:0]               core_id,

  // West edge
  input  logic                     ring_snoop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             ring_snoop_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Flit on the port, for the update check
  output logic                     port_known,
  output logic [LINE_BITS-1:0]     port_line,

  // S1
  output logic                     s1_valid,
  output logic                     s1_known,
  output logic                     s1_own,
  output logic [1:0]               s1_type,
  output logic [RING_TAG_BITS-1:0] s1_ring_tag,
  output logic [LINE_BITS-1:0]     s1_line,
  output logic [LINE_BITS-1:0]     s1_line_table,
  output logic [LINE_BITS-1:0]     s1_line_queue,
  output logic [LINE_BITS-1:0]     s1_line_buffer,
  output logic [BANKS-1:0]         s1_bank,
  input  logic                     s1_init_retry,
  input  logic                     s1_bank_retry,
  input  logic                     s1_collision,
  input  logic                     s1_full,
  input  logic                     s1_allocated,
  input  logic [ENTRY_BITS-1:0]    s1_entry,

  // S2
  output logic [SET_BITS-1:0]      s2_set,

  // S3
  output logic                     s3_valid,
  output logic                     s3_known,
  output logic                     s3_own,
  output logic [1:0]               s3_type,
  output logic [RING_TAG_BITS-1:0] s3_ring_tag,
  output logic [SET_BITS-1:0]      s3_set,
  output logic [BANKS-1:0]         s3_bank,
  output logic                     s3_read,
  output logic                     s3_init_retry,
  output logic                     s3_bank_retry,
  output logic                     s3_collision,
  output logic                     s3_full,
  output logic                     s3_allocated,
  output logic [ENTRY_BITS-1:0]    s3_entry
);

  // ============================================================================
  // Port decode
  // ============================================================================

  logic [3:0] port_type;

  assign port_type = ring_snoop_flit[15:12];
  assign port_known = (port_type >= FLIT_READ) && (port_type <= FLIT_CASTOUT);
  assign port_line = ring_snoop_flit[66:23];

  // ============================================================================
  // S0 register
  // ============================================================================

  // The valid bits of every stage run through reset, so that each flit
  // still gets its partial response
  always_ff @(posedge clk) begin
    s1_valid <= ring_snoop_valid;
    s1_known <= port_known;
    s1_own <= (ring_snoop_flit[11:8] == core_id);
    s1_type <= 2'(port_type - FLIT_READ);
    s1_ring_tag <= ring_snoop_flit[11:0];
    s1_line <= port_line;
    s1_bank <= 4'(1 << ring_snoop_flit[24:23]);
  end

  // Each compare array of the S1 loop gets its own copy of the line, which
  // keeps the fan-out of the loop's start short. Synthesis must keep these
  // equal registers apart.
  always_ff @(posedge clk) begin
    s1_line_table <= port_line;
    s1_line_queue <= port_line;
    s1_line_buffer <= port_line;
  end

  // ============================================================================
  // S1 to S2
  // ============================================================================

  logic                     s2_valid;
  logic                     s2_read;
  logic                     s2_known;
  logic                     s2_own;
  logic [1:0]               s2_type;
  logic [RING_TAG_BITS-1:0] s2_ring_tag;
  logic [BANKS-1:0]         s2_bank;
  logic                     s2_init_retry;
  logic                     s2_bank_retry;
  logic                     s2_collision;
  logic                     s2_full;
  logic                     s2_allocated;
  logic [ENTRY_BITS-1:0]    s2_entry;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
    s2_known <= s1_known;
    s2_own <= s1_own;
    s2_type <= s1_type;
    s2_ring_tag <= s1_ring_tag;
    s2_set <= s1_line[SET_BITS-1:0];
    s2_bank <= s1_bank;
    s2_read <= s1_valid && s1_known && !s1_init_retry && !s1_bank_retry;
    s2_init_retry <= s1_init_retry;
    s2_bank_retry <= s1_bank_retry;
    s2_collision <= s1_collision;
    s2_full <= s1_full;
    s2_allocated <= s1_allocated;
    s2_entry <= s1_entry;
  end

  // ============================================================================
  // S2 to S3
  // ============================================================================

  // A nest reset of one cycle finds this snoop in S2 and is over before it
  // reaches S3, so the reset is taken into its retry mark and its read here.
  // In S1 it is part of the mark already, and S3 and the response register
  // see it directly.

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_known <= s2_known;
    s3_own <= s2_own;
    s3_type <= s2_type;
    s3_ring_tag <= s2_ring_tag;
    s3_set <= s2_set;
    s3_bank <= s2_bank;
    s3_read <= s2_read && !reset;
    s3_init_retry <= s2_init_retry || reset;
    s3_bank_retry <= s2_bank_retry;
    s3_collision <= s2_collision;
    s3_full <= s2_full;
    s3_allocated <= s2_allocated;
    s3_entry <= s2_entry;
  end

endmodule
