# ==============================================================================
# synth.tcl - gatesyn synthesis of snoop_agent, slow corner
# ==============================================================================

array set option {
    top      snoop_agent
    rtl      build/synth/rtl.list
    sdc      constraints/func/snoop_agent.sdc
    depth    32
    out      build/synth
    threads  8
    units    0
}
array set option $argv

set out $option(out)
file mkdir $out/reports

set_thread_count $option(threads)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is the base flavour and comes first, so its ps and fF set the units. SLVT
# is there for paths that need it. RVT is read only for the cells that the RTL
# and the constraints name (clock gate, clock mux, port driver). The SRAM views
# are in ns and pF and must come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set libraries {}
foreach flavour {LVT SLVT RVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        lappend libraries $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_[expr {$group eq "INVBUF" ? 220122 : 211120}].lib.gz
    }
    lappend libraries $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $nldm/fakeram_256x128.lib
lappend libraries $nldm/fakeregfile_128x64.lib

read_liberty {*}$libraries

set library_list [open $out/libraries.list w]
puts $library_list [join $libraries \n]
close $library_list

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# RVT cells are never chosen, and an RVT clock gate only where the RTL
# instantiates one or gating infers one. Scan flops are swapped in after the
# floorplan, so synthesis maps to their plain twins, and a flop without a scan
# twin (DFFHQx4, DFFLQx4) would be left off every chain. DFFASRHQNx1 has no
# twin either but stays, since only the reset synchronizers' asynchronous
# clear maps to it and they are kept off the chains. Fractional-drive cells
# crowd the pin tracks and are left out, except the LVT XOR2, XNOR2 and wide
# NAND and NOR that the equality compares are built of. Their full-drive
# twins are larger and add nothing on compares off the critical paths.
set_dont_use {
    *_ASAP7_75t_R
    SDF*
    DFFHQx4_*
    DFFLQx4_*
    *xp*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
}
unset_dont_use ICGx1_ASAP7_75t_R
unset_dont_use {
    XOR2xp5_ASAP7_75t_L
    XNOR2xp5_ASAP7_75t_L
    NAND4xp25_ASAP7_75t_L
    NOR4xp25_ASAP7_75t_L
    NAND5xp2_ASAP7_75t_L
    NOR5xp2_ASAP7_75t_L
}

# Charge SLVT cells for their leakage so that synthesis takes them only where
# an LVT cell cannot meet the path.
set_layout_estimate -figures {leak_price 0.6}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its own flop and polarity. The sign-off RTL
# check pairs registers by name, and a joined or inverted one fails it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on the RTL's enables, with the test enable that scan ties to
# scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A size report by unit keeps the modules as groups of cells. Logic is still
# optimized across their borders, so the counts add up to the flat netlist's.
if {$option(units)} {
    set_keep_hierarchy -all -across
}

set sources {}
set list [open $option(rtl)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

read_rtl -top $option(top) -parameter INFLIGHT_DEPTH=$option(depth) -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $option(sdc)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# High effort builds at medium effort too and keeps the better netlist. On the
# release 1.0 RTL it gave 61,535 cells against 63,744, and the layout on the
# same outline routed with 51.4 ps of setup slack against 43.5.
synthesize -effort high -stages $out/hints
write_hints $out/hints
write_netlist $out/$option(top).v

# Word-level reference of the same sources for the equivalence check
write_reference -findings $out/reference.found $out/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results           > $out/reports/results.rpt
report_cell_usage -flat  > $out/reports/cells.rpt
if {$option(units)} {
    report_cell_usage    > $out/reports/units.rpt
}
report_design_area       > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 3000 -digits 1 > $out/reports/timing.rpt
report_checks -path_count 2000 -format end -digits 1 > $out/reports/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 > $out/reports/electrical.rpt

# Cell mix by flavour and kind. The slacks are the ideal-clock ones of
# report_results, with wires by fan-out and wide nets not yet buffered.
set total 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set gates 0
set macros 0
array set vt_count {L 0 SL 0 R 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} { incr vt_count($tag) }
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
}
set summary [open $out/reports/summary.rpt w]
puts $summary [format "%-16s %s" depth $option(depth)]
puts $summary [format "%-16s %d" cells $total]
puts $summary [format "%-16s %d" macros $macros]
puts $summary [format "%-16s %d" flops $flops]
puts $summary [format "%-16s %d" clock_gates $gates]
puts $summary [format "%-16s %d" lvt_cells $vt_count(L)]
puts $summary [format "%-16s %d" slvt_cells $vt_count(SL)]
puts $summary [format "%-16s %d" rvt_cells $vt_count(R)]
puts $summary [format "%-16s %.1f" slvt_percent [expr {$total ? 100.0 * $vt_count(SL) / $total : 0}]]
puts $summary [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-16s %.1f" fanout_wns_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" fanout_tns_ps [total_negative_slack -max]]
close $summary
