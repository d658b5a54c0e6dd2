Run 13: ECO 1 on the routed release 1.0 layout
==============================================

ECO 1 makes the two error flags of ``STATUS`` write-one-to-clear from the ring. The RTL
patch adds two clear-pending bits and two hold bits in the ring node, widens
``cfg_hold`` to four bits and moves ``rec_overflow`` off window fill's group gate onto
the free clock. Synthesis of the patched RTL gives 102,462 cells, and the cone copy takes
the input cones of six registers from it::

   cone copy: 6 registers (4 new), 46 cells and 1 clock gates to insert, 40 boundary nets

All runs below start from run 12's routed database (release 1.0, commit 09a682a),
rebuilt cell for cell in this tree, and use 8 threads.

Bench
-----

The bench patch adds the clear tests to the ring run and the three reset runs, so the
bench keeps its twelve runs. On the patched RTL all twelve pass with the same figures
(interval 52 and 104, latency 69 and 125). The patched bench was also run on the release
1.0 RTL, through sign-off's bench group with a scratch design description naming
``rtl/``, and the four runs with new tests fail there, as they must::

   fail run/test=ring: BENCH FAIL: 53 errors, after: ERROR 14473.217 ns: STATUS read 1903: slot_error 1, expected 0
   fail run/test=reset_core: BENCH FAIL: 16 errors, after: ERROR 23393.217 ns: STATUS read 0101: slot_error 1, expected 0
   fail run/test=reset_ring: BENCH FAIL: 7 errors, after: ERROR 27163.217 ns: STATUS read 2e03: slot_error 1, expected 0
   fail run/test=reset_both,...: BENCH FAIL: 3 errors, after: ERROR 28063.217 ns: STATUS read 0103: slot_error 1, expected 0

Three checks cannot fail on release 1.0 by their nature, because it never clears a flag:
a 0 written to a set flag, a write to bits 15:8 and frames that must not clear. The
both-resets sweep reads only set or "either", since the specification leaves the order
free there. A hand-made mutant in which a clear beats an overflow on the same edge
survives, because the specification does not fix the edge at which an overflowing
``rec_`` beat sets ``rec_overflow``; the same rule is checked exactly for ``slot_error``.

First layouts
-------------

The first ECO script stopped after repair, which had taken out an inverter pair among
the new cells while the script still held their handles. The script now looks cells up
by name after repair.

The second reached a filled, routed layout. Repair before routing could not bring the
copied port path to ``slot_error`` above -21 ps on its estimates, but the extraction
after routing read -3.9 ps there in the flow's own rules, which read release 1.0's worst
path at -5.7 ps where sign-off reads +12.4 ps. A second repair round on the routed
parasitics changed nothing, because every endpoint that it started from lies in frozen
logic, and it was taken out again.

Sign-off's groups on that layout (logic, timing, layout, decks, views) passed except
``slack``::

   fail hold/func/FF: -0.01249 ns (at least 0), u_fill.u_queue.choosing_q$_SDFF_PP1_/QN
        to u_fill.u_queue.rec_overflow$_SDFFE_PP0P_/SI; 1 of 63109 endpoints miss
   fail hold/func/TT: -0.006178 ns (at least 0), same path

``rec_overflow`` now takes its clock from a free ``clk`` leaf, while its scan input
still comes from ``choosing_q`` behind the group gate, whose branch arrives earlier. The
scan net is a release 1.0 net, and the ECO's repair held every release 1.0 net
untouchable, so hold repair could not buffer it. The ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` checks were stopped before they ended, to rebuild.

Fix
---

The nets on the pins of a changed register may now take buffers, while the register
itself keeps its place and size. Hold repair then put three hold buffers on
``rec_overflow``'s scan input::

   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: release 1.0 cells moved 0, resized 0

=====================================  ==================  ==================
figure                                 before the fix      after the fix
=====================================  ==================  ==================
hold WNS at FF (sign-off)              -12.5 ps            +8.1 ps
hold WNS at TT (sign-off)              -6.2 ps             +14.5 ps
setup WNS at SS (sign-off)             +11.3 ps            +10.8 ps
cells added, removed                   51, 6               53, 6
cells moved, resized                   0, 0                0, 0
nets routed again                      120                 122
=====================================  ==================  ==================

Release 1.0 has +12.4 ps of setup and +8.1 ps of hold on the same layout, so the ECO
costs 1.6 ps of setup at SS and no hold. The added cells are 45 of the 47 copied cells,
the four scan flops, the three hold buffers and one buffer of the first repair.

Own checks and proof
--------------------

On the ECO's final layout every own check passed: SLVT share 17.93%, stage spread
8.7 ps, at most 19 loads on a copy, the clock report, the scan shift through all 17
chains (chain 16 now 55 flops) and the reset simulation of the patched RTL and its
netlist. ``make eco1-equivalence`` proved the ECO's netlist equal to the patched RTL (exit 0, a full proof with ``scan_en`` held at 0).

Record
------

The whole sign-off of ``fassaite_armc_eco1`` on the fixed layout, with ``--record``,
wrote the configuration's rows of ``runs/signoff.csv``:

::

   PASS  bench        16 of 16 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  frozen       5 of 5 items passed, 415 s
   PASS  slack        42 of 42 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  rtl          7 of 7 items passed, 1441 s
   PASS  clocks       16 of 16 items passed, 3055 s
   PASS  sdc          21 of 21 items passed, 3055 s
   pass goals cells_added 53 (at most 56), cells_removed 6, cells_moved 0, cells_resized 0
   pass goals nets_rerouted 122 (at most 160)
   SIGNOFF PASS fassaite_armc_eco1: 30 passed; not applicable: antenna, levels, faults, record

Setup is +10.8 ps at SS and hold +8.1 ps at FF, the port registers sit 31.5 ps from the
mean clock arrival, IR drop is 1.27% on VDD and 1.14% on VSS, and the workload takes
148.3 mW at TT, as in release 1.0 within 0.01 mW. Coverage is 99.9% of lines and 99.8% of
branches on the patched RTL. The mutants are 29 of 30 and 18 of 20 caught; the two
survivors are the window fill group gate's enable held open, which no run shows, and the
lane loader's reset constant that release 1.0 already set aside as unobservable.
``rtl`` again leaves the lane cost bits (1,598 of 91,935 points) to random simulation,
which ``make eco1-equivalence`` proves.

A first attempt at this run was killed by the kernel for memory, because a test of
both benches and their mutants ran beside it; the run was started again alone.
