# ==============================================================================
# clocks.sdc - functional clocks
# ==============================================================================

create_clock -name clk_nest -period 1176  [get_ports clk_nest]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
