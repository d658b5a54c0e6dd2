if {![info exists ::env(FAULT_COPY)] || $::env(FAULT_COPY) ne "yes"} {
    error "remove_ring_group writes the database in place, so it runs only on a copy (FAULT_COPY=yes)"
}
source [file join [file dirname [info script]] .. .. eco eco3 clock_leaves.tcl]
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# GROUPS BY ROOT
# A group counts as a ring group when both its flops are clocked from ring_clk.
set roots [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d{3})_flop\d$} [$inst getName] -> prefix]} continue
    set net [[$inst findITerm CLK] getNet]
    set root ""
    if {$net ne "NULL"} { set root [lindex [eco3_chain $net] 1] }
    dict lappend roots $prefix $root
}
set target ""
foreach prefix [lsort [dict keys $roots]] {
    if {[lsort -unique [dict get $roots $prefix]] eq "ring_clk"} {
        set target $prefix
        break
    }
}
if {$target eq ""} {
    error "no spare group with both flops on ring_clk in $database"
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
