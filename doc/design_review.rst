.. ============================================================================
.. design_review.rst - findings of the plan's reviews and their cover
.. ============================================================================

=========================
snoop_agent design review
=========================

1. Findings
===========

The plan of the snoop agent was reviewed before any design work, by working
concrete cases through it and recomputing its budgets. The review found fifteen
faults, each shown by a failing case, and all were accepted and fixed in the
plan. They fall into ordinary operation (O1 to O5), limits, errors and mode
changes (L1 to L5), and budgets (B1 to B5). A second review of the plan found
five more cases (R1 to R5), whose answers are rules of the interface
specification.

The table below gives each finding with its failing case, its severity, the fix
or the reason for none, and where the case is exercised. The last column names
the testbench run, protocol model or layout stage that covers the case. It does
not state a result, and the status of each run is in the README.

.. list-table:: Findings and their cover
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - This core and another read one line three cycles apart while the
       directory still shows it invalid. Both agents answer NULL and two caches
       end in SL. A castout whose evict lands before its combined response lets
       a reader take stale memory.
     - high
     - Own-core snoops take an entry, answered NULL, that blocks the line until
       a RETRY or the L2's update for the line. The L2 sends that update at
       once and evicts an M or T line only after its castout's combined
       response (interface specification, sections 4.4 and 7).
     - +test=own, +test=cases, the message model
   * - O2
     - X is M in way 3 and a read claims supply. The L2 evicts X and allocates
       Y into way 3 before the combined response. The merged write marks Y as T
       and Y's data leaves as X.
     - high
     - Each update is compared with live entries, unaccepted L2 commands and
       the snoop in S1, and ``l2_update_ready`` stays 0 while it collides
       (interface specification, section 6.3).
     - +test=collide, +test=cases, the pipeline model
   * - O3
     - Thirty-two invalidating snoops while the L2 holds ``l2_intervene_ready``
       low for 30 cycles overflow a fixed command queue, and a dropped STATE
       command leaves a stale S copy in the L2.
     - high
     - Every L2 command has a place reserved before its combined response. R5
       later resized the queue to D + 16 places reserved in S3 (interface
       specification, section 6.4).
     - +test=exhaust, the pipeline model
   * - O4
     - With the buffer-slot check in S1, before the hit is known, a burst of 32
       supplier claims retried all unrelated misses for 15 to 20 cycles.
     - medium
     - Only supplier claims reserve a slot, in S3 (interface specification,
       section 6.4).
     - +test=exhaust
   * - O5
     - Entries waited for their directory write. At 16-cycle combined responses
       an entry was held about 18 cycles and depth 16 gave at most 0.89 lookups
       a cycle.
     - medium
     - An entry is freed at its combined response and can be reused in that
       cycle. Its write waits in the write buffer, which the collision check
       searches (interface specification, section 5.2).
     - +test=workload, +test=collide
   * - L1
     - A nest reset alone in mid-traffic left snoops without a partial
       response, reloaded credits with beats still on the ring, steered stale
       L2 beats into new slots and left gated registers with stale valid bits.
     - high
     - The nest reset is core-wide. The valid pipeline runs through it and
       answers RETRY until initialization ends, combined responses without an
       entry are ignored, and clock-gate enables are forced on during reset
       (interface specification, section 9.1).
     - +test=reset_nest
   * - L2
     - The toggle handshake of the register crossing lost its phase when one
       side reset. A held write could replay after a nest reset, a read during
       it returned reset data as good, and a register ring reset mid-access
       gave mixed bits.
     - high
     - Four-phase level handshake, held registers without reset, each side's
       reset synchronized into the other, and status 1 while the nest side is
       in reset or initializing (interface specification, sections 8.1 and
       9.2).
     - +test=reset_reg, +test=reset_nest
   * - L3
     - The read-modify-write encoded all eight ways afresh. A double error in
       way 3 became a valid wrong tag in M after an allocate into way 6, and
       the next snoop to the true line missed.
     - high
     - Only the written way is encoded afresh. Single errors are written
       corrected, and uncorrectable ways and unused codes are written back
       exactly as read (interface specification, section 6.2).
     - +test=ecc
   * - L4
     - An uncorrectable error answered RETRY until the L2 happened to rewrite
       the way, which it has no reason to do, so snoops to that set livelocked.
     - high
     - The set goes into refresh, and a REFRESH command has the L2 rewrite all
       eight ways through the update port (interface specification, section
       6.6).
     - +test=ecc
   * - L5
     - Snoops that all miss, to one bank in each cycle (a 512 B stride), leave
       no free bank cycle. ``l2_update_ready`` then stays 0 for good and a
       scrub of that bank cannot run.
     - medium
     - A write that has waited 16 cycles reserves its bank for its read and
       write cycles, and snoops to the bank then answer RETRY. At most one
       scrub per set is pending (interface specification, sections 6.2 and
       6.5).
     - +test=stride, the pipeline model
   * - B1
     - Clock buffers are about 1.8 times slower at SS than at FF, so -60 ps
       built at SS reads about -33 ps at FF, and -60 ps built at FF reads about
       -108 ps at SS. One target cannot hold 15 ps at both corners.
     - high
     - Each group has a target for each corner, -60 ps at SS and about -33 ps
       at FF to start, with the SS advance at most 65 ps (specification,
       section 8).
     - clock tree measurement at SS and FF
   * - B2
     - The macro enables waited for the collision result, so the S1 path into
       the advanced macros needed about 1.1 ns against 1.03 ns at SS. R0 in the
       north row put the macros' clock and control pins at the die edge.
     - high
     - Macro address and enable come from the decoded bank bits and a
       registered reservation alone, and a colliding snoop still reads its
       bank. The schedule is set from the S1 and S2 slacks together, and
       north-row macros are flipped (specification, sections 5, 7 and 8).
     - placement timing, clock tree measurement, layout check of macro
       orientation, +test=collide
   * - B3
     - Holding entries until their write gave 0.89 lookups a cycle at depth 16,
       and a stream to one bank settled near one lookup in three cycles.
     - medium
     - As O5 and L5.
     - +test=workload, +test=stride
   * - B4
     - The outline at 7,000 um2 of cells was wrong (it is 275 x 172 um), and
       arrangement A fits only from 6,800 um2 of cells and left no room for the
       east port registers.
     - medium
     - Figures corrected, arrangement B is the baseline, and A is allowed only
       from 6,800 um2 of cells with a port column (specification, section 7).
     - floorplan stage, layout check of utilization and macro placement
   * - B5
     - IR-drop feed points on M9 named no wire of the block, whose supply stops
       at M7, so the drop check could not run.
     - medium
     - The block draws nothing on M8 and M9 and its supply pins are the M7
       straps, which the locked limits fix as the top supply layer. The drop is
       fed where the top's M8 straps cross them, at the pitch given in the
       integration notes, section 5 (specification, section 9).
     - static IR drop at sign-off
   * - R1
     - Another core's RFO invalidates this core's S copy, but the STATE command
       waits in the queue while the L2 is not ready. This core's UPGRADE of the
       line then completes, and its L2 gains M over old data and loses the
       other core's store.
     - high
     - An own-core snoop is answered RETRY while any L2 command is not yet
       accepted, and an own-core UPGRADE is answered RETRY when the directory
       holds no valid copy (interface specification, section 5.3).
     - +test=own, +test=cases, the message model
   * - R2
     - With the invalidation of line A still queued, this core reads the new
       value of line B, written by another core after its store to A and a
       barrier, and then reads its old copy of A.
     - high
     - The same own-core RETRY rule, and, for a read already past its agent
       when the invalidation is queued, the update that completes an own-core
       request is held while any L2 command is unaccepted. The L2 uses its
       request's data only after that update and applies every accepted
       command first. A drain guard keeps the core's own requests from
       starving (interface specification, sections 4.4, 5.3, 6.3 and 7).
     - the message model (two lines), +test=own, +test=cases
   * - R3
     - After its GOOD combined response an own-core entry waits for the L2's
       update of its line, while ``l2_update_ready`` stays 0 for that update
       because the entry itself holds the line, so neither can move.
     - high
     - From its GOOD combined response the own-core entry no longer holds back
       updates, and it is freed in the cycle the update of its line is accepted
       (interface specification, sections 4.4 and 6.3).
     - +test=own, +test=cases, the pipeline model
   * - R4
     - A combined-response write changes a line of a set in refresh, and the
       REFRESH update for that line, stalled behind the snoop's entry, then
       restores the state from before the change.
     - high
     - Snoops to a set in refresh answer RETRY, combined-response writes to it
       wait until every REFRESH update is in the macro, a REFRESH update never
       frees an own-core entry, and the L2's REFRESH updates reflect each
       command it accepted before the REFRESH (interface specification,
       sections 4.4, 6.3, 6.6 and 7).
     - +test=ecc, +test=cases, the pipeline model
   * - R5
     - With 16 write-buffer places reserved in S3 and D command places reserved
       in S1, each held until its write is in the macro or the L2 accepts, one
       snoop per cycle that hits and changes state found a free place only
       about half the time.
     - medium
     - The write buffer and the command queue hold D + 16 places each, reserved
       in S3 only by snoops whose combined response can use them (interface
       specification, sections 1 and 6.4).
     - +test=workload, +test=exhaust, +test=cases

