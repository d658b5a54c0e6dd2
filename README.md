# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros.

![routed layout](runs/layout.png)

Release 1.0 is commit 09a682a. Figures below are from run 12: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty `build/`,
which rebuilt the layout from synthesis, wrote the views, ran the whole `signoff run` at
the release bars (SIGNOFF PASS) and then the project's own checks (`runs/12_release.rst`).
The block is one level, so there is no flat timing of a hierarchy; its own timing at SS,
TT and FF in both modes is the whole timing sign-off.

| target | limit | measured (run 12) |
|---|---|---|
| uni 16x16 interval (`FIGURE uni16_interval`) | 52 cycles (ceil(256/5)) | 52 |
| uni 16x16 latency, max and min | at most 72 (ceil(256/5) + 20), equal | 69 and 69 |
| bi 16x16 interval (`FIGURE bi16_interval`) | 104 cycles (2 x ceil(256/5)) | 104 |
| bi 16x16 latency, max and min | equal | 125 and 125 |
| bench runs, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12, 99.9% lines and 99.8% branches, 29 of 30 and 19 of 20 caught |
| clock | 709 ps at SS | setup WNS +12.4 ps at SS |
| hold | 0 ps at every corner | +8.1 ps at FF |
| port registers from the mean clock arrival | 35.5 ps at SS | 31.5 ps |
| clock path slew | 60 ps | 41.9 ps at TT |
| outline | die area 58,769 to 59,700 um2 | 171.99 x 343.98 um, 59,161 um2 |
| synthesized cells | 170,000 planned, at most 255,000 | 102,669 and 14 macros |
| placed cells, utilization | about 85,000 | 116,349, 69.9% |
| SLVT share | at most 28% | 17.9% |
| routing | no overflow, no router violation, M1 to M7 | 0 and 0 |
| DRC, LVS, equivalence, RTL match, gate-level bench | clean | pass |
| static IR drop | 3% per rail | 1.27% VDD, 1.14% VSS |
| power at TT on the workload | | 148.3 mW (SRAMs estimated) |
| lane stage balance | 70.9 ps spread | 8.7 ps (stages at 690 to 698 ps) |
| duplicated broadcast flops | at most 24 loads | 881 copies, at most 19 loads (`runs/dup_table.txt`) |
| views rebuilt equal to the committed ones | LEF equal, Liberty within 1% | equal (3 of 3) |

## Release 1.0

Release 1.0 is commit 09a682a, signed off by run 12 with SIGNOFF PASS at the release
bars, nothing pending, and every own check passing. `make views` writes the hand-off set
to `build/views/` from the routed database:

| view | file |
|---|---|
| layout | `fassaite_armc.gds` (the SRAM masters are empty cells, to be merged at the top) |
| abstract | `fassaite_armc.lef`, committed as `views/fassaite_armc.lef` |
| timing models | `fassaite_armc_ss.lib` and `fassaite_armc_ff.lib`, committed in `views/` |
| netlist | `fassaite_armc.v` |
| parasitics | `fassaite_armc_ss.spef` and `fassaite_armc_ff.spef`, one extraction a corner |
| constraints | `fassaite_armc_func.sdc` and `fassaite_armc_shift.sdc` |
| pin order | `fassaite_armc_pin_order.txt`, with the pin table `pins.txt` |

Each view is read back by `make views` (the router's LEF reader, the timer with each
model, the netlist with both parasitics files and both constraint files), which fails if
one does not load. The whole sign-off compares the committed LEF and models with the
rebuilt ones. The netlist, parasitics and GDS stay uncommitted. `doc/integration.rst`
has the pins, budgets, clocks, resets, scan chains and power for the partition.

## Status

