.. ============================================================================
.. release_1_2.rst - release 1.2 of the snoop agent
.. ============================================================================

===========
Release 1.2
===========

1. Release
==========

Release 1.2 of ``snoop_agent`` is commit ``9c9e0d3``. It is release 1.1
(commit ``7090e6b``) with a functional ECO on its routed database: the patch
in ``eco/`` mends the refresh start that combined-response commands could keep
back for ever (design review P3) and the register ring reset released inside a
frame (interface specification, sections 6.6 and 9.2). ``make signoff``
rebuilds release 1.1's layout from its own unchanged sources, synthesizes the
patched RTL, patches the routed netlist, lays out the edit on release 1.1's
database and runs the ECO's sign-off configuration
(``signoff/snoop_agent_eco.toml``, which includes the locked limits, a
[frozen] table against release 1.1's routed database and the ECO's goals) and
the project's checks on the result. The development of the ECO, its runs and
what failed on the way are in the run record eco_1_2. Commit ``9c9e0d3`` adds
the figures that the whole sign-off of run U recorded to commit ``c7906dc``;
the commits after it add this record, the picture and the documents, and
change no input of the layout.

2. Run
======

The repository was cloned at commit ``9c9e0d3`` into a new folder, beside a
copy of the locked limits, with ``build/`` a link to an empty folder under
``/var/cache``, and ``make signoff THREADS=8`` was run on 2026-12-21. It
rebuilt release 1.1's layout from synthesis to its routed database, applied
the patch, laid out the edit and built the GDS and the hand-off views of the
ECO layout (4,154 s), ran the whole sign-off command without recording, so
that its record check compared the run with the committed figures, and then
the project's own checks. It took 10,133 s (168.9 minutes). Its steps:

.. code-block:: text

   signoff: layout passed in 4154 s
   signoff: frozen passed in 5 s
   signoff: ir-sources passed in 1 s
   signoff: command passed in 3770 s
   signoff: measure passed in 88 s
   signoff: paths passed in 71 s
   signoff: placed passed in 75 s
   signoff: floorplan passed in 16 s
   signoff: netlist-sim passed in 13 s
   signoff: selftests passed in 182 s
   signoff: eco-selftest passed in 674 s
   signoff: eco-tests passed in 1084 s
   SIGNOFF PASS snoop_agent-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: failed steps: none
   12 passed, 0 failed, in 10133 s

The ECO layout of this run is the same, byte for byte in its DEF, as run U's,
whose figures the record check compared with (run record eco_1_2, section
5.6): the layout is repeatable from the committed files with 8 threads.

3. Sign-off command
===================

