set routed $::env(ECO_FROM)
set eco $::env(RESULTS_DIR)
set stage $::env(ECO_STAGE)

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
if {$stage eq "map"} {
    read_db $routed/6_final.odb
} else {
    read_db $eco/6_0_eco4_map.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

proc plain {name} { string map {\\ ""} $name }
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
    foreach candidate [list $name [escaped $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return "NULL"
}

proc find_inst {name} {
    foreach candidate [list $name [escaped $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "ECO 4: no instance $name"
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

if {$stage eq "map"} {
    # MAP
    # Every spare pin of the plan is moved off its tie net onto a tapped or a
    # new net; clock pins and unused inputs are only checked.
    set start_cells [cell_state]
    set touched {}
    set new_nets 0
    set taps {}
    set stream [open $::env(ECO_PLAN)]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "pin"} {
            lassign $line - inst_name pin kind target
            set inst [find_inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "ECO 4: no pin $inst_name/$pin" }
            set current [$iterm getNet]
            set tie [string range $inst_name 0 8]_lo
            switch $kind {
                tie {
                    if {$current eq "NULL" || [$current getName] ne $tie} {
                        error "ECO 4: $inst_name/$pin should stay on $tie"
                    }
                    continue
                }
                clock {
                    if {$current eq "NULL" || [plain [$current getName]] ne $target} {
                        error "ECO 4: $inst_name/$pin is not on the clock net $target"
                    }
                    continue
                }
                tap {
                    set net [find_net $target]
                    if {$net eq "NULL"} { error "ECO 4: no net $target to tap" }
                    dict set taps [$net getName] 1
                }
                new {
                    set net [find_net $target]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block $target]
                        incr new_nets
                    }
                }
                default { error "ECO 4: unknown plan entry $line" }
            }
            if {$current ne "NULL"} {
                if {[$current getName] ne $tie} {
                    error "ECO 4: $inst_name/$pin is on [$current getName], not on its tie net"
                }
                dict set touched $tie 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        } elseif {[lindex $line 0] eq "move"} {
            lassign $line - pin_path target
            set slash [string last / $pin_path]
            set inst [find_inst [string range $pin_path 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
            set net [find_net $target]
            if {$iterm eq "NULL" || $net eq "NULL"} { error "ECO 4: cannot move $pin_path to $target" }
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $net
        } else {
            error "ECO 4: unknown plan entry $line"
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set drivers 0
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
        if {$drivers != 1} { error "ECO 4: net $name has $drivers drivers" }
    }
    if {[cell_state] ne $start_cells} { error "ECO 4: a cell was added, removed, moved or resized" }
    utl::report "ECO 4: $new_nets new nets, [dict size $taps] nets tapped, [dict size $touched] nets to route"

    set stream [open $eco/eco4_changed_nets.txt w]
    foreach name [lsort [dict keys $touched]] { puts $stream [plain $name] }
    close $stream
    set stream [open $eco/eco4_cells.txt w]
    foreach name [lsort [dict keys $start_cells]] {
        lassign [dict get $start_cells $name] master location orient
        puts $stream [list [plain $name] $master {*}$location $orient]
    }
    close $stream
    write_db $eco/6_0_eco4_map.odb
    write_def $eco/6_0_eco4_map.def
    exit
}

# ROUTING
# The changed nets are routed again in ECO mode; every other wire, the fill
# and the place of every cell stay as release 1.3 left them.
set start_cells [cell_state]
set stream [open $eco/eco4_changed_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
global_route -start_incremental
foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} { error "ECO 4: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO 4: [llength $names] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco/eco4_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "ECO 4: nets are left unrouted" }
if {[cell_state] ne $start_cells} { error "ECO 4: routing added, removed, moved or resized a cell" }
write_sdc -no_timestamp $eco/6_1_fill.sdc
write_db $eco/6_1_fill.odb
