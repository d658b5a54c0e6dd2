set here [file dirname [info script]]
source [file join $here clock_leaves.tcl]
source [file join $here .. .. flow regions.tcl]
set routed $::env(ECO_FROM)
set eco $::env(RESULTS_DIR)

# The router takes the clock nets from the timer, so the slow corner's
# libraries and the constraints are read, though no timing is judged here.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $routed/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

# GROUP
set group_cells {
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
set pitch 20.0
set box_half 2.5
set reach 25.0
set group_gates {
    {g_lane[0].u_lane.u_clock_gate.u_icg} {g_lane[1].u_lane.u_clock_gate.u_icg}
    {g_lane[2].u_lane.u_clock_gate.u_icg} {g_lane[3].u_lane.u_clock_gate.u_icg}
    {g_lane[4].u_lane.u_clock_gate.u_icg} u_expand.u_gate.u_icg u_fill.u_gate.u_icg
    u_sorter.u_clock_gate.u_icg
}

# FILLERS
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ROWS AND CELLS
# Standard-cell rows as {x0 y0 x1 y1 orient site_width}, and the cells whose
# place the grid must cover.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}
set cover {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend cover [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc on_rows {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# RING NODE
# The box of the registers that ring_clk clocks, grown by two rows.
set leaves [eco3_clock_leaves]
set ring_box {}
foreach leaf $leaves {
    lassign $leaf net chain root registers
    if {$root ne "ring_clk"} continue
    foreach name $registers {
        set box [[$block findInst $name] getBBox]
        if {$ring_box eq ""} {
            set ring_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $ring_box x0 y0 x1 y1
            set ring_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
if {$ring_box eq ""} { error "ECO 3: no register on ring_clk" }
lassign $ring_box x0 y0 x1 y1
set grow [dbu 0.54]
set ring_box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
utl::report [format "ECO 3: ring node box (%.1f %.1f) (%.1f %.1f) um" {*}[lmap v $ring_box { um $v }]]

# REGIONS
# The floorplan's regions in database units, and the ring node.
set regions {}
dict for {name box} [floorplan_regions] {
    dict set regions $name [lmap v $box { dbu $v }]
}
proc region_of {x y} {
    if {[inside $x $y $::ring_box]} { return ring }
    foreach name {control lane0 lane1 lane2 lane3 lane4 west_strip gap_upper gap_lower band_north band_south} {
        if {[dict exists $::regions $name] && [inside $x $y [dict get $::regions $name]]} { return $name }
    }
    return other
}

# GRID
# The base grid over the core at about 20 um, half that pitch over the
# control centre; points off the rows or in the ring node go, three points
# stand along the ring node, and each lane channel and the west strip get at
# least four.
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
set width [expr {[$core xMax] - $left}]
set height [expr {[$core yMax] - $bottom}]
set columns [expr {max(1, round([um $width] / $pitch))}]
set lines [expr {max(1, round([um $height] / $pitch))}]
set step_x [expr {double($width) / $columns}]
set step_y [expr {double($height) / $lines}]
set points {}
proc add_point {x y kind} {
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    foreach point $::points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) < [dbu 5.0]} { return 0 }
    }
    lappend ::points [list $x $y $kind]
    return 1
}
for {set j 0} {$j < 2 * $lines} {incr j} {
    for {set i 0} {$i < 2 * $columns} {incr i} {
        set x [expr {$left + ($i + 0.5) * $step_x / 2}]
        set y [expr {$bottom + ($j + 0.5) * $step_y / 2}]
        set base [expr {$i % 2 == 1 && $j % 2 == 1}]
        set region [region_of $x $y]
        if {$region eq "ring" || ![on_rows $x $y]} continue
        if {$base} {
            add_point $x $y grid
        } elseif {$region eq "control"} {
            add_point $x $y control
        }
    }
}
lassign $ring_box x0 y0 x1 y1
foreach f {0.1667 0.5 0.8333} {
    if {$x1 - $x0 >= $y1 - $y0} {
        set placed [add_point [expr {$x0 + $f * ($x1 - $x0)}] [expr {($y0 + $y1) / 2}] ring]
    } else {
        set placed [add_point [expr {($x0 + $x1) / 2}] [expr {$y0 + $f * ($y1 - $y0)}] ring]
    }
    if {!$placed} { error "ECO 3: ring node point too near another" }
}
foreach name {lane0 lane1 lane2 lane3 lane4 west_strip} {
    lassign [dict get $regions $name] x0 y0 x1 y1
    set count [llength [lmap p $points { if {![inside [lindex $p 0] [lindex $p 1] [list $x0 $y0 $x1 $y1]]} continue; set p }]]
    set k 0
    while {$count < 4 && $k < 16} {
        set f [expr {($k % 8 + 0.5) / 8.0}]
        set x [expr {($x0 + $x1) / 2 + ($k >= 8 ? ($x1 - $x0) / 4 : 0)}]
        if {[on_rows $x [expr {$y0 + $f * ($y1 - $y0)}]] && [add_point $x [expr {$y0 + $f * ($y1 - $y0)}] minimum]} { incr count }
        incr k
    }
    if {$count < 4} { error "ECO 3: region $name holds $count points" }
}

# REACH
# Where a cell lies farther from every point than the reach less a margin for
# the group's box, a point is added at it.
set margin [dbu [expr {$reach - 3.0}]]
proc far_cells {cells points margin} {
    set far {}
    foreach cell $cells {
        lassign $cell cx cy
        set near 0
        foreach point $points {
            if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $margin} { set near 1; break }
        }
        if {!$near} { lappend far $cell }
    }
    return $far
}
set far [far_cells $cover $points $margin]
while {[llength $far]} {
    lassign [lindex $far 0] cx cy
    if {![add_point $cx $cy reach]} { error "ECO 3: no point for the cell at ([um $cx], [um $cy]) um" }
    set far [far_cells $far [lrange $points end end] $margin]
}
utl::report "ECO 3: [llength $points] group points"

# ROUTED SHAPES
# The release 1.2 wires and vias on M1, V1 and M2, binned by 2 um, that a new
# cell's pins must not touch.
set bin [dbu 2.0]
set shapes {}
set watched {M1 1 V1 1 M2 1}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set hit 0
        foreach layer $layers { if {[dict exists $watched $layer]} { set hit 1 } }
        if {!$hit} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
            for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
                dict lappend shapes $bx,$by $box
            }
        }
    }
}
utl::report "ECO 3: routed shapes on M1, V1 and M2 indexed"

