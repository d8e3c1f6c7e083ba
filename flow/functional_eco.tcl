# ==============================================================================
# functional_eco.tcl - functional patch on the signed-off routed layout
# ==============================================================================

source $::env(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Corners, modes and start database
# ------------------------------------------------------------------------------

define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(ECO_START_DB)

source $::env(SET_RC_TCL)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
hook_extract_for_timing $::env(EXTRACTION_RULES)
read_sdc -mode func $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_max_fanout $::env(MAX_FANOUT) [current_design]
set shift_parasitics [list hook_extract_for_timing $::env(EXTRACTION_RULES)]
source [file join [file dirname [info script]] shift_mode.tcl]

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
file mkdir $reports

set start_setup [sta::worst_slack -max -corner SS]
set start_hold  [sta::worst_slack -min -corner FF]

# Every cell of the start layout keeps its place and size: only the patch's
# own cells and the buffers that repair adds may move.
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [$inst getName]
    set is_start([$inst getName]) 1
    set start_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

# Start cells that a step moved go back to their places; returns the nets
# of those cells, which are routed again
proc restore_start_places {} {
    global start_place
    set block [ord::get_db_block]
    set nets {}
    foreach name [array names start_place] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set place [concat [$inst getLocation] [$inst getOrient]]
        if {$place eq $start_place($name)} continue
        lassign $start_place($name) x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts "functional_eco.tcl: start cell $name moved by a step, put back"
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source $::env(ECO_EDIT)
puts "functional_eco.tcl: [llength $eco_added] cells added and [llength $eco_removed] removed by the patch"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain links run through buffers, hold buffers and the inverter pairs of
# repair
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

# A net carries the chain on when it reaches a scan input or a scan output
# port, through buffers only
proc carries_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [carries_chain [$out getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The scan input (or scan output port) that a register's chain link ends on,
# with the net that now reaches it
proc chain_successor {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list bterm $bterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list iterm $iterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [carries_chain [$out getNet]]} {
                return [chain_successor [$out getNet]]
            }
        }
    }
    return {}
}

# Chains as they now stand, in the flow's report format
proc next_in_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [carries_chain [$out getNet]]} {
                    return [next_in_chain [$out getNet]]
                }
            }
        }
    }
    return {}
}

