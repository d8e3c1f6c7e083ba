# ==============================================================================
# route.tcl - global route, repair, detailed route and fill
# ==============================================================================

source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(LAYOUT_DIR)/cts.odb

set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(LAYOUT_DIR)/reports

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
set shift_parasitics {estimate_parasitics -global_routing}
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

# Shift paths get hold repair too, and the scan enable tree slew repair, so
# the enable is left free here.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hook_repair_design $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

set summary [open $reports/global_route_summary.rpt w]
puts $summary [format "%-24s %.1f ps" "worst setup slack SS" [sta::worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "total setup slack SS" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "worst hold slack FF" [sta::worst_slack -min -corner FF]]
puts $summary [format "%-24s %.1f ps" "shift hold slack SS" [sta::worst_slack -min -corner shift_SS]]
puts $summary [format "%-24s %.1f ps" "shift hold slack FF" [sta::worst_slack -min -corner shift_FF]]
puts $summary [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $summary

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

write_db $::env(LAYOUT_DIR)/routed.odb

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

hook_extract_for_timing $::env(EXTRACTION_RULES)
set summary [open $reports/route_summary.rpt w]
puts $summary [format "%-24s %.1f ps" "worst setup slack SS" [sta::worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "total setup slack SS" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "worst hold slack FF" [sta::worst_slack -min -corner FF]]
puts $summary [format "%-24s %.1f ps" "shift hold slack SS" [sta::worst_slack -min -corner shift_SS]]
puts $summary [format "%-24s %.1f ps" "shift hold slack FF" [sta::worst_slack -min -corner shift_FF]]
puts $summary [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $summary
