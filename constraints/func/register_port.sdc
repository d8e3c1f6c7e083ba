# ==============================================================================
# register_port.sdc - north edge register ring budgets
# ==============================================================================

set register_inputs  [get_ports {reg_in_valid reg_in[*]}]
set register_outputs [get_ports {reg_out_valid reg_out[*]}]

set_input_delay  {*}$reg_clock -max 4000 $register_inputs
set_input_delay  {*}$reg_clock -min 0    $register_inputs
set_output_delay {*}$reg_clock -max 4000 $register_outputs
set_output_delay {*}$reg_clock -min 0    $register_outputs
