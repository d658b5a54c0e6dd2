set eco $::env(RESULTS_DIR)
set kind $::env(REPAIR)
set margin $::env(REPAIR_MARGIN)
set limit $::env(REPAIR_LIMIT)
set corner_of {hold FF setup SS}
if {![dict exists $corner_of $kind]} { error "repair: REPAIR must be hold or setup" }
set process [dict get $corner_of $kind]
set ::hold_count 0

# LIBRARIES OF ONE CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst {kind} {
    expr {$kind eq "hold" ? [worst_slack -min] : [worst_slack -max]}
}
utl::report [format "repair: %s at %s before, worst %s slack %.1f ps" $kind $process $kind [worst $kind]]

# CHANGED BRANCHES
# Registers and clock gates below every clock net that the ECO made or
# changed: a path that ends at one, or starts at one or at a port whose
# budget counts from the clock's mean arrival, is a path of a changed branch.
proc clock_cells_below {root} {
    set seen [dict create $root 1]
    set queue [list $root]
    set cells {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend cells [$inst getName]
            } elseif {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
                if {[[$inst getMaster] isSequential]} { lappend cells [$inst getName] }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [$out getNet]]} {
                    dict set seen [$out getNet] 1
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $cells
}
set changed {}
set stream [open $eco/eco2_changed_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach cell [clock_cells_below $net] { dict set changed [get_full_name [get_cells $cell]] 1 }
}
close $stream
utl::report "repair: [dict size $changed] registers and clock gates below the changed clock nets"

# PATHS TO REPAIR
# Each missing end's worst path; its data nets may take buffers if the path
# starts or ends below a changed branch.
set delay [expr {$kind eq "hold" ? "min" : "max"}]
set slack_max [expr {$margin * 1e-12}]
set open_nets {}
set ends 0
foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set start_changed 0
    set data_nets {}
    foreach pin $pins {
        if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
            set start_changed [dict exists $changed [get_full_name [$pin instance]]]
            break
        }
        if {[get_property $pin is_port]} { set start_changed 1 }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend data_nets [[sta::sta_to_db_net $net] getName] }
    }
    set end_changed [dict exists $changed [get_full_name [[$path_end pin] instance]]]
    utl::report [format "repair: %s end %s slack %.1f ps, start below a changed branch %d, end %d" $kind \
        [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $start_changed $end_changed]
    if {!$start_changed && !$end_changed} {
        error "repair: [get_full_name [$path_end pin]] misses $kind on a path that no changed branch touches"
    }
    incr ends
    foreach name $data_nets { dict set open_nets $name 1 }
}
utl::report "repair: $ends ends to repair, [dict size $open_nets] nets open to buffers"

# FREEZE
# Every existing cell is untouchable and locked; only the open nets may take
# buffers.
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
    $net setDoNotTouch 1
}

global_route -start_incremental
if {$ends > 0} {
    if {$kind eq "hold"} {
        # The resizer's hold repair leaves these ends as they are (RSZ-0064),
        # so each gets delay buffers at its pin, one a round, until it meets
        # the margin.
        set hold_cell $::env(HOLD_BUFFER)
        for {set round 1} {$round <= 4} {incr round} {
            set missing 0
            foreach path_end [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
                set pin [$path_end pin]
                set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
                if {![dict exists $open_nets $net]} continue
                incr missing
                set load [$block findInst [get_full_name [$pin instance]]]
                set iterm [$load findITerm [get_property $pin lib_pin_name]]
                set box [$iterm getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set name "eco2_hold_[incr ::hold_count]"
                # The register itself stays as it is; its freeze is lifted only
                # while the buffer goes in ahead of its pin.
                $load setDoNotTouch 0
                insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
                    -buffer_name $name -net_name ${name}_net
                $load setDoNotTouch 1
                dict set open_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
            }
            if {!$missing} break
            utl::report [format "repair: hold round %d, %d ends buffered, worst hold slack %.1f ps" $round $missing [worst hold]]
        }
    } else {
        repair_timing -setup -setup_margin $margin -sequence buffer -skip_last_gasp -skip_gate_cloning \
            -skip_pin_swap -skip_size_down -skip_vt_swap -max_passes 20
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} { lappend added $inst }
}
# The allowance covers both steps.
if {$kind eq "hold" && [file exists $eco/eco2_setup_buffers.txt]} {
    set stream [open $eco/eco2_setup_buffers.txt]
    set limit [expr {$limit - [llength [split [string trim [read $stream]] \n]]}]
    close $stream
}
if {[llength $added] > $limit} {
    error "repair: $kind repair added [llength $added] buffers, over the plan's allowance of $limit"
}
detailed_placement

# Release the freeze; the new buffers' nets and the nets they split are routed
# again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "repair: [llength $added] buffers added ([lsort [lmap inst $added { $inst getName }]]), [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco/eco2_${kind}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "repair: nets are left unrouted" }

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
utl::report [format "repair: %s at %s after, worst %s slack %.1f ps" $kind $process $kind [worst $kind]]
set stream [open $eco/eco2_${kind}_buffers.txt w]
foreach inst $added { puts $stream "[$inst getName] [[$inst getMaster] getName]" }
close $stream

# LAST STEP
# Fill, supplies, and the count of release 1.1 cells moved or resized.
if {$::env(ECO_FILL)} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set moved 0
    set resized 0
    set stream [open $eco/eco2_start_cells.txt]
    foreach line [split [string trim [read $stream]] \n] {
        lassign $line name master location
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "repair: release 1.1 cell $name is gone" }
        if {[[$inst getMaster] getName] ne $master} { incr resized }
        if {[$inst getLocation] ne $location} { incr moved }
    }
    close $stream
    utl::report "ECO: release 1.1 cells moved $moved, resized $resized"
    if {$moved || $resized} { error "ECO: release 1.1 cells moved or resized" }
    write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
}
write_db $::env(ECO_OUT)
