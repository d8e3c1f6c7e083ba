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
