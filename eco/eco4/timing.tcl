source [file join [file dirname [info script]] .. eco3 timing.tcl]

# One corner and one mode of a layout, on sign-off's loading. With ESTIMATE
# set, the nets it lists have no parasitics in the SPEF and are estimated
# from placement, as the map is not routed yet.
set corner [eco3_setting CORNER]
set work [eco3_setting WORK]
eco3_libraries $corner $work
eco3_read_layout [eco3_setting LAYOUT]
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
    source $::env(FLOW_SCRIPTS)/rc.tcl
    estimate_parasitics -placement
}
read_spef [eco3_setting SPEF]
eco3_constraints [eco3_setting SDC]

set out [open [eco3_setting OUT] w]
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set property slack_$kind
proc slack {pin} {
    set value [get_property $pin $::property]
    if {$value eq "" || $value eq "INF"} { return inf }
    return [format %.2f $value]
}

# SPARE FLOPS
foreach flop {spare_090_flop0 spare_090_flop1 spare_129_flop0 spare_129_flop1 spare_130_flop0 spare_130_flop1} {
    foreach pin {D SI} {
        puts $out [list flop $flop/$pin [slack [get_pins $flop/$pin]]]
    }
}

# TAPPED NETS
# The worst slack of any path through the net, at its driver.
set stream [open [eco3_setting TAPS]]
foreach name [split [string trim [read $stream]] \n] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts $out [list tap $name missing]
        continue
    }
    puts $out [list tap $name [get_full_name $driver] [slack $driver]]
}
close $stream

# ENDPOINTS
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [all_registers -cells] -filter "name == SI"]] {
    puts $out [list end [get_full_name $pin] [slack $pin]]
}
foreach port [all_outputs] {
    puts $out [list end [get_full_name $port] [slack $port]]
}
close $out

if {$corner ne "fast"} {
    report_checks -path_delay max -to spare_090_flop0/D -format full_clock_expanded -digits 1 -fields {cap slew}
}
