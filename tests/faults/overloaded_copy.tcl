set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

proc plain {object} {
    string map {\\ ""} [$object getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Inputs reached from a net, through the buffers and inverters that repair added
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { incr count [load_count $next] }
        } else {
            incr count
        }
    }
    return $count
}

# COPIES
# Bits of a broadcast register, grouped over its copies
set bits {}
foreach inst [$block getInsts] {
    set name [plain $inst]
    if {[regexp {^(g_lane\[\d+\]\.u_lane\..*_dup)\d+(\[\d+\])?\$} $name -> register bit]} {
        dict lappend bits "$register*$bit" $inst
    }
}
if {[dict size $bits] == 0} {
    error "no duplicated registers found in $database"
}

# The two copies of one bit with the most loads between them
set best {}
set most 0
foreach key [lsort [dict keys $bits]] {
    set counted [lmap inst [dict get $bits $key] {
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        list [load_count $net] $inst $net
    }]
    set counted [lsort -integer -decreasing -index 0 $counted]
    if {[llength $counted] < 2} continue
    set sum [expr {[lindex $counted 0 0] + [lindex $counted 1 0]}]
    if {$sum > $most} {
        set most $sum
        set best [lrange $counted 0 1]
    }
}
lassign $best kept moved
lassign $kept kept_loads kept_inst kept_net
lassign $moved moved_loads moved_inst moved_net
puts "[plain $kept_inst] drives $kept_loads loads, its sibling [plain $moved_inst] $moved_loads"

# MOVE THE SINKS
# The scan input stays on its chain. Both nets lose their wires and are routed
# again, because extraction refuses a net whose metal misses a pin.
set_routing_layers -signal M2-M7
global_route -start_incremental
set count 0
foreach iterm [$moved_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    $iterm disconnect
    $iterm connect $kept_net
    incr count
}
foreach net [list $kept_net $moved_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 8
puts "$count pins moved from [plain $moved_net] to [plain $kept_net], which now reaches [load_count $kept_net] loads"

write_db $database
puts "wrote $database"
