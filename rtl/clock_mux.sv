// ==============================================================================
// clock_mux.sv - static two-input clock select
// ==============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no MUX2, so an AND-OR cell is placed by name to keep the
  // clock path out of logic optimization. Select is static, so no glitch
  // protection is needed.
  AO22x2_ASAP7_75t_R mux_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
