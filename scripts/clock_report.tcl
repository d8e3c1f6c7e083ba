# ==============================================================================
# clock_report.tcl - clock insertion delay, skew and schedule at one corner
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set corner          [measure_input MEASURE_CORNER]
set database        [measure_file MEASURE_DB]
set constraints     [measure_file MEASURE_SDC]
set parasitics      [measure_input MEASURE_PARASITICS]
set insertion_limit [measure_number CLOCK_INSERTION_LIMIT]
set skew_limit      [measure_number CLOCK_SKEW_LIMIT]

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

# One corner a session, since a session with several mixes their delays
read_corner_libraries
read_db $database

set ::clock_tree_built 1
read_sdc $constraints

set clocks [measure_input MEASURE_CLOCKS]
foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
        error "clock $clock_name is not defined by $constraints"
    }
    if {![$clock is_propagated]} {
        error "clock $clock_name is not propagated"
    }
    # Arrivals are read as printed, in the constraints' unit
    if {abs([get_property $clock period] - [$clock period] * 1e12) > 1e-3} {
        error "the constraints' time unit is not the picosecond"
    }
}

set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
if {$clock_nets == 0} {
    error "$database has no clock nets, so no clock tree to measure"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set parasitics_note [load_parasitics $database $parasitics]

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match BLOCK* [$master getType]]} {
            lappend macro_masters [$master getName]
        }
    }
}

proc is_macro {cell} {
    return [expr {[get_property $cell ref_name] in $::macro_masters}]
}

# Clock gates and dividers drive a clock, and their own clock pins are no sinks
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# {pin {arrival kind master cell}} of a clock. Flops are taken at the edge
# that triggers them. Macro clock pins that are no register clock in Liberty
# (the read clock of the buffer macros) are taken at the rising edge, as the
# kit's macros are.
proc clock_sinks {clock_name} {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[drives_clock $cell]} continue
            set kind [expr {[is_macro $cell] ? "macro" : "flop"}]
            set arrival [sink_arrival $pin $clock_name $edge]
            if {$arrival eq ""} {
                error "no arrival of $clock_name at [get_full_name $pin]"
            }
            dict set sinks [get_full_name $pin] \
                [list $arrival $kind [get_property $cell ref_name] [get_full_name $cell]]
        }
    }

    set macros {}
    foreach master $::macro_masters {
        lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master"]
    }
    foreach cell $macros {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin] || [dict exists $sinks [get_full_name $pin]]} continue
            set arrival [sink_arrival $pin $clock_name rise]
            if {$arrival ne ""} {
                dict set sinks [get_full_name $pin] \
                    [list $arrival macro [get_property $cell ref_name] [get_full_name $cell]]
            }
        }
    }

    if {[dict size $sinks] == 0} {
        error "clock $clock_name has no sinks"
    }
    return $sinks
}

