.. ============================================================================
.. release_1_4.rst - release 1.4 of the snoop agent
.. ============================================================================

===========
Release 1.4
===========

1. Release
==========

Release 1.4 of ``snoop_agent`` keeps release 1.3's function and brings the
starting utilization back within its target on the outline fixed at the RTL
freeze. Release 1.3 measured 53.90% against 53% within 0.5 points, so ``make
signoff`` failed its measure step. The write-order links of release 1.3's
place store had added 336 flops, and its mends 291 um2 of synthesized area
(8,683.6 um2 for release 1.2's RTL against 8,974.5 um2). Release 1.4 takes
area out where it carries no function, in the RTL and in the choice of cells,
and is laid out again from synthesis. ``tb/`` holds release 1.3's bench as
locked, so the bench patch and its copy step are gone, and the interface
specification, section 6.2, counts the scrubs that a bank took before a write
in the write bound.

2. Where the area was
=====================

Each figure in this section is the cell area of a synthesis at SS with the
project's script (23 s a run), in a development folder. Six other seeds of
release 1.3's RTL gave 8,964.5 to 8,992.1 um2, so differences under some
15 um2 are not read as gains.

The place store took 2,277.2 um2 of release 1.3's cells (synthesis with the
units kept apart), against 2,004.9 um2 in release 1.2. To find where it went,
one function at a time was cut from a copy of it with the ring and state
changes of section 3, and the whole design synthesized again (not kept, since
each copy is wrong):

.. table:: Area of place-store functions, from spoiled copies

   ==============================================  ===============
   Function cut                                    Area less (um2)
   ==============================================  ===============
   probe compare of 48 lines with the L2 update              422.7
   S1 compare of 48 lines                                    321.9
   command select of 48 places, with the ring                312.8
   offer select of 48 places                                 240.1
   completion decode of four banks                            53.0
   link compare with the taken place                          46.8
   ==============================================  ===============

The compares and selects carry the function, so the area that could go was
in registers that carry no information and in the size of the compare cells.
Letting synthesis join or drop registers that are constant or equal from
reset on took out 210 registers and saved 29.3 um2. Of those, 132 are the S1
line's copies for the three compare arrays, which keep the S1 loop's fan-out
short, and the rest hold constants or repeat another register, which the RTL
now leaves out itself. Synthesis still keeps every register, since the
sign-off RTL check pairs registers by name. Synthesis with area as its goal
gave 8,996.2 um2.

3. Changes
==========

.. table:: Synthesis of the changes, in order

   ===============================  =======  ======  =========  ===========
   Design                           Cells    Flops   Area       Utilization
                                                     (um2)      at the
                                                                floorplan
   ===============================  =======  ======  =========  ===========
   release 1.3, ``12882ad``          60,942  12,183    8,974.5  53.90%
   registers out, ``53f71c0``        60,521  11,978    8,903.5  53.73%
   and XOR2 and XNOR2                59,746  11,978    8,753.1  53.44%
   and NAND and NOR, ``aac0ff5``     59,604  11,978    8,691.2  53.32%
   ===============================  =======  ======  =========  ===========

The utilization of the second row is worked out as the measure step counts
it (standard cells with the scan twins' 0.0729 um2 a flop, 211.5 um2 of taps,
17,977.3 um2 of macros, over 52,046.5 um2); the others were measured on a
floorplan.

The RTL changes take out 205 flops and no function:

- The command ring of the place store held two one-hot pointers and a valid
  bit for each of its 47 entries. It now keeps binary pointers with a lap bit
  each (127 flops fewer).
- A combined response leaves a line in I, S or T, so a place, the offer and
  the command head hold the new state in two bits (51 fewer).
- The partial response and the data ring beat were registered whole, with
  their zero fields and a second copy of the tag's top nibble (27 fewer).

