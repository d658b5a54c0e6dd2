source $::env(FLOW_SCRIPTS)/report.tcl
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
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_slack "release 1.0, before the ECO"

# Master, place and nets of every instance, to find what the ECO touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# Netlist names carry bus brackets, which the database escapes
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock port that feeds a net through buffers alone, or empty behind a
# gate or any other cell
proc ungated_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [net_driver $net]
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# FILLERS
# They go so the new cells find sites; the layout is filled again at the end.
remove_fillers
set before [snapshot]
set start_cells [dict keys $before]

# PLAN
# eco_cells and eco_registers, written from the resynthesized netlist.
source $::env(ECO_PLAN)

# SCAN AND CLOCK REFERENCES
# Every scan flop by clock domain, with its place, clock leaf and scan enable
set references {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [ungated_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $references $clock]} continue
    dict lappend references $clock [list $inst {*}[centre $inst]]
}

proc nearest {clock x y} {
    set best ""
    set distance 1e18
    foreach item [dict get $::references $clock] {
        lassign $item inst ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    return $best
}

# CHANGED REGISTERS
# Their D and clock leave the old nets; what fed only them is swept below.
set sweep {}
proc fan_in {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} { lappend cells $driver }
    }
    return $cells
}

set changed_registers {}
foreach entry $eco_registers {
    lassign $entry name cell state pins
    if {$state ne "changed"} continue
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: changed register $name is not in the release 1.0 layout" }
    lappend changed_registers [$inst getName]
    foreach {pin token} [concat {*}$pins] {
        set iterm [$inst findITerm $pin]
        if {$pin eq "D"} {
            set driver [net_driver [$iterm getNet]]
            if {$driver ne ""} { lappend sweep $driver }
        }
        if {$pin eq "CLK" && [lindex $token 0] eq "clock" \
                && [ungated_root [$iterm getNet]] eq [lindex $token 1]} continue
        $iterm disconnect
    }
}

# NEW CELLS
# Copied cells keep their master; new registers become scan flops of the
# same drive, as the flow's swap makes them.
set created {}
foreach entry $eco_cells {
    lassign $entry name cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "ECO: no master $cell" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: cannot create $name" }
    lappend created $inst
}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name cell state
    if {$state ne "new"} continue
    regexp {^DFFHQNx(\d)_ASAP7_75t_S?L$} $cell -> drive
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: cannot create register $name" }
    lappend created $inst
    lappend new_flops $inst
}

# Output nets of the new cells first, so every input token finds its net
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
        }
    }
}

