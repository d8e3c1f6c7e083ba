# ==============================================================================
# cts.tcl - clock trees, skew schedule and timing repair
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
read_db $::env(LAYOUT_DIR)/placed.odb

# The schedule's targets stand on the directory macro clock pins as latencies,
# which the tree builder turns into skew.
set ::clock_tree_built 0
read_sdc -mode func $::env(LAYOUT_SDC)
source $::env(IDEAL_SKEW_TCL)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(LAYOUT_DIR)/reports

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# The clock mux wrappers instantiate the kit's RVT cell, which costs about
# 80 ps of insertion delay at SS. The same function in SLVT takes half.
set mux_master [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
set muxes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CLOCK_MUX_PATTERN) [$inst getName]]} {
        $inst swapMaster $mux_master
        incr muxes
    }
}
if {$muxes != 2} {
    error "cts.tcl: found $muxes clock muxes, expected 2"
}
# The clock gates stand in the deepest branches of the tree, so they take
# the tree's SLVT too.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL"} continue
    set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]]
    if {$fast eq "NULL"} {
        error "cts.tcl: no SLVT twin of [$master getName]"
    }
    if {$fast ne $master} {
        $inst swapMaster $fast
        incr gates
    }
}
puts "cts.tcl: $gates clock gates moved to SLVT"

# The tree builder and repair would size the muxes down to a slower cell.
set_dont_touch [get_cells $::env(CLOCK_MUX_PATTERN)]

# Placement pulls the muxes to the test ports on the south edge, and the
# tree then starts there. Each mux is moved to the centre of the core, where
# the tree builder puts its root.
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(CLOCK_MUX_PATTERN) [$inst getName]]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {([$core xMin] + [$core xMax] - [$master getWidth]) / 2}] \
        [expr {([$core yMin] + [$core yMax] - [$master getHeight]) / 2}]
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

hook_clock_tree $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF) $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)

# Trunks take double width and spacing; the nets into sinks keep the default.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sink_pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            set master [[$iterm getInst] getMaster]
            if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]]} {
                incr sink_pins
            }
        }
    }
    if {$sink_pins == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts.tcl: $trunk_nets trunk nets take the double rule"

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scheduled groups on the built tree
# ------------------------------------------------------------------------------

# Each member's offset from its group's median on estimated wires, for
# comparison with the routed offsets that the ECO stage reports
source [file join [file dirname [info script]] skew_groups.tcl]
set group_report [open $reports/cts_groups.rpt w]
dict for {group spec} $skew_schedule {
    set pins [group_pins $spec]
    foreach scene {FF SS} {
        set reference [median_arrival $pins $scene]
        puts $group_report [format "%s on estimated wires, median at %s %.1f ps" $group $scene $reference]
        puts $group_report [join [group_offsets $pins $reference $scene] \n]
    }
}
close $group_report

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

# In shift mode clk_scan drives both trees, and the register crossing's paths
# become paths of one clock, which hold repair must see.
set shift_parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -placement

# Scan chains in clock order
source [file join [file dirname [info script]] scan.tcl]
scan_restitch $reports/scan_chains.rpt $reports/scan_links.rpt
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_before_repair.rpt

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

# Shift paths get hold repair too, so the scan enable is left free here.
# Design repair sees no slew on a net that case analysis holds constant,
# while sign-off judges it, so the enable stays free through that too.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hook_repair_design $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -corner SS -group_path_count $::env(REPORT_PATHS) -fields {slew cap fanout} \
    > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count $::env(REPORT_PATHS) -fields {slew cap fanout} \
    > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set summary [open $reports/cts_summary.rpt w]
puts $summary [format "%-24s %.1f ps" "worst setup slack SS" [sta::worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "total setup slack SS" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "worst hold slack FF" [sta::worst_slack -min -corner FF]]
puts $summary [format "%-24s %.1f ps" "worst hold slack SS" [sta::worst_slack -min -corner SS]]
puts $summary [format "%-24s %.1f ps" "shift hold slack SS" [sta::worst_slack -min -corner shift_SS]]
puts $summary [format "%-24s %.1f ps" "shift hold slack FF" [sta::worst_slack -min -corner shift_FF]]
puts $summary [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $summary

write_db $::env(LAYOUT_DIR)/cts.odb
