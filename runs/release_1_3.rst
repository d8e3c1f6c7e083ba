.. ============================================================================
.. release_1_3.rst - release 1.3 of the snoop agent
.. ============================================================================

===========
Release 1.3
===========

1. Release
==========

Release 1.3 of ``snoop_agent`` mends five functional faults of release 1.2
and is laid out again from synthesis, on release 1.1's outline and flow. The
RTL is release 1.2's patched RTL, now in ``rtl/`` itself, with the mends
below. The testbench stays as released and locked; release 1.2's bench runs
and the five new stages are in ``bench/testbench.patch``, which
``make bench-src`` applies to a copy that the sign-off configuration names.
The functional ECO of release 1.2 (``flow/eco.mk``, ``eco/``,
``signoff/snoop_agent_eco.toml``) is no longer built and runs at commit
``9c9e0d3``.

.. table:: Faults and mends

   =====  ==================================================  ==============================================
   Fault  Seen on release 1.2                                 Mend
   =====  ==================================================  ==============================================
   1      a snoop in S2 during a one-cycle nest reset was     the reset enters the retry mark and the bank
          answered from its read, reserved a place and a      read from S2 to S3 (``snoop_input``)
          slot, and leaked both
   2      snoops to the line of a presented update kept it    after 16 refused cycles the update reserves its
          out for ever (3,000 cycles in the failing case)     line; snoops to it are retried in S1
                                                              (``update_queue``)
   3      an update accepted in the cycle in which a command  an update accepted in the cycle is not held
          became queued set the drain flag                    back (``inflight_table``)
   4      the places' writes of a bank were offered round-    each write links to the previous untaken write
          robin by place number, so a younger write           of its bank, and writes held by a refresh join
          overtook an older one and the 36-cycle bound        at its end (``place_store``)
          failed
   5      a snoop that read a set before the last write of    the refresh entry blocks starts of its set for
          its refresh started a second refresh                two cycles after that write
                                                              (``refresh_table``)
   =====  ==================================================  ==============================================

2. Bench runs against release 1.2
=================================

Each mend has a stage of the patched bench, chained into one of the twelve
runs and callable alone. The stages were run alone in Verilator against
release 1.2's RTL (the merged sources of commit ``3172006``, before the
mends) and against the mended RTL. Each ends with BENCH FAIL on release 1.2
and BENCH PASS on the mended RTL. The first lines of each failure:

.. code-block:: text

   reset_pulse_traffic (reset_nest)
     snoop #9 ... on the port in cycle 471 ('READ of an M line at the pulse'):
       answered 4, the scenario expects 7 (causes allowed: init)
     snoop #298 ... ('supplier claim after the pulse'): answered 7, the scenario expects 4
   update_livelock (collide)
     the ALLOCATE presented from cycle 297 under READs of its line was accepted
       in cycle 688, expected 314 after 16 refused cycles (section 6.3)
   drain_update (own)
     snoop #2 ... on the port in cycle 436: RETRY, but no cause of section 5.3 holds
   write_order (stride)
     the write of line 933b20bf2ac to set 684 entered in cycle 458 and was still
       waiting in cycle 603, after the write of line 80f543c3eac that entered in
       cycle 462 was in the macro
   refresh_once (ecc)
     2 REFRESH commands for set 629 after one double error, expected 1 (section 6.6)

The reference model takes the line reservation and the drain-flag rule of the
interface specification, sections 5.3 and 6.3. The released bench's collide
run held an L2 EVICT back with a READ every 33 cycles to keep its in-flight
table full, which the reservation now ends; the patch holds it back with an
unaccepted command instead. With the model's new rule, random seed 1 and the
older parts of own and reset_nest also fail on release 1.2, each with a RETRY
for which no cause of section 5.3 holds, as fault 3 gives in ordinary traffic;
these were not traced one by one.

3. Order of the places' writes
==============================

Three designs of the places' offer were synthesized and laid out with the
other four mends (``make gds`` in a development folder, 8 threads). The
round-robin pick of release 1.2 breaks the order. An age matrix of one bit for
each pair of the 48 places keeps it, at 1,128 flops. A link from each write to
the previous untaken write of its bank keeps it at 336 flops, and a released
held write joins its bank's order behind the writes that entered before the
refresh ended.

.. table:: Offer designs with the other mends (flow figures, SS setup and FF hold)

   ==================  ============  ===============  ==============  =======  ======
   Design              Synthesized   Cell area (um2)  Utilization at  Setup    Hold
                       cells                          the outline     (ps)     (ps)
   ==================  ============  ===============  ==============  =======  ======
   round-robin         58,813        8,697.4          52.92%          +28.9    +14.4
   age matrix          66,626        9,761.4          55.12%          +51.9    +14.3
   links               60,942        8,974.5          53.49%          +55.2    +14.4
   ==================  ============  ===============  ==============  =======  ======

The links were kept. Both order designs were checked by a simulation of the
place store alone, 200,000 cycles a seed with random places, updates, bank
room and refreshes, which checks each take against the order and the
update-queue order, and which failed on each spoiled copy tried (no splice of
a held list, no link clear, no generation bit). That checker is not part of
the repository. The starting utilization of the outline, which was fixed at
the RTL freeze, rises with the links (section 6).

4. Review and protocol models
=============================

The five mends were reviewed against the requirements and the
specifications before the layout (design review, section 6): nine findings,
all answered in the specifications, none needing an RTL change. The cycle
model of the protocol takes the line reservation at a count of two; ``make
model`` passes both models (message model 9,379,183 states in 133 s, cycle
model 5,748,610 states in 117 s, 4 threads), and without the reservation the
cycle model fails its bounded-wait check within the snoop budget.

5. Sign-off run
===============

