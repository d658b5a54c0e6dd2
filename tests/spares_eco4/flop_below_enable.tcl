if {![info exists ::env(FAULT_COPY)] || $::env(FAULT_COPY) ne "yes"} {
    error "flop_below_enable writes the database in place, so it runs only on a copy (FAULT_COPY=yes)"
}
source [file join [file dirname [info script]] .. .. eco eco3 clock_leaves.tcl]
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# UNUSED SPARE FLOP
# The first unused spare flop directly below a group gate alone, so that the
# move changes its chain rather than a chain that is already wrong. Unused
# means its QN is on no load.
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d{3}_flop\d$} [$inst getName]]} { lappend names [$inst getName] }
}
set flop ""
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [eco3_chain $net] chain root
    if {[llength $chain] == 1 && [string match *.u_icg [lindex $chain 0]]} {
        set flop $inst
        set old_net $net
        break
    }
}
if {$flop eq ""} {
    error "no unused spare flop directly below a group gate in $database"
}

# NEAREST ENABLE LEAF
# Distance to a leaf is to its nearest register.
lassign [centre $flop] fx fy
set best ""
foreach leaf [eco3_clock_leaves] {
    lassign $leaf net chain root registers
    if {[lsearch -glob $chain {*clockgate$_*}] < 0} continue
    foreach name $registers {
        lassign [centre [$block findInst $name]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $chain] }
    }
}
if {$best eq ""} {
    error "no clock leaf below an enable gate in $database"
}
lassign $best distance net_name chain

# MOVE
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [$block findNet $net_name]
puts [format "moved %s/CLK from %s to %s (below %s), %.2f um from its nearest register" \
    [$flop getName] [$old_net getName] [string map {\\ ""} $net_name] [string map {\\ ""} [join $chain { > }]] [ord::dbu_to_microns [expr {round($distance)}]]]

write_db $database
puts "wrote $database"
