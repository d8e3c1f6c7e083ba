# ==============================================================================
# hold_buffers.tcl - hold buffer share and its path classes
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set database [measure_file MEASURE_DB]
set pattern  [measure_input HOLD_BUFFER_NAMES]
set limit    [measure_number HOLD_BUFFER_LIMIT]

read_db $database
set block [ord::get_db_block]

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
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    set area [master_area $master]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp -- $pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
        lappend hold_buffers $inst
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
# Classes
# ------------------------------------------------------------------------------

# Endpoint pins are written MASTER/PIN, with the bit index of a bus pin left
# out, and matched as globs. Classes are tried in this order, and a buffer
# whose cone reaches more than one is counted in the first.
set classes {
    macro {HOLD_MACRO_PINS "macro inputs"}
    scan  {HOLD_SCAN_PINS  "scan links"}
}
set through_cells [measure_input HOLD_THROUGH_CELLS]

proc pin_name {iterm} {
    set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
    return "[[[$iterm getInst] getMaster] getName]/$pin"
}

proc matches {name patterns} {
    foreach glob $patterns {
        if {[string match $glob $name]} {
            return 1
        }
    }
    return 0
}

# A pattern that matches no pin of the layout would leave its class empty
# and its buffers among the other paths, so it stops the measurement.
set used_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $used_pins [$master getName]/]} continue
    dict set used_pins [$master getName]/ 1
    foreach mterm [$master getMTerms] {
        dict set used_pins "[$master getName]/[regsub {\[[0-9]+\]$} [$mterm getName] {}]" [$mterm getIoType]
    }
}
dict for {class spec} $classes {
    lassign $spec variable label
    set class_pins($class) [measure_input $variable]
    foreach glob $class_pins($class) {
        set found 0
        dict for {name direction} $used_pins {
            if {$direction eq "INPUT" && [string match $glob $name]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "$variable: $glob matches no input pin of $database"
        }
    }
}
set found 0
foreach master_pin [dict keys $used_pins */] {
    if {[matches [string trimright $master_pin /] $through_cells]} {
        set found 1
        break
    }
}
if {!$found} {
    error "HOLD_THROUGH_CELLS: $through_cells matches no cell of $database"
}

# Endpoints of the forward cone through buffers and inverters, as a dict of
# class and a dict of endpoint names. A port is an endpoint of the other class.
proc cone_endpoints {start} {
    set endpoints {}
    set queue [list $start]
    set seen [dict create [$start getName] 1]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$inst getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                dict set endpoints other "port [$bterm getName]" 1
            }
            foreach sink [$net getITerms] {
                if {[$sink getIoType] ne "INPUT"} continue
                set cell [$sink getInst]
                set master [$cell getMaster]
                if {[cell_class $master] eq "logic" && [matches [$master getName] $::through_cells]} {
                    if {![dict exists $seen [$cell getName]]} {
                        dict set seen [$cell getName] 1
                        lappend queue $cell
                    }
                    continue
                }
                set name [pin_name $sink]
                set class other
                dict for {candidate spec} $::classes {
                    if {[matches $name $::class_pins($candidate)]} {
                        set class $candidate
                        break
                    }
                }
                dict set endpoints $class $name 1
            }
        }
    }
    return $endpoints
}

set class_order [concat [dict keys $classes] other]
foreach class $class_order {
    set class_cells($class) 0
    set class_area($class)  0.0
    set class_endpoints($class) {}
}
set mixed 0
foreach inst $hold_buffers {
    set endpoints [cone_endpoints $inst]
    if {[dict size $endpoints] == 0} {
        error "hold buffer [$inst getName] drives no endpoint"
    }
    if {[dict size $endpoints] > 1} {
        incr mixed
    }
    foreach class $class_order {
        if {[dict exists $endpoints $class]} break
    }
    incr class_cells($class)
    set class_area($class) [expr {$class_area($class) + [master_area [$inst getMaster]]}]
    if {$class ne "other"} {
        foreach name [dict keys [dict get $endpoints $class]] {
            dict incr class_endpoints($class) $name
        }
    }
}

if {[tcl::mathop::+ {*}[lmap class $class_order { set class_cells($class) }]] != $hold_cells} {
    error "the classes do not add up to the $hold_cells hold buffers"
}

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

set labels [dict create other "other paths"]
dict for {class spec} $classes {
    dict set labels $class [lindex $spec 1]
}
report_line "Hold buffers by the endpoints of their forward cone through buffers and inverters"
report_line
report_line [format "%-14s %s" "through" $through_cells]
dict for {class spec} $classes {
    report_line [format "%-14s %s" [lindex $spec 1] $class_pins($class)]
}
report_line [format "%-14s %s" "other paths" "every other endpoint, output ports and logic gate inputs included"]
report_line [format "%-14s %s" "order" "a buffer reaching several classes counts in the first of [join [lmap class $class_order { dict get $labels $class }] {, }] ($mixed buffers)"]
report_line
report_line [format "%-22s %9s %12s %9s" class cells "area (um2)" share]
foreach class $class_order {
    report_line [format "%-22s %9d %12.1f %7.2f %%" [dict get $labels $class] \
        $class_cells($class) $class_area($class) [expr {100.0 * $class_area($class) / $logic_area}]]
}
report_line [format "%-22s %9d %12.1f %7.2f %%" total $hold_cells $hold_area $share]
report_line
foreach class [dict keys $classes] {
    if {[dict size $class_endpoints($class)] == 0} continue
    report_line "Endpoint pins of the [dict get $labels $class] class, with the buffers reaching each"
    report_line
    dict for {name count} [lsort -stride 2 -index 0 $class_endpoints($class)] {
        report_line [format "%-40s %9d" "  $name" $count]
    }
    report_line
}
report_line [format "%-22s %8.2f %%   limit %s %%   %s" "hold buffer share" $share $limit $verdict]

finish_report hold_buffers
