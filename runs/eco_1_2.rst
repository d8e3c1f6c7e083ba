.. ============================================================================
.. eco_1_2.rst - functional ECO of release 1.2 on the release 1.1 layout
.. ============================================================================

==========================
Release 1.2 functional ECO
==========================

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

The function is closed on the patched RTL, and the ECO on the layout with run
U (section 5.6), whose layout the clean-clone ``make signoff`` of commit
``9c9e0d3`` repeated and signed off as release 1.2 (run record release_1_2).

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
eco-edit`` writes the edit of the release 1.1 database (``flow/eco_patch.py``)
and proves it. The script reads both netlists and the slow Liberty files. Its
compare points are every register's data pin and clock enable, every macro
input and every output; registers pair by name.

Every compare point takes the new netlist's function at its pin. The logic
behind the pin is the new netlist's, with old nets standing in for new ones
only where that is proved: an input port (behind its port buffer), a register
or macro output of the same name, a cell of the same function on the same old
nets (buffers seen through), or an old net that the SAT solver (z3, on the
cones of both in the old netlist, up to 12,000 cells, 30 s a proof) proves
equal. Signatures of random values only propose the candidates. A new cell
that nothing stands in for is copied. A point keeps its old pin where the old
net is the one found, or where the solver proves it equal to it; otherwise the
pin moves to the net found, whose logic is right by construction.

Before the points are settled, the script looks for the few places where the
function changed. With the new registers at the values that give release 1.1's
behaviour (all 0), the new netlist computes what the old one does, so a net of
the new netlist whose values at those settings are an old net's is the new
form of that net. An input pin of an old cell that reads the old net moves to
the new form where the signatures show that this mends a changed point, or
moves one, and breaks none (209 pins on the final patch). These moves are
proved with the rest, since a point keeps its old pin only where its old logic,
moves included, is proved to give the new function. A copy whose work a dead
old cell of the same function can do, met going back from a moved pin, gives
that work back to the old cell (206 cells kept). Gates left without a load are
removed, registers whose name synthesis changed with their function take the
new name, and the edit is the difference between the two netlists. A final
simulation compares every point, and the paired equivalence check
(registers paired by name, clock gates as enables) proves the patched netlist
equal to the new one; points that it reports different would be patched again
in a further round, for at most four.

