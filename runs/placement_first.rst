.. ============================================================================
.. placement_first.rst - first floorplan and placement of the netlist
.. ============================================================================

=====================================
First floorplan and placement
=====================================

1. Run
======

The depth 32 netlist of the first synthesis (62,221 standard cells, 13,686
flops to scan, 9,366 um2 of cells) was taken through ``make floorplan place``
with the layout settings of ``flow/settings.mk``. Timing is that of the
router's timer at SS with ideal clocks, the directory macros' planned advance
of -60 ps, 5% OCV derates, 35 ps of setup uncertainty, scan flops and clock
gates, and wires estimated from placement. Eight threads were used.

2. Outline
==========

The outline follows from the netlist as computed below.

.. table:: Outline arithmetic

   ===============================  ==================================
   Item                             Value
   ===============================  ==================================
   Cells                            9,366.1 um2
   Scan twins over plain flops      + 997.7 um2
   Macros                           + 17,977.3 um2
   Core at 53%                      28,341.1 / 0.53 = 53,473.9 um2
   Width, sqrt(1.6 x area)          292.52 um (on the 0.054 um site)
   Height, area / width             182.79 um (on the 0.27 um row)
   Core, utilization                53,469.4 um2, 53.00%, 1.600:1
   Die, with 2.16 um margins        296.84 x 187.11 um
   Pair pitch, 292.52 / 6           48.75 um
   Spare between pairs              48.75 - 43.44 = 5.31 um
   Logic band under the macros      98.74 um
   ===============================  ==================================

The cells lie above the plan's range of 5,500 to 7,000 um2, so the core is
wider than the plan's 266 to 275 um. Arrangement B was kept, with 10 um
channels and the spare width between the backs of the pairs left empty.

3. Causes and fixes
===================

The first placement stopped at the legality check::

   [WARNING DPL-9532] 4368 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

On the stand-in netlist used to build the flow the spare between pairs was
0.7 um, narrower than the two 1.0 um keep-outs, so no rows were left there.
At 5.31 um the tap step kept row pieces with end caps under the blockages.
The floorplan now removes every row piece and end cap that touches a gap
before blocking it (2,184 rows and 4,368 end caps). A first version removed
only those wholly inside a gap and left 28 end caps on the rows that straddle
its lower edge.

With that fix the netlist placed legally at +8.2 ps. The next synthesis placed
at -89.5 ps, worst on the path below::

   Startpoint: l2_update[4] (input port clocked by clk_nest)
   Endpoint: queue_unit.ready_q$_SDFF_PP0_
        2   17.53  192.54   84.00  654.30 ^ rebuffer8563/Y (INVx1_ASAP7_75t_SL)
       23   21.84  126.07  124.93  779.23 ^ load_slew10624/Y (BUFx3_ASAP7_75t_R)
                                  -89.46   slack (VIOLATED)

The update enters at the east edge 470 ps into the cycle and is compared with
the in-flight entries about 185 um further west, through a weak buffer tree.
Heavier timing weights in global placement and 20% slew and capacitance
margins in repair_design were tried one at a time and together, as listed
below. Both were kept.

.. table:: Worst setup slack at SS

   ======================================  =========  =========
   Placement                               WNS (ps)   TNS (ps)
   ======================================  =========  =========
   stock weights, no margins               -89.5      -93.6
   net weights 10, 20% of nets             -36.8      -81.0
   repair margins 20%                      -47.0      -47.0
   both, first global placement only       -11.1      -11.1
   both, both global placements (kept)     -33.0      -33.0
   ======================================  =========  =========

A timing repair after placement, tried on the first of these, closed the path
at +49 ps but resized 14,083 cells, 10,797 of them to another threshold
voltage. It was left to the stage after the clock tree.

4. Result
=========

The kept placement meets the target of -59 ps. Its worst slack by unit is
given below, from the clk_nest endpoints.

.. table:: Worst setup slack by unit

   ======================  =========  ==========================================
   Unit                    WNS (ps)   Worst endpoint
   ======================  =========  ==========================================
   update queue            -33.0      ``queue_unit.ready_q``
   in-flight table         +11.6      ``table_unit.update_own_match_q[0]``
   intervention unit       +26.1      ``intervention.g_store[16].word[54]``
   write buffer            +70.1      ``buffer_unit.reserved[46]``
   refresh table           +86.1      ``refresh_unit.draining[3]``
   directory banks         +88.4      ``g_bank[3].bank_unit.set_buffer[176]``
   response unit           +132.2     ``response.retry_event[3]``
   ======================  =========  ==========================================

Utilization is 54.4% with taps and repair buffers, over 76,357 instances. The
16 scan chains hold 906 or 907 flops on clk_nest and 88 on clk_reg, and none
ends on a synchronizer's first stage. Global routing of the placement ended
without overflow after two extra rounds; its tightest gcell, at the pins of
the second intervention buffer macro, is 122% full and 1.6% of the die is over
100%. ``make check-layout`` passes and catches all eleven of its mutations.
``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed, run against a design
description written in the build folder because the project has none yet.

Floorplan took 8 s, placement 30 to 60 s, the early sign-off run 6 minutes.

5. Not checked
==============

Hold, the clock tree, routing, IR drop and the scan shift mode were not timed
or checked. The update queue path is a port-to-register path across the die
and will stay tight after the clock tree. The cell area lies above the plan's
range, so the outline and arrangement need review before RTL freeze.
