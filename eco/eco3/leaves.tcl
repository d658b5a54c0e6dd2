source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

set work [eco3_setting WORK]
set corner [eco3_setting CORNER]
set mode [eco3_setting MODE]
eco3_timing [eco3_setting LAYOUT] [eco3_setting SPEF] $corner [eco3_setting SDC] $work
set out [open [eco3_setting OUT] w]
puts $out "# corner $corner mode $mode layout [eco3_setting LAYOUT]"

# The libraries' time unit is the picosecond.
proc ps {value} {
    if {$value eq "" || abs($value) > 1e20} { return inf }
    format %.2f $value
}

# PORT REGISTERS
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [eco3_port_registers]
puts $out [list port_registers [dict size $port_registers]]

proc plain {name} { string map {\\ {}} $name }

# LEAVES
# Each net that clocks a register, with its gate chain and sinks, and the
# figures that a spare flop's pin would change: clock slew at the sinks, the
# worst hold slack at their data pins and the worst setup slack of the paths
# they launch.
foreach leaf [eco3_clock_leaves] {
    lassign $leaf net chain root registers macros
    set slew 0.0
    set hold inf
    set setup inf
    set port 0
    set xs 0.0
    set ys 0.0
    foreach name $registers {
        if {[dict exists $port_registers $name]} { set port 1 }
        set inst [get_cells $name]
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction ne "input"} continue
            if {[get_property $pin is_clock]} {
                set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set value [get_property $pin slack_max]
                if {$value ne "" && ($setup eq "inf" || $value < $setup)} { set setup $value }
            } else {
                set value [get_property $pin slack_min]
                if {$value ne "" && ($hold eq "inf" || $value < $hold)} { set hold $value }
            }
        }
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $registers]
    set x [expr {$count ? [ord::dbu_to_microns [expr {round($xs / $count)}]] : 0}]
    set y [expr {$count ? [ord::dbu_to_microns [expr {round($ys / $count)}]] : 0}]
    set watched [lsearch -exact [lmap name $registers { plain $name }] {g_lane[3].u_lane.u_loader.low_odd[1][15]$_DFFE_PP_}]
    puts $out [list leaf [plain $net] $root [join [lmap gate $chain { plain $gate }] ,] $count [llength $macros] $port \
        [format %.2f $x] [format %.2f $y] [ps $slew] [ps $hold] [ps $setup] $watched]
}
# The worst slacks of the layout, for the record beside the leaves.
puts $out [list worst setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]]
close $out
puts "ECO 3: leaves of $corner $mode written"