proc write_chains {start_report report} {
    set block [ord::get_db_block]
    set source [open $start_report]
    gets $source header
    set clocks {}
    while {[gets $source line] >= 0} {
        dict set clocks [lindex $line 0] [lindex $line 1]
    }
    close $source
    set out [open $report w]
    puts $out $header
    dict for {chain clock} $clocks {
        set net [[$block findBTerm $chain] getNet]
        set flops {}
        while 1 {
            set step [next_in_chain $net]
            if {$step eq ""} {
                error "functional_eco.tcl: chain $chain ends on no scan output after [llength $flops] registers"
            }
            lassign $step kind item
            if {$kind eq "port"} break
            lappend flops [$item getName]
            set net [[$item findITerm QN] getNet]
        }
        puts $out [format "%-14s %-9s %6d  %-40s %s" $chain $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, a few
# times over so that chains of new cells follow their ends. Nets of more than
# 40 pins count only for a cell that has no other placed neighbour.
proc neighbour_centre {inst} {
    foreach limit {40 100000} {
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} continue
                set box [$peer getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return {}
}

set new_cells {}
foreach name $eco_added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_cells {
        set centre [neighbour_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "functional_eco.tcl: new cell [$inst getName] has no placed neighbour"
    }
}

# ------------------------------------------------------------------------------
# Scan stitch of the new registers
# ------------------------------------------------------------------------------

# The start layout's chains, each with its clock and its registers in order
proc start_chains {start_report} {
    set block [ord::get_db_block]
    set source [open $start_report]
    gets $source header
    set chains [dict create]
    while {[gets $source line] >= 0} {
        set chain [lindex $line 0]
        set net [[$block findBTerm $chain] getNet]
        set flops {}
        while 1 {
            set step [next_in_chain $net]
            if {$step eq ""} {
                error "functional_eco.tcl: start chain $chain ends on no scan output after [llength $flops] registers"
            }
            lassign $step kind item
            if {$kind eq "port"} break
            lappend flops $item
            set net [[$item findITerm QN] getNet]
        }
        if {[llength $flops] != [lindex $line 2]} {
            error "functional_eco.tcl: start chain $chain has [llength $flops] registers, its report [lindex $line 2]"
        }
        dict set chains $chain [list [lindex $line 1] $flops]
    }
    close $source
    return $chains
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new register joins a chain of its clock, the chains of which must stay
# within one register of each other: the shortest one, and of those the one
# with a register nearest the new register's start place (the mean of its
# logic's), right after that register. Only the successor's scan input moves,
# since buffers on the old link can also carry that register's output to
# logic.
set chains [start_chains $::env(ECO_START_CHAINS)]
set chain_of [dict create]
dict for {chain entry} $chains {
    foreach flop [lindex $entry 1] {
        dict set chain_of [$flop getName] $chain
    }
}
set stitched 0
foreach pair $eco_registers {
    lassign $pair name anchor
    if {![dict exists $chain_of $anchor]} {
        error "functional_eco.tcl: register $anchor is on no start chain"
    }
    set clock [lindex [dict get $chains [dict get $chain_of $anchor]] 0]
    set flop [$block findInst $name]
    set best {}
    dict for {chain entry} $chains {
        lassign $entry chain_clock flops
        if {$chain_clock ne $clock} continue
        set nearest {}
        foreach member $flops {
            set d [distance $member $flop]
            if {$nearest eq "" || $d < [lindex $nearest 0]} {
                set nearest [list $d $member]
            }
        }
        set key [list [llength $flops] [lindex $nearest 0]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
            ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
            set best [list $key $chain [lindex $nearest 1]]
        }
    }
    lassign $best - chain after
    set after_out [[$after findITerm QN] getNet]
    set link [chain_successor $after_out]
    if {$link eq ""} {
        error "functional_eco.tcl: register [$after getName] carries no chain"
    }
    lassign $link kind term link_net
    set flop_out [[$flop findITerm QN] getNet]
    $term disconnect
    $term connect $flop_out
    [$flop findITerm SI] connect $link_net
    lappend eco_touched [$link_net getName] [$flop_out getName]
    # The chain's order, with the new register after the one it follows
    lassign [dict get $chains $chain] chain_clock flops
    set at [lsearch -exact $flops $after]
    dict set chains $chain [list $chain_clock [linsert $flops [expr {$at + 1}] $flop]]
    dict set chain_of $name $chain
    puts "functional_eco.tcl: $name into $chain after [$after getName]"
    incr stitched
}
puts "functional_eco.tcl: $stitched registers stitched into chains"

# Buffers of the old links that now drive nothing
set swept 1
while {$swept > 0} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend eco_touched [[$iterm getNet] getName]
                }
            }
            lappend eco_removed [$inst getName]
            odb::dbInst_destroy $inst
            incr swept
        }
    }
}

# The new cells that are left
set new_cells {}
foreach name $eco_added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend new_cells $inst
    }
}


proc legalize_new {start_cells} {
    set block [ord::get_db_block]
    set locked {}
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# The global placer then spreads the new cells among the locked ones, since
# cells that all start at the mean of their neighbours crowd a few rows
proc spread_new {start_cells density} {
    set block [ord::get_db_block]
    set locked {}
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_placement -incremental -routability_driven -density $density
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
if {$::env(ECO_SPREAD_DENSITY) > 0} {
    spread_new $start_cells $::env(ECO_SPREAD_DENSITY)
} else {
    legalize_new $start_cells
}
set restored [restore_start_places]
if {[llength $restored] > 0} {
    lappend eco_touched {*}$restored
    legalize_new $start_cells
    if {[llength [restore_start_places]] > 0} {
        error "functional_eco.tcl: start cells still off their places after the placement of the patch"
    }
}

# ------------------------------------------------------------------------------
# Clock leaves of the new registers
# ------------------------------------------------------------------------------

# The patch hangs each new register on its clock anchor's leaf net. Eleven new
# registers on one leaf took that leaf's sinks over the insertion limit, so
# each new register takes instead the leaf of the same clock tree whose driver
# is nearest to its place. A leaf is a clock net driven by a buffer that
# clocks registers and no macro; two leaves are of one tree where the buffers
# above them lead to the same net.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root $name
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                set root [clock_root $input]
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

proc clock_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver {}
        set registers 0
        set macros 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* [$master getName]]} {
                    set driver $inst
                }
            } elseif {[$master isBlock]} {
                incr macros
            } elseif {[$master isSequential]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && $macros == 0} {
            lappend leaves [list $net $driver [clock_root $net]]
        }
    }
    return $leaves
}

set leaves [clock_leaves]
foreach pair $eco_registers {
    set flop [$block findInst [lindex $pair 0]]
    set clock_pin [$flop findITerm CLK]
    set anchor_leaf [$clock_pin getNet]
    set root [clock_root $anchor_leaf]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root
        if {$leaf_root ne $root} continue
        set d [distance $driver $flop]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $net]
        }
    }
    if {$best eq ""} {
        error "functional_eco.tcl: no leaf of clock tree $root for [$flop getName]"
    }
    set leaf [lindex $best 1]
    if {$leaf ne $anchor_leaf} {
        $clock_pin disconnect
        $clock_pin connect $leaf
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "functional_eco.tcl: [$flop getName] clocked by [$leaf getName], [format %.1f [expr {double([lindex $best 0]) / $unit}]] um from its driver"
}

