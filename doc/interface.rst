.. ============================================================================
.. interface.rst - ports, encodings and ordering rules of snoop_agent
.. ============================================================================

==============================
snoop_agent interface
==============================

1. Overview
===========

The snoop agent answers ring snoops on behalf of one core's 1 MB, 8-way L2
with 128-byte lines. It keeps a shadow of the L2 tags and coherence states,
answers every snoop flit with a partial response exactly four cycles after the
flit is on the port, acts on the combined response, and supplies lines from the
L2 to the data ring through a 32-line intervention buffer.

Cycle numbers in this document count rising edges of ``clk_nest``. A signal is
"on the port in cycle n" when it is sampled at the edge that ends cycle n. The
parameter ``INFLIGHT_DEPTH`` (D below, default 32, legal 16 to 48) sets the
sizes given in the table below.

.. table:: Sizes

   ===========================================  ===========  =========
   Structure                                    Size         At D = 32
   ===========================================  ===========  =========
   In-flight table                              D            32
   Update queue                                 16           16
   Places for directory writes and L2 commands  D + 16       48
   Intervention buffer                          32 lines     32
   Refresh table                                4 sets       4
   Scrub queue                                  4 sets       4
   ===========================================  ===========  =========

The places are sized for the whole time one is held (section 6.4). A snoop
reserves its place in S3, cycle 3 after its flit, and a place freed at the end
of a cycle can be reserved in the next. With the combined response on the port
in cycle 32 after the flit, it is processed in cycle 33, and a command pushed
then is on the L2 port from cycle 34, since the head register is loaded in the
processing cycle when no command waits. The place is out of use from cycle 4
until the later of cycle 34 and cycle 35, plus one cycle for each cycle that the
L2 stalls its command or that its write waits for its bank. At one snoop per
cycle the 48 places, one of them taken by the snoop in S3, therefore cover 16
cycles of L2 stall or 15 cycles of bank wait, with none to spare. A stream of
snoops that hit and change state is retried for lack of a place only when the
stall or the wait is longer, or comes more often. Writes held behind a refresh
(section 6.6) keep their places until the refresh ends, so while a refresh
waits for its REFRESH updates, other snoops that need a place can be retried
for lack of one, command-only READ hits on T lines included.

2. Ports
========

All ports are on ``clk_nest`` unless the table says otherwise. The ports are
listed by edge in the table below.

.. table:: Ports

   ======  ====================  ===  =====  ==========================================
   Edge    Port                  Dir  Bits   Function
   ======  ====================  ===  =====  ==========================================
   SW      clk_nest              in   1      nest clock, 1.176 ns
   SW      rst_nest_n            in   1      nest reset, active low, asynchronous
   west    ring_snoop_valid      in   1      snoop flit present
   west    ring_snoop_flit       in   128    snoop flit (section 3.1)
   west    ring_cresp_valid      in   1      combined response present
   west    ring_cresp            in   32     combined response (section 3.3)
   west    ring_presp_valid      out  1      partial response present
   west    ring_presp            out  32     partial response (section 3.2)
   west    ring_data_valid       out  1      data ring beat present
   west    ring_data_beat        out  288    data ring beat (section 3.6)
   west    ring_data_credit      in   1      one beat credit returned
   east    l2_update_valid       in   1      L2 update present
   east    l2_update             in   64     L2 update (section 3.4)
   east    l2_update_ready       out  1      L2 update accepted in this cycle
   east    l2_intervene_valid    out  1      L2 command present
   east    l2_intervene          out  64     L2 command (section 3.5)
   east    l2_intervene_ready    in   1      L2 command accepted in this cycle
   east    l2_data_valid         in   1      L2 data beat present
   east    l2_data               in   256    L2 data beat
   north   clk_reg               in   1      register ring clock, 10 ns
   north   rst_reg_n             in   1      register ring reset, active low
   north   reg_in_valid          in   1      register ring word in (clk_reg)
   north   reg_in                in   16     register ring word in (clk_reg)
   north   reg_out_valid         out  1      register ring word out (clk_reg)
   north   reg_out               out  16     register ring word out (clk_reg)
   south   core_id               in   4      this core's number, static
   south   clk_scan              in   1      scan shift clock, 10 ns
   south   test_mode             in   1      1 selects clk_scan, bypasses resets
   south   scan_en               in   1      scan shift enable
   south   scan_in               in   16     scan chain inputs
   south   scan_out              out  16     scan chain outputs
   ======  ====================  ===  =====  ==========================================

``clk_nest`` and ``rst_nest_n`` enter at the south-west corner. ``clk_reg`` is
asynchronous to ``clk_nest``. In functional mode ``test_mode`` and ``scan_en``
are 0, and ``scan_out`` is driven low until the chains are stitched.

Transfers with a valid and a ready take place in a cycle in which both are 1.
A sender keeps valid and the payload unchanged from the cycle valid rises
until the transfer. Ports with a valid and no ready (snoop, combined
response, partial response, L2 data, data ring beat) transfer in every cycle
in which valid is 1.

3. Encodings
============

3.1 Snoop flit
--------------

A snoop flit carries a ring tag, a transaction type and a 51-bit physical
address (PA). Its fields are given in the table below.

.. table:: Snoop flit fields

   ========  =============  ====================================================
   Bits      Field          Meaning
   ========  =============  ====================================================
   11:0      tag            ring tag: [11:8] requester core, [7:0] transaction
   15:12     type           transaction type (table below)
   66:16     pa             physical address PA[50:0]
   127:67    reserved       ignored
   ========  =============  ====================================================

