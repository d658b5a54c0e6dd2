Run 18: ECO 3 trial layouts on the routed release 1.2 layout
===========================================================

ECO 3 places spare cell groups into the routed release 1.2 layout (specification, section
ECO 3). Every layout below starts from release 1.2's routed database, rebuilt in this
tree after its scripts lost their opening headers (its routing equals the build it replaced, net
for net), with 8 threads for the ECO session and 4
for each timing session. The ECO session takes about 4 minutes, the timing sessions
about 7. The last trial is run 20's layout, whose views and spare table are committed.

Timing of the ECO sessions against sign-off
-------------------------------------------

The worst 20 setup endpoints at SS and hold endpoints at FF in each mode, from run 17's
sign-off of release 1.2, timed again on the same layout. Tables:
``runs/18_timing_eco3.txt`` (``make eco3-correlation``), ``runs/18_timing_measure.txt``
and ``runs/18_timing_repair.txt`` (the same endpoints with the earlier sessions'
loading, ``eco/eco3/correlate.tcl`` with ``LOADER=measure`` or ``repair``).

=========================================  ============  ==========  ============  ==========
largest difference from sign-off, ps       func SS       func FF     shift SS      shift FF
=========================================  ============  ==========  ============  ==========
ECO 2 repair session's loading             58.19         22.01       106.51        22.01
measurement session (release 1.1 to 1.2)   8.13          9.42        6.76          9.42
the router's timer on sign-off's SPEF      3.45          0.48        not run       not run
ECO 3 sessions (OpenROAD)                  0.01          0.01        0.01          0.01
=========================================  ============  ==========  ============  ==========

The lane 4 to lane 3 scan link (``low_odd[1][15]/SI``) reads +0.62 ps in sign-off and in
ECO 3's sessions, -6.00 ps with the repair session's loading and +1.51 ps in the
measurement session. The causes, in the specification's ECO 3 section: the repair
session never read its extraction back (the router hands parasitics to the timer only
through a SPEF), the router's own extraction and timer differ from sign-off's, and
sign-off reads the RVT libraries too and times the clock gates' arcs in every state. The
row for the router's timer on sign-off's SPEF was a one-off session in ``func`` only.
``eco/eco3/correlate.py compare`` fails on the measurement session's figures (exit 1,
every mode and corner over 1 ps), which is its check seen to fail on a bad input.

Leaves of release 1.2
---------------------

``make eco3-leaves``: 633 of the 2,190 clock leaves are open; 1,510 stand below enable
gates, 26 clock ``clk`` port registers, 14 are SRAM branches, 6 are over 55 ps of slew at
SS and 1 under 3 ps of hold at FF. The lanes' open leaves lie directly below their group
gates (60 to 167 a lane); expansion has 8, window fill 9, the sorter 49 (in the north
half), the ungated ``clk`` tree 3 and ``ring_clk`` 3. Every ``ring_clk`` leaf clocks some
of the 30 ``ring_*`` port registers, so the port-register rule holds for ``clk`` only
(specification, section ECO 3).

Trials
------

1. The ring node's three points stood along its short side, 4.7 um apart; the session
   stopped. They now stand along its long side.
2. West strip groups found no open leaf of their domains; the session stopped.
3. A group spanned more than its 5 um box (rows partly outside it were used); the session
   stopped. Only rows wholly inside the box are used now.
4. A reach group at the west edge found no room within two boxes; the session stopped.
   The box now moves in half-box steps up to 20 um.
5. First complete layout: 137 groups, 274 flops, each on the nearest open leaf, one flop
   a leaf. Branches reached 83 um (median 8.3 um), and the spare table failed::

      FAIL spare leaf spare_025_flop1: hold at FF -3.3 ps on clknet_leaf_128_g_lane_3__u_lane__05024_
      FAIL spare leaf spare_043_flop1: slew at SS 65.1 ps on clknet_leaf_21_g_lane_0__u_lane__05024_
      FAIL spare leaf spare_053_flop0: slew at SS 65.1 ps on clknet_leaf_21_g_lane_0__u_lane__05024_
      FAIL spare leaf spare_084_flop1: slew at SS 65.3 ps on clknet_leaf_68_g_lane_0__u_lane__05024_
      FAIL spare table: 4 leaves over the limits

   All four were west strip or control centre flops on branches of 50 to 67 um. The
   branch's effect fitted over the 227 leaves: about 0.35 ps of slew, 0.04 ps of hold
   and 0.19 ps of setup per um, with residuals up to 9, 5 and 11 ps.
6. Two flops a leaf where the estimate allows it, a 25 um branch limit, and leaf buffers
   beside their groups on the trunk with the nearest pin: the spare table passed, but
   ``make eco3-macros`` failed::

      FAIL advance of u_fill.g_above\[2\].u_above.u_ram moved -12.7 ps, more than 10 ps
      FAIL changed net clknet_2_1__f_clk: 60.4 ps at eco3_spare_leaf_025/A, over 60 ps

   A 36 um branch on a trunk of the ungated tree slowed line buffer A2's side of it.
   A sign-off ``frozen`` run on this layout counted 2,206 cells added and 404 nets
   routed again: the 388 planned and 16 that the router took up beside them (two clock
   leaves, of expansion and window fill, and 14 signal nets).
7. Leaf buffers beside the trunk pin, their own nets running to the groups: every own
   check passed, and run 19 took this layout to sign-off, where it was stopped (its
   record). The insertion report (``make eco3-insertion``) showed the leaf buffer on the
   ``clk`` root clocking ``spare_067``'s flops at 65.6 ps at SS, about 240 ps before the
   registers around them (251 to 337 ps), which would make those flops hard to use.
8. Leaf buffers only on trunks whose loads are all leaf buffers, so the spare flops sit
   as deep as the registers: the 14 buffers moved onto five trunks below the group gates
   of lanes 0 to 3 and the sorter, 15 to 85 um from their groups, and the macro table
   failed on the longest of their nets::

      FAIL changed net eco3_spare_leaf_043_clk: 64.7 ps at spare_043_flop1/CLK, over 60 ps

9. A BUFx12f drives a leaf buffer net longer than 50 um. Run 20 holds this layout, its
   checks and its sign-off.
