# ==============================================================================
# views.tcl - hand-off views of the routed block
# ==============================================================================

# One corner a session: with several loaded, the fast timing model takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(LAYOUT_DIR)/views

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The model must not carry the constraints' driving cell into every arc, so
# the inputs take an ideal edge here.
set_input_transition 0 [all_inputs]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $views/snoop_agent_$corner.spef
read_spef $views/snoop_agent_$corner.spef

# ------------------------------------------------------------------------------
# Timing model, and the corner-free views once
# ------------------------------------------------------------------------------

write_timing_model -library_name snoop_agent_$corner $views/snoop_agent_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/snoop_agent.lef
    write_verilog $views/snoop_agent.v
    write_sdc $views/snoop_agent_func.sdc
}
