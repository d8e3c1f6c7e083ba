.. ============================================================================
.. mutants_merged_places.rst - mutants of the merged places and their scenarios
.. ============================================================================

============================================
Mutants of the merged places
============================================

1. Runs
=======

The sign-off command's mutant check (``signoff run signoff/snoop_agent.toml
--only mutants``, default draw) had left five survivors on the RTL with one
store of places for directory writes and L2 commands. Directed scenarios
were added for them, and the check was run again on commit ``9754e3e``,
whose RTL is unchanged. Before that, each mutant was applied by hand to a
copy of the RTL outside the repository and the scenario was run on it in
Verilator. ``make sim`` then ran every run in both simulators on the same
commit.

2. Results
==========

The check caught 29 of 30 mutants of the all draw (96.7%) and 19 of 20 of
the control draw (95.0%) in 259 s. The scenarios and the hand-applied
mutants are listed below.

.. table:: Survivors of the earlier draw

   ======  =======  ===================================  =====================================  ========
   Mutant  Draw     Change                               Scenario                               Now
   ======  =======  ===================================  =====================================  ========
   91      control  ring entry 12 loaded in every cycle  places_ring_wrap.txt                   caught
                    while the write pointer is there
   98      control  a refresh start does not take        places_refresh_fourteen.txt            caught
                    place 14
   13      all      an update of bank 1 accepted in a    places_update_same_cycle.txt           caught
                    write's own cycle not counted older
   93      control  running value of the combined        none, equivalent (section 3)           survived
                    response's place flag inverted
   12      all      taken flag of scrub entry 3          none (section 3)                       survived
                    inverted
   ======  =======  ===================================  =====================================  ========

With each of mutants 91, 98 and 13 applied by hand, its scenario failed
(a wrong L2 command for 91 and 98, a double error found in the other set of
bank 1 for 13), and on the unchanged RTL it passed. Mutant 91 shows only
while the ring is full with its pointers at entry 12, and mutant 98 only
while a REFRESH command waits in the ring with places 0 to 13 in use.

``make sim`` passed every run in Verilator and in the simulator, and the
traffic summaries of the two agreed. The Verilator runs took 32.0 s
together on a loaded machine, of which 8.6 s for ``+test=cases``.

3. Open
=======

Mutant 93 inverts the flag that the loop over the in-flight entries has
gathered so far, where the next entry ORs its own flag in. The combined
response matches at most one entry, because ring tags in flight are
distinct, so the gathered value is 0 there and the mutant sets the flag
whenever that entry's response is processed. The flag only gates the
directory write, and that write is needed only for another core's READ
hitting SL or M with this core chosen, or its RFO or UPGRADE hitting a valid
state. These are the snoops that reserved a place and stored the flag as 1.
No port can therefore see the mutant. The command's own proof did not
decide it within its time. With the inversion applied by hand at every
entry, all twelve runs still passed in Verilator.

Mutant 12 has the fourth scrub entry taken a second time, which rewrites
the set without changing a way, and a second completion that can clear a
scrub added to that entry a few cycles after the first one ends. A scrub
lost in this way looks at the ports like one dropped for a full queue,
which the interface specification allows, and the next snoop to the set
schedules it again. Telling the two apart needs the exact cycle in which a
scrub leaves the queue, which the specification leaves to the design. No
scenario was written for it. With the mutant applied by hand, all twelve
runs passed in Verilator.