The line address is PA[50:7]. The directory tag is PA[50:17] (34 bits), the
set is PA[16:7] (10 bits), the bank is PA[8:7] and the set within the bank is
PA[16:9]. PA[6:0] is ignored. A snoop is an own-core snoop when tag[11:8]
equals ``core_id``.

The transaction types are coded as in the table below.

.. table:: Transaction types

   ====  =========  ===========================================================
   Code  Name       Requester's intent
   ====  =========  ===========================================================
   1     READ       read a shared copy
   2     RFO        read with intent to modify (all other copies invalidated)
   3     UPGRADE    upgrade a held shared copy to M without data
   4     CASTOUT    write a modified or tagged line back to memory
   ====  =========  ===========================================================

Any other code is reserved. A snoop with a reserved type is answered NULL,
takes no entry, does not read its bank and changes nothing.

3.2 Partial response
--------------------

Each snoop flit on the port in cycle n has its partial response on the port in
cycle n + 4, in the same order as the flits. The fields are listed below.

.. table:: Partial response fields

   ========  =========  ========================================================
   Bits      Field      Meaning
   ========  =========  ========================================================
   11:0      tag        ring tag of the snoop
   14:12     resp       response code (table below)
   15        reserved   0
   19:16     core       ``core_id``
   31:20     reserved   0
   ========  =========  ========================================================

The response codes are given below. The three claims rank M over T over SL.

.. table:: Response codes

   ====  ==========  ==========================================================
   Code  Name        Meaning
   ====  ==========  ==========================================================
   0     NULL        no copy, an own-core snoop, or nothing to report
   1     SHARED      holds a copy and does not claim supply
   2     CLAIM_SL    claims supply from SL
   3     CLAIM_T     claims supply from T
   4     CLAIM_M     claims supply from M
   7     RETRY       the transaction must be retried
   ====  ==========  ==========================================================

3.3 Combined response
---------------------

The combined response is broadcast by the ring. The fields are listed below.

.. table:: Combined response fields

   ========  =========  ========================================================
   Bits      Field      Meaning
   ========  =========  ========================================================
   11:0      tag        ring tag of the transaction
   13:12     outcome    0 RETRY, 1 GOOD with memory or no data, 2 GOOD with a
                        cache supplying, 3 reserved (taken as RETRY)
   15:14     reserved   ignored
   19:16     supplier   supplying core when outcome is 2
   31:20     reserved   ignored
   ========  =========  ========================================================

A combined response whose tag matches no live entry is ignored.

3.4 L2 update
-------------

The L2 reports every change of its tags and states through the update port.
The fields are listed below.

.. table:: L2 update fields

   ========  =========  ========================================================
   Bits      Field      Meaning
   ========  =========  ========================================================
   1:0       kind       0 ALLOCATE, 1 EVICT, 2 STATE, 3 REFRESH
   11:2      set        set, PA[16:7]
   14:12     way        way
   48:15     tag        tag, PA[50:17]
   52:49     state      new state (section 4.1)
   63:53     reserved   ignored
   ========  =========  ========================================================

ALLOCATE, STATE and REFRESH write the way with the given tag and state. EVICT
writes the way with the given tag and state I. REFRESH is the L2's answer to a
refresh command (section 6.6). Every update is applied unconditionally, after
all earlier updates to the same set.

3.5 L2 command
--------------

The agent sends the L2 commands listed below, in the order in which they
were pushed: a command of a combined response in the cycle that processes it,
and a REFRESH in the cycle in which its refresh starts (section 6.6). A
refresh that waits therefore sends its REFRESH after the commands pushed while
it waited, up to 30 of them. A command is on the port from the cycle after its
push when none waits, and otherwise from the cycle after the L2 accepts the one
before it.

.. table:: L2 command fields

   ========  =========  ========================================================
   Bits      Field      Meaning
   ========  =========  ========================================================
   1:0       kind       0 SUPPLY, 1 STATE, 2 REFRESH, 3 reserved
   11:2      set        set
   14:12     way        way (0 for REFRESH)
   48:15     tag        tag (0 for REFRESH)
   52:49     state      new state of the line in the L2 (0 for REFRESH)
   57:53     slot       intervention buffer slot (SUPPLY only, else 0)
   63:58     reserved   0
   ========  =========  ========================================================

SUPPLY asks the L2 to return the line's four data beats and then set the
line's state. STATE only sets the state. REFRESH asks the L2 to rewrite every
way of the set through the update port.

The L2 answers every SUPPLY with four beats on ``l2_data_valid`` and
``l2_data``, beat 0 first, in the order of the SUPPLY commands. Beats of two
lines never interleave. Gaps between beats are allowed.

3.6 Data ring beat
------------------

A supplied line leaves as four beats of 288 bits, beat 0 first. The fields are
listed below.

.. table:: Data ring beat fields

   ========  ===========  ======================================================
   Bits      Field        Meaning
   ========  ===========  ======================================================
   11:0      tag          ring tag of the transaction being supplied
   15:12     destination  requester core, tag[11:8]
   17:16     beat         beat number, 0 to 3
   21:18     source       ``core_id``
   31:22     reserved     0
   287:32    data         the L2's beat, unchanged
   ========  ===========  ======================================================

