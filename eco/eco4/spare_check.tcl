set eco3 [file join [file dirname [info script]] .. eco3]
source [file join $eco3 clock_leaves.tcl]
source [file join $eco3 port_registers.tcl]

# GROUP
set kinds {
    flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
    buf0 BUFx4_ASAP7_75t_L buf1 BUFx4_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
    aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
    xor XOR2x1_ASAP7_75t_L xnor XNOR2x1_ASAP7_75t_L
    maj MAJx2_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}
set group_gates {
    {g_lane[0].u_lane.u_clock_gate.u_icg} {g_lane[1].u_lane.u_clock_gate.u_icg}
    {g_lane[2].u_lane.u_clock_gate.u_icg} {g_lane[3].u_lane.u_clock_gate.u_icg}
    {g_lane[4].u_lane.u_clock_gate.u_icg} u_expand.u_gate.u_icg u_fill.u_gate.u_icg
    u_sorter.u_clock_gate.u_icg
}
set roots {clk ring_clk}
set reach 25.0
set physical_only {^(FILLER|TAPCELL|DECAP)}

set faults 0
proc fault {what detail} {
    puts "FAIL spare $what: $detail"
    incr ::faults
}

proc plain {name} { string map {\\ ""} $name }

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Every terminal on a net but the one given
proc other_terminals {net iterm} {
    set others [lmap other [$net getITerms] { if {$other eq $iterm} continue; pin_name $other }]
    concat $others [lmap bterm [$net getBTerms] { $bterm getName }]
}