``flow/functional_eco.tcl`` then applies the edit to the release 1.1
database and starts each new cell at the mean of its neighbours. Each new
register joins the shortest scan chain of its clock, after that chain's
register nearest to it, so that the chains of a clock stay within one register
of each other. The global placer (routability-driven, target density 0.6)
spreads the new cells among the start cells, which are locked, and the
detailed placer legalizes them. Each new register then hangs on the leaf net
of its clock tree whose driver is nearest. The nets whose pins changed and the
signal nets of the cells whose outline comes within 0.5 um of a new cell's
lose their wires and are routed again; clock nets keep theirs. Repair on
extracted wires then works towards 50 ps of setup and 13 ps of hold in the
functional mode with the start cells neither moved nor resized; logic cells of the start
layout outside the clock tree may take a faster threshold voltage of the same
size. The scan inputs are no ends of that hold pass: with the scan enable free,
a pass of their own repairs scan links only where they miss the start layout's
12 ps. Slew, capacitance and fanout are repaired before the last setup and
hold passes. Any start cell that repair's own legalizing shifted goes back to
its place, and the stage fills and writes the layout and a chain report. The configuration holds the locked limits, a [frozen] table that keeps
ports, pins, pin order, outline, placement and clock tree, with the removed
gates, renamed registers and new registers under except, and goals on cells
added, removed and moved and nets rerouted, which ``scripts/eco_frozen.py``
derives from the patch before its layout.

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
   G    changed points' cones       2,909-    996-     -        rounds of the paired check found 70, 13,
        copied, structural matches  9,174     3,884             114, 72, 36, 65 more points: the cones grew
        only                                                    with each round, stopped
   H    every point settled,        5,209     4,955    -        paired check passed in round 1; router left
        matches proved (400 cells)                              30,000 to 37,000 violations on 13,336 nets,
                                                                stopped
   I    H with pin moves,           1,556     1,477    -        paired check passed; router stuck at about
        proofs of 3,000 cells                                   1,000 violations in the densest area, also
                                                                with nets of cells within 2 um routed again
   J    I with proofs of 12,000     972       885      559      paired check passed; routed with neighbours
        cells, dead cells kept                                  within 1 um and spread by the placer: setup
                                                                +4.0 ps, hold +12.2 ps, 3 start cells shifted
                                                                by a site, an input port without its buffer
   K    J with margins 50 and 14    972       885      -        setup +53.4 ps after repair; 1,366 hold
        ps, threshold pass, port                                buffers; two start cells put back; stopped
        through its buffer                                      before its last route
   L    K with a scan pass at       972       885      1,968    setup +50.8 ps, hold +14.8 ps; frozen and
        12 ps                                                   electrical pass; goals fail: 16,083 nets
                                                                rerouted (at most 13,348)
   M    L with the scan pins out    972       885      1,659    setup +51.7 ps, hold +14.1 ps; frozen
        of the 14 ps pass                                       passes; 15,435 nets rerouted
   N    M without neighbours        972       885      -        router stalled at about 265 violations,
                                                                stopped
   O    M, neighbours in 2 um       972       885      -        stopped for runs P and Q
        tiles within 0.5 um
   P    O, hold margin 13 ps        972       885      1,476    setup +50.8 ps, hold +13.2 ps; 14,242 nets
                                                                rerouted
   Q    O, hold margin 12 ps        972       885      1,312    setup +50.2 ps, hold +4.7 ps; 13,919 nets
                                                                rerouted
   R    P, neighbours whose         972       885      1,512    sign-off: setup +59.9 ps, hold +13.0 ps;
        outline is within 0.5 um                                frozen and goals pass (12,026 nets); four
                                                                checks timed out; chains 782 to 794
   S    R, new registers into the   972       885      1,481    setup +45.2 ps, hold +8.8 ps on a long scan
        shortest chains                                         link buffered for slew after the last hold
                                                                pass
   T    S, stitch by place, limits  972       885      1,605    sign-off without the audit: 25 checks pass,
        repaired before timing                                  setup +54.9 ps, hold +13.0 ps, 12,251 nets;
                                                                chains 783 and 784; insertion 363.1 ps at
                                                                SS on the new registers' leaf
   U    T, each new register on     972       885      1,532    setup +50.5 ps, hold +13.2 ps (router);
        its nearest leaf                                        insertion 339.8 ps at SS, 227.9 at FF;
                                                                clock report passes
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

Runs G to J replaced matching by values with matching by proof. Run G kept
only the structural matches (a cell of the same function on the same old
nets), so each point that differed got its whole cone copied: each round of
the paired check found more points whose change the random values had not
shown, and the copies grew to 9,174 cells. Run H settled every compare point
instead: the new function is built at each pin from old nets that are proved
equal, and the old pin stays where the SAT solver proves the old logic equal
to it. The paired check passed in its first round, but the patch (5,209 cells,
13,336 nets routed again) was more than the densest area of the place unit
could route around wires that may not move. The new netlist had rebuilt the
place logic around the refresh start and the started set, so a changed point's
old logic was seldom proved equal to the new one, and each got copies of its
own.

Run I moved input pins of old cells to the new form of the net they read,
found by the new netlist's values with the new registers held at 0, which is
release 1.1's behaviour; 209 pins moved, and the points behind them then proved
equal to the new netlist. With proofs of up to 3,000 cells, 1,556 cells were
added. The router still left about 1,000 violations in the densest area, also
when the nets of the cells within 2 um lost their wires. Run J gave the
solver cones of 12,000 cells and let dead old cells take back the work of
their copies (206 cells): 972 cells added, 885 removed, 3,337 nets changed,
and the paired check passed in its first round. Its layout routed to no
violation once the global placer spread the new cells with routes in view and
the nets of the cells within 1 um were routed again (11,807 nets): without the
placer the router stopped at 540 violations. Run J's repair brought setup
from -710.6 ps to +4.0 ps and no further, since the start cells on the late
paths may neither move nor grow, and left hold at +12.2 ps on ends that its
routes had moved and that hold repair, working only on ends that miss, did
not touch. Three start cells were shifted by a site by repair's own
legalizing, and one new cell read the ring's valid input ahead of its port
buffer, where the solver had proposed the port for the buffer's net. The
sign-off command on run J's layout passed equiv (the routed netlist against
the patched RTL's netlist), lvs, routing, rtl, gatesim, design, bench and
coverage, and failed frozen (the three shifted cells) and electrical (the
port).

