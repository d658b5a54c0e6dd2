proc eco3_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "ECO 3: $name is not set" }
    return $default
}

# The kit's sequential libraries give the clock gates' clock arcs a condition
# on the enable, which the timer then drops from the clock path in some
# states; the copy without it times the arc in every state.
proc eco3_unconditional_gates {lib work} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {$count == 0} { error "ECO 3: no clock gate condition in $lib" }
    set copy [file join $work [file tail $lib]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}

proc eco3_libraries {corner work} {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set dir [eco3_setting PLATFORM_DIR]/lib/NLDM
    file mkdir $work
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob -nocomplain $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
            if {[llength $found] == 0} { error "ECO 3: no $group $vt library at $process" }
            foreach lib $found {
                if {$group eq "SEQ"} { set lib [eco3_unconditional_gates $lib $work] }
                read_liberty $lib
            }
        }
    }
    read_liberty $dir/fakeram_256x128.lib
    read_liberty $dir/fakeram7_64x256.lib
}

# The platform's via resistances, kilohm in its RC file, set on the cut
# layers in ohm, which the extractor reads.
proc eco3_via_resistance {} {
    set stream [open [eco3_setting PLATFORM_DIR]/setRC.tcl]
    set text [read $stream]
    close $stream
    set tech [ord::get_db_tech]
    set count 0
    foreach {- layer value} [regexp -all -inline {set_layer_rc -via (V\d+) -resistance (\S+)} $text] {
        [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
        incr count
    }
    if {$count == 0} { error "ECO 3: no via resistance in the platform's RC file" }
}

proc eco3_extract {spef} {
    eco3_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [eco3_setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $spef
}

proc eco3_constraints {sdc} {
    if {![file isfile $sdc]} { error "ECO 3: no SDC $sdc" }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# A DEF is read over the platform's technology, cell and macro abstracts.
proc eco3_read_layout {layout} {
    if {[file extension $layout] ne ".def"} {
        read_db $layout
        return
    }
    set dir [eco3_setting PLATFORM_DIR]/lef
    read_lef $dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $dir/fakeram_256x128.lef
    read_lef $dir/fakeram7_64x256.lef
    read_def $layout
}

# One corner and one mode a session, in sign-off's order: the libraries of
# every threshold voltage, the layout, the parasitics that eco3_extract wrote
# in a session of its own, then the constraints with every clock propagated.
proc eco3_timing {layout spef corner sdc work} {
    eco3_libraries $corner $work
    eco3_read_layout $layout
    read_spef $spef
    eco3_constraints $sdc
}
