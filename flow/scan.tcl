# ==============================================================================
# scan.tcl - scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

proc scan_twin {master} {
    foreach rule [split $::env(SCAN_SWAP)] {
        if {$rule eq ""} continue
        lassign [split $rule =] pattern replacement
        if {[regexp "^$pattern\$" $master]} {
            return [regsub "^$pattern\$" $master $replacement]
        }
    }
    return ""
}

proc has_pin {master name} {
    return [expr {[$master findMTerm $name] ne "NULL"}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [has_pin $master CLK] && ![has_pin $master GCLK]}]
}

proc is_clock_gate {inst} {
    return [has_pin [$inst getMaster] GCLK]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# ------------------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------------------

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
    if {$enable_port eq "NULL"} {
        error "no port $::env(SCAN_ENABLE)"
    }
    set enable [$enable_port getNet]

    set swapped 0
    set kept [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            # Only flops with an asynchronous set or clear may stay as they are
            if {![has_pin $master SETN] && ![has_pin $master RESETN]} {
                error "flop [$inst getName] of [$master getName] has no scan twin"
            }
            dict incr kept [$master getName]
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "scan twin $twin of [$master getName] is not in the libraries"
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin_master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }

    puts "scan flops swapped: $swapped"
    dict for {master count} $kept {
        puts "flops kept without scan: $count $master"
    }

    # Synthesis ties the test enable of the clock gates it infers low, so in
    # shift mode the flops behind them would see no clock.
    set gates 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set test_enable [$inst findITerm SE]
        if {$test_enable eq "NULL"} continue
        if {[$test_enable getNet] eq $enable} continue
        $test_enable disconnect
        $test_enable connect $enable
        incr gates
    }
    puts "clock gates given the scan enable: $gates"
}

# ------------------------------------------------------------------------------
# Clock domains and synchronizers
# ------------------------------------------------------------------------------

# Domain ports reached backwards from a clock net, through clock gates (their
# clock input only) and through logic such as the test clock mux.
proc clock_ports {net} {
    global scan_clock_memo
    set key [$net getName]
    if {[info exists scan_clock_memo($key)]} {
        return $scan_clock_memo($key)
    }
    set scan_clock_memo($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[is_register $driver]} continue
        if {[is_clock_gate $driver]} {
            set inputs [list [$driver findITerm CLK]]
        } else {
            set inputs [signal_iterms $driver INPUT]
        }
        foreach input $inputs {
            set source [$input getNet]
            if {$source ne "NULL"} {
                lappend ports {*}[clock_ports $source]
            }
        }
    }
    set scan_clock_memo($key) [lsort -unique $ports]
    return $scan_clock_memo($key)
}

proc clock_domain {inst domains} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "register [$inst getName] has no clock"
    }
    set found {}
    foreach port [clock_ports $net] {
        if {$port in $domains} {
            lappend found $port
        }
    }
    if {[llength $found] != 1} {
        error "register [$inst getName] is clocked from '$found', one of '$domains' expected"
    }
    return $found
}

