run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synth_depth16,2026-12-20,bf23e50,synthesis,-0.074,-2.783,,,,7438,50945,INFLIGHT_DEPTH 16 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth32,2026-12-20,bf23e50,synthesis,0.006,0.000,,,,9397,62363,INFLIGHT_DEPTH 32 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
synth_depth48,2026-12-20,bf23e50,synthesis,0.019,0.000,,,,11376,74972,INFLIGHT_DEPTH 48 of the depth sweep; uncommitted RTL; ideal clocks and no wires at SS; hold not timed before the clock tree
place_rvt_allowed,2026-12-20,9f3ec91,placement,-0.127,-1.008,,,,,76983,RTL of 9f3ec91 plus the registered core number; repair moved 52565 cells to RVT; ideal clocks with the -60 ps macro advance at SS
place_lvt_base,2026-12-20,9f3ec91,placement,-0.024,-0.024,,0,,,76810,RVT barred from repair; SLVT 5.0% of cells; one failing endpoint (queue_unit.ready_q); global route overflow 0
place_final_rtl,2026-12-20,207331e,placement,-0.0145,-0.0145,,0,,,76719,RTL after the protocol models' rules; 63135 synthesized cells; 69537 placed standard cells without taps; SLVT 4.6%; one failing endpoint (queue_unit.ready_q)
place_scan_enable,2026-12-20,c88b1ae,placement,-0.0010,-0.0010,,0,,,76795,inferred clock gates on scan_en; fanout bound 48; 69613 placed standard cells without taps; SLVT 5.0%; one failing endpoint (queue_unit.ready_q)
cts_lvt_tree,2026-12-20,5343e19,clock tree,-0.0645,-1.0358,0.0058,,,,83829,LVT tree buffers and the RTL's RVT clock mux; latest sink 424 ps late (limit 350); worst path core_id into the ring slave on the crossing bound; estimated wires
cts_slvt_tree,2026-12-20,34d910c,clock tree,0.0384,0.000,0.0051,,,,80510,SLVT tree and clock muxes; flops 308 to 327 ps midway; directory macros -52 to -63 ps against nominal; hold buffers 2.7% of cell area; estimated wires
route_buffer_channel_10,2026-12-20,34d910c,detailed route,0.0125,0.000,0.0040,0,725,,82712,router gave up after four rounds; violations in the two 10 um buffer macro channels on M4 to M6; slack on global routes
route_buffer_channel_24,2026-12-20,34d910c,detailed route,0.0082,0.000,0.0060,0,412,,,buffer channels 24 um; violations left at the second pair's west pin edge with an M5 strap 0.4 um in front
route_strap_pitch,2026-12-20,34d910c,detailed route,,,,0,0,,,buffer pairs on the M5 strap pitch; routed clean; fill stopped with DPL-0050 (no LVT filler)
route_fill_every_vt,2026-12-20,700dd51,sign-off,0.0543,0.000,-0.0915,0,0,11708,212528,first whole sign-off run (full1); hold miss in shift mode; SE slew; reserved fields; reset crossing; bench reset run; IR 2.39%; power 102.4 mW
route_shift_mode,2026-12-20,01832bd,sign-off,0.0389,0.000,0.0102,0,0,,218829,shift mode in every repair and repair on extracted wires; slack and electrical of the sign-off command pass (check4)
final_freeze,2026-12-20,39d35e8,sign-off,0.0739,0.000,0.0104,0,0,12193,81418,RTL freeze; whole sign-off run (--record); all checks pass but mutants' stale pending row; IR 2.40%; power 102.3 mW; hold buffers 7.0%; SLVT 3.7%; coverage 100% lines 99.3% branches; mutants 29 of 30 and 19 of 20
signoff_pass,2026-12-20,a65f8ec,sign-off,0.0739,0.000,0.0104,0,0,12193,81418,same layout as final_freeze; whole sign-off run gave SIGNOFF PASS (29 passed); measure and netlist checks pass
trial_eco_margin_5,2026-12-20,13b0c1f,repair on extracted wires,0.0740,0.000,0.0093,0,,,219377,ECO_HOLD_MARGIN 5 in place of 10 (own build folder); hold buffers 10342 against 10678; too small a saving to take; flow estimate only
freeze_measurements,2026-12-20,a65f8ec,measurement,,,,,,12193,81418,layout of signoff_pass measured again; S2 read slack at SS 84.6 ps with the directory macro advance and 19.9 ps without; hold buffers 7.00% (scan links 5.56%; macro inputs 0.07% all on buffer macros; other 1.36%); 63744 synthesized cells by unit
clock_order_first,2026-12-20,24b324e,measurement,0.0511,0.000,0.0121,,,11589,73643,uncommitted clock-stage change: chains restitched in clock order after the tree on the 1.6:1 die; hold buffers 2947 (2.12%); clk_nest insertion 364.1 ps at SS over the 350 limit; clock muxes left at the south edge by placement
clock_order_mux_loads,2026-12-20,24b324e,measurement,0.0466,0.000,0.0137,,,11598,73810,as clock_order_first with the muxes kept in SLVT and moved to the centre of their loads; insertion 354.9 ps at SS (miss); hold buffers 3117
clock_order_gates_slvt,2026-12-20,24b324e,measurement,,,0.0135,,,11566,73603,as clock_order_mux_loads with the 314 clock gates in SLVT; insertion 359.6 ps at SS (miss); hold buffers 2960
trial_mux_core,2026-12-20,24b324e,measurement,0.0568,0.000,0.0134,,,11580,73511,muxes at the core's centre and clock gates in SLVT (own build folder); insertion 340.7 ps at SS; hold buffers 2733 (1.93%); taken as commit 70564ca
trial_no_bufx4,2026-12-20,24b324e,measurement,0.0500,0.000,0.0128,,,11653,73867,muxes at the centre of loads and no BUFx4 in the tree (own build folder); insertion 341.4 ps at SS; hold buffers 3120; not taken
trial_gates_as_synth,2026-12-20,24b324e,measurement,0.0121,0.000,0.0134,,,11604,73912,muxes at the core's centre with the clock gates as synthesized (own build folder); insertion 344.2 ps at SS; hold buffers 2856; not taken
trial_core_no_bufx4,2026-12-20,24b324e,measurement,0.0737,0.000,0.0126,,,,,muxes at the core's centre and no BUFx4 (own build folder); insertion 368.3 ps at SS (miss); not taken
clock_order,2026-12-20,70564ca,measurement,0.0568,0.000,0.0134,,,11580,73511,committed clock stage; same figures as trial_mux_core; hold buffers by class: scan links 186, macro inputs 131, other 2416; clk_nest 268.3 to 340.7 ps at SS; directory group -62.0 to -52.8 ps (SS) and -41.1 to -33.3 ps (FF)
layout_1_6,2026-12-20,34a8ac2,sign-off,0.0457,0.000,0.0130,0,0,11579,73773,1.6:1 die with chains in clock order; whole sign-off run without --record: every check passes but record (figures of the earlier layout); IR 2.40% (16.8 mV VSS); power 102.7 mW; hold buffers 1.87% (scan links 178); SLVT 4.0%; clk_nest insertion 342.5 ps SS; coverage 100% lines 99.3% branches; mutants 29 of 30 and 19 of 20; took 30 min
release_1_0,2026-12-20,2ff3066,sign-off,0.0457,0.000,0.0130,0,0,11579,73773,release 1.0: make signoff on a clean clone with build/ empty; SIGNOFF PASS (28 passed) with --record; all 7 steps and every project check pass; same layout as layout_1_6; IR 2.40%; power 102.7 mW; hold buffers 1.87%; SLVT 3.99%; coverage 100% lines 99.7% branches; mutants 29 of 30 and 20 of 20; took 31 min
trial_synth_area,2026-12-20,48a1c67,synthesis,,,,,,9473,63666,release 1.0 RTL synthesized with the area goal (own build folder); 78 fewer cells than the default; not taken
trial_synth_high,2026-12-20,48a1c67,global route,0.0195,0.000,0.0074,,,,,release 1.0 RTL synthesized at high effort (61535 cells; 9396 um2) and laid out on the 1.0 outline (own build folder); routed 0.0514 setup; 72010 placed cells against 73773; taken
trial_synth_max,2026-12-20,48a1c67,synthesis,,,,,,9383,61325,release 1.0 RTL synthesized at the highest effort (own build folder); 210 fewer cells than high effort for 1.7 times its run time; not taken
trial_placer_buffers,2026-12-20,806193b,global route,0.0182,0.000,0.0092,,,,,high-effort netlist of the release 1.0 RTL on the 1.0 outline with the placer's timing buffers not kept (own build folder); routed 0.0470 setup; 71057 placed cells against 72010 (repair buffers 4837 against 5927); taken
synth_init_from_buffer,2026-12-20,ad45dde,synthesis,-0.137,-2.343,,,,9467,61704,initialization writes the set buffer cleared in reset; worst path still the update queue's check bits from the L2 port; ideal clocks and no wires at SS
synth_queue_dispatch_encode,2026-12-20,d33522b,synthesis,0.066,0.000,,,,9372,60527,update queue encodes at dispatch and holds no check bits; 13895 flops; ideal clocks and no wires at SS
synth_writer_merge_word,2026-12-20,322b787,synthesis,0.027,0.000,,,,9351,60037,bank writer encodes the combined-response way word; bank read path +129.4 ps; make equiv passes; ideal clocks and no wires at SS
netlist_1_1_outline_1_0,2026-12-20,bcdeafb,detailed route,0.0523,0.000,-0.0004,0,,,67551,release 1.1 netlist (58683 synthesized cells) on the 1.0 outline before the ECO stage (own build folder); global route setup 0.0147 and hold 0.0062; clk_nest latency 164.5 to 381.1 ps at the tree stage (release 1.0: 161.7 to 363.7); hold buffers 2197; record area_recovery
outline_1_1_first,2026-12-20,90a5887,sign-off,0.0604,0.000,0.0119,0,0,10534,67952,first whole make signoff on the release 1.1 outline (294.192 x 183.870 um); SIGNOFF PASS (28 passed); project clock report fails at FF (directory_macros -48.7 to -35.6 ps for -33); insertion 329.2 ps SS; hold buffers 2.03%; SLVT 8.62%; IR 2.38%; power 101.8 mW; took 29 min; record outline_1_1_first
schedule_trim,2026-12-20,c44a49b,sign-off,0.0590,0.000,0.0119,0,0,10534,67954,release 1.1 outline with the directory group's two early leaves trimmed to RVT in the ECO stage; make signoff passes all 7 steps; SIGNOFF PASS (28 passed); directory_macros -64.9 to -52.2 ps SS and -41.7 to -35.6 ps FF; insertion 329.2 ps SS; hold buffers 2.03%; mutants 29 of 30 and 19 of 20; took 26 min; record schedule_trim
group_balance_estimated,2026-12-20,b580bd6,clock tree,0.0576,0.000,0.0055,,,,,uncommitted tree stage resizing the directory group's member leaves in SLVT on estimated wires (FF only); east leaves BUFx16f to BUFx8; east macros from 5.3 to 4.4 ps early to 2.0 to 3.3 ps late at FF and 8.8 to 10.3 ps late at SS; not routed; record group_balance
group_balance_global_route,2026-12-20,b580bd6,repair on extracted wires,0.0526,0.000,0.0124,,,,,uncommitted tree stage resizing the member leaves on a global route at both corners; east leaves to BUFx10; routed still 9.0 to 10.1 ps early at FF; trim swapped both; directory_macros SS -62.6 to -41.2 for -60 (miss); latest sink 339.5 ps SS; flop skew 40.9 ps SS; not taken; record group_balance
group_balance_final_route,2026-12-20,d422edc,repair on extracted wires,0.0568,0.000,0.0123,,,,,uncommitted route stage resizing the member leaves on the final global route before detailed routing; leaf 40 to BUFx12 and leaf 41 kept; routed leaf 41 members 8.3 to 8.6 ps early at FF and swapped to RVT by the trim; not taken; record group_balance
group_trim_slvt,2026-12-20,d44db3a,repair on extracted wires,0.0596,0.000,0.0123,,,,,ECO stage resizes the directory group's early leaves within SLVT on extracted wires and routes their nets again; both east leaves BUFx16f to BUFx8; directory_macros SS -64.8 to -54.6 ps for -60 and FF -42.3 to -35.6 ps for -33; latest sink 329.1 ps SS; flop skew 29.7 ps SS and 24.9 ps FF; taken; record group_balance
release_1_1,2026-12-20,7090e6b,sign-off,0.0611,0.000,0.0140,0,0,10548,68139,release 1.1: make signoff on a clean clone with build/ empty and without recording; SIGNOFF PASS (29 passed) with the die-area goal judged (54093 um2) and the record check comparing 19 figures with those of c44a49b; all 8 steps pass; directory_macros SS -64.8 to -54.6 ps and FF -42.3 to -35.6 ps; insertion 329.1 ps SS; hold buffers 2.16%; SLVT 8.59%; IR 2.38%; power 101.8 mW; coverage 100% lines 99.7% branches; mutants 29 of 30 and 19 of 20; took 34 min; record release_1_1
eco_patch_uniform,2026-12-21,488dfef,functional ECO,0.0595,0.000,0.0145,0,0,,,release 1.2 patch of the release 1.1 layout with uniform signatures (run C); 162 cells added and 266 removed by the patch and 164 by repair; setup -473 ps before repair; router's extraction; frozen and goals pass; not equivalent; record eco_1_2
eco_signoff_uniform,2026-12-21,b7018b9,sign-off,0.0592,0.000,0.0140,0,,10553,68224,sign-off run of run D (renamed registers, successor-only stitch): SIGNOFF FAIL; slack frozen goals mutants coverage bench pass; equiv 4452 of 11846 registers differ; design 14 runs; drc and lvs on a stale GDS; 401 cells added 316 removed 0 moved 1867 nets rerouted; record eco_1_2
eco_patch_weighted,2026-12-21,6726237,functional ECO,,,,,1,,,patch with weighted signatures (run E): 364 cells added and 342 removed by the patch and 520 by repair; detailed route of the repair left one violation between a repair net and a clock trunk after 15 min and was stopped; a placed netlist of the patch has 1057 of 11846 registers differing in sign-off equiv; record eco_1_2
eco_layout_scan_pass,2026-12-21,7689ec1,functional ECO,0.0508,0.000,0.0148,0,0,,,run L: proved patch (972 cells added and 885 removed) with neighbours in 2 um tiles within 1 um; margins 50 and 14 ps and scan links at 12 ps; 1968 repair cells; router's extraction; frozen and electrical pass; goals fail with 16083 nets rerouted (at most 13348); record eco_1_2
eco_layout_scan_pins_out,2026-12-21,b4cd987,functional ECO,0.0517,0.000,0.0141,0,0,,,run M: L with the scan pins out of the 14 ps hold pass in both modes; 1659 repair cells; frozen passes; goals fail with 15435 nets rerouted; record eco_1_2
eco_layout_tiles_hold13,2026-12-21,b4cd987,functional ECO,0.0508,0.000,0.0132,0,0,,,run P: neighbours in 2 um tiles within 0.5 um (10317 nets) and hold margin 13 ps, given on make's command line; 1476 repair cells; goals fail with 14242 nets rerouted; record eco_1_2
eco_layout_tiles_hold12,2026-12-21,b4cd987,functional ECO,0.0502,0.000,0.0047,0,0,,,run Q: as P with hold margin 12 ps, given on make's command line; 1312 repair cells; hold +4.7 ps at FF not traced; goals fail with 13919 nets rerouted; record eco_1_2
eco_layout_outline_neighbours,2026-12-21,fdae7f5,functional ECO,0.0505,0.000,0.0132,0,0,,,run R: neighbours whose outline is within 0.5 um of a new cell (6882 nets) and hold margin 13 ps; 6934 nets routed with the patch; 1512 repair cells; router's extraction; record eco_1_2
eco_signoff_outline_neighbours,2026-12-21,fdae7f5,sign-off,0.0599,0.000,0.0130,0,0,10674,69688,sign-off run of run R with make signoff RECORD=1 in a development folder: SIGNOFF FAIL with 25 checks passed; frozen and goals pass (2484 cells added; 935 removed; 0 moved; 12026 nets rerouted); clocks sdc constrained and exceptions ran out of the 60-minute time-out; own floorplan check fails on chains 782 to 794; own measurement steps read release 1.1's database; figures not committed; record eco_1_2
eco_layout_balanced_chains,2026-12-21,a4ac898,functional ECO,0.0452,0.000,0.0088,0,0,,,run S: new registers into the shortest chains of their clock (783 and 784); 1481 repair cells; hold +8.8 ps at FF on a long scan link buffered for slew after the last hold pass; router's extraction; record eco_1_2
eco_layout_stitch_by_place,2026-12-21,a4ac898,functional ECO,0.0485,0.000,0.0132,0,0,,,run T: S with the stitch after the new cells' first places and the limits' repair before the last setup and hold passes (uncommitted changes); 1605 repair cells; chains 783 and 784; scan shift and four-state pass; clock report fails with 363.1 ps at SS on the new registers' leaf; record eco_1_2
eco_signoff_stitch_by_place,2026-12-21,a4ac898,sign-off,0.0549,0.000,0.0130,0,0,10682,69781,sign-off run of run T (uncommitted changes as in eco_layout_stitch_by_place) with every check but clocks sdc constrained and exceptions (--only): SIGNOFF PARTIAL with 25 passed; frozen and goals pass (2577 cells added; 935 removed; 0 moved; 12251 nets rerouted); not recorded; record eco_1_2
eco_layout_nearest_leaf,2026-12-21,d767334,functional ECO,0.0505,0.000,0.0132,0,0,,,run U: T with each new register on the nearest leaf of its clock tree; 1532 repair cells; router's extraction; clock report passes with 339.8 ps at SS and 227.9 ps at FF (limit 350) and the directory group within its window; chains 783 and 784; no sign-off run; record eco_1_2
eco_signoff_nearest_leaf,2026-12-21,c7906dc,sign-off,0.0561,0.000,0.0130,0,0,10676,69708,whole sign-off run of run U (flow inputs of d767334) with make signoff RECORD=1 in a development folder: SIGNOFF PASS with 29 checks passed in 4132 s; frozen and goals pass (2504 cells added; 935 removed; 0 moved; 12003 nets rerouted); all 12 steps of make signoff pass (frozen ir-sources command measure paths placed floorplan netlist-sim selftests eco-selftest eco-tests) in 5948 s; figures recorded in commit 9c9e0d3; record eco_1_2
release_1_2,2026-12-21,9c9e0d3,sign-off,0.0561,0.000,0.0130,0,0,10676,69708,release 1.2: make signoff on a clean clone with build/ empty and without recording; release 1.1 rebuilt and patched by the functional ECO; SIGNOFF PASS under the ECO configuration (30 passed) with frozen (7 of 7) and goals (2504 cells added; 935 removed; 0 moved; 12003 nets rerouted) and the record check comparing 19 items with run U; all 12 steps pass; ECO layout equal to run U in its DEF; directory_macros SS -64.9 to -56.5 ps and FF -43.7 to -35.4 ps; insertion 339.8 ps SS; hold buffers 2.74%; SLVT 9.25%; IR 2.38%; power 102.0 mW; coverage 100% lines 99.4% branches; mutants 29 of 30 and 19 of 20; took 169 min; record release_1_2
mends_round_robin,2026-12-22,3172006,repair on extracted wires,0.0289,0.000,0.0144,,,,,uncommitted RTL: release 1.2 with the mends of faults 1 2 3 and 5 and the round-robin place offer; make gds in a development folder; 58813 synthesized cells; utilization at the outline 52.92%; sign-off --only slack on it gave setup +44.3 ps at SS and hold +14.2 ps at FF; record release_1_3
mends_age_matrix,2026-12-22,3172006,repair on extracted wires,0.0519,0.000,0.0143,,,,,uncommitted RTL: the same with the place offer ordered by an age matrix of 1128 pair flops; 66626 synthesized cells and 9761.4 um2; utilization at the outline 55.12%; rejected for the outline; record release_1_3
mends_links,2026-12-22,3172006,repair on extracted wires,0.0552,0.000,0.0144,,,,,uncommitted RTL: the same with write-order links (336 flops); 60942 synthesized cells and 8974.5 um2; utilization at the outline 53.49%; kept; record release_1_3
release_1_3_record,2026-12-22,12882ad,sign-off,0.0569,0.000,0.0141,0,0,10779,69433,make signoff RECORD=1 on a clean clone with build/ empty; SIGNOFF PASS (28 passed) with the record written; 8 of 9 steps pass and measure fails on the starting utilization alone (53.90% against 53 within 0.5); directory_macros SS -65.0 to -56.6 ps and FF -41.8 to -37.0 ps; insertion 315.8 ps SS; hold buffers 1.92%; SLVT 6.39%; IR 2.39%; power 102.3 mW; coverage 100% lines 99.4% branches; mutants 29 of 30 and 19 of 20; took 21 min; record release_1_3
release_1_3,2026-12-22,488aa0f,sign-off,0.0569,0.000,0.0141,0,0,10779,69433,make signoff on a clean clone of the documented commit with build/ empty and without recording; SIGNOFF PASS (29 passed) with the record check comparing 19 items with release_1_3_record; DEF equal to that run's byte for byte; 8 of 9 steps pass and measure fails on the starting utilization alone (53.90%); took 19 min; CI on the same commit passed 9 of 9 steps; record release_1_3
area_cells_xor,2026-12-22,53f71c0,repair on extracted wires,0.0663,0.000,0.0142,,0,,,RTL of commit 53f71c0 with the synthesis script allowing the half-drive XOR2 and XNOR2 only (uncommitted); make eco in a development folder on 4 threads; 59746 synthesized cells and 8753.1 um2; starting utilization 53.44% (make measure-utilization); record release_1_4
area_cells_wide,2026-12-22,53f71c0,repair on extracted wires,0.0438,0.000,0.0131,,0,,,RTL of commit 53f71c0 with the synthesis script of commit aac0ff5 (XOR2 XNOR2 and the wide NAND and NOR); make eco in a development folder on 4 threads; 59604 synthesized cells and 8691.2 um2; starting utilization 53.32%; kept; record release_1_4
release_1_4_structure,2026-12-22,aac0ff5,sign-off,0.0395,0.000,0.0130,0,0,10532,68910,make signoff RECORD=1 on a clean clone with build/ empty; SIGNOFF FAIL on structure alone (25 constant outputs not listed under [[allow]]) with 27 checks passed; every project check passed with the starting utilization at 53.32%; the configuration of commit 0344722 lists the outputs and --only structure then passed on the same layout; record release_1_4
release_1_4_record,2026-12-22,0344722,sign-off,0.0395,0.000,0.0130,0,0,10532,68910,make signoff RECORD=1 on a clean clone with build/ empty; SIGNOFF PASS (28 passed) with the record written; all 8 steps pass; starting utilization 53.32%; netlist and DEF equal to those of release_1_4_structure byte for byte; directory_macros SS -58.4 to -53.0 ps and FF -38.5 to -32.0 ps; insertion 334.7 ps SS; hold buffers 1.75%; SLVT 4.65%; IR 2.39%; power 101.9 mW; coverage 100% lines 99.4% branches; mutants 29 of 30 and 19 of 20; took 20 min; record release_1_4
release_1_4,2026-12-22,8ce8e56,sign-off,0.0395,0.000,0.0130,0,0,10532,68910,make signoff on a clean clone of the documented commit with build/ empty and without recording; SIGNOFF PASS (29 passed) with the record check comparing 19 items with release_1_4_record; DEF equal to that run's byte for byte; all 8 steps pass; took 19 min; record release_1_4
