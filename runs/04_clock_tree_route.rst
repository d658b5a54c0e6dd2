Run 04: clock tree, routing and the first timing sign-off
========================================================

The placement of run 03 went through the clock tree, global and detailed
routing, fill and the GDS merge, with the flow at ``0161c55``. The timing
groups of the sign-off then ran on the routed layout.

Clock tree
----------

One tree is built from the ``clk`` pin with LVT buffers only (BUFx4 to
BUFx16f), aiming at 60 ps on the register clock pins at SS, with clock wires
estimated on M5. The SRAM clock pins come off their nets before the tree is
built. Afterwards each SRAM is hung on the tree that fed it, never past a
clock gate, through a BUFx12f beside its pin, at the net whose arrival puts
the pin 80 ps ahead of the mean of that tree's registers.

Two attempts failed first:

- Wrong units in the script (a time converted twice) made every tree net
  look equally early, so each SRAM hung on a far leaf. The line buffer
  ``A2`` was clocked at 725 ps, 400 ps after its registers, and hold repair
  stopped at its cap of 22,829 buffers with -59.5 ps left.
- A BUFx4 into the 25 fF SRAM clock pin took 82 ps with a 67 ps slew, so
  the SRAMs ended only 0 to 31 ps ahead. The buffer became a BUFx12f, and the
  delay from the chosen net to the pin is now measured and the choice made
  again.

The tree took 961 buffers for 27,862 sinks, with latencies of 287.8 to
315.9 ps at SS and at most 60 ps of slew at a register. Hold repair then
added 11,122 buffers.

::

   SRAM clock g_lane\[0\].u_lane.u_win_odd.u_ram        74.5 ps ahead of  4368 registers, from g_lane\[0\].u_lane._04624_
   SRAM clock g_lane\[4\].u_lane.u_win_even.u_ram       30.6 ps ahead of  4367 registers, from clknet_0_g_lane_4__u_lane__04624_
   SRAM clock u_fill.g_above\[0\].u_above.u_ram        116.7 ps ahead of 27872 registers, from clknet_leaf_3_clk
   slow  setup WNS -80.0 ps, TNS -454 ps, hold WNS -82.3 ps after the tree
   slow  setup WNS 11.7 ps, TNS 0 ps, hold WNS 15.6 ps after repair
   fast  setup WNS 154.5 ps, TNS 0 ps, hold WNS 10.0 ps after repair

The SDC is read again after the tree with ``clock_tree_built`` set, so the
port budgets count from the mean register arrival, and repair then runs at
both corners with a hold margin of 10 ps.

Routing
-------

Global routing ended with no overflow (25% of the tracks, tightest spot 103%
at the west pins), and its repair added 2,740 hold buffers. Detailed routing
on M2 to M7 with M1 pin access converged in six iterations to no violation
(10,080, 2,166, 760, 510, 217, 0) in 13 s. ASAP7 has no antenna rules.

Sign-off
--------

``signoff run ... --only slack,electrical,clocks,sdc,constrained,exceptions``
passed every item in 30 minutes, most of it in the exception audit.

::

   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        42 of 42 items passed, 316 s
   PASS  clocks       16 of 16 items passed, 1775 s
   PASS  constrained  19 of 19 items passed, 1775 s
   PASS  sdc          21 of 21 items passed, 1776 s
   port_skew/func/SS/clk: 0.033015 ns (at most 0.03545), u_fill.u_slots.wr_addr[5]$_DFFE_PP_/CLK at 0.3275, mean 0.2945
   slew/func/TT: 41.813 ps (at most 60), u_sorter.pair_dup9[4]$_DFF_P_/CLK

=============================  ==============  ==============
figure                         flow, extracted sign-off
=============================  ==============  ==============
setup WNS at SS (ps)           +10.8           +16.4
hold WNS at FF (ps)            +7.9            +5.5
clock latency at SS (ps)       302 to 372      mean 294
clock skew (ps)                                56
placed cells                   118,929
utilization                    70.7%
SLVT share                     14.5%
=============================  ==============  ==============

Not checked
-----------

- The port registers came within 2.4 ps of the skew limit at SS.
- 13,862 hold buffers were added. Of the 11,122 at the tree, 6,713 ended on
  scan inputs, which the next run takes on.
- The flow's own grid analysis read a worst drop of 80 mV on VDD; the
  sign-off ``ir`` group, with the workload's power, was not run.
