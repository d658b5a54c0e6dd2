Run 05: scan chains ordered by clock leaf
=========================================

Run 04 met timing at sign-off, but hold repair had added 13,862 buffers, and
6,713 of the 11,122 at the tree ended on scan inputs. The chains are stitched
by place before the tree exists, so neighbours in a chain often sit on
different leaves of the tree, or behind different clock gates, and a shift
from one to the next sees the skew between them with only a clock-to-output
delay to cover it. The hold check on SI stands in both modes, since the
kit's scan flop also has one that does not depend on SE. The flow was at
``e784472``, with the scripts made portable in ``8c18718`` (same final DEF).

Fix
---

After the SRAMs are hung on the tree, each chain is reordered so that the
flops of one leaf net follow each other, leaves in the order in which the
chain first reaches them. Each chain keeps its flops, its ports and its last
flop, so no chain ends on a synchronizer's first stage. The repair buffers
that the old order left without a load are removed. The SRAM clocks are also
placed in a second sweep, since a buffer hung later loads the nets of the
earlier ones.

::

   SRAM clock g_lane\[0\].u_lane.u_win_odd.u_ram        79.1 ps ahead of  4369 registers, from g_lane\[0\].u_lane._04624_
   SRAM clock g_lane\[1\].u_lane.u_win_even.u_ram       56.4 ps ahead of  4369 registers, from clknet_2_2__f_g_lane_1__u_lane__04624_
   SRAM clock u_fill.g_above\[0\].u_above.u_ram         51.2 ps ahead of 27876 registers, from clknet_4_4_0_clk
   Scan order: 17 chains, leaf changes along them from 16915 to 3545, 119 buffers and inverters left without a load removed
   slow  setup WNS 11.8 ps, TNS 0 ps, hold WNS 16.0 ps after repair
   Clock clk      27862 registers, latency 302.2 to 351.1 ps (mean 325.0), clock-pin slew up to 60.2 ps
   Placed cells 110372, cell area 19475 um2, utilization 69.6%, SLVT 16.2% of cells
   slow  setup WNS 11.3 ps, TNS 0 ps, hold WNS 16.0 ps after detailed route
   fast  setup WNS 172.9 ps, TNS 0 ps, hold WNS 4.8 ps after detailed route

The floorplan check passes on the final DEF too, so the reordered chains
are whole, one clock each, and end where they did.

Figures
-------

===================================  ==============  ==============
figure                               run 04          run 05
===================================  ==============  ==============
hold buffers at the tree             11,122          4,146
hold buffers at global route         2,740           1,426
placed cells                         118,929         110,372
utilization                          70.7%           69.6%
SLVT share of placed cells           14.5%           16.2%
register clock latency at SS (ps)    302 to 372      302 to 351
SRAM clocks ahead of registers (ps)  31 to 117       51 to 99
global route overflow                0               0
router violations                    0               0
wire length (um)                                     940,563
===================================  ==============  ==============

Stage runtimes in seconds, from the stage logs:

=================  =====================  =====================
stage              run 04, 8 threads      run 05, 4 threads
=================  =====================  =====================
synthesis          12
floorplan          7                      10
placement          35                     58
clock tree         40                     85
global route       20                     21
detailed route     13                     25
fill cells         5                      9
final report       8
GDS merge          14
=================  =====================  =====================

Sign-off
--------

The layout groups passed on this layout:

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  routing      6 of 6 items passed, 662 s

Not checked
-----------

- The power, ``ir``, ``drc`` and ``lvs`` groups were not run.
- The order within a leaf follows the old stripes, so a chain wanders a
  little more than before. The scan shift simulation is the project's own
  check of the chains' function.
