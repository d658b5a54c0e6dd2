proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set stage [setting STAGE place]
set corner [setting CORNER slow]
set mode [setting MODE func]
set results [setting FLOW_RESULTS build/flow/results/asap7/fassaite_armc/base]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set check_dir [setting CHECK_DIR build/checks/$stage]
file mkdir $check_dir

# DATABASE
set databases {place 3_place cts 4_cts route 5_route final 6_final}
if {![dict exists $databases $stage]} {
    error "unknown stage '$stage': one of [dict keys $databases]"
}
set database [setting DATABASE $results/[dict get $databases $stage].odb]
if {![file isfile $database]} {
    error "no database $database for stage $stage"
}
read_db $database

# LIBRARIES
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
    error "unknown corner '$corner': one of [dict keys $corners]"
}
set library_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_[dict get $corners $corner]_nldm_2*.lib*]
    }
}
# The SRAM macros have a typical view only, used at both corners.
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x256.lib
foreach library $libraries {
    read_liberty $library
}

# CONSTRAINTS
# After the tree the port budgets count from the mean clock arrival, as in
# sign-off, and every clock is propagated.
set sdc [setting SDC [setting SDC_DIR constraints]/$mode.sdc]
if {![file isfile $sdc]} {
    error "no SDC $sdc for mode $mode"
}
set clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform/setRC.tcl
if {$stage in {place cts}} {
    estimate_parasitics -placement
} else {
    set spef $check_dir/$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

puts "loaded $database, $corner corner, $mode mode"