proc touches_wire {box} {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![dict exists $::shapes $bx,$by]} continue
            foreach shape [dict get $::shapes $bx,$by] {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { return 1 }
            }
        }
    }
    return 0
}

# FREE SITES
# Per row, the spans that cells take, kept sorted.
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            dict lappend taken $y0 [list [$box xMin] [$box xMax]]
        }
    }
}
proc is_free {y x0 x1} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        lassign $span a b
        if {$a < $x1 && $b > $x0} { return 0 }
    }
    return 1
}

# A cell's signal pins at a trial place, clear of the routed shapes.
proc pins_clear {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[touches_wire [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { return 0 }
    }
    return 1
}

# The free, wire-clear place nearest to (x, y) within the box around the
# point for one new cell; "" where none.
proc gaps {y lo hi} {
    set spans {}
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span a b
            if {$a < $hi && $b > $lo} { lappend spans $span }
        }
    }
    set gaps {}
    set at $lo
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {$a > $at} { lappend gaps [list $at $a] }
        set at [expr {max($at, $b)}]
    }
    if {$at < $hi} { lappend gaps [list $at $hi] }
    return $gaps
}

proc place_cell {inst x y half} {
    set width [[$inst getMaster] getWidth]
    set trials {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 orient site
        if {$y0 < $y - $half || $y1 > $y + $half} continue
        set lo [expr {max($x0, $x - $half)}]
        set hi [expr {min($x1, $x + $half)}]
        foreach gap [gaps $y0 $lo $hi] {
            lassign $gap a b
            set first [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
            for {set cx $first} {$cx + $width <= $b} {incr cx $site} {
                set distance [expr {abs($cx + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
                lappend trials [list $distance $cx $y0 $orient]
            }
        }
    }
    foreach trial [lsort -integer -index 0 $trials] {
        lassign $trial - cx cy orient
        $inst setOrient $orient
        $inst setLocation $cx $cy
        if {[pins_clear $inst]} {
            dict lappend ::taken $cy [list $cx [expr {$cx + $width}]]
            return [list $cx $cy $orient]
        }
    }
    return ""
}

# GROUPS
# Largest cells first, each at the free place nearest the point within the
# box; where the box is full, the point moves by whole boxes, nearest first.
set order {flop0 flop1 maj xor xnor aoi oai buf0 buf1 nand0 nand1 nor0 nor1 inv0 inv1 tie}
set moves {}
for {set mx -8} {$mx <= 8} {incr mx} {
    for {set my -8} {$my <= 8} {incr my} {
        if {abs($mx) + abs($my) <= 8} { lappend moves [list [expr {abs($mx) + abs($my)}] $mx $my] }
    }
}
set moves [lsort -integer -index 0 $moves]
set groups {}
set number 0

proc pin_centre_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_group {px py kind} {
    global block db order group_cells moves box_half taken number groups
    set prefix [format spare_%03d [expr {$number + 1}]]
    set created {}
    foreach name $order {
        set master [$db findMaster [dict get $group_cells $name]]
        if {$master eq "NULL"} { error "ECO 3: no master [dict get $group_cells $name]" }
        lappend created $name [odb::dbInst_create $block $master ${prefix}_$name]
    }
    set placed 0
    set most 0
    foreach move $moves {
        lassign $move - mx my
        set x [expr {$px + $mx * [dbu $box_half]}]
        set y [expr {$py + $my * [dbu $box_half]}]
        if {![on_rows $x $y]} continue
        set saved $taken
        set count 0
        foreach {name inst} $created {
            if {[place_cell $inst $x $y [dbu $box_half]] eq ""} break
            incr count
        }
        set most [expr {max($most, $count)}]
        if {$count == [llength $order]} { set placed 1; break }
        set taken $saved
    }
    if {!$placed} {
        foreach {name inst} $created { odb::dbInst_destroy $inst }
        utl::report "ECO 3: no room near ([format %.1f [um $px]], [format %.1f [um $py]]) um: at best $most of [llength $order] cells"
        return ""
    }
    incr number
    foreach {name inst} $created { $inst setPlacementStatus PLACED }

    # Ties: every input but the flops' clocks on the group's own tie-low net.
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [[dict get $created tie] findITerm L] connect $tie_net
    foreach {name inst} $created {
        if {$name eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            $iterm connect $tie_net
        }
    }

    # The group's box, and its region by the box's centre.
    set gx0 ""
    foreach {name inst} $created {
        set box [$inst getBBox]
        if {$gx0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gx0 gy0 gx1 gy1
        } else {
            set gx0 [expr {min($gx0, [$box xMin])}]
            set gy0 [expr {min($gy0, [$box yMin])}]
            set gx1 [expr {max($gx1, [$box xMax])}]
            set gy1 [expr {max($gy1, [$box yMax])}]
        }
    }
    set cx [expr {($gx0 + $gx1) / 2}]
    set cy [expr {($gy0 + $gy1) / 2}]
    set region [expr {$kind eq "ring" ? "ring" : [region_of $cx $cy]}]
    if {$kind eq "ring" && [region_of $cx $cy] ne "ring"} {
        utl::warn ECO 1 "$prefix stands outside the ring node box"
    }
    if {[um [expr {$gx1 - $gx0}]] > 2 * $box_half + 0.01 || [um [expr {$gy1 - $gy0}]] > 2 * $box_half + 0.01} {
        error "ECO 3: $prefix spans more than its box"
    }
    lappend groups [dict create name $prefix kind $kind region $region cx $cx cy $cy \
        width [expr {$gx1 - $gx0}] height [expr {$gy1 - $gy0}] tie ${prefix}_lo cells $created flops {}]
    return $prefix
}

foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point px py kind
    if {[place_group $px $py $kind] eq ""} {
        if {$kind eq "ring"} { error "ECO 3: no room for a ring node group near ([um $px], [um $py]) um" }
        utl::warn ECO 2 "no room for a group near ([um $px], [um $py]) um; the reach pass covers its cells"
    }
}

# REACH OF THE GROUPS AS PLACED
# A cell farther than the reach less half a micron from every group centre
# gets a group at the nearest room to it.
set centres [lmap group $groups { list [dict get $group cx] [dict get $group cy] }]
set far [far_cells $cover $centres [dbu [expr {$reach - 0.5}]]]
while {[llength $far]} {
    lassign [lindex $far 0] fx fy
    set name [place_group $fx $fy reach]
    if {$name eq ""} { error "ECO 3: no room for a group near the cell at ([um $fx], [um $fy]) um" }
    set group [lindex $groups end]
    set far [far_cells $far [list [list [dict get $group cx] [dict get $group cy]]] [dbu [expr {$reach - 0.5}]]]
}
utl::report "ECO 3: [llength $groups] groups, [expr {16 * [llength $groups]}] spare cells placed"

# LEAVES
# The leaves that may take a spare flop, by clock domain, from the plan's
# table, and each domain's quota of spare flops.
set open_leaves {}
set leaf_margin {}
set stream [open $::env(ECO_LEAVES)]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] ne "leaf"} continue
    lassign $line - net domain x y slew hold setup
    dict lappend open_leaves $domain [list $net [dbu $x] [dbu $y]]
    dict set leaf_margin $net [list $slew $hold $setup]
}
close $stream
if {[dict size $open_leaves] == 0} { error "ECO 3: no leaf in $::env(ECO_LEAVES)" }
set quotas {}
set stream [open $::env(ECO_QUOTAS)]
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    lassign $line - domain count
    dict set quotas $domain $count
}
close $stream

