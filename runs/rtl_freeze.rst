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
