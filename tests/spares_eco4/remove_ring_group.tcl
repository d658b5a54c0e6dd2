if {![info exists ::env(FAULT_COPY)] || $::env(FAULT_COPY) ne "yes"} {
    error "remove_ring_group writes the database in place, so it runs only on a copy (FAULT_COPY=yes)"
}
source [file join [file dirname [info script]] .. .. eco eco3 clock_leaves.tcl]
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# UNUSED RING GROUPS
# The group to remove has both flops on ring_clk and neither flop's QN on a
# load. Removing a ring group whose flops ECO 4 uses would leave the unused
# ring_clk flops in place, and the quota would still hold.
set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d{3})_flop\d$} [$inst getName] -> prefix]} continue
    set clock [[$inst findITerm CLK] getNet]
    set root ""
    if {$clock ne "NULL"} { set root [lindex [eco3_chain $clock] 1] }
    set output [[$inst findITerm QN] getNet]
    set loads 0
    if {$output ne "NULL"} { set loads [expr {[llength [$output getITerms]] + [llength [$output getBTerms]] - 1}] }
    dict lappend flops $prefix [expr {$root eq "ring_clk" && $loads == 0}]
}
set target ""
foreach prefix [lsort [dict keys $flops]] {
    if {[lsort -unique [dict get $flops $prefix]] eq "1"} {
        set target $prefix
        break
    }
}
if {$target eq ""} {
    error "no spare group with two unused ring_clk flops in $database"
}

# REMOVAL
set removed {}
foreach inst [$block getInsts] {
    if {[string match ${target}_* [$inst getName]]} { lappend removed $inst }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
set tie_net [$block findNet ${target}_lo]
if {$tie_net ne "NULL"} {
    odb::dbNet_destroy $tie_net
}
puts "removed group $target: [llength $removed] cells and net ${target}_lo"

write_db $database
puts "wrote $database"
