# snoop_agent

`snoop_agent` is the ring snoop agent with tagged intervention for one core of a
16-core server chip. It answers every ring snoop for its core's 1 MB, 8-way L2
from a shadow directory of twelve 256x128 SRAM macros, gives each snoop a partial
response four cycles after it reaches the port, acts on the combined response,
and supplies lines from the L2 to the data ring through a 32-line intervention
buffer of four 128x64 two-port macros. It tracks the I, S, SL, T and M states so
that exactly one cache supplies a shared line. The block is flat, in ASAP7, at
850 MHz on `clk_nest` (1.176 ns), with a 100 MHz register ring on `clk_reg`.

<img src="doc/layout.png" width="560" alt="routed layout">

The picture is the routed layout of release 1.4 (`make doc-picture`),
294.192 x 183.870 um. The twelve directory macros stand along the north edge
as six mirrored pairs, with a 10 um channel inside each pair through which the
banks' read data drops to the logic. The four buffer macros stand in two
mirrored pairs on the south edge in the west half, near the data ring's pins.
The standard cells fill the band between, and the wiring is densest in its
middle, below the four central channels, where the banks' read data meets the
pipeline. The pins of the ring and the L2 line the west and east edges.

## Release 1.4

Release 1.4 has release 1.3's function and is laid out again from synthesis
on release 1.1's outline, with the starting utilization back within its
target: 53.32% against 53% within 0.5 points, where release 1.3 measured
53.90%. The RTL holds no register that carries no information (the command
ring's one-hot pointers and valid bits, the state bit that a place's new
state never uses, and the zero fields of the partial response and data ring
beat), and synthesis builds the equality compares of half-drive XOR2 and
XNOR2 and quarter-drive wide NAND and NOR cells (`runs/release_1_4.rst`).
`tb/` now holds release 1.3's bench as locked, and `make sim` runs it.

The design and flow of release 1.4 are those of commit `0344722`. `make
signoff RECORD=1` on a clean clone of that commit, beside the locked limits
and with `build/` empty, built the layout to GDS and the hand-off views, gave
SIGNOFF PASS (28 checks passed) and recorded its figures in
`runs/signoff.csv`, and every project check passed (`release_1_4_record` in
`runs/runs.csv`). The same run without recording on a clean clone of commit
`8ce8e56` built the same layout, byte for byte in its DEF, and its record
check passed all 19 items (`release_1_4`). Release 1.4 is signed off.

The functional ECO of release 1.2 (`flow/eco.mk`, `flow/eco_patch.py`,
`flow/functional_eco.tcl`, `scripts/eco_sources.py`, `scripts/eco_frozen.py`,
`scripts/signoff_steps_eco.sh`, `signoff/snoop_agent_eco.toml`,
`signoff/eco_frozen.toml` and the patches in `eco/`) stays in the tree outside
the build and CI. It runs at commit `9c9e0d3`, where `make signoff` rebuilds
it; its patches are merged into the sources since commit `3172006`.

## Targets and results

Each figure of release 1.4 below comes from the sign-off run of commit
`0344722` (`release_1_4_record` in `runs/runs.csv`), and each of release 1.3
from its sign-off run of commit `12882ad` (`release_1_3_record`): the sign-off
command's checks and the project's own checks that `make signoff` runs after
it.