# A data net named by the plan: a pin's net, or a port's net after its input buffer
proc token_net {token} {
    set block [ord::get_db_block]
    lassign $token kind what
    switch $kind {
        pin - new {
            regexp {^(.*)/([^/]+)$} $what -> name pin
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "ECO: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
            }
            return [$iterm getNet]
        }
        port {
            set net [[$block findBTerm $what] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "ECO: unknown token $token"
}

# Clock leaves and scan enables come from the nearest flop of the domain, so
# the place of each new cell is set first: the centre of the pins it joins.
proc joined_pins_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lassign [centre $peer] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set plan_pins {}
foreach entry [concat $eco_cells $eco_registers] {
    lassign $entry name cell
    set pins [lindex $entry end]
    dict set plan_pins [db_name $name] $pins
}
foreach inst $created {
    foreach {pin token} [concat {*}[dict get $plan_pins [$inst getName]]] {
        if {$token eq "out" || [lindex $token 0] in {clock scan_en}} continue
        [$inst findITerm $pin] connect [token_net $token]
    }
}
foreach entry $eco_registers {
    lassign $entry name cell state pins
    if {$state ne "changed"} continue
    set inst [$block findInst [db_name $name]]
    foreach {pin token} [concat {*}$pins] {
        if {[lindex $token 0] in {clock scan_en} || [[$inst findITerm $pin] getNet] ne "NULL"} continue
        [$inst findITerm $pin] connect [token_net $token]
    }
}

# FIRST PLACES
# Each new cell goes to the centre of what it joins, five times over, so a
# chain of new cells spreads between its ends.
set core [$block getCoreArea]
foreach round {1 2 3 4 5} {
    foreach inst $created {
        set place [joined_pins_centre $inst]
        if {$place eq ""} continue
        lassign $place x y
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

# CLOCKS AND SCAN ENABLES
foreach entry [concat $eco_cells $eco_registers] {
    lassign $entry name cell
    set inst [$block findInst [db_name $name]]
    foreach {pin token} [concat {*}[lindex $entry end]] {
        set kind [lindex $token 0]
        if {$kind ni {clock scan_en}} continue
        if {[[$inst findITerm $pin] getNet] ne "NULL"} continue
        lassign [centre $inst] x y
        if {$kind eq "clock"} {
            set reference [nearest [lindex $token 1] $x $y]
            [$inst findITerm $pin] connect [[$reference findITerm CLK] getNet]
        } else {
            set reference [nearest ring_clk $x $y]
            [$inst findITerm $pin] connect [[$reference findITerm SE] getNet]
        }
    }
}
foreach inst $new_flops {
    lassign [centre $inst] x y
    [$inst findITerm SE] connect [[[nearest ring_clk $x $y] findITerm SE] getNet]
}

# SCAN CHAIN 16
# The new ring flops go into the ring clock's chain right after its flop
# nearest to them, which keeps the shift path short.
set xs [lmap inst $new_flops { lindex [centre $inst] 0 }]
set ys [lmap inst $new_flops { lindex [centre $inst] 1 }]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set after ""
set distance 1e18
foreach item [dict get $references ring_clk] {
    lassign $item inst ix iy
    if {[lsearch $new_flops $inst] >= 0} continue
    set next ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq ""} continue
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $distance} {
        set distance $d
        set after [list $inst $next]
    }
}
lassign $after previous next
$next disconnect
set net [[$previous findITerm QN] getNet]
foreach inst $new_flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
}
$next connect $net
utl::report "ECO: [llength $new_flops] flops stitched into chain 16 after [$previous getName]"

# SWEEP
# Cells of the old cones whose outputs no longer drive anything go, and then
# their own drivers, until nothing more is left dead.
set removed {}
while {[llength $sweep] > 0} {
    set inst [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
        || [string match ICG* [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set used 1 }
    }
    if {$used} continue
    set drivers [fan_in $inst]
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [$iterm getNet]} }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set sweep [concat $sweep $drivers]
}
set created_names [lmap inst $created { $inst getName }]
utl::report "ECO: [llength $created] cells added, [llength $removed] swept"
set swept_file [open $eco/eco1_swept.txt w]
puts $swept_file [join [lsort $removed] "\n"]
close $swept_file

# LEGAL PLACES
# Every release 1.0 cell is locked while the new ones are legalized.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Only the new cells and the nets they join may change: every other release
# 1.0 instance and net is untouchable and locked, so repair sizes the copies
# and buffers the new wires, and touches nothing else.
# The changed registers stay in place at their size, but the nets on their
# pins may take buffers: rec_overflow's scan input now comes from a flop on
# another clock branch, and may need a hold buffer.
proc freeze_release {} {
    set block [ord::get_db_block]
    set new_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
            if {[lsearch -exact $::changed_registers $name] < 0} continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
}

proc release_frozen {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
}

freeze_release
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 20
detailed_placement
release_frozen
set new_cells [get_cells [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]} }]]
report_checks -through [get_pins -of_objects $new_cells] -group_path_count 5 -format end
report_checks -through [get_pins -of_objects $new_cells] -path_delay min -group_path_count 5 -format end
report_slack "after the ECO's repair"

# TOUCHED NETS
# Every net of a new, removed or changed cell loses its wires and is routed
# again.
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
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO: $rerouted nets to route"
set moved 0
set resized 0
foreach name $start_cells {
    if {![dict exists $after $name]} continue
    lassign [dict get $before $name] master location
    lassign [dict get $after $name] new_master new_location
    if {$master ne $new_master} { incr resized }
    if {$location ne $new_location} { incr moved }
}
utl::report "ECO: release 1.0 cells moved $moved, resized $resized"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $eco/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "ECO: nets are left unrouted" }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's final report and GDS merge take the result as a filled layout.
write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/6_0_eco1.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco/6_0_eco1.spef
}
report_cells
report_slack "after ECO 1"
