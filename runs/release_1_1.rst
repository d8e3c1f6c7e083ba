.. ============================================================================
.. release_1_1.rst - release 1.1 of the snoop agent
.. ============================================================================

===========
Release 1.1
===========

1. Release
==========

Release 1.1 of ``snoop_agent`` is commit ``7090e6b``. It holds the RTL frozen
at commit ``bcdeafb`` (one store of places for directory writes and L2
commands, the way word encoded once), synthesis at high effort, the outline of
294.192 x 183.870 um at 1.6:1 that the specification's limits now hold as a
goal, the directory group trimmed on routed wires by smaller SLVT leaves
(specification, section 8.4), and an ECO hold margin of 12 ps. The commits
after it add this record, the recorded figures, the picture and the documents,
and change no input of the layout. One of them (``b4d90be``) mends the
worst-path step of ``make signoff``, which read extracted wires in this run
instead of the sign-off command's SPEF (section 6).

2. Run
======

The repository was cloned at commit ``7090e6b`` into a new folder, beside a
copy of the locked limits, with ``build/`` a link to an empty folder under
``/var/cache``, and ``make signoff THREADS=8`` was run on 2026-12-20. It
rebuilt the design from synthesis to GDS and the hand-off views, ran the whole
sign-off command without recording, so that its record check compared the run
with the committed figures, and then the project's own checks. It took 2,010 s
(33.5 minutes). Its steps:

.. code-block:: text

   signoff: layout passed in 391 s
   signoff: ir-sources passed in 1 s
   signoff: command passed in 1502 s
   signoff: measure passed in 19 s
   signoff: paths passed in 29 s
   signoff: floorplan passed in 36 s
   signoff: netlist-sim passed in 4 s
   signoff: selftests passed in 28 s
   SIGNOFF PASS snoop_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: failed steps: none
   8 passed, 0 failed, in 2010 s

3. Sign-off command
===================

