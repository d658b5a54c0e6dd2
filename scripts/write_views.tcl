proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set stage [setting STAGE place]
set results [setting FLOW_RESULTS build/flow/results/asap7/fassaite_armc/base]
set check_dir [setting CHECK_DIR build/checks/$stage]
file mkdir $check_dir

set databases {place 3_place cts 4_cts route 5_route final 6_final}
if {![dict exists $databases $stage]} {
    error "unknown stage '$stage': one of [dict keys $databases]"
}
set database [setting DATABASE $results/[dict get $databases $stage].odb]
if {![file isfile $database]} {
    error "no database $database for stage $stage"
}
read_db $database
write_def $check_dir/fassaite_armc.def

# Cells with supply pins alone (taps, fill, decap) have no simulation model, so
# they are taken out before the netlist is written. The database stays as it is.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $check_dir/fassaite_armc.v
puts "wrote $check_dir/fassaite_armc.def and .v from $database, $removed physical cells left out of the netlist"
