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

  // These two flops have no scan equivalent, so test mode takes the pin directly
  assign reset = test_mode ? ~rst_n : ~second_stage;

endmodule
