# ==============================================================================
# skew_groups.tcl - members, leaves and arrivals of scheduled groups
# ==============================================================================

source [file join [file dirname [info script]] skew_schedule.tcl]

# Rising arrival midway between the early and late derates
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "skew_groups.tcl: no rising arrival at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of a group's members
proc group_pins {spec} {
    set pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name == [dict get $spec cells]"] {
        lappend pins [get_pins -of_objects $macro -filter "direction == input && name == clk"]
    }
    if {[llength $pins] != [dict get $spec count]} {
        error "skew_groups.tcl: [llength $pins] members of [dict get $spec cells], expected [dict get $spec count]"
    }
    return $pins
}

proc median_arrival {pins scene} {
    set sorted [lsort -real [lmap pin $pins { rise_arrival $pin $scene }]]
    set count [llength $sorted]
    return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Leaf buffer of each member, with the members it drives
proc group_leaves {pins} {
    set leaves [dict create]
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
    }
    return $leaves
}

# Offset of each member from a reference arrival, one line a member
proc group_offsets {pins reference scene} {
    set lines {}
    foreach pin $pins {
        set arrival [rise_arrival $pin $scene]
        lappend lines [format "%-60s %8.1f %8.1f" [get_full_name $pin] $arrival [expr {$arrival - $reference}]]
    }
    return $lines
}
