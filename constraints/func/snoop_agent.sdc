# ==============================================================================
# snoop_agent.sdc - functional mode constraints
# ==============================================================================

set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: both clock muxes select the functional clocks and the
# reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# Interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set nest_clock [at_mean_arrival clk_nest]
set reg_clock  [at_mean_arrival clk_reg]

source $constraints_dir/ring_port.sdc
source $constraints_dir/l2_port.sdc
source $constraints_dir/register_port.sdc
source $constraints_dir/strap_port.sdc

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

source $constraints_dir/crossings.sdc
