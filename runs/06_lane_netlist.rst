Run 06: the new lane netlist, and the outline grown for it
=========================================================

The lane RTL changed at ``5d2f725``: horizontal interpolation now starts in
the selection cycle and the chunk controls are copied. Synthesis went from
97,647 to 102,683 cells (each lane from 14,555 to 15,760), 2,000 more
registers among them.

Cause
-----

On the outline of run 03 the new netlist started at 64.5%, at the edge of
the floorplan check's window and 1.5 points over the planned 63%. The flow
still routed it, but global routing ended with overflow on two edges and the
placement filled lane 0 to 63.9%.

Fix
---

The outline grows at the same proportions: die 171.99 x 343.98 um, core
169.83 x 341.82 um (1,266 rows), 63.1% at synthesis. No script changed, since
the tiles, channels and regions follow the core. A CKINV cell on one scan
path stopped the chain reordering of run 05 on the new netlist, so the chain
and tree searches now pass CKINV cells too (``152e3b5``).

Figures
-------

=================================  ==============  ==============
figure                             old outline     grown outline
=================================  ==============  ==============
starting utilization               64.5%           63.1%
placed WNS at SS (ps)              +16.8           +16.8
densest region at placement        lane 0, 63.9%   lane 0, 63.1%
hold buffers, tree and global      4,091 + 1,628   3,629 + 1,501
route
global route overflow              2               0
router violations                  0               0
placed cells                       115,874         114,719
utilization after routing          71.4%           69.6%
SLVT share                         17.5%           19.2%
setup WNS at SS (ps), flow         +5.8            +8.0
hold WNS at FF (ps), flow          +5.3            +7.7
=================================  ==============  ==============

::

   Cells 104566, 16897 um2 (3.6% SLVT); macros 19814 um2; utilization 63.2%
   Scan order: 17 chains, leaf changes along them from 17541 to 3331, 135 buffers and inverters left without a load removed
   slow  setup WNS -120.4 ps, TNS -12556 ps, hold WNS -68.3 ps after the tree
   slow  setup WNS 10.4 ps, TNS 0 ps, hold WNS 14.9 ps after repair
   Clock clk      29862 registers, latency 286.5 to 385.3 ps (mean 317.7), clock-pin slew up to 63.7 ps
   slow  setup WNS 8.0 ps, TNS 0 ps, hold WNS 12.4 ps after detailed route
   fast  setup WNS 156.7 ps, TNS 0 ps, hold WNS 7.7 ps after detailed route

Not checked
-----------

The flow's slack is on its own extraction. The sign-off of the grown
outline is in run 07.
