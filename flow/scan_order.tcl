set block [ord::get_db_block]

# The one load pin of a net that continues a chain: a scan input, a scan
# output port, or the input of a buffer or inverter that leads to one; the
# count of inverters on the way comes last
proc chain_next {net {inverters 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst $inverters] }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [chain_next [$output getNet] [expr {$inverters + [regexp {^(INV|CKINV)} $master]}]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $inverters] }
    }
    return ""
}

# SCAN ORDER
# The chains were stitched by place before the tree. Each is now reordered so
# that the flops on one leaf net of the tree follow each other, the leaves in
# the order in which the chain first reaches them, and the last flop stays
# last. A shift then crosses between leaves, where the clock skews, only once
# per leaf, and hold repair needs far fewer buffers on the scan inputs.
set index 0
set crossings_before 0
set crossings_after 0
while {[set input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set first_net [$input getNet]
    set flops {}
    set net $first_net
    while {1} {
        lassign [chain_next $net] kind object inverters
        if {$kind eq ""} { error "scan order: chain $index breaks after [llength $flops] flops" }
        if {$inverters % 2} { error "scan order: chain $index inverts between two flops" }
        if {$kind eq "port"} break
        lappend flops $object
        if {[llength $flops] == 1} { set first_net [[$object findITerm SI] getNet] }
        set net [[$object findITerm QN] getNet]
    }

    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
    }
    set leaves {}
    set last [lindex $flops end]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves] [list $last]]

    set net $first_net
    set previous ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_after }
        set previous $leaf
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne $net} {
            $scan_input disconnect
            $scan_input connect $net
        }
        set net [[$flop findITerm QN] getNet]
    }
    incr index
}

# Buffers and inverters that the old order left without a load go.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
utl::report "Scan order: $index chains, leaf changes along them from $crossings_before to $crossings_after, $removed buffers and inverters left without a load removed"
