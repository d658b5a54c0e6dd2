Run 02: placed timing by unit
=============================

The RTL changed while run 01 was read (the lane datapath gained a selection
stage, expansion decodes the bases once), so synthesis and placement ran again
on RTL ``d52a2c7f9688`` (sum of ``rtl/*.sv``, still uncommitted) with the flow
at ``17e5d2f``. The placed report now lists the worst path into each unit, so
the RTL owners can see every unit's margin and not only the worst one.

Figures
-------

=============================  ==============  ==============
figure                         run 01          run 02
=============================  ==============  ==============
synthesized cells              127,137         121,521
cells of one lane              19,917          18,606
window fill / sorter           11,403 / 10,223 11,462 / 10,332
expansion / result / ring      2,539 / 3,070   3,033 / 3,352
                               / 264           / 272
starting utilization           63.7%           62.9%
placed cells                   136,518         130,530
utilization after placement    68.5%           67.8%
SLVT share of placed cells     15.2%           7.8%
setup WNS / TNS (ps)           -121.8 / -12,073  -129.9 / -11,147
hold WNS (ps), ideal clocks    6.5             6.5
densest region                 lane 0, 64.0%   lane 2, 63.3%
=============================  ==============  ==============

Worst path into each unit
-------------------------

=========  =====  ===============================================  ===============================================
slack ps   depth  start                                            end
=========  =====  ===============================================  ===============================================
-129.9     14     ``win_data[242]`` (slot field, 320 ps budget)     ``u_fill.u_slots.active_q[0]``
-87.2      17     ``u_result.cu_read[0]``                           ``u_result.sum_l1_x[15]``
-43.3      21     ``g_lane[3].u_lane.u_datapath.along_even_s2[6][0]``  ``g_lane[3].u_lane.u_datapath.predict_s3[6][9]``
-35.9      20     ``g_lane[2].u_lane.u_datapath.along_even_s2[6][0]``  ``g_lane[2].u_lane.u_datapath.predict_s3[6][9]``
-5.1       12     ``u_result.cu_read[1]``                           ``u_sorter.sel_cidx[5]``
17.4       16     ``u_expand.pass1_y_q[7]``                         ``u_expand.g_issue[2].u_issue.iss[8]``
80.3       6      ``u_fill.u_slots.ready_q``                        ``win_ready``
505.0      3      ``u_ring.cfg_hold[0]``                            ``u_ring.cfg_above_en`` (crossing bound)
=========  =====  ===============================================  ===============================================

The depth counts the cells between the two registers. Lanes 0, 1 and 4 end
on the same vertical interpolation stage at -41.1, -38.4 and -41.0 ps.

- Window fill: the beat's slot field goes through the slot and credit logic in
  the cycle it arrives, after 320 ps outside the block. Registering the beat
  before the slot compare removes the path.
- Result: the regeneration of the chosen vector (index decode, offset add, clip)
  takes 17 levels in one stage.
- Lanes: stage 2 (vertical interpolation and rounding) is the lane's long stage,
  about 40 ps over. No other lane stage is among the 40 worst endpoints.

Early sign-off
--------------

The early sign-off ran on this placed DEF in both modes and passed its
constraint and tap checks. The project has no design description yet, so the
run used a scratch one that names the RTL, the two clocks and ``rst_n``.

::

   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 261 s
   PASS  constrained  19 of 19 items passed, 262 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 262 s
   SIGNOFF PARTIAL fassaite_armc (not signed off): 5 passed

Not checked
-----------

- The synthesized count (121,521) is still above the 110,000 cells that one
  sign-off level fits on this machine. Four lanes would give about 103,000
  synthesized and 111,000 placed; two lanes about 66,000 and 71,000, which is
  nearest the 85,000 placed of the plan. The floorplan script places five lanes
  and stops on any other count.
- Timing is at placement with ideal clocks; nothing was routed.
