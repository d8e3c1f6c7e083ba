# ==============================================================================
# snoop_agent.sdc - scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode: both clock muxes select clk_scan and the reset synchronizers are
# bypassed, so the tester drives every flop from one clock.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have typical views only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

set tester_inputs  [all_inputs -no_clocks]
set tester_outputs [all_outputs]

set_input_delay  {*}$scan_clock -max 3000 $tester_inputs
set_input_delay  {*}$scan_clock -min 0    $tester_inputs
set_output_delay {*}$scan_clock -max 3000 $tester_outputs
set_output_delay {*}$scan_clock -min 0    $tester_outputs
