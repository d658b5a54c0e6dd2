source [file join [file dirname [info script]] stage_load.tcl]

# LANE STAGES
# Each stage is named by the datapath registers at its end. The pair registers
# that the SRAM reads load are the start of selection, so the read stages stay
# out of the table.
set stage_ends {
    selection {tap_even_s1 tap_odd_s1}
    "stage 1" {along_even_s2 along_odd_s2}
    "stage 2" {predict_s3}
    "stage 3" {gap_s4}
    "stage 4" {cost}
}
set share_limit 0.10
set clock [get_clocks clk]
set period [get_property $clock period]

# REGISTERS BY LANE AND STAGE
set registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^g_lane\[(\d+)\][./]u_lane[./]u_datapath[./]([a-z_0-9]+)\[} $name -> lane register]} continue
    dict for {label names} $stage_ends {
        if {$register in $names} { dict lappend registers [list $lane $label] $cell }
    }
}
set lanes [lsort -integer -unique [lmap key [dict keys $registers] { lindex $key 0 }]]
if {[llength $lanes] < 2} {
    error "datapath registers found in lanes {$lanes} only"
}

# WORST PATH OF EACH LANE STAGE
set failures {}
set counts {}
set worst {}
foreach lane $lanes {
    foreach label [dict keys $stage_ends] {
        set key [list $lane $label]
        if {![dict exists $registers $key]} {
            error "lane $lane has no registers of $label ([dict get $stage_ends $label])"
        }
        dict lappend counts $label [llength [dict get $registers $key]]
        set ends [find_timing_paths -path_delay max -to [dict get $registers $key] \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            error "lane $lane $label: no timed path"
        }
        set path [lindex $ends 0]
        set start [get_property $path startpoint]
        if {![get_property $start is_port]
            && ([get_property [$start instance] is_memory] || [get_property [$start instance] is_macro])} {
            lappend failures "lane $lane $label starts at the macro pin [get_full_name $start]"
        }
        set time [expr {$period - [get_property $path slack]}]
        dict set worst $lane $label $time
        if {![dict exists $worst all $label] || $time > [lindex [dict get $worst all $label] 0]} {
            dict set worst all $label [list $time $lane [get_full_name $start] \
                                          [get_full_name [get_property $path endpoint]]]
        }
    }
}

# TABLE
# A stage's time is the period less its worst slack: the cycle it would need
# alone, with setup, uncertainty and clock skew.
puts [format "stage balance, %s, %s corner, %s mode, period %.1f ps" $stage $corner $mode $period]
set header [format "%-10s" stage]
foreach lane $lanes { append header [format " %8s" "lane $lane"] }
puts "$header    worst  registers  worst path"
set times {}
dict for {label names} $stage_ends {
    set line [format "%-10s" $label]
    foreach lane $lanes { append line [format " %8.1f" [dict get $worst $lane $label]] }
    lassign [dict get $worst all $label] time lane start end
    lappend times $time
    set sizes [lsort -unique [dict get $counts $label]]
    if {[llength $sizes] != 1} {
        lappend failures "$label has [join [dict get $counts $label] {, }] registers in lanes $lanes"
    }
    puts [format "%s %8.1f  %9s  lane %s %s -> %s" $line $time [join $sizes /] $lane $start $end]
}

set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
set limit [expr {$share_limit * $period}]
foreach failure $failures { puts "FAIL $failure" }
if {$spread > $limit} {
    puts [format "FAIL stage spread %.1f ps over %.1f ps" $spread $limit]
    exit 1
}
puts [format "%s stage spread %.1f ps within %.1f ps" [expr {[llength $failures] ? "FAIL" : "PASS"}] $spread $limit]
exit [expr {[llength $failures] > 0}]
