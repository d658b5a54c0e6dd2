set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef] \
        $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The macros, the spare cells that ECO 4 uses and the wires of the nets it
# changed alone: every other cell and wire taken out of this copy.
set block [ord::get_db_block]
set stream [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $stream]] \n] { dict set changed $name 1 }
close $stream
foreach net [$block getNets] {
    if {[dict exists $changed [string map {\\ ""} [$net getName]]]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set used 0
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match eco4_* [$net getName]]} { set used 1 }
        }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