proc driven {net} {
    if {[eco3_driver $net] ne ""} { return 1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

# Nets from a leaf up to the nearest gate output, or to the root port
proc branch_nets {net} {
    set nets [list $net]
    while 1 {
        set driver [eco3_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![eco3_is_repeater [$inst getMaster]]} break
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next in $nets} break
        set net $next
        lappend nets $net
    }
    return $nets
}

proc check {} {
    global kinds group_gates roots reach physical_only

    # SPARE NETLIST
    # Every cell that the spare netlist instantiates counts as used, with its
    # pins and their local nets.
    set stream [open $::env(SPARES)]
    set text [regsub -all {//[^\n]*} [read $stream] ""]
    close $stream
    set used [dict create]
    foreach {- master name body} [regexp -all -inline {(\w+_ASAP7_75t_L)\s+(spare_\w+)\s*\(([^;]*)\);} $text] {
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
            dict set pins $pin [string trim $net]
        }
        dict set used $name [list $master $pins]
    }
    if {[dict size $used] == 0} {
        error "no spare cell in $::env(SPARES)"
    }

    # Release 1.3 leaves
    set leaves [dict create]
    set stream [open $::env(RELEASE_TABLE)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s+flop (\S+) leaf (\S+) } $line -> flop leaf]} { dict set leaves $flop $leaf }
    }
    close $stream
    if {[dict size $leaves] == 0} {
        error "no flop leaf in $::env(RELEASE_TABLE)"
    }

    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_registers [eco3_port_registers]

    # GROUPS
    set groups [dict create]
    set cells 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d{3})_(.+)$} [$inst getName] -> number kind]} continue
        incr cells
        if {![dict exists $kinds $kind]} {
            fault group "[$inst getName] is no cell of a group"
            continue
        }
        dict set groups $number $kind $inst
    }
    if {[dict size $groups] == 0} {
        fault group "no spare cells in $::env(DATABASE)"
    }
    dict for {name cell} $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault used "$name of the spare netlist is not in the layout"
        } elseif {[[$inst getMaster] getName] ne [lindex $cell 0]} {
            fault used "$name is [[$inst getMaster] getName] in the layout, [lindex $cell 0] in the spare netlist"
        }
    }

    # CELLS AND TIES
    # Kinds are counted over used and unused cells alike.
    set flops {}
    set used_kinds [dict create]
    dict for {number members} $groups {
        set prefix spare_$number
        dict for {kind master} $kinds {
            if {![dict exists $members $kind]} {
                fault group "$prefix lacks ${prefix}_$kind"
            } elseif {[[[dict get $members $kind] getMaster] getName] ne $master} {
                fault group "${prefix}_$kind is [[[dict get $members $kind] getMaster] getName], not $master"
            }
        }

        set tie_net [$block findNet ${prefix}_lo]
        if {$tie_net eq "NULL"} {
            fault tie "$prefix has no net ${prefix}_lo"
        } else {
            foreach iterm [$tie_net getITerms] {
                set name [[$iterm getInst] getName]
                if {![string match ${prefix}_* $name]} {
                    fault tie "${prefix}_lo reaches [pin_name $iterm] outside its group"
                }
            }
            foreach bterm [$tie_net getBTerms] {
                fault tie "${prefix}_lo reaches port [$bterm getName]"
            }
        }
        if {[dict exists $members tie]} {
            set output [[dict get $members tie] findITerm L]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                fault tie "${prefix}_tie drives no net"
            } elseif {[$output getNet] ne $tie_net} {
                fault tie "${prefix}_tie drives [plain [[$output getNet] getName]], not ${prefix}_lo"
            }
        }

        dict for {kind inst} $members {
            if {$kind eq "tie"} continue
            set name [$inst getName]
            set flop [string match flop* $kind]

            # Used cells as ordinary logic
            if {[dict exists $used $name]} {
                dict incr used_kinds [string trimright $kind 01]
                set netlist_pins [lindex [dict get $used $name] 1]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    set net [$iterm getNet]
                    set local [expr {[dict exists $netlist_pins $pin] ? [dict get $netlist_pins $pin] : ""}]
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {$net eq "NULL" || [llength [other_terminals $net $iterm]] == 0} {
                            fault used "[pin_name $iterm] drives no load"
                        }
                    } elseif {$net eq "NULL"} {
                        fault used "[pin_name $iterm] is unconnected"
                    } elseif {$flop && $pin eq "CLK"} {
                        set leaf [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : "none"}]
                        if {[plain [$net getName]] ne $leaf} {
                            fault used "[pin_name $iterm] is on [plain [$net getName]], not its release 1.3 leaf $leaf"
                        }
                    } elseif {$local eq "1'b0"} {
                        if {$net ne $tie_net} {
                            fault used "[pin_name $iterm] is on [plain [$net getName]], and the spare netlist ties it"
                        }
                    } elseif {$net eq $tie_net} {
                        fault used "[pin_name $iterm] is still on ${prefix}_lo, and the spare netlist gives $local"
                    } elseif {![driven $net]} {
                        fault used "[pin_name $iterm] is on [plain [$net getName]], which nothing drives"
                    }
                }
                continue
            }

            # Unused cells under the release 1.3 rules
            if {$flop} { lappend flops $inst }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$net eq "NULL"} continue
                    set loads [other_terminals $net $iterm]
                    if {[llength $loads] == 0} continue
                    set what [expr {$flop ? "chain" : "output"}]
                    fault $what "[pin_name $iterm] drives [llength $loads] loads on [plain [$net getName]] ([lindex $loads 0])"
                } elseif {$flop && $pin eq "CLK"} {
                    continue
                } elseif {$net eq "NULL"} {
                    fault input "[pin_name $iterm] is unconnected"
                } elseif {$net ne $tie_net} {
                    set what [expr {$flop && $pin in {D SI SE} ? "chain" : "input"}]
                    fault $what "[pin_name $iterm] is on [plain [$net getName]], not ${prefix}_lo"
                }
            }
        }
    }

    # UNUSED FLOP CLOCKS
    set counts [dict create]
    foreach flop $flops {
        set name [$flop getName]
        set clock [$flop findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]
        if {$net eq "NULL"} {
            fault clock "$name/CLK is unconnected"
            continue
        }
        set leaf [plain [$net getName]]
        lassign [eco3_chain $net] chain root
        set chain [lmap gate $chain { plain $gate }]
        if {$root ni $roots} {
            fault clock "$name/CLK on $leaf reaches neither clk nor ring_clk"
            continue
        }

        set enables [lmap gate $chain { if {$gate in $group_gates} continue; set gate }]
        if {[llength $enables] || [llength $chain] > 1} {
            fault enable "$name/CLK on $leaf is below [join [concat $root $chain] { > }]"
        } else {
            dict incr counts [expr {[llength $chain] ? [lindex $chain 0] : $root}]
        }

        foreach branch [branch_nets $net] {
            set macros {}
            foreach iterm [$branch getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
                    lappend macros [plain [[$iterm getInst] getName]]
                }
            }
            if {[llength $macros]} {
                fault sram "$name/CLK on $leaf shares [plain [$branch getName]] with [join $macros {, }]"
            }
        }

        set ports {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $port_registers [$inst getName]]} {
                lappend ports [plain [$inst getName]]
            }
        }
        # Ring port registers are allowed on a spare flop's leaf, as in
        # release 1.3: their bar is 500 ps, against 3.2 ps left on clk's.
        if {[llength $ports] && $root eq "clk"} {
            fault port "$name/CLK on $leaf clocks [llength $ports] port registers ([lindex $ports 0])"
        } elseif {[llength $ports]} {
            puts "spare note: $name/CLK on $leaf, a ring_clk leaf with [llength $ports] ring port registers"
        }
    }

    # QUOTAS
    set quotas [dict create]
    set domains [concat $group_gates $roots]
    set stream [open $::env(QUOTAS)]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[llength $line] != 3 || [lindex $line 0] ne "domain" || ![string is digit -strict [lindex $line 2]]} {
            fault quotas "unreadable line in $::env(QUOTAS): $line"
            continue
        }
        lassign $line - domain count
        if {$domain ni $domains} {
            fault quotas "$domain is neither a group gate nor a root"
            continue
        }
        dict set quotas $domain $count
    }
    if {[dict size $quotas] == 0} {
        fault quotas "no quota in $::env(QUOTAS)"
    }
    set unused_flops {}
    foreach domain $domains {
        set count [expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}]
        set quota [expr {[dict exists $quotas $domain] ? [dict get $quotas $domain] : 0}]
        puts "spare domain $domain unused flops $count quota $quota"
        lappend unused_flops "$domain $count"
        if {$count < $quota} {
            fault quota "$domain holds $count unused spare flops, below its quota of $quota"
        }
    }

    if {[dict size $groups] == 0} {
        puts "FAIL spare check: $::faults faults"
        exit 1
    }

    # GROUP CENTRES
    # Binned at the reach, so a cell within reach of a group sees it in its own
    # bin or the eight around it.
    set bin [expr {round($reach * $dbu)}]
    set centres {}
    set bins [dict create]
    dict for {number members} $groups {
        set box {}
        foreach inst [dict values $members] {
            set cell [$inst getBBox]
            if {$box eq ""} {
                set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
            }
        }
        lassign $box x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        lappend centres $centre
        dict lappend bins "[expr {int([lindex $centre 0]) / $bin}],[expr {int([lindex $centre 1]) / $bin}]" $centre
    }

    # DISTANCE
    set excluded [dict create]
    set near [dict create]
    set far {}
    set standard 0
    set worst 0.0
    set limit [expr {$reach * $dbu}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp $physical_only [$master getName]]} {
            dict incr excluded [$master getName]
            continue
        }
        incr standard
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set i [expr {int($x) / $bin}]
        set j [expr {int($y) / $bin}]
        if {![dict exists $near $i,$j]} {
            set candidates {}
            foreach di {-1 0 1} {
                foreach dj {-1 0 1} {
                    set key [expr {$i + $di}],[expr {$j + $dj}]
                    if {[dict exists $bins $key]} { lappend candidates {*}[dict get $bins $key] }
                }
            }
            dict set near $i,$j $candidates
        }
        set best inf
        foreach centre [dict get $near $i,$j] {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} { set best $distance }
        }
        if {$best > $limit} {
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} { set best $distance }
            }
            lappend far [list $best [plain [$inst getName]] $x $y]
        }
        if {$best > $worst} { set worst $best }
    }
    puts "spare distance over $standard standard cells, excluding [join [lmap {master count} [lsort -stride 2 $excluded] { format "%s (%d)" $master $count }] {, }]"

    # Far cells, the farthest twenty by name and the rest as a count
    set far [lsort -real -decreasing -index 0 $far]
    foreach cell [lrange $far 0 19] {
        lassign $cell distance name x y
        fault distance [format "%s at (%.2f, %.2f) um is %.2f um from the nearest group" \
            $name [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
    }
    if {[llength $far] > 20} {
        puts "FAIL spare distance: [expr {[llength $far] - 20}] more cells farther than [format %g $reach] um from every group"
        incr ::faults [expr {[llength $far] - 20}]
    }

    # RESULT
    if {$::faults} {
        puts "FAIL spare check: $::faults faults"
        exit 1
    }
    set used_groups [lsort -unique [lmap name [dict keys $used] { string range $name 6 8 }]]
    puts "spare used: [dict size $used] cells in groups [join $used_groups { }]"
    puts [format "PASS spare check: %d groups, %d cells, %d used (%s), %d unused flops (%s), worst distance %.2f um" \
        [dict size $groups] $cells [dict size $used] \
        [join [lmap {kind count} [lsort -stride 2 $used_kinds] { format "%s %d" $kind $count }] {, }] \
        [llength $flops] [join $unused_flops {, }] [expr {$worst / $dbu}]]
}

# An error in the script must still end on a FAIL line and a nonzero exit.
if {[catch check message]} {
    puts $::errorInfo
    puts "FAIL spare check: $message"
    exit 1
}
exit 0
