source [file join [file dirname [info script]] timing.tcl]

# The session's loading: this ECO's, or for comparison the ECO 2 repair
# session's or the measurement session's.
set loader [eco3_setting LOADER eco3]
set corner [eco3_setting CORNER]
set mode [eco3_setting MODE]
set layout [eco3_setting LAYOUT]
if {$loader eq "eco3"} {
    eco3_timing $layout [eco3_setting SPEF] $corner [eco3_setting SDC] [eco3_setting WORK]
} elseif {$loader eq "repair"} {
    set lib_dir [eco3_setting PLATFORM_DIR]/lib/NLDM
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] { read_liberty $lib }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_db $layout
    set ::clock_tree_built 1
    read_sdc [eco3_setting SDC]
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$loader eq "measure"} {
    set ::env(DATABASE) $layout
    set ::env(CHECK_DIR) [eco3_setting WORK]
    source [file join [file dirname [info script]] .. .. scripts stage_load.tcl]
} else {
    error "ECO 3: unknown loader $loader"
}
set out [open [eco3_setting OUT] w]
puts $out "# loader $loader corner $corner mode $mode layout $layout"

# The worst slack at each endpoint listed, in ps (the libraries' unit).
set stream [open [eco3_setting ENDPOINTS]]
foreach line [split [read $stream] \n] {
    lassign $line kind pin
    if {$kind eq ""} continue
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        puts $out [list end $kind $pin missing]
        continue
    }
    set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
    puts $out [list end $kind $pin [format %.2f [get_property $found $property]]]
}
close $stream
close $out
