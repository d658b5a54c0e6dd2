source [file join [file dirname [info script]] .. eco3 clock_leaves.tcl]

proc plain {name} { string map {\\ ""} $name }

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# One line for each cell, each signal pin with its net and the number of
# other pins and ports on that net, and each flop's clock chain.
set lines [list "database $::env(DATABASE)"]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set box [$inst getBBox]
    lappend lines [format "cell %s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "out" : "in"}]
        if {$net eq "NULL"} {
            lappend lines "pin $name [$mterm getName] $direction - 0"
            continue
        }
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        lappend lines "pin $name [$mterm getName] $direction [plain [$net getName]] $others"
        if {[$mterm getName] eq "CLK"} {
            lassign [eco3_chain $net] chain root
            set chain [lmap gate $chain { plain $gate }]
            set gates [expr {[llength $chain] ? [join $chain >] : "-"}]
            lappend lines "clock $name [plain [$net getName]] [expr {$root eq "" ? "-" : $root}] $gates"
        }
    }
}
if {[llength $lines] == 1} {
    error "no spare cells in $::env(DATABASE)"
}

set stream [open $::env(OUT).new w]
puts $stream [join $lines \n]
close $stream
file rename -force $::env(OUT).new $::env(OUT)
puts "spare cells: [llength $lines] lines written to $::env(OUT)"
