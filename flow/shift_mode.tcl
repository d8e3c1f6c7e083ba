# ==============================================================================
# shift_mode.tcl - scan shift mode beside the functional one
# ==============================================================================

# Sourced once the tree is built, so that repair sees the shift paths and the
# register crossing as paths of clk_scan, as sign-off times them. The port
# budgets follow the tree's mean arrival, so the new scenes get parasitics
# before the constraints are read.
set_mode shift
define_scene shift_SS -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_FF -mode shift -liberty $::env(FAST_LIB_FILES)
eval $shift_parasitics
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