| Target | Limit | Release 1.4 (`release_1_4_record`) | Release 1.3 (`release_1_3_record`) | Check |
|---|---|---|---|---|
| Snoop lookups per cycle, sustained workload | at least 1.0 | 1.000 | 1.000 | bench `+test=workload` |
| Partial response latency | within 5 cycles | 4, checked on every snoop | 4 | every bench run |
| Setup, func and shift, SS, TT and FF, 5% OCV | no violation | +39.5 ps (func, SS) | +56.9 ps | sign-off slack |
| Hold, func and shift, SS, TT and FF | no violation | +13.0 ps (func and shift, FF) | +14.1 ps | sign-off slack |
| Insertion delay to any sink | at most 350 ps | 334.7 ps at SS, 224.8 ps at FF | 315.8 ps, 208.8 ps | clock report |
| Skew among flops outside the schedule | at most 80 ps | 21.8 ps at SS, 20.1 ps at FF | 25.3 ps, 19.2 ps | clock report |
| `directory_macros` against its target | within 15 ps | SS -58.4 to -53.0 ps for -60; FF -38.5 to -32.0 ps for -33 | SS -65.0 to -56.6; FF -41.8 to -37.0 | clock report |
| Targets against nominal | at most 100 ps | 60 ps (SS), 33 ps (FF) | the same | clock report |
| Hold buffers at FF, share of cell area | under 10% | 1.75% (macro inputs 0.22%, scan links 0.22%, other 1.30%) | 1.92% | hold-buffer report |
| SLVT share of cells | at most 32% | 4.65% | 6.39% | cell-share report |
| Starting utilization | 53% | 53.32% with taps | 53.90%, missed | utilization report |
| Outline, die | 1.6:1, long east-west, 54,030 to 54,150 um2 | 294.192 x 183.870 um, 1.6000:1, 54,093.1 um2; core 289.872 x 179.550 um | the same | sign-off goals, floorplan check |
| Signal routing layers | M1 to M7 | no net above M7, no router violation | the same | sign-off routing |
| Static IR drop, feed at the M7 pins under 32 um M8 straps | 3% per rail | 2.39% (16.7 mV, VSS), estimated macro power | 2.39% | sign-off ir |
| DRC and LVS | no marker beyond a stock block's | pass | pass | sign-off drc, lvs |
| Synthesized cells | at most 100,000 | 59,604 | 60,942 | sign-off size |
| Placed standard cells | about 50,000 | 68,910, open | 69,433 | sign-off placement |
| Coverage, lines and branches | 90% | 100% and 99.4% (352 of 354) | the same | sign-off coverage |
| Mutants caught, all draw and control draw | 85% and 70% | 29 of 30 (96.7%) and 19 of 20 (95%) | the same | sign-off mutants |
| Equivalence | proved | netlist with the RTL | proved | sign-off equiv, rtl |
| Scan shift through every chain | all 16 | 16 of 16 (lengths 95 and 792) | 16 of 16 | `make netlist-sim` |
| Control outputs known after reset, four states | none unknown | none of 5 | none of 5 | `make netlist-sim` |

Power is 101.9 mW at TT in the sustained workload, of which 89.1 mW is the
macros' (release 1.3: 102.3 mW). Figures that touch the SRAMs rest on their
typical-only views and estimated power. The clock figures come from `make
measure`, the project's own clock report, and the worst paths of the layout
are in `make measure-paths`' report (specification, section 8.8).

## Earlier releases

Release 1.3 is commit `12882ad`, laid out from synthesis with five functional
faults of release 1.2 mended: a snoop in S2 during a one-cycle nest reset is
retried, an L2 update refused 16 cycles in a row reserves its line, an update
accepted in the cycle a command becomes queued no longer sets the drain flag,
each bank takes the places' writes in their order of arrival, and a snoop that
read a set before the last write of its refresh no longer starts a second
refresh. It gave SIGNOFF PASS, but its starting utilization was 53.90%, so it
was not signed off in full (`runs/release_1_3.rst`).

Release 1.2 is commit `9c9e0d3`: release 1.1's routed database with a
functional ECO that mended a refresh start kept back for ever and a register
ring reset released inside a frame. It gave SIGNOFF PASS under the ECO's own
configuration with its [frozen] table and goals, and passed every project
check (`runs/release_1_2.rst`, `runs/eco_1_2.rst`).

