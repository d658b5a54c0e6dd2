# Scan enable reaches the SE pin of every scan flop through its buffers and is
# held constant by the function mode constraints. It is left out with the
# clocks by default, because with it every register would count.
proc eco3_port_register_stop {master} {
    expr {[$master isBlock] || [string match ICG* [$master getName]]}
}

proc eco3_port_registers {{excluded {clk ring_clk scan_en}}} {
    set block [ord::get_db_block]
    set registers [dict create]

    # Inputs forward
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $excluded} continue
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[eco3_port_register_stop $master]} continue
                if {[$master isSequential]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }

    # Outputs backward
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getName] in $excluded} continue
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[eco3_port_register_stop $master]} continue
                if {[$master isSequential]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return $registers
}
