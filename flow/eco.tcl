source [file join [file dirname [info script]] report.tcl]
set routed $::env(ECO_FROM)
set eco $::env(RESULTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $routed/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Sign-off's own extraction for each corner where a run left it, else the
# router's extraction rules.
define_process_corner -ext_model_index 0 X
set spef_dir $::env(SIGNOFF_PARASITICS)
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    foreach {corner process} {slow SS fast FF} {
        read_spef -corner $corner $spef_dir/$process.spef
    }
    utl::report "ECO: parasitics from $spef_dir"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $eco/6_0_routed.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $eco/6_0_routed.spef
    }
}
report_slack "before the ECO"

# Master, place and nets of every instance, to find what the repair touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# REPAIR
# Fillers go, so repair has room; the cells that stay are locked while the
# new and resized ones are legalized.
remove_fillers
set before [snapshot]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
utl::report "ECO: [keep_port_buffers] port buffers put back"
repair_design
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    lassign [dict get $before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# TOUCHED NETS
# Every net of a new, removed, resized or moved cell loses its wires and is
# routed again, and so is every net named in ECO_NETS (one a line), such as
# the nets at router violations.
set after [snapshot]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net [lindex $state 2] { if {$net ne ""} { dict set touched $net 1 } }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 2] { if {$net ne ""} { dict set touched $net 1 } }
    }
}
dict for {name state} $before {
    if {[dict exists $after $name]} continue
    foreach net [lindex $state 2] { if {$net ne ""} { dict set touched $net 1 } }
}
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
    set names [open $::env(ECO_NETS)]
    foreach name [split [read $names] "\n"] {
        if {[string trim $name] ne ""} { dict set touched [string trim $name] 1 }
    }
    close $names
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report "ECO: [dict size $touched] nets touched, $rerouted of them lose their wires"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $eco/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "ECO: nets are left unrouted" }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's final report and GDS merge take the result as a filled layout.
# It is written ahead of extraction, which drops the router's patches.
write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/6_0_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco/6_0_eco.spef
}
report_cells
report_slack "after the ECO"