Release 1.1 is commit `7090e6b`, a smaller derivative of release 1.0 with
the same function on the outline that release 1.4 keeps: SIGNOFF PASS with
58,683 synthesized and 68,139 placed cells, setup +61.1 ps and hold +14.0 ps
(`runs/release_1_1.rst`). Release 1.0 is commit `2ff3066`, the first release,
on a die of 298.944 x 186.840 um (`runs/release_1_0.rst`). Each stays
reproducible from its commit.

## Hand-off views

`make views` builds every view under `build/layout/views`: the GDS
(`final.gds` beside the folder), the LEF (SIZE is the die), the routed Verilog
netlist, SPEF for SS, TT and FF, a Liberty port timing model for SS, TT and FF
(each written in a session of its own), and a stand-alone SDC of the func and
shift modes at each corner, with the directory group's schedule and every
exception's reason. Each SDC is read back with the netlist. The integration
notes, section 7, describe each view and what rests on the SRAMs'
typical-only views, and section 8 gives the port timing of the models against
the port budgets.

## Status

The figures of this file come from the sign-off run of commit `0344722`
(release 1.4) and, for release 1.3, from the sign-off run of commit `12882ad`.
Release 1.1's RTL was frozen at commit `bcdeafb` with the outline
(`runs/rtl_freeze.rst`); release 1.4's RTL is that RTL with release 1.2's
patch, release 1.3's five mends and the registers without information taken
out. Since the first signed-off layout the scan chains are stitched again in
clock order after the tree (`runs/scan_clock_order.rst`), the area recovery
took the placed cells to 68,139 on the smaller outline
(`runs/area_recovery.rst`), and the layout's repair stage trims the directory
group's two early leaves (`runs/group_balance.rst`).

Closed for release 1.4: the starting utilization, 53.32% on the outline fixed
at the RTL freeze, and every other project check with SIGNOFF PASS on a whole
layout from synthesis; the released bench in `tb/`, which is release 1.3's
bench and which `make sim` runs in both simulators; the scrubs in the write
bound of the interface specification, section 6.2.

Closed for release 1.3: the five faults of release 1.2 with their RTL mends,
bench stages that fail on release 1.2 and pass now, the reference model's
line reservation and drain-flag rule, and the protocol cycle model's
reservation with its bounded-wait checks; the interface specification's
changed rules and the gaps that a reader from the ports could not settle
(sections 3.1, 3.5, 3.6, 4.3, 4.4, 5.2, 5.3, 6.2, 6.3, 6.6, 8.1, 8.2, 9.1 and
10); the review of the change (design review, section 6, findings R1 to R9);
a whole layout from synthesis with SIGNOFF PASS, and the hand-off views and
integration notes of that layout.

Closed earlier: the outline in the specification's limits, the interface and
block specifications with the written skew schedule and its implemented
arrivals, the hold-buffer share by class, the size by unit and by layout stage,
the review tables, the RTL, the self-checking testbench and reference model,
the protocol models, the constraints of both modes, the flow from synthesis to
GDS, the worst-path report, and the hand-off views.

Open:

- Size: 68,910 placed standard cells against the requirement's estimate of
  about 50,000 (59,604 synthesized). Three attempts (synthesis reduction, scan
  chains in clock order, area recovery) took release 1.0's first layout from
  81,418; the directory banks' decoders and compares, the D + 16 places, D
  entries and 16 updates that S1 compares on the whole line, and the cells the
  layout adds are what remains (specification, sections 6.4 and 6.5). Depth 32
  is kept, because depth 16 halves the sustained rate at the ring's 32-cycle
  combined response.
- The directory group is balanced after routing, not where the tree is built
  (`runs/group_balance.rst`).
- Mutant 94 of the control draw, on the in-flight table's place flag,
  survives and is equivalent by reasoning; the sign-off command's own proof did
  not decide it (`runs/mutants_merged_places.rst`). Mutant 12 of the all draw
  survives: the fourth scrub entry's taken bit inverted, which only has that
  entry's scrub picked a second time, a rewrite that changes no way.
