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

The picture is the routed layout of release 1.2 (`make eco-doc-picture`),
294.192 x 183.870 um, which is release 1.1's layout with the functional ECO.
The twelve directory macros stand along the north edge as six mirrored pairs,
with a 10 um channel inside each pair through which the banks' read data drops
to the logic. The four buffer macros stand in two mirrored pairs on the south
edge in the west half, near the data ring's pins. The standard cells fill the
band between, and the wiring is densest in its middle, below the four central
channels, where the banks' read data meets the pipeline. The band thins
toward the east edge, and the pins of the ring and the L2 line the west and
east edges. `doc/eco_layout.png` marks the cells that the ECO added
(`make eco-picture`).

## Release 1.2

Release 1.2 is commit `9c9e0d3`, the signed-off release. It mends two faults of
release 1.1 as a functional ECO on release 1.1's routed database: a refresh
start that a combined-response command in every cycle kept back for ever
(design review P3), and a register ring reset released inside a frame, which
could start an access that no master sent. The new rules are in the interface
specification, sections 6.6 and 9.2, and the review of the change in the
design review, section 5. The RTL change, the bench runs and the protocol
models' rule are patches in `eco/`, which `make eco-src` applies to a copy of
the sources; release 1.1's RTL, bench, scripts and limits are unchanged. The
two new bench runs fail on release 1.1's RTL and pass on the patched RTL
(`runs/eco_1_2.rst`, section 2).

`make signoff` on a clean clone of commit `9c9e0d3`, beside the locked limits
and with `build/` empty, rebuilt release 1.1's layout from synthesis, patched
it, built the GDS and the hand-off views of the result in 69
minutes, gave SIGNOFF PASS under the ECO's configuration (30 checks passed,
its [frozen] check against release 1.1's routed database, the ECO's goals and
the record check against the recorded figures of run U included), and
passed every project check, in 169 minutes in all
(`runs/release_1_2.rst`). The ECO added 2,504 cells (972 of the patch, 50
renamed registers, 1,482 of repair), removed 935 and moved none, and routed
12,003 nets again; setup at SS went from +61.1 to +56.1 ps and hold at FF from
+14.0 to +13.0 ps (`runs/eco_1_2.rst`, section 5.6).

## Targets and results

Each figure of release 1.2 below comes from its release run (`release_1_2` in
`runs/runs.csv`, commit `9c9e0d3`), and each of release 1.1 from its release
run (`release_1_1`, commit `7090e6b`): the sign-off command's checks and the
project's own checks that `make signoff` runs after it. The runs that decided
something have a record in `runs/`.

