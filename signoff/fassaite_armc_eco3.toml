include = "signoff/fassaite_armc_eco3.limits.toml"
design = "designs/fassaite_armc_eco2.json"

[files]
synth = "build/eco1/flow/synth/fassaite_armc.v"
def = "build/flow/results/asap7/fassaite_armc/eco3/6_final.def"
gds = "build/flow/results/asap7/fassaite_armc/eco3/6_final.gds"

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
reason = "scan flops are swapped in and stitched by location after placement, and the ECO's ring flops join chain 16"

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
from = ["u_ring.cfg_hold", "u_ring.status_hold"]
reason = "held stable while the request is up, and copied only under the synchronized request; cfg_hold carries CONFIG in bits 1:0 and the two flag clears in bits 3:2, which reach the flags only through the copy"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[192]", "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]", "desc_data[198]", "desc_data[199]", "win_data[250]", "win_data[251]", "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]", "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]", "rec_data[149]", "rec_data[150]", "rec_data[151]", "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]"]
reason = "reserved fields of the descriptor, window beat and reconstructed edge beat, which the partition drives to zero"

# HAND-OFF VIEWS
# The abstract of release 1.3 equals release 1.0's; its timing models are
# its own.
[[rebuilt]]
committed = "views/fassaite_armc.lef"
built = "build/eco3/views/fassaite_armc.lef"

[[rebuilt]]
committed = "views/eco3/fassaite_armc_ss.lib"
built = "build/eco3/views/fassaite_armc_ss.lib"

[[rebuilt]]
committed = "views/eco3/fassaite_armc_ff.lib"
built = "build/eco3/views/fassaite_armc_ff.lib"

# OWN CHECKS
# The spare check fails on a layout with one ring node group taken out (the
# ring_clk domain under its quota), with one spare flop moved below an
# enable gate, and with one spare input left floating.
[[fault]]
name = "ring_group_removed"
build = "make fault-spare-remove_ring_group FAULT_COPY=yes"
command = "make eco3-spare-check"
says = "FAIL spare quota: ring_clk holds"
needs = ["build/flow/results/asap7/fassaite_armc/eco3/6_final.odb"]

[[fault]]
name = "spare_flop_below_enable_gate"
build = "make fault-spare-flop_below_enable FAULT_COPY=yes"
command = "make eco3-spare-check"
says = "FAIL spare enable:"
needs = ["build/flow/results/asap7/fassaite_armc/eco3/6_final.odb"]

[[fault]]
name = "spare_input_floating"
build = "make fault-spare-floating_input FAULT_COPY=yes"
command = "make eco3-spare-check"
says = "FAIL spare input:"
needs = ["build/flow/results/asap7/fassaite_armc/eco3/6_final.odb"]

# RELEASE 1.2 LAYOUT
# ECO 3 starts from the routed release 1.2 layout and keeps its pins, pin
# order, outline and the place of every cell. The fillers are taken out so
# the spare groups find sites, and the layout is filled again around them.
# The check does not count filler cells, and it fails an except entry that
# matches no change, so none is listed.
[frozen]
start = "build/flow/results/asap7/fassaite_armc/eco2/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# ECO SIZE
# From the plan (specification, section ECO 3), set before the sign-off run:
# 137 groups of one tie cell and 15 spare cells, and 14 leaf buffers for the
# flops of groups with no leaf within reach, 2,206 cells in all; no release
# 1.2 cell removed, moved or resized. The nets routed again are the 137 new
# tie nets, the 14 new leaf nets, the 227 leaf nets that gained a spare flop
# and the 5 trunk nets that gained a leaf buffer, 383 in all. On a trial
# layout of run 18 the router took up 16 nets beside them again, so the
# allowance is 24.
[[goal]]
figure = "cells_added"
min = 2206
max = 2206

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
max = 407
