# ==============================================================================
# check_sdc.tcl - hand-off constraints read with the netlist
# ==============================================================================

# The kit's Liberty files warn of their own, so only what follows them counts.
foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
}

sta::redirect_string_begin
set failed [catch {
    read_verilog $::env(CHECK_NETLIST)
    link_design snoop_agent
    read_sdc $::env(CHECK_SDC)
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
} message]
set text [sta::redirect_string_end]
puts -nonewline $text

set faults [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
if {$failed} {
    lappend faults "Error: $message"
}
if {[llength $faults]} {
    puts "check_sdc: [llength $faults] faults in [file tail $::env(CHECK_SDC)]"
    puts [join $faults \n]
    exit 1
}
puts "check_sdc: [file tail $::env(CHECK_SDC)] reads cleanly"
