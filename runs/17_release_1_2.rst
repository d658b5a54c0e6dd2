Run 17: release 1.2 from a clean checkout
=========================================

Commit ``8d2e894`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt release 1.0 from synthesis, built ECO 1 on its routed database and ECO 2 on
ECO 1's, wrote and read back every release's views, and ran the whole sign-off of
``fassaite_armc``, ``fassaite_armc_eco1`` and ``fassaite_armc_eco2`` at the release bars,
with the own checks after each. It took 9,437 s (157 minutes): release 1.0 ended at 56
minutes, release 1.1 at 105 and release 1.2 at 155, and the own checks of 1.2 took the
last two. Sign-off's ``lock`` check compared the locked limits and passed for all three
configurations. The make call exited 0.

Every figure equals run 16's, and so runs 12 to 15's for the same layout: release 1.0's
layout came out cell for cell as run 12's, ECO 1's as run 13's and ECO 2's as run 15's,
and every committed LEF and timing model equalled the rebuilt one (``rebuilt`` 3 of 3 in
each configuration). All three pass, so ``8d2e894`` is release 1.2. It holds the fix of
run 16's failure (1ad1c88); the two commits after that fix change only the README and the
run records.

Release 1.0
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 414 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        42 of 42 items passed, 416 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  clocks       16 of 16 items passed, 2849 s
   PASS  sdc          21 of 21 items passed, 2850 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 103 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels

Setup is +12.4 ps at SS and hold +8.1 ps at FF. The own checks pass (SLVT share 17.93%,
stage spread 8.7 ps, every copy at most 24 loads, the clock report at both corners and
modes, scan shift through 17 chains, the reset simulation of the RTL and of the
synthesized netlist).

The mutant count differs from run 16 (28 of 30) with the same draw. Mutant 17 and
control mutant 108, window fill's group gate held open, are set aside in this run by
sign-off's rule for changes that touch only a RAM's pins while it is idle, without a
proof; in runs 14 and 16 that analysis did not finish in its time and mutant 17 stayed a
survivor. Sign-off says that this analysis may not finish on a large design, so whether
it sets the two aside can differ from run to run. The survivors are mutant 5 (the ring
request dropping after one ring cycle) and control mutant 106 (lane 1's even read during
reset), as listed in the README.

Release 1.1
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 414 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  frozen       5 of 5 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  clocks       16 of 16 items passed, 2836 s
   PASS  sdc          21 of 21 items passed, 2836 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco1: 31 passed; not applicable: antenna, levels, faults

Setup is +10.8 ps at SS and hold +8.1 ps at FF; 53 cells added, 6 removed, none moved or
resized, 122 nets routed again. The survivors are 17 and 108 (window fill's gate held
open) and 106. The own checks pass.

Release 1.2
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 416 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  slack        42 of 42 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  clocks       16 of 16 items passed, 2790 s
   PASS  sdc          21 of 21 items passed, 2790 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 87 s
   pass window_fill_gate_open: the command exited with 2 and printed 'FAIL gate check in run'
   pass sram_gate: the command exited with 2 and printed 'FAIL gate of'
   pass release_1_1_tree: the command exited with 2 and printed 'FAIL clock slew over the SDC limit'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco2: 32 passed; not applicable: antenna, levels

Figures of sign-off: setup +5.8 ps at SS (5.835 ps), hold +0.6 ps at FF (0.618 ps), 15
cells added (goal at most 19), none removed, moved or resized (goals 0, 0 and at most 14),
35 nets routed again (goal at most 44), power 148.41 mW at TT on the workload, cell area
20,545 um2.

The own checks after sign-off pass, with the clock report's figures at each corner (the
functional and shift modes give the same):

=======  ==========================================  =======================
corner   worst clk tree pin                          worst ring_clk tree pin
=======  ==========================================  =======================
SS       69.0 ps at ``clkbuf_leaf_30_..._05024_/A``  39.2 ps
TT       57.0 ps at ``sram_clock12967/A``            27.1 ps
FF       55.2 ps at ``sram_clock12965/A``            20.9 ps
=======  ==========================================  =======================

No pin of either tree is over the 70 ps limit at any corner or mode. Every SRAM clock pin
keeps its release 1.1 gate, each macro's advance at SS is within 10 ps of release 1.1's
and every net that the ECO made or changed is at most 60 ps at SS (the macro table of
run 15 holds the figures), window fill's clock is gated off while its queue and template
are idle in all nine bench runs, scan shift passes through all 17 chains, and the reset
simulation passes on the RTL and the synthesized netlist.

What was not checked
--------------------

- The survivors of sign-off's mutants are listed above; for release 1.2, window fill's
  gate held open is caught by the own gate check, which sign-off plants as a fault.
- Release 1.2's hold at FF is +0.6 ps, the thinnest margin of the three releases.
- The SRAM macros have a typical view only, so every figure that involves their timing
  or power is an estimate.
