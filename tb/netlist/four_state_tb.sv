// ==============================================================================
// four_state_tb.sv - control outputs known after reset, from X
// ==============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real NEST_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 3.3;

  // Nest reset held over twice the eight cycles that power-up needs
  localparam int NEST_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Directory initialization, up to the first cycle that accepts an update
  localparam int INIT_CYCLES = 258;
  localparam int IDLE_CYCLES = 64;

  logic          clk_nest = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_nest_n = 1'b0;
  logic          rst_reg_n = 1'b0;

  wire           ring_presp_valid;
  wire  [31:0]   ring_presp;
  wire           ring_data_valid;
  wire  [287:0]  ring_data_beat;
  wire           l2_update_ready;
  wire           l2_intervene_valid;
  wire  [63:0]   l2_intervene;
  wire           reg_out_valid;
  wire  [15:0]   reg_out;
  wire  [15:0]   scan_out;

  // Functional mode, every request input idle, the L2 ready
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
    .l2_intervene_ready (1'b1),
    .l2_data_valid      (1'b0),
    .l2_data            (256'd0),
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .reg_in_valid       (1'b0),
    .reg_in             (16'd0),
    .reg_out_valid      (reg_out_valid),
    .reg_out            (reg_out),
    .core_id            (4'd5),
    .clk_scan           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  always #(NEST_PERIOD / 2) clk_nest = ~clk_nest;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  localparam int NEST_OUTPUTS = 4;

  string nest_names [NEST_OUTPUTS] = '{"ring_presp_valid", "ring_data_valid",
                                       "l2_update_ready", "l2_intervene_valid"};
  wire [NEST_OUTPUTS-1:0] nest_outputs = {l2_intervene_valid, l2_update_ready,
                                          ring_data_valid, ring_presp_valid};

  int  nest_checked = 0;
  int  nest_unknown [NEST_OUTPUTS] = '{default: 0};
  int  nest_first_unknown [NEST_OUTPUTS] = '{default: -1};
  int  reg_checked = 0;
  int  reg_unknown = 0;
  int  reg_first_unknown = -1;
  bit  nest_checking = 1'b0;
  bit  reg_checking = 1'b0;
  int  nest_cycle = 0;
  int  reg_cycle = 0;
  int  unknown_at_start = -1;

  // Outputs before the first clock edge show that the run starts from X
  initial begin
    #(NEST_PERIOD / 4);
    unknown_at_start = $countbits({nest_outputs, reg_out_valid}, 1'bx, 1'bz);
  end

  // Outputs settle after each rising edge and are sampled at the falling one.
  always @(negedge clk_nest) begin
    nest_cycle++;
    if (nest_checking) begin
      nest_checked++;
      for (int index = 0; index < NEST_OUTPUTS; index++) begin
        if ($isunknown(nest_outputs[index])) begin
          nest_unknown[index]++;
          if (nest_first_unknown[index] < 0) begin
            nest_first_unknown[index] = nest_cycle;
          end
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    reg_cycle++;
    if (reg_checking) begin
      reg_checked++;
      if ($isunknown(reg_out_valid)) begin
        reg_unknown++;
        if (reg_first_unknown < 0) begin
          reg_first_unknown = reg_cycle;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Resets, initialization and idle cycles
  // ----------------------------------------------------------------------------

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // The slave is out of reset from the second edge after the release
    repeat (2) @(posedge clk_reg);
    reg_checking = 1'b1;
  end

  initial begin
    string report_name;
    string summary;
    string verdict;
    int report;
    int failures;

    if (!$value$plusargs("report=%s", report_name)) begin
      $fatal(1, "no +report given");
    end

    repeat (NEST_RESET_CYCLES) @(posedge clk_nest);
    @(negedge clk_nest);
    rst_nest_n = 1'b1;

    // Released inside at the second edge; checked from the cycle after it
    repeat (2) @(posedge clk_nest);
    nest_checking = 1'b1;

    repeat (INIT_CYCLES + IDLE_CYCLES) @(posedge clk_nest);
    @(negedge clk_nest);
    #0.1;

    report = $fopen(report_name, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_name);
    end
    $fdisplay(report, "%s%s%s%s%s  verdict", pad("output", 21), pad("clock", 10),
              pad("checked", 9), pad("unknown", 9), pad("first unknown", 14));
    failures = 0;
    for (int index = 0; index < NEST_OUTPUTS; index++) begin
      $fdisplay(report, "%s", row(nest_names[index], "clk_nest", nest_checked, nest_unknown[index],
                                  nest_first_unknown[index]));
      if (nest_unknown[index] != 0) begin
        failures++;
        $error("%s unknown in %0d of %0d cycles, first in cycle %0d", nest_names[index],
               nest_unknown[index], nest_checked, nest_first_unknown[index]);
      end
    end
    $fdisplay(report, "%s", row("reg_out_valid", "clk_reg", reg_checked, reg_unknown, reg_first_unknown));
    if (reg_unknown != 0) begin
      failures++;
      $error("reg_out_valid unknown in %0d of %0d cycles, first in cycle %0d", reg_unknown,
             reg_checked, reg_first_unknown);
    end
    if (nest_checked == 0 || reg_checked == 0) begin
      failures++;
      $error("no cycle checked");
    end

    // A run that starts from 0 would hide what the reset leaves unknown
    if (unknown_at_start <= 0) begin
      failures++;
      $error("no control output was unknown before the first clock edge");
    end

    $fdisplay(report, "");
    $fdisplay(report, "Cycles count falling edges from the start. Checks begin at clk_nest cycle %0d",
              nest_cycle - nest_checked + 1);
    $fdisplay(report, "and clk_reg cycle %0d. Control outputs unknown before the first clock edge: %0d of 5.",
              reg_cycle - reg_checked + 1, unknown_at_start);

    // Payloads are not judged. Their unknown bits at the end are listed.
    $fdisplay(report, "");
    $fdisplay(report, "%s%s unknown", pad("payload", 21), pad("bits", 10));
    $fdisplay(report, "%s%s %0d", pad("ring_presp", 21), pad("32", 10), unknown_bits(ring_presp));
    $fdisplay(report, "%s%s %0d", pad("ring_data_beat", 21), pad("288", 10), unknown_bits(ring_data_beat));
    $fdisplay(report, "%s%s %0d", pad("l2_intervene", 21), pad("64", 10), unknown_bits(l2_intervene));
    $fdisplay(report, "%s%s %0d", pad("reg_out", 21), pad("16", 10), unknown_bits(reg_out));
    $fdisplay(report, "%s%s %0d", pad("scan_out", 21), pad("16", 10), unknown_bits(scan_out));

    summary = $sformatf("four-state: 5 control outputs checked over %0d clk_nest and %0d clk_reg cycles, %0d faults",
                        nest_checked, reg_checked, failures);
    verdict = "FOUR-STATE PASS";
    if (failures != 0) begin
      verdict = "FOUR-STATE FAIL";
    end
    $fdisplay(report, "");
    $fdisplay(report, "%s", summary);
    $fdisplay(report, "%s", verdict);
    $fclose(report);
    $display("%s", summary);
    $display("%s", verdict);
    $finish;
  end

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string row(input string name, input string clock, input int checked,
                                input int unknown, input int first_unknown);
    string first = "-";
    string verdict = "pass";
    if (first_unknown >= 0) begin
      first = $sformatf("%0d", first_unknown);
    end
    if (unknown != 0) begin
      verdict = "FAIL";
    end
    return {pad(name, 21), pad(clock, 10), pad($sformatf("%0d", checked), 9),
            pad($sformatf("%0d", unknown), 9), pad(first, 14), " ", verdict};
  endfunction

  function automatic int unknown_bits(input logic [287:0] value);
    int count = 0;
    for (int index = 0; index < 288; index++) begin
      count += $isunknown(value[index]);
    end
    return count;
  endfunction

endmodule
