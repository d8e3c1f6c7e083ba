name,figure,value
snoop_agent,bench_cycles,9132
snoop_agent,bench_lookups_per_cycle,1
snoop_agent,bench_window_end_ns,8090.9
snoop_agent,bench_window_start_ns,2504.9
snoop_agent,cell_area_um2,12193
snoop_agent,core_area_um2,53765.9
snoop_agent,die_area_um2,55843.5
snoop_agent,excepted_endpoints,534
snoop_agent,exceptions,12
snoop_agent,hold_slack_ns,0.010421
snoop_agent,max_delays_ns,11.176
snoop_agent,period_ns,1.176
snoop_agent,power_mw,102.306
snoop_agent,setup_slack_ns,0.073868
snoop_agent,synth_cells,63744
snoop_agent,timed_endpoints,60912
snoop_agent,wire_length_um,789102