# A first synchronizer stage takes its data from another domain's register,
# through at most a few gates such as a test bypass of a reset.
proc foreign_source {net domain domains depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[is_register $driver]} {
            return [expr {[clock_domain $driver $domains] ne $domain}]
        }
        if {$depth == 0 || [is_clock_gate $driver]} continue
        foreach input [signal_iterms $driver INPUT] {
            set source [$input getNet]
            if {$source ne "NULL" && [foreign_source $source $domain $domains [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc is_first_stage {inst domain domains} {
    if {$::env(SCAN_SYNC_PATTERN) ne "" && [regexp $::env(SCAN_SYNC_PATTERN) [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [foreign_source $net $domain $domains 4]}]
}

# ------------------------------------------------------------------------------
# Stitch, after the first global placement
# ------------------------------------------------------------------------------

# Equal stripes west to east; each chain runs north up one half of its stripe
# and back south down the other, so both ends lie near the south edge.
proc stripe_order {flops chains} {
    set sorted [lsort -real -index 1 $flops]
    set count [llength $sorted]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set stripe [lrange $sorted $first $last]
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
        lappend order [concat $north $south]
    }
    return $order
}

proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_stitch {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set domains {}
    set chain_counts [dict create]
    foreach item $::env(SCAN_DOMAINS) {
        lassign [split $item :] clock count
        lappend domains $clock
        dict set chain_counts $clock $count
    }

    # Scan flops by domain, with their places
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [$inst findITerm SI] eq "NULL"} continue
        if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
            error "falling-edge scan flop [$inst getName] needs a lockup latch"
        }
        set domain [clock_domain $inst $domains]
        lassign [$inst getLocation] x y
        dict lappend flops $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # Chains by location, none ending on a first synchronizer stage
    set chains {}
    set first_stages {}
    foreach domain $domains {
        if {![dict exists $flops $domain]} {
            error "no scan flops on $domain"
        }
        foreach order [stripe_order [dict get $flops $domain] [dict get $chain_counts $domain]] {
            for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
                set inst [lindex $order $index 0]
                if {![is_first_stage $inst $domain $domains]} break
                lappend first_stages $inst
            }
            if {$index < 0} {
                error "a chain on $domain holds only first synchronizer stages"
            }
            set last [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $last
            set mean 0.0
            foreach flop $order {
                set mean [expr {$mean + [lindex $flop 1]}]
            }
            lappend chains [list [expr {$mean / [llength $order]}] $domain $order]
        }
    }

    # Ports west to east, taken by the chains in the same order
    set inputs {}
    set outputs {}
    set total [llength $chains]
    for {set port 0} {$port < $total} {incr port} {
        lappend inputs [list "$::env(SCAN_IN)\[$port\]" [port_x "$::env(SCAN_IN)\[$port\]"]]
        lappend outputs [list "$::env(SCAN_OUT)\[$port\]" [port_x "$::env(SCAN_OUT)\[$port\]"]]
    }
    set inputs [lsort -integer -index 1 $inputs]
    set outputs [lsort -integer -index 1 $outputs]
    set chains [lsort -real -index 0 $chains]

    set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
    set out [open $report w]
    puts $out [format "%-14s %-9s %6s  %-40s %s" chain clock length first last]
    foreach chain $chains input $inputs output $outputs {
        lassign $chain mean domain order
        set in_name [lindex $input 0]
        set out_name [lindex $output 0]

        # Link scan input, each QN to the next SI, and the last QN to the output
        set net [[$block findBTerm $in_name] getNet]
        set link 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[incr link]_[$inst getName]"]
                $qn connect $net
            }
        }

        # The output loses its tie-off driver and gets a buffer from the chain
        set port_net [[$block findBTerm $out_name] getNet]
        foreach iterm [$port_net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set driver [$iterm getInst]
            $iterm disconnect
            if {[llength [signal_iterms $driver OUTPUT]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        set last [lindex $order end 0]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $out_name]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        puts $out [format "%-14s %-9s %6d  %-40s %s" $in_name $domain [llength $order] \
            [[lindex $order 0 0] getName] [$last getName]]
    }
    foreach inst $first_stages {
        puts $out "first synchronizer stage moved from a chain end: [$inst getName]"
    }
    close $out
    global_connect
    puts "scan chains stitched: $total, first synchronizer stages moved from chain ends: [llength $first_stages]"
}

# ------------------------------------------------------------------------------
# Restitch in clock order, after the tree
# ------------------------------------------------------------------------------

# Scan links see the whole clock path as skew, less the part the two flops
# share. The chains are rebuilt so that the flops of one leaf follow each
# other, leaves of one branch stay together, and each link launches no earlier
# than it captures: siblings in falling arrival.

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
    }
    return [get_property $pin arrival_min_rise]
}

