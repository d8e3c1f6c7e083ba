# ==============================================================================
# hold_buffers.tcl - hold buffer area over standard-cell area
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set database [measure_file MEASURE_DB]
set pattern  [measure_input HOLD_BUFFER_NAMES]
set limit    [measure_number HOLD_BUFFER_LIMIT]

read_db $database

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------

# Hold repair names each buffer it inserts hold<N>, and a later resize keeps
# the name. The flow runs hold repair with the fast corner loaded.
set logic_cells 0
set logic_area  0.0
set hold_cells  0
set hold_area   0.0
set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    set area [master_area $master]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp -- $pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}

if {$logic_cells == 0} {
    error "$database has no standard cells"
}
if {$hold_cells == 0} {
    error "no instance of $database is named as a hold buffer ($pattern)"
}

set share [expr {100.0 * $hold_area / $logic_area}]
set verdict [judge "hold buffer share" $share $limit %]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_line "Hold buffers over standard-cell area"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" "hold buffers" "instances named $pattern by hold repair, run with the fast corner loaded"]
report_line [format "%-14s %s" "cell area" "logic cells by LEF class, without macros, fill, decap and tap cells"]
report_line
report_line [format "%-22s %9s %12s" "" cells "area (um2)"]
report_line [format "%-22s %9d %12.1f" "standard cells" $logic_cells $logic_area]
report_line [format "%-22s %9d %12.1f" "hold buffers" $hold_cells $hold_area]
dict for {master count} [lsort -stride 2 -index 0 $hold_masters] {
    report_line [format "%-22s %9d" "  $master" $count]
}
report_line
report_line [format "%-22s %8.2f %%   limit %s %%   %s" "hold buffer share" $share $limit $verdict]

finish_report hold_buffers
