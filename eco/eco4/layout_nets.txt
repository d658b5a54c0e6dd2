# Ports of the spare netlist and the release 1.3 layout nets they stand for.
# tap: the port's pins join the existing net. clock: the flop's clock pin
# must already be on the net. move: the existing pin leaves its net for the
# port's new net, which the spare netlist drives.

# DESCRIPTOR REGISTER (QN of desc_q[148] to desc_q[167])
tap x8_n[0] u_expand._0641_
tap x8_n[1] u_expand._0642_
tap x8_n[2] u_expand._0643_
tap x8_n[3] u_expand._0644_
tap x8_n[4] u_expand._0645_
tap x8_n[5] u_expand._0646_
tap x8_n[6] u_expand._0647_
tap x8_n[7] u_expand._0648_
tap x8_n[8] u_expand._0649_
tap x8_n[9] u_expand._0650_
tap y8_n[0] u_expand._0651_
tap y8_n[1] u_expand._0652_
tap y8_n[2] u_expand._0653_
tap y8_n[3] u_expand._0654_
tap wcode_n[0] u_expand._0655_
tap wcode_n[1] u_expand._0656_
tap wcode_n[2] u_expand._0657_
tap hcode_n[0] u_expand._0658_
tap hcode_n[1] u_expand._0659_
tap hcode_n[2] u_expand._0660_

# CORE
tap accepted _0994_
tap core_reset net11064
tap snapshot_load u_ring._083_
tap copy_n u_ring.eco1_43_Y
clock clk_leaf_flag clknet_leaf_22_clk
clock clk_leaf_hold clknet_leaf_21_clk

# RING
tap ring_reset_n _0002_
tap status_load u_ring._076_
tap hold_load u_ring.eco1_26_Y
tap write_load u_ring._080_
tap ring_data_2 net2313
tap status_write_n u_ring.eco1_35_Y
tap byte_index_1 u_ring._079_
tap byte_index_0_n u_ring._047_
tap address_status u_ring.eco1_29_Y
tap local_read u_ring._120_
tap read_old_2 u_ring._145_
move read_new_2 u_ring.ring_out_data[2]$_DFF_P_/D
clock ring_clk_leaf_status clknet_leaf_3_ring_clk
clock ring_clk_leaf_clear clknet_leaf_2_ring_clk
clock ring_clk_leaf_pending clknet_leaf_3_ring_clk
clock ring_clk_leaf_write clknet_leaf_2_ring_clk

# SCAN
# The core pair goes between two slot flops on the same leaf as the snapshot
# bit; the ring four go between the two clear-pending bits of chain 16.
tap scan_enable_core net18865
tap scan_core_in u_fill._00660_
move scan_core_out u_fill.u_slots.even_used_q[14]$_SDFF_PP0_/SI
tap scan_enable_ring net2980
tap scan_ring_in u_ring.clear_pending[0]$_SDFF_PP0__QN
move scan_ring_out u_ring.clear_pending[1]$_SDFF_PP0_/SI
