# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros.

![routed layout](runs/layout.png)

Figures from run 08 (layout at commit e7f5f59, RTL 5d2f725) and the bench at the same RTL.
The whole sign-off run has not been made yet; setup, hold and clocks come from the
`signoff --only` timing and layout groups on run 08, which passed.

| target | limit | measured |
|---|---|---|
| uni 16x16 interval (`FIGURE uni16_interval`) | 52 cycles (256/5) | 52 |
| uni 16x16 latency, max and min | at most 71, equal | 69 and 69 |
| bench runs, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12, 99.9% lines, 29 of 30 and 19 of 20 |
| clock | 709 ps at SS | setup WNS +12.4 ps at SS (sign-off timing group) |
| hold at FF | 0 ps | +8.1 ps (sign-off timing group) |
| synthesized cells | under 110,000 on this machine | 102,683 |
| placed cells, utilization | about 85,000 | 116,349, 69.9% after routing |
| SLVT share | at most 28% | 17.9% routed |
| routing | no overflow, no router violation, M1 to M7 | 0 violations |
| stage balance, copies | 70.9 ps spread, 24 loads | 54.7 ps and 18 loads in trial synthesis; not yet measured on the routed run 08 |
| static IR drop | 3% per rail | not yet measured |


## Status

Closed: the specification and interface documents, the reference and schedule models with
their vectors, the whole RTL at five lanes, the self-checking testbench (twelve runs, every
review finding covered), constraints for both modes, and the flow from synthesis to a
routed GDS on the designed floorplan, with the project's own checks and an equivalence
proof of the synthesized and final netlists.

Open, with the reason:

- Not signed off. The whole `signoff run` (drc, lvs, power, ir, gatesim, equiv, rtl,
  crossings and the rest) has not been made on the routed layout; only the timing and
  layout groups ran, on run 08, and passed. The flow's own grid analysis reads a 74 mV
  worst drop, over 3% of 0.63 V, which only the sign-off's ir group can settle.
- The stage balance and duplicate table were measured on run 05 (252.6 ps spread, 95
  copies over 24 loads, both failing); the RTL was rebalanced for run 06 and measures
  54.7 ps and 18 loads in trial synthesis, but the routed figures are not yet taken.
- Placed cells (116,349) are well above the estimate of 85,000; see `runs/lane_choice.rst`.
- Two mutants survive that no input allowed by the specification can show: a ring request
  that drops after one ring cycle (the ring clock is about 14 times slower than the core
  clock, so the core always sees it) and a read of lane 1's even macro during reset (the
  first candidate of every CU reads every line again). A third, a stuck AND bit of one
  selection tap in lane 2, has no better test yet.
- The class B sustained rate of 104 cycles rests on the schedule model; the bench measures
  only the class B latency.
- RTL freeze has not been declared.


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
| `make signoff` | the whole sign-off run and the own checks |

`build/` is a link to a folder under `/var/cache` on the development machines; on a clean
checkout it is an ordinary folder and everything is rebuilt from the committed files.
