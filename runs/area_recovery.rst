.. ============================================================================
.. area_recovery.rst - smaller netlist of release 1.1 on the 1.0 outline
.. ============================================================================

=========================================
Area recovery and the 1.0 outline
=========================================

1. Synthesis
============

Release 1.0 synthesized to 63,744 standard cells. Three changes, each
measured by the flat synthesis of its own commit at ``INFLIGHT_DEPTH`` 32 and
the slow corner, brought that to 58,683, as the table below gives. The
candidates and their estimates are in the specification, section 6.2, and the
cells by unit and the measured savings in section 6.3.

.. table:: Synthesized cells by step

   ==========================================  =========  ======  ==========  =======
   Step                                        Commit     Cells   Cell area   Flops
   ==========================================  =========  ======  ==========  =======
   Release 1.0                                 2ff3066    63,744  9,486.9     14,007
   Synthesis at high effort                    806193b    61,535  9,396.5     14,007
   Way word encoded once, set buffer cleared   fbb59af    58,934  9,235.0     13,895
   in reset
   One store of places for writes and          bcdeafb    58,683  8,673.4     11,834
   commands
   ==========================================  =========  ======  ==========  =======

Cell areas are in um2. The second and third steps were made on separate
branches at medium effort (record synthesis_reduction for the second) and
measured here together at high effort. The area goal of synthesis gave 78
fewer cells than the default and the highest effort 210 fewer than high effort
for 1.7 times its run time, so neither was taken. Registers held as their
complement removed no inverter: the kit's flops have only an inverted output,
but the compares and selects behind the wide registers read both polarities,
so each flop keeps one inverter either way. In the place store that variant
cost 658 cells at high effort and was dropped.

2. Layout on the 1.0 outline
============================

The netlist of commit ``bcdeafb`` was laid out on the released outline (core
294.624 x 182.520 um) through the clock tree, global route and detailed route,
before the ECO stage, with placement keeping none of the placer's own timing
buffers (commit ``09a522d``). Release 1.0's layout at the same stages is the
release run's. The figures are compared in the table below.

.. table:: Release 1.0 and the release 1.1 netlist on the same outline

   ===========================================  ===========  ===========
   Figure                                       Release 1.0  1.1 netlist
   ===========================================  ===========  ===========
   Worst setup slack at SS after the tree       2.6 ps       36.3 ps
   Worst setup slack at SS, global route        7.7 ps       14.7 ps
   Worst hold slack at FF, global route         1.7 ps       6.2 ps
   Worst setup slack at SS, routed              43.5 ps      52.3 ps
   Worst hold slack at FF, routed               -0.2 ps      -0.4 ps
   clk_nest latency after the tree, min / max   161.7 /      164.5 /
                                                363.7 ps     381.1 ps
   Placed standard cells, routed                73,504       67,551
   From synthesis                               62,861       58,585
   Repair buffers                               5,345        4,092
   Hold buffers                                 2,352        2,197
   Clock tree buffers                           1,821        1,532
   Port and scan output buffers                 1,125        1,145
   ===========================================  ===========  ===========

Both layouts had no global-route overflow (the router wrote no congestion
report), and the ECO stage clears the small hold misses of the routed
database. The RTL change alone removes 5,953 placed cells (8.1%) and 2,173
flops at the same floorplan, and gains setup slack at every stage.

The clock-tree latency is the tree stage's own estimate, before routing, and
is 17 ps longer than release 1.0's at the same stage, where the release run
measured 342.5 ps at SS after extraction against the limit of 350 ps. The
latest sinks are flops of the place store and the in-flight table, in the
middle of the logic band. This was not measured after extraction on this
outline, so it stays a risk for the new outline, whose shorter core should
shorten the tree.
