set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef] \
        $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The macros, the spare groups and the leaf buffers of ECO 3 alone: every
# other cell and every wire taken out of this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(spare_|eco3_spare_leaf_)} [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
