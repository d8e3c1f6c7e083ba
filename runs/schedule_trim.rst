.. ============================================================================
.. schedule_trim.rst - directory group trim on the release 1.1 outline
.. ============================================================================

=======================================
Directory group trim on the 1.1 outline
=======================================

1. Cause
========

The first whole sign-off run on the release 1.1 outline (record
outline_1_1_first) failed one project check: at FF the directory group read
-48.7 to -35.6 ps for its target of -33 ps, 15.7 ps off against the tolerance
of 15 ps. The tree builder hangs the twelve directory macros on six leaves of
two macros each. The two leaves that clock bank 3 and the third macro of bank
2 stand on a shorter branch and arrived about 9 ps before the other four at
both corners, so the group's spread was right but its early members sat at
the edge of the window.

2. Fix
======

The ECO stage now trims the scheduled groups before its repair, on the routed
database with extracted wires (commit ``196278a``). A leaf buffer whose macros
arrive more than a third of the tolerance (5 ps) before the group's median at
FF takes the next slower twin of the same footprint, SLVT to LVT and then RVT,
and the wires are extracted again after each step. A swap changes no
placement or routing. On this layout both early leaves went from SLVT to LVT
and then to RVT, as the ECO log gives.

::

   eco.tcl: directory_macros leaf clkbuf_leaf_40__013660_ to BUFx16f_ASAP7_75t_L
   eco.tcl: directory_macros leaf clkbuf_leaf_41__013660_ to BUFx16f_ASAP7_75t_L
   eco.tcl: directory_macros leaf clkbuf_leaf_40__013660_ to BUFx16f_ASAP7_75t_R
   eco.tcl: directory_macros leaf clkbuf_leaf_41__013660_ to BUFx16f_ASAP7_75t_R
   eco.tcl: 4 leaf buffer swaps in scheduled groups

A trial that stopped at LVT left the group at -46.1 to -35.6 ps at FF, only
1.9 ps inside the window, so the second step was kept.

3. Result
=========

``make signoff`` (8 threads) ran on commit ``c44a49b`` and passed all seven
steps in 1,548 s. The sign-off command gave SIGNOFF PASS with 28 checks
passed. The table below compares it with the first run on the same outline.

.. table:: Before and after the trim

   ==========================================  ==============  ==============
   Figure                                      First run       With the trim
   ==========================================  ==============  ==============
   directory_macros at SS (target -60)         -72.0 to        -64.9 to
                                               -58.7 ps        -52.2 ps
   directory_macros at FF (target -33)         -48.7 to        -41.7 to
                                               -35.6 ps, fail  -35.6 ps
   S2 read slack with / without the advance    116.2 / 43.5    98.8 / 43.2
                                               ps              ps
   Worst setup slack, SS                       +60.4 ps        +59.0 ps
   Worst hold slack, FF                        +11.9 ps        +11.9 ps
   clk_nest insertion at SS, max               329.2 ps        329.2 ps
   Placed standard cells                       67,952          67,954
   Hold buffers at FF                          2,716, 2.03%    2,718, 2.03%
   Mutants, all and control draw               28/30, 17/20    29/30, 19/20
   Project checks                              6 of 7          7 of 7
   ==========================================  ==============  ==============

The mutant figures of the second run include the scenarios of the places,
merged after the first run. Every other figure of the first run's table
(record outline_1_1_first) is unchanged to within 0.1 ps or 0.1 point: IR
drop 2.38%, power 101.8 mW, SLVT 8.61%, utilization 53.27% with taps,
coverage 100% and 99.7%, and scan shift and the four-state run pass.
