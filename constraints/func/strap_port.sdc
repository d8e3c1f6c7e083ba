# ==============================================================================
# strap_port.sdc - core number and test port budgets
# ==============================================================================

set strap_inputs  [get_ports {core_id[*] test_mode scan_en scan_in[*]}]
set strap_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$nest_clock -max 530 $strap_inputs
set_input_delay  {*}$nest_clock -min 0   $strap_inputs
set_output_delay {*}$nest_clock -max 590 $strap_outputs
set_output_delay {*}$nest_clock -min 0   $strap_outputs
