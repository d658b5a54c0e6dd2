# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros.

![routed layout](runs/layout.png)

FIGURES_TABLE

## Status

STATUS_TEXT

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
