// ==============================================================================
// reset_sync.sv - reset synchronizer with test bypass
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Only the first stage clears without a clock. The raw pin then reaches no
  // logic, and the reset asserts at the next edge and releases on the second
  // edge after rst_n rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // The first stage has no scan equivalent, so test mode takes the pin
  // directly. The select is a kit cell placed by name: merged into the logic
  // behind it, the pin would reach that logic even with test_mode held at 0.
  logic test_mode_n;
  logic pin_reset;
  logic synchronized_reset;

  assign test_mode_n = ~test_mode;
  assign pin_reset = ~rst_n;
  assign synchronized_reset = ~second_stage;

  AO22x2_ASAP7_75t_R bypass_cell (
    .A1 (synchronized_reset),
    .A2 (test_mode_n),
    .B1 (pin_reset),
    .B2 (test_mode),
    .Y  (reset)
  );

endmodule