# Names in the table are plain; the database may hold them with escaped
# brackets.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "ECO 3: no net $name" }
    return $net
}

# What a spare flop's pin and branch do to its leaf, from the branch length
# d (um, flop to the centre of the leaf's sinks), fitted with a margin to
# the first trial layout: slew at SS 2 + 0.5 d ps, hold at FF 0.8 + 0.12 d ps
# and setup at SS 1.5 + 0.35 d ps. A leaf takes a flop where
# its slew stays at most 58 ps and its slacks at least 1.5 ps, and at most two
# flops; a leaf already used counts as 15 um farther, and none farther than
# 25 um is taken.
set leaf_use {}
set second_use [dbu 15.0]
set branch_limit [dbu 25.0]
proc effect {distance} {
    set d [um $distance]
    list [expr {2.0 + 0.5 * $d}] [expr {0.8 + 0.12 * $d}] [expr {1.5 + 0.35 * $d}]
}
proc fits {net distance} {
    lassign [dict get $::leaf_margin $net] slew hold setup
    lassign [effect $distance] more_slew less_hold less_setup
    expr {$slew + $more_slew <= 58.0 && $hold - $less_hold >= 1.5 && $setup - $less_setup >= 1.5}
}
proc use_leaf {domain net distance} {
    dict incr ::leaf_use $net
    lassign [dict get $::leaf_margin $net] slew hold setup
    lassign [effect $distance] more_slew less_hold less_setup
    dict set ::leaf_margin $net [list [expr {$slew + $more_slew}] [expr {$hold - $less_hold}] [expr {$setup - $less_setup}]]
    if {[dict get $::leaf_use $net] >= 2} {
        set kept [lmap leaf [dict get $::open_leaves $domain] { if {[lindex $leaf 0] eq $net} continue; set leaf }]
        dict set ::open_leaves $domain $kept
    }
}

