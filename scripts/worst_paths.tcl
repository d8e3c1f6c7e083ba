# ==============================================================================
# worst_paths.tcl - worst setup and hold paths, split and classed
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

set corner      [measure_input MEASURE_CORNER]
set mode        [measure_input PATHS_MODE]
set database    [measure_file MEASURE_DB]
set constraints [measure_file MEASURE_SDC]
set parasitics  [measure_input MEASURE_PARASITICS]
set top         [measure_input DESIGN_NAME]
set macro_share [measure_number PATHS_MACRO_SHARE]
set clock_share [measure_number PATHS_CLOCK_SHARE]
set wire_share  [measure_number PATHS_WIRE_SHARE]
set counts      [dict create max [measure_number PATHS_SETUP] min [measure_number PATHS_HOLD]]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# The top module's own instances, each named by its module, which is the
# unit's name in the specification
set modules {}
set top_text ""
foreach path [measure_input PATHS_RTL_FILES] {
    if {![file readable $path]} {
        error "PATHS_RTL_FILES: cannot read $path"
    }
    set source [open $path]
    set text [read $source]
    close $source
    foreach {- name} [regexp -all -inline -lineanchor {^\s*module\s+(\w+)} $text] {
        lappend modules $name
        if {$name eq $top} {
            set top_text $text
        }
    }
}
if {$top_text eq ""} {
    error "no module $top in PATHS_RTL_FILES"
}
set units {}
set instance_pattern {^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
foreach {- module instance} [regexp -all -inline -lineanchor $instance_pattern $top_text] {
    if {$module in $modules && $module ne $top} {
        dict set units $instance $module
    }
}
if {[dict size $units] == 0} {
    error "no instances in module $top"
}

# The first instance of the top module on the path, with the index of the
# generate scope around it (g_bank[1].bank_unit is directory_bank[1])
proc unit_of {name} {
    set index ""
    foreach part [split $name .] {
        regexp {^(.*?)(\[\d+\])?$} $part -> base part_index
        if {[dict exists $::units $base]} {
            return [dict get $::units $base][expr {$part_index ne "" ? $part_index : $index}]
        }
        set index $part_index
    }
    return $::top
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

read_corner_libraries
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "$database has no routing"
}

# Parasitics go in ahead of the constraints, since the port budgets count
# from the register nearest the mean clock arrival, and again after them, so
# that the output loads reach every reduced net.
set parasitics_note [load_parasitics $database $parasitics]
set ::clock_tree_built 1
read_sdc $constraints
load_parasitics $database $parasitics

# Every driver that has loads must have parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string map {\\ ""} [string trim $line]]
    set net [expr {[string first / $name] < 0 ? [get_nets -quiet -of_objects [get_ports $name]] \
                                                : [get_nets -quiet -of_objects [get_pins $name]]}]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        puts "no parasitics on the loaded driver $name"
        incr bare_drivers
    }
}
if {$bare_drivers > 0} {
    error "$bare_drivers loaded drivers have no parasitics"
}

foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# ------------------------------------------------------------------------------
# Path split
# ------------------------------------------------------------------------------

proc matches {name patterns} {
    foreach glob $patterns {
        if {[string match $glob $name]} {
            return 1
        }
    }
    return 0
}

# Buffers, inverters and hold buffers by master, and scan inputs as MASTER/PIN.
# A pattern that matches nothing in the layout would class every scan link as
# logic depth, so it stops the report.
set through_cells [measure_input HOLD_THROUGH_CELLS]
set scan_pins     [measure_input HOLD_SCAN_PINS]
set used_masters {}
set used_inputs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $used_masters [$master getName]]} continue
    dict set used_masters [$master getName] 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT"} {
            dict set used_inputs "[$master getName]/[regsub {\[[0-9]+\]$} [$mterm getName] {}]" 1
        }
    }
}
set found 0
foreach name [dict keys $used_masters] {
    if {[matches $name $through_cells]} {
        set found 1
        break
    }
}
if {!$found} {
    error "HOLD_THROUGH_CELLS: $through_cells matches no cell of $database"
}
foreach glob $scan_pins {
    if {[llength [dict keys $used_inputs $glob]] == 0} {
        error "HOLD_SCAN_PINS: $glob matches no input pin of $database"
    }
}

