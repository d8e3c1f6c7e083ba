# ==============================================================================
# pnr_hooks.tcl - the router's own commands behind the flow's hooks
# ==============================================================================

# The layout scripts keep to OpenROAD's commands. Where they need one of the
# router's own commands or options, they call a procedure of this file, which
# another router can supply in its own way.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The latencies set on sink pins (the skew schedule) are built as skew.
proc hook_clock_tree {buffers root max_skew max_slew} {
    clock_tree_synthesis \
        -buf_list $buffers \
        -root_buf $root \
        -max_skew $max_skew \
        -max_slew $max_slew \
        -latency_as_skew \
        -apply_ndr none
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extracted parasitics go straight to the timer.
proc hook_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew, capacitance and fanout, on the nets of ports held by case analysis too
proc hook_repair_design {slew_margin cap_margin} {
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}

# Setup, hold and limits on extracted wires, with routing and extraction in
# each round
proc hook_repair_routed {setup_margin hold_margin rules slew_margin cap_margin bottom top} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Setup by threshold voltage alone, which keeps each cell's size and place
proc hook_repair_threshold {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -skip_placing_again
}

# Setup and hold repair of a functional patch on a routed layout. No cell is
# moved for shorter wires or along late paths, and the clock tree is left
# alone. Hold is repaired up to the margin, which the start layout met, so
# that only ends that the patch or its routes moved get cells. Repair works on
# every mode at once, so the scan pins are taken out of that pass in each mode
# (the first mode is the one that is current): the start layout repaired its
# scan links to its own scan margin only. A pass with the scan enable free
# then holds them to that margin where they miss it.
proc hook_repair_patch {setup_margin hold_margin scan_hold_margin scan_enable scan_pins modes} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
    foreach mode $modes {
        set_mode $mode
        set_false_path -hold -to $scan_pins
    }
    set_mode [lindex $modes 0]
    repair_timing -hold -hold_margin $hold_margin
    foreach mode $modes {
        set_mode $mode
        unset_path_exceptions -hold -to $scan_pins
    }
    set_mode [lindex $modes 0]
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -hold -hold_margin $scan_hold_margin -hold_missed_only
    set_case_analysis 0 [get_ports $scan_enable]
}