# Every spare flop's clock pin, with its group's index and place.
set pending {}
set index 0
foreach group $groups {
    foreach name {flop0 flop1} {
        set clk [[dict get [dict get $group cells] $name] findITerm CLK]
        lassign [pin_centre_of $clk] fx fy
        lappend pending [list $index $name $fx $fy [expr {[dict get $group kind] eq "ring"}]]
    }
    incr index
}

proc assign {entry domain net distance} {
    lassign $entry index name
    set group [lindex $::groups $index]
    set clk [[dict get [dict get $group cells] $name] findITerm CLK]
    $clk connect [find_net $net]
    dict lappend group flops [list [dict get $group name]_$name $net $domain [format %.1f [um $distance]]]
    lset ::groups $index $group
    dict incr ::domain_count $domain
    use_leaf $domain $net $distance
}

# The nearest pair of a pending flop and an open leaf, over the given
# domains and flops; "" where none.
proc nearest {entries domains} {
    set best ""
    foreach entry $entries {
        lassign $entry index name fx fy
        foreach domain $domains {
            if {![dict exists $::open_leaves $domain]} continue
            foreach leaf [dict get $::open_leaves $domain] {
                lassign $leaf net lx ly
                set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
                if {$distance > $::branch_limit || ![fits $net $distance]} continue
                set cost [expr {$distance + ([dict exists $::leaf_use $net] ? $::second_use : 0)}]
                if {$best eq "" || $cost < [lindex $best 4]} { set best [list $distance $entry $domain $net $cost] }
            }
        }
    }
    return $best
}

