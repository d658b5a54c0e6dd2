Run 07: sign-off on the grown outline, and the first ECO
========================================================

The layout of run 06 on the grown outline (flow ``01dc2d2``, RTL ``5d2f725``)
went through the timing and layout groups of the sign-off. Everything passed
but one electrical item.

::

   FAIL  electrical   12 of 13 items passed, 358 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: desc_data[168], win_data[240], win_data[241]
   PASS  slack        42 of 42 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 2598 s
   PASS  routing      6 of 6 items passed, 573 s

Cause
-----

Placement buffers every port, but its timing-driven passes and the setup
repair after it rebuild cones of logic, and three ports lost their buffers
that way: after global placement they drove inverters, and after the repair
``desc_data[168]`` drove an AO32 of a rebuilt cone, ``win_data[240]`` an
inverter and an AO221, and ``win_data[241]`` an AO21 and an OAI21. The
sign-off of run 05 had passed this item only because no port buffer happened
to be rebuilt there.

Fix
---

The routed layout was mended by the ECO stage, ``make eco`` (``flow/eco.tcl``),
which reads the sign-off's own parasitics for SS and FF, removes the fill,
puts a buffer back on each port that lost it and keeps all port buffers from
repair, repairs slew, setup and hold with the flow's 10 ps hold margin, moves
only new and resized cells, strips the wires of every net that a new,
removed, resized or moved cell touches, and routes those again before fill.
The flow's final report and GDS merge then write the result in the variant
``eco``.

::

   ECO: parasitics from /work/main/build/signoff/timing/parasitics
   ECO: 6 port buffers put back
   ECO: 6996 nets touched, 4127 of them lose their wires
   Placed cells 116228, cell area 20467 um2, utilization 69.8%, SLVT 19.0% of cells

The router ended with no violation. The sign-off's slack and electrical
groups, pointed at the ECO's DEF and GDS by a scratch configuration under
``build/``, then passed:

::

   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        42 of 42 items passed, 339 s
   figures: period_ns=0.709 setup_slack_ns=0.010811 hold_slack_ns=0.012078

The placement step now does the same before its repair (``e7f5f59``), so the
next full run keeps the port buffers without an ECO.

Figures
-------

=============================  ==============  ==============
figure                         run 07          after the ECO
=============================  ==============  ==============
setup WNS at SS (ps)           +11.0           +10.8
hold WNS at FF (ps)            +7.8            +12.1
ports without a buffer         3               0
placed cells                   114,719         116,228
utilization                    69.6%           69.8%
SLVT share                     19.2%           19.0%
router violations              0               0
clock skew (ps)                88
port register skew at SS (ps)  24.9 of 35.5
clock-pin slew at TT (ps)      41.4 of 60
=============================  ==============  ==============

Not checked
-----------

- The ECO added 1,503 hold buffers, since the sign-off's parasitics read
  hold a little tighter than the flow's; the clock, SDC and layout groups
  were not run again on the ECO's layout.
- Power, IR drop, DRC and LVS were not run.
