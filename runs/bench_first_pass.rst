.. ============================================================================
.. bench_first_pass.rst - first passing bench and its mutants
.. ============================================================================

==================================
First passing bench and mutants
==================================

1. Runs
=======

The sign-off command's bench check ran the eleven runs on the RTL of commit
``207331e`` with the bench of commit ``a2b6991``
(``signoff run signoff/snoop_agent.toml --only bench,goals``), and then its
mutant check (``--only mutants``) on the same files.

2. Results
==========

The bench passed 16 of 16 items in 116 s, build included. The workload run
printed ``FIGURE lookups_per_cycle 1.000`` (4,750 snoops answered in a
4,750-cycle window, none retried), and the goal check passed.

The mutant check caught 22 of 30 mutants of the all draw (73.3%, at least 85%
needed) and passed the control draw, in 366 s. The survivors of the all draw
are listed below.

.. table:: Surviving mutants of the all draw

   ======  ==================================================================
   Mutant  Change
   ======  ==================================================================
   1       single-error correction of one bit position, bank 2, way 2
   21      single-error correction of one bit position, bank 3, way 6
   24      bank 2's injection flips every bit of a way, not bit A alone
   27      bank 0's injection never applies to one bit of one way
   3       completion of one write-buffer place never seen
   4       snoops to a set in refresh answered once the set reads clean
   12      the fourth scrub-queue entry's taken flag inverted
   28      one constant bit of write-buffer place 32's refresh hold
   ======  ==================================================================

3. Earlier failures
===================

Before these runs the bench had failed in five runs on RETRY answers with no
cause: the reference model did not yet follow the drain guard and the held
own-core update, which the protocol models had added to the specification.
The model was brought to the specification, not the RTL to the model.

4. Open
=======

Mutants 1, 21 and 27 sit on single (bank, way, bit) cases that the sweep does
not reach within the bench's time; a full sweep needs a cheaper way to arm
injections. Mutants 3 and 28 need more than 33 write-buffer places held at
once, for example writes held behind a set in refresh. Mutant 12 needs the
model to accept a scrub of uncertain timing. Until then the miss stands in
the pending list.