# Ring node flops first, on ring_clk; then each domain's quota from the
# flops nearest to its leaves; then every other flop on the nearest open
# leaf of the core's domains.
set domain_count {}
set core_domains [concat $group_gates clk]
foreach entry [lmap entry $pending { if {![lindex $entry 4]} continue; set entry }] {
    set best [nearest [list $entry] ring_clk]
    if {$best eq ""} { error "ECO 3: no open ring_clk leaf for a ring node flop" }
    lassign $best distance entry domain net -
    assign $entry $domain $net $distance
}
set pending [lmap entry $pending { if {[lindex $entry 4]} continue; set entry }]
foreach domain $core_domains {
    if {![dict exists $quotas $domain]} continue
    while {([dict exists $domain_count $domain] ? [dict get $domain_count $domain] : 0) < [dict get $quotas $domain]} {
        set best [nearest $pending $domain]
        if {$best eq ""} { error "ECO 3: domain $domain has too few open leaves for its quota" }
        lassign $best distance entry domain net -
        assign $entry $domain $net $distance
        set pending [lmap other $pending { if {$other eq $entry} continue; set other }]
    }
}
set unreached {}
foreach entry $pending {
    set best [nearest [list $entry] $core_domains]
    if {$best eq ""} {
        lappend unreached $entry
        continue
    }
    lassign $best distance entry domain net -
    assign $entry $domain $net $distance
}

# LEAF BUFFERS
# Where no leaf within the rules lies within 25 um of a flop (the west strip
# holds only port registers and registers below enable gates), the group's
# flops that found none take a leaf of their own: a BUFx4 on the trunk net
# with the pin nearest the group, of the ungated clk tree or directly below a
# group gate, a net whose loads are all leaf buffers (buffers that clock
# registers), so the spare flops sit as deep in the tree as the registers
# around them. The buffer stands beside that pin, so the trunk gains a short
# branch, and its own net runs to the group; a BUFx12f drives a net longer
# than 50 um, a BUFx4 a shorter one.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![eco3_is_gate $master]
                && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}
