if {![info exists ::env(FAULT_COPY)] || $::env(FAULT_COPY) ne "yes"} {
    error "floating_input writes the database in place, so it runs only on a copy (FAULT_COPY=yes)"
}
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# FIRST UNUSED SPARE NAND2
# Unused means the output is on no net or is the only pin of its net.
set nands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d{3}_nand\d$} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "NAND2x1_ASAP7_75t_L"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        lappend nands [$inst getName]
    }
}
if {[llength $nands] == 0} {
    error "no unused spare NAND2 in $database"
}
set inst [$block findInst [lindex [lsort $nands] 0]]

# DISCONNECT
set pin ""
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin $iterm
        break
    }
}
if {$pin eq ""} {
    error "[$inst getName] has no connected input"
}
set net [$pin getNet]
$pin disconnect
puts "disconnected [$inst getName]/[[$pin getMTerm] getName] from [$net getName]"

write_db $database
puts "wrote $database"
