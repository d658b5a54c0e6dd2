# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros. Release 1.1 clears the two error flags of `STATUS` from the configuration ring,
and release 1.2 mends the clock tree to a 70 ps clock path slew limit; both are ECOs on
the routed layout of the release before. Release 1.3 adds 137 groups of spare cells to
release 1.2's layout by ECO 3, so that later changes of function can be made in the metal
and via layers alone.

![routed layout](runs/layout.png)

The picture is release 1.3's routed layout, the newest release, drawn from run 23's DEF
(`flow/picture.tcl`). `runs/spare_groups.png` shows ECO 3's spare groups and leaf buffers
alone, with the macros, on the layout of run 20, whose DEF equals run 23's byte for byte.

Figures are from run 23, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
2914233 (release 1.3) with an empty `build/` and an empty HOME, which rebuilt release 1.0
from synthesis, built the three ECOs on it, wrote every release's views and ran the whole
sign-off of all four configurations, with the own checks after each
(`runs/23_release_1_3.rst`). All four gave SIGNOFF PASS, and every layout, timing and
power figure equalled those of the runs that first made each layout (12, 13, 15 and 20).
The block is one level, so there is no flat timing of a hierarchy. The column "release"
says which layout a figure belongs to; a figure of 1.0 carries over to the later releases
unless they have their own.

