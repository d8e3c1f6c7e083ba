.. ============================================================================
.. freeze_measurements.rst - read paths, hold-buffer classes and unit sizes
.. ============================================================================

=========================================================
Read paths, hold-buffer classes and size of the freeze
=========================================================

1. Run
======

The routed layout of commit ``a65f8ec``, which passed the whole sign-off run,
was measured again from a copy of its final database and synthesized netlist,
with four threads. The runs were ``make measure-clock``, the new
``make measure-read-path`` and ``make measure-hold`` with its path classes,
``make measure-selftest``, and ``make unit-cells`` on the synthesized netlist.
The clock reports matched the earlier measurement of that layout line for
line, but for the database path. The layout
flow was not run.

The figures went into the specification, sections 6 and 8. The S2 slacks rest
on the macros' typical-only views and are estimates.

2. Read paths
=============

Each directory macro's last clock wire was lengthened by its measured advance,
which puts its clock at nominal and keeps the shared clock path and its
pessimism removal as built. The worst paths at SS are below.

.. code-block:: text

   S2 read with the advance        84.6  g_bank[1].bank_unit.g_macro[1].ram.ram_macro to g_bank[1].bank_unit.set_buffer[176]$_DFF_P_/D
   S2 read without the advance     19.9  g_bank[1].bank_unit.g_macro[1].ram.ram_macro to g_bank[1].bank_unit.set_buffer[176]$_DFF_P_/D
   S1 into with the advance       190.0  g_bank[3].bank_unit.g_macro[2].ram.ram_macro from registers.inject_flip_b$_SDFFE_PP0P_/QN
   S1 into without the advance    248.1  g_bank[3].bank_unit.g_macro[2].ram.ram_macro from registers.inject_flip_b$_SDFFE_PP0P_/QN

   Largest distance from nominal with the advance removed: 0.00 ps (pass).

The advance of that macro is 61.6 ps at SS, and the S2 path gains 64.7 ps from
it with the late derate. First setting latencies on the macro clock pins was
tried and dropped, because a pin with a latency is timed as ideal and loses its
31.6 ps of pessimism removal, which would have overstated the gain.

3. Hold buffers
===============

The report's class lines are below.

.. code-block:: text

   order          a buffer reaching several classes counts in the first of macro inputs, scan links, other paths (5 buffers)

   class                      cells   area (um2)     share
   macro inputs                 111          8.9    0.07 %
   scan links                  8602        678.4    5.56 %
   other paths                 1965        166.3    1.36 %
   total                      10678        853.6    7.00 %

   Endpoint pins of the macro inputs class, with the buffers reaching each

     fakeregfile_128x64/raddr_in                   17
     fakeregfile_128x64/ren_in                      1
     fakeregfile_128x64/waddr_in                   14
     fakeregfile_128x64/wdata_in                   79

   hold buffer share          7.00 %   limit 10 %   pass

No buffer reaches a directory macro input. The 8,602 buffers on scan links are
fewer than the about 9,900 in signoff/pending, whose counting rule is not
recorded. The cone stops at the first logic gate, so a buffer in
front of the address select of a macro counts among the other paths.

The self-test failed every spoiled case as it must, the new ones included: a
macro class pin that matches no pin of the layout, and a clock report of the
other corner given to the read-path measurement.

4. Size by unit
===============

The flat netlist names only flops, clock gates and macros by path. Logic cells
count for the units they feed, in parts where they feed several (12,727 of
49,492). The largest units are below, and the whole table stands in the
specification, section 6.

.. table:: Largest units, synthesized cells

   =================  ======  ======
   Unit               Flops   Cells
   =================  ======  ======
   bank_unit, four     1,608  21,437
   buffer_unit         2,991   8,625
   table_unit          2,669   8,499
   intervention        4,271   8,312
   queue_unit          1,071   6,365
   Total              14,007  63,744
   =================  ======  ======

A synthesis with the hierarchy kept (``make synth-units``) gave the same
63,744 cells but left 13,265 of them in the top module, so it was not used for
the split.

5. Not checked
==============

``make measure-utilization`` was not run on the copy, which has no floorplan
database, and its spoiled case ran against the floorplan of another build. The
read-path measurement covers setup at SS only. Hold at FF is covered by the
buffer classes and the sign-off slack, not by this run.