Run K mends these: start cells that a step shifts go back to their places,
logic cells of the start layout outside the clock tree may take a faster
threshold voltage of the same size in a setup pass of their own, repair aims
at 50 ps of setup and 14 ps of hold on every end rather than only on ends that
miss, and a port counts for the patch only through its buffer. The setup
repair now reached +53.4 ps, so run J's +4.0 ps was the margin it had been
given (0), not a limit of the start cells. Hold repair added 1,366 buffers,
and two start cells needed putting back after repair; the run was stopped
before its last route. Run L, which held the scan links to release 1.1's 12
ps in a pass with the scan enable free, met the margins (setup +50.8 ps at SS,
hold +14.8 ps at FF, on the router's extraction), and its frozen and
electrical checks passed. Its goals failed: the sign-off command counted
16,083 nets rerouted against the goal of 13,348. The patch's own nets and those
of its neighbours were 11,820 of them, and repair's 1,968 cells (1,061 and 305
hold buffers in its two hold passes) the rest.

The hold pass works on the functional and the shift mode at once, so a pass at
14 ps also pads the start layout's scan links, which its own repair had
brought to 12 ps only. From run M the scan pins are out of that pass in both
modes, and only the scan pass at 12 ps sees them: repair fell to 1,659 cells
and the nets rerouted to 15,435. The goal then asked for fewer neighbours.
Without them (run N) the router stalled at about 265 violations after 17
iterations. The neighbours had been the cells whose centre lies in a 2 um
tile that a new cell, widened by the radius, touches, which takes far more
than the radius says: at 0.5 um (runs O to Q) 10,317 nets lost their wires,
against 11,796 at 1 um, and with hold margins of 13 and 12 ps the nets
rerouted were 14,242 and 13,919, still over the goal. Run Q also ended with a
hold slack of +4.7 ps at FF on the router's extraction, whose path was not
traced. Run R takes as neighbours the cells whose outline comes within
0.5 um of a new cell's, 6,882 nets, with the hold margin of 13 ps, and is
the first layout whose frozen figures meet the goals (section 5).

5. Runs R to U
==============

Run R is the layout of commit ``fdae7f5``, built in a development folder from
the release 1.1 database that ``make`` rebuilt there, with ``make signoff
RECORD=1 THREADS=8`` run on it. Its sign-off run failed only on four checks
that did not end in time, and two of the project's checks failed (section
5.4). Runs S to U mend what they showed (section 5.5).

5.1 What the router did with the edit
-------------------------------------