# Times in ps from the timer's seconds
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# One decimal, without a negative zero
proc tenth {value} {
    set text [format %.1f $value]
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

# Splits one path end into its clock, port, macro, cell and wire parts, in ps.
# The timer gives the points of the data path. The launch clock's edge and
# latency, and an input budget, are read from the path's own report.
proc split_path {end} {
    set side [$end min_max]
    set points [$end points]
    set first [[lindex $points 0] pin]
    set first_name [get_full_name $first]

    with_output_to_variable text { sta::report_path_end $end }
    set launch_edge ""
    set launch_time ""
    set input_delay ""
    set previous ""
    foreach line [split $text \n] {
        if {$launch_edge eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> time]} {
            set launch_edge $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay$} $line -> delay time]} {
            set input_delay [list $delay $time]
        } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(\S+\)$} $line -> time name]} {
            if {$name eq $first_name} {
                if {$previous ne ""} {
                    lassign $previous launch_time launch_pin
                }
                break
            }
            set previous [list $time $name]
        }
    }
    # A bound that ignores clock latency prints no launch edge
    if {$launch_edge eq ""} {
        if {![$end is_path_delay]} {
            error "no launch clock edge in the report of the path to [get_full_name [$end pin]]"
        }
        set launch_edge 0.0
    }

    set start_arrival [ps [[lindex $points 0] arrival]]
    if {[$first is_top_level_port]} {
        if {$input_delay eq ""} {
            error "no input delay in the report of the path from $first_name"
        }
        lassign $input_delay delay time
        set launch [expr {$time - $delay - $launch_edge}]
        set port_time [expr {$start_arrival - $launch_edge - $launch}]
        set start $first_name
        set start_unit port
    } else {
        set start [get_full_name [$first instance]]
        if {$launch_time eq "" || [get_full_name [[get_pins $launch_pin] instance]] ne $start
                || ![sta::is_clock [get_pins $launch_pin]]} {
            error "no launch clock pin ahead of $first_name in its report"
        }
        set launch [expr {$launch_time - $launch_edge}]
        set port_time 0.0
        set start_unit [unit_of $start]
    }

    # Launch arc of the register or macro, then the data path
    set macro 0.0
    set cell 0.0
    set wire 0.0
    set levels 0
    set buffers 0
    if {[$first is_top_level_port]} {
        set previous $first
        set previous_arrival $start_arrival
        set points [lrange $points 1 end]
    } else {
        set previous [get_pins $launch_pin]
        set previous_arrival [expr {$launch_edge + $launch}]
    }
    foreach point $points {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        set delay [expr {$arrival - $previous_arrival}]
        if {![$pin is_top_level_port] && ![$previous is_top_level_port]
                && [$pin instance] eq [$previous instance]} {
            set instance [get_full_name [$pin instance]]
            set master [[[ord::get_db_block] findInst $instance] getMaster]
            if {[$master isBlock]} {
                set macro [expr {$macro + $delay}]
            } else {
                set cell [expr {$cell + $delay}]
            }
            if {![sta::is_clock $previous]} {
                incr levels
                if {[matches [$master getName] $::through_cells]} {
                    incr buffers
                }
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set end_pin [$end pin]
    set end_name [get_full_name $end_pin]
    if {[$end_pin is_top_level_port]} {
        set end_unit port
        set end_type port
    } else {
        set end_instance [get_full_name [$end_pin instance]]
        set end_unit [unit_of $end_instance]
        set end_master [[[ord::get_db_block] findInst $end_instance] getMaster]
        set end_port [string range $end_name [string length $end_instance]+1 end]
        set end_type "[$end_master getName]/[regsub {\[[0-9]+\]$} $end_port {}]"
    }

    # Capture side. An output delay stands in the margin, and an early
    # capture or a late launch counts against setup, the reverse against hold.
    set capture [ps [$end target_clk_delay]]
    set pessimism [ps [$end crpr]]
    set margin [ps [$end margin]]
    set required [ps [$end data_required_time]]
    set capture_edge [ps [$end target_clk_time]]
    if {[$end is_output_delay]} {
        set check 0.0
        set port_time [expr {$port_time + ($side eq "max" ? $margin : -$margin)}]
    } else {
        set check $margin
    }
    # The pessimism removal comes signed as it moves the required time
    if {$side eq "max"} {
        set clock [expr {$launch - $capture - $pessimism}]
        set uncertainty [expr {$capture_edge + $capture + $pessimism - $margin - $required}]
    } else {
        set clock [expr {$capture + $pessimism - $launch}]
        set uncertainty [expr {$required - $capture_edge - $capture - $pessimism - $margin}]
    }
    set pessimism [expr {abs($pessimism)}]
    if {[$end is_path_delay]} {
        set uncertainty 0.0
    }

    # The parts must give back the timer's slack
    set slack [ps [$end slack]]
    set parts [expr {$port_time + $macro + $cell + $wire}]
    if {$side eq "max"} {
        set sum [expr {$capture_edge - $launch_edge - $uncertainty - $check - $clock - $parts}]
    } else {
        set sum [expr {$parts - $clock - $check - $uncertainty - ($capture_edge - $launch_edge)}]
    }
    if {abs($sum - $slack) > 0.05} {
        error [format "the parts of the path to %s add to %.2f ps, against a slack of %.2f ps" $end_name $sum $slack]
    }

    return [dict create slack $slack role [$end check_role] \
        start $start start_unit $start_unit end $end_name end_unit $end_unit end_type $end_type \
        launch $launch capture $capture pessimism $pessimism clock $clock \
        port $port_time macro $macro cell $cell wire $wire levels $levels buffers $buffers \
        check $check uncertainty $uncertainty]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# In this order: the macro's clock-to-output, then the clock against the path,
# then the wires, each as a share; then a register's output straight to a scan
# input; otherwise the cells
proc classify {path side} {
    dict with path {
        set data [expr {$macro + $cell + $wire}]
        if {$macro > 0 && $macro >= $::macro_share / 100.0 * $data} {
            return "macro access"
        }
        set budget [expr {$side eq "max" ? $data : $clock + $check + $uncertainty}]
        if {$clock > 0 && $clock >= $::clock_share / 100.0 * $budget} {
            return clock
        }
        if {$wire >= $::wire_share / 100.0 * $data} {
            return wire
        }
        if {$start_unit ne "port" && $macro == 0 && $levels == $buffers && [matches $end_type $::scan_pins]} {
            return "scan link"
        }
        return "logic depth"
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# The asynchronous reset pins' recovery and removal checks are left out.
proc worst_ends {side count} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
        if {[$end check_role] in {recovery removal}} continue
        lappend ends $end
        if {[llength $ends] == $count} break
    }
    if {[llength $ends] < $count} {
        error "[llength $ends] constrained [expr {$side eq "max" ? "setup" : "hold"}] paths found, $count asked for"
    }
    return $ends
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {[measure_input PATHS_LEGEND] eq "yes"} {
    report_line "Worst paths"
    report_line
    report_line "Each path is split into the parts below, in ps, as the timer has it at the corner."
    report_line
    report_line "  Launch   clock arrival at the launching register or macro, or for a port at the register its budget counts from"
    report_line "  Capture  clock arrival at the capturing register, or at the register an output budget counts from"
    report_line "  CRPR     clock pessimism removed on the clock path that launch and capture share"
    report_line "  Clock    Launch - Capture - CRPR for setup, Capture - Launch - CRPR for hold, taken from the path where positive"
    report_line "  Port     input delay with the external driver, and output delay"
    report_line "  Macro    clock-to-output of a launching SRAM macro"
    report_line "  Cell     standard-cell arcs, the launching register's clock-to-output included"
    report_line "  Wire     net arcs from driver pin to load pin (a load's effect on its driver is cell delay)"
    report_line "  Wire%    Wire over Macro + Cell + Wire, the data path on the chip"
    report_line "  Levels   logic cells on the data path, buffers and inverters among them in parentheses"
    report_line "  Check    setup or hold time at the endpoint"
    report_line "  Unc.     clock uncertainty"
    report_line
    report_line "Setup slack is the time between launch and capture edges (or a max delay bound) less Unc., Check,"
    report_line "Clock, Port, Macro, Cell and Wire. Hold slack is Port + Macro + Cell + Wire less Clock, Check and Unc."
    report_line "The script stops where the parts miss the timer's slack by more than 0.05 ps."
    report_line
    report_line "A path takes the first class that applies:"
    report_line
    report_line [format "  %-13s a macro launches and Macro is at least %s%% of the data path on the chip" "macro access" $macro_share]
    report_line [format "  %-13s Clock is at least %s%% of the data path (setup) or of Clock + Check + Unc. (hold)" clock $clock_share]
    report_line [format "  %-13s Wire%% is at least %s" wire $wire_share]
    report_line [format "  %-13s a register drives a scan input (%s) through %s cells only" \
        "scan link" $scan_pins $through_cells]
    report_line [format "  %-13s otherwise, with the logic levels given" "logic depth"]
    report_line
    report_line "Units are the top module's instances by module name. Recovery and removal at the reset pins are not"
    report_line "listed. An output budget is captured at its register's early arrival for setup and late for hold."
    report_line
}

report_line "Worst paths of the $mode mode at $corner"
report_line
report_line [format "%-14s %s" database $database]
report_line [format "%-14s %s" constraints $constraints]
report_line [format "%-14s %s" parasitics $parasitics_note]
report_line

foreach {side title} {max setup min hold} {
    set count [dict get $counts $side]
    if {$count == 0} continue

    set paths {}
    foreach end [worst_ends $side $count] {
        set path [split_path $end]
        dict set path class [classify $path $side]
        lappend paths $path
    }

    report_line "Worst $title paths of the $mode mode at $corner, one for each endpoint pin, in ps"
    report_line
    set rule "===  =======  ============  =======  =======  =====  ======  ======  ======  ======  ======  =====  =======  =====  ====="
    report_line $rule
    report_line "#    Slack    Class         Launch   Capture  CRPR   Clock   Port    Macro   Cell    Wire    Wire%  Levels   Check  Unc."
    report_line $rule
    set number 0
    foreach path $paths {
        incr number
        dict with path {
            set data [expr {$macro + $cell + $wire}]
            set figures [lmap value [list $slack $launch $capture $pessimism $clock $port $macro $cell $wire \
                [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]] { tenth $value }]
            report_line [format "%-3d  %7s  %-12s  %7s  %7s  %5s  %6s  %6s  %6s  %6s  %6s  %5s  %-7s  %5s  %5s" \
                $number {*}[lrange $figures 0 0] $class {*}[lrange $figures 1 end] "$levels ($buffers)" \
                [tenth $check] [tenth $uncertainty]]
        }
    }
    report_line $rule
    report_line

    set width 5
    foreach path $paths {
        set width [expr {max($width, [string length [dict get $path start]], [string length [dict get $path end]])}]
    }
    set rule "===  [string repeat = $width]  ==================  [string repeat = $width]  =================="
    report_line $rule
    report_line [format "%-3s  %-*s  %-18s  %-*s  %s" # $width Start Unit $width End Unit]
    report_line $rule
    set number 0
    foreach path $paths {
        incr number
        dict with path {
            report_line [format "%-3d  %-*s  %-18s  %-*s  %s" $number $width $start $start_unit $width $end $end_unit]
        }
    }
    report_line $rule
    report_line
}

finish_report "worst_paths $mode $corner"