Closed: the specification and interface documents, the reference and schedule models with
their vectors, the whole RTL at five lanes (frozen at 5d2f725, see the specification,
section RTL freeze), the self-checking testbench with the sustained class U and class B
streams and resets swept over both transfers between the clocks, constraints for both
modes, the flow from synthesis to a routed and merged GDS on the designed floorplan with
scan chains, clock tree and repair at both corners, the hand-off views with their
read-back, and the outline in the specification's limits. The whole sign-off passes at the
release bars on a layout rebuilt from a clean checkout, and so do the own checks (SLVT
share, stage balance, duplicate table, clock report, scan shift through all 17 chains,
four-state reset simulation), each shown to fail on a bad input by a fault that sign-off
plants; the stage balance has two, one on a whole stage and one on a single register.

Open, with the reason:

- Placed cells (116,349) are well above the first estimate of 85,000; the specification
  now gives the placed count as the block's size (`runs/lane_choice.rst`).
- Two mutants survive that no input allowed by the specification can show: a ring request
  that drops after one ring cycle (the ring clock is about 14 times slower than the core
  clock, so the core always sees it) and a read of lane 1's even macro during reset (the
  first candidate of every CU reads every line again).
- The lane stages balance because repair brings each of them to the clock. How much logic
  each stage holds before repair differs, and the stage check, which reads the routed
  layout, does not see that (`runs/09_whole_signoff.rst`).
- The port registers sit 31.5 ps from the mean clock arrival against 35.5 ps, a margin
  that a later change to the tree can use up.
- The SRAM macros have a typical view only, used at both corners, so every figure that
  involves their timing or power is an estimate.
- The timing models leave out the exceptions given with `-through` or `-to` (the clock
  crossing bounds), which the model writer warns of, and the kit's one set of RC rules
  gives the same net capacitances at SS and FF.
- CI judges the constraints (sdc, constrained, exceptions) on the placed layout only; on
  the routed layout they run in `make signoff`, whose audit takes about 45 minutes.

## CI

`.ci/run` installs make and pytest, stopping with its own message if either fails, then runs independent steps side by side within the
machine's 15 cores, with the flow pinned to 8 threads and each own check to 4. Times are
from a clean clone of b8dce36 with an empty HOME (15 minutes in all):

| step | runs beside | time |
|---|---|---|
| `make test` (model, bench, coverage, mutants) | the flow | 312 s |
| `make synth` | `make test` | 13 s |
| `make place` | `make test` | 64 s |
| `make check-floorplan` | early sign-off, clock tree and routing | 7 s |
| `make early` (sdc, constrained, exceptions on the placed layout) | clock tree and routing | 242 s |
| `make final` (clock tree, routing, final report, GDS) | early sign-off | 153 s |
| final netlist for the proof and the own checks | | 1 s |
| `signoff --only macros,grid,routing,slack` on the routed layout | equivalence, own checks | 585 s |
| `make equivalence` | routed groups | 65 s |
| `make own-checks CHECK_STAGE=final` | routed groups | 108 s |

A step that fails shows the end of its log, and CI fails if any step failed.

## Documents

- `doc/plan.rst`: the specification (function, micro-architecture, timing of every step,
  floorplan and clocking).
- `doc/interface.rst`: ports, fields, registers and the ordering rules.
- `doc/integration.rst`: views, pins, budgets and the partition's rules.
- `doc/design_review.rst`: the review findings, their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: the tools this project needs, their versions and which one runs
  each step.

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit and the
machine's sign-off command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: model self-checks and vectors, then `signoff` on the locked limits, design description, every bench run, coverage and mutants |
| `make synth floorplan place cts route final` | the full-size flow, one saved database a stage |
| `make early check-floorplan equivalence` | early sign-off on the placed layout, the floorplan check, netlist against RTL |
| `make own-checks` | the project's own checks (Vt share, stage balance, duplicate table, clocks, scan shift, reset simulation) |
| `make views` | the hand-off views in `build/views/`, each read back once |
| `make signoff` | the layout from a clean checkout to GDS, the views, the whole sign-off run (with `SIGNOFF_ARGS=--release` at the release bars) and the own checks; copies the duplicate table to `runs/` |

`build/` is a link to a folder under `/var/cache` on the development machines; on a clean
checkout it is an ordinary folder and everything is rebuilt from the committed files.
