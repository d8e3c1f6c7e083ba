# ==============================================================================
# views.tcl - timing model of the routed block at one corner
# ==============================================================================

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints without the ports' driving cell
# ------------------------------------------------------------------------------

# The model would count the driving cell of every input, the clock's
# included, into each arc, so the hand-off constraints are read without it.
set handle [open $::env(VIEW_SDC)]
set lines [split [read $handle] \n]
close $handle
set model_sdc $::env(VIEW_MODEL_SDC)
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name snoop_agent_$corner $::env(VIEW_LIB)