The stage applied the edit (972 cells added, 885 removed, 50 registers
renamed), stitched the 12 new registers and spread the new cells with the
global placer among the locked start cells. 6,882 nets of the cells whose
outline lies within 0.5 um of a new cell lost their wires with the patch's own
nets, 6,934 in all, and the router took them from 9,257 violations in its
first iteration to none. Repair on extracted wires then brought setup from
-728.9 ps at SS (on the router's extraction, before any repair) to +50.5 ps,
with 598 buffers and 29 resized cells (20 of them to a faster threshold
voltage); the hold passes added 778 buffers at 13 ps in the functional and
shift modes with the scan pins left out, and 60 in the scan pass, and the
limits' repair 26 buffers, 1,462 cells in all; the stage's own count of
1,512 cells that neither the start layout nor the patch holds also takes in
the 50 registers that the patch renamed. Their nets were routed again, from 1,758
violations to none, and the stage's own check found no start cell off its
place.

The picture ``doc/eco_layout.png`` (``make eco-picture``, on the layout of
the release run, which equals run U's) circles the 2,504 cells that release
1.1's layout lacks. Most stand in one cluster south of the core's centre;
others stand in short columns beside the directory macros' pins and along the
west edge.

5.2 Frozen check against the goals
----------------------------------

The sign-off command's frozen check on run R's layout passed its seven items
(ports, pins, pin order, outline, placement, clock tree, and no unused entry
under except), and its goals check passed:

.. table:: Frozen figures of run R against the goals

   ===============  =========  ==========================================
   Figure           Run R      Goal (from the patch, before its layout)
   ===============  =========  ==========================================
   cells_added      2,484      at most 2,966
   cells_removed    935        at most 959
   cells_resized    0          none set
   cells_moved      0          at most 0
   nets_rerouted    12,026     at most 13,348
   ===============  =========  ==========================================

The cells added are the patch's 972, the 50 renamed registers under their new
names and the 1,462 of repair; the cells removed are the patch's 885 and the
50 old names.

5.3 Timing before and after
---------------------------

.. table:: Timing of run R against the start layout (sign-off command, ps)

   ==========================  ============  =================  ==============
   Figure                      Release 1.1   Run R, unrepaired  Run R
   ==========================  ============  =================  ==============
   Setup, func, SS             +61.1         -728.9 (router)    +59.9
   Hold, func and shift, FF    +14.0         +6.7 (router)      +13.0
   Hold, func and shift, TT    -             -                  +20.7
   Hold, func and shift, SS    -             -                  +33.3
   Setup, func, TT and FF      -             -                  +213.1, +293.4
   ==========================  ============  =================  ==============

The unrepaired figures are the router's, on its extraction, after the patch's
first route; the others are the sign-off command's. Against release 1.1 the
ECO costs 1.2 ps of setup at SS and 1.0 ps of hold at FF, and meets release
1.0's +45.7 and +13.0 ps: the hold figure is +13.013 ps, the worst end of the
functional and shift modes at FF.

The worst paths through the changed logic, on the router's extraction after
repair (reports of the ECO stage, ten paths through the patch's cells at each
corner), are:

.. table:: Worst paths through the patch, run R, router's extraction (ps)

   ======  =====  ==============================================  ==========================================
   Corner  Slack  Start                                           End
   ======  =====  ==============================================  ==========================================
   SS      60.4   input ``l2_update[7]``                          ``refresh_unit.active[3]``
   SS      76.6   input ``l2_update[7]``                          ``refresh_unit.ways_done[3][5]``
   SS      86.0   ``place_unit.pending[36]``                      ``place_unit.g_place[17].held_entry_q[1]``
   SS      91.9   ``table_unit.cresp_match_q[21]``                ``place_unit.g_place[6].held_entry_q[1]``
   FF      15.6   ``response.waiting_set[4]``                     ``response.waiting_set[3]``
   FF      15.6   ``response.waiting_set[9]``                     ``response.waiting_set[8]``
   FF      15.7   ``ring_slave.access_request``                   ``ring_slave.held_cut``
   FF      16.0   ``response.waiting_set[0]``                     ``response.refresh_waiting``
   ======  =====  ==============================================  ==========================================

The setup paths through the patch run from the L2's update port into the
refresh table, whose start check the patch changed, and from the place
store's pending flags and the combined-response match into the places' held
entries. The hold paths through it are scan links into the SI pins of the new
registers, the response unit's waiting set and the ring slave's cut-frame
register.

5.4 The sign-off run on run R, and the project's checks
-------------------------------------------------------

.. code-block:: text

   PASS  placement, size, grid, structure, design, macros, bench, coverage,
         crossings, equiv, parasitics, electrical, corners, slack, frozen, lvs,
         gatesim, power, rtl, routing, ir, mutants, drc, goals
   FAIL  clocks, sdc, constrained, exceptions
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see .../timing/func/SS/audit.log
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL snoop_agent-eco (not signed off): 25 passed; failed: clocks, sdc,
         constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

The four checks that failed share one audit of the constraints in each mode,
which had worked through the registers' data pins and the ports once, and
about a sixth of the ports a second time, when the command's hour ran out. In
its last minutes a continuous integration run shared the machine.
The configuration now triples every time-out (``patience = 3``). The run
wrote its figures into ``runs/signoff.csv`` of the development folder; they
are not committed, since the run failed.

Of the project's checks, the floorplan check of the routed layout failed:
``chains on clk_nest from 782 to 794 flops``, since all eleven new
``clk_nest`` registers had gone after their clock anchor, the first register
of the response unit, in chain 7. The worst-path step failed, and the clock,
read-path, hold-buffer and cell-share measurements passed, but on the wrong
layout: make exports the
measurements' database, so the value derived from release 1.1's folder
reached the inner make ahead of the ECO folder's, and the step read release
1.1's database with the ECO's SPEF (50 clock drivers without parasitics). The
scan shift, the four-state run and the self-tests passed.

5.5 Runs S to U
---------------

Run S stitched each new register into the shortest chain of its clock, after
that chain's register nearest to the new register's clock anchor, so that the
chains of a clock stay within one register of each other, and ``make
signoff`` now names the measurements' database of the ECO folder. Its chains
were 783 and 784 long, but the router's hold slack at FF ended at +8.8 ps on
a scan link from a distant chain into a new register: the slew repair, which
came after the last hold pass, had buffered that long link. Run T stitches
after the new cells have their first places, to the register nearest the new
register itself, and repairs slew, capacitance and fanout before the last
setup and hold passes: setup +48.5 ps at SS and hold +13.2 ps at FF on the
router's extraction, chains of 783 and 784 (the floorplan check of the routed
layout passed), and the scan shift and four-state runs passed on its netlist.
The sign-off command, run on run T's layout with every check but the four of
the constraint audit (``--only``), passed all 25 of them: setup +54.9 ps at SS,
hold +13.0 ps at FF, 2,577 cells added, 935 removed, none moved and 12,251 nets
rerouted against the goals. Its clock report failed: the eleven new
``clk_nest`` registers all hung on
their clock anchor's leaf net (``clknet_leaf_186__013660_``), whose sinks then
arrived at up to 363.1 ps at SS, over the limit of 350 ps, 24 of them over it.
Run U hangs each new register on the leaf of the same clock tree whose
driver is nearest to its place (six and five registers on two leaves within
1.1 to 5.7 um of their drivers). On the router's extraction it ends with
setup +50.5 ps at SS and hold +13.2 ps at FF, and the project's clock report
(``make measure-clock`` on its database) passes at both corners: insertion
256.3 to 339.8 ps at SS (limit 350 ps) and 170.0 to 227.9 ps at FF, skew of
the flops outside the schedule 39.6 and 29.6 ps, and the directory group at
-64.9 to -56.5 ps for -60 at SS and -43.7 to -35.4 ps for -33 at FF. Its
stitch is run T's, so its chains are 783 and 784 long. No sign-off run has
been made on it.

5.6 Run U, the layout of release 1.2
------------------------------------

Run U's layout was built by ``make eco-gds eco-views THREADS=8`` in a
development folder from the flow of commit ``d767334``, whose layout inputs
are those of commit ``c7906dc``, and ``make signoff RECORD=1 THREADS=8`` was
run on it at commit ``c7906dc`` on 2026-12-21 (its layout step found every
stage up to date). The sign-off command gave SIGNOFF PASS with 29 checks
passed, the constraint audit included, in 4,132 s, and wrote the ECO
configuration's 17 figures into ``runs/signoff.csv``, which commit
``9c9e0d3`` holds. The project's steps after it (measure, paths, placed,
floorplan, netlist-sim, selftests, eco-selftest, eco-tests) passed, all 12 steps
in 5,948 s. The release run repeats this layout
from a clean clone (run record release_1_2).

