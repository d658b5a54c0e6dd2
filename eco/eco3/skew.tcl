source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

set corner [eco3_setting CORNER]
set mode [eco3_setting MODE]
eco3_timing [eco3_setting LAYOUT] [eco3_setting SPEF] $corner [eco3_setting SDC] [eco3_setting WORK]

# The timer's worst clock skew, with the pair of sinks behind it.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# INSERTION DELAY
# Late arrival at every clk sink, by the kind of gate chain above it.
proc plain {name} { string map {\\ {}} $name }
set group_gates {
    {g_lane[0].u_lane.u_clock_gate.u_icg} {g_lane[1].u_lane.u_clock_gate.u_icg}
    {g_lane[2].u_lane.u_clock_gate.u_icg} {g_lane[3].u_lane.u_clock_gate.u_icg}
    {g_lane[4].u_lane.u_clock_gate.u_icg} u_expand.u_gate.u_icg u_fill.u_gate.u_icg
    u_sorter.u_clock_gate.u_icg
}
set classes {}
set sinks {}
foreach leaf [eco3_clock_leaves] {
    lassign $leaf net chain root registers macros
    if {$root ne "clk"} continue
    set chain [lmap gate $chain { plain $gate }]
    set kind [expr {[llength $chain] == 0 ? "ungated" : ""}]
    if {$kind eq ""} {
        set first [expr {[lindex $chain 0] in $group_gates ? "group" : "enable"}]
        set kind [expr {[llength $chain] == 1 ? "$first gate" : "$first gate, then [expr {[llength $chain] - 1}] more"}]
    }
    foreach name $registers {
        set pin [get_pins [plain $name]/CLK]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend classes $kind $arrival
        lappend sinks [list $arrival [plain $name] [join [concat clk $chain] { > }]]
    }
    foreach name $macros {
        set pin [get_pins [plain $name]/clk]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend classes "SRAM macro" $arrival
        lappend sinks [list $arrival [plain $name] [join [concat clk $chain] { > }]]
    }
}
dict for {kind values} $classes {
    set sorted [lsort -real $values]
    puts [format "insertion %-28s sinks %6d  min %6.1f  mean %6.1f  max %6.1f ps" $kind [llength $values] \
        [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
set sinks [lsort -real -index 0 $sinks]
foreach sink [concat [lrange $sinks 0 2] [lrange $sinks end-2 end]] {
    lassign $sink arrival name chain
    puts [format "sink %6.1f ps %s (%s)" $arrival $name $chain]
}
