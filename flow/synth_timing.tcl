# ==============================================================================
# synth_timing.tcl - slow corner timing of the synthesized netlist
# ==============================================================================

# Ideal clocks and no wires, so this is a floor on what layout can reach.

set synth_dir $::env(SYNTH_DIR)

set library_list [open $synth_dir/libraries.list]
foreach library [split [string trim [read $library_list]] \n] {
    read_liberty $library
}
close $library_list

read_verilog $synth_dir/snoop_agent.v
link_design snoop_agent
read_sdc constraints/func/snoop_agent.sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $synth_dir/reports/timing_ss.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -digits 1 > $synth_dir/reports/paths_ss.rpt

# ------------------------------------------------------------------------------
# Worst path into each unit
# ------------------------------------------------------------------------------

set unit_cells [dict create]
foreach cell [all_registers -cells] {
    set unit [lindex [split [get_full_name $cell] .] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
    dict lappend unit_cells $unit $cell
}

set by_unit [open $synth_dir/reports/timing_by_unit.rpt w]
puts $by_unit [format "%-22s %10s  %s" unit slack_ps "startpoint -> endpoint"]
foreach unit [lsort [dict keys $unit_cells]] {
    set path ""
    foreach candidate [find_timing_paths -to [dict get $unit_cells $unit] -path_delay max -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq ""} {
        puts $by_unit [format "%-22s %10s" $unit untimed]
        continue
    }
    set slack [expr {[get_property $path slack]}]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $by_unit [format "%-22s %10.1f  %s -> %s" $unit $slack $from $to]
}
close $by_unit
