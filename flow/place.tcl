source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] report.tcl]

# SETUP REPAIR
# Ideal clocks and placement parasitics; hold waits for the clock tree. The
# port buffers are put back where placement folded them into logic, and kept.
report_slack "before repair"
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]
utl::report "Port buffers put back: [keep_port_buffers]"
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# CELLS AND TIMING
# Slow and fast corner, placement parasitics, ideal clocks.
report_cells
report_slack "after repair"

# Unit of a pin: the path of the kept module its cell lies in
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^((?:g_lane\\?\[\d+\\?\]\.)?u_[a-z]+)\.} $name -> unit]} { return $unit }
    expr {[get_property $pin is_port] ? "port" : "top"}
}

proc report_path {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells_on_path {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} { dict set cells_on_path [get_full_name [$pin instance]] 1 }
    }
    set depth [expr {[dict size $cells_on_path] - ![get_property $start is_port] - ![get_property $end is_port]}]
    utl::report [format "%8.1f %5d  %-16s %-16s %s -> %s" [get_property $path slack] \
        $depth [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

# The worst path to each of the 40 worst endpoints, with its units and the
# number of cells it passes, then the worst path that ends in each unit
set header [format "%8s %5s  %-16s %-16s %s" slack depth from_unit to_unit "startpoint -> endpoint"]
utl::report $header
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 39] {
    report_path $path
}
utl::report "Worst path into each unit"
utl::report $header
set seen {}
foreach path $paths {
    set unit [unit_of [get_property $path endpoint]]
    if {[dict exists $seen $unit]} continue
    dict set seen $unit 1
    report_path $path
}

# REGIONS
report_region_density

write_def $::env(RESULTS_DIR)/3_place.def
