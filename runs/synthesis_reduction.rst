.. ============================================================================
.. synthesis_reduction.rst - smaller directory banks and update queue
.. ============================================================================

===========================================
Smaller directory banks and update queue
===========================================

1. Runs
=======

Release 1.0 synthesizes to 63,744 standard cells, of which the four directory
banks take 21,437. Each step below changed the RTL without changing what is
seen at the ports, and was synthesized at depth 32 with the flow's settings
(``make synth``, SS corner, registers kept with their polarity). Cells by unit
come from ``make unit-cells`` on the flat netlist. Slack is that of the
router's timer at SS with ideal clocks and no wires (``timing_ss.rpt`` and
``timing_by_unit.rpt``). The release RTL (commit ``48a1c67``) was synthesized
again in the same way and gave the release figures exactly.

The module-group netlist of ``make synth-units`` was built, but
``make unit-cells`` stops on it, since its directory macro wrappers are
modules of their own and are found in no LEF file. Every count below
therefore comes from the flat netlist.

2. Causes and fixes
===================

The initialization wrote zeros through a select on all 360 write-data bits of
each bank, behind the XOR with the error-injection mask. Synthesis builds that
XOR from AND-OR cells, which need both polarities of the set buffer, so each
bit also took an inverter after its flop. The set buffer is now cleared in
reset and is not loaded again before initialization ends, and flips go only
with engine writes, which wait for that end too. The write data is then the
set buffer XOR the mask alone, and the inverters after the set buffer went
with the select.

The update queue stored the 7 check bits of each of its 16 entries, encoded at
the L2 update port. The port's 470 ps input delay left that encoder the worst
path of the block (-87.1 ps, ``l2_update[17]`` to ``check_q[6]``). The word is
now encoded after the dispatch select, so the entries hold no check bits.

Each bank re-encoded every one of its eight ways for a combined-response
write, although only the selected way is written. A way that still holds the
snoop's tag has that tag after correction, so its new word is the encoding of
the write's tag and new state. The bank writer now encodes it once, and the
bank takes only its state and check bits, so the select of the tag bits
stays on the early kind and way. A combinational proof of one way's merge
(old against new, with the decoder, for every read word, kind and merge word)
passed in the Yosys SAT solver, run outside the repository.

3. Results
==========

The cells of each step are listed by unit in the table below.

.. table:: Synthesized cells by unit at depth 32

   ======================  ========  ===============  ===============  ===============
   Unit                    Release   Init from        Queue encodes    Writer encodes
                                     buffer           at dispatch      merge word
                                     (``ad45dde``)    (``d33522b``)    (``322b787``)
   ======================  ========  ===============  ===============  ===============
   directory_bank, four      21,437           18,996           18,496           17,961
   write buffer               8,625            8,886            8,717            8,792
   inflight_table             8,499            8,574            8,534            8,545
   intervention_unit          8,312            8,504            8,249            8,228
   update_queue               6,365            6,365            6,173            6,126
   snoop_input                3,918            3,964            3,889            3,887
   bank_writer                2,684            2,499            2,535            2,625
   other units                3,904            3,916            3,934            3,873
   Total                     63,744           61,704           60,527           60,037
   Flops                     14,007           14,007           13,895           13,895
   Area (um2)               9,486.9          9,466.9          9,372.0          9,351.4
   ======================  ========  ===============  ===============  ===============

The steps saved 2,040, 1,177 and 490 cells, 3,707 in all (5.8%). Logic shared
by several units is split among them, and synthesis moves that logic a
little between runs, so units that were not changed move by up to about 260
cells. Inverters numbered 13,829 in the release netlist, 7,844 of them right
after a flop, and 9,712 and 6,115 after the last step. Those after the banks'
flops fell from about 380 a bank to about 30, and those after the bank
writer's from 495 to 166. The inverters were counted from the netlists by a
script outside the repository.

The slack of each unit's worst path is given in the table below.

.. table:: Setup slack at SS by unit, ideal clocks, no wires (ps)

   =================  =======  ==========
   Unit               Release  Last step
   =================  =======  ==========
   update_queue         -87.1       +42.4
   response_unit        +62.0       +27.4
   intervention_unit   +162.7       +72.0
   directory_bank      +127.5      +129.4
   write buffer        +135.6      +191.2
   inflight_table      +269.9      +220.1
   bank_writer         +273.6      +123.8
   =================  =======  ==========

The block's worst slack rose from -87.1 ps to +27.4 ps and its total negative
slack from -1,394.4 ps to 0. The bank read path, which the macro clock advance
serves, kept its slack. The bank writer lost 150 ps to the two encoders in its
load path and keeps 124 ps. The response and intervention units were not
changed and moved with synthesis. The estimate of synthesis itself, with
unbuffered fan-out, gave a worst slack of -343.8 ps against -383.6 ps, but a
total of -309,388 ps against -40,643 ps, of which 1,838 endpoints in the
intervention unit's line store, fed by the in-flight table's registered
combined-response match (``cresp_match_q``), make nearly all.

4. Tried and not kept
=====================

The variants below were synthesized and dropped.

.. table:: Variants not kept

   ==========================================  =========================================
   Variant                                     Result
   ==========================================  =========================================
   In-flight table line and ring tag stored    +77 cells. The 1,792 inverters after the
   inverted                                    flops stay, since both compares and the
                                               read select need both polarities.
   Update queue set, tag and order stored      No inverter went (about -40 cells, within
   inverted                                    the spread of synthesis).
   Set buffer and compare tag stored           +960 cells in the banks. The inverters move
   inverted                                    to the set buffer inputs.
   snoop_input S2 stage stored inverted        +53 cells, although 35 inverters went.
   Tag compare of the selected way only        -289 cells, but the bank read path fell to
                                               +87.6 ps against +129.4 ps.
   Decoder giving the way as written back      +300 cells in a bank synthesized alone.
   Injection mask from shared position and     +22 cells in a bank synthesized alone.
   way decodes
   ==========================================  =========================================

Storing a register's complement does not remove its inverter here, because
synthesis builds XORs and compares from AND-OR cells that take both
polarities of each register bit. Without the zero select of initialization
the flip mask alone costs about 470 cells a bank, and no cheaper form was
found that keeps the flips in the write cycle.

5. Checks
=========

``make sim`` passed every bench run in both simulators after each step. The
traffic summary that each of the 24 runs prints, with its signature of the
port traffic, is the same for the release RTL and the last step's. ``make
equiv`` proved the last netlist equal to its RTL in 25 s. No
layout was run, so placed cells, hold, the clock tree and the sign-off checks
of these netlists are not known. Depths 16 and 48 were not synthesized.
