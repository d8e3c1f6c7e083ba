.. ============================================================================
.. scan_clock_order.rst - scan chains in clock order, and the tree's root
.. ============================================================================

=============================================
Scan chains in clock order and the tree root
=============================================

1. Cause
========

On the signed-off layout of commit ``a65f8ec`` hold repair at FF put 10,678
buffers into the design, 8,602 of them on Q-to-SI scan links (project hold
script, by class, record freeze_measurements). The chains were stitched by
location after the first global placement, before the clock tree existed, so
two neighbours on a chain often hung from different leaves of the tree.

A scan link has little data delay: the SDFH clock-to-QN at FF is about 32 ps
and the link wire under 1 ps. Against it stand the SI hold time (about 5 ps),
the hold uncertainty of 8 ps and the OCV derates of 0.95 and 1.05 on every
part of the two clock paths that the flops do not share. Two links of the
placement-order chains, timed in shift mode at FF on the tree built from that
placement (before any hold repair):

.. code-block:: text

   link inside one branch, common path up to clkbuf_leaf_22
     189.13 ^ buffer_unit.held[38]/CLK              launch, early
     223.97 v buffer_unit.after_index[0][0]/SI      data arrival
     218.58 ^ buffer_unit.after_index[0][0]/CLK     capture, late
     -26.77   clock reconvergence pessimism
      19.29   slack (MET)

   link across branches, common path up to clkbuf_leaf_13
     190.02 ^ buffer_unit.after_index[21][0]/CLK    launch, early
     221.90 v buffer_unit.after_index[10][0]/SI     data arrival
     221.30 ^ buffer_unit.after_index[10][0]/CLK    capture, late
     -21.06   clock reconvergence pessimism
       8.17   slack (MET)

Where both flops sit on one leaf, pessimism removal takes back the whole clock
path and the link has about 19 ps of slack, more than the repair margin of
10 ps. Each extra level of unshared tree costs a few picoseconds of derate, and
a capture flop later on the tree than its launch flop costs the difference in
arrival. Over all 14,004 links of that placement, 5,389 had less than 10 ps of
hold slack and 600 were negative, before repair.

2. Fix
======

The clock tree stage now stitches the chains again once the tree is built
(flow/scan.tcl, ``scan_restitch``). It walks each domain's tree depth first
from the clock port, keeps the flops of one clock net together in a short
path, keeps the branches of one buffer together, and visits sibling branches
in falling mean arrival, so that a link between branches launches no earlier
than it captures. The walk is cut into equal parts for the domain's chains
(15 on clk_nest, one on clk_reg), no chain ends on a first synchronizer stage,
and the chains take the scan ports west to east by their mean position as
before. Cells left on the old links are removed. The chain report is now
written by this stage, and the project's floorplan check runs on the routed
layout as well as on the placed one.

On the same tree the stitch left 1,310 of 13,988 links between clock groups,
and the links under 10 ps before repair fell from 5,389 to 35 (none under
0 ps but 12).

3. Result
=========

Hold buffers at FF by class, the project's hold script on each routed layout:

.. table:: Hold buffers at FF before and after

   ============================  =====================  =====================
   Class                         a65f8ec (placement     70564ca (clock order)
                                 order), cells / um2    cells / um2
   ============================  =====================  =====================
   Scan links                    8,602 / 678.4          186 / 14.7
   Macro address and write data  111 / 8.9              131 / 10.6
   Other paths                   1,965 / 166.3          2,416 / 198.6
   All hold buffers              10,678 / 853.6         2,733 / 223.8
   Share of standard-cell area   7.00%                  1.93%
   Placed standard cells         81,418                 73,511
   ============================  =====================  =====================

The second column comes from the layout of the 1.6:1 die, whose placement
differs, so the other classes move a little too. Synthesis still gives 63,744
cells, so the placed count stays above the specification's estimate of about
50,000 (see the specification, section 6).

4. Insertion delay on the new die
=================================

