.. ============================================================================
.. outline_1_1_first.rst - first whole sign-off run on the release 1.1 outline
.. ============================================================================

==============================================
First whole sign-off run on the 1.1 outline
==============================================

1. Run
======

``make signoff`` (8 threads) ran on commit ``90a5887``, the RTL of the release
1.1 freeze (``bcdeafb``) on its outline of 294.192 x 183.870 um, with the
scan chains in clock order, the clock tree with the directory schedule,
routing, the ECO stage, the GDS and every hand-off view. It took 1,743 s. The
sign-off command gave SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable) and recorded its figures in
runs/signoff.csv. Of the project's own checks, six steps passed and one failed.
The directed scenarios of the places, merged later at commit ``48df210``, were
not part of this run.

2. Failures by class
====================

One check failed, in the class of the clock schedule. The project's clock
report at FF found the directory group early of its target by more than the
tolerance, as the lines below from build/layout/reports/measure give.

::

   directory_macros  FF         -33   -48.7   -41.7   -35.6  FAIL
   clock_report FF: FAIL (directory_macros off its target by 15.7 ps over the limit of 15 ps)

At SS the same group reads -72.0 to -58.7 ps for its target of -60 ps and
passes. Banks 0 to 2 lie within 3 ps of each other, while bank 3 and the third
macro of bank 2 hang from a leaf that arrives about 10 ps earlier at both
corners, so the group's mean is 5.2 ps early at SS and 8.7 ps early at FF, and
the earliest member passes the tolerance at FF only. No other class failed:
timing, electrical, placement, routing, DRC, LVS, IR drop, crossings,
equivalence, coverage, mutants, insertion delay, skew, hold share, SLVT
share, utilization, the floorplan check, scan shift and the four-state run
all passed.

3. Figures
==========

The table below compares the run with the release 1.0 run (``release_1_0``).

.. table:: First pass on the 1.1 outline against release 1.0

   ==========================================  ==============  ==============
   Figure                                      Release 1.0     1.1 outline
   ==========================================  ==============  ==============
   Die                                         298.944 x       294.192 x
                                               186.840 um      183.870 um
   Synthesized cells                           63,744          58,683
   Placed standard cells                       73,773          67,952
   Cell area                                   11,578.8 um2    10,534.0 um2
   Worst setup slack, SS                       +45.7 ps        +60.4 ps
   Worst hold slack, FF                        +13.0 ps        +11.9 ps
   clk_nest insertion at SS, max               342.5 ps        329.2 ps
   clk_nest insertion at FF, max               226.4 ps        222.7 ps
   Skew outside the schedule, SS / FF          24.4 / 19.9 ps  27.9 / 23.6 ps
   directory_macros at SS (target -60)         -61.5 to        -72.0 to
                                               -51.5 ps        -58.7 ps
   directory_macros at FF (target -33)         -41.3 to        -48.7 to
                                               -33.1 ps        -35.6 ps, fail
   S2 read slack with / without the advance    57.2 / 1.4 ps   116.2 / 43.5 ps
   Hold buffers at FF                          2,614, 1.87%    2,716, 2.03%
   SLVT share                                  3.99%           8.62%
   Starting utilization with taps              53.37%          53.27%
   Static IR drop, worst rail                  2.40%           2.38%
   Power at TT, sustained workload             102.7 mW        101.8 mW
   Coverage, lines and branches                100%, 99.7%     100%, 99.7%
   Mutants, all and control draw               29/30, 20/20    28/30, 17/20
   Scan chains and lengths                     16: 94, 927,    16: 94, 782,
                                               928             783
   ==========================================  ==============  ==============

The mutant figures of this run predate the scenarios of the places. On
commit ``9754e3e``, which adds them, the mutant check caught 29 of 30 and 19
of 20 (record mutants_merged_places). The insertion delay now has 20.8 ps of
margin to the limit of 350 ps, against 7.5 ps in release 1.0. The S2 read path
keeps 43.5 ps even without the advance, so the directory group's target could
be moved towards nominal, which is a change of the written schedule and is
left to closure.

4. What was not done
====================

No fix was tried for the schedule miss in this run. The next layout should
bring the group's mean back to its target at both corners, for instance by
giving the early leaf of bank 3 its share of the advance, and then run the
whole sign-off again. The die-area goal of the new outline is not yet in the
specification's limits, so the sign-off command did not judge the outline.
