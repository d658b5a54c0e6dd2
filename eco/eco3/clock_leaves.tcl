proc eco3_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco3_is_gate {master} { string match ICG* [$master getName] }

proc eco3_is_repeater {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }

# A clock net's gates up to its root port, root first, and that port.
proc eco3_chain {net} {
    set chain {}
    set seen {}
    while 1 {
        if {[dict exists $seen [$net getName]]} { error "ECO 3: clock loop at [$net getName]" }
        dict set seen [$net getName] 1
        set driver [eco3_driver $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} { return [list $chain ""] }
            return [list $chain [[lindex $bterms 0] getName]]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[eco3_is_gate $master]} {
            set chain [linsert $chain 0 [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[eco3_is_repeater $master]} {
            set next ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
            }
            if {$next eq ""} { return [list $chain ""] }
            set net $next
        } else {
            return [list $chain ""]
        }
        if {$net eq "NULL"} { return [list $chain ""] }
    }
}

# The leaf nets of the clock trees: every net that clocks a register or a
# macro, with the clock gates between it and its root port, root first, the
# root port, and the registers and macros that it clocks. Buffers and
# inverters are passed through; a gate is passed through at its clock pin.
proc eco3_clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set registers {}
        set macros {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && $pin eq "clk"} {
                lappend macros [$inst getName]
            } elseif {[$master isSequential] && ![eco3_is_gate $master] && $pin eq "CLK"} {
                lappend registers [$inst getName]
            }
        }
        if {[llength $registers] == 0 && [llength $macros] == 0} continue
        lassign [eco3_chain $net] chain root
        lappend leaves [list [$net getName] $chain $root $registers $macros]
    }
    return $leaves
}
