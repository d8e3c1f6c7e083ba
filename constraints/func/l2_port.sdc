# ==============================================================================
# l2_port.sdc - east edge L2 port budgets
# ==============================================================================

set l2_inputs  [get_ports {l2_update_valid l2_update[*] l2_intervene_ready l2_data_valid l2_data[*]}]
set l2_outputs [get_ports {l2_update_ready l2_intervene_valid l2_intervene[*]}]

set_input_delay  {*}$nest_clock -max 470 $l2_inputs
set_input_delay  {*}$nest_clock -min 0   $l2_inputs
set_output_delay {*}$nest_clock -max 470 $l2_outputs
set_output_delay {*}$nest_clock -min 0   $l2_outputs