# Groups of scan flops by clock net, in depth-first order of the tree below
# net; returns the subtree's summed arrival, its flop count and its groups.
proc clock_tree_groups {net} {
    global restitch_flops restitch_seen
    set restitch_seen([$net getName]) 1
    set sinks {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK" && [info exists restitch_flops([$inst getName])]} {
                lappend sinks $inst
            }
            continue
        }
        foreach output [signal_iterms $inst OUTPUT] {
            set child [$output getNet]
            if {$child eq "NULL" || [info exists restitch_seen([$child getName])]} continue
            if {[$child getSigType] ne "CLOCK" && ![is_clock_gate $inst]} continue
            lappend branches [clock_tree_groups $child]
        }
    }
    if {[llength $sinks] > 0} {
        set sum 0.0
        foreach inst $sinks {
            set sum [expr {$sum + [pin_arrival [$inst findITerm CLK]]}]
        }
        lappend branches [list $sum [llength $sinks] [list $sinks]]
    }

    set total 0.0
    set count 0
    set keyed {}
    foreach branch $branches {
        lassign $branch sum flops groups
        if {$flops == 0} continue
        set total [expr {$total + $sum}]
        incr count $flops
        lappend keyed [list [expr {$sum / $flops}] $groups]
    }
    set groups {}
    foreach branch [lsort -real -decreasing -index 0 $keyed] {
        lappend groups {*}[lindex $branch 1]
    }
    return [list $total $count $groups]
}

# Flops of one group in a short path, starting near the given point
proc group_path {flops x y} {
    set left {}
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        lappend left [list $inst $fx $fy]
    }
    set path {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend path $inst
        set left [lreplace $left $best $best]
    }
    return $path
}

# Back from a net through single-input cells to a scan flop's output or a
# port; returns the kind, the port or flop, and the cells passed
proc trace_back {net} {
    set cells {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $cells]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return [list flop $inst $cells]
        }
        set inputs [signal_iterms $inst INPUT]
        if {[llength $inputs] != 1} {
            error "scan path through [$inst getName], a cell of [llength $inputs] inputs"
        }
        lappend cells $inst
        set net [[lindex $inputs 0] getNet]
    }
}

