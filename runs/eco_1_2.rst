.. ============================================================================
.. eco_1_2.rst - functional ECO of release 1.2 on the release 1.1 layout
.. ============================================================================

=========================
Release 1.2 functional ECO
=========================

1. Change
=========

Release 1.2 mends two faults of release 1.1 as a functional ECO on its signed-off
layout: a refresh start that a combined-response command in every cycle keeps
back for ever (design review P3), and a register ring reset released inside a
frame, which can start an access that no master sent. The rules are in the
interface specification, sections 6.6 and 9.2, and the review of the change is
the design review, section 5. The RTL change is ``eco/rtl.patch``: a waiting
register with its set in ``response_unit`` (11 flops), a start-set port of the
refresh table, and in the ring slave two framing registers without reset and a
third that marks a cut frame (1 flop). The bench runs and the reference model's
rule are ``eco/tb.patch``, and the protocol models' rule ``eco/model.patch``.
Release 1.1's RTL, bench, scripts and limits are unchanged, and ``make
signoff-1.1`` still runs its sign-off.

The function is closed on the patched RTL. The ECO on the layout is not: no
patched netlist was proved equal to the patched RTL, so release 1.2 is not
declared, and release 1.1 stays the signed-off release.

2. Function on the patched RTL
==============================

The two new runs fail on release 1.1's RTL and pass on the patched RTL (``make
eco-tests-check``, verilator, at commit ``048914e``):

.. code-block:: text

   verilator  test-refresh_wait      FAIL   0.36 s
   verilator  test-reset_frame       FAIL   0.83 s
   eco-tests-check: test-refresh_wait fails on the released RTL
   eco-tests-check: test-reset_frame fails on the released RTL
   verilator  test-refresh_wait      pass   0.67 s
   verilator  test-reset_frame       pass   0.60 s

On release 1.1's RTL the refresh of the damaged set never starts (no REFRESH
command within 567 cycles of the loss, the requester retried 64 times), and a
released reset sends words that no master sent. On the patched RTL the start
lost in cycle 2950 is accepted by the L2 in cycle 2981, so the refresh started
30 cycles after the loss, at the bound. ``make eco-sim`` passed every run of
the patched bench in both simulators, and the workload measured 1.000 lookups
per cycle. The sign-off command takes twelve bench runs, so the patched bench
runs refresh_wait after the ecc run and reset_frame after the reset_reg run.

