# ==============================================================================
# ideal_skew.tcl - planned directory macro clock advance
# ==============================================================================

# Sourced after the sign-off constraints while clocks are still ideal, so that
# placement times the S1 and S2 paths against the skew schedule the clock tree
# will build. It stays out of the sign-off constraints, which see the built
# tree and nothing else.

source [file join [file dirname [info script]] skew_schedule.tcl]

if {![info exists ideal_skew_corner]} {
    set ideal_skew_corner SS
}

# ------------------------------------------------------------------------------
# Scheduled clock pins
# ------------------------------------------------------------------------------

dict for {group spec} $skew_schedule {
    set clock_pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name == [dict get $spec cells]"] {
        lappend clock_pins [get_pins -of_objects $macro -filter "direction == input && name == clk"]
    }
    if {[llength $clock_pins] != [dict get $spec count]} {
        error "ideal_skew.tcl: group $group has [llength $clock_pins] clock pins, expected [dict get $spec count]"
    }
    set advance [dict get [dict get $spec targets] $ideal_skew_corner]
    foreach clock_pin $clock_pins {
        set_clock_latency $advance $clock_pin
    }
    puts "ideal_skew.tcl: group $group at $advance ps ($ideal_skew_corner)"
}
