# ==============================================================================
# eco.tcl - timing repair on extracted wires, port buffers and fill
# ==============================================================================

source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Corners, modes and design
# ------------------------------------------------------------------------------

define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(LAYOUT_DIR)/routed.odb

source $::env(SET_RC_TCL)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
hook_extract_for_timing $::env(EXTRACTION_RULES)
read_sdc -mode func $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]
set shift_parasitics [list hook_extract_for_timing $::env(EXTRACTION_RULES)]
source [file join [file dirname [info script]] shift_mode.tcl]

set reports $::env(LAYOUT_DIR)/reports

# ------------------------------------------------------------------------------
# Scheduled group trim
# ------------------------------------------------------------------------------

# Routing moves a group's members against each other by more than the tree
# stage's estimates show. On the release 1.1 outline the router joins the root
# trunk's two west branches, which takes the nearer one about 30 um out of its
# way, and the leaves of the four east macros come out about 9 ps early of the
# group at both corners. A leaf whose members lie more than a third of the
# group's tolerance (5 ps) from its median at SS or FF takes a smaller size of
# its own flavour, judged on extracted wires. Wire delay is the same at both
# corners while a buffer's moves about twice as much at SS, so the size that
# minimizes the larger of the two offsets is kept. The leaf's two nets are
# then routed again.
source [file join [file dirname [info script]] skew_groups.tcl]
set trim_limit [expr {$skew_group_tolerance / 3.0}]
set trim_report [open $reports/eco_groups.rpt w]
set trimmed {}
global_route -start_incremental
dict for {group spec} $skew_schedule {
    set pins [group_pins $spec]
    foreach scene {FF SS} {
        set reference [median_arrival $pins $scene]
        puts $trim_report [format "%s on routed wires, median at %s %.1f ps" $group $scene $reference]
        puts $trim_report [join [group_offsets $pins $reference $scene] \n]
    }
    lappend trimmed {*}[balance_group_leaves $pins $::env(SKEW_BALANCE_BUFFERS) \
        [list hook_extract_for_timing $::env(EXTRACTION_RULES)] $trim_limit $trim_report]
}
foreach leaf $trimmed {
    foreach iterm [[[ord::get_db_block] findInst $leaf] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
if {[llength $trimmed] > 0} {
    detailed_route \
        -output_drc $reports/eco_trim_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    hook_extract_for_timing $::env(EXTRACTION_RULES)
    dict for {group spec} $skew_schedule {
        set pins [group_pins $spec]
        foreach scene {FF SS} {
            set reference [median_arrival $pins $scene]
            puts $trim_report [format "%s routed again, median at %s %.1f ps" $group $scene $reference]
            puts $trim_report [join [group_offsets $pins $reference $scene] \n]
        }
    }
}
puts $trim_report "[llength $trimmed] leaf buffers resized"
close $trim_report
puts "eco.tcl: [llength $trimmed] leaf buffers resized in scheduled groups"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Logic rebuilt by repair can take a port's buffer with it. Each signal port
# that meets anything but a buffer gets one again.
set restored 0
foreach port [get_ports * -filter "direction == input || direction == output"] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    if {[llength $cells] == 1 && [string match "BUF*" [get_property [lindex $cells 0] ref_name]]} continue
    if {[llength $cells] == 0} continue
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name $net] \
            -buffer_name port_input -net_name port_input
    } else {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [list $port] \
            -buffer_name port_output -net_name port_output
    }
    incr restored
}
puts "eco.tcl: $restored port buffers restored"

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Shift paths are timed in the shift mode's scenes, so the scan enable stays
# held in the functional ones.
hook_repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(EXTRACTION_RULES) \
    $::env(SLEW_MARGIN) $::env(CAP_MARGIN) $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

# Sign-off judges slew on the scan enable tree too, which case analysis holds
# constant in both modes. Freed during repair, the enable's functional-mode
# paths miss setup by far and spoil the round, so it is freed for the check only.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set electrical [open $reports/eco_electrical.rpt]
if {[string match *VIOLATED* [read $electrical]]} {
    error "eco.tcl: slew or capacitance violations remain, see $reports/eco_electrical.rpt"
}
close $electrical

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

hook_extract_for_timing $::env(EXTRACTION_RULES)
set summary [open $reports/eco_summary.rpt w]
puts $summary [format "%-24s %.1f ps" "worst setup slack SS" [sta::worst_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "total setup slack SS" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "%-24s %.1f ps" "worst hold slack FF" [sta::worst_slack -min -corner FF]]
puts $summary [format "%-24s %.1f ps" "shift hold slack SS" [sta::worst_slack -min -corner shift_SS]]
puts $summary [format "%-24s %.1f ps" "shift hold slack FF" [sta::worst_slack -min -corner shift_FF]]
puts $summary [format "%-24s %d" "port buffers restored" $restored]
puts $summary [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $summary
report_checks -path_delay min -corner FF -group_path_count $::env(REPORT_PATHS) > $reports/eco_hold_paths.rpt
report_checks -path_delay max -corner SS -group_path_count $::env(REPORT_PATHS) > $reports/eco_setup_paths.rpt
