source [file join [file dirname [info script]] stage_load.tcl]

source [file join [file dirname [info script]] clock_tree_pins.tcl]

# CLOCK PATH SLEW LIMITS
# Edge limits are kept apart.
set limits [clock_slew_limits $check_dir/clock_limits_${mode}_$corner.sdc]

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
            puts "FAIL $clock slew at [get_full_name $pin]: [join $excess {, }]"
        }
    }
    puts [format "%s tree pins %d, worst slew %.1f ps at %s" $clock [llength $pins] $worst_slew $worst_pin]
    if {[dict exists $limits $clock]} {
        set bound [lsort -unique [dict values [dict get $limits $clock]]]
        puts "$clock clock path slew limit [join $bound /] ps: $over pins over"
        if {$over} { set failed 1 }
    } else {
        puts "$clock has no clock path slew limit in the SDC"
    }
}

# SRAM CLOCK PINS
# Each macro's clock gate, found through buffers and inverters, and its
# advance: the mean arrival of the registers below the net that fed it before
# the tree was built, less its own arrival.
foreach inst [sram_instances] {
    set iterm [$inst findITerm clk]
    set pin [get_pins "[$inst getName]/clk"]
    set property [odb::dbStringProperty_find $inst clock_net]
    set advance "unknown"
    if {$property ne "NULL"} {
        set root [[ord::get_db_block] findNet [$property getValue]]
        if {$root ne "NULL"} {
            set arrivals [lmap sink [registers_below $root] { get_property $sink arrival_max_rise }]
            if {[llength $arrivals]} {
                set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
                set advance [format %.1f [expr {$mean - [get_property $pin arrival_max_rise]}]]
            }
        }
    }
    puts [format "sram %s gate %s advance %s ps slew %.1f ps" [get_full_name $pin] [gate_above $iterm] $advance \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}

if {$failed} {
    puts "FAIL clock slew over the SDC limit"
    exit 1
}
puts "PASS clock report"
