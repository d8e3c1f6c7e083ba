.. ============================================================================
.. release_1_0.rst - release 1.0 of the snoop agent
.. ============================================================================

===========
Release 1.0
===========

1. Release
==========

Release 1.0 of ``snoop_agent`` is commit ``2ff3066``. It holds
the RTL frozen at commit ``f4c56c2``, the outline corrected to a 1.6:1 die of
298.944 x 186.840 um, the scan chains stitched in clock order after the tree,
the bench with its directed runs for test mode, the ring slave's cut frames
and the nest reset at the ring side's capture edge, and the hand-off views.
The commits after it add this record, the recorded figures and the README's
release section, and change no input of the build.

2. Run
======

The repository was cloned at commit ``2ff3066`` into a new folder, with
``build/`` a link to an empty folder under ``/var/cache``, and
``make signoff THREADS=8`` was run on 2026-12-20. It rebuilt the design from
synthesis to GDS and the hand-off views, ran the whole sign-off command with
``--record`` (its figures are in runs/signoff.csv), and then the project's own
checks. It took 1,872 s (31 minutes). Its steps:

.. code-block:: text

   signoff: layout passed in 331 s
   signoff: ir-sources passed in 1 s
   signoff: command passed in 1459 s
   signoff: measure passed in 17 s
   signoff: floorplan passed in 36 s
   signoff: netlist-sim passed in 3 s
   signoff: selftests passed in 25 s
   signoff: failed steps: none
   7 passed, 0 failed, in 1872 s

3. Sign-off command
===================

The command's summary, with its notes left out but for the surviving mutant:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  crossings    10 of 10 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  corners      11 of 11 items passed, 258 s
   PASS  slack        45 of 45 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  power        4 of 4 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 869 s
           note: survivor 12 (all): rtl/scrub_queue.sv:83: scrub_unit.entry_taken[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   PASS  constrained  19 of 19 items passed, 1451 s
   PASS  exceptions   3 of 3 items passed, 1451 s
   PASS  clocks       13 of 13 items passed, 1451 s
   PASS  sdc          22 of 22 items passed, 1452 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=1 bench_window_start_ns=2504.9 bench_window_end_ns=8090.9 bench_cycles=9132 synth_cells=63744 die_area_um2=55855 core_area_um2=53775 cell_area_um2=11579 wire_length_um=8.6072e+05 power_mw=102.73 period_ns=1.176 setup_slack_ns=0.045656 hold_slack_ns=0.012965 timed_endpoints=60912 exceptions=12 excepted_endpoints=534 max_delays_ns=11.176
   SIGNOFF PASS snoop_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of its report: coverage 100% of lines (765 of 765) and 99.674% of
branches (306 of 307; not rtl/register_ring_slave.sv:168, the wait in START
that the clocks rule out, specification section 11.5); mutants 29 of 30 of the
all draw and 20 of 20 of the control draw; IR drop 2.399% on VSS (16.8 mV) and
2.107% on VDD (14.8 mV); 73,773 placed standard cells; power 102.7 mW at TT, of
which 89.1 mW is the macros' estimate.

4. Project checks
=================

.. table:: Project checks of the release run

   ===============================  ==================================================  ======
   Check                            Result                                              Verdict
   ===============================  ==================================================  ======
   Clock report, SS                 clk_nest 269.6 to 342.5 ps (limit 350), skew        pass
                                    24.4 ps; directory group -61.5 / -56.4 / -51.5 ps
                                    for -60
   Clock report, FF                 clk_nest 176.7 to 226.4 ps, skew 19.9 ps;           pass
                                    directory group -41.3 / -36.7 / -33.1 ps for -33
   Read paths, SS                   S2 read 57.2 ps with the advance, 1.4 ps            pass
                                    without; S1 into the macros 219.5 ps
   Hold buffers at FF               2,614 buffers, 1.87% (limit 10%): macro inputs      pass
                                    133, scan links 178, other paths 2,303
   SLVT share                       3.99% (limit 32%)                                   pass
   Starting utilization             53.37% with taps (target 53 within 0.5 points)      pass
   Floorplan check, placed          8 of 8, and 12 of 12 spoiled layouts caught         pass
   Floorplan check, routed          8 of 8; die 1.6000:1, chains 927 to 928 and 94      pass
   Scan shift                       16 chains over 2,048 cycles, lengths 94, 927        pass
                                    and 928, 0 faults
   Four-state run                   5 control outputs over 323 clk_nest and 34          pass
                                    clk_reg cycles, 0 faults
   Spoiled inputs                   every measurement and netlist check failed on       pass
                                    its spoiled input
   ===============================  ==================================================  ======

The layout repeats, figure for figure, the layout of commit ``34a8ac2`` (run
layout_1_6), whose build inputs were the same.

5. Open
=======

The placed-cell count of 73,773 against the requirement's estimate of about
50,000 stays the project's row in signoff/pending, with its cause. The other
open items are listed in the README: the surviving mutant of the all draw,
the ring slave's unreachable branch, the bench's limits, the register ring
reset released within a frame, and the SRAMs' typical-only views and
estimated power, on which every figure through them rests.