The command's summary, with its notes left out but for the surviving mutants:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  macros       11 of 11 items passed, 104 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  crossings    10 of 10 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  slack        45 of 45 items passed, 261 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  routing      6 of 6 items passed, 819 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 958 s
           note: survivor 12 (all): rtl/scrub_queue.sv:83: scrub_unit.entry_taken[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 93 (control): rtl/inflight_table.sv:317: the value after 'if (cresp_match_q[index]) begin' inverted in 'cr_has_place | entry_has_place[index]', in the logic of response.cr_has_place
   PASS  ir           2 of 2 items passed, 989 s
   PASS  constrained  19 of 19 items passed, 1493 s
   PASS  clocks       13 of 13 items passed, 1493 s
   PASS  exceptions   3 of 3 items passed, 1493 s
   PASS  sdc          22 of 22 items passed, 1494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_cycle=1 bench_window_start_ns=2504.9 bench_window_end_ns=8090.9 bench_cycles=9132 synth_cells=58683 die_area_um2=54093 core_area_um2=52047 cell_area_um2=10548 wire_length_um=8.5247e+05 power_mw=101.82 period_ns=1.176 setup_slack_ns=0.061142 hold_slack_ns=0.014031 timed_endpoints=52408 exceptions=12 excepted_endpoints=534 max_delays_ns=11.176
   SIGNOFF PASS snoop_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check judged the outline: the command read the die as 294.192 x
183.870 um, 54,093.08 um2, inside the limits' band of 54,030 to 54,150 um2.
Items of its report: coverage 100% of lines (768 of 768) and 99.678% of
branches (310 of 311; not rtl/register_ring_slave.sv:168, the wait in START
that the clocks rule out, specification section 11.5); mutants 29 of 30 of the
all draw and 19 of 20 of the control draw; IR drop 2.384% on VSS (16.7 mV) and
2.104% on VDD (14.7 mV); 68,139 placed standard cells; power 101.8 mW at TT,
of which 89.2 mW is the macros'; setup slack +61.1 ps (func, SS) and hold
slack +14.0 ps (func, FF).

4. Comparison with the recorded figures
=======================================

``make signoff`` no longer records, so the record check compared every
recorded figure with runs/signoff.csv as committed in commit ``7d64d93``, the
figures of the whole sign-off run of commit ``c44a49b``. All 19 items passed,
each within its 2% (for a slack, 2% of the period). The figures that moved are
given in the table below.

.. table:: Recorded figures that moved

   ===============  ===============  ================  =====================================
   Figure           ``c44a49b``      Release 1.1       Reason
   ===============  ===============  ================  =====================================
   setup_slack_ns   0.059006         0.061142          the worst path is an input port path
                                                       whose budget counts from a register
                                                       2.2 ps earlier after the trim's route
   hold_slack_ns    0.011883         0.014031          ECO hold margin 12 ps in place of 10
   cell_area_um2    10,534.1         10,547.8          185 more hold buffers (+13.7 um2)
   wire_length_um   852,375          852,474           the hold buffers and the trim's route
   ===============  ===============  ================  =====================================

Every other recorded figure is unchanged. The figures were then recorded from
the release build (section 5).

5. Recording
============

After the run, the checks whose recorded figures moved were run again on the
release build with ``--record``:

.. code-block:: text

   signoff run signoff/snoop_agent.toml --only placement,routing,slack,power --record --out DIR

   PASS  placement    4 of 4 items passed, 37 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  routing      6 of 6 items passed, 423 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=54093 core_area_um2=52047 cell_area_um2=10548 wire_length_um=8.5247e+05 power_mw=101.82 period_ns=1.176 setup_slack_ns=0.061142 hold_slack_ns=0.014031

It took 7 minutes and wrote the four moved figures of section 4 and four
unchanged ones into runs/signoff.csv, which is committed with this record. The
other figures in that file are those of the release run, unchanged from
commit ``c44a49b``.

6. Project checks
=================

.. table:: Project checks of the release run

   ===============================  ==================================================  =======
   Check                            Result                                              Verdict
   ===============================  ==================================================  =======
   Clock report, SS                 clk_nest 253.7 to 329.1 ps (limit 350), skew        pass
                                    29.7 ps; directory group -64.8 / -59.8 / -54.6 ps
                                    for -60
   Clock report, FF                 clk_nest 169.5 to 222.7 ps, skew 24.9 ps;           pass
                                    directory group -42.3 / -39.2 / -35.6 ps for -33
   Read paths, SS                   S2 read 102.6 ps with the advance, 43.7 ps          pass
                                    without; S1 into the macros 186.2 ps
   Hold buffers at FF               2,903 buffers, 2.16% (limit 10%): macro inputs      pass
                                    111, scan links 331, other paths 2,461
   SLVT share                       8.59% (limit 32%)                                   pass
   Starting utilization             53.27% with taps (target 53 within 0.5 points)      pass
   Worst paths                      ten setup paths at SS and ten hold paths at FF of   pass
                                    the func mode, worst shift paths at SS, TT, FF
   Floorplan check, placed          8 of 8, and every spoiled layout caught             pass
   Floorplan check, routed          8 of 8; die 1.6000:1, chains 782 to 783 and 94      pass
   Scan shift                       16 chains over 2,048 cycles, lengths 94, 782        pass
                                    and 783, 0 faults
   Four-state run                   5 control outputs over 323 clk_nest and 34          pass
                                    clk_reg cycles, 0 faults
   Spoiled inputs                   every measurement and netlist check failed on       pass
                                    its spoiled input
   ===============================  ==================================================  =======

The ECO stage resized the directory group's two east leaves from BUFx16f to
BUFx8 (SLVT), which took their four macros from -72.0 to -71.3 ps to -57.0 to
-54.6 ps at SS and from -48.7 to -48.2 ps to -42.3 to -40.3 ps at FF against
nominal (specification, section 8.4). Insertion delay keeps 20.9 ps to its
limit at SS.

The worst-path step of this run read parasitics extracted by the project's
own rules, not the sign-off command's SPEF, because ``make signoff`` exported
the parasitics setting it had derived without a SPEF. Commit ``b4d90be`` passes
the setting with the SPEF. The paths in section 7 were listed again with
``make measure-paths MEASURE_PARASITICS=spef
MEASURE_SPEF=build/signoff/snoop_agent/parasitics/%.spef`` in the release
build, after the run. The two readings agree within 1 ps on the worst setup
and hold paths (59.8 against 60.0 ps, 14.5 against 14.0 ps).

7. Worst paths
==============

The ten worst setup paths of the functional mode at SS and its ten worst hold
paths at FF, one for each endpoint pin, read on the sign-off command's SPEF of
the corner, are listed below (specification, section 8.8, gives the parts and
the classes). A unit is the module of the top-level instance, and the slack is
in ps.

.. table:: Ten worst setup paths, func, SS

   ==  =====  ==================  ==================  ===========  ============================
   #   Slack  Start unit          End unit            Class        Limiting part
   ==  =====  ==================  ==================  ===========  ============================
   1   60.0   ring port           intervention_unit   logic depth  531.9 ps of input budget, 12
                                                                   levels (eight-stage carry)
   2   75.7   place_store         place_store         logic depth  26 levels, 999 ps of cells
   3   77.0   L2 port             update_queue        logic depth  471.7 ps of input budget, 21
                                                                   levels (12 buffers)
   4   81.8   bank_writer         place_store         logic depth  26 levels, 990 ps of cells
   5   85.3   place_store         place_store         logic depth  24 levels, 1,000 ps of cells
   6   86.6   place_store         place_store         logic depth  24 levels, 997 ps of cells
   7   87.0   ring port           intervention_unit   logic depth  531.9 ps of input budget, 13
                                                                   levels
   8   88.6   L2 port             refresh_table       logic depth  471.7 ps of input budget, 17
                                                                   levels
   9   88.7   L2 port             response_unit       logic depth  471.8 ps of input budget, 19
                                                                   levels
   10  91.9   bank_writer         place_store         logic depth  25 levels, 988 ps of cells
   ==  =====  ==================  ==================  ===========  ============================

Paths 1 and 7 start at the ring port ``ring_data_credit``, and paths 3, 8 and
9 at the L2 port ``l2_update``. Wire is at most 6.9% of any of these paths, no macro launches one, and the
clock takes 22.6 to 49.9 ps of each (most on the port paths, whose budget
counts from a register 41 to 50 ps later than the capturing one). The place
store's paths run from the last pick and the bank writers' valid flags to the
offer of the next place across all 48 places.

.. table:: Ten worst hold paths, func, FF

   ==  =====  ==================  ==================  ===========  ============================
   #   Slack  Start unit          End unit            Class        Limiting part
   ==  =====  ==================  ==================  ===========  ============================
   1   14.0   control_registers   control_registers   logic depth  scan link, no logic level
   2   14.2   inflight_table      inflight_table      logic depth  scan link, no logic level
   3   14.2   bank_writer         snoop_input         logic depth  scan link, no logic level
   4   14.2   inflight_table      inflight_table      logic depth  scan link, no logic level
   5   14.3   bank_writer         bank_writer         logic depth  scan link, no logic level
   6   14.4   directory_bank[2]   directory_bank[2]   logic depth  scan link, no logic level
   7   14.4   inflight_table      inflight_table      logic depth  scan link, no logic level
   8   14.4   inflight_table      inflight_table      logic depth  scan link, no logic level
   9   14.4   place_store         place_store         logic depth  scan link, no logic level
   10  14.5   intervention_unit   intervention_unit   logic depth  scan link, no logic level
   ==  =====  ==================  ==================  ===========  ============================

Every one of them is a scan link that runs from one flop's output straight
to the next flop's SI pin, with 28 to 30 ps of clock-to-output against 6 to
8 ps of hold time and 8 ps of uncertainty, and 30 to 34 ps of clock
pessimism removed. They lie just above the ECO stage's hold margin of 12 ps,
which left them without a buffer.

.. table:: Worst shift-mode paths

   ======  =====  =======  ===============================================  ===========
   Corner  Check  Slack    Path                                             Class
   ======  =====  =======  ===============================================  ===========
   SS      setup  3362.4   port rst_nest_n to port l2_update_ready          logic depth
   SS      hold   33.3     bank_writer to snoop_input (scan link)           logic depth
   TT      setup  3515.2   port rst_nest_n to port l2_intervene_valid       wire
   TT      hold   20.7     bank_writer to snoop_input (scan link)           logic depth
   FF      setup  3599.1   port rst_nest_n to port l2_intervene_valid       wire
   FF      hold   14.0     control_registers to control_registers           logic depth
   ======  =====  =======  ===============================================  ===========

The shift mode's setup paths run through the reset's feed-through to the
outputs under the 10 ns scan clock and carry over 3 ns of slack. The router's
timer captures an output budget at its register's early arrival, so these read
31 to 45 ps lower than in sign-off, which gives 3407.1, 3551.2 and 3630.0 ps
(specification, section 8.8). The hold figures equal sign-off's.

The sign-off command's own report of the worst path, from
``timing/func/SS/setup.rpt`` of the run (lines of the clock paths left out):

.. code-block:: text

   Startpoint: ring_data_credit (input port clocked by clk_nest)
   Endpoint: intervention.beats_uncredited[7]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_nest)
                       0.0174    0.0009    0.3454 ^ writer_unit.g_engine[1].current[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.5300    0.8754 ^ input external delay
        1    0.8719    0.0141    0.0020    0.8774 ^ ring_data_credit (in)
        4   15.6854    0.0631    0.0322    0.9096 ^ input37811/Y (BUFx3_ASAP7_75t_SL)
        5    7.9821    0.0395    0.0354    0.9450 v _072230_/Y (INVx3_ASAP7_75t_SL)
        1    1.8018    0.0849    0.0447    0.9897 ^ _092107_/CON (FAx1_ASAP7_75t_L)
        [six more FAx1 carry stages]
        1    0.5368    0.0478    0.0580    1.2964 v _095991_/SN (FAx1_ASAP7_75t_L)
        1    0.6371    0.0127    0.0326    1.3290 v _095995_/Y (AND2x2_ASAP7_75t_L)
        1    0.6106    0.0127    0.0304    1.3593 v hold47385/Y (BUFx4_ASAP7_75t_L)
                                           1.3594   data arrival time
                       0.0218    0.0003    1.4727 ^ intervention.beats_uncredited[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.4377   clock uncertainty
                                 0.0000    1.4377   clock reconvergence pessimism
                                -0.0172    1.4205   library setup time
                                           0.0611   slack (MET)

If the clock were raised, the port paths would bind first. With about 60 ps
of slack on the worst of them and 76 ps inside the block, the block has about
5% in hand at SS, estimated from the slack alone. The ring and L2 budgets take
530 and 470 ps of the period whatever the clock, so every ps of period comes
off the on-chip part of a port path. The credit count from ``ring_data_credit``
would next need a registered input or a carry-lookahead counter, and the L2
update a register in front of its compare, which adds a cycle to that
handshake. Inside the block the place store's pick across its 48 places binds
next, at 24 to 26 levels, and would need a tree-structured pick or a split
offer stage, with SLVT allowed on that logic as the cheap first step. The S2
read of the directory keeps 102.6 ps and would follow, and a larger advance of
the directory group (within the 100 ps bound on a target) can pay for it from
the S1 paths into the macros, which keep 186.2 ps. Hold would not change with
the period.

8. SLVT cells by stage
======================

The SLVT share rose from 3.99% in release 1.0 to 8.59% here. The table below
follows each cell of the release layout's stage databases by name (``make
cell-accounting ACCOUNT_LAYOUT=build/layout`` on this run's build, at commit
``7090e6b``).

.. table:: SLVT cells of the release layout by stage

   ==========  ======  =====  =====  =====  ==========  ===========  =======
   Stage        Cells   SLVT  Share    New  Swapped in  Swapped out  Removed
   ==========  ======  =====  =====  =====  ==========  ===========  =======
   Netlist     58,683     12  0.02%      0           0            0        0
   Placement   62,354  1,694  2.72%    828         861            7        0
   Clock tree  67,033  5,313  7.93%  2,279       1,948          513       95
   Routing     67,416  5,855  8.68%      0         820          278        0
   ECO         68,139  5,855  8.59%      0           0            0        0
   ==========  ======  =====  =====  =====  ==========  ===========  =======

Synthesis at high effort adds none. The clock tree stage makes 3,971 of the
5,855 SLVT cells of the final database: 1,525 on purpose (1,416 tree buffers,
107 clock gates, 2 clock muxes) and 2,446 by setup repair on the built tree
(1,473 resized synthesized cells, 753 repair buffers, 220 restructured cells).
Placement makes 1,062 (828 port buffers, 234 resized cells) and repair at
global route 820. At TT the SLVT cells leak 144.2 uW of the standard cells'
240.9 uW, against 14.2 uW for the same cells in LVT, a cost of 129.9 uW, or
0.13% of the block's 101.8 mW (``make slvt-leakage``, each cell taken at the
mean of its Liberty leakage states). The tree buffers are 72.6 uW of it and
the port buffers 17.1 uW. No change was made; the run record slvt_by_stage
gives the method on the layout of commit ``c44a49b``.

9. Size
=======

The release layout places 68,139 standard cells against the requirement's
estimate of about 50,000: 58,683 synthesized, of which 57,610 are kept, and
3,992 repair buffers, 2,903 hold buffers, 1,416 clock tree buffers, 923
restructured cells, 850 port buffers, 429 tie cells and 16 scan output buffers
(specification, section 6.4). The count stays on the pending list with this
figure. The three attempts at the estimate are listed in the specification,
section 6.5.

10. Views
=========

The run built the hand-off views under ``build/layout/views``: the GDS, the
LEF, the routed netlist, SPEF and Liberty port models at SS, TT and FF (each
model written in a session of its own), and the SDC of both modes at each
corner, each read back with the netlist. The integration notes' generated
tables were written again from these views with ``make integration-tables
TABLE_VIEWS=... VIEW_SOURCE=...``, and the README's picture with ``make
doc-picture`` in the release build.

11. Not checked
===============

The TT arrivals of the directory group in the specification, section 8.4,
were measured after the run with the project's clock report and a copy of the
schedule that gives TT a target, since the schedule has none at TT; they are
not part of ``make signoff``. The worst-path step's reading on extracted wires
is described in section 6.
