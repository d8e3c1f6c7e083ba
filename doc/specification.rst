.. ============================================================================
.. specification.rst - design, floorplan and clocking of snoop_agent
.. ============================================================================

==========================
snoop_agent specification
==========================

1. Design
=========

The snoop agent answers every ring snoop on behalf of one core's L2 (1 MB, 8
ways, 128-byte lines) from a shadow copy of the L2 tags and coherence states,
and leaves the L2 tag pipeline undisturbed. A snoop flit can arrive in any
cycle and is not stalled. Each one gets a partial response four cycles after it
reaches the port, and its combined response later decides whether the agent
passes shared-last to the requester, changes or invalidates its copy, or
supplies the line. A supplied line is read from the L2 into a 32-line
intervention buffer and sent on the data ring under credits. The chip carries
sixteen instances, one for each core.

The block is one flat level, ``snoop_agent``, in ASAP7 at 850 MHz on
``clk_nest`` (1.176 ns), with sixteen SRAM macros. Release 1.4 places 68,910
standard cells (release 1.1: 68,139), against the requirement's estimate of
about 50,000 (section 6).
The ports, encodings and ordering rules are fixed in the interface
specification, which this document cites rather than repeats.

1.1 States
----------

A line is invalid (I), shared (S), shared-last (SL), tagged (T) or modified (M)
in each cache. At most one cache holds a line in M, T or SL, and that cache, or
memory when there is none, supplies it. M and T outrank SL as supplier and S
never supplies. The codes, the partial responses and the actions on the
combined response are given in the interface specification, section 4.

1.2 Sizes
---------

The storage of the block is summarized in the table below, with D standing for
``INFLIGHT_DEPTH``.

.. table:: Storage

   ===========================================  ===================  =========  ====================
   Structure                                    Size                 At D = 32  Held in
   ===========================================  ===================  =========  ====================
   Shadow directory                             4 banks x 256 sets   8,192      12 x 256x128 macros
                                                x 8 ways             ways
   Intervention buffer                          32 lines of 128 B    32         4 x 128x64 macros
   In-flight table                              D entries            32         flops
   Update queue                                 16 entries           16         flops
   Places for directory writes and L2 commands  D + 16 places        48         flops
   Refresh table, scrub queue                   4 sets each          4          flops
   ===========================================  ===================  =========  ====================

A directory way is a 34-bit tag, a 4-bit state and 7 SEC-DED check bits, 45
bits in all. Eight ways make 360 bits, held in three 128-bit macros that are
read together (384 bits). The directory therefore covers 1 MB / 128 B = 8,192
lines. The intervention buffer holds 32 x 128 B = 4 KB, which is 128 words of
256 bits addressed by slot (5 bits) and beat (2 bits), split over four macros
of 64 bits each.

A place holds the directory write and the L2 command of one snoop, because
the two carry the same line, way and new state. Its fields are the line (44
bits), way (3), new state (3), buffer slot (5) and command kind (2), with
flags for the reservation, the write and the command.

1.3 The parameter INFLIGHT_DEPTH
--------------------------------

``INFLIGHT_DEPTH`` (D) is the block's one sizing parameter. Its default is 32
and it may be set from 16 to 48. It sets the in-flight table to D entries and
the places for directory writes and L2 commands to D + 16. An in-flight
entry is held from S1 until its combined response is processed and can be
allocated again in that cycle, and one snoop per cycle is sustained while
combined responses return within D cycles. The ring allows up to 32 cycles, so
any depth from 32 up sustains the rate at all latencies the ring can give, and
a depth of 16 only for latencies up to 16 cycles.

The value is 32, for the reason given in section 6. The ID register reports
it (interface specification, section 8.2).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three clocks, listed in the table below.

.. table:: Clocks

   ==========  ==========================  ========  =================================
   Clock       Source and pin              Period    Domain
   ==========  ==========================  ========  =================================
   clk_nest    nest distribution, SW       1.176 ns  everything but the ring slave
               corner
   clk_reg     register ring, north edge   10 ns     register ring slave
   clk_scan    tester, south edge          10 ns     every scan flop, shift mode only
   ==========  ==========================  ========  =================================

``clk_reg`` is asynchronous to ``clk_nest``. The only paths between them are
the register crossing and the reset synchronizers of section 4.8. A clock mux
at the root of each tree selects ``clk_scan`` while ``test_mode`` is 1. Large
register groups with a common enable are clocked through clock gates, whose
test enable is ``scan_en``.

The uncertainty is 35 ps for setup and 8 ps for hold in both modes. On-chip
variation is 5% on cells and nets and 10% on the SRAM macros, whose views are
typical only.

2.2 Modes
---------

The block has two modes, shown in the table below. Constraints are kept by
mode.

.. table:: Modes

   =====  =========  =======  ==========================================
   Mode   test_mode  scan_en  Clocks
   =====  =========  =======  ==========================================
   func   0          0        clk_nest and clk_reg
   shift  1          1        clk_scan alone, at every scan flop
   =====  =========  =======  ==========================================

2.3 Resets
----------

Each clock domain has its own active-low reset, ``rst_nest_n`` for clk_nest and
``rst_reg_n`` for clk_reg. Each passes a two-flop reset synchronizer whose
first stage alone is cleared asynchronously by the pin, so the reset is
asserted at the next clock edge and released at the second edge after the pin
rises. The raw pin therefore reaches no logic beyond that first stage. The
other flops take a synchronous reset from that synchronizer and can all map to scan flops (the kit has no scan flop with
an asynchronous reset). With ``test_mode`` at 1 the synchronizer is bypassed
and the port drives the reset directly.

A nest reset is core-wide, because the L2 and this core's ring-stop port state
reset with it. It clears the tables, queues, slots and registers, and starts
the directory initialization of section 4.6. The valid bits of stages S0 to S4
are not reset, and a snoop that arrives during the reset still gets its partial
response (RETRY) four cycles later. At power-up the reset must therefore last
long enough for them to take known values (the integration notes, section 4.1).
Clock-gate enables are forced on while the reset is asserted to let gated
registers take it. A register ring reset clears the ring slave alone. Each
domain's reset is synchronized into the other side of the register crossing, so
that an access open across either reset ends without a hang. The exact
behaviour and timing of each reset alone are given in the interface
specification, section 9, and no port accepts a transfer while the logic behind
it is in reset or initializing.

3. Interfaces
=============

The ports lie on the block's edges by function, as summarized in the table
below. The ports, their encodings and their order rules are in the interface
specification, sections 2, 3 and 10.

.. table:: Interfaces

   ======  ==================================  ====  ============================
   Edge    Interface                           Pins  Budget
   ======  ==================================  ====  ============================
   west    ring stop (snoop, combined and      485   530 ps in, 590 ps out
           partial response, data ring)
   east    L2 (update, command, data return)   389   470 ps in and out
   north   register ring                       36    4.0 ns in and out on clk_reg
   south   core_id, scan and test              39    530 ps in (core_id),
                                                     3.0 ns on clk_scan in shift
   SW      clk_nest, rst_nest_n                2
   ======  ==================================  ====  ============================

Delays are counted from the mean clock arrival at the registers, and minimum
input and output delays are 0 ns. Port registers sit beside their pins. The
time left inside the block then follows from the budgets as below.

.. table:: Time inside the block at a port

   ================  ===============================  ==============
   Port group        Arithmetic                       Inside
   ================  ===============================  ==============
   west inputs       1,176 - 530 - 35                 611 ps
   west outputs      1,176 - 590 - 35                 551 ps
   east, both ways   1,176 - 470 - 35                 671 ps
   north, clk_reg    10,000 - 4,000 - 35              5,965 ps
   ================  ===============================  ==============

Each figure is before the register's own setup or clock-to-output time. Port
registers are not placed in a scheduled clock group (section 8).

4. Units
========

Each unit is at full size from the first synthesis, with one module to a file.

4.1 snoop_input
---------------

The snoop flit is registered at the west edge (S0) and decoded into ring tag,
type, line address, bank (PA[8:7]) and set within the bank (PA[16:9]). A snoop
whose requester core equals ``core_id`` is an own-core snoop. It is answered
NULL but takes an in-flight entry like any other, which blocks the line until
the L2 reports it (interface specification, section 4.4). A snoop with a
reserved type is answered NULL and takes no entry.

The S0 register's bank and set bits drive the directory macros' address and
enable in S1. Nothing else enters that path except the registered reset and
initialization state and the registered write reservation of section 4.3, which keeps it short enough to meet the advanced
macro clocks of section 8.

4.2 inflight_table
------------------

The table holds D entries. An entry records the line address, ring tag, type,
hit way and state, claimed response and buffer slot. In S1 the snoop's line
address is compared with all live entries, update-queue entries and places
that hold a write, and with the line reserved by a waiting L2 update, and a
free entry is allocated if none matches (interface specification, section
5.2). At D = 32 that is 97 compares of 44 bits. The reserved line is kept in a
register of its own, so the compare does not wait for the L2 update port.

This compare and allocate is one cycle, a loop from the table's registers back
to themselves. Skew cannot help it, since launch and capture are in the same
tree. It must close by logic alone at the slow corner within 1,176 - 35 = 1,141
ps, less clock-to-output and setup. A collision or a full table answers RETRY,
but the snoop still reads its bank, and the macro controls do not wait for this
result.

The combined response finds its entry by ring tag. The entry is freed when the
combined response is processed, and can be allocated again in the same cycle.
Its directory write, if any, moves to its place, which keeps blocking the
line. An own-core entry with a GOOD combined response stays until the L2's
update for its line is accepted. The table also keeps the high-water mark read
in INFLIGHT_PEAK.

4.3 update_queue, place_store and bank arbitration
--------------------------------------------------