Each beat sent uses one credit. Each cycle with ``ring_data_credit`` at 1
returns one credit. A beat is sent only while the beats sent and not yet
credited are fewer than the value of the CREDIT_INIT register (section 8).
The nest reset clears the count of beats not yet credited, so the agent
starts with CREDIT_INIT credits, and a write to CREDIT_INIT takes effect at
once. Lines are sent in the order in which their last beat arrived from the
L2, one beat per cycle, and the beats of one line are sent without another
line's beats between them. The first beat of a line is on the data ring four
cycles after its last beat was on ``l2_data``, when no other line waits and a
credit is free.

4. Coherence
============

4.1 States
----------

The shadow directory holds one 4-bit state for each way, coded as below.

.. table:: State codes

   ====  =====  ============================================================
   Code  State  Meaning
   ====  =====  ============================================================
   0     I      invalid
   1     S      shared, clean or dirty, never supplies
   2     SL     shared-last, clean, supplies when no M or T copy exists
   3     T      tagged: dirty, may be shared, supplies, owns the write-back
   4     M      modified: the only copy, dirty, supplies
   ====  =====  ============================================================

Codes 5 to 15 are unused. A way read with an unused code is treated as an
uncorrectable error (section 6.5). At most one cache holds a line in M, T or
SL, so exactly one cache, or memory, supplies each line.

4.2 Partial response
--------------------

The partial response of a snoop from another core depends on the type and the
state found for the line, as given below. The state is that of the way whose
raw tag equals the snoop's tag; with no such way the state is I.

.. table:: Partial responses to other cores' snoops

   =========  ======  ========  ========  ========  ========
   Type       I       S         SL        T         M
   =========  ======  ========  ========  ========  ========
   READ       NULL    SHARED    CLAIM_SL  CLAIM_T   CLAIM_M
   RFO        NULL    SHARED    CLAIM_SL  CLAIM_T   CLAIM_M
   UPGRADE    NULL    SHARED    SHARED    SHARED    SHARED
   CASTOUT    NULL    SHARED    SHARED    SHARED    SHARED
   =========  ======  ========  ========  ========  ========

An own-core snoop is answered NULL. Any response above becomes RETRY for one
of the causes in section 5.3.

4.3 Combined response
---------------------

On a GOOD combined response of another core's snoop the agent changes its
directory and sends the L2 a command, as given below. "Chosen" means that the
outcome is 2 and the supplier field equals ``core_id``. The state is the one
found by the snoop.

.. table:: Actions on a GOOD combined response

   =========  =======  =============  =========  ===============================
   Type       State    Chosen         New state  L2 command
   =========  =======  =============  =========  ===============================
   READ       S, I     either         no change  none
   READ       SL       yes            S          SUPPLY, state S
   READ       T        yes            T          SUPPLY, state T
   READ       M        yes            T          SUPPLY, state T
   READ       SL T M   no             no change  none
   RFO        I        either         no change  none
   RFO        S        either         I          STATE, state I
   RFO        SL T M   yes            I          SUPPLY, state I
   RFO        SL T M   no             I          STATE, state I
   UPGRADE    I        either         no change  none
   UPGRADE    S SL T   either         I          STATE, state I
   UPGRADE    M        either         I          STATE, state I
   CASTOUT    any      either         no change  none
   =========  =======  =============  =========  ===============================

A RETRY combined response changes nothing. The directory write of a combined
response is conditional: it changes the way recorded by the snoop only if that
way, judged after single-error correction, still holds the snoop's tag with a
state other than I when the write reaches the bank. A write that finds
otherwise leaves the set unchanged.

4.4 Own-core transactions
-------------------------

An own-core snoop takes an in-flight entry like any other and is answered
NULL. On a RETRY combined response its entry is freed. On a GOOD combined
response its entry stays live and blocks the line until the L2 sends the
update that names the line (same set and tag, any kind but REFRESH); the entry
is freed in the cycle that update is accepted. A REFRESH update only restates
the set and never frees the entry. From the GOOD combined response on, the
entry does not hold back an update that names its line, REFRESH updates
included, except that the update is not accepted while any L2 command is
queued and not yet accepted (section 6.3). The L2 then
has taken every invalidation that was queued before the core's request
completed, and it uses the request's data only after the update is accepted
(section 7).

5. Snoop pipeline
=================

5.1 Stages
----------

A flit on the port in cycle 0 passes the stages below. The partial response is
on the port in cycle 4.

.. table:: Pipeline stages

   =====  =====  ==================================================================
   Stage  Cycle  Work
   =====  =====  ==================================================================
   S0     0      flit sampled at the west edge
   S1     1      decode; bank address and enable; collision check and allocation
   S2     2      directory read, 8-way raw tag compare, state select, ECC syndromes
   S3     3      retry merge, response encode, reservations, entry update
   S4     4      partial response on the port
   =====  =====  ==================================================================

5.2 Collision check
-------------------

In S1 the snoop's line address is compared with every live in-flight entry,
every update-queue entry, every place that holds a write and the line
reserved by a waiting L2 update (section 6.3). A snoop that finds its line
there, or finds the table full, is answered RETRY. A snoop
retried in S1 (reset or initialization, a reserved bank, a collision or a full
table) takes no entry. One retried in S3 frees the entry it took.

