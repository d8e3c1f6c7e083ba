.. ============================================================================
.. signoff_pass.rst - whole sign-off run of the frozen design
.. ============================================================================

===================================
Whole sign-off run of the freeze
===================================

1. Run
======

The whole sign-off command ran on the routed layout of commit ``a65f8ec``
(``signoff run signoff/snoop_agent.toml``), the layout of run final_freeze,
after the stale mutants row had been taken out of signoff/pending. It took
35 minutes and ended with SIGNOFF PASS. The project's own checks on the same
layout (``make measure``, ``make netlist-sim`` and their spoiled inputs)
passed as well. The lines below are the command's summary, with its notes left
out except those on surviving mutants.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  macros       11 of 11 items passed, 119 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  crossings    10 of 10 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  slack        45 of 45 items passed, 374 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  routing      6 of 6 items passed, 898 s
   PASS  gatesim      22 of 22 items passed, 907 s
   PASS  power        5 of 5 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1090 s
           note: survivor 12 (all): rtl/scrub_queue.sv:83: scrub_unit.entry_taken[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 100 (control): rtl/reset_sync.sv:38: nest_reset_sync.rst_n stuck at 0 in '~rst_n', in the logic of nest_reset_sync.pin_reset
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1199 s
   PASS  exceptions   3 of 3 items passed, 2085 s
   PASS  constrained  19 of 19 items passed, 2086 s
   PASS  clocks       13 of 13 items passed, 2086 s
   PASS  sdc          22 of 22 items passed, 2087 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_cycle=1 bench_window_start_ns=2504.9 bench_window_end_ns=8090.9 bench_cycles=9132 synth_cells=63744 die_area_um2=55844 core_area_um2=53766 cell_area_um2=12193 wire_length_um=7.891e+05 power_mw=102.31 period_ns=1.176 setup_slack_ns=0.073868 hold_slack_ns=0.010421 timed_endpoints=60912 exceptions=12 excepted_endpoints=534 max_delays_ns=11.176
   SIGNOFF PASS snoop_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Left open
============

The size target of about 50,000 placed cells is the project's own row in
signoff/pending (81,418 placed). Static IR drop was 2.40% on the worse rail,
and it rests on the SRAMs' estimated power.