The update queue holds sixteen L2 updates (allocate, evict, state change and
refresh). ``l2_update_ready`` is registered and rises only for an update that
collides with no live entry, snoop in S1 or unaccepted L2 command, at most in
every other cycle (interface specification, section 6.3). A count of refused
cycles, cleared by an accepted update, a cycle without a presented update and
the reset and initialization, reserves the presented update's line after 16
refusals. The snoops then stop holding the update back, and snoops to the
line are retried in S1, so a stream of snoops to one line cannot keep an
update out.

The place store holds the combined-response writes and the L2 commands in
D + 16 places. A place is reserved in S3 by each snoop from another core whose
combined response can send an L2 command, which includes every snoop whose
combined response can change the directory, and by each refresh start. At the
combined response the place takes the write and the command in the same cycle,
or is freed if the response uses neither. Otherwise it is freed when its write
is in the macro and its command has been accepted by the L2, whichever comes
last (interface specification, section 6.4). The size covers a place's whole life
at one snoop per cycle, as the interface specification, section 1, derives.
Reserving in S3 rather than S1 keeps places for the snoops that need them.

The line, way, new state, slot and kind of each place are loaded through one
clock gate per place, at the combined response or the refresh start. The new
state is I, S or T, so a place holds it in two bits.

Commands go to the L2 in the order in which their combined responses or
refresh starts were processed. Their place numbers wait in a ring of D + 15
entries behind a head register, which holds the whole command and drives the
L2 port. The ring has binary read and write pointers, each with a lap bit
that tells a full ring from an empty one. The head is empty only when the
ring is, so the ring needs one entry less than there are places, and a
command pushed while both are empty goes straight to the head. Each place's command flag stays set until the L2 accepts
the command, and the update presented on the L2 update port is compared with
the lines of every place whose SUPPLY or STATE command is set (interface
specification, section 6.3). Every queued command holds a place, so a burst of
invalidations cannot overflow the order while the L2 is not ready.

Every directory write is a read-modify-write of one set, because the macros
have no write mask. The set is read in one free cycle of its bank and written
in a later one. Each bank takes its writes from the update queue and the
places one at a time, in their order of arrival, and reads the set of its next
write while the current one is being merged, when the two sets differ. Each
place's write links to the previous untaken write of its bank and is offered
only once that write is taken, so each bank has one candidate, and the banks
are offered in turn. A write held for a refresh links into a list of its
refresh entry instead, which joins the bank's order behind its last write when
the refresh ends (interface specification, section 6.2). Writes
are not merged into one read-modify-write. Combined-response writes are
conditional on the way still holding the snoop's tag (interface
specification, section 4.3).

