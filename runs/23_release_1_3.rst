Run 23: release 1.3 from a clean checkout
=========================================

Commit ``2914233`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt release 1.0 from synthesis, built ECO 1 on its routed database, ECO 2 on
ECO 1's and ECO 3 on ECO 2's, wrote and read back every release's views, and ran the
whole sign-off of ``fassaite_armc_eco3``, ``fassaite_armc``, ``fassaite_armc_eco1`` and
``fassaite_armc_eco2`` at the release bars, one after another, with the own checks after
each. It took 12,609 s (210 minutes): about 10 minutes to build
the four layouts and their views, then the four sign-offs of 46 to 49 minutes each, and
about 12 minutes of own checks in all. Sign-off's ``lock`` check compared the locked limits and passed for all
four configurations. The make call exited 0.

Run 22 (``runs/22_release_1_3_failed.rst``), from 97368e5, had run no sign-off because
the time record's folder did not exist on a clean checkout; 2914233 holds that fix and
nothing else. The commits after it change only the run records, the README, the
integration notes and the picture.

Time and memory of each sign-off
--------------------------------

``make signoff`` wrote these records (``build/signoff/NAME.time``, by
``scripts/timed.sh``): the sign-off's wall time, the peak size of its largest process,
and the machine's peak memory in use above what was in use when it started, sampled
every 5 s. Beside this run, only a 9-second session of 750 MB ran, drawing the picture
during release 1.0's sign-off.

=====================  ==========  ================  ==================================
configuration          wall time   largest process   machine peak in use
=====================  ==========  ================  ==================================
fassaite_armc_eco3     2,807 s     19,003 MB         38,046 MB above 927 MB (38,973 MB)
fassaite_armc          2,754 s     16,703 MB         40,581 MB above 872 MB (41,453 MB)
fassaite_armc_eco1     2,784 s     17,085 MB         40,020 MB above 944 MB (40,964 MB)
fassaite_armc_eco2     2,944 s     18,674 MB         38,921 MB above 926 MB (39,847 MB)
=====================  ==========  ================  ==================================

(MB as ``free -m`` and ``/usr/bin/time`` count them.) Each sign-off alone takes 39,000
to 41,500 MB of the machine's 48,330 MB at its peak, so two side by side would not fit,
and the four run one after another; the whole run stays within four hours
(``runs/ci.rst``).

Release 1.3
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  slack        42 of 42 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  clocks       16 of 16 items passed, 2783 s
   PASS  sdc          21 of 21 items passed, 2784 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 5 s
   pass spare_flop_below_enable_gate: the command exited with 2 and printed 'FAIL spare enable:'
   pass ring_group_removed: the command exited with 2 and printed 'FAIL spare quota: ring_clk holds'
   pass spare_input_floating: the command exited with 2 and printed 'FAIL spare input:'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco3: 32 passed; not applicable: antenna, levels

Figures of sign-off, each equal to runs 20 and 21: setup +4.9 ps at SS (4.908 ps, from
``res_ready`` to a result clock gate's enable), hold +0.6 ps at FF (0.557 ps, the scan link
from lane 4's ``predict_s3[5][2]`` to lane 3's ``low_odd[1][15]``), port registers 32.0 of
35.5 ps at SS, clock skew figure 81.1 ps, clock slew at register clock pins 41.9 ps at TT,
IR drop 1.20% on VDD and 1.10% on VSS, power 149.1 mW at TT on the workload, 118,617
placed cells at 70.5%, cell area 20,851 um2. Goals: 2,206 cells added (exactly 2,206), 0
removed, moved and resized, 396 nets routed again (at most 407). Mutants: 29 of 30 and 18
of 20, the survivors those of release 1.2 (window fill's gate held open, 17 and 108, and
lane 1's even read during reset, 106). ``rebuilt`` found the committed LEF equal to the
rebuilt one and no entry of either timing model of ``views/eco3/`` different.

The ECO 3 layout came out byte for byte as the development tree's of runs 20 and 21
(the DEF's checksum is equal), and the spare table that ``make signoff`` copies to
``runs/spare_table.txt`` is unchanged. The README's picture is drawn from this run's DEF.

The own checks after the sign-off pass: SLVT share 17.60%, stage spread 13.7 ps, every
copy at most 24 loads, the clock report at SS, TT and FF in both modes against the 70 ps
limit, scan shift through all 17 chains (the 274 spare flops lie outside them), the reset
simulation of the RTL and of the netlist, every SRAM clock pin on its release 1.1 gate
with its advance within 10 ps, window fill's gate, the spare table (every spare flop's
leaf at most 60 ps of slew at SS, at least 1 ps of hold at FF and setup at SS) and the
spare check (137 groups, 2,192 cells, 274 flops, worst distance 24.43 um).

Release 1.0
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 401 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        42 of 42 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 2632 s
   PASS  sdc          21 of 21 items passed, 2632 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 105 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels

As in runs 12 and 17: setup +12.4 ps at SS, hold +8.1 ps at FF, port registers 31.5 ps,
clock skew figure 52.5 ps, IR drop 1.27% and 1.14%, power 148.3 mW, 116,349 placed cells
at 69.9%. The mutant count equals run 17's: window fill's gate held open (17 and 108) was
set aside again without a proof, and the survivors are mutant 5 (the ring request
dropping after one ring cycle) and control mutant 106. The own checks pass (SLVT share
17.93%, stage spread 8.7 ps, copies, clock report at both corners and modes, scan shift,
reset simulation).

Release 1.1
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  frozen       5 of 5 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 425 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  clocks       16 of 16 items passed, 2764 s
   PASS  sdc          21 of 21 items passed, 2764 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco1: 31 passed; not applicable: antenna, levels, faults

As in runs 14 and 17: setup +10.8 ps at SS, hold +8.1 ps at FF, 53 cells added (at most
56), 6 removed (at most 10), none moved or resized, 122 nets routed again (at most 160).
The survivors are 17, 108 and 106. The own checks pass.

Release 1.2
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 2821 s
   PASS  sdc          21 of 21 items passed, 2822 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 102 s
   pass window_fill_gate_open: the command exited with 2 and printed 'FAIL gate check in run'
   pass sram_gate: the command exited with 2 and printed 'FAIL gate of'
   pass release_1_1_tree: the command exited with 2 and printed 'FAIL clock slew over the SDC limit'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco2: 32 passed; not applicable: antenna, levels

As in runs 15 and 17: setup +5.8 ps at SS (5.835 ps), hold +0.6 ps at FF (0.618 ps),
port registers 32.3 ps, clock skew figure 81.3 ps, power 148.4 mW, 15 cells added (at most
19), none removed, moved or resized (at most 14 resized), 35 nets routed again (at most
44). The survivors are 17, 108 and 106. The own checks pass, the SRAM gates and advance
and window fill's gate among them (stage spread 15.7 ps).

Each configuration's ``rebuilt`` check found the committed LEF equal to the rebuilt one
and no entry of the committed timing models different, and its ``record`` check found
each of 25 figures as recorded in ``runs/signoff.csv``. The clone's working tree was
clean after the run: the spare table and the duplicate table that ``make signoff`` copies
into ``runs/`` equal the committed ones.

What was not checked
--------------------

- The survivors of sign-off's mutants are listed above; for releases 1.2 and 1.3,
  window fill's gate held open is caught by the own gate check, which sign-off plants as
  a fault in release 1.2's configuration.
- Hold at FF in releases 1.2 and 1.3 is +0.6 ps, the thinnest margin of the four.
- The SRAM macros have a typical view only, so every figure that involves their timing
  or power is an estimate.
- ``make signoff`` runs sign-off's own ``equiv`` and ``rtl`` checks on every release, but
  not the project's equivalence proofs (``make equivalence`` to ``make eco3-equivalence``),
  which CI runs; the proof of release 1.3 counts the 274 spare flops as stores that it
  does not compare (``runs/20_eco3.rst``), and the spare check judges them.
- The ECO timing sessions' correlation (``make eco3-correlation``) and the skew and
  insertion reports were not run again here; they stand as in runs 18 and 20, on the
  same layouts.
