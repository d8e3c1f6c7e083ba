.. ============================================================================
.. size_accounting.rst - cells by unit and by layout stage, release 1.1
.. ============================================================================

==============================================
Cells by unit and by layout stage, release 1.1
==============================================

1. Cause
========

``make unit-cells`` stopped on the netlist of ``make synth-units`` with the
line below, so the size table by unit could only be made from the flat
netlist.

::

   unit_cells.py: directory_ram of g_macro[2].ram is in no LEF file

That netlist keeps each unit as a module, and the script took every instance
for a leaf cell. The specification also had no split of the placed cells of
release 1.1 by layout stage, only that of release 1.0, counted by hand.

2. Fix
======

scripts/unit_cells.py now reads every module of the netlist. A module's
cells, its submodules' included, count for the unit that instantiates it, and
the logic that synthesis leaves in the top module counts for the units it
feeds, as all logic does in a flat netlist. A master that is neither in a LEF
file nor a module of the netlist, and a module that instantiates itself, stop
the script, and the cell and macro counts must match the synthesis summary
beside the netlist (``UNIT_CELLS_SUMMARY``). ``make unit-cells`` now reads the
netlist of ``make synth-units`` by default.

``make cell-accounting ACCOUNT_LAYOUT=DIR`` lists the instances of the stage
databases of a layout folder (scripts/cell_list.tcl in the router) and splits
the placed cells by origin and stage (scripts/cell_accounting.py). A cell
whose name matches no origin stops it.

3. Runs
=======

``make synth-units`` (4 threads, 51 s) and ``make unit-cells`` ran at commit
``5297df0`` on the RTL of ``bcdeafb``. The netlist keeps 44,975 cells in the
units' modules and 13,708 in the top module, and the table matches the
synthesis summary (58,683 cells, 16 macros). The flat netlist of the release
run of commit ``c44a49b``, read by the same script, gives the same table, and
both agree with the release 1.1 column that the specification, section 6.3,
held before. ``make cell-accounting`` ran at commit ``b812e7b`` on the layout
folder of that run. Its total of 67,954 placed cells is the sign-off placement
figure of the run. The tables are in the specification, sections 6.3 and 6.4,
and the SLVT figures in the record slvt_by_stage.

Each check was seen to fail on a spoiled input, as listed in the table below.

.. table:: Spoiled inputs

   ===========================================  ==========================================
   Spoiled input                                Failure
   ===========================================  ==========================================
   Units netlist without the module             directory_ram$3 of g_macro[2].ram in
   ``directory_ram$3``                          module directory_bank$1 is in no LEF
                                                file and no module of the netlist
   Summary with 58,682 cells                    58,683 cells counted, but the summary
                                                gives 58,682
   ``reset_sync`` instantiating                 module register_ring_slave instantiates
   ``register_ring_slave``                      itself through register_ring_slave >
                                                reset_sync
   Netlist without the top module               no module snoop_agent
   Layout folder without ``cts.odb``            cannot read cts.odb, make stops
   Final listing with a buffer renamed          spare45501 matches 0 origins
   Leakage listing one cell short               lists 5,852 cells, but final holds
                                                5,853 SLVT cells
   TT libraries without LVT                     INVx1_ASAP7_75t_L has no view in the
                                                Liberty files
   SLVT pattern that matches nothing            INVx4_ASAP7_75t_SL falls in 0 flavours
   ===========================================  ==========================================

4. Not checked
==============

The names of the added cells are those the router gave on this layout. A
router that names them otherwise stops the accounting, which then needs its
patterns. The placed cells were not split by unit, since repair renames the
cells that it rebuilds, and hold and repair buffers carry no unit.