- With the merged places, READ hits on T lines compete with writes held behind
  a refresh for places, and can be retried where release 1.0 held them (design
  review P2). The reference model can only allow, never require, a retry for
  want of a place caused by waiting writes.
- Two branches of the ring slave are not reached by the bench (352 of 354):
  the wait in START for a quiet acknowledge, which the clocks of the interface
  specification rule out, and the return from HEADER to IDLE for a header to
  this core followed by a cycle without a word (specification, section 11.5).
- The directed run for the nest reset at the ring side's capture edge places
  the reset there, but zero-delay simulation cannot show the fault that the
  design review found (mixed status and data bits).
- No bench run reaches the 36-cycle bound on write completion; the
  write_order stage, which checks it at the ports, saw waits of 17 cycles.
- The checker that held the write-order links to their rule, a simulation of
  the place store alone, is not part of the repository
  (`runs/release_1_3.rst`, section 3), nor is the lock-step simulation that
  compared release 1.4's place store with release 1.3's
  (`runs/release_1_4.rst`, section 3).
- The bench runs `clk_reg` at 2 ns during the ECC sweep only, runs test mode
  with `scan_en` at 0 only, as the RTL has no chains, and does not exercise
  depths other than 32.
- The SRAMs have typical-only timing views and estimated power, so every
  figure through them (the S2 read slack, macro power, IR drop) is an
  estimate.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, runs
synthesis and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of
the synthesized netlist, the early sign-off run on the placed design, the
floorplan and scan check, then the routed layout with the same check and the
sign-off command's goals on it, and ends with a count of passed and failed
steps. On commit `0344722` it passed all 8 steps.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command, whose record check compares the run's figures with
`runs/signoff.csv` (`make signoff RECORD=1` writes them there instead), and
then the project's own checks: `make measure` (insertion delay, skew and the
scheduled group at SS and FF, the scheduled macros' paths at SS with and
without their advance, hold-buffer share by path class, SLVT share, starting
utilization), the worst paths on the sign-off command's SPEF, `make
netlist-sim` (scan shift through every chain and the four-state run on the
routed netlist), the floorplan and scan check on the placed and the routed
layout, and the spoiled inputs that each of these must fail on. It took 20
minutes on 8 threads for commit `0344722`.

Other targets: `make sim` (every run of the bench in Verilator and in the
simulator, and a comparison of the two), `make measure-paths` (the worst setup and hold paths of both
modes, each split into clock, port, macro, cell and wire delay and classed as
the specification, section 8.8, gives; `MEASURE_SPEF=DIR/%.spef` reads one SPEF
for each corner), `make model` (the Murphi models, outside CI), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make eco` (repair on
extracted wires and fill), `make gds`, `make views`, `make integration-tables`
(outline, pin, skew schedule, port timing and clock latency tables of the
integration notes from the views, or from another layout's views folder named
by `TABLE_VIEWS`), `make equiv`, `make check-layout`, `make
check-layout-final`, `make early-layout`, `make doc-picture`, `make
synth-units` and `make unit-cells` (synthesized cells by unit), `make
cell-accounting` and `make slvt-leakage` (placed cells by origin and stage and
the SLVT cells' leakage at TT, of the layout folder named by
`ACCOUNT_LAYOUT`). `make` alone builds the layout through every hand-off view.

The project needs the `signoff` command, which is its sign-off (only SIGNOFF
PASS is signed off), Verilator, Yosys, OpenROAD with `sta`, KLayout, rumur for
`make model`, and the team's synthesis, layout, simulation and equivalence
tools. `tools/README.rst` names those four, their versions and which runs each
step. `build/` should be a link to a folder under `/var/cache`.

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking.
- `doc/interface.rst`: every port and register, encodings and ordering rules.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review's findings and where each is covered.
- `runs/`: the run table and the records of the runs that decided something.
