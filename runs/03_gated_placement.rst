Run 03: placement of the netlist with inferred clock gates
=========================================================

Synthesis now turns register enables into ICG cells, which took the netlist
from 122,256 to 97,647 cells (35,328 um2 with the macros' Liberty area). The
outline had been sized for the larger netlist, so it shrank, and the placed
timing was read again at the slow corner. The RTL was at ``439928f`` and the
flow at ``e68441d``.

=====================  ==============  ==============
unit                   cells           of which ICGs
=====================  ==============  ==============
cost lane (each of 5)  14,555          235
window fill            9,505           164
sorter                 10,640
expansion              2,481
result                 1,987
ring                   215
=====================  ==============  ==============

Cause
-----

- Cells (15,924 um2) and macros (19,814 um2, LEF area) filled only 56% of the
  old core.
- Synthesis ties the test enable of every gate it infers low. Only the eight
  instantiated gates had SE on ``scan_en``, so 1,450 gates would have stayed
  closed in scan shift.
- Placement ran no timing repair, so its report showed the raw netlist:
  WNS -85.2 ps and TNS -1,043 ps at the slow corner.

Fix
---

- Die 170.10 x 340.20 um, core 167.94 x 338.04 um (1,252 rows), 63.0% at
  synthesis. The tiles shrink with it and each lane channel is 38.7 um.
- The scan swap joins the SE pin of every ICG to ``scan_en`` and removes the
  tie cell left without a load. The floorplan check gained an item for it,
  which failed on a copy of the placed DEF with one gate's SE pin cut off
  (``1 of 1458 clock gates have a test enable off scan_en``).
- Setup repair runs after detailed placement, with ideal clocks.

The reset ``u_rst_core.rst_q`` reaches its 28,000 register loads through the
synchronous reset logic. Repair builds its tree (49 buffers and inverters,
10 levels, 539 first-level loads), and the worst path from it has 70 ps of
slack, so the flow needs no tree of its own. ``scan_en`` got 573 buffers in
18 levels.

Figures
-------

=============================  ===============  ===============
figure                         before repair    after repair
=============================  ===============  ===============
setup WNS / TNS at SS (ps)     -85.2 / -1,043   +15.8 / 0
hold WNS (ps), ideal clocks    6.4              6.4
placed cells                   103,924          103,346
utilization after placement    68.1%            68.1%
SLVT share of placed cells     13.7%            14.3%
densest region                 lane 0, 61.6%    lane 1, 62.2%
=============================  ===============  ===============

A global route on this placement (scratch run) ended with no overflow, 24%
of the tracks used and its tightest spot at 95%, beside the west pins.

Worst path into each unit before repair
---------------------------------------

Repair closes both, but they are the RTL's longest paths and will come back
with any change that crowds the control centre:

=========  =====  =========================================  ==========================================
slack ps   depth  start                                      end
=========  =====  =========================================  ==========================================
-85.2      8      ``win_valid`` (320 ps budget)              ``u_fill.u_slots.slot_error``
-81.8      17     ``u_sorter.sel_cidx[5]``                   ``u_result.sum_l1_x[17]`` (regeneration)
-11.0      18     ``g_lane[2]...tap_even_s1[8][0]``          ``g_lane[2]...along_even_s2[7][13]``
-8.5       18     ``g_lane[1]...along_odd_s2[1][0]``         ``g_lane[1]...predict_s3[1][7]``
6.9        15     ``u_sorter.entry_key[38][5]``              ``u_sorter.entry_used[39]``
40.1       13     ``u_expand.pass1_x_q[10]``                 ``u_expand.g_issue[3].u_issue.iss[15]``
=========  =====  =========================================  ==========================================

- Window fill: ``win_valid`` reaches the slot error flag through a fan-out
  of about 17 fF on long wires, after 320 ps outside the block.
- Result: the chosen index from the sorter fans out (45 loads) into the
  vector regeneration, a chain of full adders, in one stage.

::

   Cells 99148, 15993 um2 (4.8% SLVT); macros 19814 um2; utilization 63.1%
   Scan: 27908 flops swapped, 6 kept in reset synchronizers (u_rst_core, u_rst_ring)
   Scan: test enables of 1450 of 1458 clock gates joined to scan_en
   Setup WNS -85.2 ps, TNS -1043 ps, hold WNS 6.4 ps before repair
   Placed cells 103346, cell area 18588 um2, utilization 68.1%, SLVT 14.3% of cells

Not checked
-----------

The slack is at placement with ideal clocks. With both corners loaded (the
next run) the figure before repair reads -170.6 ps, since the floorplan's
repair then sizes differently; after repair it was +12.7 ps.
