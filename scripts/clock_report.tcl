source [file join [file dirname [info script]] stage_load.tcl]

# Pins of the clock network below a source: inputs and outputs of buffers,
# inverters and gates, and the clock pins of registers and macros
proc tree_pins {source} {
    set found [list $source]
    set drivers [list $source]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {![llength [get_property $pin clocks]]} continue
            lappend found $pin
            set cell [$pin instance]
            if {![get_property $cell is_clock_gate]
                && ([get_property $cell is_sequential] || [get_property $cell is_memory]
                    || [get_property $cell is_macro])} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend found $output
                    lappend drivers $output
                }
            }
        }
    }
    return $found
}

proc slew_of {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# CLOCK PATH SLEW LIMITS
# The SDC is written back as the timer holds it, so a limit set in any file
# it sources is found. Edge limits are kept apart.
set written $check_dir/clock_limits_${mode}_$corner.sdc
write_sdc $written
set limits {}
set stream [open $written]
foreach line [split [read $stream] \n] {
    if {![string match "set_max_transition*" $line]} continue
    if {![regexp -- {-clock_path} $line]} continue
    if {![regexp {^set_max_transition\s+(.*?)\s+([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]\s*$} $line -> flags value names]} {
        error "unread slew limit: $line"
    }
    set edges [expr {[string match *-rise* $flags] ? "rise" : [string match *-fall* $flags] ? "fall" : "rise fall"}]
    foreach name $names {
        foreach edge $edges { dict set limits $name $edge $value }
    }
}
close $stream

puts "clock report, $stage, $corner corner, $mode mode"
set failed 0
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set object [get_clocks $clock]
    if {[get_property $object is_virtual]} continue

    # INSERTION DELAY AND SKEW
    # The SRAM macros count among the registers here.
    set sinks [all_registers -clock $object -clock_pins]
    if {[llength $sinks] == 0} {
        error "clock $clock reaches no register"
    }
    if {[get_property $object is_propagated]} {
        set early [lmap pin $sinks { get_property $pin arrival_min_rise }]
        set late [lmap pin $sinks { get_property $pin arrival_max_rise }]
        set shortest [tcl::mathfunc::min {*}$early]
        set longest [tcl::mathfunc::max {*}$late]
        puts [format "%s sinks %d" $clock [llength $sinks]]
        puts [format "%s insertion delay %.1f to %.1f ps" $clock $shortest $longest]
        puts [format "%s latency spread %.1f ps" $clock [expr {$longest - $shortest}]]
        foreach check {setup hold} {
            with_output_to_variable text [list report_clock_skew -$check -clock $object -digits 2]
            if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$check skew\\s*$" $text -> skew]} {
                error "unread $check skew of $clock:\n$text"
            }
            puts [format "%s %s skew %.1f ps (with uncertainty)" $clock $check $skew]
        }
    } else {
        puts [format "%s sinks %d, ideal before the tree: no latency or skew" $clock [llength $sinks]]
    }

    # SLEW IN THE TREE
    set worst_pin ""
    set worst_slew -1
    set over 0
    set pins {}
    foreach source [get_property $object sources] { lappend pins {*}[tree_pins $source] }
    foreach pin $pins {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {max($rise, $fall) > $worst_slew} {
            set worst_slew [expr {max($rise, $fall)}]
            set worst_pin [get_full_name $pin]
        }
        set excess {}
        foreach edge {rise fall} value [list $rise $fall] {
            if {[dict exists $limits $clock $edge] && $value > [dict get $limits $clock $edge]} {
                lappend excess [format "%s %.1f ps over %g ps" $edge $value [dict get $limits $clock $edge]]
            }
        }
        if {[llength $excess]} {
            incr over
            if {$over <= 20} { puts "FAIL $clock slew at [get_full_name $pin]: [join $excess {, }]" }
        }
    }
    puts [format "%s tree pins %d, worst slew %.1f ps at %s" $clock [llength $pins] $worst_slew $worst_pin]
    if {[dict exists $limits $clock]} {
        puts "$clock clock path slew limit [dict get $limits $clock]: $over pins over"
        if {$over} { set failed 1 }
    } else {
        puts "$clock has no clock path slew limit in the SDC"
    }
}

if {$failed} {
    puts "FAIL clock slew over the SDC limit"
    exit 1
}
puts "PASS clock report"