Commit ``12882ad`` was cloned into a new folder beside the locked limits, with
``build/`` a link to an empty folder under ``/var/cache``, and ``make signoff
RECORD=1 THREADS=8`` was run on 2026-12-22. It built the layout from synthesis
to GDS and the hand-off views, the patched bench's copy, ran the whole
sign-off command with its figures recorded, and then the project's checks, in
1,239 s. Its steps:

.. code-block:: text

   signoff: layout passed in 213 s
   signoff: bench-src passed in 1 s
   signoff: ir-sources passed in 0 s
   signoff: command passed in 970 s
   signoff: measure FAILED in 9 s
   signoff: paths passed in 7 s
   signoff: floorplan passed in 18 s
   signoff: netlist-sim passed in 2 s
   signoff: selftests passed in 19 s
   SIGNOFF PASS snoop_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   8 passed, 1 failed, in 1239 s

The command's figures:

.. code-block:: text

   figures: bench_lookups_per_cycle=1 synth_cells=60942 die_area_um2=54093
   core_area_um2=52047 cell_area_um2=10779 wire_length_um=8.6446e+05
   power_mw=102.28 period_ns=1.176 setup_slack_ns=0.056935 hold_slack_ns=0.01414
   timed_endpoints=53804 exceptions=12 excepted_endpoints=534

Items of its report: coverage 100% of lines (866 of 866) and 99.435% of
branches (352 of 354; not rtl/register_ring_slave.sv:169 and 174); mutants 29
of 30 of the all draw and 19 of 20 of the control draw (survivors 12, the
fourth scrub entry's taken bit, and 95, the in-flight table's place flag, 92
in release 1.2's draw); IR drop 2.388% on VSS (16.7 mV) and 2.101% on VDD;
69,433 placed standard cells; power 102.3 mW at TT, 89.2 mW of it the macros';
setup +56.9 ps (func, SS, from ``ring_snoop_flit[56]`` to the update queue's
ready flag) and hold +14.1 ps (func and shift, FF, a scan link in the snoop
input). The constraint checks (sdc, constrained, exceptions, clocks) ended
962 s into the command, against 3,752 s in release 1.2's release run; the
cause was not traced.

6. Project checks
=================

.. table:: Project checks of the run

   ===============================  ==================================================  =======
   Check                            Result                                              Verdict
   ===============================  ==================================================  =======
   Clock report, SS                 clk_nest 236.0 to 315.8 ps (limit 350), skew        pass
                                    25.3 ps; directory group -65.0 / -60.9 / -56.6 ps
                                    for -60
   Clock report, FF                 clk_nest 156.2 to 208.8 ps, skew 19.2 ps;           pass
                                    directory group -41.8 / -38.9 / -37.0 ps for -33
   Read paths, SS                   S2 read 99.0 ps with the advance, 34.1 ps           pass
                                    without; S1 into the macros 169.6 ps
   Hold buffers at FF               2,393 buffers, 1.92% (limit 10%): macro inputs      pass
                                    44, scan links 300, other paths 2,049
   SLVT share                       6.39% (limit 32%)                                   pass
   Starting utilization             53.90% with taps, target 53% within 0.5 points      FAIL
   Worst paths                      ten setup paths at SS and ten hold paths at FF of   pass
                                    the func mode, worst shift paths at SS, TT, FF,
                                    on the sign-off command's SPEF
   Floorplan and scan               placed and routed layout against the floorplan      pass
                                    and scan targets
   Netlist simulation               16 chains shifted (lengths 95, 805 and 806), no     pass
                                    control output unknown after reset (5 checked)
   Self-tests                       each measurement and netlist check fails on its     pass
                                    spoiled input
   ===============================  ==================================================  =======

The starting utilization is the one miss. The outline was fixed at the RTL
freeze of release 1.1, whose floorplan measured 53.27%, and the die area is a
locked limit. The floorplan of release 1.3 holds 9,862.4 um2 of standard cells
(60,942), 211.5 um2 of taps and the macros in the core of 52,046.5 um2. The
write-order links add 336 flops and, with the other mends, 277 um2 of
synthesized area. The age matrix would have added 1,064 um2. Keeping the order
of up to 48 writes a bank needs some 300 flops in any form, more than the
88 um2 that 53.5% left, so the target stays open (signoff/pending,
start_utilization).

7. Against release 1.2
======================

.. table:: Release 1.3 against release 1.2 (release runs)

   ==========================  ============  ============
   Figure                      Release 1.2   Release 1.3
   ==========================  ============  ============
   Setup, func, SS             +56.1 ps      +56.9 ps
   Hold, func and shift, FF    +13.0 ps      +14.1 ps
   Insertion delay, SS         339.8 ps      315.8 ps
   Skew, SS                    39.6 ps       25.3 ps
   Hold buffers                2.74%         1.92%
   SLVT share                  9.25%         6.39%
   Synthesized cells           58,735        60,942
   Placed standard cells       69,708        69,433
   Power, TT                   102.0 mW      102.3 mW
   ==========================  ============  ============

Release 1.2's figures are those of an ECO on release 1.1's routed database,
and release 1.3's those of a whole layout. The causes of the differences were
not traced.

8. Release run
==============

Commit ``488aa0f``, which adds the records and documents to ``12882ad``
without changing an input of the layout, was cloned again beside the locked
limits with ``build/`` empty, and ``make signoff THREADS=8`` was run without
recording. Its layout's DEF equals the recorded run's byte for byte, and the
command's record check compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: failed steps: measure
   8 passed, 1 failed, in 1132 s

The measure step failed on the starting utilization alone (53.90%), as in
section 6. ``.ci/run`` on a clean clone of the same commit passed all 9 steps.