The sign-off command's function checks on the patched sources (configuration
``signoff/snoop_agent_eco.toml``, run D below) passed the bench, coverage
and mutants: 29 of 30 mutants (96.7%) and 19 of 20 of the control draw (95%),
with survivors 12 (the fourth scrub entry's taken bit) and 92 (the in-flight
table's place flag, mutant 93 of release 1.1). The protocol models with the
kept refresh start passed, and the switch that drops a lost start fails the
cycle model in 11 steps (specification, section 11.3).

3. Method
=========

``make eco-src`` applies the patches to a copy of the sources, ``make
eco-synth`` synthesizes the patched RTL with the release's script, and ``make
eco-edit`` writes the edit of the release 1.1 database (``flow/eco_patch.py``).
The script reads both netlists and the slow Liberty files, simulates both with
the registers, ports and macro outputs as cut points at random values, and
compares every register's data pin and next state, every macro input and every
output. A net of the new netlist whose values an old net already has is taken
from the old netlist. A changed net whose values an old net has while the new
registers stand at the value that gives release 1.1's behaviour is given the
new function in place, by a copy of its new driving cell, so that the old net's
buffers and loads stay. Pins whose function still differs are connected to
copies of the new logic, gates left without a load are removed, and registers
whose name synthesis changed take the new name. A final simulation compares
every point again. ``flow/functional_eco.tcl`` then applies the edit to the
release 1.1 database, stitches each new register into its anchor's chain after
the anchor, places the new cells at the mean of their neighbours and
legalizes them with every start cell locked, routes again only the nets whose
pins changed, repairs setup and hold with the start cells kept as they are,
fills and writes the layout and a chain report. Its configuration holds the
locked limits, a [frozen] table that keeps ports, pins, pin order, outline,
placement and clock tree, with the removed gates, renamed registers and new
registers under except, and goals on cells added, removed and moved and nets
rerouted, which ``scripts/eco_frozen.py`` derives from the patch before its
layout.

4. Runs and what failed
=======================

The runs below are the development runs of the ECO on the release 1.1
database of the release run (``build`` of commit ``7090e6b``). Each failure
and its fix is listed in order.

.. table:: ECO runs

   ===  ==========================  ========  =======  =======  ============================================
   Run  Patch                       Added     Removed  Repair   Result
   ===  ==========================  ========  =======  =======  ============================================
   A    first RTL form, uniform     198       313      407      setup -504 ps before repair at 2,862 ends;
        signatures                                              hold padding added 102 buffers at ends far
                                                                from the patch; chain report stopped at an
                                                                inverter pair after 234 registers
   B    A with stronger copies,     198       313      313      setup -386 ps before repair, +59.6 ps after;
        no cell moves, hold only                                hold +12.6 ps
        on misses
   C    refresh table start port,   162       266      164      setup -473 ps before repair, +59.5 ps after;
        uniform signatures                                      hold +14.5 ps; frozen and goals pass;
                                                                sign-off equiv and the workload on the
                                                                netlist fail
   D    C with renamed registers    162       266      239      sign-off run: see below
        and successor-only stitch
   E    weighted signatures         364       342      520      detailed route of the repair stuck at one
                                                                violation after 15 minutes, stopped
   F    E, paired equivalence with  364-390   342-376  -        91 to 148 points differ after four rounds,
        counterexamples                                         stopped
   ===  ==========================  ========  =======  =======  ============================================

Run A showed that repair had made chain links of inverter pairs, which the
chain walk now follows, that copies of the new cells at the new netlist's drive
strengths (AO32x1 on nets that a BUFx12f drove) gave setup misses of up to 504
ps, and that hold repair padded ends far from the patch. From run B, copies
take at least the drive of the cell they replace, setup repair moves no cell
and leaves the clock tree, and hold repair acts only on misses. The RTL was
also changed before run C, so that the refresh table's start check keeps the
compare of the snoop's set and only the started set takes a port of its own:
the patch went from 198 to 162 cells.

Run C's layout met timing: setup +59.5 ps at SS and hold +14.5 ps at FF on the
router's extraction, against +59.1 and +14.5 ps for the start layout, and the
frozen check passed with 326 cells added, 266 removed, none moved and 1,713
nets rerouted. The sign-off command's equivalence check failed on 48 place
registers whose name synthesis had changed with their function, and the
workload failed on the netlist, because the chain stitch had moved the input of
a buffer that also carried the anchor's output to logic. Both were mended for
run D.

Run D's sign-off run (``signoff run signoff/snoop_agent_eco.toml``) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12)
   FAIL  equiv        5 of 6 items passed
           fail registers: 4452 of 11846 registers' next states differ from the synthesised netlist
   SIGNOFF FAIL snoop_agent-eco (not signed off): 21 passed; failed: design, gatesim, equiv, rtl, power, ir, drc, lvs

Its figures: setup +59.2 ps at SS, hold +14.0 ps at FF (release 1.1: +61.1
and +14.0 ps), 68,224 placed cells, 401 cells added, 316 removed, none moved,
1,867 nets rerouted. DRC and LVS failed on a GDS older than the layout, since
the GDS rule of the ECO folder did not see the new database; it now does. The
bench runs are now twelve.

The equivalence failures have one cause. The simulation draws each cut point's
values uniformly, and logic that picks the first free of 48 places, or compares
ten bits, is almost never set by such values. Two nets that differ only there
read alike, so the patch took old nets where new functions were needed. Run E
drew the values in segments of different weight, which found more changes
(364 cells), but its repair added 520 cells and the router did not clear its
last violation, between a repair net and a clock trunk. Run F proved the
patched netlist against the new one with registers paired by name, which
failed in seconds on 91 to 148 points, and fed each counterexample back as one
more vector. The differences did not go away in four rounds: the
counterexample's first frame does not give consistent values of the nets, so
the vectors read from it did not reproduce the difference in the simulation.
A placed netlist of run E's patch, checked by the sign-off command alone,
still had 1,057 of 11,846 registers whose next state differs.

5. Open
=======

- The netlist patch is not proved correct. A patch that matches nets by
  simulation needs either a proof of each match or a counterexample it can
  replay. The paired equivalence check is in ``make eco-edit`` and refuses
  every patch so far, so ``make signoff`` stops there.
- The router's last violation after the repair of run E, and the repair's
  size (520 cells for a patch of 364), are not traced.
- The figures of run C and D (setup +59.2 ps, hold +14.0 ps, 401 cells added)
  are those of patches that are not equivalent, and do not stand for release
  1.2.
- Not run on any ECO layout: the scan shift and four-state simulations, the
  project's clock and hold-buffer measurements, the worst-path report.
