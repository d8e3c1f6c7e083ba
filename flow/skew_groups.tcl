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

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Larger of the members' mean offsets from the references at each corner
proc balance_error {members references} {
    set worst 0.0
    dict for {scene reference} $references {
        set worst [expr {max($worst, abs([mean_arrival $members $scene] - $reference))}]
    }
    return $worst
}

# A leaf that drives anything but the group's members is left alone
proc leaf_drives_only {leaf members} {
    set inst [[ord::get_db_block] findInst $leaf]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    return [expr {$loads == [llength $members]}]
}

# Each leaf that drives only members, and whose members' mean lies more than
# the limit from the group's median at SS or FF, takes the size from the given
# list, no wider than its own, that brings that mean nearest the median at both
# corners. The smaller cell keeps the place, so it stays legal. Returns the
# leaves resized.
proc balance_group_leaves {pins sizes estimate limit report} {
    set references [dict create FF [median_arrival $pins FF] SS [median_arrival $pins SS]]
    set resized {}
    dict for {leaf members} [group_leaves $pins] {
        if {![leaf_drives_only $leaf $members]} {
            puts $report "$leaf drives more than the group, left alone"
            continue
        }
        set inst [[ord::get_db_block] findInst $leaf]
        set start [[$inst getMaster] getName]
        set width [[$inst getMaster] getWidth]
        set best $start
        set best_error [balance_error $members $references]
        set start_error $best_error
        if {$start_error <= $limit} continue
        foreach size $sizes {
            set master [[ord::get_db] findMaster $size]
            if {$size eq $start || [$master getWidth] > $width} continue
            $inst swapMaster $master
            eval $estimate
            set error [balance_error $members $references]
            if {$error < $best_error - 0.5} {
                set best $size
                set best_error $error
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        eval $estimate
        if {$best ne $start} {
            lappend resized $leaf
        }
        puts $report [format "%s %s to %s, members' larger offset %.1f to %.1f ps" \
            $leaf $start $best $start_error $best_error]
    }
    return $resized
}