A lock-step simulation compared the new place store with release 1.3's in
every cycle: both driven by the same random places, writes, commands,
updates, bank room, refreshes and L2 ready, every output compared, 200,000
cycles a seed, with the L2 slow enough to fill the ring's 47 entries. Seeds
1 to 9 passed, and a copy whose empty test ignored the lap bits failed. That
simulation is not part of the repository. ``make sim`` passed every run in
both simulators on the new RTL.

Lists of next places in place of the links were also synthesized (each
write holding the place behind it, a head for each bank). They took 46.1 um2
more than the links with the same ring change, and were not kept.

Synthesis now takes six fractional-drive cells, all LVT: ``XOR2xp5``,
``XNOR2xp5``, ``NAND4xp25``, ``NOR4xp25``, ``NAND5xp2`` and ``NOR5xp2``,
of which the equality compares are built. Every other fractional-drive cell
stays out, and the layout's repair adds none. With every half-drive cell
allowed the area fell to 8,116.9 um2 on the intermediate RTL, which would put
the floorplan near 52.2%, below the band, with 3,500 more cells; that was not
laid out.

4. Layout trials
================

Both cell choices were laid out to the repair stage (``make eco`` in
development folders, 4 threads each) before the sign-off run:

.. table:: Layout trials (flow figures, SS setup and FF hold)

   =================================  ===========  =======  =======  ===============
   Cells allowed                      Utilization  Setup    Hold     Router
                                                   (ps)     (ps)     violations
   =================================  ===========  =======  =======  ===============
   XOR2 and XNOR2                     53.44%       +66.3    +14.2    0
   and the wide NAND and NOR          53.32%       +43.8    +13.1    0
   =================================  ===========  =======  =======  ===============

Both met the target. The second was kept for the wider margin to the band's
edge, 0.18 points against 0.06, at 22.5 ps of flow setup slack.

5. Sign-off runs
================

Commit ``aac0ff5`` was cloned beside the locked limits with ``build/``
empty, and ``make signoff RECORD=1 THREADS=8`` was run. Every project check
passed, the starting utilization at 53.32%, but the sign-off command failed
one check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 31 s
           fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": l2_intervene[51], l2_intervene[52], ring_data_beat[22], ring_data_beat[23], ring_data_beat[24] and 20 more

Those outputs had been driven by registers that held zero. They are the
reserved bits of the partial response and the data ring beat, and the top
two bits of the L2 command's state field, which carries I, S or T. Commit
``0344722`` lists them under ``[[allow]]`` with their reasons, and the check
passed on the same layout (``--only structure``).

Commit ``0344722`` was then cloned again with ``build/`` empty, and ``make
signoff RECORD=1 THREADS=8`` was run on 2026-12-22. It built the same
synthesized netlist and the same DEF as the run of ``aac0ff5``, byte for
byte, wrote its figures to ``runs/signoff.csv``, and passed every step:

.. code-block:: text

   signoff: layout passed in 208 s
   signoff: ir-sources passed in 0 s
   signoff: command passed in 949 s
   signoff: measure passed in 9 s
   signoff: paths passed in 7 s
   signoff: floorplan passed in 20 s
   signoff: netlist-sim passed in 3 s
   signoff: selftests passed in 19 s
   SIGNOFF PASS snoop_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: failed steps: none
   8 passed, 0 failed, in 1215 s

The command's figures:

.. code-block:: text

   figures: bench_lookups_per_cycle=1 synth_cells=59604 die_area_um2=54093
   core_area_um2=52047 cell_area_um2=10532 wire_length_um=7.6624e+05
   power_mw=101.9 period_ns=1.176 setup_slack_ns=0.039493 hold_slack_ns=0.01298
   timed_endpoints=53076 exceptions=12 excepted_endpoints=534