Snoops win the bank. A bank is free in any cycle in which the snoop in S1 does
not address it, which is decided from registers alone (the decoded bank bits,
the type, the reset and initialization state and the bank's reservation). A write that
has waited 16 cycles reserves its bank for its read and write cycles. The
reservation is registered one cycle ahead, and a snoop to that bank in those
cycles is answered RETRY without reading. This bounds the wait of all writes,
updates and scrubs included, under a stream of snoops to one bank (a 512 B
stride).

The banks' capacity follows from this. With snoops spread evenly, each bank
spends a quarter of its cycles on snoop reads and has three quarters free. Each
write takes two of them, so a bank absorbs 3/8 of a write per cycle and the
four banks 1.5 writes per cycle. The most that can arrive is one
combined-response write and half an update per cycle, also 1.5, so the worst
case leaves no margin. Beyond it, writes take bank cycles from snoops through
the 16-cycle reservation.

An update or write stays visible to the collision check until it is in the
macro. The scrub queue (four sets, at most one scrub per set) and the refresh
table (four sets) sit beside the arbiter. Combined-response writes that enter
while their set is in refresh wait until the refresh ends (interface
specification, section 6.6). A refresh entry stays taken for two cycles after
its last REFRESH update is in the macro, so that a snoop that read the set
before that write cannot start a second refresh.

4.4 directory_bank
------------------

Each of the four banks holds 256 sets in three ``directory_ram`` macros read
together. The way layout and the SEC-DED code are given in the interface
specification, section 6.1. In S2 the raw tag of each way is compared with the
snoop's tag, and the hitting way's state is selected and ranked. The syndromes
of all eight ways are computed beside the compare and stay off the hit path.

An error in any way of the set answers RETRY, because a flipped bit can hide a
hit. Each error is counted and its set is logged in ECC_LAST_SET. A correctable
error schedules a scrub of the set. An uncorrectable error or an unused state
code puts the set into refresh, which sends the L2 a REFRESH command and
answers RETRY until the L2 has rewritten all eight ways (interface
specification, sections 6.5 and 6.6).

A read-modify-write encodes afresh only the way it changes. That way word is
encoded before it reaches the bank, by the update queue as it dispatches an
update and by the bank writer as it takes a combined-response write, so the
bank only selects it and, for a combined-response write, checks that the way
still holds the tag. Other ways with a single error are written corrected, and
ways with an uncorrectable error or an unused code are written back exactly as
read, so that a bad tag never gains good check bits. The INJECT registers flip
chosen bits of the next directory write, which lets the testbench inject
errors through the ports.

4.5 response_unit
-----------------

In S3 the unit merges the retry causes with the ranked hit, in the priority of
the interface specification, section 5.3, and encodes the partial response. In
the same stage it reserves what the combined response may need: a buffer slot
for a supplier claim, and one place for an L2 command together with any
directory write. A snoop that cannot reserve all it needs reserves nothing and
is answered RETRY. Misses and shared hits need no slot and are not retried for
lack of one. The partial response is registered at the west edge for S4.

When the combined response arrives, the unit passes shared-last to the
requester, downgrades, invalidates or starts an intervention, as the interface
specification, section 4.3, gives. It moves the directory write and the
command into the snoop's place in the same cycle, and frees the place and the
slot if the combined response does not use them. The same place fields carry
a REFRESH command at a refresh start, in a cycle without a combined-response
command. A start that loses to such a command, or finds no
free place, is kept in a waiting register with its set. While it waits, the
unit answers RETRY to every snoop that would reserve a place, and the waiting
refresh starts in the first cycle without a combined-response command and with
a free place, at the latest 30 cycles after the loss when a place is free
(interface specification, section 6.6). The refresh table takes the started
set on a port of its own, so the start check in S3 keeps the compare of the
snoop's set. The retry and lookup counters are fed from this unit.

4.6 Initialization
------------------

After ``rst_nest_n`` is released, all sets of the four banks are written
invalid, with the banks in parallel, which takes 256 cycles. An all-zero way is
a valid invalid way under the SEC-DED code, and the initialization writes
zeros from each bank's set buffer, which is cleared in reset. Until it ends,
snoops answer RETRY (counted in RETRY_INIT), ``l2_update_ready`` stays 0 and
register accesses answer status 1. The exact cycles are given in the interface
specification, section 9.1.

4.7 intervention_unit
---------------------

The unit holds 32 line slots in four ``buffer_ram`` two-port macros, each
addressed by slot and beat and holding 64 bits of a beat. The L2 commands
themselves wait in the place store (section 4.3). The unit records the ring tag
of each slot when its SUPPLY command is queued, and the slot of each SUPPLY
command in the cycle after the L2 accepts it.

The unit keeps the order of the SUPPLY commands, steers each returning beat
into the slot of the oldest unanswered one, and sends each complete line on the
data ring one beat per cycle while credits remain. A slot is freed after the
line's last beat is sent, or when the combined response does not choose this
agent as supplier. Credits and the order of lines on the data ring are given in
the interface specification, section 3.6.

4.8 register_ring_slave and control_registers
---------------------------------------------

The ring slave runs on clk_reg. It forwards ring words two cycles later and
takes off the requests addressed to this core. An access crosses to
``control_registers`` on clk_nest by a four-phase handshake of request and
acknowledge levels, each through a two-flop synchronizer. Address, write flag
and data are held stable while the request is raised, and the held registers
are not reset. The frame format and the register map are given in the interface
specification, section 8. The two registers that follow the
framing (a word in the previous cycle, and whether it was a header) have no
reset, so the slave knows the framing when its reset is released, and a third
register marks the words of a frame whose header arrived during the reset,
which are then neither taken nor forwarded (interface specification, section
9.2).

The signals that cross between the domains are listed in the table below.

.. table:: Clock-domain crossings

   ============================  =================  =============================
   Signal                        Direction          Scheme
   ============================  =================  =============================
   access request                clk_reg to nest    level, two-flop synchronizer
   address, write flag, data     clk_reg to nest    held while request is raised
   access acknowledge            nest to clk_reg    level, two-flop synchronizer
   read data, status             nest to clk_reg    held while acknowledge is
                                                    raised
   nest reset                    nest to clk_reg    two-flop synchronizer
   register ring reset           clk_reg to nest    two-flop synchronizer
   ============================  =================  =============================

Paths between the two clocks are bounded to one nest period, and a held word
then settles before the synchronized level that qualifies it. The slave answers
status 1 while the nest side is in reset or initializing.

4.9 Wrappers
------------

The kit cells and macros that the RTL names stand behind wrappers, as listed in
the table below.

.. table:: Wrappers

   ===============  ============================  =================================
   Wrapper          Kit cell or macro             Used for
   ===============  ============================  =================================
   directory_ram    fakeram_256x128               directory, 12 instances
   buffer_ram       fakeregfile_128x64            intervention buffer, 4 instances
   clock_gate       integrated clock gate         gated register groups
   clock_mux        clock multiplexer             clk_scan selection at each root
   sync_cell        two flops                     crossing levels
   reset_sync       two flops, the first with     reset synchronizers
                    asynchronous clear
   ===============  ============================  =================================

5. Snoop pipeline
=================

A snoop passes five stages, counted from the cycle in which its flit is on the
port (cycle 0). The work and its place on the die are given in the table below.

.. table:: Pipeline

   =====  =====  ==================================================  ====================
   Stage  Cycle  Work                                                Place
   =====  =====  ==================================================  ====================
   S0     0      flit captured                                       west edge
   S1     1      decode, macro address and enable, collision check   west edge to macro
                 and allocation in parallel                          pins, centre
   S2     2      macro read, raw 8-way compare, state select and     bank channels
                 rank, ECC syndromes
   S3     3      retry merge, response encode, reservations, entry   centre to west edge
                 update
   S4     4      partial response on the port                        west edge
   =====  =====  ==================================================  ====================

The ring allows five cycles, and one stage is kept in reserve for a wire stage
that placement may need. A snoop in S1 sees the entry allocated one cycle
earlier. A combined response cannot arrive before its partial response has
left, since the ring returns it at least five cycles after the flit.

The stages that touch the macros carry the clock schedule of section 8. With
the directory macros clocked 60 ps early at the slow corner, the budgets are as
below.

.. table:: Stage budgets at the slow corner

   ===========================  ==================================  =========
   Path                         Arithmetic                          Budget
   ===========================  ==================================  =========
   S1 in-flight loop            1,176 - 35                          1,141 ps
   S1 into the macros           1,176 - 35 - 60 - 50 (macro setup)  1,031 ps
   S2 out of the macros         1,176 - 35 + 60 - 218 (access)      983 ps
   ===========================  ==================================  =========

The S1 budgets are before the launching register's clock-to-output, and the
loop's also before its setup. The S2 budget is before the capturing register's
setup. The macro setup and access times come from the macros' typical-only
views, so the last two figures are estimates, and the 10% variation on the
macros takes about 22 ps more from S2 at sign-off.

6. Size
=======

At D = 32 the block synthesizes to 58,683 standard cells, of which 11,834 are
flops, in 8,673.4 um2 beside the 16 macros (synthesis of the RTL of commit
``bcdeafb``). Its release layout places 68,139 standard cells in 10,547.8
um2, counted without fill, decap and tap cells as the sign-off placement check
counts them (release run of commit ``7090e6b``). That measured size stands in
place of the requirement's estimate of about 50,000 placed cells, which it
exceeds by 36%. Synthesis alone gives 17% more than the estimate, and the
layout adds 9,456 cells (section 6.4). Release 1.0 synthesized to 63,744 and placed
73,773. Release 1.4's RTL synthesizes to 59,604 cells, of which 11,978 are
flops, in 8,691.2 um2, and places 68,910 standard cells in 10,532.1 um2 on
release 1.1's outline (make signoff of commit ``0344722``). Its equality
compares are built of half-drive XOR2 and XNOR2 and quarter-drive four- and
five-input NAND and NOR cells, the only fractional-drive cells that synthesis
takes; the layout's repair adds none. The three attempts made at the
estimate, and what limits the count now, are given in section 6.5.

6.1 Release 1.0
---------------

At D = 32 release 1.0 synthesized to 63,744 standard cells, of which 14,007
were flops, in 9,486.9 um2 beside the 16 macros. Its first routed layout held
81,418 standard cells without fill and taps in 12,193 um2 (layout of commit
``a65f8ec``), so placement added 17,674 cells, 28% of the synthesized count,
of which 10,678 were hold buffers and the rest clock tree and repair buffers.
Most of those hold buffers sat on scan links. With the chains stitched in
clock order after the tree (section 10) the release layout of the 1.6:1 die
held 73,773 standard cells in 11,579 um2, of which 2,614 were hold buffers
(release run of commit ``2ff3066``).

The synthesized cells of that layout are broken down by top-level unit in the
table below, which ``make unit-cells`` generates (scripts/unit_cells.py) from
the flat netlist. Flops, clock gates and macros keep their instance path and
count for their unit. Logic cells have no path, so each counts for the units
whose flops, macros or output ports it feeds through other logic, in equal
parts where it feeds several (12,727 cells). The counts are rounded.

.. Generated by scripts/unit_cells.py from the synthesized netlist of the layout of commit a65f8ec.

.. table:: Synthesized cells by unit at D = 32

   ===============  ===================  ======  ===========  ======  ======
   Unit             Module                Flops  Other cells   Cells   Share
   ===============  ===================  ======  ===========  ======  ======
   bank_unit (4)    directory_bank        1,608       19,829  21,437   33.6%
   buffer_unit      write_buffer          2,991        5,634   8,625   13.5%
   table_unit       inflight_table        2,669        5,830   8,499   13.3%
   intervention     intervention_unit     4,271        4,041   8,312   13.0%
   queue_unit       update_queue          1,071        5,294   6,365   10.0%
   input_stage      snoop_input             281        3,637   3,918    6.1%
   writer_unit      bank_writer             565        2,119   2,684    4.2%
   response         response_unit            63        1,143   1,206    1.9%
   registers        control_registers       241          930   1,171    1.8%
   refresh_unit     refresh_table            97          487     584    0.9%
   (output ports)                             0          386     386    0.6%
   scrub_unit       scrub_queue              48          263     311    0.5%
   ring_slave       register_ring_slave      90          133     223    0.3%
   snoop_agent      top level                 8            0       8    0.0%
   nest_reset_sync  reset_sync                2            4       6    0.0%
   reg_reset_sync   reset_sync                2            4       6    0.0%
   nest_clock_mux   clock_mux                 0            1       1    0.0%
   reg_clock_mux    clock_mux                 0            1       1    0.0%
   Total                                 14,007       49,737  63,744  100.0%
   ===============  ===================  ======  ===========  ======  ======

The plan estimated 37,500 synthesized cells, with the write buffer at 16
places and the L2 command queue at 32. Its rows are compared with the
measured units in the table below. The last row holds the bank writer (2,684
cells), the control registers, refresh table, scrub queue, ring slave, the
logic in front of the output ports and the wrappers.

.. table:: Planned against synthesized cells at D = 32

   =================================================  =======  ===========  ======
   Unit of the plan                                   Planned  Synthesized  Growth
   =================================================  =======  ===========  ======
   inflight_table                                       8,000        8,499     499
   update_queue and write buffer                        6,000       14,990   8,990
   directory_bank, four                                12,000       21,437   9,437
   response_unit and snoop_input                        3,000        5,124   2,124
   intervention_unit with the L2 command queue          6,000        8,312   2,312
   ring slave, registers, wrappers and the rest         2,500        5,381   2,881
   Total                                               37,500       63,744  26,244
   =================================================  =======  ===========  ======

The largest part of the growth, about 11,300 cells, lay in the units that
held the write buffer, the update queue and the L2 command queue. The write
buffer and the command queue held D + 16 places each, 48 at D = 32, since
finding R5 of the design review, and the write buffer alone synthesized to
8,625 cells. The directory banks added about 9,400 more. Each bank held eight
SEC-DED decoders, the raw 8-way compare and the merge of a whole set, which
the plan costed at 3,000 cells a bank against about 5,360 synthesized.

Depth 32 is kept. Depth 16 synthesized to 50,945 cells in the depth sweep
(run record of the synthesis at three depths, on RTL before the freeze),
which the growth measured above puts near 65,000 placed cells. That is
nearer the requirement's estimate of about 50,000, but a depth of 16 halves
the sustained rate at the ring's 32-cycle combined response (section 1.3),
which would cut function.

6.2 Area-recovery candidates
----------------------------

Release 1.0 places 73,773 standard cells. The candidates for a smaller block
with the same function were judged on its synthesized netlist (the table
above) before any RTL was changed, and are listed in the table below with the
saving estimated then. The measured figures follow in section 6.3.

.. table:: Area-recovery candidates, estimated before the change

   ================================  ==================  ==========  =========  ==========================================
   Candidate                         Units               Cells now   Estimate   Reason
   ================================  ==================  ==========  =========  ==========================================
   Registers held as complement      every unit          7,844       -6,000     The kit's flops have only an inverted
                                                         inverters              output, and each register keeps its own
                                                                                polarity, so 7,844 inverters follow flop
                                                                                outputs. Arrays loaded from a shared bus
                                                                                can hold the complement and share one
                                                                                inverter a bus bit. Feedback registers
                                                                                keep theirs.
   One set of places for directory   write_buffer,       16,937      -2,000     Every snoop that can write the directory
   writes and L2 commands            intervention_unit                          can also send an L2 command for the same
                                                                                line, way and state. The 47 commands of
                                                                                58 bits and their clock gates go, against
                                                                                8 more bits a place and a 48-entry FIFO
                                                                                of place numbers. Both needs stay at
                                                                                D + 16 places (section 1.3), so the store
                                                                                does too.
   Directory bank logic              directory_bank      21,437      -1,500     Error injection decoded once for all
                                                                                ways, the initialization writing zeros
                                                                                through the set buffer, and the merge
                                                                                compare and re-encode made for the
                                                                                written way alone. The eight decoders
                                                                                stay, since every way is checked beside
                                                                                the compare and written corrected.
   Compare arrays in S1              inflight_table,     about       0          Each compare must match the whole 44-bit
                                     update_queue,       6,900                  line, since a partial match answers RETRY
                                     write_buffer                               where the interface specification does
                                                                                not allow one, and fewer places cut the
                                                                                sustained rate. Not taken.
   Synthesis at high effort          every unit          63,744      -1,000     About 2.5% of area by the synthesis
                                                                                tool's own figures, at five times the
                                                                                run time.
   Smaller outline                   added by placement  10,029      -900       Repair and clock-tree buffers follow
                                                                                wire length. Hold buffers do not.
   ================================  ==================  ==========  =========  ==========================================

The compare arrays are counted from the compare logic of the 96 places and
entries that S1 checks. The cells added by placement in release 1.0 are split
in the table below, counted by instance name on its routed layout (no fill,
decap or tap).

.. table:: Cells added by placement in release 1.0

   ==================================  =======
   Cells                               Count
   ==================================  =======
   From the synthesized netlist        62,116
   Logic restructured by repair           745
   Timing and design repair buffers     5,345
   Hold buffers                         2,614
   Clock tree buffers                   1,821
   Port buffers                         1,116
   Scan output buffers                     16
   Total placed                        73,773
   ==================================  =======

Repair removed 1,628 of the 63,744 synthesized cells and put 745 cells of
restructured logic in the place of some of them. Of the 10,912 buffers that
placement added, the clock tree and the repair buffers (7,166) follow wire
length and the size of the die, so a smaller outline removes some of them. The hold buffers follow the clock schedule and the port
and macro budgets, and the port buffers follow the port count.

6.3 Release 1.1 against the estimates
-------------------------------------

Each candidate's measured saving is given in the table below, from the
synthesis of its own commit at high effort, and for the layout candidates
from routed layouts before the ECO stage (run records area_recovery and
outline_1_1_first).

.. table:: Area-recovery candidates, estimated and measured

   ================================  =========  =================================
   Candidate                         Estimate   Measured
   ================================  =========  =================================
   Registers held as complement      -6,000     not taken, it removed no inverter
                                                and cost 658 cells in the place
                                                store
   One set of places for directory   -2,000     -251 cells, -2,061 flops and
   writes and L2 commands                       -561.6 um2 (58,934 to 58,683)
   Directory bank logic, with the    -1,500     -2,601 (61,535 to 58,934)
   way word encoded once
   Compare arrays in S1              0          not changed
   Synthesis at high effort          -1,000     -2,209 (63,744 to 61,535)
   Placer's timing buffers not kept  none       -953 placed cells on the 1.0
                                                outline
   Smaller outline                   -900       -135 placed cells before the ECO
                                                stage (67,551 to 67,416)
   ================================  =========  =================================

The complement estimate assumed that the inverter behind each flop of a wide
register could be shared on its input bus. The compares and selects behind
those registers read both polarities, so every flop keeps one inverter
whichever it holds. The merged places removed the 47 stored commands, but each
place's line now has four readers (the S1 compare, the L2 update probe and the
two selects of the bank offer and the command head), and its logic grew by
about as much as the flops fell. The bank logic saved more than estimated,
because the set buffer cleared in reset also removed the selection of zeros on
the 360 write-data bits of each bank, and the way word is encoded once in the
update queue and the bank writer instead of in every bank.

