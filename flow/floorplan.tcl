# ==============================================================================
# floorplan.tcl - outline, macros, keep-outs, taps, pins and grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist and libraries
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(DESIGN_NAME)

# Ideal clocks until the tree is built
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die, core and macro slots as worked out by floorplan.py
source $::env(LAYOUT_DIR)/floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source [file dirname [info script]]/scan.tcl
scan_swap

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_in_slots {master slots} {
    set names [instances_of $master]
    if {[llength $names] != [llength $slots]} {
        error "[llength $names] instances of $master for [llength $slots] slots"
    }
    foreach name $names slot $slots {
        lassign $slot x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set inst [[ord::get_db_block] findInst $name]
        $inst setPlacementStatus FIRM
        puts [format "macro %-60s %9.3f %9.3f %s" $name $x $y $orient]
    }
}

# Directory banks west to east, three macros a bank, pins facing the channels
place_in_slots $::env(DIR_MACRO) $dir_slots

# Intervention buffer beside the data ring outputs
place_in_slots $::env(BUF_MACRO) $buf_slots

# Every macro inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
}

# ------------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------------

set tap_master $::env(TAP_CELL_NAME)
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

proc touches {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# The spare width between the backs of neighbouring pairs holds no logic: its
# rows and their end caps are removed and a blockage keeps the placer out.
set dbu [$block getDbUnitsPerMicron]
set cleared_rows 0
set cleared_caps 0
foreach gap $dir_gaps {
    set area {}
    foreach value $gap {
        lappend area [expr {round($value * $dbu)}]
    }
    foreach row [$block getRows] {
        if {[touches [$row getBBox] $area]} {
            odb::dbRow_destroy $row
            incr cleared_rows
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [touches [$inst getBBox] $area]} {
            odb::dbInst_destroy $inst
            incr cleared_caps
        }
    }
    create_blockage -region $gap
}
puts "gaps cleared: $cleared_rows rows, $cleared_caps end caps"

# Channel rows are shorter than the tap pitch. Any that the tap step leaves
# bare gets a tap of its own.
set tap [[ord::get_db] findMaster $tap_master]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set added 0
foreach channel [concat $dir_channels $buf_channels] {
    set area {}
    foreach value $channel {
        lappend area [expr {round($value * $dbu)}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![touches $box $area]} continue
        set tapped 0
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set tapped 1
                }
            }
        }
        if {$tapped} continue
        set inst [odb::dbInst_create $block $tap "channel_tap_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}
puts "channel taps added: $added"

# ------------------------------------------------------------------------------
# Pins and power grid
# ------------------------------------------------------------------------------

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
