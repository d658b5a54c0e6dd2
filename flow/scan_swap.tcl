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

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers from register enables
# low. Every gate must open in shift, so each SE pin joins scan_en, and a tie
# cell left with no load goes.
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set tied_nets {}
set joined 0
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set tied [$test_enable getNet]
    if {$tied eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tied ne "NULL"} { dict set tied_nets $tied 1 }
    incr joined
}
foreach net [dict keys $tied_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
}
utl::report "Scan: test enables of $joined of [llength $gates] clock gates joined to scan_en"
