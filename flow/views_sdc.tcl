set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# Both corners' extractions of the routed block, so that the port budgets
# count from the register nearest the routed tree's mean arrival.
foreach {corner suffix} {slow ss fast ff} {
    read_spef -corner $corner $views/${design}_$suffix.spef
}

# CONSTRAINTS
# The mode's own file against the built tree, driving cell included.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set written $views/${design}_$mode.sdc
write_sdc $written

# The writer's own lines name the tool and every library file, which the
# partition has no use for; a line that names the mode and run takes their place.
set in [open $written]
set lines [split [read $in] \n]
close $in
set out [open $written w]
puts $out "# Constraints of mode $mode as the block was closed, written by make views from the routed database of run $::env(VIEWS_RUN)"
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    puts $out $line
}
close $out
