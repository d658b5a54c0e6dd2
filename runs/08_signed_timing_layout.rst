Run 08: full rebuild with the port buffers kept
===============================================

The whole flow ran again from synthesis with the placement step putting
back and keeping the port buffers (flow ``e7f5f59``, RTL ``5d2f725``), so
the base layout no longer needs the ECO of run 07. The stages ran at 4
threads because two sign-off runs shared the machine.

Results
-------

Both sign-off subsets passed on this layout:

::

   PASS  electrical   13 of 13 items passed, 361 s
   PASS  slack        42 of 42 items passed, 364 s
   PASS  exceptions   3 of 3 items passed, 3176 s
   PASS  constrained  19 of 19 items passed, 3177 s
   PASS  clocks       16 of 16 items passed, 3177 s
   PASS  sdc          21 of 21 items passed, 3178 s
   figures: period_ns=0.709 setup_slack_ns=0.012433 hold_slack_ns=0.008085
   port_skew/func/SS/clk 0.031494 ns (at most 0.03545), u_fill.u_slots.wr_even[1]$_DFFE_PP_/CLK at 0.3164, mean 0.285
   slew/func/TT 41.892 ps (at most 60), g_lane[1].u_lane.u_datapath.source_dup2[4]$_DFF_P_/CLK

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  macros       11 of 11 items passed, 82 s
   PASS  routing      6 of 6 items passed, 609 s

=======================================  ==================
figure                                   run 08
=======================================  ==================
synthesized cells                        102,683
starting utilization                     63.1%
placed WNS at SS, ideal clocks (ps)      +19.2
densest region at placement              lane 0, 63.1%
SRAM clocks ahead of their registers     64.6 to 98.3 ps
register clock latency at SS (ps)        297 to 358, mean 285 at sign-off
hold buffers, tree and global route      4,224 + 1,768
global route overflow                    0
router violations                        0
setup WNS at SS (ps), flow / sign-off    +10.0 / +12.4
hold WNS at FF (ps), flow / sign-off     +7.6 / +8.1
clock skew at sign-off (ps)              52
placed cells                             116,349
cell area (um2)                          20,536
utilization                              69.9%
SLVT share                               17.9%
wire length (um)                         967,780
=======================================  ==================

SLVT share after each repair: 3.6% after the floorplan's, 16.3% after
placement, 18.2% after the tree, 17.9% after global route.

Stage runtimes at 4 threads: floorplan 9 s, placement 55 s, clock tree 63 s,
global route 21 s, detailed route 21 s, fill cells 9 s, final report 12 s,
GDS merge 15 s. The timing subset of the sign-off took 53 minutes, nearly
all of it in the exception audit; the layout subset 10 minutes.

Not checked
-----------

- The port registers sit 31.5 ps from the mean arrival at SS, against a
  limit of 35.5 ps: the repair's changes to the tree are the margin's main
  user, and a later change can break it.
- Power, IR drop, DRC and LVS were not run. The flow's own grid analysis,
  with its default current, read a worst drop of 74 mV on VDD and 75 mV on
  VSS (12 and 9 mV on average), far over 3% of 0.63 V; the sign-off's ``ir``
  group, with the workload's power and the M9 pins as sources, decides.
