Run 01: first full-size synthesis and placement
===============================================

We synthesized the complete RTL at five lanes for 709 ps on the slow libraries
and took it through the floorplan and placement. The RTL was not yet committed,
so the run names the sum of its files (``2d622a1a8b5f``, all ``rtl/*.sv`` in
name order). The flow was at ``1b26ea0``.

Cause
-----

The planned outline (core 164.16 x 330.48 um) assumed 15,000 um2 of cells.
Synthesis gave 17,707 um2 beside 19,814 um2 of macros, which would fill 69% of
that core against the 63% we start from. The cell count is also far above the
estimate: 127,137 synthesized cells against about 83,000, and above the 110,000
that one sign-off level fits on this machine.

======================  ==============  ==============
unit                    cells           estimate
======================  ==============  ==============
cost lane (each of 5)   19,917          13,000
window fill             11,403          5,000
sorter                  10,223          8,700
expansion               2,539           3,000
result                  3,070           1,800 (with ring)
ring                    264
top level               39
total                   127,137         83,000
======================  ==============  ==============

Counts leave out the 14 macros. 25,683 cells are registers, and 25.6% of the
cells are SLVT.

Fix
---

The outline grows to keep 63% at the same proportions: die 174.42 x 348.84 um,
core 172.26 x 346.68 um (1,284 rows). The tiles widen with it, so each lane
channel is 40.8 um. The cell count is left to the choice of ``LANES`` and to the
RTL owners.

=============================  ==================  ==================
figure                         planned outline     this run
=============================  ==================  ==================
core                           164.16 x 330.48     172.26 x 346.68
starting utilization           69.2%               63.7%
placed cells                   -                   136,518
utilization after placement    -                   68.5%
setup WNS / TNS (ps)           -                   -121.8 / -12,073
hold WNS (ps), ideal clocks    -                   6.5
densest region                 -                   lane 0, 64.0%
=============================  ==================  ==================

Report lines
------------

::

   Cells 128427, 18203 um2 (3.6% SLVT); macros 19814 um2; utilization 63.7%
   Scan: 25749 flops swapped, 4 kept in reset synchronizers (u_rst_core, u_rst_ring)
   Scan: 4 crossing receivers, none at a chain's end
   Placed cells 136518, cell area 20835 um2, utilization 68.5%, SLVT 15.2% of cells
   Setup WNS -121.8 ps, TNS -12073 ps, hold WNS 6.5 ps
     -121.8    17  port   u_fill    win_data[241] -> u_fill.u_slots.ready_q$_SDFF_PP0_/D
      -75.9    16  u_sorter u_result u_sorter.sel_cidx[5]$_DFFE_PP_/QN -> u_result.sum_l1_y[11]$_DFFE_PP_/D
      -55.0    18  u_expand u_expand u_expand.g_issue[2].u_issue.cidx_q[5]$_SDFFE_PP0P_/QN -> u_expand.g_issue[2].u_issue.iss[24]$_DFFE_PP_/D

Not checked
-----------

- Timing is at placement with ideal clocks and estimated wires, so hold means
  little yet. Nothing was routed.
- The floorplan check passed every item on this layout. It failed, as it
  should, on a copy with lane 3's odd macro turned to R180 and on one with a
  scan input cut from chain 7.
