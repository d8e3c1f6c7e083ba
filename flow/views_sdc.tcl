# ==============================================================================
# views_sdc.tcl - stand-alone hand-off constraints of one mode
# ==============================================================================

set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set source  $::env(VIEW_MODE_SDC)
set output  $::env(VIEW_SDC)

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock arrivals of the routed tree
# ------------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, in ps from the
# edge at the clock port; empty where that edge does not reach the pin
proc rise_arrival {pin clock_name} {
    set head "($clock_name ^) r "
    set edge [lindex [[get_clocks $clock_name] waveform] 0]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        if {[scan [string range $line [string length $head] end] %f:%f early late] != 2} {
            error "cannot read the arrival at [get_full_name $pin]: $line"
        }
        set shift [expr {$edge * 1e12}]
        return [list [expr {$early - $shift}] [expr {$late - $shift}]]
    }
    return {}
}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# The port budgets count from the mean arrival at the registers that the
# clock's rising edge triggers. Macros and clock gates are no such registers.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters || [drives_clock $cell]} continue
        set arrival [rise_arrival $pin $clock_name]
        if {$arrival eq ""} {
            error "no arrival of $clock_name at [get_full_name $pin]"
        }
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    if {[llength $early] == 0} {
        error "$clock_name reaches no register"
    }
    set arrivals($clock_name) [list [llength $early] [mean $early] [mean $late]]
}

# ------------------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------------------

proc read_schedule {path} {
    source $path
    return [list $skew_schedule $skew_group_tolerance $skew_target_limit]
}
lassign [read_schedule $::env(SKEW_SCHEDULE)] skew_schedule skew_group_tolerance skew_target_limit

# Members of each group on a clock of this mode, with their offsets from
# nominal, the mean of early and late over the registers outside the groups
set schedule_rows {}
dict for {group spec} $skew_schedule {
    set clock_name [dict get $spec clock]
    if {![info exists arrivals($clock_name)]} continue
    lassign $arrivals($clock_name) count early late
    set nominal [expr {($early + $late) / 2}]

    set offsets {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ [dict get $spec cells]"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            set arrival [rise_arrival $pin $clock_name]
            if {$arrival ne ""} {
                lappend offsets [expr {[mean $arrival] - $nominal}]
            }
        }
    }
    if {[llength $offsets] != [dict get $spec count]} {
        error "group $group has [llength $offsets] clock pins on $clock_name, expected [dict get $spec count]"
    }
    set targets [dict get $spec targets]
    set target [expr {[dict exists $targets $corner] ? [dict get $targets $corner] : "none"}]
    set offsets [lsort -real $offsets]
    lappend schedule_rows [format "#   %-18s %-9s %5d  %6s  %6.1f  %6.1f  %6.1f" $group $clock_name \
        [llength $offsets] $target [lindex $offsets 0] [mean $offsets] [lindex $offsets end]]
    lappend schedule_targets [format "#   %-18s %s" $group \
        [join [lmap {target_corner value} $targets { format "%s %s ps" $target_corner $value }] ", "]]
    set schedule_nominal($clock_name) $nominal
}

# ------------------------------------------------------------------------------
# Constraints text
# ------------------------------------------------------------------------------

# The project's constraints are copied with their comments, each sourced file
# in its place. The sign-off helper's port clocks become plain numbers.
set port_clocks {}

proc section {title} {
    set rule "# [string repeat - 78]"
    return [list $rule "# $title" $rule]
}

proc latency_block {} {
    global arrivals corner
    set lines {
        "# The delays below hold only with the routed tree's latency."
        "set_propagated_clock [all_clocks]"
        ""
        "# Port budgets count from the mean arrival of the clock at the block's"
        "# registers. Each delay below is the budget with that arrival added for an"
        "# input and taken off for an output, from the routed tree at CORNER. A max"
        "# input and a min output take the late mean, the others the early mean,"
        "# as a timer applies a register as the reference pin."
        "#"
        "#   clock      registers    early     late  (ps)"
    }
    set lines [string map [list CORNER $corner] $lines]
    foreach clock_name [lsort [array names arrivals]] {
        lassign $arrivals($clock_name) count early late
        lappend lines [format "#   %-10s %9d  %7.1f  %7.1f" $clock_name $count $early $late]
    }
    return $lines
}

