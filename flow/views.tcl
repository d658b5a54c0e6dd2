set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the partition.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $results/6_final.odb

# CONSTRAINTS
# The functional mode against the built tree. The boundary's driving cell is
# left out, because a timing model counts it into every arc.
rename set_driving_cell boundary_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename boundary_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# TIMING MODEL
write_timing_model -library_name ${design}_[string tolower $process] \
    $views/${design}_[string tolower $process].lib

# NETLIST, PARASITICS, CONSTRAINTS AND ABSTRACT
# Written once, in the slow session.
if {$corner eq "slow"} {
    file copy -force $results/6_final.v $views/$design.v
    file copy -force $results/6_final.spef $views/$design.spef
    write_sdc -no_timestamp $views/$design.sdc
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
