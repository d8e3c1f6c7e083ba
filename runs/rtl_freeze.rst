.. ============================================================================
.. rtl_freeze.rst - RTL freeze and the fixed outline
.. ============================================================================

============================
RTL freeze and fixed outline
============================

1. Freeze
=========

The RTL is frozen at commit ``f4c56c2``. The last changes before the freeze
were called for by the runs of this stage and by the second design review:

- the reset synchronizers clear only their first stage from the pin, with the
  test-mode bypass as a kit cell (crossing check of the first whole sign-off
  run, record route_first);
- the ring slave takes the core number registered on ``clk_reg`` (the first
  clock tree, record clock_tree_first);
- a nest reset neither lowers a raised acknowledge nor serves a request
  (design review, finding C2);
- the partial response is RETRY in the first cycle after a nest reset asserts
  (the bench's reset_nest run against the interface specification, section
  9.1).

From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit and in this folder.

2. Size
=======

Synthesis of the frozen RTL at ``INFLIGHT_DEPTH`` 32 gives 63,744 standard
cells and 14,007 flops in 9,486.9 um2, with the 16 SRAM macros. The routed
layout holds 81,418 placed standard cells without fill and taps (the sign-off
command's figure placed_cells of run final_freeze), against the
specification's planned size of about 50,000. That miss stays listed in
signoff/pending with its cause (record synthesis_depth).

3. Outline
==========

The outline is sized by the floorplan script from the frozen netlist at 53%
starting utilization and 1.6:1, long east-west, as follows.

.. table:: Outline arithmetic

   =====================================  ================================
   Quantity                               Value
   =====================================  ================================
   Standard-cell area, synthesized        9,486.9 um2
   Scan flop increase                     1,020.9 um2
   Macro area (12 x 16.72 x 84.0 +        17,977.3 um2
   4 x 8.36 x 33.6)
   Sum                                    28,485.1 um2
   Core area at 53%                       28,485.1 / 0.53 = 53,745.5 um2
   Core width, sqrt(53,745.5 / 0.625)     293.245 um, up to 5,431 sites
                                          of 0.054 um = 293.274 um
   Core height, 53,745.5 / 293.274        183.260 um, to 679 rows of
                                          0.27 um = 183.330 um
   Core                                   293.274 x 183.330 um (1.600:1)
   Margin on each side                    2.16 um
   Die                                    297.594 x 187.650 um
   Die area                               55,843.5 um2
   =====================================  ================================

The outline is fixed from here on: die 297.594 x 187.650 um (55,843.5 um2),
core 293.274 x 183.330 um. The floorplan takes it from ``FROZEN_CORE`` in the
flow's settings, so a later netlist changes only the utilization at it. With tap cells the starting utilization is 53.4%,
as the project's utilization script measured on the floorplan database.

4. Correction of 2026-12-20: the die at 1.6:1
=============================================

The outline above makes the core 1.600:1, but the 2.16 um margins were added
afterwards, so the die, which chip integration places (the SIZE of the LEF),
came out at 1.586:1. The die itself is now held at 1.6:1, long east-west, at
the same area and starting utilization, and the core follows from it.

.. table:: Corrected outline arithmetic

   =====================================  ================================
   Quantity                               Value
   =====================================  ================================
   Die area of the freeze                 55,843.5 um2
   Die height, sqrt(55,843.5 / 1.6)       186.820 um, to 692 rows of
                                          0.27 um = 186.840 um
   Die width, 1.6 x 186.840               298.944 um, exactly 5,536 sites
                                          of 0.054 um
   Die                                    298.944 x 186.840 um (1.6000:1)
   Die area                               55,854.7 um2
   Margin on each side                    2.16 um
   Core                                   294.624 x 182.520 um
   Core area                              53,774.8 um2
   Utilization at the core, no taps       28,485.1 / 53,774.8 = 52.97%
   =====================================  ================================

Because 1.6 times the row height (0.432 um) is exactly eight sites, every
die height on the row grid gives a width on the site grid at exactly 1.6:1.
Of these, 186.840 um is the first whose core holds the 53,745.5 um2 needed at
53%; the next lower height (186.570 um) would leave 53,616.5 um2. The die
area lies inside the specification's band of 55,780 to 55,900 um2.

``FROZEN_CORE`` in the flow's settings now reads 294.624 x 182.520 um, and
the floorplan script refuses a frozen core whose die is off 1.6:1 by more
than half a site. The project's floorplan check measures the die from the
placed layout and fails when its width is more than one site away from 1.6
times its height. On the first placement of the corrected outline it read
die 298.944 x 186.840 um, 1.6000:1 (+0.000 um from 1.6:1), and caught a die
spoiled by two sites. The directory row, the channels, the buffer macro
pairs and the pin slots are placed by query from the core, as before: the
pair pitch is 49.104 um and the logic band under the directory row 98.472 um.
With tap cells the starting utilization is 53.37%, as the project's
utilization script measured on the new floorplan database.

5. Release 1.1 freeze of 2026-12-20
===================================

The RTL of release 1.1 is frozen at commit ``bcdeafb``. It differs from
release 1.0 by the area recovery of the specification, section 6: one store of
places for directory writes and L2 commands, the way word encoded once before
it reaches a bank, the set buffer cleared in reset for the initialization, and
synthesis at high effort. Synthesis of the frozen RTL at ``INFLIGHT_DEPTH`` 32
gives 58,683 standard cells and 11,834 flops in 8,673.4 um2, against 63,744,
14,007 and 9,486.9 um2 in release 1.0.

The outline is sized by the floorplan script from this netlist at 53%
starting utilization with the die at 1.6:1, long east-west, as the table below
gives.

.. table:: Outline arithmetic of release 1.1

   =====================================  ================================
   Quantity                               Value
   =====================================  ================================
   Standard-cell area, synthesized        8,673.4 um2
   Scan flop increase (11,831 flops)      862.5 um2
   Macro area (12 x 16.72 x 84.0 +        17,977.3 um2
   4 x 8.36 x 33.6)
   Sum                                    27,513.2 um2
   Core area at 53%                       27,513.2 / 0.53 = 51,911.7 um2
   Die height, first row multiple whose   183.870 um, 681 rows of 0.27 um
   core holds 51,911.7 um2
   Die width, 1.6 x 183.870               294.192 um, exactly 5,448 sites
                                          of 0.054 um
   Die                                    294.192 x 183.870 um (1.6000:1)
   Die area                               54,093.1 um2
   Margin on each side                    2.16 um
   Core                                   289.872 x 179.550 um
   Core area                              52,046.5 um2
   Utilization at the core, no taps       27,513.2 / 52,046.5 = 52.86%
   =====================================  ================================

The next lower die height, 183.600 um, would give a core of 289.440 x
179.280 um (51,890.8 um2), short of the 51,911.7 um2 needed. The die is 1,761.6
um2 (3.2%) smaller than release 1.0's 55,854.7 um2. ``FROZEN_CORE`` in the
flow's settings now reads 289.872 x 179.550 um, and release 1.0 keeps its own
outline at its own commit.

The floorplan script places the directory row, its channels, the buffer macro
pairs and the pin slots by query from the new core. The directory pairs stand
48.312 um apart, against 49.104 um, with channels of 10 um, and the logic band
under the directory row is 95.502 um high, against 98.472 um. The buffer macro
pairs keep their 24 um channels and stand 43.2 um apart, eight M5 strap
pitches, as before, so both pairs' pin edges meet the straps alike. The
project's floorplan check passed on the placed and the routed layout of the
new outline, every pin on its edge. The west edge
must hold the ring stop's 485 pins in that band on M4 and M6, which is one pin
every 95.502 / 243 = 0.39 um on each layer, against the 0.34 um that the
specification, section 7.3, allows at its smallest outline. The east edge's
389 pins need one every 0.49 um. Neither pin edge sets the outline, which
follows from the cell and macro area alone. With 7,254 tap cells the starting
utilization is 53.27%, as the project's utilization script measured on the
floorplan database, and the IR-drop feed points of the sign-off configuration
were written again from that floorplan.