| target | limit | measured | release |
|---|---|---|---|
| uni 16x16 interval (`FIGURE uni16_interval`) | 52 cycles (ceil(256/5)) | 52 | all |
| uni 16x16 latency, max and min | at most 72 (ceil(256/5) + 20), equal | 69 and 69 | all |
| bi 16x16 interval (`FIGURE bi16_interval`) | 104 cycles (2 x ceil(256/5)) | 104 | all |
| bi 16x16 latency, max and min | equal | 125 and 125 | all |
| bench runs | all pass | 12 of 12 | each |
| coverage, lines and branches | 90% each | 99.9% and 99.8% | each |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (1.0; 28 of 30 in runs 14 and 16); 29 of 30, 18 of 20 (1.1 to 1.3) | each |
| clock | 709 ps at SS | setup WNS +12.4 ps (1.0), +10.8 ps (1.1), +5.8 ps (1.2), +4.9 ps (1.3) | each |
| hold | 0 ps at every corner | +8.1 ps (1.0), +8.1 ps (1.1), +0.6 ps (1.2: 0.618; 1.3: 0.557) at FF | each |
| clock path slew, every tree pin | 70 ps at SS, TT and FF (1.2's constraints) | 69.0, 57.0 and 55.2 ps (1.2 and 1.3); 105.7 ps at SS in 1.1, with no limit | 1.2, 1.3 |
| nets made or changed by ECO 2 | 60 ps at SS | 59.5 ps | 1.2 |
| SRAM clock advance at SS | within 10 ps of 1.1 | within 4.4 ps, each macro under its 1.1 gate | 1.2, 1.3 |
| port registers from the mean clock arrival | 35.5 ps at SS | 31.5 ps (1.0, 1.1), 32.3 ps (1.2), 32.0 ps (1.3) | each |
| clock slew at register clock pins (sign-off's bar) | 60 ps at TT | 41.9 ps | each |
| outline | die area 58,769 to 59,700 um2 | 171.99 x 343.98 um, 59,161 um2 | all |
| placed cells | about 85,000 (specification's estimate) | 116,349 (1.0), 116,396 (1.1), 116,411 (1.2), 118,617 (1.3) | each |
| synthesized cells | at most 255,000 (1.5 times the lock's 170,000) | 102,669 (1.0), 102,448 (1.1 to 1.3) | each |
| utilization | 63% at the start | 69.9% (1.0 to 1.2), 70.5% (1.3) | each |
| SLVT share | at most 28% | 17.9% (1.0 to 1.2), 17.6% (1.3) | each |
| routing | no overflow, no router violation, M1 to M7 | 0 and 0 | each |
| DRC, LVS, equivalence, gate-level bench | clean | pass | each |
| static IR drop | 3% per rail | 1.27% VDD, 1.14% VSS (1.0); 1.20% VDD, 1.10% VSS (1.3) | each |
| power at TT on the workload | | 148.3 mW (1.0, 1.1), 148.4 mW (1.2), 149.1 mW (1.3), SRAMs estimated | each |
| lane stage balance | 70.9 ps spread | 8.7 ps (1.0, 1.1), 15.7 ps (1.2), 13.7 ps (1.3) | each |
| duplicated broadcast flops | at most 24 loads | 881 copies, at most 19 loads (`runs/dup_table.txt`) | each |
| views rebuilt equal to the committed ones | LEF equal, Liberty within 1% | equal, 3 of 3 in each of the four configurations (the LEF of every release is 1.0's) | each |
| ECO 1 cells added, removed, moved, resized; nets routed again | at most 56, 10, 0, 0; 160 | 53, 6, 0, 0; 122 | 1.1 |
| ECO 2 cells added, removed, moved, resized; nets routed again | at most 19, 0, 0, 14; 44 | 15, 0, 0, 0; 35 | 1.2 |
| ECO 3 spare groups; cells added, removed, moved, resized; nets routed again | 137 groups of 16; 2,206, 0, 0, 0; at most 407 | 137; 2,206, 0, 0, 0; 396 | 1.3 |
| ECO 3 spare flops by domain | quota: 8 a lane, 8 sorter, 4 expansion, 4 window fill, 2 `clk`, 6 `ring_clk` | 64, 28, 35, 43, 32; 25; 6; 16; 2; 6 | 1.3 |
| spare flops' leaves after ECO 3 | at most 60 ps slew at SS, at least 1 ps hold at FF and setup at SS | 55.6 ps, 2.5 ps, 8.9 ps | 1.3 |
| every standard cell to the nearest spare group | 25 um | 24.43 um | 1.3 |

Sign-off's `rtl` check leaves about 1,600 of 92,000 compare points (the lane cost bits,
behind the restructured interpolation multipliers) to random simulation and says so in a
note. The project's own equivalence step (`make equivalence` to `make eco3-equivalence`,
run by CI, not by `make signoff`) proves them: each release's final netlist equals its
RTL at every output and register, with `scan_en` held at 0. For 1.3 it counts the 274
spare flops as stores that it does not compare, since no RTL register matches them; the
spare check judges them.

## Releases

- **1.3**, commit 2914233, signed off by run 23 (`runs/23_release_1_3.rst`). ECO 3
  (specification, section ECO 3) places 137 spare groups into the routed release 1.2
  layout: 2,192 spare cells with 274 spare flops, and 14 leaf buffers, 2,206 cells added,
  none removed, moved or resized; the ECO routed 383 nets, and sign-off counts 396 nets
  routed again (at most 407). Each group holds a tie-low cell and 15 LVT spare cells with
  every input on the group's tie net and every output open. Each spare flop is clocked by
  a leaf directly below a group gate, on the ungated `clk` tree or on `ring_clk`, and
  every standard cell lies within 24.43 um of a group. The spare table
  `runs/spare_table.txt`, generated by `make eco3-table` and copied by `make signoff`,
  gives each group's place, region, cells and tie net and each spare flop's leaf, gate
  chain and slew; the next metal-only change starts from it. Setup at SS goes from +5.8
  to +4.9 ps and hold at FF from +0.618 to +0.557 ps; port registers are at 32.0 of 35.5
  ps. The ECO's timing sessions agree with sign-off within 0.01 ps on release 1.2's worst
  paths (`runs/18_timing_eco3.txt`). Run 22, from 97368e5, had run no sign-off, because
  the sign-off time record's folder did not exist on a clean checkout
  (`runs/22_release_1_3_failed.rst`); 2914233 holds the fix.
- **1.2**, commit 8d2e894, signed off by run 17 (`runs/17_release_1_2.rst`). Every pin of
  both clock trees meets a 70 ps clock path slew limit at SS, TT and FF in both modes
  (specification, section ECO 2). The release 1.1 tree had 60 pins over at SS on seven
  nets, up to 105.7 ps. ECO 2 splits each of those nets with a second driver on its
  driver's input net, so no register or macro changes its depth in the tree: 11 clock
  buffers and 4 repair buffers added (15 of at most 19), none moved or resized, 35 nets
  routed again. The worst tree slew at SS goes from 105.7 to 69.0 ps, setup at SS from
  +10.8 to +5.8 ps and hold at FF from +8.1 to +0.6 ps. The bench adds a clear of
  `rec_overflow` against an overflow on the same edge, and an own check that window
  fill's gated clock stays still while it is idle. Run 16, from 88a5d9d, had failed one
  group of 1.2 on an own check's missing input (`runs/16_release_1_2.rst`), fixed in
  1ad1c88.
- **1.1**, commit fe3bf5a, signed off by run 14 (`runs/14_release_1_1.rst`). `STATUS`
  bits 0 and 1 are write-one-to-clear from the ring (specification, section ECO 1). ECO 1
  copies the cones of six registers into the routed 1.0 database: 53 cells added, 6
  swept, none moved or resized. Run 14's clone lay outside the folder with the locked
  limits, so its `lock` check read "not applicable"; run 17 compared them and passed.
- **1.0**, commit 09a682a, signed off by run 12 (`runs/12_release.rst`): the whole block
  from RTL to a routed, merged GDS with its hand-off views.

Each release's RTL, bench and scripts stay buildable: `rtl/`, `tb/` and `constraints/` are
release 1.0's, and the ECOs' changes are patches in `eco/eco1/` and `eco/eco2/` that make
applies to copies under `build/`; ECO 3 changes no RTL, and its scripts are in `eco/eco3/`. `doc/integration.rst` lists each release's views and
what changed at the boundary.

## Status

Closed: the specification and interface documents, the reference and schedule models, the
RTL (frozen at 5d2f725), the testbench, constraints for both modes, the flow from
synthesis to a routed and merged GDS with scan, clock tree and repair at both corners, the
hand-off views, and ECOs 1, 2 and 3 with their own sign-off configurations, `[frozen]`
tables and goals. ECO 2 adds the limit, the measurement of release 1.1 that planned it
(`eco/eco2/measure_1_1.txt`), review rows C1 to C3 and their checks, and the
`rec_overflow` set edge in the interface specification. ECO 3 adds its plan in the
specification, review rows S1 to S5 of ECO 3 (S1, S3 and S5 covered by run 23's sign-off
of the 1.3 layout and `runs/18_timing_eco3.txt`, S2 and S4 by the spare table and the
spare check's planted faults), ECO timing sessions that agree with sign-off, the leaf and
spare tables, the spare check, its proof and views. All four releases pass the whole
sign-off at the release bars in run 23, from a clean checkout of release 1.3's commit,
with the locked limits compared. The own checks (SLVT share, stage balance, duplicate
table, clock report, scan shift through all 17 chains, four-state reset simulation; for
1.2 and 1.3 the SRAM gates and advance and window fill's gate, for 1.2 the changed nets'
slew, for 1.3 the spare table and the spare check) pass on each final layout in run 23,
and each is shown to fail on a bad input, all but the macro table by a fault that
sign-off plants (`runs/15_eco2.rst`, `runs/20_eco3.rst`). CI stays within about 30
minutes.

Open, with the reason:

- ECO 3 departs from the plan's words in two places, both in the specification's ECO 3
  section: the port-register rule holds for `clk` only, because every `ring_clk` leaf
  clocks `ring_*` port registers (bar 500 ps, 2.5 ps used) and the ring node's six flops
  must stand on them; and 14 groups (most in the west strip, which holds only port
  registers and registers below enable gates) have no open leaf within 25 um, so a leaf
  buffer on a trunk just above the leaves clocks their flops alone, 2,206 cells added
  rather than 2,192.
- ECO 3's `nets_rerouted` allowance (24) was set after a trial layout's sign-off showed
  the router taking up 16 nets beside the planned ones, two of them clock leaves of
  expansion and window fill that the leaf rules did not judge.
- Sign-off's clock skew figure is the spread of the `clk` register clock arrivals at SS:
  in release 1.3, 231.0 ps at lane 4's stage 4 registers
  (`g_lane[4].u_lane.u_datapath.gap_s4[7][5]`, directly below lane 4's group gate, whose
  root ECO 2 split) to 312.1 ps at window fill's port register
  `u_fill.u_slots.wr_even[1]` (below an enable gate), 81.1 ps (1.2: the same pair at
  230.7 and 312.0 ps, 81.3 ps; 1.0 and 1.1: 52.5 ps). No worst path in sign-off's facts
  joins the two (`make eco3-skew`). By kind of gate chain, registers
  directly below a group gate arrive from 251 ps, those below a second, enable-inferred
  gate up to 335 ps, and the SRAM macros, advanced on purpose, at 207 to 239 ps
  (`make eco3-insertion`); the largest difference that a timed path crosses is from a
  lane 4 window macro (181 ps early) to a loader register (322 ps).
- Hold at FF is +0.6 ps in releases 1.2 and 1.3 (0.618 and 0.557 ps), on a scan link
  from lane 4 into lane 3, whose capturing leaf ECO 3 left without a spare flop; ECO 2's
  repair session read that path about 6 ps higher than sign-off, because it never read
  its extraction back (run 18). Setup at SS is +4.9 ps in 1.3 (+5.8 ps in 1.2, +10.8 ps
  in 1.1).
- Window fill's group gate held open survives sign-off's mutants in releases 1.1, 1.2
  and 1.3 (17 and 108), and in 1.0 (17) whenever sign-off's analysis does not finish in
  its time (runs 14 and 16; runs 17 and 23 set both aside without a proof), because
  sign-off's bench may not reach inside the design and no port shows the extra clock
  edges. For 1.2 and 1.3 the own gate check catches it (planted fault
  `window_fill_gate_open` in 1.2's configuration); the 1.0 and 1.1 benches stay as
  released.
- Other mutants that no bench run shows: the ring request that drops after one ring cycle
  (1.0), and the read of lane 1's even macro during reset (every release).
- ECO 2 mends lane 1's SRAM branch by a split, not by a buffer on the SRAM clock wire,
  because that buffer cost 19 to 21 ps of the macros' advance (`runs/15_eco2.rst`).
  The `[frozen]` table lists no fillers, because sign-off counts none and fails an
  `except` entry that matches no change.
- The worst tree pin at SS in 1.2 and 1.3 is 69.0 ps, on a lane 4 branch that neither
  ECO touched. The port registers stay within their bar (32.3 and 32.0 of 35.5 ps).
- The both-resets sweep over a clear's round tells set from "either" only, since the
  specification leaves the order free in that window.
- Placed cells (116,349 in 1.0, 118,617 in 1.3 with the spare groups) are well above the first estimate of 85,000; the
  specification gives the placed count as the block's size (`runs/lane_choice.rst`).
- The lane stages balance because repair brings each of them to the clock
  (`runs/09_whole_signoff.rst`).
- The SRAM macros have a typical view only, used at both corners, so every figure that
  involves their timing or power is an estimate.
- The timing models leave out the exceptions given with `-through` or `-to` (the clock
  crossing bounds), and the kit's one set of RC rules gives the same net capacitances at
  SS and FF.
- CI judges the newest configuration's (1.3's) constraints on the placed layout and its
  routed groups (macros, grid, routing, slack, frozen); the earlier releases'
  constraints and routed groups run only in `make signoff`, where the constraint audit
  takes about 45 minutes a configuration.

## Use

The tools are the installed synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit and the
machine's sign-off command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: model self-checks and vectors, then `signoff` on the locked limits, design description, every bench run, coverage and mutants of releases 1.0, 1.1 and 1.2, and the locked limits and design description of 1.3 (whose RTL and bench are 1.2's) |
| `make synth floorplan place cts route final` | the full-size flow of release 1.0, one saved database a stage |
| `make eco1`, `make eco2`, `make eco3` | ECO 1 on the routed release 1.0 layout, ECO 2 on release 1.1's, ECO 3 (spare groups) on release 1.2's |
| `make own-checks`, `make eco1-checks`, `make eco2-checks`, `make eco3-checks` | the own checks (Vt share, stage balance, duplicate table, clock report, scan shift, reset simulation; from 1.2 also the SRAM gates and advance, the changed nets' slew and window fill's gate; for 1.3 also the spare table and the spare check) on each layout |
| `make equivalence`, `make eco1-equivalence`, `make eco2-equivalence`, `make eco3-equivalence` | each release's final netlist against its RTL |
| `make views`, `make eco1-views`, `make eco2-views`, `make eco3-views` | the hand-off views in `build/views/` and `build/ecoN/views/` |
| `make eco2-measure` | the ECO 2 plan's input: the release 1.1 layout measured under the limit |
| `make eco3-leaves`, `make eco3-table`, `make eco3-spare-check` | ECO 3's leaf table of release 1.2, its spare table on the final layout, the spare check |
| `make eco3-correlation SIGNOFF_TIMING=DIR`, `make eco3-skew SIGNOFF_TIMING=DIR`, `make eco3-insertion` | ECO 3's timing sessions against a sign-off run of release 1.2; the sink pair behind sign-off's clock skew figure; the insertion delay by gate chain |
| `make signoff` | every release from a clean checkout to GDS, its views, its whole sign-off (with `SIGNOFF_ARGS=--release` at the release bars; 1.3 first) and its own checks, with each sign-off's time and peak memory in `build/signoff/NAME.time`; 210 minutes in run 23 |

`build/` is a link to a folder under `/var/cache` on the development machines; on a clean
checkout it is an ordinary folder and everything is rebuilt from the committed files. CI
(`.ci/run`) runs the tests, the flow, the three ECOs with their proofs and the own checks
of releases 1.2 and 1.3, early sign-off of release 1.3's constraints and its routed
groups; the rest runs in `make signoff` (`runs/ci.rst`). `make signoff` also needs
OpenROAD on the path and `/usr/bin/time`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the three ECOs.
- `doc/interface.rst`: ports, fields, registers and the ordering rules.
- `doc/integration.rst`: views, pins, budgets and the partition's rules, for each release.
- `doc/design_review.rst`: the review findings, their fixes and covering runs.
- `runs/`: the run table and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