proc scan_restitch {report link_report} {
    global restitch_flops restitch_seen
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set domains {}
    set chain_counts [dict create]
    foreach item $::env(SCAN_DOMAINS) {
        lassign [split $item :] clock count
        lappend domains $clock
        dict set chain_counts $clock $count
    }

    # Present chain heads and tails, found from the ports
    set heads [dict create]
    set tails [dict create]
    set old_cells {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [$inst findITerm SI] eq "NULL"} continue
        lappend scan_flops $inst
        set net [[$inst findITerm SI] getNet]
        lassign [trace_back $net] kind source cells
        if {$kind eq "port"} {
            dict set heads $source $net
        } else {
            lappend old_cells {*}$cells
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match "$::env(SCAN_OUT)\\\[*" $name]} continue
        set net [$bterm getNet]
        set tail ""
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "scan output $name has no driver"
            }
            set inst [$driver getInst]
            if {[is_register $inst]} break
            set inputs [signal_iterms $inst INPUT]
            if {[llength $inputs] != 1} {
                error "scan output $name behind [$inst getName], a cell of [llength $inputs] inputs"
            }
            set tail [lindex $inputs 0]
            set net [$tail getNet]
            # Repair may have moved the scan output onto an equal net of the
            # function; the cells behind such a net are left as they are.
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 1} break
        }
        if {$tail eq ""} {
            error "scan output $name is driven by a flop without a cell between"
        }
        dict set tails $name $tail
    }
    set chain_total [llength [dict keys $heads]]
    if {$chain_total != [llength [dict keys $tails]]} {
        error "[llength [dict keys $heads]] chain heads and [llength [dict keys $tails]] tails"
    }

    # Each domain in clock order, cut into balanced chains
    set chains {}
    set first_stages {}
    set link_total 0
    set cross_links 0
    foreach domain $domains {
        array unset restitch_flops
        array unset restitch_seen
        set count 0
        foreach inst $scan_flops {
            if {[clock_domain $inst $domains] eq $domain} {
                set restitch_flops([$inst getName]) 1
                incr count
            }
        }
        set root [[$block findBTerm $domain] getNet]
        lassign [clock_tree_groups $root] sum reached groups
        if {$reached != $count} {
            error "the tree of $domain reaches $reached of its $count scan flops"
        }
        set order {}
        set group_of [dict create]
        set x 0
        set y 0
        set group_index 0
        foreach group $groups {
            foreach inst [group_path $group $x $y] {
                lappend order $inst
                dict set group_of [$inst getName] $group_index
                lassign [$inst getLocation] x y
            }
            incr group_index
        }

        set chain_count [dict get $chain_counts $domain]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set first [expr {$chain * $count / $chain_count}]
            set last [expr {($chain + 1) * $count / $chain_count - 1}]
            set part [lrange $order $first $last]
            for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
                if {![is_first_stage [lindex $part $index] $domain $domains]} break
                lappend first_stages [lindex $part $index]
            }
            if {$index < 0} {
                error "a chain on $domain holds only first synchronizer stages"
            }
            set end [lindex $part $index]
            set part [concat [lreplace $part $index $index] [list $end]]
            set mean 0.0
            set previous ""
            foreach inst $part {
                set mean [expr {$mean + [lindex [$inst getLocation] 0]}]
                if {$previous ne ""} {
                    incr link_total
                    if {[dict get $group_of [$previous getName]] != [dict get $group_of [$inst getName]]} {
                        incr cross_links
                    }
                }
                set previous $inst
            }
            lappend chains [list [expr {$mean / [llength $part]}] $domain $part]
        }
    }
    if {[llength $chains] != $chain_total} {
        error "[llength $chains] chains for $chain_total scan ports"
    }

    # Ports west to east, taken by the chains in the same order
    set inputs {}
    set outputs {}
    for {set port 0} {$port < $chain_total} {incr port} {
        lappend inputs [list "$::env(SCAN_IN)\[$port\]" [port_x "$::env(SCAN_IN)\[$port\]"]]
        lappend outputs [list "$::env(SCAN_OUT)\[$port\]" [port_x "$::env(SCAN_OUT)\[$port\]"]]
    }
    set inputs [lsort -integer -index 1 $inputs]
    set outputs [lsort -integer -index 1 $outputs]
    set chains [lsort -real -index 0 $chains]

    # Links again, each QN straight to the next SI
    set out [open $report w]
    puts $out [format "%-14s %-9s %6s  %-40s %s" chain clock length first last]
    foreach chain $chains input $inputs output $outputs {
        lassign $chain mean domain part
        set in_name [lindex $input 0]
        set out_name [lindex $output 0]
        set net [dict get $heads $in_name]
        foreach inst $part {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set tail [dict get $tails $out_name]
        $tail disconnect
        $tail connect $net
        set tail_inst [$tail getInst]
        if {![$tail_inst isFixed]} {
            $tail_inst setLocation {*}[[lindex $part end] getLocation]
            $tail_inst setPlacementStatus PLACED
        }
        puts $out [format "%-14s %-9s %6d  %-40s %s" $in_name $domain [llength $part] \
            [[lindex $part 0] getName] [[lindex $part end] getName]]
    }
    foreach inst $first_stages {
        puts $out "first synchronizer stage moved from a chain end: [$inst getName]"
    }
    close $out

    # Cells left on the old links without a load
    set removed 0
    foreach inst $old_cells {
        if {[info exists gone([$inst getName])]} continue
        set loaded 0
        foreach output [signal_iterms $inst OUTPUT] {
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set gone([$inst getName]) 1
        foreach output [signal_iterms $inst OUTPUT] {
            set net [$output getNet]
            $output disconnect
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }

    set summary [open $link_report w]
    puts $summary [format "%-36s %d" "scan flops" [llength $scan_flops]]
    puts $summary [format "%-36s %d" "chains" [llength $chains]]
    puts $summary [format "%-36s %d" "links" $link_total]
    puts $summary [format "%-36s %d" "links between clock groups" $cross_links]
    puts $summary [format "%-36s %d" "cells removed from old links" $removed]
    close $summary
    puts "scan chains restitched in clock order: [llength $chains], $cross_links of $link_total links between clock groups, $removed old link cells removed"
}