# Nets whose pins changed or whose cells moved are routed again
proc reroute_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend eco_touched [[$iterm getNet] getName]
        }
    }
}

# The signal nets of the cells around the patch lose their wires as well, so
# that the router may move them aside for the patch's wires rather than
# route those around wires it may not touch. A cell is around the patch where
# its outline comes within the radius of a new cell's outline. Clock nets keep
# their wires.
proc neighbour_nets {insts radius} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {int(2 * $unit)}]
    set reach [expr {int(round($radius * $unit))}]
    # New cells' outlines, widened by the radius, by the 2 um tiles they touch
    set tiles [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set wide [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        lassign $wide x0 y0 x1 y1
        for {set x [expr {$x0 / $step}]} {$x <= $x1 / $step} {incr x} {
            for {set y [expr {$y0 / $step}]} {$y <= $y1 / $step} {incr y} {
                dict lappend tiles $x,$y $wide
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set ax0 [$box xMin]
        set ay0 [$box yMin]
        set ax1 [$box xMax]
        set ay1 [$box yMax]
        set near 0
        for {set x [expr {$ax0 / $step}]} {$x <= $ax1 / $step && !$near} {incr x} {
            for {set y [expr {$ay0 / $step}]} {$y <= $ay1 / $step && !$near} {incr y} {
                if {![dict exists $tiles $x,$y]} continue
                foreach wide [dict get $tiles $x,$y] {
                    lassign $wide x0 y0 x1 y1
                    if {$ax0 < $x1 && $ax1 > $x0 && $ay0 < $y1 && $ay1 > $y0} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}
if {$::env(ECO_NEIGHBOUR_RADIUS) > 0} {
    set neighbours [neighbour_nets $new_cells $::env(ECO_NEIGHBOUR_RADIUS)]
    puts "functional_eco.tcl: [llength $neighbours] nets of cells within $::env(ECO_NEIGHBOUR_RADIUS) um of the patch lose their wires"
    lappend eco_touched {*}$neighbours
}
set rerouted [reroute_nets $eco_touched]
global_route -end_incremental
puts "functional_eco.tcl: $rerouted nets to route again"

# ------------------------------------------------------------------------------
# Route the patch
# ------------------------------------------------------------------------------

# The router can end with a violation between a patched net and a wire that
# it did not route again, often a clock trunk. Both nets then lose their
# wires and are routed once more, up to three times.
proc route_patch {reports name} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set report $reports/${name}_drc_$attempt.rpt
        detailed_route \
            -output_drc $report \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        set nets {}
        set source [open $report]
        foreach line [split [read $source] \n] {
            foreach {- net} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $net
            }
        }
        close $source
        if {[llength $nets] == 0} {
            return
        }
        puts "functional_eco.tcl: $name left violations on [llength [lsort -unique $nets]] nets, routed again"
        global_route -start_incremental
        foreach net [lsort -unique $nets] {
            set object [$block findNet $net]
            if {$object ne "NULL" && [$object getWire] ne "NULL"} {
                odb::dbWire_destroy [$object getWire]
            }
        }
        global_route -end_incremental
    }
    error "functional_eco.tcl: $name still leaves violations, see $report"
}
route_patch $reports functional_eco_route
write_db $::env(ECO_DIR)/patched.odb

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Cells of the start layout are neither resized nor removed, so that each of
# them stays where it was, and repair buffers the nets instead. Only the paths
# through the patch miss a margin that the start layout met.
hook_extract_for_timing $::env(EXTRACTION_RULES)
set patched_setup [sta::worst_slack -max -corner SS]
set patched_hold  [sta::worst_slack -min -corner FF]
report_checks -path_delay max -corner SS -through [get_pins -of_objects [get_cells $eco_added]] \
    -group_path_count 5 > $reports/functional_eco_patch_setup.rpt
report_checks -path_delay min -corner FF -through [get_pins -of_objects [get_cells $eco_added]] \
    -group_path_count 5 > $reports/functional_eco_patch_hold.rpt

set kept {}
foreach inst [$block getInsts] {
    if {[info exists is_start([$inst getName])]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
global_route -start_incremental
# The scan flops' scan inputs: the hold pass of the patch's margin leaves them,
# in the functional and the shift mode, to the scan pass, which holds them to
# the start layout's margin (ECO_HOLD_MARGIN).
set scan_pins [get_pins -quiet */SI]
if {[llength $scan_pins] == 0} {
    error "functional_eco: no scan input pin found for the hold repair"
}
puts "functional_eco: [llength $scan_pins] scan inputs left to the scan hold pass"
# The clock tree and the start cells' places stay, and hold is repaired only
# where it misses, so that paths away from the patch keep their wires.
hook_repair_patch $::env(PATCH_SETUP_MARGIN) $::env(PATCH_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(SCAN_ENABLE) $scan_pins {func shift}
# The patch lengthens paths through start cells that may not move or grow.
# Logic cells of the start layout outside the clock tree may still take a
# faster threshold voltage, which keeps their size and place; hold is then
# repaired again with every start cell kept.
set swappable {}
foreach inst $kept {
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]])} {
            set clock 1
        }
    }
    if {!$clock} {
        $inst setDoNotTouch 0
        lappend swappable $inst
    }
}
hook_repair_threshold $::env(PATCH_SETUP_MARGIN)
foreach inst $swappable {
    $inst setDoNotTouch 1
}
# Slew, capacitance and fanout first, since their buffers change the delays
# that the last setup and hold passes then see
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
hook_repair_design $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
hook_repair_patch $::env(PATCH_SETUP_MARGIN) $::env(PATCH_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(SCAN_ENABLE) $scan_pins {func shift}
foreach inst $kept {
    $inst setDoNotTouch 0
}

foreach name $eco_added {
    set is_patch($name) 1
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![info exists is_start([$inst getName])] && ![info exists is_patch([$inst getName])]} {
        lappend repair_cells $inst
    }
}
set repair_nets {}
foreach inst $repair_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend repair_nets [[$iterm getNet] getName]
        }
    }
}
# Repair's own legalizing can shift a start cell by a site beside a buffer
# it places; such cells go back, and the new cells are legalized around them
set restored_nets [restore_start_places]
if {[llength $repair_cells] > 0 || [llength $restored_nets] > 0} {
    legalize_new $start_cells
    if {[llength [restore_start_places]] > 0} {
        error "functional_eco.tcl: start cells still off their places after the repair"
    }
    reroute_nets [concat $repair_nets $restored_nets]
}
global_route -end_incremental
puts "functional_eco.tcl: [llength $repair_cells] cells added by repair"
if {[llength $repair_cells] > 0} {
    route_patch $reports functional_eco_repair_route
}