The command's summary, with its notes left out but for the frozen check's and
the surviving mutants':

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 107 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  macros       11 of 11 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  bench        17 of 17 items passed, 260 s
   PASS  crossings    10 of 10 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 527 s
   PASS  electrical   13 of 13 items passed, 528 s
   PASS  slack        45 of 45 items passed, 547 s
   PASS  corners      11 of 11 items passed, 552 s
   PASS  frozen       7 of 7 items passed, 613 s
           note: placement: frozen.except allows 935 changes
           note: clock_tree: frozen.except allows 112 changes
   PASS  lvs          7 of 7 items passed, 787 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  power        4 of 4 items passed, 1474 s
   PASS  rtl          7 of 7 items passed, 1521 s
   PASS  routing      6 of 6 items passed, 1593 s
   PASS  ir           2 of 2 items passed, 1819 s
   PASS  mutants      2 of 2 items passed, 2010 s
           note: survivor 12 (all): rtl/scrub_queue.sv:83: scrub_unit.entry_taken[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 92 (control): rtl/inflight_table.sv:317: the value after 'if (cresp_match_q[index]) begin' inverted in 'cr_has_place | entry_has_place[index]', in the logic of response.cr_has_place
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  exceptions   3 of 3 items passed, 3749 s
   PASS  constrained  19 of 19 items passed, 3751 s
   PASS  clocks       13 of 13 items passed, 3751 s
   PASS  sdc          22 of 22 items passed, 3752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_cycle=1 bench_window_start_ns=2504.9 bench_window_end_ns=8090.9 bench_cycles=9132 synth_cells=58735 die_area_um2=54093 core_area_um2=52047 cell_area_um2=10676 wire_length_um=8.6987e+05 power_mw=102.02 period_ns=1.176 setup_slack_ns=0.056113 hold_slack_ns=0.013013 timed_endpoints=52456 exceptions=12 excepted_endpoints=534 max_delays_ns=11.176
   SIGNOFF PASS snoop_agent-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Items of its report: frozen 7 of 7 (ports, pins, pin order, outline,
placement and clock tree unchanged but for the 935 removed cells and 112
clock tree changes listed under except, and no unused entry); goals 7 of 7,
the ECO's four among them (below); coverage 100% of lines (780 of 780) and
99.373% of branches (317 of 319; not the ring slave's return from HEADER to
IDLE, rtl/register_ring_slave.sv:169, nor its wait in START, line 174, of the
patched copy: specification, section 11.5); mutants 29 of 30 of the all draw
and 19 of 20 of the control draw; IR drop 2.384% on VSS (16.7 mV) and 2.104%
on VDD (14.7 mV); 69,708 placed standard cells; power 102.0 mW at TT, of which
89.2 mW is the macros'; setup slack +56.1 ps (func, SS) and hold slack +13.0
ps (func and shift, FF).

.. table:: ECO goals (sign-off goals and frozen checks)

   ===============  =============  ==========================================
   Figure           Release 1.2    Goal (from the patch, before its layout)
   ===============  =============  ==========================================
   cells_added      2,504          at most 2,966
   cells_removed    935            at most 959
   cells_resized    0              none set
   cells_moved      0              at most 0
   nets_rerouted    12,003         at most 13,348
   ===============  =============  ==========================================

The cells added are the patch's 972, the 50 registers that synthesis renamed
with their function, under their new names, and 1,482 of repair on extracted
wires; the cells removed are the patch's 885 and the 50 old names.

4. Comparison with the recorded figures
=======================================

``make signoff`` does not record, so the record check compared every figure
of the ECO configuration with ``runs/signoff.csv`` as committed in commit
``9c9e0d3``, the figures of the whole sign-off run of run U. All 19 items
passed. Every
recorded figure of this run equals run U's: the two runs built the same
layout, and among the figures of the report only the time of the rtl check's
simulation differed (62.0 against 57.4 s).

5. Margins against release 1.1 and 1.0
======================================

.. table:: Timing of release 1.2 against the start layout (sign-off command, ps)

   ==========================  ============  ============
   Figure                      Release 1.1   Release 1.2
   ==========================  ============  ============
   Setup, func, SS             +61.1         +56.1
   Hold, func and shift, FF    +14.0         +13.0
   Hold, func and shift, TT    +20.7 (1)     +20.7
   Hold, func and shift, SS    +33.3 (1)     +33.3
   ==========================  ============  ============

(1) Shift mode, from release 1.1's worst-path report (its release record,
section 7); that record does not give the functional mode's hold at TT and
SS.

The ECO costs 5.0 ps of setup at SS and 1.0 ps of hold at FF against release
1.1, and keeps release 1.0's +45.7 ps and +13.0 ps (hold +13.013 ps). The
worst setup path is now another one, from the ring's snoop flit to the update
queue's ready flag (section 7), whose endpoint was not among release 1.1's
ten worst, which reached down to 91.9 ps; the worst hold path is a scan link inside
directory bank 3, whose clock part is 1.7 ps against 0.8 ps or less on the
nine after it. The cause of either change was not traced. Insertion delay at
SS rose from 329.1 to 339.8 ps, 10.2 ps inside the limit of 350 ps.

6. Project checks
=================