The synthesized cells of release 1.1 are broken down by top-level unit in the
table below. It is generated by ``make synth-units`` and ``make unit-cells``
(scripts/unit_cells.py) at commit ``5297df0``, whose RTL is that of commit
``bcdeafb`` and whose synthesis is unchanged since. That synthesis keeps each
unit as a module, and a module's cells count for its unit. The 13,700 logic
cells that synthesis leaves in the top module count for the units they feed,
in equal parts where they feed several (13,137 cells). The totals match the
synthesis summary, and the flat netlist gives the same table by the method of
section 6.1.

.. Generated by scripts/unit_cells.py from make synth-units at commit 5297df0, RTL of bcdeafb.

.. table:: Synthesized cells by unit at D = 32, release 1.1

   ===============  ===================  ======  ===========  ======  ======
   Unit             Module                Flops  Other cells   Cells   Share
   ===============  ===================  ======  ===========  ======  ======
   bank_unit (4)    directory_bank        1,608       15,735  17,343   29.6%
   place_unit       place_store           3,863        9,577  13,440   22.9%
   table_unit       inflight_table        2,669        5,674   8,343   14.2%
   queue_unit       update_queue            959        5,479   6,438   11.0%
   input_stage      snoop_input             281        3,609   3,890    6.6%
   intervention     intervention_unit     1,338        1,690   3,028    5.2%
   writer_unit      bank_writer             565        1,941   2,506    4.3%
   response         response_unit            63        1,058   1,121    1.9%
   registers        control_registers       241          773   1,014    1.7%
   refresh_unit     refresh_table            97          544     641    1.1%
   (output ports)                             0          392     392    0.7%
   scrub_unit       scrub_queue              48          231     279    0.5%
   ring_slave       register_ring_slave      90          136     226    0.4%
   snoop_agent      top level                 8            0       8    0.0%
   nest_reset_sync  reset_sync                2            4       6    0.0%
   reg_reset_sync   reset_sync                2            4       6    0.0%
   nest_clock_mux   clock_mux                 0            1       1    0.0%
   reg_clock_mux    clock_mux                 0            1       1    0.0%
   Total                                 11,834       46,849  58,683  100.0%
   ===============  ===================  ======  ===========  ======  ======

The units are compared with release 1.0 and with the estimates in the table
below. The release 1.1 column is taken from the table above, and the
estimates spread the complement saving over the units by their inverters
behind flops and the synthesis saving by their cells. The place store
replaced the write buffer and the command queue of the intervention unit, so
the two units are counted together.

.. table:: Synthesized cells by unit, estimated and measured

   ===========================================  ===========  ========  ===========  =======
   Unit                                         Release 1.0  Estimate  Release 1.1  Change
   ===========================================  ===========  ========  ===========  =======
   directory_bank, four                              21,437    18,439       17,343   -4,094
   place_store and intervention_unit                 16,937    12,460       16,468     -469
   (write_buffer and intervention_unit)
   inflight_table                                     8,499     6,897        8,343     -156
   update_queue                                       6,365     5,991        6,438      +73
   snoop_input                                        3,918     3,647        3,890      -28
   bank_writer                                        2,684     2,263        2,506     -178
   response_unit                                      1,206     1,151        1,121      -85
   control_registers                                  1,171     1,007        1,014     -157
   refresh_table                                        584       527          641      +57
   logic in front of the output ports                   386       380          392       +6
   scrub_queue                                          311       286          279      -32
   register_ring_slave                                  223       178          226       +3
   top level, reset synchronizers, clock muxes           22        17           22        0
   Total                                             63,744    53,244       58,683   -5,061
   ===========================================  ===========  ========  ===========  =======

Logic shared by several units is split between them, so a unit whose RTL did
not change can move by a few hundred cells between two netlists. The update
queue lost its check bits (112 flops) but gained the encoder at its dispatch,
which the bank writer also gained for combined-response writes.

SLVT cells may be at most 32% of the cells, and LVT is unrestricted.

6.4 Placed cells by layout stage
--------------------------------

The placed standard cells of release 1.1 are split by origin and by the stage
that added or removed them in the tables below. They are generated by ``make
cell-accounting`` (scripts/cell_accounting.py) from the stage databases of the
release layout of commit ``7090e6b``. A cell counts as synthesized where its name is in
the synthesized netlist on the floorplan. Tie cells are told by their LEF
class, and the other added cells by the names that the router gives them:
``clkbuf_*`` in the clock tree, ``hold<N>``, ``rebuffer<N>``, ``load_slew<N>``
and ``fanout<N>`` for repair buffers, ``remap<N>`` for restructured logic,
``input<N>``, ``output<N>`` and ``port_input`` for port buffers, and
``scan_out_buffer_*``. The placed total is the count of the sign-off placement
check of the same run. Another layout is split with ``make cell-accounting
ACCOUNT_LAYOUT=DIR ACCOUNT_RUN=NAME``.

.. Generated by scripts/cell_accounting.py from the layout databases of commit 7090e6b.

.. table:: Placed standard cells by origin and stage

   ===================  =======  =========  ==========  =======  ====  ======
   Cells                Netlist  Placement  Clock tree  Routing   ECO  Placed
   ===================  =======  =========  ==========  =======  ====  ======
   Synthesized cells     58,683        -16      -1,057        0     0  57,610
   Clock tree buffers         0          0      +1,416        0     0   1,416
   Hold buffers               0          0      +1,809     +373  +721   2,903
   Repair buffers             0     +2,394      +1,588      +10     0   3,992
   Restructured logic         0          0        +923        0     0     923
   Port buffers               0       +848           0        0    +2     850
   Scan output buffers        0        +16           0        0     0      16
   Tie cells                  0       +429           0        0     0     429
   Total                 58,683     +3,671      +4,679     +383  +723  68,139
   ===================  =======  =========  ==========  =======  ====  ======

Each stage's additions and removals are given in the table below, as cells
added / removed.

.. table:: Cells added and removed by stage

   ===================  ==========  =============  =======  =======
   Added / removed       Placement     Clock tree  Routing      ECO
   ===================  ==========  =============  =======  =======
   Synthesized cells        0 / 16      0 / 1,057    0 / 0    0 / 0
   Clock tree buffers        0 / 0      1,416 / 0    0 / 0    0 / 0
   Hold buffers              0 / 0      1,809 / 0  373 / 0  721 / 0
   Repair buffers        2,394 / 0  2,739 / 1,151   10 / 0    0 / 0
   Restructured logic        0 / 0        923 / 0    0 / 0    0 / 0
   Port buffers            848 / 0          0 / 0    0 / 0    2 / 0
   Scan output buffers      16 / 0          0 / 0    0 / 0    0 / 0
   Tie cells               429 / 0          0 / 0    0 / 0    0 / 0
   Total                3,687 / 16  6,887 / 2,208  383 / 0  723 / 0
   ===================  ==========  =============  =======  =======

Placement buffers every signal port, repairs slew, capacitance and fan-out on
the placed wires, and puts a tie cell on each tied input, most of them on
macro pins. The clock tree stage builds the two trees, then repairs setup on
the built tree, which restructures some logic and replaces many of the
placement buffers, and repairs hold at SS and FF in both modes. Routing and
the ECO stage add mainly hold buffers, and the ECO stage gives a buffer again
to each port whose buffer repair took away. The layout adds 16.1% to the
synthesized count, against 15.7% in release 1.0 (section 6.1). The ECO stage's
hold margin of 12 ps, which keeps release 1.0's hold slack in sign-off, added
185 of its hold buffers (15.8% on the layout of commit ``c44a49b`` with a margin
of 10 ps). The hold
buffers follow the skew schedule and the port and macro budgets, the tree
buffers the flop count, the port buffers the port count, and the repair
buffers the wire length on the outline fixed at RTL freeze.

The SLVT cells are counted at each stage from the same databases in the run
record slvt_by_stage. Synthesis gives almost none, and most are made so by
the clock tree stage, for the tree and the clock gates and by setup repair on
the built tree.

6.5 Attempts at the estimate
----------------------------

