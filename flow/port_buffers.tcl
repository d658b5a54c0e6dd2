# PORT BUFFERS
# Every signal port that is no clock source keeps a buffer of its own between
# it and the logic. Timing repair folds some of them into rebuilt logic, so a
# missing one is put back beside its pin, and all are then kept from repair.
# Returns the number of buffers put back.
proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
        set inputs [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}
        }] ""]
        if {[$bterm getIoType] eq "INPUT"} {
            set alone [expr {[llength $inputs] == 1 && [llength [$net getBTerms]] == 1}]
            set cell [expr {[llength $inputs] ? [[lindex $inputs 0] getInst] : ""}]
        } else {
            set alone [expr {[llength $drivers] == 1 && [llength $inputs] == 0 && [llength [$net getBTerms]] == 1}]
            set cell [expr {[llength $drivers] ? [[lindex $drivers 0] getInst] : ""}]
        }
        if {$alone && [string match BUF* [[$cell getMaster] getName]]} {
            $cell setDoNotTouch 1
            continue
        }
        if {![llength $inputs] && ![llength $drivers]} continue

        set pin [$bterm getBBox]
        set place [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports $name]] \
                -location $place -buffer_name port_buffer -net_name port_buffer]
        } else {
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] \
                -location $place -buffer_name port_buffer -net_name port_buffer]
        }
        if {![string match *dbInst* $buffer]} { set buffer [sta::sta_to_db_inst $buffer] }
        $buffer setDoNotTouch 1
        incr added
    }
    return $added
}
