set scripts [file join [file dirname [info script]] .. .. scripts]
source [file join $scripts stage_load.tcl]
source [file join $scripts clock_tree_pins.tcl]

set limits [clock_slew_limits $check_dir/measure_limits_${mode}_$corner.sdc]
set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_iterm {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    $inst findITerm [get_property $pin lib_pin_name]
}

# The SRAM branch is each macro's clock pin and the clock buffer that drives it.
set sram_branch {}
foreach inst [sram_instances] {
    set clk [$inst findITerm clk]
    dict set sram_branch [$inst getName] [$inst getName]
    set driver [net_driver_inst [$clk getNet]]
    if {$driver ne ""} { dict set sram_branch [$driver getName] [$inst getName] }
}

# FAILING PINS
puts "section pins $corner $mode"
set total 0
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set object [get_clocks $clock]
    if {[get_property $object is_virtual] || ![dict exists $limits $clock]} continue
    set pins {}
    foreach source [get_property $object sources] { lappend pins {*}[tree_pins $source] }
    foreach pin $pins {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        set over 0
        foreach edge {rise fall} value [list $rise $fall] {
            if {[dict exists $limits $clock $edge] && $value > [dict get $limits $clock $edge]} { set over 1 }
        }
        if {!$over} continue
        incr total
        set owner [get_full_name [$pin instance]]
        set branch [expr {[dict exists $sram_branch $owner] ? "sram:[dict get $sram_branch $owner]" : "register"}]
        set iterm [db_iterm $pin]
        set net [$iterm getNet]
        set driver [net_driver_inst $net]
        set distance 0.0
        if {$driver ne "" && [get_property $pin direction] eq "input"} {
            foreach out [$driver getITerms] {
                if {![$out isOutputSignal]} continue
                lassign [pin_place $out] dx dy
                lassign [pin_place $iterm] px py
                set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            }
        }
        set driver_name [expr {$driver eq "" ? "port" : "[$driver getName] [[$driver getMaster] getName]"}]
        puts [format "pin %s clock %s branch %s rise %.1f fall %.1f net %s loads %d driver %s distance %.1f" \
            [get_full_name $pin] $clock $branch $rise $fall [$net getName] [expr {[llength [$net getITerms]] - 1}] \
            $driver_name $distance]
    }
}
puts "pins over $total"

# SRAM MACROS
# Advance: the mean arrival of the registers below the net that fed the macro
# before the tree was built, less the macro's own clock arrival. Input hold is
# the worst hold slack at its inputs; read is the worst setup slack through
# its outputs, write the worst at its inputs.
puts "section macros $corner $mode"
foreach inst [sram_instances] {
    set name [$inst getName]
    set clk_pin [get_pins "$name/clk"]
    set buffer [net_driver_inst [[$inst findITerm clk] getNet]]
    set property [odb::dbStringProperty_find $inst clock_net]
    if {$property eq "NULL"} { error "measure: $name has no recorded clock net" }
    set root [$block findNet [$property getValue]]
    set arrivals [lmap sink [registers_below $root] { get_property $sink arrival_max_rise }]
    if {![llength $arrivals]} { error "measure: no register below [$property getValue]" }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    set advance [expr {$mean - [get_property $clk_pin arrival_max_rise]}]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_min }]]
    set write [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]
    set read [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set buffer_input [$buffer findITerm A]
    set feed [$buffer_input getNet]
    set feed_driver [net_driver_inst $feed]
    lassign [pin_place $buffer_input] bx by
    set feed_distance 0.0
    foreach out [$feed_driver getITerms] {
        if {![$out isOutputSignal]} continue
        lassign [pin_place $out] dx dy
        set feed_distance [expr {abs($dx - $bx) + abs($dy - $by)}]
    }
    puts [format "macro %s gate %s buffer %s %s feed %s driver %s %s distance %.1f registers %d advance %.1f clk_slew %.1f buffer_input_slew %.1f input_hold %.1f write %.1f read %.1f" \
        $name [gate_above [$inst findITerm clk]] [$buffer getName] [[$buffer getMaster] getName] \
        [$feed getName] [$feed_driver getName] [[$feed_driver getMaster] getName] $feed_distance \
        [llength $arrivals] $advance [get_property $clk_pin slew_max_rise] \
        [get_property [get_pins "[$buffer getName]/A"] slew_max_rise] $hold $write $read]
}
# NETS THE ECO MADE OR CHANGED
# With CHANGED_NETS naming the ECO's list, the worst slew on each of those
# nets, at its driver and every load.
if {[info exists ::env(CHANGED_NETS)] && $::env(CHANGED_NETS) ne ""} {
    puts "section changed $corner $mode"
    set stream [open $::env(CHANGED_NETS)]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "measure: changed net $name is not in the layout" }
        set worst 0.0
        set at ""
        foreach iterm [$net getITerms] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set at [get_full_name $pin]
            }
        }
        puts [format "changed %s worst %.1f at %s" $name $worst $at]
    }
    close $stream
}

# TIMING
puts [format "timing %s %s setup %.1f hold %.1f" $corner $mode \
    [worst_slack -max] [worst_slack -min]]
puts "end $corner $mode"