proc port_delay {command clock_name side budget rest} {
    global arrivals
    lassign $arrivals($clock_name) count early late
    set input [expr {$command eq "set_input_delay"}]
    set late_side [expr {$input == ($side eq "max")}]
    set latency [expr {$late_side ? $late : $early}]
    set delay [expr {$input ? $budget + $latency : $budget - $latency}]
    set sign [expr {$input ? "+" : "-"}]
    return [format "%-16s -clock %s -%s %7.1f %s ;# %s %s %.1f" \
        $command $clock_name $side $delay $rest $budget $sign $latency]
}

proc inline_sdc {path {nested 0} {above {}}} {
    global port_clocks
    set directory [file dirname $path]
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle

    # A sourced file's banner becomes a section title, unless it is sourced
    # right under a title of its own
    set banner [expr {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]}]
    set titled [expr {$nested && [regexp {^# -+$} [lindex [lsearch -all -inline -not -exact $above ""] end]]}]
    if {$banner && $nested && !$titled} {
        regexp {^# \S+ - (.*)$} [lindex $lines 1] -> title
        set lines [concat [section [string toupper $title 0 0]] [lrange $lines 3 end]]
    } elseif {$banner} {
        set lines [lrange $lines 4 end]
    }

    set result {}
    foreach line $lines {
        # Blank lines never pile up where a sourced file ends
        if {$line eq "" && [lindex $result end] eq ""} continue
        if {[regexp {^set constraints_dir } $line]} {
            continue
        } elseif {[regexp {^source \$constraints_dir/(\S+)$} $line -> name]} {
            lappend result {*}[inline_sdc [file join $directory $name] 1 $result] ""
        } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            lappend result {*}[latency_block]
        } elseif {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> name clock_name]} {
            dict set port_clocks $name $clock_name
        } elseif {[regexp {^(set_(?:input|output)_delay) +\{\*\}\$(\w+) +-(max|min) +(\S+) +(.*)$} \
                      $line -> command name side budget rest]} {
            if {![dict exists $port_clocks $name]} {
                error "$path: $name is no port clock: $line"
            }
            lappend result [port_delay $command [dict get $port_clocks $name] $side $budget $rest]
        } elseif {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
            error "$path: no stand-alone form for: $line"
        } else {
            lappend result $line
        }
    }
    return $result
}

set body [inline_sdc $source]

set header [list \
    "# [string repeat = 78]" \
    "# [file tail $output] - snoop_agent $mode mode at $corner" \
    "# [string repeat = 78]" \
    "" \
    "# Generated by flow/views_sdc.tcl from $source" \
    "# and the routed layout. It needs no file beside the netlist, its" \
    "# parasitics and the Liberty views." \
    ""]

if {[llength $schedule_rows]} {
    set clock_names [lsort [array names schedule_nominal]]
    if {[lindex $body end] ne ""} {
        lappend body ""
    }
    lappend body {*}[section "Skew schedule"] "" \
        "# The block's tree clocks the groups below early on purpose. The top must" \
        "# time the block with the clock propagated through this netlist and must" \
        "# not balance these pins to the registers. Targets against nominal:" \
        "#" \
        {*}$schedule_targets \
        "#" \
        "# Arrivals of the routed tree at $corner, offset from nominal in ps:" \
        "#" \
        [format "#   %-18s %-9s %5s  %6s  %6s  %6s  %6s" group clock pins target min mean max] \
        {*}$schedule_rows \
        "#" \
        "# Nominal is the mean arrival at the registers outside every group," \
        "# [join [lmap clock_name $clock_names { format "%.1f ps on %s" $schedule_nominal($clock_name) $clock_name }] ", "]. Each pin must lie within $skew_group_tolerance ps of its target," \
        "# and no target more than $skew_target_limit ps from nominal."
}

set text [join [concat $header $body] \n]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival "\{*\}"} {
    if {[string first $word $text] >= 0} {
        error "$output would still hold $word"
    }
}

set handle [open $output w]
puts $handle $text
close $handle
puts "views_sdc.tcl: wrote $output"
