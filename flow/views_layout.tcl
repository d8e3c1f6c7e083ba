# ==============================================================================
# views_layout.tcl - SPEF, LEF and netlist of the routed block
# ==============================================================================

set views $::env(LAYOUT_DIR)/views

read_db $::env(LAYOUT_DIR)/final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction corner, so SS, TT and FF share this file.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $views/snoop_agent.spef

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/snoop_agent.lef

# Fill, decap and tap cells carry no logic and have no Liberty view, so the
# netlist leaves them out for the integrator's timer.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/snoop_agent.v
