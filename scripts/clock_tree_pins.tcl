# Clock tree queries shared by the clock report and the ECO 2 measurement.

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

# Clock path slew limits by clock and edge, read back from the SDC as the
# timer holds it, so a limit set in any file it sources is found
proc clock_slew_limits {written} {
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
    return $limits
}

# The SRAM macros, as database instances
proc sram_instances {} {
    lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""
}

# The driving instance of a database net, or empty for a port or no driver
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock gate above a clock pin, through buffers and inverters: its
# instance name, the clock port for an ungated pin, or "unknown"
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set inst [net_driver_inst $net]
        if {$inst eq ""} { return unknown }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return unknown }
        set net [[lindex [lsearch -all -inline -not [lmap it [$inst getITerms] {
            expr {[$it isInputSignal] ? $it : ""}
        }] ""] 0] getNet]
    }
    return unknown
}

# Registers' clock pins below a database net, through buffers, inverters and
# clock gates, as timing pins
proc registers_below {root} {
    set seen [dict create $root 1]
    set queue [list $root]
    set sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]
                || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [$out getNet]]} {
                        dict set seen [$out getNet] 1
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}
