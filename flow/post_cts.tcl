source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

# Output net of a buffer, inverter or clock gate on a clock path, or NULL
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets of the tree below a net, through buffers and inverters, with their
# polarity; with through_gates, clock gates are passed too, and registers'
# clock pins are collected as sinks
proc tree_below {root through_gates} {
    set nets [dict create $root 0]
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inverted [dict get $nets $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set next NULL
            if {[regexp {^(BUF|HB)} $master]} {
                set next [clock_output $inst]
                set polarity $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set next [clock_output $inst]
                set polarity [expr {!$inverted}]
            } elseif {[string match ICG* $master]} {
                if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    set next [clock_output $inst]
                    set polarity $inverted
                }
            } elseif {[[$inst getMaster] isSequential] && !$inverted} {
                lappend sinks [timing_pin $iterm]
            }
            if {$next ne "NULL" && ![dict exists $nets $next]} {
                dict set nets $next $polarity
                lappend queue $next
            }
        }
    }
    list $nets $sinks
}

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net as a timing pin, with its place in um
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [timing_pin $iterm] {*}[centre [[$iterm getInst] getBBox]]] }
    }
    foreach bterm [$net getBTerms] { return [list [get_ports [$bterm getName]] {*}[centre [$bterm getBBox]]] }
    return ""
}

proc timing_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# SRAM CLOCKS
# Each SRAM joins the tree that fed it before the tree was built, never past a
# clock gate, through a buffer of its own beside the pin. The buffer's input
# goes to the net of that tree whose arrival at the slow corner brings the pin
# nearest to the mean of the tree's registers less the advance; the delay from
# the net to the pin is measured and the choice made again, up to three times.
# Clocked early, the SRAMs meet their 50 ps input hold without delay chains,
# and their read data leaves earlier.
set advance $::env(SRAM_CLOCK_ADVANCE)
set buffer_cell BUFx12f_ASAP7_75t_L                  ;# the clock pin takes 25 fF
set wire_cost 0.2                                    ;# ps per um from the tree's net to the pin
set srams [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set hung {}

# Two sweeps: a buffer hung later loads the nets of the earlier ones, which
# the second sweep puts right.
foreach sweep {1 2} {
    foreach inst $srams {
        set property [odb::dbStringProperty_find $inst clock_net]
        if {$property eq "NULL"} { error "clock tree: [$inst getName] has no recorded clock net" }
        set root [$block findNet [$property getValue]]
        if {$root eq "NULL"} { error "clock tree: net [$property getValue] of [$inst getName] is gone" }

        lassign [tree_below $root 1] - sinks
        if {![llength $sinks]} { error "clock tree: no register below [$root getName]" }
        set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { arrival $sink }]] / [llength $sinks]}]

        set pin [$inst findITerm clk]
        lassign [centre [$pin getBBox]] pin_x pin_y
        set candidates {}
        lassign [tree_below $root 0] nets
        dict for {net inverted} $nets {
            set driver [driver_of $net]
            if {$inverted || $driver eq ""} continue
            if {[lsearch -exact [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
            lassign $driver driver x y
            lappend candidates [list $net [arrival $driver] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }

        if {$sweep == 1} {
            set delay 30.0
            set chosen ""
        } else {
            set buffer [dict get $hung $inst buffer]
            set input [$buffer findITerm A]
            set chosen [$input getNet]
            set delay [expr {[arrival [timing_pin $pin]] - [arrival [lindex [driver_of $chosen] 0]]}]
        }
        for {set round 0} {$round < 3} {incr round} {
            set target [expr {$mean - $advance - $delay}]
            set best ""
            foreach candidate $candidates {
                lassign $candidate net time distance
                set cost [expr {abs($time - $target) + $wire_cost * $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost {*}$candidate] }
            }
            lassign $best - net time
            if {$net eq $chosen} break
            if {$chosen eq ""} {
                # The buffer stands just outside the macro's pin edge.
                set outward [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
                $pin connect $net
                set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [timing_pin $pin] \
                    -location [list [expr {$pin_x + $outward}] $pin_y] -buffer_name sram_clock -net_name sram_clock]
                if {![string match *dbInst* $buffer]} { set buffer [sta::sta_to_db_inst $buffer] }
                set input [$buffer findITerm A]
            } else {
                $input disconnect
                $input connect $net
            }
            set chosen $net
            estimate_parasitics -placement
            set delay [expr {[arrival [timing_pin $pin]] - $time}]
            if {abs($mean - $advance - [arrival [timing_pin $pin]]) <= 10.0} break
        }
        dict set hung $inst [dict create buffer $buffer mean $mean count [llength $sinks]]
    }
}

# Repair keeps its hands off the SRAM clock buffers.
dict for {inst item} $hung {
    [dict get $item buffer] setDoNotTouch 1
    set early [expr {[dict get $item mean] - [arrival [timing_pin [$inst findITerm clk]]]}]
    set net [[[dict get $item buffer] findITerm A] getNet]
    utl::report [format "SRAM clock %-40s %5.1f ps ahead of %5d registers, from %s" \
        [$inst getName] $early [dict get $item count] [$net getName]]
}


source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS
# The port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "after the tree"

# TIMING REPAIR
# Setup at the slow corner and hold at both, with the hold margin.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cells
report_slack "after repair"

# CLOCK REPORT
# Latency and clock-pin slew of the registers at the slow corner
foreach clock {clk ring_clk} {
    set latencies {}
    set slew 0.0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend latencies [arrival $pin]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    utl::report [format "Clock %-8s %5d registers, latency %.1f to %.1f ps (mean %.1f), clock-pin slew up to %.1f ps" \
        $clock [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $slew]
}
report_clock_skew

write_def $::env(RESULTS_DIR)/4_cts.def
