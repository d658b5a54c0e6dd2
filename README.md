# fassaite-armc

fassaite-armc is the merge-offset expansion and template-matching reorder unit of an
enhanced-compression video decoder. For each coding unit it expands two base merge
candidates into 64 offset candidates, costs each by the SAD of a bilinear-interpolated
template, sorts the costs and returns the candidate at the parsed index. It is one flat
ASAP7 hard macro, `fassaite_armc`, at 1.41 GHz (709 ps) with five cost lanes and 14 SRAM
macros. Release 1.1 adds one function to release 1.0: the two error flags of `STATUS` are
cleared from the configuration ring, made as a functional ECO on the routed 1.0 layout.

![routed layout](runs/layout.png)

The picture is release 1.0's layout (run 12); release 1.1's 53 added cells do not show
at this scale.

Release 1.1 is commit fe3bf5a. Figures below are from run 14: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty `build/`,
which rebuilt release 1.0 from synthesis, built ECO 1 on it, wrote both releases' views,
ran the whole `signoff run` of both configurations at the release bars (SIGNOFF PASS for
`fassaite_armc` and for `fassaite_armc_eco1`) and then the project's own checks on both
final layouts (`runs/14_release_1_1.rst`). The column "release" says which layout a
figure belongs to. The same run reproduced release 1.0's layout and timing exactly; only its mutant count
moved (see Status). The block is one level, so there is no flat timing of a hierarchy.