| Target | Limit | Release 1.2 (`release_1_2`) | Release 1.1 (`release_1_1`) | Check |
|---|---|---|---|---|
| Snoop lookups per cycle, sustained workload | at least 1.0 | 1.000 | 1.000 | bench `+test=workload` |
| Partial response latency | within 5 cycles | 4, checked on every snoop | 4 | every bench run |
| Setup, func and shift, SS, TT and FF, 5% OCV | no violation | +56.1 ps (func, SS) | +61.1 ps | sign-off slack |
| Hold, func and shift, SS, TT and FF | no violation | +13.0 ps (func and shift, FF) | +14.0 ps | sign-off slack |
| ECO margins against release 1.0 | setup +45.7 ps at SS, hold +13.0 ps at FF or better | +56.1 ps and +13.013 ps | - | sign-off slack |
| Insertion delay to any sink | at most 350 ps | 339.8 ps at SS, 227.9 ps at FF | 329.1 ps, 222.7 ps | clock report |
| Skew among flops outside the schedule | at most 80 ps | 39.6 ps at SS, 29.6 ps at FF | 29.7 ps, 24.9 ps | clock report |
| `directory_macros` against its target | within 15 ps | SS -64.9 to -56.5 ps for -60; FF -43.7 to -35.4 ps for -33 | SS -64.8 to -54.6; FF -42.3 to -35.6 | clock report |
| Targets against nominal | at most 100 ps | 60 ps (SS), 33 ps (FF) | the same | clock report |
| Hold buffers at FF, share of cell area | under 10% | 2.74% (macro inputs 0.14%, scan links 0.24%, other 2.36%) | 2.16% | hold-buffer report |
| SLVT share of cells | at most 32% | 9.25% | 8.59% | cell-share report |
| Starting utilization | 53% | 53.27% with taps (release 1.1's floorplan) | 53.27% | utilization report |
| Outline, die | 1.6:1, long east-west, 54,030 to 54,150 um2 | 294.192 x 183.870 um, 1.6000:1, 54,093.1 um2; core 289.872 x 179.550 um | the same | sign-off goals, frozen, floorplan check |
| ECO cells added, removed, moved; nets rerouted | at most 2,966, 959, 0; 13,348 (set from the patch before its layout) | 2,504, 935, 0; 12,003 | - | sign-off frozen, goals |
| Signal routing layers | M1 to M7 | no net above M7, no router violation | M2 to M7 | sign-off routing |
| Static IR drop, feed at the M7 pins under 32 um M8 straps | 3% per rail | 2.38% (16.7 mV, VSS), estimated macro power | 2.38% | sign-off ir |
| DRC and LVS | no marker beyond a stock block's | pass | pass | sign-off drc, lvs |
| Synthesized cells | at most 100,000 | 58,735 (patched RTL) | 58,683 | sign-off size |
| Placed standard cells | about 50,000 | 69,708, open | 68,139 | sign-off placement |
| Coverage, lines and branches | 90% | 100% and 99.4% (317 of 319) | 100% and 99.7% | sign-off coverage |
| Mutants caught, all draw and control draw | 85% and 70% | 29 of 30 (96.7%) and 19 of 20 (95%) | the same | sign-off mutants |
| Equivalence | proved | patched RTL's netlist with the patched RTL, ECO netlist with the patched RTL's netlist | proved | `make eco-edit`, sign-off equiv, rtl |
| Scan shift through every chain | all 16 | 16 of 16 (lengths 95, 783 and 784) | 16 of 16 | `make netlist-sim` |
| Control outputs known after reset, four states | none unknown | none of 5 | none of 5 | `make netlist-sim` |

Power is 102.0 mW at TT in the sustained workload, of which 89.2 mW is the
macros' (release 1.1: 101.8 mW). Figures that touch the SRAMs rest on their
typical-only views and estimated power. The clock figures come from `make
measure`, the project's own clock report, and the worst paths of the layout
are listed in the release record, section 7.

## Release 1.1

Release 1.1 is commit `7090e6b`, the earlier release. `make signoff` on a clean
clone of that commit, beside the locked limits and with `build/` empty,
rebuilt the design from synthesis to GDS and the hand-off views in 33.5
minutes, gave SIGNOFF PASS (29 checks passed) and passed every project check
(`runs/release_1_1.rst`); its figures stand in the table above. Release 1.1 is
a smaller derivative of release 1.0 with the same function: its RTL, frozen
at commit `bcdeafb`, keeps one store of places for directory writes and L2
commands, and encodes the directory way word once (`runs/rtl_freeze.rst`,
section 5). It synthesizes at high effort to 58,683 cells and places 68,139 on
a die of 54,093 um2, against 63,744, 73,773 and 55,855 um2 in release 1.0.
`make signoff-1.1` runs its sign-off configuration on the layout that `make`
rebuilds, and its recorded figures stay in `runs/signoff.csv`.

## Release 1.0

Release 1.0 is commit `2ff3066`, the first release, with the RTL frozen at
commit `f4c56c2` on a die of 298.944 x 186.840 um. `make signoff` on a clean
clone of that commit gave SIGNOFF PASS with 73,773 placed cells, setup +45.7 ps
at SS, hold +13.0 ps at FF, insertion delay 342.5 ps at SS, hold buffers
1.87%, SLVT 3.99%, IR drop 2.40% and 102.7 mW, and passed every project check
(`runs/release_1_0.rst`; its recorded figures are in `runs/signoff.csv` of
that commit). It stays reproducible from its commit.

## Hand-off views

`make eco-views` builds every view of release 1.2 from the ECO's routed
database under `build/eco/layout/views`, and `make views` those of release
1.1 under `build/layout/views`: the GDS (`final.gds` beside the folder), the
LEF (SIZE is the die), the routed Verilog netlist, SPEF for SS, TT and FF, a
Liberty port timing model for SS, TT and FF (each written in a session of its
own), and a stand-alone SDC of the func and shift modes at each corner, with
the directory group's schedule and every exception's reason. Each SDC is read
back with the netlist. The integration notes, section 7, describe each view
and what rests on the SRAMs' typical-only views, and section 8 gives the port
timing of the models against the port budgets.

## Status

The figures of this file come from the release run of commit `9c9e0d3`
(release 1.2), those of release 1.1 from the release run of commit `7090e6b`,
and release 1.0's from that of commit `2ff3066`. Release 1.0's RTL was frozen
at commit `f4c56c2` and release 1.1's at commit `bcdeafb`
(`runs/rtl_freeze.rst`); release 1.2's RTL is release 1.1's with the patch in
`eco/`. The figures of the ECO's development runs are named by run in
`runs/eco_1_2.rst`. Since the first signed-off layout (commit `a65f8ec`) the
scan chains are stitched again in clock order after the tree, which took the
placed cells from 81,418 to 73,773 (`runs/scan_clock_order.rst`), and the area
recovery took them to 68,139 on the smaller outline (`runs/area_recovery.rst`).
On that outline the ECO stage of release 1.1 trims the directory group's two
early leaves to smaller SLVT buffers (`runs/group_balance.rst`).

Closed for release 1.2: the interface specification's new rules (sections
3.5, 5.3, 6.3, 6.4, 6.6, 7, 8.2, 9.2 and 10) and the review of the change
(design review, section 5, findings Q1 to Q6); the refresh start kept back by
combined-response commands (review P3), which now starts within 30 cycles of
the loss when a place is free (interface specification, section 6.6); the
register ring reset released inside a frame, whose cut frame is now
dropped whole, so the integration notes no longer ask the ring to release it
between frames; the RTL patch, the bench patch with its two runs, which fail on
release 1.1's RTL and pass on the patched RTL, and the reference model's
refresh rule; the protocol models' kept refresh start (specification, section
11.3); the patch of the routed netlist with its paired equivalence proof
(`make eco-edit`); the ECO layout stage on release 1.1's routed database; the
ECO's sign-off configuration with its [frozen] table and goals; the new
registers in the scan chains (lengths 95, 783 and 784); and the worst-path
report's scan-link class (specification, section 8.8, review point S1 of
release 1.1).

