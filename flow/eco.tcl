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

# The tree builder hangs a group's members on leaves of their own, and a leaf
# on a shorter branch came out about 9 ps before the rest of its group at both
# corners. Such a leaf buffer takes a slower twin on the same footprint and
# wires, SLVT to LVT and then RVT, until its members are within a third of
# the group's tolerance of its median at FF. Each step adds about 8 and then
# 12 ps at SS, and 3 and then 4 ps at FF.
source [file join [file dirname [info script]] skew_schedule.tcl]
set trim_limit [expr {$skew_group_tolerance / 3.0}]
set trim_flavours {SL L R}

proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "eco.tcl: no rising arrival at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Leaf buffers of the members that arrive early of the group's median at FF
proc early_leaves {spec limit} {
    set members {}
    foreach macro [get_cells -hierarchical -filter "ref_name == [dict get $spec cells]"] {
        set pin [get_pins -of_objects $macro -filter "direction == input && name == clk"]
        lappend members [list $pin [rise_arrival $pin FF]]
    }
    if {[llength $members] != [dict get $spec count]} {
        error "eco.tcl: [llength $members] members of [dict get $spec cells], expected [dict get $spec count]"
    }
    set sorted [lsort -real [lmap member $members { lindex $member 1 }]]
    set count [llength $sorted]
    set median [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
    set leaves {}
    foreach member $members {
        lassign $member pin arrival
        if {$arrival >= $median - $limit} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        lappend leaves [get_full_name $driver]
    }
    return [lsort -unique $leaves]
}

set trimmed 0
dict for {group spec} $skew_schedule {
    for {set step 1} {$step < [llength $trim_flavours]} {incr step} {
        set swapped 0
        foreach leaf [early_leaves $spec $trim_limit] {
            set inst [[ord::get_db_block] findInst $leaf]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} continue
            set next [lsearch $trim_flavours $flavour]
            if {$next < 0 || $next + 1 >= [llength $trim_flavours]} continue
            set slow [[ord::get_db] findMaster $stem[lindex $trim_flavours [expr {$next + 1}]]]
            if {$slow eq "NULL"} continue
            $inst swapMaster $slow
            incr swapped
            puts "eco.tcl: $group leaf $leaf to [$slow getName]"
        }
        if {$swapped == 0} break
        incr trimmed $swapped
        hook_extract_for_timing $::env(EXTRACTION_RULES)
    }
}
puts "eco.tcl: $trimmed leaf buffer swaps in scheduled groups"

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
