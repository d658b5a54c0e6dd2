# The least number of spare flops on each clock domain (specification,
# section ECO 3: the group gates, the ungated clk tree and ring_clk).
domain g_lane[0].u_lane.u_clock_gate.u_icg 8
domain g_lane[1].u_lane.u_clock_gate.u_icg 8
domain g_lane[2].u_lane.u_clock_gate.u_icg 8
domain g_lane[3].u_lane.u_clock_gate.u_icg 8
domain g_lane[4].u_lane.u_clock_gate.u_icg 8
domain u_sorter.u_clock_gate.u_icg 8
domain u_expand.u_gate.u_icg 4
domain u_fill.u_gate.u_icg 4
domain clk 2
domain ring_clk 6
