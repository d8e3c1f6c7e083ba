.. ============================================================================
.. placement_lvt_base.rst - placement on the LVT base
.. ============================================================================

==========================
Placement on the LVT base
==========================

1. Run
======

The full RTL of commit ``9f3ec91`` with the registered core number was
synthesized (62,862 cells, 9,472 um2, 62,526 of them LVT) and placed with
``make synth place`` at depth 32. Timing is at SS with ideal clocks, the
directory macros advanced by 60 ps, OCV and 35 ps of uncertainty, with scan
flops and clock gates in.

2. Cause
========

The first placement of this netlist missed by 127 ps. The worst paths ran from
bank 0's registered compare tag through the 8-way compare into ``s3_way``, with
AO32x1 cells at 300 ps of slew. A count of threshold voltages in the placed
database gave 52,565 RVT cells against 12,561 LVT: repair during placement had
moved most of the LVT netlist to RVT, since nothing barred it. The plan's base
flavour is LVT.

3. Fix
======

``DONT_USE_CELLS`` now bars every RVT cell (``*_ASAP7_75t_R``), so repair
chooses between LVT and SLVT only. The RVT cells left are the ones the RTL
instantiates (clock gates and clock muxes) and the tap cells.

The results before and after are given in the table below.

.. table:: Placement before and after

   ==========================  ============  ============
   Figure                      RVT allowed   LVT base
   ==========================  ============  ============
   WNS at SS (ps)              -127.3        -23.9
   TNS at SS (ps)              -1,008.0      -23.9
   Failing endpoints           23            1
   Instances                   76,983        76,810
   SLVT share of cells         6.7%          5.0%
   Global route overflow       not run       0
   ==========================  ============  ============

The one failing endpoint left is ``queue_unit.ready_q``: the L2 update pins
(470 ps budget) through the compare with the in-flight entries and the
unaccepted commands into the registered ready (interface specification,
section 6.3). Global routing ends with no overflow; its tightest spot is 121%
of what detailed routing can fill, over 1.1% of the die.

4. Tried and not adopted
========================

A timing repair after placement (``repair_timing -setup``) on the RVT-allowed
database reached +54.7 ps, but resized 32,494 cells, mostly by threshold
voltage. It is left to the stage after the clock tree, where the real clock
arrivals are known.