| target | limit | measured (run 14) | release |
|---|---|---|---|
| uni 16x16 interval (`FIGURE uni16_interval`) | 52 cycles (ceil(256/5)) | 52 | 1.0 and 1.1 |
| uni 16x16 latency, max and min | at most 72 (ceil(256/5) + 20), equal | 69 and 69 | 1.0 and 1.1 |
| bi 16x16 interval (`FIGURE bi16_interval`) | 104 cycles (2 x ceil(256/5)) | 104 | 1.0 and 1.1 |
| bi 16x16 latency, max and min | equal | 125 and 125 | 1.0 and 1.1 |
| bench runs | all pass | 12 of 12 | each |
| coverage, lines and branches | 90% each | 99.9% and 99.8% (1.0), 99.9% and 99.8% (1.1) | each |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (1.0), 29 of 30, 18 of 20 (1.1) | each |
| clock | 709 ps at SS | setup WNS +12.4 ps (1.0), +10.8 ps (1.1) at SS | each |
| hold | 0 ps at every corner | +8.1 ps (1.0), +8.1 ps (1.1) at FF | each |
| port registers from the mean clock arrival | 35.5 ps at SS | 31.5 ps | 1.0 and 1.1 |
| clock slew at register clock pins (sign-off's bar) | 60 ps at TT | 41.9 ps | 1.0 and 1.1 |
| worst clock tree slew (own clock report) | no limit in the SDC | 105.7 ps at SS, at `sram_clock12965/A` (open item) | 1.0 and 1.1 |
| clock insertion delay at SS (own clock report) | | `clk` 181.5 to 341.4 ps (1.0), 181.6 to 341.4 ps (1.1); `ring_clk` 59.1 to 76.1 ps (1.0), 59.1 to 104.7 ps (1.1, the new hold bits behind their clock gate) | each |
| outline | die area 58,769 to 59,700 um2 | 171.99 x 343.98 um, 59,161 um2 | 1.0 and 1.1 |
| placed cells | about 85,000 (specification's estimate) | 116,349 (1.0), 116,396 (1.1) | each |
| synthesized cells | at most 255,000 (1.5 times the lock's 170,000) | 102,669 (1.0), 102,448 (1.1) | each |
| utilization | 63% at the start | 69.9% | 1.0 and 1.1 |
| SLVT share | at most 28% | 17.9% | 1.0 and 1.1 |
| routing | no overflow, no router violation, M1 to M7 | 0 and 0 | each |
| DRC, LVS, equivalence, gate-level bench | clean | pass | each |
| RTL match (sign-off's `rtl`) | pass | pass, with the lane cost bits on random simulation (see below) | each |
| static IR drop | 3% per rail | 1.27% VDD, 1.14% VSS (1.0), 1.27% VDD, 1.14% VSS (1.1) | each |
| power at TT on the workload | | 148.3 mW (1.0), 148.3 mW (1.1), SRAMs estimated | each |
| lane stage balance | 70.9 ps spread | 8.7 ps (stages at 690 to 698 ps) | 1.0 and 1.1 |
| duplicated broadcast flops | at most 24 loads | 881 copies, at most 19 loads (`runs/dup_table.txt`) | 1.0 and 1.1 |
| views rebuilt equal to the committed ones | LEF equal, Liberty within 1% | equal (3 of 3 for each release) | each |
| ECO cells added, removed, moved, resized | at most 56, 10, 0 and 0 | 53, 6, 0 and 0 | 1.1 |
| ECO nets rerouted | at most 160 | 122 | 1.1 |

Sign-off's `rtl` check compares the final netlist with the RTL register by register; it
leaves 1,590 of 91,923 compare points in release 1.0 and 1,598 of 91,935 in release 1.1
(the lane cost bits, behind the restructured
interpolation multipliers) to 64 random runs of 20,000 cycles and says so in a note, so
"pass" there is not a full proof of those points. The project's own equivalence step
(`make equivalence`, and `make eco1-equivalence` for release 1.1) does prove them: it
proves the final netlist equal to the RTL, read as one flat reference, at every output and
register, lane cost bits included, with `scan_en` held at 0 and glitches on clocks and
resets not looked for. It runs in CI on every landing and passed on both final layouts.

## Release 1.1

Release 1.1 is commit fe3bf5a, signed off by run 14 at the release bars with nothing
pending (`runs/14_release_1_1.rst`). Run 14 took 108 minutes. Its clone lay outside the
folder that holds the locked limits, so `lock` read "not applicable" there; it passes
for both configurations in the working tree at the same commit. The change makes `STATUS` bits 0 (`slot_error`) and 1 (`rec_overflow`)
write-one-to-clear from the ring (specification, section ECO 1; interface
specification, section Clearing the error flags). Release 1.0's RTL, bench and
constraints are unchanged (`git diff 09a682a -- rtl tb constraints` is empty); the RTL
and bench changes are patches in `eco/eco1/`, which make applies to copies under
`build/eco1/src`.

`make eco1` synthesizes the patched RTL and copies the input cones of the six changed or
new registers into the routed release 1.0 database, with every release 1.0 cell locked,
then routes the touched nets again and writes the GDS as the flow variant `eco1`. Its
figures, from sign-off's `frozen` check and the timing of run 14:

| ECO figure | value |
|---|---|
| cells added | 53: 45 of the 47 copied cells (repair took out an inverter pair), four scan flops, three hold buffers, one repair buffer |
| cells removed (swept, left without load) | 6 |
| cells resized, cells moved | 0 and 0 |
| nets routed again | 122 |
| pins, pin order, outline, placement of every 1.0 cell | unchanged |
| setup WNS at SS, before and after | +12.4 ps and +10.8 ps |
| hold WNS at FF, before and after | +8.1 ps and +8.1 ps |
| scan chain 16 | 55 flops (51 in 1.0), shift simulated through all 17 chains |

The first ECO layout missed hold by 12.5 ps at FF on `rec_overflow`'s scan input, which
now comes from a flop on the gated branch while the flag moved to the free clock; repair
may now buffer the nets on a changed register's pins, and three hold buffers mend it
(`runs/13_eco1.rst`).

| view | release 1.1 |
|---|---|
| abstract `fassaite_armc.lef` | equal to release 1.0's, line for line (`views/fassaite_armc.lef`) |
| timing models at SS and FF | rebuilt, committed in `views/eco1/`; release 1.0's stay in `views/` |
| GDS, netlist, SPEF, constraints, pin order | `make eco1-views` writes them to `build/eco1/views/` |

The abstract's first line no longer names the run that wrote it, so that release 1.1's
abstract can equal release 1.0's; this is the only change to release 1.0's scripts that
its layout sees, and the committed 1.0 LEF changed in that line alone.

## Release 1.0

Release 1.0 is commit 09a682a, signed off by run 12 with SIGNOFF PASS at the release
bars, and reproduced by run 14. `make views` writes its hand-off set to `build/views/`:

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
one does not load. The netlist, parasitics and GDS stay uncommitted.
`doc/integration.rst` has the pins, budgets, clocks, resets, scan chains and power for
the partition, and the register change and views of release 1.1.

## Status

Closed: the specification and interface documents, the reference and schedule models with
their vectors, the whole RTL at five lanes (frozen at 5d2f725), the self-checking
testbench, constraints for both modes, the flow from synthesis to a routed and merged GDS
with scan chains, clock tree and repair at both corners, the hand-off views with their
read-back, and the outline in the specification's limits (release 1.0). ECO 1: the
interface and review rows E1 to E4, the RTL and bench patches, the ECO stage on the
routed 1.0 database, its own sign-off configuration with a `[frozen]` table and goals,
release 1.1's views, and CI's ECO steps. Both configurations pass the whole sign-off at
the release bars on layouts rebuilt from a clean checkout, and the own checks (SLVT
share, stage balance, duplicate table, clock report, scan shift through all 17 chains,
four-state reset simulation) pass on both final layouts. Each own check is shown to fail
on a bad input by a fault that release 1.0's sign-off plants.

Open, with the reason:

- The SRAM clock branch's slew: the own clock report reads a worst tree slew of 105.7 ps
  at SS at `sram_clock12965/A`, against about 60 ps on the register tree. The SRAM clock
  buffers hang on the root net of each lane's tree so that the macros are clocked about
  80 ps early, and that root net (a `BUFx16f` driving six taps over about 100 um) is long;
  its farthest tap, lane 1's odd macro, sees the slowest edge. The SDC sets no clock path
  slew limit, so no check fails, and sign-off's bar (60 ps at the register clock pins at
  TT) passes at 41.9 ps. The SRAM's clock pin timing rests on its typical-only view.
- The bench checks "an error in the clear's cycle wins" for `slot_error` only. The
  specification does not fix the edge at which an overflowing `rec_` beat sets
  `rec_overflow`, so a hand-made mutant in which a clear beats an overflow on the same
  edge survives the bench; sign-off's own draw put no mutant in the new lines.
- The both-resets sweep over a clear's round can only tell set from "either", since the
  specification leaves the order free in that window; it cannot fail on release 1.0 by
  itself (its run fails there through the clear written after the reset).
- Placed cells (116,349 in 1.0) are well above the first estimate of 85,000; the
  specification gives the placed count as the block's size (`runs/lane_choice.rst`).
- Mutants that no bench run shows. Release 1.0: a ring request that drops after one ring
  cycle (the ring clock is about 14 times slower than the core clock, so the core always
  sees it), a read of lane 1's even macro during reset (the first candidate of every CU
  reads every line again), and window fill's group gate held open (`queue_busy |
  template_busy` stuck at 1). Run 12 counted the last one caught and run 14 a survivor;
  the registers behind that gate are written to hold their value while the queue and the
  template are idle, so we take it to change power only, but sign-off's proof of that
  did not finish in its time. Release 1.1's draw holds the gate mutant twice (17 and 108)
  and the lane 1 read (106). All bars pass (`runs/14_release_1_1.rst`).
- The lane stages balance because repair brings each of them to the clock; how much
  logic each stage holds before repair differs (`runs/09_whole_signoff.rst`).
- The port registers sit 31.5 ps from the mean clock arrival against 35.5 ps, a thin
  margin.
- The SRAM macros have a typical view only, used at both corners, so every figure that
  involves their timing or power is an estimate.
- The timing models leave out the exceptions given with `-through` or `-to` (the clock
  crossing bounds), and the kit's one set of RC rules gives the same net capacitances at
  SS and FF.
- CI judges release 1.0's constraints (sdc, constrained, exceptions) on the placed
  layout only, and release 1.1's not at all; on the routed layouts they run in `make
  signoff`, where the audit takes about 45 minutes.

## CI

`.ci/run` installs make and pytest, stopping with its own message if either fails, then
runs independent steps side by side within the machine's 15 cores, with the flow pinned
to 8 threads and each own check and proof to 4. The two configurations' routed groups run
one after the other, since each takes a large share of the memory. Times are from a clean
clone of fe68902 with an empty HOME (34 minutes in all):

| step | runs beside | time |
|---|---|---|
| `make test` (model, then bench, coverage and mutants of release 1.0 and of ECO 1) | the flow | 413 s |
| `make synth` | `make test` | 17 s |
| `make place` | `make test` | 113 s |
| `make check-floorplan` | early sign-off, clock tree and routing | 19 s |
| `make early` (sdc, constrained, exceptions on the placed layout) | clock tree and routing | 337 s |
| `make final` (clock tree, routing, final report, GDS) | early sign-off | 237 s |
| final netlist for the proof and the own checks | | 1 s |
| `signoff --only macros,grid,routing,slack` on release 1.0's routed layout | ECO 1, equivalence, own checks | 666 s |
| `make equivalence` | routed groups | 74 s |
| `make own-checks CHECK_STAGE=final` | routed groups | 128 s |
| `make eco1` (patched synthesis, ECO stage through routing, GDS) | routed groups | 83 s |
| `signoff` of `fassaite_armc_eco1` `--only macros,grid,routing,slack,frozen` | ECO equivalence | 912 s |
| `make eco1-equivalence` | ECO routed groups | 70 s |

A step that fails shows the end of its log, and CI fails if any step failed.

## Documents

- `doc/plan.rst`: the specification (function, micro-architecture, timing of every step,
  floorplan and clocking, and ECO 1).
- `doc/interface.rst`: ports, fields, registers and the ordering rules.
- `doc/integration.rst`: views, pins, budgets and the partition's rules, for both releases.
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
| `make test` | the test command: model self-checks and vectors, then `signoff` on the locked limits, design description, every bench run, coverage and mutants, for release 1.0 and for ECO 1 |
| `make synth floorplan place cts route final` | the full-size flow of release 1.0, one saved database a stage |
| `make eco1` | ECO 1 on the routed release 1.0 layout |
| `make early check-floorplan equivalence` | early sign-off on the placed layout, the floorplan check, netlist against RTL |
| `make own-checks`, `make eco1-checks` | the project's own checks (Vt share, stage balance, duplicate table, clocks, scan shift, reset simulation) on either layout |
| `make eco1-equivalence` | the ECO's final netlist against the patched RTL |
| `make views`, `make eco1-views` | the hand-off views in `build/views/` and `build/eco1/views/`, each read back once |
| `make signoff` | both layouts from a clean checkout to GDS, their views, both whole sign-off runs (with `SIGNOFF_ARGS=--release` at the release bars) and the own checks; copies release 1.0's duplicate table to `runs/` |

`build/` is a link to a folder under `/var/cache` on the development machines; on a clean
checkout it is an ordinary folder and everything is rebuilt from the committed files.
