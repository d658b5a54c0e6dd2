include = "signoff/fassaite_armc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/fassaite_armc/base/1_2_yosys.v"
def = "build/flow/results/asap7/fassaite_armc/base/6_final.def"
gds = "build/flow/results/asap7/fassaite_armc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "scan flops are swapped in and stitched by location after placement"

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
reason = "held stable while the request is up, and copied only under the synchronized request; cfg_hold carries CONFIG in bits 1:0 and the three flag clears in bits 4:2, which reach the flags only through the copy"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[192]", "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]", "desc_data[198]", "desc_data[199]", "win_data[250]", "win_data[251]", "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]", "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]", "rec_data[149]", "rec_data[150]", "rec_data[151]", "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]"]
reason = "reserved fields of the descriptor, window beat and reconstructed edge beat, which the partition drives to zero"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/fassaite_armc.lef"
built = "build/views/fassaite_armc.lef"

[[rebuilt]]
committed = "views/fassaite_armc_ss.lib"
built = "build/views/fassaite_armc_ss.lib"

[[rebuilt]]
committed = "views/fassaite_armc_ff.lib"
built = "build/views/fassaite_armc_ff.lib"

# FAULTS OF THE OWN CHECKS
# Each own check of make signoff is shown to fail on one bad input.
[[fault]]
name = "slvt_lanes"
build = "make build/checks/final/fassaite_armc.def CHECK_STAGE=final && python3 tests/faults/slvt_lanes.py build/checks/final/fassaite_armc.def"
command = "make vt-share CHECK_STAGE=final"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
name = "slow_stage"
build = "make fault-slow-stage CHECK_STAGE=final FAULT_COPY=yes"
command = "make stage-balance CHECK_STAGE=final"
says = "FAIL stage spread"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
name = "slow_register"
build = "make fault-slow-register CHECK_STAGE=final FAULT_COPY=yes"
command = "make stage-balance CHECK_STAGE=final"
says = "FAIL stage spread"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
name = "overloaded_copy"
build = "make fault-overloaded-copy CHECK_STAGE=final FAULT_COPY=yes"
command = "make dup-table CHECK_STAGE=final"
says = "copies drive more than 24 loads"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
patch = "tests/faults/clock_slew_limit.patch"
command = "make clock-report CHECK_STAGE=final CHECK_MODES=func"
says = "FAIL clock slew over the SDC limit"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
name = "broken_chain"
build = "make build/checks/final/fassaite_armc.v CHECK_STAGE=final && python3 tests/faults/break_chain.py build/checks/final/fassaite_armc.v"
command = "make scan-shift CHECK_STAGE=final"
says = "FAIL chain 3 after"
needs = ["build/flow/results/asap7/fassaite_armc/base/6_final.odb"]

[[fault]]
patch = "tests/faults/result_valid_reset.patch"
command = "make reset-sim RESET_STAGES=rtl"
says = "res_valid is unknown"

# Window fill's group gate held open, as sign-off's mutant of its enable:
# the bound gate check fails.
[[fault]]
name = "window_fill_gate_open"
build = "sed -i 's/.enable  (queue_busy | template_busy | rst)/.enable  (1 | rst)/' rtl/armc_window_fill.sv"
command = "make gate-check"
says = "FAIL gate check in run"

# The lane sweep fails with four-word write queues at six lanes, and the
# status crossing check with the status request dropped by a core reset.
[[fault]]
patch = "tests/faults/four_word_queues.patch"
command = "make lanes-check"
says = "FAIL lanes 6, windows together"

[[fault]]
patch = "tests/faults/status_request_dropped.patch"
command = "make status-check"
says = "FAIL status crossing in run"
