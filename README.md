# snoop_agent

`snoop_agent` is the ring snoop agent with tagged intervention for one core of a
16-core server chip. It answers every ring snoop for its core's 1 MB, 8-way L2
from a shadow directory of twelve 256x128 SRAM macros, gives each snoop a partial
response four cycles after it reaches the port, acts on the combined response,
and supplies lines from the L2 to the data ring through a 32-line intervention
buffer of four 128x64 two-port macros. It tracks the I, S, SL, T and M states so
that exactly one cache supplies a shared line. The block is flat, in ASAP7, at
850 MHz on `clk_nest` (1.176 ns), with a 100 MHz register ring on `clk_reg`.

<img src="doc/placed.png" width="560" alt="placed layout">

The picture is the placed design (`make place doc-picture`): the twelve
directory macros stand along the north edge as six mirrored pairs around 10 um
channels, the buffer macros sit in the logic band near the west edge, and the
standard cells fill the band below the directory.

## Targets and results

The layout figures come from the placement of commit `c88b1ae`
(`place_scan_enable` in `runs/runs.csv`) and the bench figures from the
sign-off command's bench check on commit `a2b6991` (`runs/bench_first_pass.rst`). The runs are listed in
`runs/runs.csv`, with a record of each run that decided something in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Snoop lookups per cycle, sustained workload | at least 1.0 | 1.000 | bench `+test=workload` |
| Partial response latency | 4 cycles after the flit | 4, checked on every snoop | every bench run |
| Placed WNS at SS, ideal clocks with the macro advance | no worse than -59 ps | -1.0 ps (one endpoint) | `place_scan_enable` |
| Global route overflow after placement | 0 | 0 | `place_scan_enable` |
| Placed standard cells | about 50,000 | 69,613 without taps (63,135 synthesized) | `place_scan_enable` |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 63,135 | `place_scan_enable` |
| SLVT share of cells | at most 32% | 5.0% after placement | `place_scan_enable` |
| Starting utilization | 53% | 53.0% (54.3% after placement) | `place_scan_enable` |
| Outline | 1.6:1, long east-west | core 293.2 x 183.3 um, die 297.5 x 187.7 um | `place_scan_enable` |
| Signal routing layers | M1 to M7 | M2 to M7 set for the router | `flow/settings.mk` |
| Equivalence of the synthesized netlist with the RTL | proved | proved | `make equiv` |
| Mutants caught, all draw and control draw | 85% of 30, 70% of 20 | 80% (24 of 30), control draw passed | `runs/bench_first_pass.rst` |
| Setup and hold at SS and FF with OCV, after the tree | no violation | not run yet | |
| Insertion delay, skew, scheduled groups | 350 ps, 80 ps, 15 ps | not run yet | |
| Hold buffers at FF | under 10% of cell area | not run yet | |
| Static IR drop | 3% per rail | not run yet | |

## Status

Closed: the interface specification and the block specification, the review
table, the full RTL at depth 32, the self-checking testbench and reference
model, the protocol models, the constraints of both modes, and the flow through
placement on the designed floorplan, with placed timing inside 5% of the period.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- The design is larger than planned: 63,135 synthesized cells at depth 32,
  against the plan's 37,500, so no depth from 16 to 48 comes near 50,000 placed
  cells. Depth 32 is kept, because one snoop per cycle with combined responses
  at up to 32 cycles needs 32 entries (`runs/synthesis_depth.rst`).
- Clock tree with the skew schedule, routing, GDS, IR drop and the whole
  sign-off run are not done yet, nor the scan shift and four-state
  simulations.
- The one failing endpoint after placement is the update port's ready
  (interface specification, section 6.3): the L2 update pins, 470 ps into the
  cycle, through the compare with the in-flight entries into a register.
- The reset crossing check: the reset synchronizers assert at once into
  synchronous-reset logic, which the crossing check does not accept as a reset
  scheme (seen on a trial layout of the synthesized netlist).

The bench's eleven runs pass in Verilator and in the simulator, and the sign-off
command's design and bench checks pass (commit `a2b6991`). Mutants run in CI;
24 of 30 of the all draw are caught against 26 needed, so that miss stands in
`signoff/pending` until better tests catch the survivors. Coverage is not
judged before RTL freeze. Scan, test mode and depths other than
32 are not exercised by the bench.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and goal checks and its mutants, synthesis and
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of
the synthesized netlist, the early sign-off run on the placed design and the
floorplan and scan check, and ends with a count of passed and failed steps.

Other targets: `make sim` (every bench run in Verilator and in the simulator),
`make model` (the Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make equiv`, `make check-layout`, `make early-layout`.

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
