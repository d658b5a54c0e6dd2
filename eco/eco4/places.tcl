# Places of the spare cells that ECO 4 connects and of every pin on their
# nets, in um, for the map's tables.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain {name} { string map {\\ ""} $name }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
}
set out [open $::env(OUT) w]
set nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[string match spare_*_lo [$net getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set used 1
        dict set nets [$net getName] $net
    }
    if {$used} { puts $out [list cell [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]] }
}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $out [list pin [plain $name] [plain [$inst getName]] [[$iterm getMTerm] getName] \
            [expr {[$iterm isOutputSignal] ? "out" : "in"}] {*}[centre $inst]]
    }
    foreach bterm [$net getBTerms] { puts $out [list port [plain $name] [$bterm getName]] }
}
close $out