2. Review of the reset and shift clock changes
==============================================

Two later changes were reviewed in the same way. The reset synchronizers now
clear only their first stage from the pin, so the reset asserts at the next
clock edge, with the test-mode bypass as a kit cell. The second change delayed
the clk_reg tree at its root to the clk_nest tree's mean arrival, because
clk_scan drives both trees in shift mode and the register crossing missed hold
there. The review found the cases below, and found the reset change sound in
the others it worked through (reset in mid-traffic, each reset alone, release
timing, the crossing rule). The delay line was then dropped for the fix of C1.

.. list-table:: Findings of the second review and their cover
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With the clk_reg tree at the clk_nest tree's mean, the register
       crossing's flop-to-flop paths in shift mode meet hold at FF by about
       1 ps, and a nest flop 20 ps late misses by 20 ps. The flow repaired
       hold only under the functional constraints, where these paths are
       false paths, and checked the delay line at SS alone.
     - medium
     - The clock tree and routing stages repair hold in the shift mode's
       scenes at SS and FF beside the functional ones, and the clk_reg tree
       keeps its own insertion delay without a delay line.
     - sign-off slack, shift mode at SS, TT and FF
   * - C2
     - A nest reset lands while a read's acknowledge is raised and the ring
       side is about to capture. The reset lowered the acknowledge, the
       request was served again with status 1, and the held answer changed
       under the ring side's capture.
     - medium
     - A nest reset neither lowers a raised acknowledge nor serves a request
       (interface specification, section 8.1).
     - +test=reset_nest (nest reset on the ring side's capture edge). A
       one-cycle nest reset falls in each of the 20 clk_nest cycles before
       the first reset that keeps the held answer, which include the last
       cycle before the capture edge, and the answer must be the held one
       or status 1 with data 0. The fault shows only as mixed bits in
       silicon, so a design with it also passes in zero-delay simulation
   * - C3
     - With ``clk_nest`` stopped the pin no longer asserts the reset, the
       outputs keep their values, and a register access waits, while the
       integration notes still said the reset asserts asynchronously.
     - low
     - Integration notes, section 4.1, and interface specification, section
       9.1, state that the reset needs a running clock.
     - four-state netlist run (outputs unknown until reset has acted)
   * - C4
     - A pulse that falls and rises between two edges asserts the reset for
       one cycle, but the interface specification defined its edges only by
       sampling the pin low, so the first snoop answered after it was
       undefined.
     - low
     - A0 is the first edge after the pin falls and E0 the first edge at or
       after A0 that samples the pin high (interface specification, sections
       9.1 and 9.2).
     - +test=reset_nest

3. Review of the merged places
==============================

For release 1.1 the write buffer and the L2 command queue became one store of
D + 16 places, each holding a snoop's directory write and L2 command, freed at
the later of the two (specification, section 4.3). The changed plan was
reviewed from the requirements and the two specifications alone, with the
cases of a full store under a 16-cycle L2 stall, a write and a command for one
snoop and a command alone, a retry under each new condition, the order of
writes to one set and of commands to the L2, the S1 loop, and deadlock. The
review found the five faults below. It found no fault in 21 other cases,
among them the sustained workload with the L2 always ready, out-of-order
freeing against the command order, the own-core rule and the update probe,
and places full of writes held for a refresh, which cannot block that
refresh's own REFRESH command because the refresh takes its place when it
starts.

.. list-table:: Findings of the review of the merged places and their cover
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Every snoop an RFO hitting S, one a cycle, combined responses at 32
       cycles, and ``l2_intervene_ready`` low for 16 cycles. A place is out of
       use for 47 cycles and the snoop in S3 takes the 48th, so the store has
       no spare, where the plan's sizing showed three. A command that reached
       the L2 port one cycle later through the place numbers would need 49.
     - medium
     - The head register is loaded in the processing cycle when no command
       waits, as in release 1.0, and a freed place can be reserved in the next
       cycle. The sizing paragraph gives the exact count (interface
       specification, section 1).
     - tests/cases/places_l2_stall.txt
   * - P2
     - Three sets in refresh hold 24 combined-response writes while READ hits
       on T lines, which need a command but no write, arrive one a cycle. They
       need 32 places and find 24, so they are retried, where release 1.0 held
       them in its command queue.
     - low
     - Accepted and stated in the sizing paragraph (interface specification,
       section 1). The workload does not meet it.
     - tests/cases/places_held_writes.txt
   * - P3
     - Combined responses push a command in every cycle, and a requester's
       snoops to a set with an uncorrectable error always reach S3 in such a
       cycle. The refresh never starts and the requester is retried for ever.
     - low
     - Not fixed in this change. The rule, that a combined-response command
       has priority over a refresh start, is kept from release 1.0, and a fix
       needs a second write port on the command order. Fixed without a second
       port in the release 1.2 RTL patch (section 5), signed off on the
       ECO layout of release 1.2.
     - ``+test=refresh_wait`` of the release 1.2 bench
   * - P4
     - The plan did not say whether the own-core drain flag holds back a
       refresh start, and the L2 command stream differs between the two
       readings.
     - low
     - It does not (interface specification, sections 5.3 and 6.6). There are
       at most four refresh starts at a time.
     - tests/cases/places_drain_refresh.txt
   * - P5
     - The plan's list of changed sections left passages that still describe
       two stores, and it did not change the cycle model, whose deadlock check
       covers the new freeing rule.
     - medium
     - Every passage was changed, and both protocol models hold one store. The
       cycle model's new switch WITHOUT_PLACE_HELD, which frees a place at its
       command's acceptance, fails with a counterexample.
     - make model, tests/cases/model_place_held.txt

4. Review of the release 1.1 candidate
======================================

The layout of commit ``1d014ee``, the candidate for release 1.1 on its new
outline, was reviewed before the release. The review found the eight points
below (C1 to C8), and each was fixed or answered before the release run of
commit ``7090e6b`` (run record release_1_1).

.. list-table:: Findings of the review of the release 1.1 candidate
   :header-rows: 1
   :widths: 6 40 40 14

   * - Finding
     - Point
     - Fix, or reason for none
     - Where
   * - C1
     - The README's picture and its text showed the release 1.0 outline.
     - Made again from the release 1.1 routed database, and the text describes
       the 1.1 outline.
     - README
   * - C2
     - No record gave the worst paths of the 1.1 layout, their units and what
       limits each.
     - ``make measure-paths`` lists them, split and classed, and ``make
       signoff`` runs it on the sign-off command's SPEF. The release record
       lists them with an excerpt of the sign-off timing report and what would
       change at a higher clock.
     - specification, section 8.8; run record release_1_1, section 7
   * - C3
     - The ECO stage swapped two early clock leaves of the directory group to
       RVT, so the tree mixed flavours, and the cause lay before it.
     - The cause is the routed root trunk. Three balances before detailed
       routing misjudged it, so the trim stays on the routed database but
       resizes the leaves within SLVT and routes their nets again.
     - specification, section 8.4; run record group_balance
   * - C4
     - ``make signoff`` always recorded, so the record check never compared a
       run with the committed figures.
     - It compares unless ``RECORD=1`` is given. The release run compared 19
       figures with those of commit ``c44a49b``, and the moved ones were then
       recorded.
     - run record release_1_1, sections 4 and 5
   * - C5
     - The README and the release 1.0 record named a tag that the repository
       does not hold.
     - Both name the commit only.
     - README, run record release_1_0
   * - C6
     - ``make unit-cells`` failed on the netlist of ``make synth-units``.
     - The count follows the netlist's modules down to their cells, and the
       unit table of the release 1.1 netlist is given.
     - specification, section 6.3
   * - C7
     - The integration notes and the hand-off views described release 1.0.
     - The views come from the release run, and the notes and their tables
       from those views.
     - integration notes
   * - C8
     - The SLVT share rose from 3.99% to 8.59%, by an unnamed stage.
     - The clock tree stage makes two thirds of the SLVT cells, on purpose in
       the tree and by setup repair on the built tree. They cost 129.9 uW of
       leakage at TT. No change was made.
     - run record release_1_1, section 8

5. Review of the release 1.2 change
===================================

Release 1.2 mends two faults of release 1.1 as a functional ECO: review point
P3, a refresh start that could be kept back for ever, and a register ring reset
released inside a frame, which could start an access that no master sent. The
planned rules and their implementation sketch were reviewed against the
requirements and the specification before any RTL was written. The review
worked cases with every place taken, four refreshes at once, a scrub beside a
refresh, the drain flag, test mode and scan, and either reset during a refresh
or a register access. It found the bound of 30 cycles sound against the
pipeline and ring promise 1, and the six faults below, which were all answered
in the specification before the RTL was written. None needed an RTL change.

.. list-table:: Findings of the review of the release 1.2 change
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - A refresh loses in cycle 100 and starts in cycle 130, after 30
       combined-response commands. The command order of section 3.5 put its
       REFRESH before them, section 5.3 retried an own-core snoop in S3 in the
       start cycle, and section 6.3 gave no queued window for a REFRESH.
     - medium
     - Sections 3.5, 5.3 and 6.3 state the order by push cycle, and a REFRESH
       counts from the cycle after its start. A REFRESH changes no L2 line, so
       the own-core rule needs no retry for it. Section 10 has a row for the
       meeting.
     - ``+test=refresh_wait``
   * - Q2
     - STATUS bit 1 reads 0 while a refresh waits, although snoops are being
       retried for it.
     - low
     - Stated in section 8.2. The bit shows a set in refresh, from its start.
     - interface specification, section 8.2
   * - Q3
     - An L2 update rewrites the bad way of the waiting set before the refresh
       starts. Snoops to the set then read clean and are answered normally,
       where the plan said RETRY.
     - low
     - Stated in section 6.6: snoops to the waiting set are answered as the
       set reads, and the refresh still starts.
     - interface specification, section 6.6
   * - Q4
     - A set with a stuck bit reads bad after every refresh, and each lost
       start retries every core's place-needing snoops for up to 30 cycles.
     - low
     - Stated in section 6.6, with the counters that show the set.
     - interface specification, section 6.6
   * - Q5
     - A register ring reset asserted between the two words of a frame on
       ``reg_out`` lets a header leave alone, so the plan's claim that the ring
       sees only whole frames holds for the release only, and a master can get
       a response header without data.
     - low
     - Section 9.2 limits the claim to the release and tells the master to
       treat a response header followed by a cycle without a word as lost.
     - interface specification, section 9.2
   * - Q6
     - The framing registers lose their reset, so scan leaves them at any
       value. After test mode, back-to-back frames and a ring reset pulse,
       the fault could return.
     - low
     - Ring promise 7 (section 7) asks for a cycle without a word after
       power-up and after test mode, before the release. The four-state run
       drives ``reg_in_valid`` to 0.
     - ``+test=reset_frame``, four-state netlist run


6. Review of the release 1.3 change
===================================

Release 1.3 mends five faults of release 1.2 and is laid out again from
synthesis. A snoop in S2 during a nest reset of one cycle was answered from
its old read. A stream of snoops to one line could keep an L2 update out for
ever. An update accepted in the cycle in which a command became queued set
the drain flag. The places' writes of one bank were taken out of their order of
arrival. A snoop that had read a set before the last write of its refresh
could start a second refresh. The five mends and the rules they change were
reviewed against the requirements and the specifications, without the RTL. The
review traced each stage across a reset of one cycle, the reservation against
the own-core rules, REFRESH updates, the bank reservation, a full queue and
the update order, and the write order against held writes, updates and the
write bound, and found the nine faults below. All were answered in the
interface specification and the block specification, and none needed a change
of the mends.

.. list-table:: Findings of the review of the release 1.3 change
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A REFRESH update names the line of an own-core entry after its GOOD
       combined response. Section 4.4 exempted only the update that frees the
       entry, so the REFRESH update and the entry would wait for each other,
       and section 5.3 did not say that such an update sets the drain flag.
     - high
     - The design exempts every update that names the line, REFRESH updates
       included, and every update held back by the exception sets the flag.
       Sections 4.4 and 5.3 now say so.
     - interface specification, sections 4.4 and 5.3
   * - R2
     - An update is refused in cycles 1 to 16 and a snoop in S1 in cycle 16
       takes an entry. If ready in cycle 17 ignored that snoop, the update
       would be accepted past a live entry of its line.
     - medium
     - The design ignores the snoops of cycle n for ready in cycle n + 1 only
       when the reservation holds in cycle n, so the entry holds the update
       back. Section 6.3 states the cycles.
     - interface specification, section 6.3
   * - R3
     - An update accepted in the cycle in which a command becomes queued may
       or may not set the drain flag, which other cores' snoops see as
       RETRY_RESOURCE.
     - medium
     - Section 5.3 states that such an update sets no flag.
     - ``+test=drain_update``
   * - R4
     - A snoop in S2 during a reset of one cycle reads an uncorrectable error.
       Sections 6.5, 6.6 and 8.2 would have it start a refresh and count the
       error.
     - medium
     - Section 9.1 states that a snoop in S1 to S3 during the reset schedules
       no scrub or refresh and is not counted.
     - interface specification, section 9.1. ``+test=reset_pulse_traffic``
       checks the answers and reservations around such a reset, not a read
       error in it
   * - R5
     - Section 10 said that a snoop and an update to one line in one cycle
       always keep the update out, against the reservation.
     - medium
     - The row now names the reservation, and the new row ends the retries
       with the accepting cycle.
     - interface specification, section 10
   * - R6
     - Whether a nest reset clears the refusal count and the reservation was
       not stated.
     - low
     - Section 6.3 states that the reset starts the count again.
     - interface specification, section 6.3
   * - R7
     - The write order's exception for writes held by a refresh was worded
       differently in sections 6.2, 6.6 and 10, and the order of a held write
       once released was not stated.
     - low
     - Section 6.2 states the order of held writes once, and the block
       specification, section 4.3, describes how it is kept.
     - ``+test=write_order``
   * - R8
     - A place write behind an update of its bank, itself behind another bank's
       update, lands 40 cycles after it entered, which the 36-cycle bound
       seemed to forbid.
     - low
     - Section 6.2 defines when a write becomes the oldest waiting for its
       bank, from which the bound counts.
     - interface specification, section 6.2
   * - R9
     - The block specification's sections 4.2 and 4.3 did not describe the
       reserved line or the held writes' order.
     - low
     - Both sections describe them.
     - block specification, sections 4.2 and 4.3
