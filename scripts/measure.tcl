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
