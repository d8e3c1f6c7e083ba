# ==============================================================================
# eco_picture.tcl - picture of the ECO layout and places of its cells
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture spans the die exactly, so that a cell's place maps to a pixel
set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [expr {double([$block getDefUnits])}]
set area  [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
                [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

# Cells that the start layout does not have
set start {}
set in_components 0
foreach line [split [read [open $::env(PICTURE_START_DEF)]] \n] {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set start $name 1
    }
}
set marks [open $::env(PICTURE_MARKS) w]
puts $marks "area $area"
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $start [$inst getName]]} continue
    set box [$inst getBBox]
    puts $marks [format "cell %.3f %.3f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] [$inst getName]]
    incr count
}
close $marks
puts "eco_picture.tcl: $count cells new to the start layout"

# Cells and macros without the signal wires, which would hide the marks
save_image -width 1600 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(PICTURE_PNG)