What the router did with the edit: the patch added 972 cells and removed 885,
the 12 new registers were stitched into chains 1, 3, 5, 6, 8, 9, 12, 14 and
15, the global placer spread the new cells (125.3 um2) and the detailed placer
legalized them, five of them over 12 rows (at most 3.8 um), since no place was
free nearer. The new ``clk_nest`` registers hang on two leaves,
``clknet_leaf_174__013660_`` and ``clknet_leaf_219__013660_``, 1.1 to 5.7 um
from their drivers, and the cut-frame register on ``clknet_leaf_4__013774_``.
6,908 nets of cells within 0.5 um of the patch lost their wires, 6,962 nets
in all, and the router took them from 9,664 violations to none in 38 minutes,
restarting its passes four times from the 7th and 8th iterations, where the
count had stopped falling. Repair on extracted wires then inserted 585 setup
buffers and resized 36 cells (25 to a faster threshold voltage), 808 and 8
hold buffers in the functional and shift passes with the scan pins left out,
25 buffers for 22 slew, 9 fanout and 4 capacitance misses, and 55 hold
buffers in the scan pass: 1,532 cells in the stage's count, which includes the
50 renamed registers. Two start cells that a repair step had shifted went back
to their places. The router took the repaired nets from 1,663 violations to
none in 11 minutes.

.. table:: Frozen figures of run U against the goals (sign-off command)

   ===============  =========  ==========================================
   Figure           Run U      Goal (from the patch, before its layout)
   ===============  =========  ==========================================
   cells_added      2,504      at most 2,966
   cells_removed    935        at most 959
   cells_resized    0          none set
   cells_moved      0          at most 0
   nets_rerouted    12,003     at most 13,348
   ===============  =========  ==========================================