.. table:: Project checks of the release run

   ===============================  ==================================================  =======
   Check                            Result                                              Verdict
   ===============================  ==================================================  =======
   Frozen table of the patch        the committed [frozen] except list equals the       pass
                                    patch's (``make eco-frozen-check``)
   Clock report, SS                 clk_nest 256.3 to 339.8 ps (limit 350), skew        pass
                                    39.6 ps; directory group -64.9 / -60.5 / -56.5 ps
                                    for -60
   Clock report, FF                 clk_nest 170.0 to 227.9 ps, skew 29.6 ps;           pass
                                    directory group -43.7 / -39.6 / -35.4 ps for -33
   Read paths, SS                   S2 read 102.6 ps with the advance, 41.6 ps          pass
                                    without; S1 into the macros 185.5 ps
   Hold buffers at FF               3,772 buffers, 2.74% (limit 10%): macro inputs      pass
                                    190, scan links 340, other paths 3,242
   SLVT share                       9.25% (limit 32%)                                   pass
   Starting utilization             53.27% with taps (release 1.1's floorplan)          pass
   Worst paths                      ten setup paths at SS and ten hold paths at FF of   pass
                                    the func mode, worst shift paths at SS, TT, FF,
                                    on the sign-off command's SPEF
   Floorplan check, placed          release 1.1's placed layout, 8 of 8; chains 782     pass
                                    to 783 and 94
   Floorplan check, routed          8 of 8 on the ECO layout; die 1.6000:1, chains      pass
                                    783 to 784 and 95
   Scan shift                       16 chains over 2,048 cycles, lengths 95, 783        pass
                                    and 784, 0 faults
   Four-state run                   5 control outputs over 323 clk_nest and 34          pass
                                    clk_reg cycles, 0 faults
   Spoiled inputs                   every measurement and netlist check failed on       pass
                                    its spoiled input
   ECO self-test                    a spoiled patch (one register's next state) and a   pass
                                    frozen table unlike the patch's were refused
                                    (``make eco-selftest``)
   New bench runs                   refresh_wait and reset_frame fail on release        pass
                                    1.1's RTL and pass on the patched RTL (``make
                                    eco-tests-check``)
   ===============================  ==================================================  =======

7. Worst paths
==============

The ten worst setup paths of the functional mode at SS and its ten worst hold
paths at FF, one for each endpoint pin, read on the sign-off command's SPEF of
the corner, are listed below (specification, section 8.8, gives the parts and
the classes, the scan-link class among them). A unit is the module of the
top-level instance, and the slack is in ps.

.. table:: Ten worst setup paths, func, SS

   ==  =====  ==================  ==================  ===========  ============================
   #   Slack  Start unit          End unit            Class        Limiting part
   ==  =====  ==================  ==================  ===========  ============================
   1   56.4   ring port           update_queue        logic depth  531.8 ps of input budget, 15
                                                                   levels (6 buffers)
   2   60.0   ring port           intervention_unit   logic depth  531.9 ps of input budget, 12
                                                                   levels (eight-stage carry)
   3   61.5   L2 port             response_unit       logic depth  472.1 ps of input budget, 18
                                                                   levels (8 buffers)
   4   65.6   ring port           intervention_unit   logic depth  531.9 ps of input budget, 14
                                                                   levels
   5   67.5   update_queue        bank_writer         logic depth  26 levels, 996 ps of cells
   6   69.8   L2 port             refresh_table       logic depth  471.9 ps of input budget, 16
                                                                   levels
   7   72.1   ring port           intervention_unit   logic depth  531.9 ps of input budget, 14
                                                                   levels
   8   72.6   update_queue        bank_writer         logic depth  26 levels, 995 ps of cells
   9   73.9   L2 port             refresh_table       logic depth  471.9 ps of input budget, 17
                                                                   levels
   10  73.9   update_queue        bank_writer         logic depth  26 levels, 990 ps of cells
   ==  =====  ==================  ==================  ===========  ============================

Path 1 starts at ``ring_snoop_flit[63]`` and ends at the update queue's ready
flag; paths 2, 4 and 7 start at ``ring_data_credit``, path 3 at
``l2_update[3]`` and ends at the response unit's drain timer, and paths 6 and 9 at ``l2_update[7]`` and ``l2_update[8]``
into the refresh table's active flags, whose start check the patch changed.
Paths 5, 8 and 10 run from the update queue's command order to the bank
writers' current words. Wire is at most 7.8% of any of these paths, and no
macro launches one.

.. table:: Ten worst hold paths, func, FF

   ==  =====  ==================  ==================  ===========  ============================
   #   Slack  Start unit          End unit            Class        Limiting part
   ==  =====  ==================  ==================  ===========  ============================
   1   13.0   directory_bank[3]   directory_bank[3]   scan link    no logic level
   2   14.0   control_registers   control_registers   scan link    no logic level
   3   14.2   bank_writer         snoop_input         scan link    no logic level
   4   14.2   inflight_table      inflight_table      scan link    no logic level
   5   14.2   inflight_table      inflight_table      scan link    no logic level
   6   14.3   bank_writer         bank_writer         scan link    no logic level
   7   14.4   snoop_input         snoop_input         scan link    no logic level
   8   14.4   directory_bank[2]   directory_bank[2]   scan link    no logic level
   9   14.4   directory_bank[1]   directory_bank[1]   scan link    no logic level
   10  14.4   inflight_table      inflight_table      scan link    no logic level
   ==  =====  ==================  ==================  ===========  ============================

Every one is a scan link from one flop's output straight to the next flop's
SI pin, with 28 to 30 ps of clock-to-output against 6 to 8 ps of hold time and
8 ps of uncertainty, and 29 to 34 ps of clock pessimism removed; the report
now classes them as scan links (review point S1 of release 1.1). None runs
through the patch. They lie at or just above the ECO's hold margin of 13 ps
and release 1.1's of 12 ps, which left them without a buffer.

.. table:: Worst shift-mode paths

   ======  =====  =======  ===============================================  ===========
   Corner  Check  Slack    Path                                             Class
   ======  =====  =======  ===============================================  ===========
   SS      setup  3383.6   port rst_nest_n to port l2_update_ready          logic depth
   SS      hold   33.3     bank_writer to snoop_input                       scan link
   TT      setup  3532.2   port rst_nest_n to port l2_intervene_valid       logic depth
   TT      hold   20.7     bank_writer to snoop_input                       scan link
   FF      setup  3612.5   port rst_nest_n to port l2_intervene_valid       wire
   FF      hold   13.0     directory_bank[3] to directory_bank[3]           scan link
   ======  =====  =======  ===============================================  ===========

The shift mode's setup paths run through the reset's feed-through to the
outputs under the 10 ns scan clock and carry over 3 ns of slack (the router's
timer captures an output budget at its register's early arrival, so these read
lower than in sign-off, specification, section 8.8). The hold figures equal
sign-off's.

8. Views
========

The run built the hand-off views of the ECO layout under
``build/eco/layout/views``: the GDS, the LEF, the routed netlist, SPEF and
Liberty port models at SS, TT and FF (each model written in a session of its
own), and the SDC of both modes at each corner, each read back with the
netlist. The integration notes' generated tables were written again from these
views with ``make integration-tables TABLE_VIEWS=... VIEW_SOURCE=...``, the
README's picture with ``make eco-doc-picture`` in the release build, and the
specification's figures of release 1.2 (sections 1, 6, 8.5, 8.6, 8.7 and 8.8)
from this run's reports.

9. Not checked
==============

The bench on the patched RTL does not reach the ring slave's return from
HEADER to IDLE for a header to this core followed by a cycle without a word
(specification, section 11.5); it stays listed. The sign-off command's rtl
check rests 2,565 of its 38,195 compare points on random runs. The TT
arrivals of the directory group were not measured for this release; the
integration notes' schedule table gives those of the hand-off SDC at TT.