proc statistics {values} {
    if {[llength $values] == 0} {
        error "no arrivals to summarize"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

foreach clock_name $clocks {
    set sinks($clock_name) [clock_sinks $clock_name]
}

# ------------------------------------------------------------------------------
# Schedule groups
# ------------------------------------------------------------------------------

# Sourced in a procedure of its own, so that its variables cannot change this
# script's own
proc read_schedule {path} {
    source $path
    return [list $skew_schedule $skew_group_tolerance $skew_target_limit]
}
lassign [read_schedule [measure_file SKEW_SCHEDULE]] skew_schedule skew_group_tolerance skew_target_limit

set scheduled {}
dict for {group spec} $skew_schedule {
    foreach key {clock cells count targets} {
        if {![dict exists $spec $key]} {
            error "group $group has no $key"
        }
    }
    set group_clock [dict get $spec clock]
    if {$group_clock ni $clocks} {
        error "group $group is on $group_clock, which is not measured"
    }
    if {![dict exists [dict get $spec targets] $corner]} {
        error "group $group has no target at $corner"
    }

    set members {}
    set instances {}
    dict for {pin sink} $sinks($group_clock) {
        if {[string match [dict get $spec cells] [lindex $sink 2]]} {
            dict set members $pin [lindex $sink 0]
            dict set instances [lindex $sink 3] 1
        }
    }
    if {[dict size $instances] != [dict get $spec count]} {
        error "group $group has [dict size $instances] cells of [dict get $spec cells], expected [dict get $spec count]"
    }
    dict set group_members $group $members
    foreach pin [dict keys $members] {
        dict set scheduled $pin $group
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_line "Clock report at $corner"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" constraints $constraints]
report_line [format "%-14s %s" parasitics $parasitics_note]
report_line [format "%-14s %s" arrival "from the clock port, midway between early and late, in ps"]
report_line

report_line "Insertion delay at every sink (flops, macro clock pins)"
report_line
report_line [format "%-10s %7s %8s %8s %8s %7s  %s" clock sinks min mean max limit verdict]
foreach clock_name $clocks {
    set arrivals [lmap sink [dict values $sinks($clock_name)] { lindex $sink 0 }]
    lassign [statistics $arrivals] least mean most
    set verdict [judge "$clock_name insertion delay" $most $insertion_limit ps]
    report_line [format "%-10s %7d %8.1f %8.1f %8.1f %7s  %s" \
        $clock_name [llength $arrivals] $least $mean $most $insertion_limit $verdict]
}
report_line

report_line "Skew among the flops outside the schedule"
report_line
report_line [format "%-10s %7s %8s %8s %8s %8s %7s  %s" clock flops min mean max skew limit verdict]
foreach clock_name $clocks {
    set arrivals {}
    dict for {pin sink} $sinks($clock_name) {
        if {[lindex $sink 1] eq "flop" && ![dict exists $scheduled $pin]} {
            lappend arrivals [lindex $sink 0]
        }
    }
    lassign [statistics $arrivals] least mean most
    set nominal($clock_name) $mean
    set verdict [judge "$clock_name skew" [expr {$most - $least}] $skew_limit ps]
    report_line [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f %7s  %s" \
        $clock_name [llength $arrivals] $least $mean $most [expr {$most - $least}] $skew_limit $verdict]
}
report_line

# A member passes within the tolerance of its target, and a target within the
# bound of nominal. The table is written in reStructuredText for the documents.
report_line "Scheduled groups against nominal (mean of the flops outside the schedule)"
report_line
set rule "================  ======  ======  ======  ======  ======  ======="
report_line $rule
report_line "Group             Corner  Target  Min     Mean    Max     Verdict"
report_line $rule
dict for {group spec} $skew_schedule {
    set group_clock [dict get $spec clock]
    set target [dict get [dict get $spec targets] $corner]
    set offsets [lmap arrival [dict values [dict get $group_members $group]] {
        expr {$arrival - $nominal($group_clock)}
    }]
    lassign [statistics $offsets] least mean most

    set worst [expr {max(abs($least - $target), abs($most - $target))}]
    set window [judge "$group off its target by" $worst $skew_group_tolerance ps]
    set bound  [judge "$group target from nominal" [expr {abs($target)}] $skew_target_limit ps]
    set verdict [expr {$window eq "pass" && $bound eq "pass" ? "pass" : "FAIL"}]
    report_line [format "%-16s  %-6s  %6.0f  %6.1f  %6.1f  %6.1f  %s" \
        $group $corner $target $least $mean $most $verdict]
}
report_line $rule
report_line
report_line [format "Nominal is %s, with a tolerance of %s ps on every member and a bound of %s ps on each target." \
    [join [lmap clock_name $clocks { format "%.1f ps on %s" $nominal($clock_name) $clock_name }] ", "] \
    $skew_group_tolerance $skew_target_limit]

report_line
report_line "Members, arrival and offset from nominal"
report_line
dict for {group members} $group_members {
    set group_clock [dict get [dict get $skew_schedule $group] clock]
    foreach pin [lsort -dictionary [dict keys $members]] {
        set arrival [dict get $members $pin]
        report_line [format "%-16s  %-56s %8.1f %8.1f" $group $pin $arrival [expr {$arrival - $nominal($group_clock)}]]
    }
}

finish_report "clock_report $corner"
