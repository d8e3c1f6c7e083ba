.. ============================================================================
.. clock_tree_first.rst - first clock trees with the skew schedule
.. ============================================================================

=====================================
First clock trees with the schedule
=====================================

1. Runs
=======

The placed design of the reset synchronizer change (commit ``5343e19``) went
through the new clock tree stage (``make cts``). The tree builder takes the
schedule's SS target of flow/skew_schedule.tcl, set as a latency on the twelve
directory macro clock pins, and builds it as skew. Timing is at SS and FF in one
session with estimated wires, and the arrivals below were read at SS, midway
between the early and late derates.

2. Insertion delay
==================

The first tree (``cts_lvt_tree``) used LVT buffers. Its latest sink was reached
in 424 ps late and 395 ps midway, over the limit of 350 ps. The clock path to
that sink showed where the time went.

.. code-block:: text

   clkbuf_0_clk_nest/Y (BUFx24_ASAP7_75t_L)      35.95   50.77
   nest_clock_mux.mux_cell/Y (AO22x2_ASAP7_75t_R) 76.65  127.42
   clkbuf_0__015828_/Y (BUFx24_ASAP7_75t_L)      38.99  166.41
   ...
   clkbuf_leaf_1__015845_/Y (BUFx4_ASAP7_75t_L)  34.21  364.74

The clock mux wrapper instantiates the kit's RVT AND-OR cell, which took 77 ps
of the early path and 89 ps of the late one. The stage now swaps both clock
muxes for the same function in SLVT before the tree is built, and the tree
takes SLVT buffers. Clock buffers are about 2% of the cells, so the SLVT share
stays far under its limit.

3. Strap path into the ring slave
=================================

The same run missed setup by 64.5 ps on ``core_id`` into the ring slave's
output word. The strap is timed on the nest side's budget (530 ps after the
mean nest arrival, which grew from 0 to 420 ps with the tree), and the crossing
bound of one nest period then left 226 ps for the compare and the word mux. The
ring slave now takes a copy of the strap registered on ``clk_reg`` (commit
``34d910c``), as the nest side already did.

4. Results
==========

The table below compares the two trees.

.. table:: Clock tree before and after

   ===================================  ==============  ==============
   Figure                               cts_lvt_tree    cts_slvt_tree
   ===================================  ==============  ==============
   Latest sink, late (ps)               424.3           347.0
   Flops, midway, min to max (ps)       324 to 395      308 to 327
   Nominal, midway (ps)                 387             317
   Directory macros against nominal     -52 to -63      -52 to -63
   Worst setup slack at SS (ps)         -64.5           +38.4
   Worst hold slack at FF (ps)          +5.8            +5.1
   Hold buffers, share of cell area     not measured    2.7%
   ===================================  ==============  ==============

The directory group came out at the same advance in both trees, since the
builder balances it against the rest. The project's clock report
(``make measure``) measured the routed layouts that followed (see the record
of the first routing), with the group inside its window at both corners.
