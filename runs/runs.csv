run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synth_depth16,2026-12-20,bf23e50,synthesis,-0.074,-2.783,,,,7438,50945,INFLIGHT_DEPTH 16 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth32,2026-12-20,bf23e50,synthesis,0.006,0.000,,,,9397,62363,INFLIGHT_DEPTH 32 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth48,2026-12-20,bf23e50,synthesis,0.019,0.000,,,,11376,74972,INFLIGHT_DEPTH 48 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
place_rvt_allowed,2026-12-20,9f3ec91,placement,-0.127,-1.008,,,,,76983,RTL of 9f3ec91 plus the registered core number; repair moved 52565 cells to RVT; ideal clocks with the -60 ps macro advance at SS
place_lvt_base,2026-12-20,9f3ec91,placement,-0.024,-0.024,,0,,,76810,RVT barred from repair; SLVT 5.0% of cells; one failing endpoint (queue_unit.ready_q); global route overflow 0
place_final_rtl,2026-12-20,207331e,placement,-0.0145,-0.0145,,0,,,76719,RTL after the protocol models' rules; 63135 synthesized cells; 69537 placed standard cells without taps; SLVT 4.6%; one failing endpoint (queue_unit.ready_q)
place_scan_enable,2026-12-20,c88b1ae,placement,-0.0010,-0.0010,,0,,,76795,inferred clock gates on scan_en; fanout bound 48; 69613 placed standard cells without taps; SLVT 5.0%; one failing endpoint (queue_unit.ready_q)
