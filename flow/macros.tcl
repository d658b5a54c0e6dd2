set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

source [file join [file dirname [info script]] regions.tcl]
set roles [sram_roles]
set window [dict get $roles window]
set above [dict get $roles above]
set edge [dict get $roles edge]

# SIZES
set sram_width [ord::dbu_to_microns [[[dict get $above 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $above 0] getMaster] getHeight]]
set edge_width [ord::dbu_to_microns [[$edge getMaster] getWidth]]
set edge_height [ord::dbu_to_microns [[$edge getMaster] getHeight]]
set row_gap 20.0                                     ;# between tile rows
set port_strip 7.02                                  ;# port registers along the west edge
set line_buffer_left [expr {$core_left + $port_strip}]
set tiles_left [expr {$line_buffer_left + $sram_width}]
set tile_width [expr {($core_right - $tiles_left) / 2}]
set band [expr {($core_top - $core_bottom - 3 * $sram_height - 2 * $row_gap) / 2}]

# Bottom left corner of each tile, by column (0 west, 1 east) and row (0 bottom)
foreach column {0 1} {
    foreach row {0 1 2} {
        dict set tile_origin $column $row [list [expr {$tiles_left + $column * $tile_width}] \
            [expr {$core_bottom + $band + $row * ($sram_height + $row_gap)}]]
    }
}

# LANE TILES
# A tile is a lane's two window macros, pins facing each other across the
# lane's channel: the even macro mirrored at the tile's west side, the odd one
# at its east side. Tiles of the two columns meet back to back.
set lane_tiles {0 {0 2} 1 {1 2} 2 {1 1} 3 {0 0} 4 {1 0}}
dict for {lane tile} $lane_tiles {
    lassign [dict get $tile_origin {*}$tile] x y
    place_macro -macro_name [[dict get $window $lane even] getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $tile_width - $sram_width}]
    place_macro -macro_name [[dict get $window $lane odd] getName] -location [list $x $y] -orientation R0
}

# LINE BUFFER
# A0 to A2 stand in the west strip beside the tile rows, top to bottom, pins
# facing the port registers.
dict for {index inst} $above {
    lassign [dict get $tile_origin 0 [expr {2 - $index}]] x y
    place_macro -macro_name [$inst getName] -location [list $line_buffer_left $y] -orientation R0
}

# EDGE STORE
# It takes the east end of the control centre, back to back with lane 2's even
# macro, pins facing the sorter and expansion logic.
lassign [dict get $tile_origin 1 1] x y
set x [expr {$x - $edge_width}]
set y [expr {$y + ($sram_height - $edge_height) / 2}]
place_macro -macro_name [$edge getName] -location [list $x $y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