Three attempts were made at the estimate of about 50,000 placed cells, each
with its run record, as listed in the table below. Each kept the function and
``INFLIGHT_DEPTH`` at 32.

.. table:: Attempts at about 50,000 placed cells

   ===========================  ======================  ==========================================
   Attempt (run record)         Change                  Gain
   ===========================  ======================  ==========================================
   Synthesis reduction          Directory bank set      -3,707 synthesized cells at medium effort
   (synthesis_reduction)        buffer cleared in       (63,744 to 60,037, commit ``322b787``),
                                reset, update queue     and -2,601 on the release line at high
                                encoding at dispatch,   effort (61,535 to 58,934, commit
                                way word encoded once   ``fbb59af``)
   Scan chains in clock order   Chains stitched again   Hold buffers 10,678 to 2,733, placed cells
   (scan_clock_order)           after the clock tree    81,418 to 73,511 (-7,907, commit
                                                        ``70564ca``), release 1.0 at 73,773
   Area recovery                Synthesis at high       -2,209 and -251 synthesized cells (flops
   (area_recovery)              effort, one store of    -2,061), -953 placed cells without the
                                places, no kept         placer's buffers, and 73,773 to 68,139
                                placer buffers,         placed cells at release 1.1 (commit
                                smaller outline         ``7090e6b``)
   ===========================  ======================  ==========================================

Together they took the block from 81,418 placed cells on the first routed
layout to 68,139, but synthesis alone still gives 58,683. The four directory
banks, nearly a third of the synthesized cells, hold eight SEC-DED decoders
each beside the raw 8-way compare and the merge, because every way is checked
and written corrected. The place store, the in-flight table and the update
queue, nearly half, hold the D + 16 places, the D entries and the 16 updates
that S1 compares with each snoop on the whole 44-bit line, since a partial
match would answer RETRY where the interface specification allows none. Their
wide registers keep one inverter a flop, because the compares and selects
behind them read both polarities (section 6.3). A depth of 16 comes nearest the
estimate (about 65,000 placed cells, section 6.1) but halves the sustained rate
at the ring's 32-cycle combined response (section 1.3). The cells that the
layout adds (section 6.4) are the rest. The size therefore stays listed among
the pending targets with the figure of the latest whole sign-off run.

7. Floorplan
============

7.1 Outline
-----------

The die has a ratio of 1.6:1, long east-west, and the core inside it a
margin of 2.16 um on each side. The core is sized from the cell area at 53%
starting utilization (cells and macros over the core). The outline is set
from the synthesis of the frozen RTL: die 294.192 x 183.870 um (54,093.1 um2),
core 289.872 x 179.550 um for release 1.1 (run record of the RTL freeze,
section 5). Release 1.0 has die 298.944 x 186.840 um (55,854.7 um2). The macro area is

   12 x 16.72 x 84.0 + 4 x 8.36 x 33.6 = 16,853.8 + 1,123.6 = 17,977.3 um2.

The core area is (17,977.3 + cell area) / 0.53. The starting utilization is
measured on the first floorplan as standard, tap and macro cell area over the
core, with the flops already swapped for their scan twins, and is held to 53%
within 0.5 points. For release 1.4 it is 53.32% (9,564.2 um2 of standard
cells, 211.5 um2 of taps and the macros in the core of 52,046.5 um2). The
table below, made before the first synthesis for the plan's range of cell
area, sizes the core itself
at 1.6:1 (height the square root of area / 1.6); the frozen outline holds the
die at 1.6:1 instead, which makes the core 1.614:1.

.. table:: Core size at 53% and 1.6:1

   =========  ===========  =========  ===============  ===========  ==========
   Cell area  With macros  Core area  Core W x H       Logic band   Row spare
   =========  ===========  =========  ===============  ===========  ==========
   5,500      23,477       44,297     266.2 x 166.4    82.4         5.6
   7,000      24,977       47,127     274.6 x 171.6    87.6         14.0
   7,400      25,377       47,882     276.8 x 173.0    89.0         16.2
   8,400      26,377       49,769     282.2 x 176.4    92.4         21.6
   =========  ===========  =========  ===============  ===========  ==========

Areas are in um2 and lengths in um. The logic band is the core height less the
84.0 um macro row, and the row spare is the core width less the 260.6 um that
the directory macros and their channels take. The macros fill 36% to 41% of the
core, so the cells outside them start at 21% to 26% of the area left.

7.2 Arrangement B
-----------------

The twelve directory macros stand upright along the north core edge as six
mirrored pairs. Each pair's pins face a common channel of 10 um, so a pair is
16.72 + 10 + 16.72 = 43.44 um wide and the row is 6 x 43.44 = 260.64 um, which
fits the narrowest core (266.2 um) with the keep-outs inside the channels. The
spare width is divided between the pairs. The channels hold the compare, ECC
and write-merge logic of their banks, with taps of their own, because rows
under 14 um wide beside a macro get no taps from the stock tap insertion.

The macro's signal pins lie along one long side on M4, which runs east-west. In
R0 that is the west side, with the clock, enable and address pins in its top 6
um and the read data at the bottom. A north-row macro is flipped so that its
clock and control pins face the logic band, as given below.

.. table:: Directory macro orientation

   ==================  ===========  =================================
   Macro of a pair     Orientation  Pins
   ==================  ===========  =================================
   west                R180         east side, control at the bottom
   east                MX           west side, control at the bottom
   ==================  ===========  =================================

The logic band south of the macros holds everything else. From the west edge
inwards lie the ring port registers, the response unit and the in-flight table
with the compare arrays of the update queue and write buffer beside it, and the
four intervention buffer macros near the data ring outputs. The L2 port
registers sit at the east edge.

The buffer macros stand on the south core edge in two mirrored pairs, each
pair's pins facing a common channel of 24 um, from 24 um east of the core's
west edge. Each macro has 212 pins on one 33.6 um side, so a pair sends over
400 nets out of its channel, and a 10 um channel did not route. The pairs are
43.2 um apart, eight M5 strap pitches, so that both pairs' pin edges meet the
supply straps alike (the run record of the first routing).

Arrangement A (two rows of six macros in the east half, with a column for the
L2 port registers at the east edge) needs a core height of 171 um and is
allowed only from 6,800 um2 of cells. The synthesized area of section 6 lies
above that, but arrangement B stays the baseline. The choice, channel widths and
keep-outs are fixed at the first floorplan and recorded with their numbers.

7.3 Pins
--------

Pins follow the edges of section 3. West and east pins use M4 and M6, north and
south pins use M5 and M7, and ``clk_nest`` and ``rst_nest_n`` enter at the
south-west corner. At the smallest outline the 485 west pins fit in the logic
band's 82.4 um of edge alone, at one pin every 0.34 um on each of the two
layers (7 M4 tracks or 5 M6 tracks). The 389 east pins need one every 0.42 um.
The north pins lie over the macro row and reach the ring slave on M5 and M7,
which the macros do not block.

8. Clock tree and skew schedule
===============================

8.1 Reasoning
-------------

The clock enters at the south-west corner, while the directory macros and their
compare logic fill the north band across the whole width. A balanced tree would
clock them late, and they are exactly the elements whose read cycle (access,
wire to the channel and 8-way compare) needs an early clock. The register tree
is therefore balanced and the directory macros are clocked early as a scheduled
group.

The advance moves time from S1 to S2. The read stage S2 gains what the macro
clocks are advanced, and the S1 paths into the macros lose the same amount. For
that reason the macro address and enable come from registers with little logic
after them (section 4.1). The in-flight loop starts and ends in the balanced
tree and gains nothing from skew.

Nominal is the mean clock arrival of the flops outside the schedule. Clock
buffers are about 1.8 times slower at SS than at FF, so an advance built from
buffer delay shrinks at FF. A single target would fail the 15 ps window at one
corner or the other. Built at SS, -60 ps reads about -33 ps at FF, and built at
FF it reads about -108 ps at SS. Each group therefore has a target for each
corner and is measured at that corner.

The starting targets are -60 ps at SS and -60 / 1.8 = -33 ps at FF. The trial
netlist sets the final targets from the S1 and S2 slacks together, with the SS
advance at most 65 ps. That is about 36 ps at FF, and even at the edge of its
15 ps window the group stays within 80 ps of nominal, inside the 100 ps bound
at both corners.

8.2 Schedule
------------

The schedule has one group, listed in the table below with the sinks outside
it. The targets are quoted from the flow's schedule file
(flow/skew_schedule.tcl), their one source, which placement, the clock tree
stage and the clock and read-path measurements all read.

.. table:: Skew schedule

   ================  =======================  ======  ======  ===============================
   Group             Sinks                    SS      FF      Path that needs it
   ================  =======================  ======  ======  ===============================
   directory_macros  pin clk of the 12        -60 ps  -33 ps  S2 read of the directory banks
                     directory macros
   (balanced)        every flop, the 4        0       0       S1 in-flight loop and every
                     buffer macros, port                      port path, which skew cannot
                     registers                                help
   ================  =======================  ======  ======  ===============================

The twelve directory macros (fakeram_256x128) are the instances
``g_bank[b].bank_unit.g_macro[m].ram.ram_macro`` for banks b = 0 to 3 and
macros m = 0 to 2, each listed in section 8.6. Their S2 read path starts at
the macro clock and runs through the access time and the read data wire to
the bank's channel. From there it passes the raw 8-way compare, state rank and
ECC syndromes into the S3 result registers (``s3_state``, ``s3_way``,
``s3_error``, ``s3_bad``), and the SEC-DED correction and merge into the set
buffer (``set_buffer``). The worst of
these paths has 57.2 ps of setup slack at SS with the advance and 1.4 ps
without it on the release layout of commit ``2ff3066`` (section 8.6). The
buffer macros stay at nominal, since no read
path from them showed a need, and port registers are not in a scheduled group.

8.3 Targets and hold
--------------------

