source scripts/stage_load.tcl

# LANE 0 COST REGISTERS
set registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^g_lane\[0\][./]u_lane[./]u_datapath[./]cost\[} [get_full_name $cell]]} {
        lappend registers $cell
    }
}
if {[llength $registers] == 0} {
    error "no cost registers found in lane 0"
}
set period [get_property [get_clocks clk] period]

proc stage_time {registers} {
    set paths [find_timing_paths -path_delay max -to $registers -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path to the lane 0 cost registers"
    }
    set path [lindex $paths 0]
    return [list [expr {$::period - [get_property $path slack]}] [get_full_name [get_property $path startpoint]]]
}

# Drive strength in the cell name, such as 0.33 for xp33 and 1.5 for x1p5
proc drive {lib_cell} {
    if {![regexp {x(\d*)p?(\d*)[a-zA-Z]*_ASAP7} [get_name $lib_cell] -> whole fraction]} {
        return 0
    }
    if {$whole eq ""} { set whole 0 }
    return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# WEAKEST TWINS
# Every gate of the cone of the cost registers takes its weakest twin,
# because most cells of the worst path are already the smallest and that path
# alone gains only about 56 ps. Only twins of the same function and library
# are taken, so the threshold stays. Registers keep their cells, so no clock
# net is routed again.
lassign [stage_time $registers] before start
puts [format "lane 0 stage 4 %.1f ps from %s" $before $start]
set_routing_layers -signal M2-M7
global_route -start_incremental
set swapped 0
set cone 0
set touched {}
foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "name == D"] -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    incr cone
    set lib_cell [get_property $cell liberty_cell]
    set library [get_full_name [get_property $lib_cell library]]
    set weakest $lib_cell
    foreach candidate [sta::find_equiv_cells $lib_cell] {
        if {[get_full_name [get_property $candidate library]] ne $library} continue
        if {[get_property $candidate dont_use]} continue
        if {[drive $candidate] < [drive $weakest]} { set weakest $candidate }
    }
    if {[get_name $weakest] eq [get_name $lib_cell]} continue
    if {![replace_cell $cell $weakest]} {
        error "$name could not take [get_name $weakest]"
    }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { dict set touched [$iterm getNet] 1 }
    }
    incr swapped
}
if {$swapped == 0} {
    error "no cell of the cone has a weaker twin"
}

# ROUTING
# The new cells' pins lie elsewhere, and extraction refuses a net whose metal
# misses a pin, so every net of a swapped cell is routed again.
foreach net [dict keys $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 8

lassign [stage_time $registers] after start
puts [format "%d of %d gates swapped, lane 0 stage 4 from %.1f to %.1f ps before extraction, worst from %s" \
          $swapped $cone $before $after $start]

write_db $database
puts "wrote $database"