An entry allocated by a snoop in S1 in cycle n is seen by a snoop in S1 in
cycle n + 1. An entry freed in S3 is still seen by the snoop in S1 in that
cycle. A combined response on the port in cycle c frees its entry at the end
of cycle c + 1, and a snoop in S1 in cycle c + 1 (on the port in cycle c) can
take that entry. A snoop to the same line in S1 in cycle c + 1 still collides.
Entries, queue entries and places stay visible to the check until their write
is in the macro.

Of two snoops to one line whose flits are one or two cycles apart, the second
is therefore answered RETRY when the first took an entry.

5.3 Retry causes
----------------

A snoop is answered RETRY for each cause in the table below, and holds no
entry after S3 (section 5.2). The cause is counted in the register given.

.. table:: Retry causes

   ===================================================================  ===============
   Cause                                                                Counter
   ===================================================================  ===============
   nest reset or directory initialization in progress                   RETRY_INIT
   line found in the in-flight table, update queue, a place's write,    RETRY_COLLIDE
   or reserved by a waiting L2 update
   in-flight table full                                                 RETRY_FULL
   bank reserved for a waiting write (section 6.2)                      RETRY_BANK
   ECC error or unused state in any way of the set, or set in refresh   RETRY_ECC
   supplier claim with no free buffer slot                              RETRY_RESOURCE
   write or L2 command needed with no free place                        RETRY_RESOURCE
   write or L2 command needed while a refresh waits (section 6.6)       RETRY_RESOURCE
   own-core snoop while an L2 command is not yet accepted               RETRY_OWN
   own-core UPGRADE or CASTOUT when the directory holds no valid copy   RETRY_OWN
   ===================================================================  ===============

When several causes hold, the first one in the table is counted. For the
own-core rule, a command counts as not yet accepted from the cycle after its
combined response is on the port, so a command pushed in the own snoop's S3
cycle already retries it. A REFRESH counts from the cycle after its start, so
an own-core snoop in S3 in the cycle in which a waiting refresh starts is not
retried for it. A REFRESH changes no line in the L2, so this opens no hazard. A snoop with a
reserved type is never retried.

The own-core rules close two hazards. An own-core snoop could otherwise pass
an invalidation of its line that waits to be sent to the L2, and its L2 would
then gain ownership with old data. Queued invalidations of other lines could
also let the core read new data and then an old copy of another line after a
barrier. With the rule, every invalidation for the core's L2 is accepted by
the L2 before any later request of the core can complete (section 7).

An own-core snoop answered RETRY while an L2 command is not yet accepted,
whatever cause is counted, sets a drain flag, and so does an update that the
own-core exception of section 6.3 holds back for an unaccepted command, so
that other cores' hits cannot keep L2 commands queued for ever. An update
accepted in a cycle is not held back in that cycle and sets no flag, even
where a command becomes queued in it. While the flag is set, a snoop
from another core that would reserve a place (section 6.4) is answered RETRY
and counted in RETRY_RESOURCE. The flag does not hold back a refresh start
(section 6.6), of which there are at most four at a time, and a waiting refresh
holds back the same reservations whether the flag is set or not. The flag
clears when an own-core snoop of a defined type is answered other than RETRY,
or 256 cycles after it was set. Setting the flag in the same cycle as a clear,
or while it is set, restarts its 256 cycles.

6. Directory
============

6.1 Organisation
----------------

Each of the four banks holds 256 sets in three 256x128 macros read together
(384 bits, 360 used). Way w occupies bits [45w+44:45w] of the concatenation
{macro 2, macro 1, macro 0}. Bits 383:360 are written 0 and ignored. The fields
of a way are listed below.

.. table:: Way fields

   ======  ========  ==========================================
   Bits    Field     Meaning
   ======  ========  ==========================================
   33:0    tag       PA[50:17]
   37:34   state     section 4.1
   44:38   check     SEC-DED check bits c[6:0] over bits 37:0
   ======  ========  ==========================================

The check bits follow an extended Hamming code. Data bit j (0 to 37) takes the
j-th integer, counting from 3, that is not a power of two, as its position
p(j) (so p(0) = 3, p(1) = 5, p(2) = 6, p(3) = 7, p(4) = 9). Check bit c[i] for
i from 0 to 5 is the XOR of the data bits whose position has bit i set. c[6]
is the XOR of all 38 data bits and c[5:0]. An all-zero way is therefore a
valid invalid way.

On a read, the syndrome is s[i] = c[i] XOR the recomputed c[i], and the
parity is the XOR of all 45 bits. Zero syndrome and parity is clean. Odd
parity is a single error, at position s (s = 0 names c[6]), which is
correctable if s is 0, a power of two or a data position, and uncorrectable
otherwise. Even parity with a nonzero syndrome is a double, uncorrectable
error.

6.2 Bank access
---------------

Outside reset and initialization, a snoop of a defined type reads its bank in
S2 whether or not it collides, so the bank's address and enable come from
registers (the S0 register, the reset and initialization state and the bank's
reservation) and do not wait for the collision check. A bank is free in any
cycle in which the snoop in S1 does not address it (a reserved-type snoop, or
one in reset or initialization, addresses none). Every directory write is a
read-modify-write of the whole set: the set is read in one free cycle of the
bank and written in a later one. A write that has waited 16 cycles reserves its
bank for its read and write cycles, and a snoop that addresses the bank in
those two cycles is answered RETRY without reading it. The wait is counted in
refused cycles in a row from when the write becomes the oldest waiting for its
bank, which is when every older write of the bank, update or place, and every
scrub that the bank took before it, is in the macro and, for an update, every
older update has been handed to its bank. It is counted for the read and for
the write apart, and a read made in a reserved cycle also reserves its write
cycle. The reservation is registered one cycle ahead, so the bank enable never
waits for logic in S1. A write is therefore in the
macro at the latest 36 cycles after it becomes the oldest waiting for its bank.
Within that bound, how soon a free cycle is used is left to the design. Updates
are handed to the banks in the order they were accepted, for all banks
together, so an update can also wait behind an earlier update of another bank
before it becomes the oldest waiting for its own.