Insertion delay is at most 350 ps to any sink. Skew among the flops outside the
schedule is at most 80 ps, each scheduled group lies within 15 ps of its target
at each corner, and no target is more than 100 ps from nominal. The clock is
routed on M5 to M7 with double width and spacing on the trunks.

An advanced macro clock captures the macro inputs earlier, which relieves their
hold check, and takes hold margin only from paths that the macros launch, which
have about 218 ps of access time. The macro inputs still need 50 ps of hold. At
FF, with the -33 ps advance and 8 ps of uncertainty, a path into a macro needs
50 + 8 - 33 = 25 ps of clock-to-output and wire, against 58 ps without the
advance. Hold buffers are expected there and on short flop-to-flop and scan
shift paths at the fast corner. Their share is measured at the fast corner
against 10% of the standard-cell area (section 8.7).

8.4 Implementation
------------------

The tree is built after placement with the schedule's SS targets set as
latencies on the directory macro clock pins, which the tree builder turns into
skew. Both clock muxes are swapped for the same AND-OR function in SLVT, kept
from being sized down, and moved to the centre of the core, where the tree
builder puts its root. Placement had pulled them to the test ports on the
south edge. The clock gates take SLVT too, and the tree uses SLVT buffers,
which brought the latest sink from 424 ps to under 350 ps at SS. Clock wires are estimated on M5, and the trunks take double
width and spacing on M5 to M7. clk_reg has its own tree. In shift mode
clk_scan drives both trees through the muxes, so hold is repaired in the shift
mode's scenes at SS and FF beside the functional ones, and the register
crossing's paths are timed there as paths of one clock.

The tree builder hangs the directory macros on leaves of their own, two macros
a leaf, under three branches of the tree. On the release 1.1 outline the router
joins the root trunk's two west branches, which takes the nearer one about 30
um out of its way, and the two leaves that clock bank 3 and the third macro of
bank 2 come out about 9 ps before the rest of the group at both corners. The
tree stage's own estimate shows them only about 5 ps early at FF
(``cts_groups.rpt`` against ``eco_groups.rpt``). Balancing the group before
detailed routing was tried three ways, described in the run record
group_balance: leaf sizes chosen on the tree stage's estimated wires, on a
global route made at the tree stage, and on the final global route before
detailed routing. None foresaw the routed offsets closely enough, and the last
two still left a leaf more than 5 ps early once routed.

The group is therefore trimmed on the routed database, before the ECO repair. A
leaf that drives only members, and whose members lie more than a third of the
tolerance (5 ps) from the group's median at SS or FF, takes a smaller SLVT
buffer (BUFx4 to BUFx16f), judged on extracted wires. The routing error is wire
delay, which is the same at both corners, while a buffer's delay moves about
twice as much at SS, so the size that minimizes the larger of the two offsets
is kept. The smaller cell keeps the larger one's place, and the leaf's two nets
are routed again. Every clock cell stays in SLVT, so the trimmed leaves track
the rest of the tree across corners. On the release layout (commit ``7090e6b``)
both east leaves go from BUFx16f to BUFx8, and their four macros move as the
table below gives, in ps against nominal. TT has no target and is given for reference.

.. table:: Trimmed members against nominal

   ======  ================  ===============  ======  ===================
   Corner  Before the trim   After the trim   Target  Whole group after
   ======  ================  ===============  ======  ===================
   SS      -72.0 to -71.3    -57.0 to -54.6   -60     -64.8 to -54.6
   TT      -56.8 to -56.3    -47.1 to -44.9           -48.7 to -43.5
   FF      -48.7 to -48.2    -42.3 to -40.3   -33     -42.3 to -35.6
   ======  ================  ===============  ======  ===================

Every member keeps at least 9.6 ps of its 15 ps window at SS and 5.7 ps at FF.
An earlier trim gave the same leaves slower threshold flavours of the same
footprint (LVT, then RVT), which needs no new routing. It left every member at
least 6.3 ps inside its window, but the RVT leaves slowed 7.0 ps at FF and 19.1
ps at SS, so the four macros moved from the early edge of the group at FF to
its late edge at SS, and the tree mixed flavours on its leaves (layout of
commit ``c44a49b``).

8.5 Implemented arrivals
------------------------

The arrivals on the release layout (commit ``2ff3066``), the 1.6:1 die with the chains in
clock order, are given below, as the project's clock report
(``make measure-clock``) measured them with parasitics extracted from the
routing. An arrival is taken midway between the early and late derates, and
the group is given against nominal, the mean arrival of the clk_nest flops
outside the schedule. The first routed layout (commit ``a65f8ec``) is given
beside it, and so are the release 1.1 layout with the trim of section 8.4
(commit ``7090e6b``, run release_1_1), whose 11,738 clk_nest flops outside the
schedule reach 329.1 ps at SS, 20.9 ps inside the limit, and the release 1.4
layout (commit ``0344722``, run release_1_4_record), whose 11,881 such flops
reach 334.7 ps, 15.3 ps inside it.

.. table:: Implemented arrivals on clk_nest

   ======  =========  =========  ========  ===========  ======  ==========================  ======
   Corner  Layout     Nominal    Skew      Latest sink  Target  Group, min / mean / max     Window
   ======  =========  =========  ========  ===========  ======  ==========================  ======
   SS      0344722    323.6 ps   21.8 ps   334.7 ps     -60 ps  -58.4 / -55.4 / -53.0 ps    pass
   FF      0344722    215.4 ps   20.1 ps   224.8 ps     -33 ps  -38.5 / -35.6 / -32.0 ps    pass
   SS      7090e6b    318.4 ps   29.7 ps   329.1 ps     -60 ps  -64.8 / -59.8 / -54.6 ps    pass
   FF      7090e6b    211.8 ps   24.9 ps   222.7 ps     -33 ps  -42.3 / -39.2 / -35.6 ps    pass
   SS      2ff3066    331.2 ps   24.4 ps   342.5 ps     -60 ps  -61.5 / -56.4 / -51.5 ps    pass
   FF      2ff3066    218.1 ps   19.9 ps   226.4 ps     -33 ps  -41.3 / -36.7 / -33.1 ps    pass
   SS      a65f8ec    317.1 ps   22.6 ps   328.7 ps     -60 ps  -65.4 / -61.2 / -56.2 ps    pass
   FF      a65f8ec    204.3 ps   17.2 ps   213.4 ps     -33 ps  -41.8 / -38.4 / -32.9 ps    pass
   ======  =========  =========  ========  ===========  ======  ==========================  ======

Nominal is the insertion delay of the balanced tree, and the skew is that of
the clk_nest flops outside the schedule (13,911 in release 1.0 and 11,738 in
release 1.1), against the limit of 80 ps.
Every member lies within 15 ps of its target, and both targets lie within
100 ps of nominal (60 ps at SS and 33 ps at FF). On the release layout (commit ``2ff3066``)
the latest sink is reached in 342.5 ps at SS against the limit of 350 ps,
and clk_reg reaches its 96 flops in 161.6 to 166.4 ps at SS. On the release
1.1 layout (commit ``7090e6b``) clk_reg reaches them in 172.0 to 173.9 ps at
SS, and on the release 1.4 layout (commit ``0344722``) its 97 flops in 161.4
to 164.9 ps.

8.6 Read path with and without the advance
-------------------------------------------

The slack without the advance is measured on the same layout by lengthening
each directory macro's last clock wire by its measured advance, so that the
clock reaches the macro at nominal while the clock path it shares with the
capturing registers, and with it the pessimism removal, stays as built
(scripts/read_path_slack.tcl, ``make measure-read-path``). The release layout (commit ``2ff3066``)
gave the worst setup paths below at SS, with parasitics extracted
from the routing. The S2 path runs from the macro's clock pin and the S1 path
into the macro's other inputs.

.. code-block:: text

   S2 read with the advance        57.2  g_bank[1].bank_unit.g_macro[1].ram.ram_macro to g_bank[1].bank_unit.set_buffer[178]$_DFF_P_/D
   S2 read without the advance      1.4  g_bank[1].bank_unit.g_macro[1].ram.ram_macro to g_bank[1].bank_unit.set_buffer[178]$_DFF_P_/D
   S1 into with the advance       219.5  g_bank[1].bank_unit.g_macro[0].ram.ram_macro from nest_reset_sync.second_stage$_DFF_P_/QN
   S1 into without the advance    270.4  g_bank[1].bank_unit.g_macro[0].ram.ram_macro from nest_reset_sync.second_stage$_DFF_P_/QN

Each macro's offset from nominal at both corners and the worst slack of its S2
read path at SS are listed in the table below, in ps.

.. table:: Directory macros, offsets and S2 read slack

   =============================================  ======  ======  ========  ========
   Instance                                       SS      FF      S2 with   S2
                                                                  advance   without
   =============================================  ======  ======  ========  ========
   g_bank[0].bank_unit.g_macro[0].ram.ram_macro    -61.1   -36.9      79.5      15.4
   g_bank[0].bank_unit.g_macro[1].ram.ram_macro    -61.5   -37.3     115.4      50.7
   g_bank[0].bank_unit.g_macro[2].ram.ram_macro    -52.5   -33.6      92.0      36.8
   g_bank[1].bank_unit.g_macro[0].ram.ram_macro    -53.5   -34.5      86.2      30.0
   g_bank[1].bank_unit.g_macro[1].ram.ram_macro    -53.2   -33.2      57.2       1.4
   g_bank[1].bank_unit.g_macro[2].ram.ram_macro    -53.1   -33.1      93.4      37.6
   g_bank[2].bank_unit.g_macro[0].ram.ram_macro    -58.5   -39.9     155.3      93.8
   g_bank[2].bank_unit.g_macro[1].ram.ram_macro    -60.1   -41.3      77.6      14.4
   g_bank[2].bank_unit.g_macro[2].ram.ram_macro    -51.5   -35.1      59.2       5.1
   g_bank[3].bank_unit.g_macro[0].ram.ram_macro    -53.1   -36.5     120.4      64.6
   g_bank[3].bank_unit.g_macro[1].ram.ram_macro    -59.8   -40.0     109.1      46.3
   g_bank[3].bank_unit.g_macro[2].ram.ram_macro    -59.1   -39.3     116.3      54.2
   =============================================  ======  ======  ========  ========

