include = "signoff/fassaite_armc_eco4.limits.toml"
design = "designs/fassaite_armc_eco4.json"

[files]
synth = "build/eco4/flow/synth/fassaite_armc.v"
def = "build/flow/results/asap7/fassaite_armc/eco4/6_final.def"
gds = "build/flow/results/asap7/fassaite_armc/eco4/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; ECO 3's ring flops and ECO 4's four spare ring flops join chain 16, and ECO 4's two core spare flops join a clk chain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters through its own synchronizer, two clearing flops then two plain ones"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.cfg_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold", "u_ring.status_hold", "spare_129_flop1", "spare_090_flop1"]
reason = "held stable while the request is up, and copied only under the synchronized request; cfg_hold carries CONFIG in bits 1:0 and the three flag clears in bits 4:2, which reach the flags only through the copy. Spare flop spare_129_flop1 is cfg_hold bit 4 and spare_090_flop1 is status_hold bit 10, the descriptor error flag's snapshot"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[192]", "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]", "desc_data[198]", "desc_data[199]", "win_data[250]", "win_data[251]", "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]", "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]", "rec_data[149]", "rec_data[150]", "rec_data[151]", "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]"]
reason = "reserved fields of the descriptor, window beat and reconstructed edge beat, which the partition drives to zero"


# HAND-OFF VIEWS
# The abstract of release 1.4 equals release 1.0's; its timing models are
# its own.
[[rebuilt]]
committed = "views/fassaite_armc.lef"
built = "build/eco4/views/fassaite_armc.lef"

[[rebuilt]]
committed = "views/eco4/fassaite_armc_ss.lib"
built = "build/eco4/views/fassaite_armc_ss.lib"

[[rebuilt]]
committed = "views/eco4/fassaite_armc_ff.lib"
built = "build/eco4/views/fassaite_armc_ff.lib"

# OWN CHECKS
# The spare check fails on a layout with the ring group that keeps the
# unused ring_clk flops taken out (the ring_clk domain under its quota), with
# one unused spare flop moved below an enable gate, with one unused spare
# input left floating, and with one input of a used spare cell left
# floating. The spare netlist's check fails on a netlist with one gate input
# moved to another net.
[[fault]]
name = "ring_group_removed"
build = "make fault-spare4-remove_ring_group FAULT_COPY=yes"
command = "make eco4-spare-check"
says = "FAIL spare quota: ring_clk holds"
needs = ["build/flow/results/asap7/fassaite_armc/eco4/6_final.odb"]

[[fault]]
name = "spare_flop_below_enable_gate"
build = "make fault-spare4-flop_below_enable FAULT_COPY=yes"
command = "make eco4-spare-check"
says = "FAIL spare enable:"
needs = ["build/flow/results/asap7/fassaite_armc/eco4/6_final.odb"]

[[fault]]
name = "spare_input_floating"
build = "make fault-spare4-floating_input FAULT_COPY=yes"
command = "make eco4-spare-check"
says = "FAIL spare input:"
needs = ["build/flow/results/asap7/fassaite_armc/eco4/6_final.odb"]

[[fault]]
name = "used_spare_input_floating"
build = "make fault-spare4-used_floating_input FAULT_COPY=yes"
command = "make eco4-spare-check"
says = "FAIL spare used:"
needs = ["build/flow/results/asap7/fassaite_armc/eco4/6_final.odb"]

[[fault]]
name = "spare_netlist_gate_miswired"
build = "make fault-spare4-netlist FAULT_COPY=yes"
command = "make eco4-plan"
says = "FAIL detection:"

# RELEASE 1.3 LAYOUT
# ECO 4 changes metal and vias only: every release 1.3 cell, filler and
# clock tree cell stays where it is, and the pins and outline stay.
[frozen]
start = "build/flow/results/asap7/fassaite_armc/eco3/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ECO SIZE
# From the committed map (specification, section ECO 4), set before the
# first sign-off run: no cell added, removed, moved or resized. The nets
# routed again are the map's 72 new nets, 39 tapped nets and the 11 tie nets
# that lose pins, 122 in all, and an absolute allowance of 16, the most the
# router took up beside the planned nets in ECO 3.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 138
