.. ============================================================================
.. integration.rst - notes for placing snoop_agent on the chip
.. ============================================================================

==============================
snoop_agent integration notes
==============================

1. The block
============

``snoop_agent`` is the ring snoop agent of one core. The chip places it sixteen
times, once beside each core's L2, with its west edge facing the ring stop and
its east edge abutting the L2. It is a hard block in ASAP7 with signal routing
on M1 to M7 and its supply pins on M7. M8 and M9 over the block are left to the
top.

The outline is long east-west at 1.6:1. It is set from the first synthesis and
frozen at RTL freeze. The specification, section 7, estimates the core between
266 x 166 um and 282 x 176 um, and the LEF gives the final size.

The sixteen SRAMs are the kit's abstract macros (fakeram_256x128 and
fakeregfile_128x64). They have a LEF and a typical-only Liberty view and no
layout. The GDS holds them as empty cells, and each figure that rests on them
(timing through the macros, macro power) is an estimate.

2. Pins
=======

Pins are grouped by edge and layer as in the table below. Their exact positions
are in the LEF.

.. table:: Pins by edge

   ======  ======  =====================================================  ====
   Edge    Layers  Ports                                                  Pins
   ======  ======  =====================================================  ====
   west    M4, M6  ring_snoop_valid, ring_snoop_flit, ring_cresp_valid,   485
                   ring_cresp, ring_presp_valid, ring_presp,
                   ring_data_valid, ring_data_beat, ring_data_credit
   east    M4, M6  l2_update_valid, l2_update, l2_update_ready,           389
                   l2_intervene_valid, l2_intervene, l2_intervene_ready,
                   l2_data_valid, l2_data
   north   M5, M7  clk_reg, rst_reg_n, reg_in_valid, reg_in,              36
                   reg_out_valid, reg_out
   south   M5, M7  core_id, clk_scan, test_mode, scan_en, scan_in,        39
                   scan_out
   SW      LEF     clk_nest, rst_nest_n                                   2
   ======  ======  =====================================================  ====

The supply pins are the M7 straps of VDD and VSS (section 5). The block
obstructs M1 to M7 over its whole outline, so the top may cross it only on M8
and M9. The function, width and encoding of each port are given in the
interface specification, sections 2 and 3.

3. Clocks
=========

The block needs the three clocks listed in the table below.

.. table:: Clocks needed

   ==========  =========  ==================================  ==================
   Clock       Frequency  Source                              Relation
   ==========  =========  ==================================  ==================
   clk_nest    850 MHz    nest distribution, SW corner        main clock
   clk_reg     100 MHz    register ring                       asynchronous to
                                                              clk_nest
   clk_scan    100 MHz    tester                              scan shift only
   ==========  =========  ==================================  ==================

The port budgets (the specification, section 3) are counted from the mean clock
arrival at the block's registers, which comes up to 350 ps after the edge at
the clk_nest pin. The Liberty model carries that latency, and the top's clock
tree must allow for it so that the ring stop and the L2 see the same edge as
the block's port registers. The budgets assume 35 ps of setup and 8 ps of hold
uncertainty.

Only ``clk_scan`` runs in shift mode. ``test_mode`` at 1 selects it at both
clock roots inside the block, and in functional operation ``test_mode`` and
``scan_en`` must be held at 0.

4. Resets and start-up
======================

4.1 Nest reset
--------------

``rst_nest_n`` is the core's nest reset, active low. The L2 and this core's
ring-stop port state, its data ring credits included, must reset with it,
because transactions open at that moment are abandoned. The pin clears the
first stage of a synchronizer inside the block, and the reset is asserted at
the next ``clk_nest`` edge and released at the second edge after the pin
rises. ``clk_nest`` must therefore run while the pin is low. With the clock
stopped the reset does not take effect, the outputs keep their values, and a
register access to the block waits for the clock.

The valid bits of the snoop pipeline take no reset, because snoops are answered
even during a reset. At power-up ``rst_nest_n`` must therefore stay low for at
least eight cycles of a running ``clk_nest``, with ``ring_snoop_valid`` at a
known level, so that the partial-response outputs are known when the reset
ends. A later reset may be of any length.

