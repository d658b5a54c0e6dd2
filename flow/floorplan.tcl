set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
# The west edge must be exactly twice the north edge.
set north [ord::dbu_to_microns [$die dx]]
set west [ord::dbu_to_microns [$die dy]]
if {[$die dy] != 2 * [$die dx]} {
    error "floorplan: west edge $west um is not twice the north edge $north um"
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
utl::report "Die $north x $west um, core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um, [llength [$block getRows]] rows"

# CELLS BY UNIT
# Unit cells carry the unit's path, as synthesis keeps the units apart.
set units {}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {![regexp {^((?:g_lane\\?\[\d+\\?\]\.)?u_[a-z]+)\.} [$inst getName] -> unit]} { set unit top }
    dict incr units $unit
}
dict for {unit count} [lsort -stride 2 -index 0 $units] {
    utl::report [format "Cells of %-20s %7d" $unit $count]
}

# STARTING UTILIZATION
# Cells and macros over the core, before scan flops and repair add area.
utl::report [format "Cells %d, %.0f um2 (%.1f%% SLVT); macros %.0f um2; utilization %.1f%%" \
    $cells $cell_area [expr {100.0 * $slvt / $cells}] $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
