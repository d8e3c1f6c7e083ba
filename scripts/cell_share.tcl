# ==============================================================================
# cell_share.tcl - share of standard cells by threshold voltage
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set database [measure_file MEASURE_DB]
set flavours [measure_input VT_FLAVOURS]
set limited  [measure_input SLVT_FLAVOUR]
set limit    [measure_number SLVT_LIMIT]

if {[llength $flavours] % 2 != 0 || ![dict exists $flavours $limited]} {
    error "VT_FLAVOURS must pair names with master patterns and name $limited"
}

read_db $database

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

# Every logic cell must fall in exactly one flavour, so that a pattern that
# matches nothing cannot read as a share of zero.
set cells 0
dict for {flavour master_pattern} $flavours {
    set count($flavour) 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    incr cells
    set matched {}
    dict for {flavour master_pattern} $flavours {
        if {[string match $master_pattern [$master getName]]} {
            lappend matched $flavour
        }
    }
    if {[llength $matched] != 1} {
        error "[$master getName] falls in [llength $matched] flavours of VT_FLAVOURS"
    }
    incr count($matched)
}
if {$cells == 0} {
    error "$database has no standard cells"
}

set share [expr {100.0 * $count($limited) / $cells}]
set verdict [judge "$limited share" $share $limit %]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_line "Standard cells by threshold voltage"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" cells "logic cells by LEF class, without macros, fill, decap and tap cells"]
report_line
report_line [format "%-8s %-18s %9s %9s" flavour masters cells share]
dict for {flavour master_pattern} $flavours {
    report_line [format "%-8s %-18s %9d %8.2f%%" $flavour $master_pattern $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}]]
}
report_line [format "%-8s %-18s %9d" all "" $cells]
report_line
report_line [format "%-27s %8.2f %%   limit %s %%   %s" "$limited share" $share $limit $verdict]

finish_report cell_share
