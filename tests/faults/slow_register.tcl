source scripts/stage_load.tcl

# ONE REGISTER
# One bit of lane 1 stage 2, which is neither the last lane nor the last
# register of its stage in the order the stage check reads them, so a check
# that keeps one register a stage misses it.
set target_name {g_lane[1].u_lane.u_datapath.predict_s3[0]}
set stage_cells {}
set target ""
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[\d+\][./]u_lane[./]u_datapath[./]predict_s3\[} $name]} {
        lappend stage_cells $cell
        if {$target eq "" && [string first $target_name $name] == 0} { set target $cell }
    }
}
if {$target eq ""} {
    error "no register $target_name"
}
if {[lindex $stage_cells end] eq $target} {
    error "[get_full_name $target] is the last register of its stage"
}
set data [get_pins -of_objects $target -filter "name == D"]
if {[llength $data] != 1} {
    error "[get_full_name $target] has no single D pin"
}

proc arrival {pin} {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    return [expr {$::period_ps - [get_property $path slack]}]
}
set period_ps [get_property [get_clocks clk] period]
set before [arrival $data]

# DELAY CHAIN
# Hold buffers in series ahead of the D pin, placed beside the register. The
# fillers make room for them and come back after legalization.
set chain_length 3
set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_L]
set db_target [sta::sta_to_db_inst $target]
lassign [$db_target getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7
global_route -start_incremental
remove_fillers
set touched {}
for {set index 0} {$index < $chain_length} {incr index} {
    set old_net [[sta::sta_to_db_pin $data] getNet]
    dict set touched $old_net 1
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $data -buffer_name fault_delay \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { dict set touched [$iterm getNet] 1 }
    }
}
detailed_placement
filler_placement FILLER*

# ROUTING
foreach net [dict keys $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 8

set after [arrival $data]
puts [format "%d delay buffers ahead of %s, its path from %.1f to %.1f ps before extraction" \
          $chain_length [get_full_name $target] $before $after]
write_db $database
puts "wrote $database"