After the release the block initializes its directory for 256 cycles. Snoops
are answered RETRY and updates are not accepted until the cycles given in the
interface specification, section 9.1, and register accesses meanwhile return
status 1. The data ring credit count starts at the reset value of CREDIT_INIT,
16 beats, and the ring stop must have room for 16 beats from this agent after
each nest reset.

4.2 Register ring reset
-----------------------

``rst_reg_n`` clears the ring slave alone and may be asserted at any time, with
``clk_reg`` running. A request open when it is asserted completes on the nest
side and its response is lost, so a ring master that is not reset with it must
give that request up. The first word taken after the reset is defined in the
interface specification, section 9.2.

4.3 Order of resets
-------------------

The two resets are independent and may be released in either order. An access
that is open across either reset ends without a hang. ``core_id`` is a static
strap and must be stable whenever ``rst_nest_n`` is high, since it decides
which snoops are the agent's own.

5. Power
========

The block's supply pins are its M7 straps of VDD and VSS, which run north-south
across the whole height at the pitch in the LEF. Inside, the grid uses M1 to M7
only (the specification, section 9), and the block draws nothing on M8 or M9.

The block's IR drop is analysed with its feed points where the top's M8 straps
cross the M7 pins. The analysis assumes the following of the top, which the top
must meet or better:

- M8 straps run east-west across the whole width of the block, with one VDD and
  one VSS strap in every 32 um of height.
- Every crossing of an M8 strap with an M7 pin of its net is connected by vias.

The crossings are taken as ideal sources. The 32 um pitch is 400 tracks of M8
and gives each M7 strap five or six feed points of each net over the block's
height of 166 to 176 um. A wider pitch invalidates the block's drop figure.

The limit is 3% of the supply on each rail, 21 mV at 0.7 V, counted from the M7
pins. The top's own drop down to those crossings adds to it, so the top must
budget its share of the chip's drop separately. The macros are taken at
estimated powers of 3.0 mW (256x128) and 1.2 mW (128x64), 40.8 mW and 58.3 mA
at 0.7 V for the sixteen. The standard-cell power comes from the sustained
workload's activity and is reported in the README once measured.

6. Promises of the ring and the L2
==================================

The block is correct only while the ring and the L2 keep the rules of the
interface specification, section 7. The ring's rules cover the snoop rate, the
combined-response window of 5 to 32 cycles, distinct ring tags, combined
responses reaching all agents in the same cycle, and credits. The L2's rules
cover the timing of its own updates, keeping a line until its evict is
accepted, applying a command before later data is used, and answering REFRESH
and SUPPLY commands. They bind the design of the ring stop and of the L2
controller.

Two of the rules set the throughput. One snoop per cycle is sustained only
while combined responses return within ``INFLIGHT_DEPTH`` cycles, whose value
the ID register reports, and while the L2 holds ``l2_intervene_ready`` low for
at most 16 cycles in a row. Longer latencies or stalls are legal but raise the
share of RETRY answers.

7. Hand-off views
=================

The views listed below are built by the Makefile from the routed database.

.. table:: Hand-off views

   ========  ===============================================================
   View      Contents
   ========  ===============================================================
   GDS       the block's layout on M1 to M7, with the macros as empty cells
   LEF       outline, signal pins, M7 supply pins and obstructions on M1
             to M7
   Liberty   port timing model for each corner (SS at 0.63 V and 100 C,
             TT at 0.7 V and 25 C, FF at 0.77 V and 0 C), with the clock
             latency, one file for each corner
   netlist   routed Verilog netlist with scan chains and clock tree
   SPEF      parasitics extracted from the routed block, for each corner
   SDC       the block's constraints for the func and shift modes, with
             the clock schedule and the reason for every exception
   ========  ===============================================================

Arcs through the macros rest on their typical-only views and are estimates.
Until the block is signed off the views come from the best routed database, and
the README gives its state.
