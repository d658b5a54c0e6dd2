set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of their registers. Their clock pins come off their nets now, and each
# SRAM keeps its net's name as a property for the step after the tree.
set unhooked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "clock tree: [$inst getName] has no clocked clk pin" }
    odb::dbStringProperty_create $inst clock_net [[$pin getNet] getName]
    $pin disconnect
    incr unhooked
}
utl::report "Clock tree: $unhooked SRAM clock pins taken off their nets"
