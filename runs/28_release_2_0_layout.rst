Run 28: release 2.0's layout from synthesis, and its sign-off
==============================================================

Release 2.0 mends three defects of release 1.4 (design review, rows G1 to G3). The
configuration mend needs a new flip-flop on the ungated ``clk`` tree, which holds no
unused spare flop after ECO 4, so the layout was made again from synthesis. Its sources
are release 1.4's RTL, bench and constraints (the ECO 1, ECO 2 and ECO 4 patches applied
in place) with the three mends, and the flow is release 1.0's, unchanged, at 8 threads::

   make synth place final
   make own-checks CHECK_STAGE=final
   make equivalence views

Synthesis gave 102,551 cells. At five lanes the two lane mends leave the netlist as it
was: the RTL with and without them synthesizes to the same netlist, byte for byte. The
flow's own report after detailed routing::

   Placed cells 115786, cell area 20466 um2, utilization 69.8%, SLVT 18.3% of cells
   slow  setup WNS 4.7 ps, TNS 0 ps, hold WNS 11.3 ps final
   fast  setup WNS 158.7 ps, TNS 0 ps, hold WNS 7.9 ps final

The router ended with 0 violations, the equivalence proof of the final netlist against
the RTL passed, and the views were written one corner a session and read back. The LEF
equals release 1.0's line for line.

Own checks
----------

All pass on the final layout: SLVT share 18.28%, stage spread 12.4 ps (70.9 ps allowed),
881 copies driving at most 19 loads, the scan shift through all 17 chains (chains 3, 7, 11
and 15 of 1,867 flops, chain 16 of 59), the four-state reset simulation of the RTL and of
the netlist, and the clock report in both modes. The 70 ps clock path limit of ECO 2 holds
at every tree pin without ECO 2's splits::

   clk tree pins 34326, worst slew 65.2 ps at sram_clock12850/A     (SS)
   clk tree pins 34326, worst slew 58.2 ps at sram_clock12850/A     (TT)
   clk tree pins 34326, worst slew 56.8 ps at sram_clock12850/A     (FF)
   clk clock path slew limit 70.0000 ps: 0 pins over

The RTL checks pass: window fill's gate check, the status crossing check (0 faults in
9,817 and 961 ring copies) and the lane sweep (44 and 88 cycles at six lanes with both
starts, 128, 88, 64 and 52 at two to five lanes, every latency as specified).

Sign-off
--------

The whole sign-off ran with ``--record`` on a copy of the tree taken while the bench's new
tests were still being written. The copy's design description already named two new
bench runs that its bench did not have, so bench, coverage, mutants and gatesim failed on
an unknown test name; every layout group passed. It took 2,499 s, with a largest
process of 15.8 GB and 36.7 GB in use at the peak::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 81 s
   ERROR coverage     1 of 2 items passed, 128 s
   FAIL  bench        14 of 16 items passed, 144 s
   PASS  macros       11 of 11 items passed, 155 s
   ERROR mutants      0 of 1 items passed, 171 s
   PASS  crossings    5 of 5 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  corners      11 of 11 items passed, 376 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  routing      6 of 6 items passed, 1186 s
   FAIL  gatesim      20 of 24 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  exceptions   3 of 3 items passed, 2357 s
   PASS  constrained  19 of 19 items passed, 2358 s
   PASS  clocks       16 of 16 items passed, 2359 s
   PASS  sdc          21 of 21 items passed, 2359 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 121 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fassaite_armc (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

Once the tests were committed, those four groups, the design description and the faults
ran again on the tree with ``--record``::

   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 351 s
   FAIL  gatesim      23 of 24 items passed, 1750 s
           fail final/test=reset_core,then=status_core: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  faults       10 of 10 items passed, 99 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fassaite_armc (not signed off): 5 passed; failed: gatesim; not applicable: record; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals

Bench, coverage, mutants, the design description and all ten faults passed, the two new
faults (four-word queues at six lanes, the status request dropped in a core reset)
among them. Mutants caught 29 of 30 and 18 of 20; the survivors are 17 and 107 (window
fill's gate held open, which the own gate check catches) and 105 (lane 1's even read
during reset), the same three as in releases 1.1 to 1.4 under new numbers. The gate-level
bench failed on one run only: ``status_core`` on the routed netlist found no verdict
within sign-off's 20 minutes. Its 2,400 core resets simulate 593 us, about ten times the
next longest run, and the synthesized netlist took 128 s at 7.2 us/s. The sweep now takes
32 phases of the round instead of 100 at each of the 24 lengths (768 resets, 204 us). On
release 1.4's RTL it still finds 136 of them reloading the hold register while the ring
copies it, and none on 2.0's, and the status crossing check finds 61 faults with the
status request dropped in a core reset and none without.

Figures
-------

=========================================  ===============  ===============
figure                                     1.4 (run 27)     2.0 (run 28)
=========================================  ===============  ===============
setup WNS at SS                            +6.7 ps          +8.1 ps
hold WNS at FF                             +0.557 ps        +7.4 ps
port registers from the mean arrival, SS   31.9 ps          26.9 ps
clock skew figure                          81.1 ps          49.8 ps
worst clock tree pin, SS                   69.0 ps          65.2 ps
clock slew at register pins, TT            41.9 ps          41.7 ps
placed cells                               118,617          115,786
synthesized cells                          102,491          102,551
cell area                                  20,851 um2       20,466 um2
utilization                                70.5%            69.8%
IR drop, VDD and VSS                       1.20%, 1.10%     1.09%, 0.99%
power at TT on the workload                149.1 mW         147.2 mW
=========================================  ===============  ===============

The worst setup path at SS is inside lane 1's datapath (``along_odd_s2[6][1]`` to
``predict_s3[6][9]``), and the worst hold path at FF a scan link inside lane 3's even write
queue. The spare cells of releases 1.3 and 1.4 are not in this layout (2,192 fewer placed
cells than 1.4).