Items of its report: coverage 100% of lines (869 of 869) and 99.435% of
branches (352 of 354; not rtl/register_ring_slave.sv:169 and 174); mutants 29
of 30 of the all draw and 19 of 20 of the control draw (survivors 12, the
fourth scrub entry's taken bit, and 94, the in-flight table's place flag, 95
in release 1.3's draw); IR drop 2.385% on VSS (16.7 mV) and 2.102% on VDD;
68,910 placed standard cells; power 101.9 mW at TT, 89.1 mW of it the macros';
setup +39.5 ps (func, SS, from ``l2_update[38]`` to the update queue's ready
flag) and hold +13.0 ps (func and shift, FF, a scan link in the snoop
input). The RTL check rests 2,428 of 38,591 compare points on 20,000 random
cycles, where release 1.3's run rested 1,871; ``make equiv`` proves the
synthesized netlist equal to the RTL in full.

6. Project checks
=================

.. table:: Project checks of the run

   ===============================  ==================================================  =======
   Check                            Result                                              Verdict
   ===============================  ==================================================  =======
   Clock report, SS                 clk_nest 265.3 to 334.7 ps (limit 350), skew        pass
                                    21.8 ps; directory group -58.4 / -55.4 / -53.0 ps
                                    for -60
   Clock report, FF                 clk_nest 176.9 to 224.8 ps, skew 20.1 ps;           pass
                                    directory group -38.5 / -35.6 / -32.0 ps for -33
   Read paths, SS                   S2 read 83.1 ps with the advance, 22.3 ps           pass
                                    without; S1 into the macros 144.8 ps
   Hold buffers at FF               2,142 buffers, 1.75% (limit 10%): macro inputs      pass
                                    273, scan links 307, other paths 1,562
   SLVT share                       4.65% (limit 32%)                                   pass
   Starting utilization             53.32% with taps, target 53% within 0.5 points      pass
   Worst paths                      ten setup paths at SS and ten hold paths at FF of   pass
                                    the func mode, worst shift paths at SS, TT, FF,
                                    on the sign-off command's SPEF
   Floorplan and scan               placed and routed layout against the floorplan      pass
                                    and scan targets
   Netlist simulation               16 chains shifted (lengths 95 and 792), no          pass
                                    control output unknown after reset (5 checked)
   Self-tests                       each measurement and netlist check fails on its     pass
                                    spoiled input
   ===============================  ==================================================  =======

7. Against release 1.3
======================

.. table:: Release 1.4 against release 1.3 (recorded sign-off runs)

   ==========================  ============  ============
   Figure                      Release 1.3   Release 1.4
   ==========================  ============  ============
   Starting utilization        53.90%        53.32%
   Synthesized cells           60,942        59,604
   Synthesized flops           12,183        11,978
   Placed standard cells       69,433        68,910
   Placed cell area            10,779.4 um2  10,532.1 um2
   Setup, func, SS             +56.9 ps      +39.5 ps
   Hold, func and shift, FF    +14.1 ps      +13.0 ps
   Insertion delay, SS         315.8 ps      334.7 ps
   Skew, SS                    25.3 ps       21.8 ps
   Hold buffers                1.92%         1.75%
   SLVT share                  6.39%         4.65%
   Power, TT                   102.3 mW      101.9 mW
   ==========================  ============  ============

The worst setup path of release 1.4 runs from the L2 update port through the
probe compare to the update queue's ready flag, through an ``XNOR2xp5``, a
``NAND4xp25`` and a ``NOR4xp25`` (126.5 ps of its 551.3 ps by the router's
timer); release 1.3's ran from the snoop flit to the same flag. The other
differences were not traced.

8. Release run
==============

Commit ``8ce8e56``, which adds the records and documents to ``0344722``
without changing an input of the layout, was cloned again beside the locked
limits with ``build/`` empty, and ``make signoff THREADS=8`` was run without
recording. Its layout's DEF equals the recorded run's byte for byte, and the
command's record check compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: failed steps: none
   8 passed, 0 failed, in 1128 s

``.ci/run`` on a clean clone of commit ``0344722`` passed all 8 steps in
523 s.
