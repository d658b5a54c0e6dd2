# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros.

![routed layout](runs/layout.png)

Figures from run 11: the layout built at commit 03c2eda from RTL 5d2f725, the whole
`signoff run` on it (SIGNOFF PASS) and the project's own checks under `make signoff`.
The bench gained two CUs at 3bd3323, which caught one more mutant; bench, coverage,
mutants and the gate-level bench were run again on it with `signoff --only`.
The block is one level, so there is no flat timing of a hierarchy; its own timing at SS,
TT and FF in both modes is the whole timing sign-off.

| target | limit | measured (run 11) |
|---|---|---|
| uni 16x16 interval (`FIGURE uni16_interval`) | 52 cycles (256/5) | 52 |
| uni 16x16 latency, max and min | at most 72 (256/5 + 20), equal | 69 and 69 |
| bench runs, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12, 99.9% lines and 99.8% branches, 29 of 30 and 19 of 20 caught (bench at 3bd3323) |
| clock | 709 ps at SS | setup WNS +12.4 ps at SS |
| hold | 0 ps at every corner | +8.1 ps at FF |
| port registers from the mean clock arrival | 35.5 ps at SS | 31.5 ps |
| clock path slew | 60 ps | 41.9 ps at TT |
| synthesized cells | 170,000 planned, at most 255,000 | 102,683 |
| placed cells, utilization | about 85,000 | 116,349, 69.9% |
| SLVT share | at most 28% | 17.9% |
| routing | no overflow, no router violation, M1 to M7 | 0 and 0 |
| DRC, LVS, equivalence, RTL match, gate-level bench | clean | pass |
| static IR drop | 3% per rail | 1.27% VDD, 1.14% VSS |
| power at TT on the workload | | 148.3 mW |
| lane stage balance | 70.9 ps spread | 8.7 ps (stages at 690 to 698 ps) |
| duplicated broadcast flops | at most 24 loads | 881 copies, at most 19 |
| clock skew and insertion at SS | | 52 ps between registers; insertion 181 to 341 ps, the early SRAM clocks included |

## Status

Closed: the specification and interface documents, the reference and schedule models with
their vectors, the whole RTL at five lanes (frozen at 5d2f725, see the specification,
section RTL freeze), the self-checking testbench, constraints for both modes, and the flow
from synthesis to a routed and merged GDS on the designed floorplan with scan chains,
clock tree and repair at both corners. The whole sign-off passes on that layout, and so do
the own checks (SLVT share, stage balance, duplicate table, clock report, scan shift
through all 17 chains, four-state reset simulation), each shown to fail on a bad input by
a fault that sign-off plants. CI runs the flow through detailed routing, the routed
sign-off groups, the equivalence proof and the own checks.

Open, with the reason:

- Placed cells (116,349) are well above the estimate of 85,000; see `runs/lane_choice.rst`.
- Two mutants survive that no input allowed by the specification can show: a ring request
  that drops after one ring cycle (the ring clock is about 14 times slower than the core
  clock, so the core always sees it) and a read of lane 1's even macro during reset (the
  first candidate of every CU reads every line again).
- The class B sustained rate of 104 cycles rests on the schedule model; the bench measures
  only the class B latency.
- The lane stages balance because repair brings each of them to the clock. How much logic
  each stage holds before repair differs, and the stage check, which reads the routed
  layout, does not see that (`runs/09_whole_signoff.rst`).
- The stage balance script timed one register a stage until run 10; the fault planted for
  it slows a whole stage and could not have shown that error (`runs/10_stage_targets.rst`).
- The port registers sit 31.5 ps from the mean clock arrival against 35.5 ps, a margin
  that a later change to the tree can use up.
- The SRAM macros have a typical view only, used at both corners, so every figure that
  involves their timing or power is an estimate.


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
| `make views` | the hand-off views in `build/views/` |
| `make signoff` | the layout from a clean checkout to GDS, the whole sign-off run and the own checks |

`build/` is a link to a folder under `/var/cache` on the development machines; on a clean
checkout it is an ordinary folder and everything is rebuilt from the committed files.
