if {![info exists ::env(FAULT_COPY)] || $::env(FAULT_COPY) ne "yes"} {
    error "used_floating_input writes the database in place, so it runs only on a copy (FAULT_COPY=yes)"
}
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# FIRST USED SPARE INPUT
# A used cell drives a load. Its first input on a net that keeps another
# load is taken, so that only the floating pin is wrong.
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d{3}_} [$inst getName]] && ![string match *_tie [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set pin ""
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[string match spare_*_lo [$net getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 3} continue
        set pin $iterm
        break
    }
    if {$pin ne ""} break
}
if {$pin eq ""} {
    error "no used spare cell with an input on a shared net in $database"
}

# DISCONNECT
set net [$pin getNet]
$pin disconnect
puts "disconnected [[$pin getInst] getName]/[[$pin getMTerm] getName] from [$net getName]"

write_db $database
puts "wrote $database"
