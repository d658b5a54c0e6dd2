source [file join [file dirname [info script]] .. constraints func.sdc]

# LANE STAGE TARGETS
# Repair stops once a path meets the clock, so the three lane stages that need
# repair would end near the period while selection (about 550 ps) and stage 1
# (about 600 ps) keep their own speed. Holding stages 2 to 4 to 600 ps during
# layout keeps every lane stage within 10% of the period of the others. The
# sign-off constraints time these paths at the full period.
set stage_target 600
set stage_ends {}
foreach cell [all_registers -cells] {
    if {![regexp {^g_lane\[\d+\][./]u_lane[./]u_datapath[./](predict_s3|gap_s4|cost)\[} [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend stage_ends $pin }
    }
}
if {[llength $stage_ends] != 875} {
    error "lane stage targets: [llength $stage_ends] register inputs found, 875 expected"
}
set_max_delay $stage_target -to $stage_ends
