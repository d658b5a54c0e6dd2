# SRAM ROLES
# window: lane -> parity -> instance; above: index -> instance; edge: instance.
# A macro that fits no role stops the flow.
proc sram_roles {} {
    set roles [dict create window {} above {} edge {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "fakeram_256x128" && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_win_(even|odd)\.u_ram$} $name -> lane parity]} {
            dict set roles window $lane $parity $inst
        } elseif {$master eq "fakeram_256x128" && [regexp {^u_fill\.g_above\\?\[(\d+)\\?\]\.u_above\.u_ram$} $name -> index]} {
            dict set roles above $index $inst
        } elseif {$master eq "fakeram7_64x256" && $name eq "u_fill.u_edge.u_ram"} {
            dict set roles edge $inst
        } else {
            error "floorplan: no role for macro $name ($master)"
        }
    }
    if {[dict size [dict get $roles window]] != 5 || [dict size [dict get $roles above]] != 3
        || [dict get $roles edge] eq ""} {
        error "floorplan: expected 10 window macros, 3 line-buffer macros and the edge store"
    }
    return $roles
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# REGIONS
# Rectangles {x0 y0 x1 y1} in um, taken from the placed macros: the west strip
# (port registers and line buffer), each lane's channel between its macros, the
# control centre, the two row gaps and the north and south bands.
proc floorplan_regions {} {
    set roles [sram_roles]
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        ord::dbu_to_microns $value
    }] left bottom right top
    set tiles_left [lindex [box_um [dict get $roles above 0]] 2]

    set regions [dict create west_strip [list $left $bottom $tiles_left $top]]
    dict for {lane macros} [dict get $roles window] {
        lassign [box_um [dict get $macros even]] - y0 x0 y1
        set x1 [lindex [box_um [dict get $macros odd]] 0]
        dict set regions lane$lane [list $x0 $y0 $x1 $y1]
    }
    lassign [box_um [dict get $roles above 0]] - top_row_bottom - top_row_top
    lassign [box_um [dict get $roles above 1]] - middle_bottom - middle_top
    lassign [box_um [dict get $roles above 2]] - bottom_row_bottom - bottom_row_top
    set lane2_left [lindex [box_um [dict get $roles window 2 even]] 0]
    dict set regions control [list $tiles_left $middle_bottom $lane2_left $middle_top]
    dict set regions gap_upper [list $tiles_left $middle_top $right $top_row_bottom]
    dict set regions gap_lower [list $tiles_left $bottom_row_top $right $middle_bottom]
    dict set regions band_north [list $tiles_left $top_row_top $right $top]
    dict set regions band_south [list $tiles_left $bottom $right $bottom_row_bottom]
    return $regions
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# DENSITY
# Placed cell area over the row area of each region, cells counted by their
# centre. Returns the highest density in percent.
proc report_region_density {{limit 75.0}} {
    set regions [floorplan_regions]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        lappend rows [box_um $row]
    }
    dict for {name box} $regions {
        dict set capacity $name [tcl::mathop::+ 0.0 {*}[lmap row $rows { overlap $row $box }]]
        dict set used $name 0.0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box_um $inst] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict for {name box} $regions {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                dict set used $name [expr {[dict get $used $name] + ($x1 - $x0) * ($y1 - $y0)}]
                break
            }
        }
    }
    set worst 0.0
    utl::report [format "%-12s %-32s %10s %10s %8s" region box rows_um2 cells_um2 density]
    dict for {name box} $regions {
        set density [expr {[dict get $capacity $name] > 0 ? 100 * [dict get $used $name] / [dict get $capacity $name] : 0.0}]
        set worst [expr {max($worst, $density)}]
        utl::report [format "%-12s %-32s %10.0f %10.0f %7.1f%%%s" $name [lmap value $box { format %.1f $value }] \
            [dict get $capacity $name] [dict get $used $name] $density [expr {$density > $limit ? "  over $limit%" : ""}]]
    }
    return $worst
}