The first layout with the new chains and die missed the insertion limit of
350 ps at SS (364.1 ps), while its skew passed. The clock muxes had been left
where global placement pulled them, at the test ports on the south edge, and
the tree builder started its root beside them. The tree builder also sized
them down to AO22x1 in LVT. The runs below each changed one cause.

.. table:: Clock stage trials, measured on the routed layout at SS

   ===================================================  ==========  ============  ======
   Change                                               clk_nest    Hold buffers  Cells
                                                        max (ps)
   ===================================================  ==========  ============  ======
   Chains in clock order, muxes where placed            364.1 FAIL  2,947         73,643
   Muxes kept in SLVT, moved to the centre of loads     354.9 FAIL  3,117         73,810
   As above, clock gates in SLVT                        359.6 FAIL  2,960         73,603
   Muxes at the core's centre, gates in SLVT (taken)    340.7       2,733         73,511
   Muxes at the centre of loads, no BUFx4 in the tree   341.4       3,120         73,867
   Muxes at the core's centre, gates as synthesized     344.2       2,856         73,912
   Core's centre, gates in SLVT, no BUFx4               368.3 FAIL  not taken
   ===================================================  ==========  ============  ======

The taken run places both muxes at the centre of the core, where the tree
builder puts its root, keeps them in SLVT with a don't-touch, and gives the
314 clock gates the tree's SLVT. Its clock report reads clk_nest 268.3 to
340.7 ps at SS with 23.6 ps of skew outside the schedule, and the directory
group at -62.0 to -52.8 ps for -60. At FF the group reads -41.1 to -33.3 ps
for -33, and worst setup and hold on the flow's own estimate were +56.8 ps and
+13.4 ps. The spread between these runs is as large as the effect of a single
change, so the tree's insertion delay keeps about 9 ps of margin, not more.

5. Whole sign-off run and two fixes
===================================

The whole sign-off run of this layout failed four checks, each traced to its
cause and fixed:

- equiv and rtl: 6,899 registers' next states differed from the synthesized
  netlist. Repair at placement had moved the scan output of one chain onto a
  net of the function that carries the same value (the last flop's output
  through two inverters of the core number's logic), and the stitch rewired
  the first of those inverters. A check of the stitch alone after the tree,
  without repair, failed the same way, and one without the stitch passed. The
  stitch now takes a chain's tail at the last cell that serves only the scan
  path, and the same check passed.
- electrical: 8 pins of the scan enable tree at 344 ps of slew against 320 at
  SS. Case analysis holds the enable constant in both modes, so repair saw no
  slew on that tree. The enable is now free through design repair after the
  tree and at global route, and the repair stage on extracted wires reports
  slew and capacitance with it free and stops on a violation (it was seen to
  stop on a spoiled limit of 100 ps). Freeing the enable during that stage's
  timing repair was tried first and dropped: its functional-mode paths miss
  setup by 899 ps and spoiled the round, which left a port hold miss of
  0.2 ps.
- crossings: the clk_reg chain now ends on a held request field of the ring
  slave, so the qualified crossing of that field took the path to
  ``scan_out[5]``. The scan output entry of the sign-off configuration now
  stands ahead of the qualified ones.

On the layout of commit ``34a8ac2`` the whole sign-off run then passed every
check but the record of the earlier layout's figures (run layout_1_6), and the
project's checks all passed. Its figures, by the same scripts as above:

.. table:: Layout of commit 34a8ac2

   ============================  ======================
   Figure                        Value
   ============================  ======================
   Scan-link hold buffers        178 / 13.9 um2
   Macro-input hold buffers      133 / 10.7 um2
   Other hold buffers            2,303 / 191.3 um2
   All hold buffers              2,614, 1.87%
   Placed standard cells         73,773
   clk_nest insertion, SS        269.6 to 342.5 ps
   Directory group, SS / FF      -61.5 to -51.5 / -41.3 to -33.1 ps
   Setup / hold, sign-off        +45.7 / +13.0 ps
   ============================  ======================
