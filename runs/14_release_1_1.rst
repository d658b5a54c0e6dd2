Run 14: release 1.1 from a clean checkout
=========================================

Commit ``fe3bf5a`` was cloned into an empty tree, with ``build/`` empty, and built with
one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt release 1.0 from synthesis, built ECO 1 on its routed database, wrote and
read back both releases' views, ran the whole sign-off of ``fassaite_armc`` and then of
``fassaite_armc_eco1`` at the release bars, and the own checks after each, in 108
minutes. Release 1.0's layout came out cell for cell as run 12's (116,349 placed cells,
the same slack in every report), and ECO 1's as run 13's (53 cells added, 6 removed).
The committed LEF and both releases' timing models equalled the rebuilt ones.

The clone lay outside the folder that holds the locked limits, so sign-off's ``lock``
check had nothing to compare there and reads "not applicable" in both runs. It was run
on its own in the working tree at the same commit, for both configurations::

   PASS  lock         2 of 2 items passed, 0 s
   pass files: 0 of 2 locked files are missing or changed

Release 1.0
-----------

::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 455 s
   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  slack        42 of 42 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  clocks       16 of 16 items passed, 3114 s
   PASS  faults       7 of 7 items passed, 99 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 30 passed; not applicable: lock, frozen, antenna, levels

Setup is +12.4 ps at SS and hold +8.1 ps at FF, as in run 12. Of the mutants, run 12
counted 29 of 30 caught, and this run 28: mutant 17, which holds window fill's group
gate open (``queue_busy | template_busy`` stuck at 1), survived here. The registers
behind that gate are written to hold their value while the queue and the template are
idle, so we take it to change power only, but sign-off's proof of that did not finish in
its time, and no bench run shows it. The bar is 26 of 30.

ECO 1
-----

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   pass views/fassaite_armc.lef: equals build/eco1/views/fassaite_armc.lef
   PASS  bench        16 of 16 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        42 of 42 items passed, 381 s
   PASS  frozen       5 of 5 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 409 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  clocks       16 of 16 items passed, 2721 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc_eco1: 30 passed; not applicable: lock, antenna, levels, faults

==============================  ===================  ===================
figure                          release 1.0          release 1.1
==============================  ===================  ===================
setup WNS at SS                 +12.4 ps             +10.8 ps
hold WNS at FF                  +8.1 ps              +8.1 ps
placed cells                    116,349              116,396
synthesized cells               102,669              102,448
cells added, removed            -                    53, 6
cells moved, resized            -                    0, 0
nets routed again               -                    122
IR drop VDD, VSS                1.27%, 1.14%         1.27%, 1.14%
workload power at TT            148.3 mW             148.3 mW
==============================  ===================  ===================

The surviving mutants of the patched RTL are the group gate's enable held open (drawn
once in each set, 17 and 108) and the lane loader's reset constant (106), which survives in
release 1.0 too, because no input allowed by the specification shows it.

Own checks
----------

Both final layouts pass every own check: SLVT share 17.93%, stage spread 8.7 ps, 881
copies with at most 19 loads, the clock reports, the scan shift through all 17 chains
(chain 16 with 51 flops in release 1.0 and 55 in release 1.1) and the reset simulation
of each release's RTL and synthesized netlist.
