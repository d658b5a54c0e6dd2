set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips this placement; the chains need one
# to be ordered by location.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# The one signal input of a buffer or inverter, or empty for any other cell
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The port at the root of a clock net, through buffers, inverters and clock
# gates; empty where there is none
proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [net_driver $net]
        if {$inst eq ""} { return "" }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [single_input $inst]] ne ""} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}

# SCAN FLOPS BY CLOCK
set flops {clk {} ring_clk {}}
set clock_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [root_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', neither clk nor ring_clk"
    }
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}

# CROSSING RECEIVERS
# A flop whose D comes straight from a flop of the other clock is the first
# stage of a synchronizer, and no chain may end on it.
set receivers {}
foreach inst [dict keys $clock_of] {
    set driver ""
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [set input [single_input $driver]] eq ""} break
        set net [$input getNet]
    }
    if {$driver ne "" && [dict exists $clock_of $driver]
        && [dict get $clock_of $driver] ne [dict get $clock_of $inst]} {
        dict set receivers $inst 1
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one half of a stripe and down the other, so both ends of a chain lie at
# the south edge where its scan pins are
proc stripe_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap item [concat $up $down] { lindex $item 0 }
}

# CHAINS
# The clk flops are cut into stripes of equal count, west to east, one chain
# each; the ring_clk flops form the last chain.
set chain_count $::env(SCAN_CHAINS)
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst {*}[centre $inst] }]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $core_flops] / $chain_count - 1}]
    lappend chains [stripe_order [lmap item [lrange $core_flops $first $last] { lindex $item 0 }]]
}
lappend chains [stripe_order [dict get $flops ring_clk]]

# STITCH
# scan_in[n] feeds the first flop's SI, each QN the next SI, and the last QN
# drives scan_out[n]. The tie cell that held the output low goes.
proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    }
    return [$iterm getNet]
}

set index 0
foreach chain $chains {
    if {[dict exists $receivers [lindex $chain end]]} {
        set keep [lsearch -all -inline -not -exact [lmap inst $chain {
            expr {[dict exists $receivers $inst] ? "" : $inst}
        }] ""]
        set moved [lindex $keep end]
        set chain [concat [lsearch -all -inline -not -exact $chain $moved] [list $moved]]
    }
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: no scan ports for chain $index" }

    set net [$input getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [flop_output $inst]
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    utl::report [format "Scan chain %2d: %5d flops on %s" $index [llength $chain] \
        [dict get $clock_of [lindex $chain 0]]]
    incr index
}
utl::report "Scan: [dict size $receivers] crossing receivers, none at a chain's end"
