set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Centre of the track of this layer nearest to the given place, in um
proc on_track {layer_name axis place} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set index [expr {round(([ord::microns_to_dbu $place] - $origin) / double($step))}]
    return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

proc min_width {layer_name} {
    ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]
}

# PIN ORDER
# Each line of the pin-order file is a port or a bus range such as
# win_data[255:0], whose bits follow in that order.
set west_pins {}
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend west_pins "$bus\[$bit\]"
        }
    } elseif {[regexp {^\w+$} $line]} {
        lappend west_pins $line
    } else {
        error "pin order: cannot read '$line'"
    }
}
close $order_file

# EDGES
# Every signal port sits on exactly one edge: the pin-order file gives the
# west edge, the ring ports go north and the scan ports south.
set north_pins {}
set south_pins {scan_en}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend ports $name
    if {[string match ring_* $name]} { lappend north_pins $name }
}
set north_pins [lsort -dictionary $north_pins]
foreach chain [lsort -integer [lmap name [lsearch -all -inline -glob $ports scan_in*] {
    regsub {scan_in\[(\d+)\]} $name {\1}
}]] {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set placed [concat $west_pins $north_pins $south_pins]
foreach name $ports {
    if {[lsearch -exact $placed $name] < 0} { error "pins: port $name has no edge" }
}
foreach name $placed {
    if {[lsearch -exact $ports $name] < 0} { error "pins: $name is no port of the design" }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "pins: a port is named twice" }

set pin_depth 0.3                                    ;# half a pin's length into the die

# WEST EDGE
# About 700 pins share the whole edge at one pitch, alternating between M4 and
# M6, so each layer carries a pin every two pitches.
set pitch [expr {$die_height / [llength $west_pins]}]
set index 0
foreach name $west_pins {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track $layer y [expr {$die_height - ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $pin_depth $y] -pin_size [list [expr {2 * $pin_depth}] [min_width $layer]]
    incr index
}
utl::report "West edge: [llength $west_pins] pins at a pitch of [format %.3f $pitch] um"

# NORTH EDGE
# The ring ports stand together at the middle, above the ring node.
set ring_pitch 1.0
set x [expr {$die_width / 2 - ([llength $north_pins] - 1) * $ring_pitch / 2}]
set index 0
foreach name $north_pins {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer x $x] [expr {$die_height - $pin_depth}]] \
        -pin_size [list [min_width $layer] [expr {2 * $pin_depth}]]
    set x [expr {$x + $ring_pitch}]
    incr index
}

# SOUTH EDGE
# Scan enable, then each chain's input and output side by side, west to east.
set pitch [expr {$die_width / [llength $south_pins]}]
set index 0
foreach name $south_pins {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set x [on_track $layer x [expr {($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $pin_depth] -pin_size [list [min_width $layer] [expr {2 * $pin_depth}]]
    incr index
}
