# ==============================================================================
# place.tcl - global placement, scan chains, repair and legalization
# ==============================================================================

source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Floorplan and constraints
# ------------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/floorplan.odb

# Clocks stay ideal until the tree is built, with the planned macro advance
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
source $::env(IDEAL_SKEW_TCL)

source $::env(SET_RC_TCL)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(LAYOUT_DIR)/reports

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)

source [file dirname [info script]]/scan.tcl
scan_stitch $reports/scan_chains_placement.rpt

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
# Bounds the high-fanout nets (scan enable, resets) so that repair builds
# them a buffer tree
set_max_fanout $::env(MAX_FANOUT) [current_design]
hook_repair_design $::env(SLEW_MARGIN) $::env(CAP_MARGIN)

# Later repairs may not take the port buffers out again.
set port_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set_dont_touch [$inst getName]
        incr port_buffers
    }
}
puts "place.tcl: $port_buffers port buffers kept"

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/place_unconstrained.rpt
if {[file size $reports/place_unconstrained.rpt] > 0} {
    error "unconstrained endpoints or unclocked registers, see $reports/place_unconstrained.rpt"
}

# Cells added by placement and repair join the supplies here
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-24s %s" corner $::env(TIME_CORNER)]
puts $summary [format "%-24s %.1f ps" "worst slack" [sta::worst_slack -max]]
puts $summary [format "%-24s %.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %d" "instances" $cells]
puts $summary [format "%-24s %.1f %%" "utilization" [expr {100 * $area / $core_area}]]
close $summary

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -fields {slew cap fanout} \
    > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
    > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(LAYOUT_DIR)/placed.odb
write_def $::env(LAYOUT_DIR)/placed.def

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
