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

The picture is the routed design (`make doc-picture`): the twelve directory
macros stand along the north edge as six mirrored pairs around 10 um channels,
the four buffer macros stand in two mirrored pairs on the south edge near the
data ring outputs, and the standard cells fill the band below the directory.

## Targets and results

The figures come from the whole sign-off runs on commits `39d35e8` and
`a65f8ec` (`final_freeze` and `signoff_pass` in `runs/runs.csv`, one layout,
its figures in `runs/signoff.csv`) and from the project's own checks on that
layout (`make measure`, `make netlist-sim`). The runs are listed in `runs/runs.csv`, with a record of
each run that decided something in `runs/`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Snoop lookups per cycle, sustained workload | at least 1.0 | 1.000 | bench `+test=workload` |
| Partial response latency | within 5 cycles | 4, checked on every snoop | every bench run |
| Setup, func and shift, SS, TT and FF, 5% OCV | no violation | +73.9 ps (func, SS) | sign-off slack |
| Hold, func and shift, SS, TT and FF | no violation | +10.4 ps (func, FF) | sign-off slack |
| Insertion delay to any sink | at most 350 ps | 328.7 ps at SS, 213.4 ps at FF | clock report |
| Skew among flops outside the schedule | at most 80 ps | 22.6 ps at SS, 17.2 ps at FF | clock report |
| `directory_macros` against its target | within 15 ps | SS -65.4 to -56.2 ps for -60; FF -41.8 to -32.9 ps for -33 | clock report |
| Targets against nominal | at most 100 ps | 60 ps (SS), 33 ps (FF) | clock report |
| Hold buffers at FF, share of cell area | under 10% | 7.0% | hold-buffer report |
| SLVT share of cells | at most 32% | 3.7% | cell-share report |
| Starting utilization | 53% | 53.0% (cells and macros), 53.4% with taps | utilization report |
| Outline | 1.6:1, long east-west, fixed at RTL freeze | die 297.594 x 187.650 um, core 293.274 x 183.330 um | `runs/rtl_freeze.rst` |
| Signal routing layers | M1 to M7 | M2 to M7, no router violation | sign-off routing |
| Static IR drop, feed at the M7 pins under 32 um M8 straps | 3% per rail | 2.40% (16.8 mV), estimated macro power | sign-off ir |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off drc, lvs |
| Synthesized cells | at most 150,000 | 63,744 | sign-off size |
| Placed standard cells | about 50,000 | 81,418 | sign-off placement, open |
| Coverage, lines and branches | 90% | 100% and 99.3% | sign-off coverage |
| Mutants caught, all draw and control draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Equivalence | proved | synthesized netlist with the RTL, routed with the synthesized | `make equiv`, sign-off equiv |
| Scan shift through every chain | all 16 | 16 of 16, lengths as placed | `make netlist-sim` |
| Control outputs known after reset, four states | none unknown | none of 5 | `make netlist-sim` |

Power is 102.3 mW at TT in the sustained workload, of which 89.1 mW is the
macros' estimate. Figures that touch the SRAMs rest on their typical-only
views and estimated power.

## Status

The RTL is frozen at commit `f4c56c2` (`runs/rtl_freeze.rst`). The whole
sign-off run on the frozen layout of commit `a65f8ec` gave SIGNOFF PASS
(`runs/signoff_pass.rst`), and the project's own checks passed on the same
layout. `make signoff` on a clean clone of commit `6ec0604` rebuilt the design
from synthesis to GDS and the views, and gave SIGNOFF PASS with all six of its
steps passing, in about 36 minutes. The size target below stays open as the
project's own row in `signoff/pending`, so the block is handed over with that
miss listed.

Closed: the interface specification and block specification with the skew
schedule and its implemented arrivals, the review tables, the RTL, the
self-checking testbench and reference model, the protocol models, the
constraints of both modes, and the flow from synthesis to GDS and the hand-off
views: clock trees with the scheduled directory group, routing, repair on
extracted wires, fill, IR drop, and the project's own clock, hold-buffer, SLVT,
utilization, scan shift and four-state checks.

Open:

- Size: 81,418 placed standard cells against about 50,000 (63,744
  synthesized, against the plan's 37,500). Depth 32 is kept, because one snoop
  per cycle with combined responses at up to 32 cycles needs 32 entries
  (`runs/synthesis_depth.rst`). Listed in `signoff/pending`.
- One mutant of the all draw survives: the fourth scrub entry's taken bit
  inverted, which only has that entry's scrub picked a second time, a rewrite
  that changes no way. The bench's scan run catches the test-mode reset
  bypass, the former survivor of the control draw.
- One branch of the ring slave is not reached by the bench, the wait in START
  for a quiet acknowledge, which the clocks of the interface specification
  rule out (specification, section 11.5).
- The equivalence of the routed netlist with the RTL rests partly on random
  runs (15,601 of 44,678 compare points, as the sign-off rtl check notes).
- The bench runs `clk_reg` at 2 ns during the ECC sweep only, to fit the
  sweep into the bench's time. It runs test mode with `scan_en` at 0 only, as
  the RTL has no chains, and depths other than 32 are not exercised.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, goal and coverage checks and its mutants, synthesis and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of
the synthesized netlist, the early sign-off run on the placed design and the
floorplan and scan check, and ends with a count of passed and failed steps.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command, and then the project's own checks: `make measure`
(insertion delay, skew and the scheduled group at SS and FF, the scheduled
macros' paths at SS with and without their advance, hold-buffer share by path
class, SLVT share, starting utilization), `make netlist-sim` (scan shift through
every chain and the four-state run on the routed netlist) and the spoiled
inputs that each of these must fail on.

Other targets: `make sim` (every bench run in Verilator and in the simulator),
`make model` (the Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (repair on extracted wires
and fill), `make gds`, `make views` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and stand-alone SDC of both modes at each corner under
`build/layout/views`, each SDC read back with the netlist),
`make integration-tables` (outline and port timing tables of the integration
notes from the views), `make equiv`,
`make check-layout`, `make early-layout`, `make doc-picture`.

The project needs the `signoff` command, Verilator, Yosys, OpenROAD, KLayout,
rumur for `make model`, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names those four, their versions and
which runs each step. `build/` should be a link to a folder under `/var/cache`.

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking.
- `doc/interface.rst`: every port and register, encodings and ordering rules.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review's findings and where each is covered.
- `runs/`: the run table and the records of the runs that decided something.