The advance gives the worst S2 read path 55.8 ps, its macro's 53.2 ps plus
the late derate on it, and takes 50.9 ps from the worst S1 path into the
macros, which keeps 219.5 ps. Without the advance the worst S2 path of this
layout would keep only 1.4 ps, and the layout was placed and repaired with the
advance in place. On the first routed layout (commit ``a65f8ec``) the same
measurement gave 84.6 ps with the advance and 19.9 ps without (run record of
the freeze measurements). On the release 1.1 layout (commit ``7090e6b``) the
worst S2 read path, from ``g_bank[3].bank_unit.g_macro[0]`` to its set buffer,
keeps 102.6 ps with the advance and 43.7 ps without it, and the worst S1 path
into the macros keeps 186.2 ps with it and 240.3 ps without. On the release
1.4 layout (commit ``0344722``) the worst S2 read path keeps 83.1 ps with the
advance and 22.3 ps without, and the worst S1 path into the macros 144.8 and
199.7 ps. The S2 figures rest on the macros' typical-only
views with 10% derate and are estimates.

8.7 Hold-buffer share at FF
---------------------------

Hold repair runs with the fast corner loaded and names each buffer it inserts
(``hold<N>``). The share is their area over the standard-cell area without
macros, fill, decap and tap cells, and its limit is 10%. The project's
hold-buffer report (``make measure-hold``) puts each buffer in one class by the
pins that its forward cone through buffers and inverters ends on, as listed
below. A buffer whose cone reaches several classes counts in the first of
them in the order given, which applied to 5 buffers on the layout of commit
``a65f8ec``.

.. table:: Hold-buffer classes

   =============================  =====================================================
   Class                          Endpoint pins
   =============================  =====================================================
   Macro address and write data   addr_in, wd_in, ce_in and we_in of fakeram_256x128,
                                  raddr_in, waddr_in, wdata_in, ren_in and wen_in of
                                  fakeregfile_128x64
   Scan links                     SI of the scan flops (SDF*)
   Other paths                    every other pin and output port, inputs of logic
                                  gates included
   =============================  =====================================================

The macro class is kept apart because the early clock of the directory macros
changes the hold check on their inputs. The measured classes are given below,
each with its cells, area and share of the standard-cell area. Each measured
layout has a column of its own.

.. table:: Hold buffers at FF by class

   =============================  ===============================  ===============================  ===============================  ===============================
   Class                          Layout of commit ``a65f8ec``     Release 1.0, commit ``2ff3066``  Release 1.1, commit ``7090e6b``    Release 1.4, commit ``0344722``
   =============================  ===============================  ===============================  ===============================  ===============================
   Macro address and write data   111 cells, 8.9 um2, 0.07%        133 cells, 10.7 um2, 0.09%       111 cells, 8.6 um2, 0.08%          273 cells, 23.5 um2, 0.22%    
   Scan links                     8,602 cells, 678.4 um2, 5.56%    178 cells, 13.9 um2, 0.12%       331 cells, 25.1 um2, 0.24%         307 cells, 23.4 um2, 0.22%     
   Other paths                    1,965 cells, 166.3 um2, 1.36%    2,303 cells, 191.3 um2, 1.65%    2,461 cells, 194.5 um2, 1.84%      1,562 cells, 137.0 um2, 1.30%  
   All hold buffers               10,678 cells, 853.6 um2, 7.00%   2,614 cells, 216.0 um2, 1.87%    2,903 cells, 228.2 um2, 2.16%      2,142 cells, 183.9 um2, 1.75%  
   Standard cells                 81,418 cells, 12,193.0 um2       73,773 cells, 11,578.8 um2       68,139 cells, 10,547.8 um2         68,910 cells, 10,532.1 um2
   =============================  ===============================  ===============================  ===============================  ===============================

The share is 1.87% against the limit of 10% on the release 1.0 layout (commit
``2ff3066``) and 2.16% on the release 1.1 layout (commit ``7090e6b``), where 18
buffers reach several classes, and 1.75% on the release 1.4 layout (commit
``0344722``), where 11 do. On the first routed
layout scan links held 81% of the buffers, since a link has no logic between
its two flops and its chain had been stitched by location before the tree
existed. Stitched again in clock order (section 10), the links kept the whole
clock path of their leaf in common, and 178 buffers remain on them. Of the
133 buffers of the macro class, 113 feed the buffer macros, which stay at
nominal (write data 62, write address 30, read address 21). The other 20 feed
the directory macros' write data, which still need 50 ps of hold less the
advance (section 8.3); none lies on a directory macro address or enable.

8.8 Worst paths
---------------

The project's path report (``make measure-paths``) lists the ten worst setup
paths of the functional mode at SS and its ten worst hold paths at FF, one path
for each endpoint pin, and the worst setup and hold path of the shift mode at
SS, TT and FF. Each mode and corner is timed in a session of its own, with the
mode's constraints, the corner's libraries and the sign-off command's SPEF of
that corner where one is given, or else with parasitics extracted from the
routing. The parasitics are loaded before the constraints, so that the port
budgets count from the register nearest the mean clock arrival of the routed
tree, as in sign-off. Recovery and removal at the reset pins are not listed.

Each path is split into the parts in the table below, all in ps.

.. table:: Parts of a path

   =======  ===================================================================
   Part     Content
   =======  ===================================================================
   Launch   clock arrival at the launching register or macro, and for an input
            port at the register that its budget counts from
   Capture  clock arrival at the capturing register, and for an output port at
            the register that its budget counts from
   CRPR     pessimism removed on the clock path that launch and capture share
   Clock    Launch - Capture - CRPR for setup, Capture - Launch - CRPR for
            hold, which takes time from the path where it is positive
   Port     input delay with the external driver, and output delay
   Macro    clock-to-output of a launching SRAM macro
   Cell     standard-cell arcs, the launching register's clock-to-output
            included
   Wire     net arcs from driver pin to load pin
   Levels   logic cells on the data path, with the buffers and inverters among
            them
   Check    setup or hold time at the endpoint
   Unc.     clock uncertainty
   =======  ===================================================================

The setup slack is the time from the launch edge to the capture edge (or a max
delay bound) less Unc., Check, Clock, Port, Macro, Cell and Wire, and the hold
slack is Port + Macro + Cell + Wire less Clock, Check and Unc. The report stops
where the parts miss the timer's slack by more than 0.05 ps. A net's load
counts in the delay of the cell that drives it, so Wire holds only the net's
own delay.

A path takes the first class of the table below that applies. The data path is
Macro + Cell + Wire.

.. table:: Path classes

   ============  ===============================================================
   Class         Rule
   ============  ===============================================================
   macro access  a macro launches, and Macro is at least 50% of the data path
   clock         Clock is at least 50% of the data path for setup, or of
                 Clock + Check + Unc. for hold
   wire          Wire is at least 20% of the data path
   scan link     a register launches, the endpoint is the SI pin of a scan flop
                 (``SDF*/SI``), and every cell between them is a buffer, an
                 inverter or a hold buffer (``BUF*``, ``INV*``, ``CKINV*``,
                 ``HB*``), so that Levels equals its buffers and inverters
   logic depth   every other path, given with its logic levels
   ============  ===============================================================

A macro path counts as limited by its access only where the access takes most
of it. The wire share of 20% is high for this kit, in which the net arcs took
1.0% to 8.1% of the data path on the 400 worst functional setup paths at SS on
the layout of commit ``c44a49b``.

A scan link has no logic to lengthen its hold path, so its hold slack is the
launching flop's clock-to-output against the hold time and uncertainty, and
only a hold buffer adds to it. A scan link whose clock or wire part reaches its
share keeps that class. On the release 1.1 layout (commit ``7090e6b``, read on
its sign-off SPEF) the ten worst functional hold paths at FF are scan links
with 14.0 to 14.5 ps of slack, and so is the worst shift hold path at SS, TT
and FF. On the release 1.4 layout (commit ``0344722``, run release_1_4_record,
read on its sign-off SPEF) the report classes them as scan links: the ten
worst functional hold paths at FF, with 13.0 to 14.3 ps, and the worst shift
hold path at SS, TT and FF (36.3, 22.1 and 13.0 ps). The report stops where a scan pin pattern matches no input pin of the
layout, or where the buffer patterns match no cell of it, because either would
leave every scan link classed as logic depth.

Each start and end point is given with its unit, the module of the top
module's instance that holds it (section 4), with the index of its generate
scope (``g_bank[1].bank_unit`` is ``directory_bank[1]``). Registers of the top
module itself count for snoop_agent.

The router's timer captures an output budget at its register's early clock
arrival for setup, where the sign-off command's timer took the launch arrival
on the layout of commit ``c44a49b``. Output setup paths therefore read lower in
the report by their Clock figure, 46 ps for the worst shift setup path at SS on
that layout. The report fails on a database without routing, a SPEF that
cannot be read, a loaded driver without parasitics, a scan pin or buffer
pattern that matches nothing in the layout, or fewer paths than asked for.
``make measure-selftest`` shows the first two and both patterns.

9. Power
========

The grid uses M1 to M7 only. Rails run on M1 and M2 along the rows. Straps run
on M5 and M6 over cells and macros, with M5 meeting the macros' M4 supply pins,
and on M7, whose straps are the block's supply pins. M8 and M9 belong to the
top, which carries its power on them over the block. The block draws nothing
there and signal routing stays on M1 to M7.

Static IR drop is analysed with the feed points on the M7 pins where the top's
M8 straps cross them, at the M8 pitch that the integration notes, section 5,
assume for the top. The SRAMs have no characterized power, and the macros are
taken at estimated powers, as below.

