# ==============================================================================
# read_path_slack.tcl - scheduled macro paths with and without their advance
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set corner       [measure_input MEASURE_CORNER]
set database     [measure_file MEASURE_DB]
set constraints  [measure_file MEASURE_SDC]
set parasitics   [measure_input MEASURE_PARASITICS]
set clock_report [measure_file CLOCK_REPORT]

# ------------------------------------------------------------------------------
# Nominal from the clock report
# ------------------------------------------------------------------------------

# The clock report of the same database and corner gives nominal, so that both
# reports measure against one figure.
set report [open $clock_report]
set text [read $report]
close $report
if {![regexp -line {^Clock report at (\S+)$} $text -> report_corner] || $report_corner ne $corner} {
    error "$clock_report is no clock report at $corner"
}
if {![regexp -line {^database\s+(\S+)$} $text -> report_database]
        || [file normalize $report_database] ne [file normalize $database]} {
    error "$clock_report measured another database than $database"
}

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

read_corner_libraries
read_db $database

set ::clock_tree_built 1
read_sdc $constraints
set parasitics_note [load_parasitics $database $parasitics]

proc read_schedule {path} {
    source $path
    return $skew_schedule
}
set skew_schedule [read_schedule [measure_file SKEW_SCHEDULE]]

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------

set members {}
dict for {group spec} $skew_schedule {
    set clock_name [dict get $spec clock]
    if {![regexp "(\[0-9.\]+) ps on $clock_name\\M" $text -> nominal($group)]} {
        error "$clock_report gives no nominal for $clock_name"
    }
    set cells [get_cells -hierarchical -filter "ref_name == [dict get $spec cells]"]
    if {[llength $cells] != [dict get $spec count]} {
        error "group $group has [llength $cells] cells of [dict get $spec cells], expected [dict get $spec count]"
    }
    foreach cell $cells {
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
        if {[llength $clock_pins] != 1} {
            error "[get_full_name $cell] has [llength $clock_pins] clock pins, expected one"
        }
        set clock_pin [lindex $clock_pins 0]
        set arrival [sink_arrival $clock_pin $clock_name rise]
        if {$arrival eq ""} {
            error "no arrival of $clock_name at [get_full_name $clock_pin]"
        }
        dict set members [get_full_name $cell] [dict create group $group clock $clock_name \
            clock_pin $clock_pin data_pins $data_pins offset [expr {$arrival - $nominal($group)}]]
    }
}

# Worst setup path from the member's clock pin (S2, read data) and into its
# other inputs (S1, address, enables and write data)
proc worst_paths {cell} {
    set member [dict get $::members $cell]
    set read [lindex [find_timing_paths -from [dict get $member clock_pin] -path_delay max] 0]
    set write [lindex [find_timing_paths -to [dict get $member data_pins] -path_delay max] 0]
    if {$read eq "" || $write eq ""} {
        error "no timed path from or into $cell"
    }
    return [list [get_property $read slack] [get_full_name [get_property $read endpoint]] \
        [get_property $write slack] [get_full_name [get_property $write startpoint]]]
}

foreach cell [dict keys $members] {
    set with($cell) [worst_paths $cell]
}

# ------------------------------------------------------------------------------
# Advance removed
# ------------------------------------------------------------------------------

# Each member's last clock wire is lengthened by its advance. The launch and
# capture then move by exactly the advance, while the clock path that the
# member shares with its registers, and so the pessimism removal, stays as
# built. The net derates are symmetric, so the wire delay is the difference of
# the midway arrivals.
foreach cell [dict keys $members] {
    set member [dict get $members $cell]
    set clock_pin [dict get $member clock_pin]
    set clock_name [dict get $member clock]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "the clock net of [get_full_name $clock_pin] has [llength $driver] drivers"
    }
    set wire [expr {[sink_arrival $clock_pin $clock_name rise] - [sink_arrival $driver $clock_name rise]}]
    set_assigned_delay -net -rise -from $driver -to $clock_pin [expr {$wire - [dict get $member offset]}]
}

set moved 0.0
foreach cell [dict keys $members] {
    set member [dict get $members $cell]
    set group [dict get $member group]
    set arrival [sink_arrival [dict get $member clock_pin] [dict get $member clock] rise]
    set moved [expr {max($moved, abs($arrival - $nominal($group)))}]
    set without($cell) [worst_paths $cell]
}
set verdict [judge "member off nominal with its advance removed" $moved 0.5 ps]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_line "Scheduled macro paths with and without the advance at $corner"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" constraints $constraints]
report_line [format "%-14s %s" parasitics $parasitics_note]
report_line [format "%-14s %s" nominal "[join [lmap group [dict keys $skew_schedule] { format {%.1f ps (%s)} $nominal($group) $group }] {, }], from $clock_report"]
report_line [format "%-14s %s" "without" "each member's last clock wire lengthened by its advance, to nominal midway between early and late"]
report_line [format "%-14s %s" "S2 read" "worst setup slack from the member's clock pin"]
report_line [format "%-14s %s" "S1 into" "worst setup slack into the member's other inputs"]
report_line

set rule "================  =============================================  ======  =======  =======  =======  ======="
report_line $rule
report_line "Group             Member                                         Offset  S2 with  S2 w/o   S1 with  S1 w/o"
report_line $rule
set worst_read_with    {}
set worst_read_without {}
set worst_into_with    {}
set worst_into_without {}
foreach cell [lsort -dictionary [dict keys $members]] {
    lassign $with($cell) read_with read_end into_with into_start
    lassign $without($cell) read_without - into_without -
    report_line [format "%-16s  %-45s  %6.1f  %7.1f  %7.1f  %7.1f  %7.1f" \
        [dict get $members $cell group] $cell [dict get $members $cell offset] \
        $read_with $read_without $into_with $into_without]
    if {$worst_read_with eq "" || $read_with < [lindex $worst_read_with 0]} {
        set worst_read_with [list $read_with $cell $read_end]
    }
    if {$worst_read_without eq "" || $read_without < [lindex $worst_read_without 0]} {
        set worst_read_without [list $read_without $cell [lindex $without($cell) 1]]
    }
    if {$worst_into_with eq "" || $into_with < [lindex $worst_into_with 0]} {
        set worst_into_with [list $into_with $cell $into_start]
    }
    if {$worst_into_without eq "" || $into_without < [lindex $worst_into_without 0]} {
        set worst_into_without [list $into_without $cell [lindex $without($cell) 3]]
    }
}
report_line $rule
report_line
report_line "Worst paths, slack in ps"
report_line
report_line [format "S2 read with the advance     %7.1f  %s to %s" {*}$worst_read_with]
report_line [format "S2 read without the advance  %7.1f  %s to %s" {*}$worst_read_without]
report_line [format "S1 into with the advance     %7.1f  %s from %s" {*}$worst_into_with]
report_line [format "S1 into without the advance  %7.1f  %s from %s" {*}$worst_into_without]
report_line
report_line [format "Largest distance from nominal with the advance removed: %.2f ps (%s)." $moved $verdict]

finish_report "read_path_slack $corner"
