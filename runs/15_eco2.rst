Run 15: ECO 2 on the routed release 1.1 layout
==============================================

ECO 2 adds a 70 ps clock path slew limit to the constraints and mends the routed release
1.1 tree to meet it. All layouts below start from run 14's routed release 1.1 database,
rebuilt cell for cell in this tree, and use 8 threads; the ECO stage takes about a
minute.

Measurement of release 1.1
--------------------------

``make eco2-measure`` applies the patched constraints to the release 1.1 layout and
writes ``eco/eco2/measure_1_1.txt``::

   pins over 60      (slow, func and shift)
   pins over 45      (typical)
   pins over 15      (fast)

The pins lie on seven nets, and only two of them are SRAM branch pins (the clock buffer
inputs of lane 1's window macros, 105.3 and 105.7 ps at SS). The rest are register-tree
pins on the ``clk`` root, the roots of lanes 1, 3 and 4, a lane 4 branch with 26 loads, a
``clk`` branch and expansion's root. With more than about 50 pins over, the ECO was
planned again from this list (specification, section ECO 2).

The project's clock report, run on the same layout with the patched constraints, fails
at every corner in both modes, which is the planted fault of the new limit::

   clk clock path slew limit 70.0000 ps: 60 pins over
   FAIL clock slew over the SDC limit

Sign-off plants the same fault (``release_1_1_tree``: the release 1.1 database in place of
the ECO's, then ``make eco2-clock-report``).

Trial layouts
-------------

The trials ran the ECO script from a scratch copy and were judged by the measurement
script at SS, TT and FF in one session a corner, whose slack reads about 0.2 ps lower for
setup and 4.6 ps lower for hold at FF than sign-off's on release 1.1.

#. Twelve new buffers: lane 1's macros on a clock buffer halfway along their wire, two
   splits of lane 4's root at a quarter of the way, and the other nets split as in the
   final plan. Four pins stayed over at SS, all on lane 4's gate output, because the
   lane's ``ICGx2`` then drove three buffers (86 ps). Setup read -1.1 ps at SS and hold
   -7.7 ps at FF.
#. Lane 4's root split once, and the 26-load branch left whole: that branch stayed over
   (27 pins, 89.7 ps at its driver), since its driver is limited by its load.
#. With the branch split again, no pin was over. Setup read -1.5 ps at SS, on one lane 4
   path whose capturing half of the branch now arrives earlier, and hold -15.8 ps at FF,
   on scan links from lane 4 into lane 3 whose launching branch arrives earlier.
#. The edit session without libraries: three pins came back over, because the router
   takes the clock nets from the timer and routed the new clock nets without their
   layer range. The session now reads the slow corner's libraries and the constraints.
#. The first repair step: the resizer's hold repair inserted nothing on the three scan
   links (RSZ-0064), so the step inserts a delay buffer at each missing end itself, one
   a round. Setup then read +2.8 ps and hold +2.2 ps. Lane 1's macros, however, had lost
   19.3 and 20.7 ps of advance at SS, and their input hold at FF fell from 18.2 to 7.3 ps,
   which breaks the 10 ps rule (review finding C1). The mid-wire buffer does not pay for
   its delay here.
#. Lane 1's macros moved with the north register branches onto one second driver, a
   quarter of the way out: advance within 1.6 ps, but the far macro's buffer input read
   76.9 ps, 112 um from the driver.
#. The macros on a driver of their own, 60% of the way out: lane 1's gate output then
   read 73 ps over its 73 um wire, and expansion's gate output 68.8 ps with three drivers
   hung a quarter of the way out.
#. The macros' driver a ``BUFx8``, a seventh of the way out, and expansion's drivers a
   tenth of the way out: 70.1 ps at the far macro and 10.6 ps less advance.
#. The macros' driver of the lane root's size, a seventh of the way out: no pin over,
   every changed net at most 59.5 ps at SS, every advance within 4.4 ps. This is the
   committed plan.

Layout
------

``make eco2`` runs the committed plan in three sessions: the tree edits and their routing
(24 nets), setup repair with the SS libraries and hold repair with the FF libraries::

   ECO: 11 clock buffers added
   repair: setup end g_lane[4].u_lane.u_datapath.gap_s4[0][8]$_DFF_P_/D slack -1.2 ps, start below a changed branch 1, end 1
   repair: 1 buffers added (rebuffer22369), 2 nets to route
   repair: hold end g_lane[3].u_lane.u_queue_odd.entry[3][115]$_DFFE_PP_/SI slack -15.3 ps, start below a changed branch 1, end 1
   repair: hold end g_lane[3].u_lane.u_datapath.block_dup1[2]$_DFF_P_/SI slack -1.2 ps, start below a changed branch 1, end 1
   repair: 3 buffers added (eco2_hold_122370 eco2_hold_222371 eco2_hold_322372), 5 nets to route
   ECO: release 1.1 cells moved 0, resized 0

The setup miss is a lane 4 path into the half of the 26-load branch that now arrives
earlier; the hold misses are scan links from lane 4 into lane 3, launched from branches
that now arrive earlier. All start and end below changed nets. A second build from the
cleaned scripts gave the same DEF.

The own checks on the ECO layout (``make eco2-checks``) pass: the clock report at SS, TT
and FF in both modes, every SRAM clock pin's gate equal to release 1.1's, scan shift
through all 17 chains, the four-state reset simulation, the SLVT share (17.9%), stage
balance (15.7 ps spread, 8.7 ps in release 1.1), the duplicate table, the macro table
and window fill's gate check. ``make eco2-equivalence`` proves the ECO netlist equal to
release 1.1's patched RTL.

=====================================  ===================  ===================
clock report                           release 1.1          release 1.2
=====================================  ===================  ===================
tree pins over 70 ps, SS / TT / FF     60 / 45 / 15         0 / 0 / 0
worst tree slew at SS                  105.7 ps             69.0 ps
worst tree slew at TT                  100.5 ps             57.0 ps
worst tree slew at FF                  100.8 ps             55.2 ps
worst slew on a changed net at SS                           59.5 ps (24 nets)
``clk`` insertion delay at SS          181.6 to 341.4 ps    176.6 to 334.2 ps
=====================================  ===================  ===================

The worst pin at SS after the ECO is ``clkbuf_leaf_30_g_lane_4__u_lane__05024_/A``, on
a lane 4 branch that the ECO did not touch; it read just under the limit in release 1.1
as well.

====================================  ================  =================  ========  ========
macro                                 advance SS 1.1    advance SS 1.2     hold FF   hold FF
                                      (ps)              (ps)               1.1 (ps)  1.2 (ps)
====================================  ================  =================  ========  ========
lane 0 even                           87.8              87.8               24.0      24.0
lane 0 odd                            87.5              87.5               24.9      24.9
lane 1 even                           75.4              79.8               18.2      17.7
lane 1 odd                            75.4              77.9               19.4      17.1
lane 2 even                           75.5              75.5               15.9      15.9
lane 2 odd                            73.8              73.8               14.7      14.6
lane 3 even                           80.2              82.8               19.6      23.1
lane 3 odd                            81.9              83.9               19.6      22.5
lane 4 even                           94.9              95.2               24.8      28.7
lane 4 odd                            93.5              93.5               22.3      26.1
line buffer 0                         94.5              96.6               43.2      41.9
line buffer 1                         97.7              99.8               34.4      32.9
line buffer 2                         89.7              85.7               42.5      40.0
edge store                            63.2              65.5               13.4      12.3
====================================  ================  =================  ========  ========

Each lane macro keeps its lane gate and the four fill macros stay on the ungated clock,
as in release 1.1. The advance is read from the project's timing at SS and the input hold
from its timing at FF; no hold buffer was placed on an SRAM input.

Sign-off
--------

``signoff run signoff/fassaite_armc_eco2.toml --record`` on this layout (working tree at
832ba90): SIGNOFF PASS, 31 groups passed, ``antenna``, ``levels`` and ``record`` not
applicable (no antenna rules in the kit, one level, and the figures written for the first
time)::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 17 (all): ...armc_window_fill.sv:72: 'queue_busy | template_busy' stuck at 1
           note: survivor 106 (control): ...armc_lane_loader.sv:151: bit 0 of a constant inverted
           note: survivor 108 (control): ...armc_window_fill.sv:72: 'queue_busy | template_busy' stuck at 1
   SIGNOFF PASS fassaite_armc_eco2: 31 passed; not applicable: antenna, levels, record

==================================  =================  =================
figure                              release 1.1        release 1.2
==================================  =================  =================
setup WNS at SS                     +10.8 ps           +5.8 ps
hold WNS at FF                      +8.1 ps            +0.6 ps
hold WNS at TT, SS                  +14.5, +19.7 ps    +5.9, +11.9 ps
port registers from mean arrival    31.5 ps            32.3 ps (35.5)
clock skew (sign-off's figure)      52.5 ps            81.3 ps
clock slew at register pins, TT     41.9 ps            41.9 ps
cells added, removed                                   15, 0 (at most 19, 0)
cells moved, resized                                   0, 0 (at most 0, 14)
nets routed again                                      35 (at most 44)
placed cells                        116,396            116,411
power at TT                         148.3 mW           148.4 mW
static IR drop, VDD                 1.27%              1.27%
==================================  =================  =================

The worst hold path at FF is a scan link from lane 4 into lane 3
(``g_lane[3].u_lane.u_loader.low_odd[1][15]``), which the repair session read at over
6 ps and so left alone; sign-off reads +0.6 ps there. The goals were set from the plan
before this run and were not changed after it.

The new checks were each seen to fail on a bad input: the clock report on the release 1.1
layout (above), the gate comparison with one macro's recorded gate changed (``FAIL gate of
g_lane\[0\].u_lane.u_win_even.u_ram``), the macro table with its bar for changed nets
lowered to 50 ps (13 nets reported over), and the window fill gate check with the gate's
enable held at 1 (``ERROR: ... window fill's gated clock rose with the rec_ queue and the
template idle``). Sign-off plants the first, second and fourth as faults (3 of 3 caught).

What was not checked
--------------------

- Window fill's gate held open survives sign-off's mutants (17 and 108), because
  sign-off's bench may not reach inside the design and no port shows the extra clock
  edges. The own gate check, which binds an assertion into nine bench runs, catches it,
  and sign-off plants it as the fault ``window_fill_gate_open``.
- The repair session's hold timing at FF reads some scan links up to about 5 ps above
  sign-off's, so the hold margin left at FF (+0.6 ps) is thinner than the repair aimed
  for.
- The ``[frozen]`` table lists no fillers under ``except``, because
  sign-off counts no filler and fails an entry that matches no change.
- The SRAM branch of lane 1 is mended by a split, not by one of the three means first
  planned (specification, section ECO 2).
