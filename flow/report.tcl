# Worst setup and hold slack and setup TNS at each corner
proc report_slack {when} {
    foreach scene [sta::scenes] {
        utl::report [format "%-5s setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps %s" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] $when]
    }
}

# Placed cells, their area, utilization and SLVT share. Taps count toward
# utilization but are no placed cells; fill and decap cells count for neither.
proc report_cells {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    utl::report [format "Placed cells %d, cell area %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
        $cells $cell_area [expr {100 * ($cell_area + $fixed_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
}