A write encodes afresh only the way that it changes. Other ways with a single
error are written corrected. Ways with an uncorrectable error or an unused
state code are written back exactly as read, check bits included.

Writes to one set are applied in the order they entered the update queue or
their place, and an update accepted in a cycle counts as older than a write
entering its place in that cycle. A combined-response write that enters its
place while its set is in refresh (section 6.6) counts as entering when the
refresh ends, so updates and writes of other sets pass it until then. The
design keeps this order for the whole bank. Combined-response writes are
conditional (section 4.3), so their order against updates of other lines does
not matter.

6.3 Update queue
----------------

``l2_update_ready`` is a registered output. It is 1 in cycle n + 1 exactly
when all of the following hold:

- ``l2_update_valid`` was 1 in cycle n, and no update was accepted in cycle n.
- The update presented in cycle n names no line held by a live in-flight entry
  (own-core entries after their GOOD combined response excepted while no L2
  command is queued in cycle n), by the snoop in S1 in cycle n or cycle n + 1,
  or by an L2 command not yet accepted (a reserved-type snoop and a REFRESH
  command name no line).
- The update queue had a free entry in cycle n.
- The nest reset and the directory initialization were over in cycle n.

An own-core entry counts as after its GOOD combined response from the second
cycle after that response is on the port, for this exception and for the drain
flag of section 5.3. For the exception, a command counts as queued from the
second cycle after its combined response is on the port, and a REFRESH from
the cycle after its start, up to the cycle in which the L2 accepts it, that
cycle included.

An update is therefore accepted no sooner than one cycle after it is
presented, and at most every other cycle. While the update collides, ready
stays 0 and the L2 keeps presenting it. An accepted update enters the queue at
the end of its cycle and is seen by the collision check of the snoop in S1 in
the next cycle.

An update that was presented and not accepted in each of 16 cycles in a row
reserves its line, so that snoops cannot hold it back for ever. Only cycles in
which the nest reset and the directory initialization are over are counted.
The count starts again after each accepted update, in each cycle without
``l2_update_valid`` and in each cycle of the reset and the initialization, so
a reset also ends a reservation. The reservation holds in the cycle after the
sixteenth such cycle and in each later one up to the cycle in which the update
is accepted, that cycle included. When it holds in cycle n:

- the snoops in S1 in cycles n and n + 1 no longer hold back ready in cycle
  n + 1 (second condition), as long as the update presented in cycle n is the
  one that reserved the line;
- a snoop in S1 in cycle n whose line is the reserved line is answered RETRY,
  counted in RETRY_COLLIDE, and takes no entry (section 5.2).

A snoop in S1 in the sixteenth cycle, before the reservation holds, can still
take an entry, which then holds the update back like any other.

The update then waits only for the in-flight entries and L2 commands that
already name its line, and for a free queue entry. No new entry can take the
line, entries are freed by their combined responses within 33 cycles of their
snoops (section 7, ring promise 1), own-core entries awaiting their update
hold it back only while a command is queued, and commands and queue entries
are bounded by the L2's acceptance and the write bound of section 6.2.

REFRESH updates are compared like any other update.

6.4 Places for directory writes and L2 commands
-----------------------------------------------

A snoop from another core whose combined response can send an L2 command
(READ hitting SL, T or M, RFO or UPGRADE hitting any valid state) reserves one
place in S3. Every snoop whose combined response can change the directory
(section 4.3, READ hitting SL or M, RFO or UPGRADE hitting any valid state) is
among them, and its write uses the same place. A supplier claim also reserves
a buffer slot in S3. A snoop that cannot reserve all that it needs reserves
nothing and is answered RETRY.

When the combined response is processed, its write and its command move into
the place in the same cycle. A place that the combined response uses for
neither, and a slot that it does not use, are freed then. Otherwise the place
is freed when its write, if any, is in the macro and its command, if any, has
been accepted by the L2, whichever comes last. A refresh start also takes a
place (section 6.6), which is freed when the L2 accepts the REFRESH command. While a refresh waits to
start, no snoop reserves a place, so the places can only be freed.

6.5 ECC errors
--------------

Any way of the set with an error or an unused state code answers the snoop
RETRY, because a flipped bit can hide a hit. A state code is judged after
correction, so a single error whose corrected state is unused counts as
uncorrectable. A snoop answered RETRY for a collision still reads its bank, and
an error it finds schedules the scrub or starts the refresh. A correctable error, with no
uncorrectable one in the set, schedules a scrub of the set, which is a
read-modify-write that changes no way. At most one scrub per set is pending.
A scrub that finds the scrub queue full is dropped, and the next snoop to the
set schedules it again.

6.6 Refresh
-----------

