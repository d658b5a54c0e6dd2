source [file join [file dirname [info script]] regions.tcl]

# GRID
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# REGIONS
# Row area of each region before placement.
report_region_density

write_def $::env(RESULTS_DIR)/2_floorplan.def
