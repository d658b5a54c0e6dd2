set block [ord::get_db_block]
set db [ord::get_db]

# RESET SYNCHRONIZERS
# Their first two flops clear asynchronously and have no scan twin. All flops
# of the same synchronizer stay out of the chains, so a shift never moves the
# block's reset.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend synchronizers [regsub {\.[^.]*$} [$inst getName] {}]
    }
}
set synchronizers [lsort -unique $synchronizers]

# SWAP
# Each DFFHQN of drive n becomes the LVT SDFH of the same drive under the same name,
# with its D, CLK and QN nets. The scan enable joins every SE pin now, and the
# chains are stitched after a first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_S?L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set in_synchronizer 0
    foreach prefix $synchronizers {
        if {[string first "$prefix." $name] == 0} { set in_synchronizer 1 }
    }
    if {$in_synchronizer} {
        incr kept
        continue
    }
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::report "Scan: $swapped flops swapped, $kept kept in reset synchronizers ([join $synchronizers {, }])"