Closed: release 1.1 with its outline in the specification's limits, the
interface specification and block specification with the written skew
schedule, its implemented arrivals at SS, TT and FF and the hold-buffer share
by class, the size by unit and by layout stage, the review tables, including
the review of the merged places, the RTL, the self-checking testbench and
reference model with directed runs for test mode, the ring slave's cut frames,
the nest reset at the ring side's capture edge and the places, the protocol
models, the constraints of both modes, the flow from synthesis to GDS, the
worst-path report, and the hand-off views with the integration notes.

Open:

- Size: 69,708 placed standard cells on the release 1.2 layout (68,139 in
  release 1.1) against the requirement's estimate of about 50,000 (58,735
  synthesized from the patched RTL). Three attempts (synthesis reduction, scan
  chains in clock order, area recovery) took release 1.0's first layout from
  81,418; the directory banks' decoders and compares, the D + 16 places, D
  entries and 16 updates that S1 compares on the whole line, and the cells the
  layout adds are what remains (specification, sections 6.4 and 6.5). Depth 32
  is kept, because depth 16 halves the sustained rate at the ring's 32-cycle
  combined response. Listed in `signoff/pending` with this figure.
- With version 1.6d of the sign-off command the constraint audit takes about
  an hour on either layout (58 minutes on release 1.1's, 4,132 s for the whole
  command on run U's), where release 1.1's whole release run had taken 25
  minutes of command time. Both configurations triple the time-outs
  (`patience = 3`); the cause of the slower audit was not traced.
- The directory group is balanced after routing, not where the tree is built:
  three balances before detailed routing misjudged the routed offsets of the
  east leaves by 3 to 5 ps (`runs/group_balance.rst`).
- The control draw of the mutants holds 19 of 20 (release 1.0: 20 of 20),
  since it includes mutant 92 below.
- With the merged places, READ hits on T lines, which need a command but no
  write, compete with writes held behind a refresh for places, and can be
  retried where release 1.0 held them (design review P2, interface
  specification, section 1).
- The reference model can only allow, never require, a retry for want of a
  place caused by waiting writes, so the bench sees an over-admission only
  through the wrong states that follow, which the scenario
  `model_place_held` reads back. A refresh started by a read-modify-write
  takes a place that the model does not count.
- Mutant 92 of the control draw of the patched RTL (93 in the draw of release
  1.1's RTL), on the in-flight table's place flag, survives and is equivalent
  by reasoning, since every snoop that needs a write already stored the flag;
  the sign-off command's own proof did not decide it
  (`runs/mutants_merged_places.rst`).
- Mutant 12 of the all draw survives: the fourth scrub entry's taken bit
  inverted, which only has that entry's scrub picked a second time, a rewrite
  that changes no way. A run with four scrubs queued at once reaches the entry
  and still passes.
- Two branches of the ring slave are not reached by the bench on the patched
  RTL (317 of 319): the wait in START for a quiet acknowledge, which the
  clocks of the interface specification rule out, and the return from HEADER
  to IDLE for a header to this core followed by a cycle without a word, as a
  frame cut by another stop's reset gives; release 1.1's bench reached the
  second only through the cut frame that release 1.2 drops (specification,
  section 11.5).
- The directed run for the nest reset at the ring side's capture edge places
  the reset there, but zero-delay simulation cannot show the fault that the
  design review found (mixed status and data bits); the review table says so.
- No bench run reaches the 36-cycle bound on write completion: every run also
  passes with the bound at 24 cycles.
- The equivalence of the routed netlist with the RTL rests partly on random
  runs, as the sign-off rtl check notes (2,565 of 38,195 compare points on
  the release 1.2 layout).
- The bench runs `clk_reg` at 2 ns during the ECC sweep only, to fit the
  sweep into the bench's time. It runs test mode with `scan_en` at 0 only, as
  the RTL has no chains, and depths other than 32 are not exercised.
- The SRAMs have typical-only timing views and estimated power, so every
  figure through them (the S2 read slack, macro power, IR drop) is an
  estimate.

## Use

The test command is `make ci`, which `.ci/run` calls. It applies the release
1.2 patches to a copy of the sources, runs the sign-off command's lock, design,
bench and coverage checks and its mutants on that copy, checks that the two
new bench runs fail on release 1.1's RTL and pass on the patched RTL, runs
synthesis and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of
the synthesized netlist, the early sign-off run on the placed design, the
floorplan and scan check, then the routed layout with the same check and the
sign-off command's goals on it, proves the patched RTL's netlist equal to the
patched RTL, patches the routed netlist and proves the patch equal to that
netlist (`make eco-edit`), checks that the committed frozen table is the
patch's, and ends with a count of passed and failed steps. The patch needs the
SAT solver z3, which `.ci/run` installs where it is missing.

`make signoff` runs release 1.2: it rebuilds the release 1.1 layout, patches
it (`make eco-edit`, `make eco-layout`), builds GDS and views of the result and
runs `signoff run signoff/snoop_agent_eco.toml` and the project's checks on it.
`make signoff-1.1` rebuilds the
release 1.1 layout to GDS and the hand-off views, runs the
whole sign-off command, whose record check compares the run's figures with
`runs/signoff.csv` (`make signoff RECORD=1` writes them there instead), and
then the project's own checks: `make measure`
(insertion delay, skew and the scheduled group at SS and FF, the scheduled
macros' paths at SS with and without their advance, hold-buffer share by path
class, SLVT share, starting utilization), the worst paths on the sign-off
command's SPEF, `make netlist-sim` (scan shift through
every chain and the four-state run on the routed netlist), the floorplan and
scan check on the placed and the routed layout, and the spoiled inputs that
each of these must fail on. It took 34 minutes on 8 threads for release 1.1;
for release 1.2 it took 169 minutes (`runs/release_1_2.rst`).

ECO targets: `make eco-src`, `make eco-sim` (every run of the patched bench),
`make eco-tests-check`, `make eco-synth`, `make eco-equiv`, `make eco-edit`,
`make eco-layout`, `make eco-gds`, `make eco-views`, `make eco-frozen` and
`make eco-frozen-check`, `make eco-picture`, `make eco-selftest` and `make
eco-model` (the protocol models with the kept refresh start).

Other targets: `make measure-paths` (the worst setup and hold paths of both
modes, each split into clock, port, macro, cell and wire delay and classed as
the specification, section 8.8, gives; `MEASURE_SPEF=DIR/%.spef` reads one SPEF
for each corner), `make sim` (every bench run in Verilator and in the simulator),
`make model` (the Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (repair on extracted wires
and fill), `make gds`, `make views` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and stand-alone SDC of both modes at each corner under
`build/layout/views`, each SDC read back with the netlist),
`make integration-tables` (outline, pin, skew schedule, port timing and clock
latency tables of the integration notes from the views, or from another
layout's views folder named by `TABLE_VIEWS`), `make equiv`,
`make check-layout`, `make check-layout-final`, `make early-layout`,
`make doc-picture`, `make synth-units` and `make unit-cells` (synthesized cells
by unit), `make cell-accounting` and `make slvt-leakage` (placed cells by
origin and stage and the SLVT cells' leakage at TT, of the layout folder named
by `ACCOUNT_LAYOUT`). `make` alone builds the layout through every hand-off
view.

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