.. table:: Macro power

   ==================  =====  ===========  =========  ================
   Macro               Count  Each         Total      At 0.7 V
   ==================  =====  ===========  =========  ================
   fakeram_256x128     12     3.0 mW       36.0 mW    51.4 mA
   fakeregfile_128x64  4      1.2 mW       4.8 mW     6.9 mA
   Macro field                             40.8 mW    58.3 mA
   ==================  =====  ===========  =========  ================

One directory macro draws 4.3 mA, and the M5 strap pitch over the macros is
sized for the field's 58 mA. The standard-cell power comes from the activity of
the sustained workload run (section 11). The limit is 3% of the supply on each
rail, 21 mV at 0.7 V. The block's drop is counted from its M7 pins, and the
top's drop to those pins adds to it.

10. Test
========

All flops are scan flops except the first stage of each reset synchronizer,
whose asynchronous clear has no scan equivalent in the kit. The flops are swapped for their scan
versions after the floorplan, and sixteen chains are stitched by location after
the first global placement. Fifteen balanced chains hold the clk_nest flops and
one holds the clk_reg flops. No chain ends on a synchronizer's first stage. The
kit's scan flop has only an inverted output, and the value shifted through a
chain inverts at each stage. The scan shift simulation allows for it.

Once the clock trees are built, the chains are stitched again in clock order.
Each domain's tree is walked from its port, the flops of one clock net follow
each other, the branches of one buffer stay together, and sibling branches are
visited in falling arrival, so that a link between branches launches no
earlier than it captures. The walk is cut into the same balanced chains on the
same ports. A link inside one leaf keeps the whole clock path in common and
needs no hold buffer at FF, where a link between distant leaves pays the
derates of its unshared clock path. The stitch took the hold buffers on scan
links from 8,602 to 186 (section 8.7, run record of the clock-order stitch).

In shift mode ``test_mode`` selects ``clk_scan`` at both clock roots, the reset
synchronizers are bypassed, and ``scan_en`` holds the clock gates open through
its test enable. ``scan_en`` is buffered as a tree. The scan ports are
``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge, with 3.0 ns of
input and output delay on clk_scan.

11. Verification
================

11.1 Reference model
--------------------

A reference model, written from the interface specification alone before the
RTL, holds the agent's architectural state: directory contents by set and way,
live transactions, expected L2 commands and expected data beats. It predicts
every partial response, directory-visible effect, L2 command and data ring
beat.

11.2 Testbench
--------------

The self-checking top-level testbench is written from the interface
specification by an engineer other than the RTL's authors. It checks each
partial response four cycles after its flit, in order, against the model, and
allows RETRY only where the interface specification allows one for that snoop.
The testbench in tb/ is held as released. Its runs are listed in the table
below, and ``make sim`` runs each of them in Verilator and in the simulator.

.. table:: Testbench runs

   ========================  ==========================================================
   Run                       Exercises
   ========================  ==========================================================
   +test=workload            one snoop per cycle from other cores to distinct lines,
                             combined responses up to 32 cycles, updates and
                             interventions alongside, prints FIGURE lookups_per_cycle
   +test=collide             snoops, writes and updates meeting on one line, and entry
                             reuse in the cycle of a combined response, then the
                             update_livelock stage: an update under a READ of its
                             line every other cycle, accepted after 16 refusals
   +test=stride              a 512 B stride to one bank with updates pending, then
                             the write_order stage: writes to two sets of one bank
                             applied in arrival order and within 36 cycles
   +test=ecc                 single and double errors injected through the registers,
                             a single error at every bank, way and bit (1,440 cases,
                             with clk_reg at 2 ns during the sweep), scrub kept to its
                             own set, four scrubs queued at once and a fifth dropped,
                             refresh, unused state codes and the counters, then the
                             refresh_wait and refresh_once stages
   +test=exhaust             slots, write-buffer and command places and credits used up
                             with the L2 not ready, places above the 32nd held behind
                             refreshes, then recovery
   +test=own                 own-core requests racing other cores' snoops, then the
                             drain_update stage: an own update accepted in the cycle
                             a command becomes queued sets no drain flag
   +test=reset_nest          nest reset alone in mid-traffic, a pulse between two
                             edges, then a snoop and an update in the first cycle
                             allowed, and one-cycle nest resets stepped across the
                             ring side's capture of a read's answer, then the
                             reset_pulse_traffic stage: a one-cycle reset under
                             supplier claims, with every slot and place free after it
   +test=reset_reg           register ring reset alone in mid-traffic, accesses across
                             both resets, and a frame cut by the release whose data
                             word reads as a request header with no word after it,
                             then the reset_frame stage
   +test=cases               the directed scenarios of the design review and of the
                             protocol models' counterexamples
   +test=random +seed=1      constrained-random mix checked against the model
   +test=random +seed=2      the same with another seed
   +test=scan                test mode with ``scan_en`` at 0, both domains on clk_scan
                             while clk_nest and clk_reg run: each reset pin asserting
                             between two edges and released without its synchronizer
                             (interface specification, section 9.3), a register read,
                             and an update captured by one pulse, held with the clock
                             stopped and taken by the next
   ========================  ==========================================================

The sustained workload must measure at least 1.0 lookups per cycle, and its
activity gives the standard-cell power of section 9. The sign-off command
takes twelve runs, so each stage goes on after the run named above. A stage
also runs alone, as in ``make sim-verilator TB_RUNS=+test=write_order``.

The chains are stitched in the layout, so the RTL has none. The scan run
therefore keeps ``scan_en`` at 0, which also lets it pass on the final netlist,
where a cycle with ``scan_en`` at 1 would shift the chains. Shifting is checked
on the netlist by the scan shift simulation (section 11.4).

11.3 Protocol models
--------------------

The coherence protocol and the pipeline that reads and writes its state are
model-checked in Murphi, by ``make model`` outside CI. The message model holds
several cores, the ring and two lines, with all states, types, partial and
combined responses, and each core's L2 with its promises and a queue of
commands that a non-ready L2 holds back. A message that a state does not expect
is an error. It checks that a line has at most one M or T owner and at most one
supplier, that data values are right, that a core never reads an older value of
one line after a newer value of another written later through a barrier, and
that nothing deadlocks. The pipeline model follows S0 to S4 cycle by cycle with
the in-flight table, update queue, write buffer, command queue and bank
arbitration, at the smallest sizes at which requests collide, with only the
stalls and bypasses that the interface specification states.

Each rule that the second review of the plan added can be switched off in the
models, and ``make model-counterexamples`` expects each such variant to fail.

Both models take the kept refresh start of the interface specification,
section 6.6, and the cycle model takes the line reservation of section 6.3 at
a count of two refusals, with a bounded-wait check of 7 cycles that fails
without it. The cycle model
checks the wait as an invariant at its own scale: a refresh start lost in S3 is
made within 3 cycles that have a free place, which stands for the 30 cycles of
the specification, since its combined responses are processed at most 3
cycles after S3. Its switch ``WITHOUT_REFRESH_KEPT``, which drops a lost start
as release 1.1 did, fails that invariant in 11 steps. Within its budget of
four snoops the model reaches a loss to a combined-response command only, so
the wait for a freed place is not bounded by any check, and the message
model, which has no cycles, checks only that a waiting refresh always starts.
The figure of 30 cycles is derived, not checked by a model, and no model
shows a stream of commands without end. The testbench run +test=refresh_wait
measures it instead.
Each counterexample is also a directed scenario of +test=cases. What each model
leaves out is recorded beside the models.

11.4 Sign-off
-------------

Sign-off is the ``signoff`` command, configured in signoff/snoop_agent.toml on
top of the locked limits. CI runs the command's lock, design and bench checks
and its early check of the placed design, and the flow through global placement
with an equivalence check of that netlist against the RTL. ``make signoff``
rebuilds the block to GDS and runs all checks at the slow and fast corners in
both modes. The project's own scripts measure what the command does not:
insertion delay, skew, the schedule of section 8 with the read paths with
and without the advance, the hold-buffer share by class, the SLVT share and
the utilization. The worst paths of section 8.8 are listed for the release
record. They also run a scan shift simulation through
every chain and a four-state simulation in which no control output is unknown
after reset. Each miss stands in signoff/pending with its figure until it is
met.

11.5 Unreached branch
---------------------

One branch of the RTL is not reached by the testbench, and it cannot be
reached with the clocks of the interface specification. In its START state the
ring slave raises a new request only when the synchronized acknowledge has
been sampled low at two ``clk_reg`` edges in a row, and it otherwise waits
there. The nest side lowers its acknowledge at the third ``clk_nest`` edge
after the request falls (two synchronizer stages and the acknowledge flop),
also during a nest reset, so within 3.5 ns, which is less than one ``clk_reg``
period. The ring side then sees the acknowledge quiet from the third
``clk_reg`` edge after the request fell. The request falls in one of three
ways:

- in RELEASE, after the acknowledge was seen, and RELEASE itself waits until
  the acknowledge is quiet;
- at edge w, when a nest reset is seen in WAIT or RELEASE. The response frame
  leaves in the two cycles after edge w + 1, and the master sends the next
  request only after the response has returned (interface specification,
  section 8.1), so its header is taken at edge w + 4 at the earliest and START
  is reached at w + 6;
- at edge R0 + 1 at the latest, when a register ring reset clears the slave.
  Words are taken from the cycle that ends at edge R0 + 2, so START is reached
  at R0 + 4 at the earliest, which is the third edge after the fall.

In each case the acknowledge is quiet when START is reached. The wait is kept
as a guard, for a ``clk_reg`` period shorter than four ``clk_nest`` periods.

A second branch of the ring slave is not reached by the bench: the return from HEADER to IDLE when the cycle after a header to
this core carries no word, as a frame cut by another stop's register ring
reset does (interface specification, section 7, ring rule 6). The frame cut
by this block's own reset, through which an earlier bench reached it, is now
dropped whole, and no bench run sends a header to this core that another
stop's reset cut. The branch is reachable, so its miss is a gap of the bench,
listed as open (branch coverage 352 of 354, sign-off run of release 1.4).