# Antennas of the nets routed again
if {[check_antennas] > 0} {
    repair_antennas
    route_patch $reports functional_eco_antenna_route
}

# ------------------------------------------------------------------------------
# Fill, supplies and results
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_chains $::env(ECO_START_CHAINS) $reports/scan_chains.rpt
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v

hook_extract_for_timing $::env(EXTRACTION_RULES)
set summary [open $reports/functional_eco_summary.rpt w]
puts $summary [format "%-28s %.1f ps" "start setup slack SS" $start_setup]
puts $summary [format "%-28s %.1f ps" "start hold slack FF" $start_hold]
puts $summary [format "%-28s %.1f ps" "patched setup slack SS" $patched_setup]
puts $summary [format "%-28s %.1f ps" "patched hold slack FF" $patched_hold]
puts $summary [format "%-28s %.1f ps" "worst setup slack SS" [sta::worst_slack -max -corner SS]]
puts $summary [format "%-28s %.1f ps" "worst hold slack FF" [sta::worst_slack -min -corner FF]]
puts $summary [format "%-28s %.1f ps" "shift hold slack SS" [sta::worst_slack -min -corner shift_SS]]
puts $summary [format "%-28s %.1f ps" "shift hold slack FF" [sta::worst_slack -min -corner shift_FF]]
puts $summary [format "%-28s %d" "patch cells added" [llength $eco_added]]
puts $summary [format "%-28s %d" "patch cells removed" [llength $eco_removed]]
puts $summary [format "%-28s %d" "repair cells added" [llength $repair_cells]]
puts $summary [format "%-28s %d" "registers stitched" $stitched]
puts $summary [format "%-28s %d" "nets routed again" $rerouted]
puts $summary [format "%-28s %d" "instances" [llength [$block getInsts]]]
close $summary
report_checks -path_delay max -corner SS -through [get_pins -of_objects [get_cells -quiet $eco_added]] \
    -group_path_count 10 > $reports/functional_eco_setup_paths.rpt
report_checks -path_delay min -corner FF -through [get_pins -of_objects [get_cells -quiet $eco_added]] \
    -group_path_count 10 > $reports/functional_eco_hold_paths.rpt
