# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros. Release 2.0 is laid out from synthesis; releases 1.1 to 1.4 were ECOs on the
routed layout of the release before.

![routed layout](runs/layout.png)

The picture is release 2.0's routed layout, drawn from run 28's DEF, which run 29 rebuilt
byte for byte.

## Targets

The figures are from run 29, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of commit cbf2c39 (release 2.0), which rebuilt the layout from synthesis and gave
SIGNOFF PASS with the locked limits compared. The targets are the locked limits of
`fassaite_armc` and the specification's own.

| target | limit | measured |
|---|---|---|
| uni 16x16 interval; latency, max and min | 52 cycles; at most 72, equal | 52; 69 and 69 |
| bi 16x16 interval; latency, max and min | 104 cycles; equal | 104; 125 and 125 |
| intervals at 2, 3, 4 and 6 lanes, uni and bi | 4 and 8 times ceil(64 / lanes) | 128, 88, 64, 44; 256, 176, 128, 88 |
| bench runs; coverage, lines and branches | all pass; 90% each | 12 of 12; 99.9% and 99.8% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 |
| setup WNS at SS | 0 at 709 ps | +8.1 ps |
| hold WNS at FF | 0 at every corner | +7.4 ps |
| clock path slew, every tree pin, SS, TT, FF | 70 ps | 65.2, 58.2, 56.8 ps |
| port registers from the mean clock arrival, SS | 35.5 ps | 26.9 ps |
| clock slew at register clock pins, TT | 60 ps | 41.7 ps |
| outline | 58,769 to 59,700 um2 | 171.99 x 343.98 um, 59,161 um2 |
| placed cells | about 85,000 (estimate) | 115,786 |
| synthesized cells | at most 255,000 | 102,551 |
| utilization; SLVT share | 63% at the start; at most 28% | 69.8%, 18.3% |
| routing overflow, router violations, M1 to M7 | 0, 0 | 0, 0 |
| DRC, LVS, equivalence, gate-level bench | clean | pass |
| static IR drop, VDD and VSS | 3% each | 1.09%, 0.99% |
| power at TT on the workload, SRAMs estimated | | 147.2 mW |
| lane stage spread | 70.9 ps | 12.4 ps |
| duplicated broadcast flops | at most 24 loads | 881 copies, at most 19 loads |
| rebuilt views against the committed ones | LEF equal, Liberty within 1% | equal |

## Releases

- 2.0, commit cbf2c39, run 29: release 1.4's function with three mends, laid out again from synthesis. After a core reset the core drops the first configuration copy, so resets of both pins that overlap give `CONFIG`'s reset value; a core reset lets a raised status request finish its round, so the status snapshot never reloads while the ring copies it; and six lanes hold 44 and 88 cycles a CU. It has no spare cells.
- 1.4, commit 7b64b74, run 27: ECO 4 builds `STATUS` bit 2, `desc_error`, from 72 of ECO 3's spare cells in metal only.
- 1.3, commit 2914233, run 23: ECO 3 adds 137 groups of spare cells (274 spare flops) for metal-only changes.
- 1.2, commit 8d2e894, run 17: ECO 2 brings every clock tree pin under 70 ps of slew.
- 1.1, commit fe3bf5a, run 14: ECO 1 makes `STATUS` bits 0 and 1 write-one-to-clear.
- 1.0, commit 09a682a, run 12: the block from RTL to a routed, merged GDS and its views.

Releases 1.0 to 1.4 are built and signed off at commit 7b64b74 (`make signoff`), and the
README of commit 21c4677 lists what stayed open in them. The ECO scripts, patches and
configurations stay in `eco/` and `signoff/`, outside release 2.0's build and CI.

## Status

Closed: the specification, the interface specification, the reference and schedule
models, the RTL with the three mends of release 2.0, the testbench with a failing-first
test of each mend, the constraints of both modes, the flow to a routed and merged GDS
with scan, and the hand-off views. Release 2.0 passes the whole sign-off at the release
bars in run 29, and its layout equals run 28's byte for byte. Every own check passes on
the final layout and was seen to fail on a bad input. CI takes 14 to 18 minutes.

Open:

- Release 2.0 has no spare cells. ECO 3's script places its groups by release 1.2's clock leaves and has not been made to run on another layout, so a metal-only change to 2.0 has no spare cells to use.
- Placed cells (115,786) are well above the first estimate of 85,000.
- The lane stages balance only because repair brings each of them to the clock.
- The SRAM macros have a typical view only, so their timing and power figures are estimates.
- The timing models leave out the `-through` and `-to` exceptions, and one RC rule set serves SS and FF.
- The bench's sweep of both resets over a clear's round tells set from "either" only, as the order is free there.
- Sign-off's mutants 17 and 107 (window fill's gate held open) survive, and only the own gate check catches them; no bench run shows mutant 105 (lane 1's even read during reset).
- At three and six lanes whole candidates per lane miss the bound of 256 / lanes cycles (88 and 44 against 85.3 and 42.7), as the specification states; the release has five lanes.

The run records in `runs/` and the specification's sections on releases give the details.

## Build and test

The project needs OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD on the path, the
ASAP7 kit, `/usr/bin/time` and the machine's sign-off command `signoff`. A release counts
as signed off only on SIGNOFF PASS. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make test` | the test command of CI: model self-checks and vectors, then `signoff` on the locked limits, design description, bench, coverage and mutants |
| `make rtl-checks` | window fill's gate check, the status crossing check and the lane sweep at 2 to 6 lanes |
| `make synth floorplan place cts route final` | the flow, one saved database a stage |
| `make own-checks CHECK_STAGE=final` | the own checks on the final layout |
| `make equivalence` | the final netlist against the RTL |
| `make views` | the hand-off views under `build/` |
| `make signoff` | the layout from a clean checkout, its whole sign-off (`SIGNOFF_ARGS=--release` for the release bars), the own checks and the RTL checks |

`build/` may be a link to a cache folder, and on a clean checkout everything is rebuilt
from the committed files. CI (`.ci/run`) runs the tests, the RTL checks, the flow, the
proof, the own checks, and early sign-off and the routed groups of the layout.

## Documents

The specification, the interface specification, the integration notes and the design
review are in `doc/`. `runs/` holds the run table, a record of each run that decided
something, and the CI notes.
