name,figure,value
snoop_agent,bench_cycles,9132
snoop_agent,bench_lookups_per_cycle,1
snoop_agent,bench_window_end_ns,8090.9
snoop_agent,bench_window_start_ns,2504.9
snoop_agent,cell_area_um2,10532.1
snoop_agent,core_area_um2,52046.5
snoop_agent,die_area_um2,54093.1
snoop_agent,excepted_endpoints,534
snoop_agent,exceptions,12
snoop_agent,hold_slack_ns,0.01298
snoop_agent,max_delays_ns,11.176
snoop_agent,period_ns,1.176
snoop_agent,power_mw,101.9
snoop_agent,setup_slack_ns,0.039493
snoop_agent,synth_cells,59604
snoop_agent,timed_endpoints,53076
snoop_agent,wire_length_um,766244
snoop_agent-eco,bench_cycles,9132
snoop_agent-eco,bench_lookups_per_cycle,1
snoop_agent-eco,bench_window_end_ns,8090.9
snoop_agent-eco,bench_window_start_ns,2504.9
snoop_agent-eco,cell_area_um2,10676.1
snoop_agent-eco,core_area_um2,52046.5
snoop_agent-eco,die_area_um2,54093.1
snoop_agent-eco,excepted_endpoints,534
snoop_agent-eco,exceptions,12
snoop_agent-eco,hold_slack_ns,0.013013
snoop_agent-eco,max_delays_ns,11.176
snoop_agent-eco,period_ns,1.176
snoop_agent-eco,power_mw,102.018
snoop_agent-eco,setup_slack_ns,0.056113
snoop_agent-eco,synth_cells,58735
snoop_agent-eco,timed_endpoints,52456
snoop_agent-eco,wire_length_um,869866
