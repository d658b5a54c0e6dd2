# The least number of unused spare flops on each clock domain after ECO 4
# (specification, section ECO 4). ECO 4 takes both flops of group 090 on
# the ungated clk tree and the four flops of groups 129 and 130 on ring_clk,
# so release 1.3's quotas of 2 and 6 drop to 0 and 2. Group 123 keeps the
# last two ring_clk flops. No flop under a group gate is used, and release
# 1.3 left at least 6 unused flops under each of them, so their quotas stay.
domain g_lane[0].u_lane.u_clock_gate.u_icg 8
domain g_lane[1].u_lane.u_clock_gate.u_icg 8
domain g_lane[2].u_lane.u_clock_gate.u_icg 8
domain g_lane[3].u_lane.u_clock_gate.u_icg 8
domain g_lane[4].u_lane.u_clock_gate.u_icg 8
domain u_sorter.u_clock_gate.u_icg 8
domain u_expand.u_gate.u_icg 4
domain u_fill.u_gate.u_icg 4
domain clk 0
domain ring_clk 2