An uncorrectable error or an unused state code in any way puts the set in
refresh and queues a REFRESH command for it, if the set is not in refresh, the
refresh table has a free entry and a place is free (section 6.4), whether or
not the drain flag of section 5.3 is set. The L2
answers with eight REFRESH updates, one for each way. Snoops to the set are
answered RETRY up to a snoop in S2 in the cycle in which the last REFRESH
update is accepted, and combined-response writes to it wait until those
updates are all in the macro, so that no older write lands after the restated
set.

A REFRESH command shares the place fields and the command order with the
commands of combined responses, which have priority. A snoop in S3 whose set
could start a refresh (its set is not in refresh, the table has a free entry
and no other refresh waits) but which finds a combined-response command pushed
in its cycle, or no free place, does not lose the start: the set is kept and
the refresh waits. One refresh can wait at a time. While it waits:

- every snoop from another core that would reserve a place (section 6.4) is
  answered RETRY and counted in RETRY_RESOURCE, so no new combined-response
  command can be created;
- no other refresh starts, and a snoop that finds another set with an error is
  answered RETRY (ECC), and a later snoop to that set starts it;
- snoops to the waiting set are answered as the set reads, RETRY (ECC) while
  the error is there. An L2 update that rewrites the bad way in the meantime
  makes the set read clean, and the refresh still starts;
- the nest reset clears the waiting refresh, as it clears the refresh table.

The waiting refresh starts in the first cycle in which no combined-response
command is pushed and a place is free, and then proceeds as one started from
S3. A snoop that reserves its place in S3 in cycle s has its combined response
on the port at most 29 cycles later and processed one cycle after that, so it
pushes its command in cycle s + 30 at the latest. For a refresh that waits from
S3 cycle L, the last reservation was in cycle L - 1, the last
combined-response command is pushed in cycle L + 29 at the latest, and the
refresh starts by cycle L + 30 if a place is free. Places are only freed while
it waits. With every place taken it starts in the first cycle after that in
which one is freed, which follows from the L2's acceptance of commands and the
write bound of section 6.2, except for places held by writes to other sets in
refresh (section 1).

A combined-response write that enters its place while its set is in refresh
waits until the last REFRESH update of the set is in the macro. Writes that
entered before the refresh began are not held, since they are conditional and
the L2's REFRESH updates already include their effect. A set does not start a
new refresh while the REFRESH updates of its last one are still being written,
nor from a snoop in S3 in either of the two cycles after the last of them is
in the macro, because that snoop read the set before the write. Such a snoop
is answered RETRY (ECC) and starts nothing, and the refresh table's entry stays
taken for those two cycles.

A set that reads bad again after every refresh (a stuck bit) can make a refresh
wait on most snoops to it, and each wait retries the place-needing snoops of
every core for up to 30 cycles. ECC_UNCORRECTABLE and ECC_LAST_SET show such a
set.

7. Promises of the ring and the L2
==================================

The design relies on the rules below, which the ring and the L2 must keep.

Ring:

1. At most one snoop flit per cycle. Its combined response is on the port
   between 5 and 32 cycles after the flit was.
2. Ring tags of transactions in flight are distinct.
3. A combined response reaches every agent in the same cycle, and no agent
   acts on it earlier.
4. A ``ring_data_credit`` pulse returns exactly one beat credit, and the
   credits returned never exceed the beats sent.
5. The requester of a GOOD READ takes S if the chosen supplier claimed T or M,
   and SL otherwise, so the ring passes the kind of the winning claim to the
   requester.
6. On the register ring every frame is a header and a data word in
   consecutive cycles. The only exception is a frame cut by a stop's register
   ring reset, whose header is then followed by a cycle without a word.
7. ``reg_in_valid`` is 0 in at least one ``clk_reg`` cycle after power-up and
   after each time ``test_mode`` was 1, before ``rst_reg_n`` is released.

L2:

1. It sends the ALLOCATE or STATE update for a line that its own core
   requested as soon as that request's GOOD combined response is known, and
   before its core uses the data. After a CASTOUT's GOOD combined response it
   sends the EVICT. It uses the data of its own request only after that
   update has been accepted.
2. It keeps a line and its data until its EVICT of that line is accepted, and
   evicts a modified or tagged line only after its CASTOUT's combined
   response, answering SUPPLY commands from its castout buffer until then.
3. It applies each accepted command before it uses the data of any request
   whose snoop reaches the ring after the command was accepted, or whose
   update it sends after the command was accepted.
4. It answers a REFRESH command with eight REFRESH updates, ways 0 to 7, that
   give the set as it stands after every command accepted before the REFRESH.
   A line whose EVICT it has already sent is given as invalid.
5. It answers each SUPPLY with four beats, in command order.
6. It does not accept a SUPPLY or STATE command for a line of its own request
   whose data has not yet arrived.
7. It holds ``l2_intervene_ready`` at 0 for at most 16 cycles in a row. Longer
   stalls are legal, but snoops may then be retried for lack of places.

8. Registers
============

8.1 Register ring
-----------------

The register ring carries 16-bit words on ``clk_reg``. A frame is two words in
consecutive cycles: a header and a data word. The header fields are given
below.

.. table:: Register frame header

   ======  ========  ===========================================================
   Bits    Field     Meaning
   ======  ========  ===========================================================
   7:0     address   register address
   11:8    core      target core
   13:12   status    in a response: 0 OK, 1 nest side in reset or initializing,
                     2 no register at this address
   14      write     1 for a write, 0 for a read
   15      response  0 for a request, 1 for a response
   ======  ========  ===========================================================