.. table:: Timing of run U against the start layout (ps)

   ==========================  ============  =================  ==============
   Figure                      Release 1.1   Run U, unrepaired  Run U
   ==========================  ============  =================  ==============
   Setup, func, SS             +61.1         -749.2 (router)    +56.1
   Hold, func and shift, FF    +14.0         -1.0 (router)      +13.0
   Hold, func and shift, TT    -             -                  +20.7
   Hold, func and shift, SS    -             -                  +33.3
   Setup, func, TT and FF      -             -                  +207.6, +293.8
   ==========================  ============  =================  ==============

The unrepaired figures are the router's, on its extraction, after the patch's
first route; the others are the sign-off command's. Against release 1.1 the
ECO costs 5.0 ps of setup at SS and 1.0 ps of hold at FF, and keeps release
1.0's +45.7 and +13.0 ps (hold +13.013 ps). The worst setup path at SS is now
the ring's snoop flit (``ring_snoop_flit[63]``) into the update queue's ready
flag, 15 levels after 531.8 ps of input budget; the worst hold paths at FF are
scan links with no logic level, the worst a link inside directory bank 3.

.. table:: Worst paths through the patch, run U, router's extraction after repair (ps)

   ======  =====  ==============================================  ==========================================
   Corner  Slack  Start                                           End
   ======  =====  ==============================================  ==========================================
   SS      63.6   input ``l2_update[7]``                          ``refresh_unit.active[3]``
   SS      76.3   ``table_unit.cresp_match_q[18]``                ``place_unit.g_place[17].held_entry_q[1]``
   SS      81.1   input ``l2_update[7]``                          ``refresh_unit.ways_done[3][5]``
   SS      82.2   ``table_unit.cresp_match_q[18]``                ``place_unit.g_place[6].held_entry_q[1]``
   FF      15.8   ``response.waiting_set[2]``                     ``refresh_unit.ways_done[3][1]``
   FF      16.5   ``response.waiting_set[3]``                     ``response.waiting_set[7]``
   FF      17.4   ``response.waiting_set[5]``                     ``response.waiting_set[9]``
   FF      18.8   ``ring_slave.held_cut``                         ``ring_slave.held_word[10]``
   ======  =====  ==============================================  ==========================================

The paths through the patch are those of run R: from the L2's update port
into the refresh table, whose start check the patch changed, and from the
combined-response match into the places' held entries at SS; at FF the scan
links between the new registers and from them, and the cut-frame register
into the ring slave's held word. The project's clock report passed at both
corners (insertion 256.3 to 339.8 ps at SS and 170.0 to 227.9 ps at FF, limit
350 ps; skew 39.6 and 29.6 ps; directory group -64.9 to -56.5 ps for -60 at SS
and -43.7 to -35.4 ps for -33 at FF), the floorplan check passed with chains
of 783 and 784 on ``clk_nest`` and 95 on ``clk_reg``, and the scan shift and
four-state runs passed on the routed netlist.

6. Open
=======

- Coverage of the patched RTL is 317 of 319 branches. Besides the ring
  slave's wait in START (specification, section 11.5), the bench no longer
  reaches the slave's return from HEADER to IDLE, taken when a header to this
  core is followed by a cycle without a word (interface specification,
  section 7, ring rule 6: a frame cut by another stop's register ring reset).
  Release 1.1's bench reached it only through the cut frame of its own reset,
  whose data word release 1.1 read as a header and release 1.2 drops. No bench
  run sends a header to this core cut by another stop.
- With version 1.6d of the sign-off command the constraint audit ran past the
  command's hour on run R's layout, and took 58 minutes on release 1.1's
  (``signoff run signoff/snoop_agent.toml --only constrained``, 3,481 s), where
  release 1.1's whole release run had taken 25 minutes. Both configurations
  now triple the time-outs; the cause of the slower audit was not traced.
- Run Q's hold slack of +4.7 ps at FF on the router's extraction is not
  traced; its layout was not taken.
- The router's last violation after the repair of run E, and the repair's
  size (520 cells for a patch of 364), are not traced.
- The figures of runs C and D (setup +59.2 ps, hold +14.0 ps, 401 cells added)
  are those of patches that are not equivalent, and do not stand for release
  1.2.
- Without neighbours routed again (run N) the router stalled; the radius of
  0.5 um is the smallest tried that routed, and no smaller one was tried.
