set routed $::env(ECO_FROM)
set eco $::env(RESULTS_DIR)

# The router takes the clock nets from the timer, so the slow corner's
# libraries and the constraints are read, though no timing is judged here.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $routed/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# Master, place and nets of every instance, to find what the ECO touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "ECO: net [$net getName] has no driving cell"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "ECO: [$inst getName] has no connected input"
}

# The pin of a cell on a given net
proc pin_on {inst net_name} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} { return $iterm }
    }
    error "ECO: [$inst getName] is not on $net_name"
}

# FILLERS
# They go so the new cells find sites; the layout is filled again at the end.
remove_fillers
set before [snapshot]
set start_cells [dict keys $before]

# PLAN
source $::env(ECO_PLAN)

# NEW BUFFERS
# Each takes its loads off the planned net and hangs on the input net of the
# net's driver.
set created {}
set index 0
foreach entry $eco_plan {
    lassign $entry means net_name loads fraction master reason
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO: planned net $net_name is not in the release 1.1 layout" }
    set driver_iterm [net_driver $net]
    set driver [$driver_iterm getInst]
    if {$master eq "driver"} { set master [[$driver getMaster] getName] }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set load_iterms {}
    foreach load $loads {
        set inst [$block findInst $load]
        if {$inst eq "NULL"} { error "ECO: planned load $load is not in the release 1.1 layout" }
        lappend load_iterms [pin_on $inst $net_name]
    }
    if {$means ne "split"} { error "ECO: unknown means $means" }
    set input_net [[clock_input $driver] getNet]
    incr index
    set name "eco2_clock_$index"
    set inst [odb::dbInst_create $block $cell $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $output_net setNonDefaultRule [$net getNonDefaultRule] }
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    set xs {}
    set ys {}
    foreach iterm $load_iterms {
        $iterm disconnect
        $iterm connect $output_net
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [pin_centre $driver_iterm] dx dy
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {int($dx + $fraction * ($cx - $dx) - [$cell getWidth] / 2)}]
    set y [expr {int($dy + $fraction * ($cy - $dy) - [$cell getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend created $inst
    utl::report [format "ECO: %s %s %s on %s takes %d loads, at (%.1f, %.1f) um" $means $name $master \
        [$input_net getName] [llength $load_iterms] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# LEGAL PLACES
# Every release 1.1 cell is locked while the new ones are legalized.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $created {
    utl::report [format "ECO: %s legal at (%.1f, %.1f) um" [$inst getName] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# TOUCHED NETS
# A net whose pins changed loses its wires and is routed again: the nets of
# the new cells, the planned nets that lost loads and the input nets that
# gained a buffer.
set after [snapshot]
set touched {}
dict for {name state} $after {
    set new_nets [lindex $state 2]
    set old_nets [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 2] : [lrepeat [llength $new_nets] ""]}]
    foreach new_net $new_nets old_net $old_nets {
        if {$new_net eq $old_net} continue
        foreach net [list $new_net $old_net] { if {$net ne ""} { dict set touched $net 1 } }
    }
}
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO: $rerouted nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $eco/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "ECO: nets are left unrouted" }

# The database of the mended tree, and the clock nets that the ECO made or
# changed, for the repair and the checks.
write_db $eco/6_0_eco2_tree.odb
set stream [open $eco/eco2_changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $stream $name }
}
close $stream

# Every release 1.1 cell with its master and place, so that the last step can
# count moved and resized cells.
set stream [open $eco/eco2_start_cells.txt w]
dict for {name state} $before {
    puts $stream [list $name [lindex $state 0] [lindex $state 1]]
}
close $stream

utl::report "ECO: [llength $created] clock buffers added"