The slave forwards every word that is not a request to this core from
``reg_in`` to ``reg_out`` two ``clk_reg`` cycles later. A request to this core
is taken off the ring (its two cycles leave ``reg_out_valid`` at 0) and
performed on the nest side. The response frame (the request header with bit 15
set and the status filled, and the read data or the written data) is sent into
the first two consecutive cycles in which no forwarded word is due. With no
forwarded word due, the response header leaves 11 ``clk_reg`` cycles after the
request's data word, at the rated clocks. A read of an unmapped address returns
0, and a write to one or to a read-only register changes nothing. The master
sends at most one request to a core until its response has returned.

A request reaches the nest side through a four-phase handshake: the ring side
raises a request level, the nest side performs the access and raises an
acknowledge level, the ring side lowers its request, and the nest side lowers
its acknowledge. Address, write flag and data are held stable while the request
is raised, and the answer while the acknowledge is raised. While the nest side
is in reset or initializing, the access is not performed, the status is 1 and a
read returns 0. A nest reset does not lower an acknowledge that is already
raised, so an answer given before the reset stays stable until the ring side
lowers its request.

8.2 Register map
----------------

All registers are 16 bits on ``clk_nest`` and reset with ``rst_nest_n``.
Counters wrap at 2^16 and are cleared by CONTROL bit 0. They are listed below.

.. table:: Registers

   =======  ==================  ====  ======  ======================================
   Address  Name                Type  Reset   Contents
   =======  ==================  ====  ======  ======================================
   0x00     ID                  RO    \-      [3:0] core_id, [15:8] INFLIGHT_DEPTH
   0x01     STATUS              RO    0       [0] initialization done, [1] a set is
                                              in refresh
   0x02     CONTROL             RW    0       [0] write 1 to clear every counter and
                                              the high-water mark (reads 0).
                                              ECC_LAST_SET is kept.
   0x03     CREDIT_INIT         RW    16      [7:0] data ring credits (section 3.6)
   0x04     INJECT_CONTROL      RW    0       [0] armed, [1] flip bit B too, [4:2]
                                              way
   0x05     INJECT_BITS         RW    0       [5:0] bit A, [13:8] bit B (0 to 44)
   0x06     ECC_CORRECTABLE     RO    0       snoop reads with correctable errors
   0x07     ECC_UNCORRECTABLE   RO    0       snoop reads with uncorrectable errors
   0x08     ECC_LAST_SET        RO    0       [9:0] set of the last error found by
                                              a snoop read, [15] valid
   0x09     RETRY_INIT          RO    0       retries by cause (section 5.3)
   0x0A     RETRY_COLLIDE       RO    0
   0x0B     RETRY_FULL          RO    0
   0x0C     RETRY_BANK          RO    0
   0x0D     RETRY_ECC           RO    0
   0x0E     RETRY_RESOURCE      RO    0
   0x0F     RETRY_OWN           RO    0
   0x10     LOOKUPS             RO    0       snoops answered other than RETRY
   0x11     INTERVENTIONS       RO    0       lines sent on the data ring
   0x12     INFLIGHT_PEAK       RO    0       most live in-flight entries seen
   =======  ==================  ====  ======  ======================================

Bits outside the listed fields read 0 and ignore writes.

While INJECT_CONTROL bit 0 is 1, the next directory write of any bank flips bit
A, and bit B if bit 1 is set, of the chosen way after encoding, and bit 0 then
clears. Initialization writes are never flipped, and when several banks write
in one cycle the lowest-numbered bank takes the flips. A conditional write that
finds its line gone still writes the set and takes the flips. The counters of
section 5.3 count snoops from every core. A snoop read that finds an error
counts once, in ECC_UNCORRECTABLE if any way of the set is uncorrectable or
holds an unused code, and otherwise in ECC_CORRECTABLE. Snoops retried for a
collision or to a set in refresh are counted too. INFLIGHT_PEAK is the largest
number of live entries at any clock edge. STATUS bit 1 is set from the start of
a refresh to the acceptance of its last REFRESH update, and a refresh that
waits to start (section 6.6) does not set it.

9. Resets
=========

9.1 Nest reset
--------------

``rst_nest_n`` is the core's nest reset. At power-up it must be held low for
at least eight cycles of a running ``clk_nest``, so that the unreset valid
bits of stages S0 to S4 are flushed. The L2 and this core's ring-stop port
state, its data ring credits included, reset with it, and transactions open at
that moment are abandoned. Let A0 be the first ``clk_nest`` edge after the
pin falls, and E0 the first edge at or after A0 at which the pin is sampled
high. The reset is asserted inside the agent at edge A0 and released at edge
E0 + 1. Only the synchronizer's first stage is cleared by the pin itself, so a
pin that falls and rises between two edges still asserts the reset, for one
cycle (A0 = E0). The reset needs a running clock to assert: with ``clk_nest``
stopped the outputs keep their values, and at power-up they are unknown until
the first edge.

While the reset is asserted:

- every snoop of a defined type is still answered, four cycles later, with
  RETRY, and a reserved type NULL;
- ``l2_update_ready``, ``l2_intervene_valid`` and ``ring_data_valid`` are 0;
- combined responses, L2 data beats and credit pulses are ignored;
- the tables, queues, buffer slots and registers return to their reset state,
  and the credit count to the reset value of CREDIT_INIT.

