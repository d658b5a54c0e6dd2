Run 20: ECO 3 layout and its sign-off
=====================================

The layout of release 1.3 as committed (run 18's trial 9), built in the development tree
from the routed release 1.2 database by ``make eco3`` at commit 24e881d, with its checks,
proof and views, and one ``signoff run signoff/fassaite_armc_eco3.toml`` (not at the
release bars, without ``--record``). Run 21 is the same sign-off with ``--record``.

Layout
------

137 groups (75 on the base grid, 29 on the control centre's half pitch, 3 in the ring
node, 30 added for reach, 17 of the groups in the west strip), 2,192 spare cells with 274
spare flops, and 14 leaf buffers (BUFx12f on the nets over 50 um) on five trunks below the
group gates of lanes 0 to 3 and the sorter. 2,206 cells added, no release 1.2 cell moved or
resized, no router violation; the ECO routed 383 nets (137 tie nets, 14 leaf buffer nets,
227 leaf nets that gained a spare flop, 5 trunks).

===============================================  ====================  ========
spare flops by clock domain                      flops                 quota
===============================================  ====================  ========
group gates of lanes 0 to 4                      64, 28, 35, 43, 32    8 each
sorter's group gate                              25 (4 on leaf buffers) 8
expansion's group gate                           6                     4
window fill's group gate                         16                    4
ungated ``clk`` tree                             2                     2
``ring_clk``                                     6                     6
===============================================  ====================  ========

The spare table (``runs/spare_table.txt``) has every spare flop's leaf at most 55.6 ps of
slew at SS with at least 2.5 ps of hold at FF and 8.9 ps of setup at SS after the ECO, in
both modes. The insertion report (``make eco3-insertion``) puts every ``clk`` sink between
248 and 337 ps at SS, the spare flops among them, and the SRAM macros at 207 to 240 ps, as
in release 1.2.

Correction: the flop counts in the table above, the 2.5 and 8.9 ps and the 248 to 337 ps
were copied from an earlier trial's spare table and insertion report. The spare table of
this run's layout, which runs 21 and 23 reproduced and ``runs/spare_table.txt`` holds,
gives 76, 28, 37, 47 and 32 flops below the lanes' gates, 29 below the sorter's, 6 below
expansion's, 11 below window fill's, 2 on the ungated ``clk`` tree and 6 on ``ring_clk``
(274), at least 2.4 ps of hold and 7.8 ps of setup; the insertion report of that layout
puts the ``clk`` sinks between 251 and 335 ps and the SRAM macros at 207 to 239 ps.

Checks
------

``make eco3-checks``: SLVT share 17.60%, stage spread 13.7 ps, duplicate table (at most
24 loads), the clock report at SS, TT and FF in both modes under the 70 ps limit, scan
shift through the 17 chains (the 274 spare flops named outside them), the reset
simulation of the RTL and the netlist, every SRAM clock pin on its release 1.1 gate,
every macro's advance within 10 ps of release 1.1 and every changed net at most 60 ps at
SS, window fill's gate check, the spare table and the spare check (137 groups, 2,192
cells, 274 flops, worst distance 24.43 um): all pass. ``make eco3-equivalence`` passes
(the checker exits 0); it counts 31,655 stores in the ECO netlist against 31,381 in release
1.2's, the 274 spare flops, and compares none of them, since no output or macro pin
depends on them.

The spare check's faults on copies of this database (``tests/spares/``), by hand and
again by sign-off's ``faults`` group::

   remove_ring_group: removed group spare_123
   FAIL spare quota: ring_clk holds 4 spare flops, below its quota of 6
   flop_below_enable: moved spare_001_flop0/CLK to g_lane[3].u_lane._05119_
   FAIL spare enable: spare_001_flop0/CLK on g_lane[3].u_lane._05119_ is below clk > g_lane[3].u_lane.u_clock_gate.u_icg > g_lane[3].u_lane.clockgate$_95
   floating_input: disconnected spare_001_nand0/A from spare_001_lo
   FAIL spare input: spare_001_nand0/A is unconnected

Sign-off
--------

``SIGNOFF FAIL fassaite_armc_eco3: 31 passed; failed: record; not applicable: antenna,
levels``. Every group passed but ``record``, which found no row of this configuration in
``runs/signoff.csv`` (a new configuration has to be recorded once; run 21). ``lock``
compared the locked limits; ``rebuilt`` 3 of 3 (the LEF equals release 1.0's, the timing
models equal those committed in ``views/eco3/``); ``faults`` 3 of 3; ``goals`` 11 of 11.

==========================  ================  ==============================
figure                      release 1.2 (17)  ECO 3 layout (20)
==========================  ================  ==============================
setup at SS                 +5.8 ps           +4.9 ps (4.908)
hold at FF                  +0.6 ps (0.618)   +0.6 ps (0.557), the same lane 4 to lane 3 scan link
port registers, clk, SS     32.3 ps           32.0 ps of 35.5
clock skew figure           81.3 ps           81.1 ps
placed cells                116,411           118,617
utilization                 69.9%             70.5%
power at TT                 148.4 mW          149.1 mW
static IR drop              1.27% VDD         1.20%
cells added, removed,       15, 0, 0, 0; 35   2,206, 0, 0, 0; 396
moved, resized; nets
routed again
==========================  ================  ==============================

The goals hold: cells added exactly 2,206, none removed, moved or resized, 396 nets
routed again against at most 407 (383 by the ECO and 13 more by sign-off's count). The
mutant survivors are 17, 106 and 108, as in release 1.2.

Clock skew figure (finding 1 of the ECO 3 job)
----------------------------------------------

Sign-off's clock skew figure is the spread of the ``clk`` register clock arrivals at SS
in its timing facts (``make eco3-skew``): here 231.0 ps at lane 4's stage 4 registers
(``g_lane[4].u_lane.u_datapath.gap_s4[7][5]`` and its neighbours, directly below lane
4's group gate, whose root ECO 2 split) to 312.1 ps at window fill's port register
``u_fill.u_slots.wr_even[1]`` (below an enable gate), 81.1 ps; in release 1.2 the same
pair gave 81.3 ps (230.7 to 312.0 ps). No worst path in sign-off's facts joins the two:
lane 4's registers take their data from lane 4, and ``wr_even[1]`` sends to the lanes'
queues with 185 ps or more of setup slack. By kind of gate chain at SS (release 1.2 and
1.3 alike), registers directly below a group gate arrive from 248 ps, those below a
second, enable-inferred gate up to 337 ps, and the 14 SRAM macros, advanced on purpose,
at 207 to 240 ps. The largest arrival difference that a timed path crosses is from lane
4's even window macro (181 ps, early) to a loader register (322 ps): the SRAM read path,
which uses the advance as planned.

Time and memory
---------------

The sign-off took 2,672 s (44.5 minutes). Its largest process held 19.3 GB, and the
machine had 39.9 GB in use at its peak (an equivalence proof and a timing session of
this tree ran beside it in its first minutes). Two sign-offs of this size cannot run side
by side on the machine's 47 GB.