proc is_trunk {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![eco3_is_repeater [$inst getMaster]]} { return 0 }
        set out [[lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0] getNet]
        if {$out eq "NULL" || ![clocks_registers $out]} { return 0 }
        incr loads
    }
    expr {$loads > 0}
}
set trunks {}
if {[llength $unreached]} {
    set queue [list [list [[$block findBTerm clk] getNet] clk]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net domain
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[is_trunk $net]} {
            lappend trunks [list $net $domain [lmap iterm [$net getITerms] { pin_centre_of $iterm }]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set next $domain
            if {[eco3_is_gate [$inst getMaster]]} {
                set gate [string map {\\ {}} [$inst getName]]
                if {$domain ne "clk" || $gate ni $group_gates || [[$iterm getMTerm] getName] ne "CLK"} continue
                set next $gate
            } elseif {![eco3_is_repeater [$inst getMaster]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next] }
            }
        }
    }
    if {![llength $trunks]} { error "ECO 3: no trunk net on the clk tree" }
}
set leaf_buffers {}
foreach index [lsort -unique -integer [lmap entry $unreached { lindex $entry 0 }]] {
    set group [lindex $groups $index]
    set gx [dict get $group cx]
    set gy [dict get $group cy]
    set best ""
    foreach trunk $trunks {
        lassign $trunk net domain places
        foreach place $places {
            lassign $place tx ty
            set distance [expr {abs($tx - $gx) + abs($ty - $gy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $domain $tx $ty] }
        }
    }
    lassign $best distance trunk trunk_domain tx ty
    set name eco3_spare_leaf_[string range [dict get $group name] 6 end]
    set master [expr {[um $distance] > 50.0 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set placed ""
    foreach move $moves {
        lassign $move - mx my
        set placed [place_cell $buffer [expr {$tx + $mx * [dbu $box_half]}] [expr {$ty + $my * [dbu $box_half]}] [dbu $box_half]]
        if {$placed ne ""} break
    }
    if {$placed eq ""} { error "ECO 3: no room for $name" }
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_clk]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $leaf
    foreach entry $unreached {
        lassign $entry other name_kind
        if {$other != $index} continue
        set clk [[dict get [dict get $group cells] $name_kind] findITerm CLK]
        $clk connect $leaf
        lassign [pin_centre_of $clk] fx fy
        dict lappend group flops [list [dict get $group name]_$name_kind [$leaf getName] $trunk_domain \
            [format %.1f [um [expr {abs([lindex $placed 0] - $fx) + abs([lindex $placed 1] - $fy)}]]]]
        dict incr domain_count $trunk_domain
    }
    lset groups $index $group
    lappend leaf_buffers [list $name [$trunk getName] [$leaf getName] \
        [format %.2f [um [lindex $placed 0]]] [format %.2f [um [lindex $placed 1]]] [format %.1f [um $distance]]]
    utl::report "ECO 3: leaf buffer $name on [$trunk getName] ($trunk_domain) for [dict get $group name], its nearest pin\
        [format %.1f [um $distance]] um away"
}
dict for {domain count} $domain_count { utl::report "ECO 3: $count spare flops on $domain" }

set records {}
foreach group $groups {
    set flops [dict get $group flops]
    utl::report "ECO 3: [dict get $group name] [dict get $group kind] point in [dict get $group region] at\
        ([format %.1f [um [dict get $group cx]]], [format %.1f [um [dict get $group cy]]]) um, flops on\
        [join [lmap flop $flops { format "%s (%s, %s um)" [lindex $flop 1] [lindex $flop 2] [lindex $flop 3] }] {, }]"
    lappend records [list [dict get $group name] [dict get $group kind] [dict get $group region] \
        [format %.2f [um [dict get $group cx]]] [format %.2f [um [dict get $group cy]]] \
        [format %.2f [um [dict get $group width]]] [format %.2f [um [dict get $group height]]] \
        [dict get $group tie] $flops]
}

# ROUTING
# The new tie nets and the leaf nets that gained a flop are routed; every
# other release 1.2 wire stays.
set touched {}
foreach record $records {
    dict set touched [lindex $record 7] 1
    foreach flop [lindex $record 8] { dict set touched [lindex $flop 1] 1 }
}
foreach buffer $leaf_buffers { dict set touched [lindex $buffer 1] 1 }
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::report "ECO 3: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco/eco3_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
if {![design_is_routed]} { error "ECO 3: nets are left unrouted" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set moved 0
set resized 0
dict for {name state} $start_cells {
    lassign $state master location
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO 3: release 1.2 cell $name is gone" }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location} { incr moved }
}
utl::report "ECO 3: release 1.2 cells moved $moved, resized $resized"
if {$moved || $resized} { error "ECO 3: release 1.2 cells moved or resized" }

# RECORDS
set stream [open $eco/eco3_groups.txt w]
foreach record $records { puts $stream $record }
close $stream
set stream [open $eco/eco3_leaf_buffers.txt w]
foreach buffer $leaf_buffers { puts $stream $buffer }
close $stream
set stream [open $eco/eco3_changed_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream
write_sdc -no_timestamp $eco/6_1_fill.sdc
write_db $eco/6_1_fill.odb
