Run 16: release 1.2 from a clean checkout (not signed off)
==========================================================

Commit ``88a5d9d`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt release 1.0 from synthesis, built ECO 1 on its routed database and ECO 2 on
ECO 1's, wrote and read back every release's views, and ran the whole sign-off of
``fassaite_armc``, ``fassaite_armc_eco1`` and ``fassaite_armc_eco2`` at the release bars,
with the own checks after each, in 173 minutes. Sign-off's ``lock`` check compared the
locked limits this time and passed for all three configurations. Release 1.0's layout
came out cell for cell as run 12's, ECO 1's as run 13's and ECO 2's as run 15's, and every
committed LEF and timing model equalled the rebuilt one.

Releases 1.0 and 1.1 pass. Release 1.2 fails one group, ``faults``, so 88a5d9d is not
release 1.2, and the release run must be made again from a commit with the fix below.
Run 17 (``runs/17_release_1_2.rst``) did so from 8d2e894 and passed.

Release 1.0
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 500 s
   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        42 of 42 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 3406 s
   PASS  faults       7 of 7 items passed, 130 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels

Setup is +12.4 ps at SS and hold +8.1 ps at FF, as in runs 12 and 14. The own checks
pass.

Release 1.1
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 479 s
   pass all: 96.667 % (at least 85), 29 of 30 caught
   pass control: 90 % (at least 70), 18 of 20 caught
   PASS  frozen       5 of 5 items passed, 506 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco1: 31 passed; not applicable: antenna, levels, faults

Setup is +10.8 ps at SS and hold +8.1 ps at FF, 53 cells added and 122 nets routed again,
as in runs 13 and 14. The own checks pass.

Release 1.2
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  frozen       4 of 4 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 439 s
   ERROR faults       2 of 3 items passed, 93 s
           error sram_gate: the command fails without the fault: make[1]: *** [eco/eco2.mk:120: eco2-gates] Error 1
   SIGNOFF FAIL fassaite_armc_eco2 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Every other group passes with run 15's figures (setup +5.8 ps at SS, hold +0.6 ps at FF,
15 cells added, 35 nets routed again, record 23 of 23), and the own checks pass after
the sign-off.

The fault ``sram_gate`` runs ``make eco2-gates`` once clean and once with a changed gate
in the release 1.1 measurement. The gate comparison read the slow-corner clock report
that the own checks write, but ``make signoff`` runs the own checks after sign-off, so in
a clean checkout the report did not exist yet and the clean command failed::

   FileNotFoundError: [Errno 2] No such file or directory: 'build/eco2/checks/final/clock_report_func_slow.log'

Run 15 passed this group only because the working tree still held that report. The
comparison now runs the slow-corner clock report itself, after removing any old one, and
the fault names the ECO database, which sign-off does not copy unasked. With that change
(1ad1c88) applied in run 16's clone and the report removed, ``signoff run
signoff/fassaite_armc_eco2.toml --only faults`` gives::

   PASS  faults       3 of 3 items passed, 98 s

What was not checked
--------------------

- The survivors of sign-off's mutants are those of runs 14 and 15: window fill's gate
  held open (17 in every release, 108 in 1.1 and 1.2), which release 1.2's own gate check
  catches, and lane 1's even read during reset (106, and a set-aside one in 1.0).
- Release 1.2's hold at FF is +0.6 ps, the thinnest margin of the three releases.
