# ==============================================================================
# measure.tcl - shared steps of the layout measurement scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc measure_input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc measure_file {name} {
    set path [measure_input $name]
    if {![file isfile $path] || ![file readable $path]} {
        error "$name: cannot read $path"
    }
    return $path
}

proc measure_number {name} {
    set value [measure_input $name]
    if {![string is double -strict $value]} {
        error "$name: $value is not a number"
    }
    return $value
}

proc read_corner_libraries {} {
    foreach lib [measure_input MEASURE_LIB_FILES] {
        if {![file readable $lib]} {
            error "MEASURE_LIB_FILES: cannot read $lib"
        }
        read_liberty $lib
    }
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# The LEF class decides. The kit gives its decap cells the class CORE SPACER,
# as it does its fill cells, so both count as fill.
proc cell_class {master} {
    switch -glob -- [$master getType] {
        BLOCK*           { return macro }
        CORE             -
        CORE_TIEHIGH     -
        CORE_TIELOW      { return logic }
        CORE_WELLTAP     { return tap }
        CORE_SPACER      { return fill }
        CORE_ANTENNACELL -
        ENDCAP*          { return physical }
        default {
            error "master [$master getName] has the LEF class [$master getType], which no count covers"
        }
    }
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Loads the parasitics of one kind (extract, spef or placement) and returns a
# note for the report
proc load_parasitics {database kind} {
    uplevel #0 [list source [measure_file SET_RC_TCL]]
    set block [ord::get_db_block]

    switch -- $kind {
        extract {
            set routed 0
            set unrouted_clock_nets 0
            foreach net [$block getNets] {
                if {[$net getWire] ne "NULL"} {
                    incr routed
                } elseif {[$net getSigType] eq "CLOCK"} {
                    incr unrouted_clock_nets
                }
            }
            if {$routed == 0} {
                error "$database has no routing to extract"
            }
            if {$unrouted_clock_nets > 0} {
                error "$database has $unrouted_clock_nets clock nets without routing"
            }
            set rules [measure_file MEASURE_RC_RULES]
            uplevel #0 [list source $::env(PNR_HOOKS)]
            hook_extract_for_timing $rules
            set note "extracted from $routed routed nets with [file tail $rules], its one corner at SS and FF alike"
        }
        spef {
            set spef [measure_file MEASURE_SPEF]
            read_spef $spef
            set note "read from $spef"
        }
        placement {
            estimate_parasitics -placement
            return "estimated from placement, not extracted"
        }
        default {
            error "MEASURE_PARASITICS is $kind, not extract, spef or placement"
        }
    }

    # Every driver on a clock net must have parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare_clock_drivers 0
    foreach line [split $text \n] {
        if {![string match " *" $line]} continue
        set name [string map {\\ ""} [string trim $line]]
        set slash [string last / $name]
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 $slash-1]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
        }
        if {$term eq "NULL"} {
            error "cannot find the unannotated driver $name"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            puts "no parasitics on the clock driver $name"
            incr bare_clock_drivers
        }
    }
    if {$bare_clock_drivers > 0} {
        error "$bare_clock_drivers clock drivers have no parasitics"
    }
    return $note
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrival of the triggering transition at a sink, midway between early and
# late, so that the symmetric derates cancel. Returns "" when the clock edge
# does not reach the pin.
proc sink_arrival {pin clock_name edge} {
    set clock [get_clocks $clock_name]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set head "($clock_name $mark) "
    set edge_time [expr {[lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]] * 1e12}]

    with_output_to_variable text { report_arrival $pin }
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        set found {}
        foreach {transition times} [string range $line [string length $head] end] {
            if {[scan $times %f:%f early late] == 2} {
                lappend found [expr {($early + $late) / 2.0 - $edge_time}]
            }
        }
        if {[llength $found] > 1} {
            error "[get_full_name $pin] takes both transitions from $clock_name $mark"
        }
        return [lindex $found 0]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Report and verdict
# ------------------------------------------------------------------------------

set measure_lines  {}
set measure_misses {}

proc report_line {{text ""}} {
    lappend ::measure_lines $text
}

# Judges a figure against its upper limit and returns the table's verdict
proc judge {what value limit unit} {
    if {![string is double -strict $value] || ![string is double -strict $limit]} {
        error "$what: no figure ($value against $limit)"
    }
    if {$value <= $limit} {
        return pass
    }
    lappend ::measure_misses [format "%s %.1f %s over the limit of %s %s" $what $value $unit $limit $unit]
    return FAIL
}

# Writes the report with its verdict line last, and exits 1 on any miss
proc finish_report {name} {
    if {[llength $::measure_misses]} {
        set verdict "$name: FAIL ([join $::measure_misses {; }])"
    } else {
        set verdict "$name: PASS"
    }
    report_line
    report_line $verdict

    set report [open [measure_input MEASURE_REPORT] w]
    puts $report [join $::measure_lines \n]
    close $report
    puts [join $::measure_lines \n]

    if {[llength $::measure_misses]} {
        exit 1
    }
}
