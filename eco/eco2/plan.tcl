set eco_plan {
    {split clknet_leaf_0_clk
        {clkbuf_leaf_2_clk clkbuf_leaf_3_clk g_lane\[1\].u_lane.u_clock_gate.u_icg} 0.25 driver
        "root of clk: seven loads up to 124 um away on 49 fF of wire; the north loads go to a second driver"}
    {split clknet_leaf_0_clk
        {clkbuf_leaf_4_clk g_lane\[4\].u_lane.u_clock_gate.u_icg} 0.25 driver
        "root of clk: the east loads go to a third driver"}
    {split clknet_0_g_lane_1__u_lane__05024_
        {sram_clock12964 sram_clock12965} 0.15 driver
        "lane 1's window macros: their clock buffers sit 106 and 141 um from the lane root's driver, and go to a second driver near the first on the same gate's output, so they keep their depth in the tree"}
    {split clknet_0_g_lane_1__u_lane__05024_
        {clkbuf_2_1__f_g_lane_1__u_lane__05024_ clkbuf_2_2__f_g_lane_1__u_lane__05024_ clkbuf_2_3__f_g_lane_1__u_lane__05024_} 0.25 driver
        "lane 1 root: the north register branches, up to 103 um away, go to a third driver"}
    {split clknet_0_g_lane_3__u_lane__05024_
        {clkbuf_leaf_0_g_lane_3__u_lane__05024_} 0.25 driver
        "lane 3 root: one register branch 88 um north of the driver"}
    {split clknet_0_g_lane_4__u_lane__05024_
        {clkbuf_2_0__f_g_lane_4__u_lane__05024_ clkbuf_2_1_0_g_lane_4__u_lane__05024_ clkbuf_leaf_0_g_lane_4__u_lane__05024_} 0.25 driver
        "lane 4 root: the north-west register branches, up to 137 um away, go to a second driver"}
    {split clknet_leaf_0_g_lane_4__u_lane__05024_
        {clkbuf_leaf_12_g_lane_4__u_lane__05024_ clkbuf_leaf_13_g_lane_4__u_lane__05024_ clkbuf_leaf_14_g_lane_4__u_lane__05024_ clkbuf_leaf_15_g_lane_4__u_lane__05024_ clkbuf_leaf_16_g_lane_4__u_lane__05024_ clkbuf_leaf_17_g_lane_4__u_lane__05024_ g_lane\[4\].u_lane.clockgate$_11 g_lane\[4\].u_lane.clockgate$_14 g_lane\[4\].u_lane.clockgate$_234 g_lane\[4\].u_lane.clockgate$_6 g_lane\[4\].u_lane.clockgate$_7 g_lane\[4\].u_lane.clockgate$_8 g_lane\[4\].u_lane.clockgate$_9} 0.25 driver
        "lane 4 branch: 26 loads and 56 to 73 fF on one BUFx12f; the east half goes to a second driver"}
    {split clknet_leaf_7_clk
        {clkbuf_leaf_12_clk clkbuf_leaf_13_clk} 0.25 driver
        "clk branch: two north-west leaves, up to 94 um away, go to a second driver"}
    {split clknet_0_u_expand__0693_
        {clkbuf_leaf_0_u_expand__0693_ clkbuf_leaf_1_u_expand__0693_} 0.1 driver
        "expand root: 14 loads up to 119 um away on 45 fF of wire; the west leaves go to a second driver"}
    {split clknet_0_u_expand__0693_
        {clkbuf_leaf_5_u_expand__0693_ clkbuf_leaf_9_u_expand__0693_ u_expand.clockgate$_33} 0.1 driver
        "expand root: the north-east loads go to a third driver"}
    {split clknet_0_u_expand__0693_
        {clkbuf_leaf_3_u_expand__0693_ clkbuf_leaf_4_u_expand__0693_ clkbuf_leaf_8_u_expand__0693_ u_expand.clockgate$_15 u_expand.clockgate$_17 u_expand.clockgate$_20} 0.1 driver
        "expand root: the south loads go to a fourth driver"}
}
