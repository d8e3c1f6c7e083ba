// ==============================================================================
// scan_shift_tb.sv - random shift through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;

  logic          clk_nest = 1'b0;
  logic          clk_reg = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_nest_n = 1'b1;
  logic          rst_reg_n = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  wire           ring_presp_valid;
  wire  [31:0]   ring_presp;
  wire           ring_data_valid;
  wire  [287:0]  ring_data_beat;
  wire           l2_update_ready;
  wire           l2_intervene_valid;
  wire  [63:0]   l2_intervene;
  wire           reg_out_valid;
  wire  [15:0]   reg_out;

  snoop_agent dut (
    .clk_nest           (clk_nest),
    .rst_nest_n         (rst_nest_n),
    .ring_snoop_valid   (1'b0),
    .ring_snoop_flit    (128'd0),
    .ring_cresp_valid   (1'b0),
    .ring_cresp         (32'd0),
    .ring_presp_valid   (ring_presp_valid),
    .ring_presp         (ring_presp),
    .ring_data_valid    (ring_data_valid),
    .ring_data_beat     (ring_data_beat),
    .ring_data_credit   (1'b0),
    .l2_update_valid    (1'b0),
    .l2_update          (64'd0),
    .l2_update_ready    (l2_update_ready),
    .l2_intervene_valid (l2_intervene_valid),
    .l2_intervene       (l2_intervene),
    .l2_intervene_ready (1'b0),
    .l2_data_valid      (1'b0),
    .l2_data            (256'd0),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .reg_in_valid       (1'b0),
    .reg_in             (16'd0),
    .reg_out_valid      (reg_out_valid),
    .reg_out            (reg_out),
    .core_id            (4'd5),
    .clk_scan           (clk_scan),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // First and last flop of each chain, by the flow's chain report
  wire  [15:0]   first_qn;
  wire  [15:0]   last_qn;

  `include "scan_ends.svh"

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Each line holds the inputs clocked in at one edge and the outputs seen just
  // before it, so the output of a chain of length L repeats its input L lines
  // earlier, inverted when L is odd.
  initial begin
    int cycles;
    string trace_name;
    int trace;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "no +trace given");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 2);
      scan_in = 16'($urandom());
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2 - 0.5);
      $fdisplay(trace, "%0d %b %b %b %b", cycle, scan_in, scan_out, first_qn, last_qn);
      #0.5;
      clk_scan = 1'b1;
    end

    $fclose(trace);
    $display("scan shift: %0d cycles written to %s", cycles, trace_name);
    $finish;
  end

endmodule
