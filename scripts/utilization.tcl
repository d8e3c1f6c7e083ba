# ==============================================================================
# utilization.tcl - starting utilization of the floorplan
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set database  [measure_file FLOORPLAN_DB]
set target    [measure_number UTILIZATION_TARGET]
set tolerance [measure_number UTILIZATION_TOLERANCE]

read_db $database

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "$database has no core area"
}

foreach class {logic tap macro fill physical} {
    set cells($class) 0
    set area($class) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    incr cells($class)
    set area($class) [expr {$area($class) + [master_area $master]}]
}
foreach class {logic tap macro} {
    if {$cells($class) == 0} {
        error "$database has no $class cells"
    }
}

set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set utilization [expr {100.0 * $used / $core_area}]
set verdict [judge "utilization off its target by" [expr {abs($utilization - $target)}] $tolerance "points"]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_line "Utilization at the first floorplan"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" utilization "standard, tap and macro cell area over the core area"]
report_line
report_line [format "%-16s %9s %12s" "" cells "area (um2)"]
report_line [format "%-16s %9d %12.1f" "standard cells" $cells(logic) $area(logic)]
report_line [format "%-16s %9d %12.1f" "tap cells" $cells(tap) $area(tap)]
report_line [format "%-16s %9d %12.1f" "macros" $cells(macro) $area(macro)]
report_line [format "%-16s %9s %12.1f" "core" "" $core_area]
if {$cells(fill) + $cells(physical) > 0} {
    report_line [format "%-16s %9d %12.1f" "not counted" [expr {$cells(fill) + $cells(physical)}] \
        [expr {$area(fill) + $area(physical)}]]
}
report_line
report_line [format "%-16s %8.2f %%   target %s %% within %s points   %s" \
    utilization $utilization $target $tolerance $verdict]

finish_report utilization
