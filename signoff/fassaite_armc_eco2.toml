include = "signoff/fassaite_armc_eco2.limits.toml"
design = "designs/fassaite_armc_eco2.json"

[files]
synth = "build/eco1/flow/synth/fassaite_armc.v"
def = "build/flow/results/asap7/fassaite_armc/eco2/6_final.def"
gds = "build/flow/results/asap7/fassaite_armc/eco2/6_final.gds"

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
# The abstract of release 1.2 equals release 1.0's; its timing models are
# its own.
[[rebuilt]]
committed = "views/fassaite_armc.lef"
built = "build/eco2/views/fassaite_armc.lef"

[[rebuilt]]
committed = "views/eco2/fassaite_armc_ss.lib"
built = "build/eco2/views/fassaite_armc_ss.lib"

[[rebuilt]]
committed = "views/eco2/fassaite_armc_ff.lib"
built = "build/eco2/views/fassaite_armc_ff.lib"

# OWN CHECKS
# The clock report run on the release 1.1 layout under the release 1.2
# constraints must fail on the pins over the limit.
[[fault]]
name = "release_1_1_tree"
build = "cp build/flow/results/asap7/fassaite_armc/eco1/6_final.odb build/flow/results/asap7/fassaite_armc/eco2/6_final.odb"
command = "make eco2-clock-report"
says = "FAIL clock slew over the SDC limit"
needs = ["build/flow/results/asap7/fassaite_armc/eco1/6_final.odb", "build/flow/results/asap7/fassaite_armc/eco2/6_final.odb"]

# A macro whose gate differs from release 1.1's fails the gate comparison.
[[fault]]
name = "sram_gate"
build = "sed -i '0,/^macro .* gate g_lane/s/ gate g_lane[^ ]*/ gate u_fill.other_gate/' eco/eco2/measure_1_1.txt"
command = "make eco2-gates"
says = "FAIL gate of"
needs = ["build/flow/results/asap7/fassaite_armc/eco2/6_final.odb"]

# Window fill's group gate held open, as sign-off's mutant of its enable:
# the bound gate check fails.
[[fault]]
name = "window_fill_gate_open"
build = "make eco2-src && sed -i 's/.enable  (queue_busy | template_busy | rst)/.enable  (1 | rst)/' build/eco1/src/rtl/armc_window_fill.sv"
command = "make eco2-gate-check"
says = "FAIL gate check in run"

# RELEASE 1.1 LAYOUT
# ECO 2 starts from the routed release 1.1 layout and keeps its pins, pin
# order, outline and the place of every cell. The fillers are taken out so the
# new buffers find sites, and the layout is filled again around them. The
# check does not count filler cells, and it fails an except entry that matches
# no change, so the fillers are not listed.
[frozen]
start = "build/flow/results/asap7/fassaite_armc/eco1/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# ECO SIZE
# From the plan: eleven clock buffers, one on the input net of each driver
# that the plan splits, with an allowance of eight repair buffers on the paths
# of the changed branches. No release 1.1 cell moves; the allowance of
# resized cells covers the fourteen SRAM clock buffers, which the plan keeps.
# The nets routed again are the split nets, their drivers' input nets, the
# new nets and two for each repair buffer.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 44
