# ==============================================================================
# ring_port.sdc - west edge ring stop budgets
# ==============================================================================

set ring_inputs  [get_ports {ring_snoop_valid ring_snoop_flit[*] ring_cresp_valid ring_cresp[*] ring_data_credit}]
set ring_outputs [get_ports {ring_presp_valid ring_presp[*] ring_data_valid ring_data_beat[*]}]

set_input_delay  {*}$nest_clock -max 530 $ring_inputs
set_input_delay  {*}$nest_clock -min 0   $ring_inputs
set_output_delay {*}$nest_clock -max 590 $ring_outputs
set_output_delay {*}$nest_clock -min 0   $ring_outputs
