Run 29: release 2.0 from a clean checkout
=========================================

Commit ``cbf2c39`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt the layout from synthesis, wrote and read back the views, ran the whole
sign-off of ``fassaite_armc`` at the release bars, then the own checks and the RTL
checks. The make call exited 0 after 2,523 s (42 minutes). The sign-off took 2,230 s,
with a largest process of 16,743 MB and 37,157 MB in use at the peak above the 801 MB in
use at its start. ``lock`` compared the locked limits, ``record`` found all 25 recorded
figures as run 28 recorded them, and ``rebuilt`` found the committed LEF and both timing
models equal to the rebuilt ones::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  macros       11 of 11 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  corners      11 of 11 items passed, 344 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  mutants      2 of 2 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 423 s
   PASS  power        4 of 4 items passed, 906 s
   PASS  rtl          7 of 7 items passed, 995 s
   PASS  routing      6 of 6 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1293 s
   PASS  gatesim      24 of 24 items passed, 1561 s
   PASS  exceptions   3 of 3 items passed, 2112 s
   PASS  constrained  19 of 19 items passed, 2113 s
   PASS  clocks       16 of 16 items passed, 2113 s
   PASS  sdc          21 of 21 items passed, 2114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 99 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels
   PASS SLVT share 18.28% within 28%

The final DEF equals the development tree's of run 28 byte for byte, and every figure of
the sign-off equals run 28's: setup +8.1 ps at SS (8.124 ps), hold +7.4 ps at FF (7.362
ps), port registers 26.9 of 35.5 ps at SS, clock slew at register pins 41.7 ps at TT,
IR drop 1.09% on VDD and 0.99% on VSS, power 147.2 mW at TT on the workload, 115,786
placed cells at 69.8%, 102,551 synthesized cells. Mutants: 29 of 30 and 18 of 20, the
survivors 17 and 107 (window fill's gate held open) and 105 (lane 1's even read during
reset). Coverage: 1,231 of 1,232 lines and 438 of 439 branches, the one point missed in
``rtl/armc_fill_queue.sv`` line 251. Faults: 10 of 10, the four-word queues at six lanes
and the status request dropped in a core reset among them.

The own checks and the RTL checks after the sign-off pass: SLVT share 18.28%, stage spread
12.4 ps, every copy at most 24 loads, the clock report in both modes at SS, TT and FF
(worst tree pin 65.2, 58.2 and 56.8 ps), the scan shift through all 17 chains, the reset
simulation of the RTL and of the netlist, window fill's gate check, the status crossing
check and the lane sweep at 2 to 6 lanes with both starts. The duplicate table that
``make signoff`` copies to ``runs/dup_table.txt`` is now run 28's layout's (881 copies, at
most 19 loads); it was the only file of the clone that changed.
