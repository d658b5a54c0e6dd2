Run 12: closure and release 1.0 from a clean checkout
=====================================================

Commit ``09a682a`` was cloned into an empty tree, with ``build/`` empty, and
built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

That rebuilt the layout from synthesis, wrote and read back the views, ran
the whole sign-off at the release bars and then the own checks, in 61
minutes. The layout came out cell for cell as run 11's (116,349 placed
cells, the same slack in every report), and the committed LEF and timing
models equalled the rebuilt ones. ``make views`` afterwards had nothing to
do. Since run 11 the specification's limits gained the outline, the bench
gained the class B stream and the reset sweeps over both transfers between
the clocks, the stage check gained a fault on one register, the duplicate
table gained its source column and is committed as ``runs/dup_table.txt``,
and the views are listed for sign-off to compare.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   pass views/fassaite_armc.lef: equals build/views/fassaite_armc.lef
   pass views/fassaite_armc_ss.lib: 0 entries differ from build/views/fassaite_armc_ss.lib
   PASS  bench        16 of 16 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 420 s
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  gatesim      24 of 24 items passed, 850 s
   pass setup/func/SS: 0.012433 ns (at least 0), res_ready to u_result.clockgate$_47/ENA
   pass hold/func/FF: 0.008085 ns (at least 0), g_lane[4].u_lane.u_loader.high_odd[1][3]$_DFFE_PP_/QN to g_lane[4].u_lane.u_datapath.source_dup25[2]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.031494 ns (at most 0.03545), 0 of 874 port registers over
   pass drop/VDD: 1.2671 % (at most 3), 8.87 mV
   pass drop/VSS: 1.1404 % (at most 3), 7.98 mV
   pass die_area_um2/min: 59161 (at least 58769)
   pass die_area_um2/max: 59161 (at most 59700)
   PASS  faults       7 of 7 items passed, 114 s
   pass slow_register: the command exited with 2 and printed 'FAIL stage spread'
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fassaite_armc: 31 passed; not applicable: frozen, antenna, levels

As in run 11, the exception audit of the routed layout took most of the
sign-off (``sdc``, ``constrained``, ``clocks`` and ``exceptions`` ended
after 3,234 s).

Own checks
----------

::

   PASS SLVT share 17.93% within 28%
   PASS stage spread 8.7 ps within 70.9 ps
   copies 881, most loads 19, limit 24
   PASS clock report
   PASS scan shift of build/checks/final/fassaite_armc.v
   PASS reset simulation of rtl
   PASS reset simulation of synth
   PASS own checks

Figures against run 11
----------------------

=============================  =============  =============
figure                         run 11         run 12
=============================  =============  =============
setup WNS at SS                +12.4 ps       +12.4 ps
hold WNS at FF                 +8.1 ps        +8.1 ps
placed cells                   116,349        116,349
bench runs                     12             12
class B interval, latency      not measured   104, 125/125
mutants (all, control)         29/30, 19/20   29/30, 19/20
sign-off faults                6              7
=============================  =============  =============

Not checked
-----------

- The two mutants that survive (the ring request held for one ring cycle
  and lane 1's even read during reset) still have no test that an input
  allowed by the specification could make.
- Timing of paths through the SRAMs rests on their typical-only views, so
  those paths, the power and the IR drop are estimates.
