.. ============================================================================
.. route_first.rst - first routed layouts and the first whole sign-off run
.. ============================================================================

=====================================================
First routed layouts and the first whole sign-off run
=====================================================

1. Runs
=======

The clock tree database went through the routing stage (``make route``):
global route, setup and hold repair on the global routes, detailed routing on
M2 to M7, fill and a check of the supplies. ``make gds`` merged the kit's cell
layouts into the GDS. The runs are listed in the table below and in the run
table.

.. table:: Routing runs

   =========================  ====================================  ==========  ============
   Run                        Change                                Violations  Result
   =========================  ====================================  ==========  ============
   route_buffer_channel_10    first route, 10 um buffer channels    725         not closed
   route_buffer_channel_24    buffer channels 24 um                 412         not closed
   route_strap_pitch          buffer pairs on the M5 strap pitch    0           fill failed
   route_fill_every_vt        fill cells of every threshold         0           routed
   =========================  ====================================  ==========  ============

2. Buffer macro channels
========================

The router gave up after four rounds with 725 violations. Binned by place, all
but one lay in the two channels between the buffer macro pairs on the south
edge (x from 40 to 70 um, y under 40 um), on M4 to M6: metal and end-of-line
spacing on M4, and cut shorts on V5 at the macros' pin edges. Each buffer
macro has 212 pins on one 33.6 um edge, so a pair sends over 400 nets out of a
10 um channel. The channel was widened to 24 um, which cleared the first pair
and left 412 violations, all at the west pin edge of the second pair (x =
99.2 um). There the M5 supply strap ran 0.4 um in front of the pins, where the
first pair had 2 um. The pairs now stand one M5 strap pitch multiple apart
(43.2 um), so that each pin edge meets the straps as the first pair's does,
and the route closed with no violation.

3. Fill
=======

Fill with the RVT cells alone stopped with DPL-0050 (no fill for the LVTN
implant). The fill list now holds the fill and decap cells of all three
threshold voltages, and the routed layout was filled.

4. First whole sign-off run
===========================

The whole sign-off command ran on the filled layout (``full1``). Of its checks,
lock, placement, size, design, macros, equiv, rtl, grid, parasitics, corners,
lvs, routing, power, drc, ir, constrained, exceptions, clocks, sdc and goals
passed. The failures, their causes and the fixes that followed are listed
below.

.. table:: Failures of the first whole run

   =============  =========================================  =============================================
   Check          Failure                                    Fix
   =============  =========================================  =============================================
   structure      93 unread reserved inputs, 6 constant      listed under [[allow]] with the interface
                  reserved outputs                           specification's fields
   crossings      rst_nest_n reached 6,146 clock-gate        the test-mode bypass of the reset
                  enables through the reset bypass, which    synchronizer is a kit cell, which case
                  synthesis had merged into the logic        analysis closes
   crossings      the clk_reg chain's last flop to its       listed, the tester reads scan outputs in
                  scan output, timed on clk_nest             shift mode alone
   electrical     SE pins at 365 ps of slew (limit 320) on   fanout bound and repair of the case-held
                  a scan enable buffer with 88 loads         port's tree in the tree and route stages
   electrical     two L2 update inputs lost their port       port buffers are kept once placed
                  buffers in repair
   slack          shift mode hold, -91 ps at SS: the         hold repair in the shift mode's scenes
                  register crossing's paths are one clock    beside the functional ones
                  there, with the trees 160 ps apart
   bench and the  the reset test, whose bench still had      bench brought to the new reset timing
   checks that    the reset acting at once
   run it
   =============  =========================================  =============================================

The run gave 54 ps of setup slack over all functional corners, 1.1 ps of hold
slack at FF, 2.39% of IR drop (16.7 mV) against 3%, 102.4 mW at TT with the
macros' estimated power, and 55,713 um2 of die.

5. Shift mode
=============

A first fix delayed the clk_reg tree at its root by eight buffers to the
clk_nest tree's mean. A check of slack and electrical then still showed shift
hold misses at the scan input of the clk_reg chain (-50 ps at SS) and at the
registered core number (-24 ps at FF), since the port budgets follow the mean
arrival, and the design review found the FF margin of the crossing at about
1 ps. In the next stage the delay loop no longer moved the mean, and the delay
line was dropped: both stages now repair hold in the shift mode's scenes, and
the clk_reg tree keeps its own insertion delay (about 138 ps at SS).