A snoop that is in S1, S2 or S3 while the reset is asserted, for a single
cycle too, reserves no place or slot, schedules no scrub or refresh, and is
not counted in the ECC registers, whatever its read of the bank found.

After the release, every set of the four banks is written invalid, 256 cycles
with the banks in parallel. A snoop on the port in the cycle that ends at edge
E0 + 257 or later is answered normally. Earlier ones of a defined type, from
those whose partial response leaves in the cycle after edge A0, are answered
RETRY, and those of a reserved type NULL. An update can be accepted from the
cycle after edge E0 + 258.

9.2 Register ring reset
-----------------------

``rst_reg_n`` clears the ring slave alone. It is asserted at the first
``clk_reg`` edge after the pin falls. Let R0 be the first ``clk_reg`` edge at
or after that one at which ``rst_reg_n`` is sampled high. Words on ``reg_in``
are taken from the cycle that ends at edge R0 + 2. While the reset is asserted,
``reg_out_valid`` is 0 and words are neither forwarded nor taken. An access
that is open when either reset is asserted ends without a hang: after a
register ring reset the nest side completes its half of the handshake and the
response is lost, and after a nest reset the ring side answers status 1.

The slave follows the framing of ``reg_in`` during the reset too. A word that
follows a cycle without a word, or a data word, is a header, and the word in
the cycle after a header is its data word. These framing registers are not
reset, so the framing is known once ``reg_in_valid`` has been 0 for one cycle
(section 7, ring promise 7). Words that arrive before the cycle that ends at
R0 + 2 are neither forwarded nor taken. A frame whose header arrived then is
cut, and its data word, which arrives after the release, is neither forwarded
nor taken either, whatever its core field. The first header that arrives from
that cycle on is forwarded, or taken and performed, as usual, and so is every
frame after it. A release therefore never starts an access or sends a
response that no master sent, and never forwards a word without its header.

A reset asserted between the two words of a frame on ``reg_out`` still lets
the header leave without its data word, which is followed by a cycle without a
word. A request header to this core that has no word in the next cycle, which
only a frame cut that way upstream can give, is taken off the ring and
dropped, with no access and no response. A master that receives a response
header followed by a cycle without a word must treat the response as lost.

9.3 Test mode
-------------

With ``test_mode`` at 1 both clock roots take ``clk_scan``, and each reset pin
drives its reset directly, without the synchronizer. ``clk_nest`` and
``clk_reg`` then have no effect. With ``scan_en`` at 0 every ``clk_scan`` edge
is a capture cycle, in which both domains behave as in functional mode on that
clock, apart from the reset timing given here.

A reset is asserted as soon as its pin falls, and the outputs that sections 9.1
and 9.2 hold at 0, and the partial response that they make RETRY, take those
values before the next edge. The first ``clk_scan`` edge that samples the pin
high (E0 or R0) is also the first edge out of reset, so the release comes two
edges earlier than in functional mode. The table below gives the resulting
cycles.

.. table:: Reset release in test mode

   ==================================================  ===========  =========
   Event                                               Functional   Test mode
   ==================================================  ===========  =========
   first snoop answered normally, on the port in       E0 + 257     E0 + 255
   the cycle that ends at edge
   first update accepted, in the cycle that ends at    E0 + 259     E0 + 257
   edge
   first word taken from ``reg_in``, in the cycle      R0 + 2       R0
   that ends at edge
   ==================================================  ===========  =========

10. Order where requests meet
=============================

The outcome where two requests meet on one resource is given in the table
below.

.. table:: Meeting requests

   ===================================================  ======================================================
   Requests                                             Outcome
   ===================================================  ======================================================
   two snoops to one line, one cycle apart              the second is RETRY when the first took an entry
                                                        (section 5.2)
   snoop and L2 update to one line, same cycle          the snoop wins, ready stays 0, unless the update
                                                        has reserved the line (section 6.3)
   L2 update refused 16 cycles in a row                 the update reserves its line, and snoops to
                                                        the line are RETRY up to and including the
                                                        cycle in which it is accepted (section 6.3)
   L2 update and live entry on one line                 ready stays 0 until the entry is freed
   L2 update and unsent L2 command on one line          ready stays 0 until the L2 accepts the command
   own-core snoop and unsent L2 command, any line       the snoop is RETRY
   snoop and write to one bank, same cycle              the snoop reads, the write waits
   snoop and reserved write to one bank                 the snoop is RETRY without reading
   two writes to one set                                applied in arrival order (section 6.2)
   combined-response write and refresh of one set       a write that enters during the refresh waits
                                                        for it to end (section 6.2)
   combined response and allocation of one entry        the entry is freed and reallocated in one cycle
   two supplier claims for free slots                   one snoop per cycle, so never together
   last free slot or place                              taken by the snoop in S3, the next one retries
   data return and slot                                 beats go to the slot of the oldest unanswered SUPPLY
   credit pulse and beat sent, same cycle               the count is unchanged
   credit count zero                                    the line waits, beats already sent stay sent
   register access and nest reset                       status 1, no access
   refresh start and combined-response command, same    the command is pushed, the refresh waits
   cycle                                                (section 6.6)
   register ring release and a frame                    a frame cut by the release is dropped whole
                                                        (section 9.2)
   ===================================================  ======================================================

Two updates, or two commands, are never reordered. Otherwise the order
between independent lines, sets, banks and slots is free.
