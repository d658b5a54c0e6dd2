Run 27: release 1.4 from a clean checkout
=========================================

Commit ``7b64b74`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt release 1.0 from synthesis, built ECO 1 on its routed database, ECO 2 on
ECO 1's, ECO 3 on ECO 2's and ECO 4 on ECO 3's, wrote and read back every release's views
(``ok`` on all 60 reads), and ran the whole sign-off of ``fassaite_armc_eco4``,
``fassaite_armc_eco3``, ``fassaite_armc``, ``fassaite_armc_eco1`` and
``fassaite_armc_eco2`` at the release bars, one after another, with the own checks after
each. It took 17,606 s (293 minutes, 4.9 hours): about 15 minutes to build the five
layouts and their views, then the five sign-offs of 49 to 55 minutes each, and about 19
minutes of own checks and ECO 4's map tables in all. Sign-off's ``lock`` check compared
the locked limits and passed for all five configurations. The make call exited 0.

Run 26 (``runs/26_release_1_4_stopped.rst``), from d9276d0, had stopped in the first
sign-off, which found no 1.4 sources or netlist on a clean checkout; 7b64b74 holds that
fix and nothing else. The commits after it change only the run records, the README, the
integration notes, the review rows, the CI notes and the picture.

Time and memory of each sign-off
--------------------------------

``make signoff`` wrote these records (``build/signoff/NAME.time``, by
``scripts/timed.sh``): the sign-off's wall time, the peak size of its largest process,
and the machine's peak memory in use above what was in use when it started, sampled
every 5 s. Beside this run, only a 10-second session of under 1 GB ran, drawing the
picture from the ECO 4 DEF during release 1.4's sign-off.

==================  =========  ===============  ==================================
configuration       wall time  largest process  machine peak in use
==================  =========  ===============  ==================================
fassaite_armc_eco4  3,259 s    19,502 MB        38,205 MB above 990 MB (39,195 MB)
fassaite_armc_eco3  3,166 s    17,811 MB        38,264 MB above 953 MB (39,217 MB)
fassaite_armc       3,122 s    16,639 MB        38,322 MB above 820 MB (39,142 MB)
fassaite_armc_eco1  3,043 s    19,320 MB        35,576 MB above 963 MB (36,539 MB)
fassaite_armc_eco2  2,969 s    19,519 MB        37,990 MB above 952 MB (38,942 MB)
==================  =========  ===============  ==================================

(MB as ``free -m`` and ``/usr/bin/time`` count them.) The sign-offs took 15,559 s
together, against 11,289 s for four in run 23; release 1.4's took 3,259 s here and
2,797 s alone in run 24, most of the difference in the constraint audit, which ended at
3,190 s here and at 2,733 s in run 24.

Release 1.4
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 434 s
   PASS  frozen       6 of 6 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 513 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  clocks       16 of 16 items passed, 3190 s
   PASS  sdc          21 of 21 items passed, 3190 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 44 s
   pass ring_group_removed: the command exited with 2 and printed 'FAIL spare quota: ring_clk holds'
   pass used_spare_input_floating: the command exited with 2 and printed 'FAIL spare used:'
   pass spare_flop_below_enable_gate: the command exited with 2 and printed 'FAIL spare enable:'
   pass spare_input_floating: the command exited with 2 and printed 'FAIL spare input:'
   pass spare_netlist_gate_miswired: the command exited with 2 and printed 'FAIL detection:'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco4: 32 passed; not applicable: antenna, levels

Figures of sign-off, each equal to run 24's: setup +6.7 ps at SS (6.737 ps), hold +0.6
ps at FF (0.557 ps, the scan link from lane 4's ``predict_s3[5][2]`` to lane 3's
``low_odd[1][15]``, as in 1.3), port registers 31.9 of 35.5 ps at SS, clock skew figure
81.1 ps, clock slew at register clock pins 41.9 ps at TT, IR drop 1.20% on VDD and 1.10%
on VSS, power 149.1 mW at TT on the workload, 118,617 placed cells at 70.5%, cell area
20,851 um2, 102,491 synthesized cells. Goals: 0 cells added, removed, moved and resized,
125 nets routed again (at most 138). ``frozen`` found no change of pins, pin order,
outline, placement, base layers or clock tree. Mutants: 29 of 30 and 18 of 20, the
survivors 17 and 108 (window fill's gate held open) and 106 (lane 1's even read during
reset), as in releases 1.1 to 1.3. ``rebuilt`` found the committed LEF equal to the
rebuilt one and no entry of either timing model of ``views/eco4/`` different.

The ECO 4 layout came out byte for byte as the development tree's of runs 24 and 25 (the
DEF files compare equal), as did the ECO 3 layout with run 23's. The map tables that
``make signoff`` copies to ``runs/eco4_map.txt`` and the spare table copied to
``runs/spare_table_1_4.txt`` are unchanged.

The own checks after the sign-off pass: SLVT share 17.60%, stage spread 13.9 ps, every
copy at most 24 loads, the clock report at SS, TT and FF in both modes against the 70 ps
limit (worst tree pin 69.0, 57.0 and 55.2 ps), the scan shift through all 17 chains
(chain 7 of 1,868 flops and chain 16 of 59 with the six new spare flops), the reset
simulation of the RTL and of the netlist, every SRAM clock pin on its release 1.1 gate
with its advance within 10 ps and each of the 122 changed data nets at most 320 ps of
slew at SS (worst 151.8 ps), window fill's gate, the spare table (every used cell of the
spare netlist in the layout and driving a load) and the 1.4 spare check (137 groups,
2,192 cells, 72 used, 268 unused flops: ``clk`` 0, ``ring_clk`` 2). ECO 4's map tables:
the detection path keeps 140.7 ps of setup at SS, every new scan link at least 11.4 ps of
hold at FF, and 400 existing endpoints lose more than 1 ps of setup at SS (up to 39.8 ps)
and 2 more than 1 ps of hold at FF, as in run 24.

Release 1.3
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 461 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  frozen       4 of 4 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 1105 s
   PASS  clocks       16 of 16 items passed, 3132 s
   PASS  sdc          21 of 21 items passed, 3132 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 5 s
   pass spare_input_floating: the command exited with 2 and printed 'FAIL spare input:'
   pass ring_group_removed: the command exited with 2 and printed 'FAIL spare quota: ring_clk holds'
   pass spare_flop_below_enable_gate: the command exited with 2 and printed 'FAIL spare enable:'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco3: 32 passed; not applicable: antenna, levels

As in runs 20, 21 and 23: setup +4.9 ps at SS (4.908 ps), hold +0.6 ps at FF (0.557 ps),
port registers 32.0 ps, clock skew figure 81.1 ps, IR drop 1.20% and 1.10%, power
149.1 mW, 118,617 placed cells at 70.5%. Goals: 2,206 cells added (exactly 2,206), 0
removed, moved and resized, 396 nets routed again (at most 407). Mutants 29 of 30 and 18
of 20, the survivors 17, 108 and 106. The own checks pass: SLVT share 17.60%, stage
spread 13.7 ps, copies, clock report, scan shift through 17 chains (the 274 spare flops
outside them), reset simulation, SRAM gates and advance, window fill's gate, the spare
table and the spare check (137 groups, 2,192 cells, 274 flops, worst distance
24.43 um). The spare table that ``make signoff`` copies to ``runs/spare_table.txt`` is
unchanged.

Release 1.0
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 452 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  clocks       16 of 16 items passed, 2995 s
   PASS  sdc          21 of 21 items passed, 2995 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 106 s
   pass result_valid_reset: the command exited with 2 and printed 'res_valid is unknown'
   pass slvt_lanes: the command exited with 2 and printed 'FAIL SLVT share'
   pass overloaded_copy: the command exited with 2 and printed 'copies drive more than 24 loads'
   pass slow_stage: the command exited with 2 and printed 'FAIL stage spread'
   pass slow_register: the command exited with 2 and printed 'FAIL stage spread'
   pass clock_slew_limit: the command exited with 2 and printed 'FAIL clock slew over the SDC limit'
   pass broken_chain: the command exited with 2 and printed 'FAIL chain 3 after'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels

As in runs 12, 17 and 23: setup +12.4 ps at SS, hold +8.1 ps at FF, port registers
31.5 ps, clock skew figure 52.5 ps, IR drop 1.27% and 1.14%, power 148.3 mW, 116,349
placed cells at 69.9%. The mutant count equals run 23's: window fill's gate held open (17
and 108) was set aside again without a proof, and the survivors are mutant 5 (the ring
request dropping after one ring cycle) and control mutant 106. The seven planted faults
each failed their check. The own checks pass (SLVT share 17.93%, stage spread 8.7 ps,
copies, clock report at both corners and modes, scan shift, reset simulation), and the
duplicate table that ``make signoff`` copies to ``runs/dup_table.txt`` is unchanged.

Release 1.1
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 484 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  frozen       5 of 5 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 1310 s
   PASS  clocks       16 of 16 items passed, 3022 s
   PASS  sdc          21 of 21 items passed, 3023 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco1: 31 passed; not applicable: antenna, levels, faults

As in runs 14, 17 and 23: setup +10.8 ps at SS, hold +8.1 ps at FF, 53 cells added (at
most 56), 6 removed (at most 10), none moved or resized, 122 nets routed again (at most
160). The survivors are 17, 108 and 106. The own checks pass (stage spread 8.7 ps).

Release 1.2
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 446 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  frozen       4 of 4 items passed, 469 s
   PASS  gatesim      24 of 24 items passed, 1160 s
   PASS  clocks       16 of 16 items passed, 2851 s
   PASS  sdc          21 of 21 items passed, 2851 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 95 s
   pass window_fill_gate_open: the command exited with 2 and printed 'FAIL gate check in run'
   pass sram_gate: the command exited with 2 and printed 'FAIL gate of'
   pass release_1_1_tree: the command exited with 2 and printed 'FAIL clock slew over the SDC limit'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco2: 32 passed; not applicable: antenna, levels

As in runs 15, 17 and 23: setup +5.8 ps at SS (5.835 ps), hold +0.6 ps at FF (0.618 ps),
port registers 32.3 ps, clock skew figure 81.3 ps, power 148.4 mW, 15 cells added (at most
19), none removed, moved or resized (at most 14 resized), 35 nets routed again (at most
44). The survivors are 17, 108 and 106. The three planted faults each failed their check.
The own checks pass, the SRAM gates and advance and window fill's gate among them (stage
spread 15.7 ps).

Each configuration's ``rebuilt`` check found the committed LEF equal to the rebuilt one
and no entry of the committed timing models different, and its ``record`` check found
each of 25 figures as recorded in ``runs/signoff.csv``. The clone's working tree was clean after the run: the spare tables, ECO 4's map tables
and the duplicate table that ``make signoff`` copies into ``runs/`` equal the committed
ones.

What was not checked
--------------------

- The survivors of sign-off's mutants are listed above; for releases 1.2 to 1.4, window
  fill's gate held open is caught by the own gate check, which sign-off plants as a
  fault in release 1.2's configuration.
- Hold at FF in releases 1.2 to 1.4 is +0.6 ps, the thinnest margin of the five.
- ECO 4 misses the plan's rule that no existing endpoint lose more than 1 ps (400 setup
  and 2 hold endpoints, above); the block's worst slacks do not move.
- The SRAM macros have a typical view only, so every figure that involves their timing
  or power is an estimate.
- ``make signoff`` runs sign-off's own ``equiv`` and ``rtl`` checks on every release (its
  ``rtl`` check rests 1,574 of 91,953 compare points of 1.4 on random cycles), but not
  the project's equivalence proofs (``make equivalence`` to ``make eco4-equivalence``),
  which CI runs; the proofs of releases 1.3 and 1.4 count the unused spare flops as
  stores that they do not compare, and the spare checks judge them.
- The ECO timing sessions' correlation (``make eco3-correlation``) and the skew and
  insertion reports were not run again here; they stand as in runs 18 and 20, on the
  same layouts.
