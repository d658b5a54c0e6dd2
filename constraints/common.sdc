# Sourced by func.sdc and shift.sdc, which set clk_period, scan_enable and the
# budget array (ps) before this file is read.

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK PATH SLEW
# 10% of the core period, rounded down, at every pin of both trees in both
# modes and at every corner (release 1.2).
set_max_transition -clock_path 70 [all_clocks]

# MODE
# Scan enable selects shift or capture on every scan flop and opens the clock
# gates in shift, so each mode holds it at its own value.
set_case_analysis $scan_enable [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# CORE INTERFACES
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max $budget(desc) $desc_in
set_input_delay {*}$core_edge -min 0 $desc_in
set_output_delay {*}$core_edge -max $budget(desc) [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

set win_in [get_ports {win_valid win_data[*]}]
set_input_delay {*}$core_edge -max $budget(win) $win_in
set_input_delay {*}$core_edge -min 0 $win_in
set_output_delay {*}$core_edge -max $budget(win) [get_ports win_ready]
set_output_delay {*}$core_edge -min 0 [get_ports win_ready]

set rec_in [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_edge -max $budget(rec) $rec_in
set_input_delay {*}$core_edge -min 0 $rec_in

set res_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_edge -max $budget(res) [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max $budget(res) $res_out
set_output_delay {*}$core_edge -min 0 $res_out

# RING INTERFACE
set ring_edge [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * 10000}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max $ring_budget $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# SCAN
# Chains 0 to 15 shift on clk and chain 16 on ring_clk.
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asynchronous at the pin and only clear the first two flops
# of their synchronizer, so the pin gets a wire bound of one period of its own
# clock in place of an input delay, and no removal check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Configuration and status cross by a four-phase handshake whose data stays
# stable while the request passes a two-flop synchronizer. Every ring-to-core
# and core-to-ring path is bounded to one core period, so the held data has
# settled before the synchronized request can be seen, and needs no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
