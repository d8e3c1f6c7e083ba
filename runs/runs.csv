run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synth_depth16,2026-12-20,bf23e50,synthesis,-0.074,-2.783,,,,7438,50945,INFLIGHT_DEPTH 16 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth32,2026-12-20,bf23e50,synthesis,0.006,0.000,,,,9397,62363,INFLIGHT_DEPTH 32 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth48,2026-12-20,bf23e50,synthesis,0.019,0.000,,,,11376,74972,INFLIGHT_DEPTH 48 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
