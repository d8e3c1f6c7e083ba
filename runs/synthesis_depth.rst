.. ============================================================================
.. synthesis_depth.rst - cell count against in-flight table depth
.. ============================================================================

=====================================
Synthesis at three in-flight depths
=====================================

1. Run
======

The first synthesis of the full RTL was repeated at ``INFLIGHT_DEPTH`` 16, 32
and 48 (``make synth-depths``), with the design's own default of 32 left
unchanged. Each run used the flow's settings: SS corner, LVT with SLVT where a
path needs it, registers kept with their polarity, clock gates on enables of
four bits or more, and the functional constraints. The RTL was that of the
work tree on top of commit ``bf23e50``, before its first commit.

Placed cells are estimated with the plan's growth of 30% for repair, hold and
clock buffers. That ratio is the plan's figure and has not been measured on
this design yet.

2. Results
==========

The counts of each run are given in the table below. Cells are standard
cells, without the 16 SRAM macros. Slack is that of the router's timer at SS
with ideal clocks and no wires.

.. table:: Size by depth

   =====  ======  ======  ===========  ==========  ==============  ==========
   Depth  Cells   Flops   Clock gates  Area (um2)  Placed (x1.3)   Slack (ps)
   =====  ======  ======  ===========  ==========  ==============  ==========
   16     50,945  10,404  218          7,438       66,200          -74
   32     62,363  13,686  282          9,397       81,100          +6
   48     74,972  16,969  346          11,376      97,500          +19
   =====  ======  ======  ===========  ==========  ==============  ==========

Each 16 entries of depth move about 11,400 to 12,600 cells and 3,300 flops,
twice the plan's 6,000 cells. At depth 32 the RTL has 1.7 times the plan's
37,500 cells, and its 9,400 um2 of cells lie above the plan's range of 5,500
to 7,000 um2. SLVT took under 0.1% of the cells at every depth.

The flops of the depth 32 run fall on the units as listed below, by the names
of the registers.

.. table:: Flops by unit at depth 32

   ====================================  =====
   Unit                                  Flops
   ====================================  =====
   intervention_unit                     4,265
   write buffer (``buffer_unit``)        2,991
   inflight_table                        2,668
   directory_bank, four                  1,608
   update_queue                            911
   bank writer                             561
   control_registers                       241
   snoop_input                             149
   refresh table, scrub queue              145
   register_ring_slave                      90
   response_unit                            53
   reset synchronizers                       4
   ====================================  =====

3. Choice
=========

Depth 16 comes nearest 50,000 placed cells, at about 66,000, and no depth
reaches it. The design keeps depth 32, as the plan and the specification
state, so the size target stands as a miss in signoff/pending until the RTL
is reduced or the target is reviewed.

4. Not checked
==============

The slack at depth 16 comes from the core number port (``core_id``, 530 ps
input budget) into the intervention unit's clock gates, the same path that
limits depth 32 in later runs. Only the depth 32 netlist was proved equal to
the RTL. Wire loads, repair and the clock tree are not in these figures.
