source [file join [file dirname [info script]] stage_load.tcl]

set load_limit 24

# Sinks of a driver pin, seen through buffers and inverters that repair added
proc sinks {driver} {
    set found {}
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} { return {} }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[sinks $output]
            }
        } else {
            lappend found $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend found $port }
    }
    return $found
}

# COPIES
# Broadcast register copies are named *_dup<n> in the lanes and the sorter;
# the issue register of each lane is one copy of the expansion's candidate.
set copies {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^((?:g_lane\[\d+\][./]u_lane|u_sorter)[./].*?_dup\d+)(\[|\$|$)} $name -> copy]
        || [regexp {^(u_expand[./]g_issue\[\d+\][./]u_issue[./]iss)\[} $name -> copy]} {
        dict lappend copies $copy $cell
    }
}
foreach unit {u_sorter u_expand g_lane} {
    if {[llength [lsearch -all -glob [dict keys $copies] $unit*]] == 0} {
        error "no duplicated registers found in $unit"
    }
}

# TABLE
puts "duplicated registers, $stage, limit $load_limit loads a flop"
puts [format "%-60s %5s %5s %6s %5s  %s" copy bits pins loads scan "worst bit"]
set worst 0
set over 0
foreach copy [lsort -dictionary [dict keys $copies]] {
    set most -1
    set most_pins 0
    set most_scan 0
    set worst_bit ""
    foreach cell [dict get $copies $copy] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} {
            error "[get_full_name $cell] has [llength $outputs] outputs"
        }
        set loads [sinks $outputs]
        set scan [llength [lsearch -all -glob [lmap pin $loads { get_full_name $pin }] */SI]]
        if {[llength $loads] > $most} {
            set most [llength $loads]
            set most_pins [llength [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]]
            set most_scan $scan
            set worst_bit [get_full_name $cell]
        }
    }
    if {$most == 0} {
        error "$copy drives nothing"
    }
    set flag ""
    if {$most > $load_limit} {
        set flag "  FAIL"
        incr over
    }
    set worst [expr {max($worst, $most)}]
    puts [format "%-60s %5d %5d %6d %5d  %s%s" $copy [llength [dict get $copies $copy]] $most_pins $most $most_scan \
              [string range $worst_bit [string length $copy] end] $flag]
}

puts "copies [dict size $copies], most loads $worst"
if {$over > 0} {
    puts "FAIL $over copies drive more than $load_limit loads"
    exit 1
}
puts "PASS every copy drives at most $load_limit loads"
