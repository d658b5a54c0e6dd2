# Run as: openroad -no_init -exit flow/picture.tcl, with DEF_FILE and IMAGE_FILE set
# and QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef] \
        $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros over the signal layers, without the supply grid, at
# IMAGE_RESOLUTION um a pixel
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
