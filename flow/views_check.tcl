set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

# Every check runs even after one has failed, and the session ends with an
# error if any did, so that make stops. A check may leave a note in detail.
set failures {}
proc check {label body} {
    set ::detail ""
    if {[catch {uplevel #0 $body} message]} {
        lappend ::failures $label
        puts "FAIL: $label: [lindex [split $message "\n"] 0]"
    } elseif {$::detail ne ""} {
        puts "ok: $label ($::detail)"
    } else {
        puts "ok: $label"
    }
}

# KIT AND MACRO LAYOUTS
check "kit and SRAM LEF" {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
}

# NETLIST
foreach {corner process} {slow SS fast FF} {
    set libraries($corner) {}
    foreach vt {LVT SLVT} {
        lappend libraries($corner) {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]]
    }
}
set sram_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]
check "kit and SRAM Liberty" {
    foreach lib [concat $libraries(slow) $libraries(fast) $sram_libraries] {
        read_liberty $lib
    }
}
check "netlist $design.v" {
    read_verilog $views/$design.v
    link_design $design
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    set detail "[llength [get_cells *]] instances, [llength $ports] ports"
}

# ABSTRACT
# The block must have exactly the netlist's ports as signal pins, each with a
# shape, and its supply pins on M9.
check "abstract $design.lef" {
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "no macro $design" }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
            [$box getTechLayer] getName
        }]]
        if {![llength $layers]} { error "pin [$mterm getName] has no shape" }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "[$mterm getName] $layers"
        } else {
            lappend signals [$mterm getName]
        }
    }
    if {[lsort $signals] ne $ports} {
        error "[llength $signals] signal pins against [llength $ports] ports of the netlist"
    }
    if {[lsort $supplies] ne {{VDD M9} {VSS M9}}} { error "supply pins [lsort $supplies], not VDD and VSS on M9" }
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $blocked} { error "no blockage on $layer" }
    }
    if {"M9" in $blocked} { error "M9 is blocked, which hides the supply pins" }
    set detail "[llength $signals] signal pins, [join $supplies {, }], blockages on [join $blocked { }]"
}

# TIMING MODELS
foreach suffix {ss ff} {
    check "timing model ${design}_$suffix.lib" {
        read_liberty $views/${design}_$suffix.lib
        set cell [get_lib_cells ${design}_$suffix/$design]
        set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
        if {$pins ne $ports} { error "[llength $pins] pins against [llength $ports] ports of the netlist" }
        set detail "cell $design with [llength $pins] pins"
    }
}

# CONSTRAINTS AND PARASITICS
# Both modes are timed at both corners, each corner from its own extraction.
foreach suffix {ss ff} {
    check "parasitics ${design}_$suffix.spef" {
        read_spef -name $suffix $views/${design}_$suffix.spef
    }
}
foreach mode {func shift} {
    check "constraints ${design}_$mode.sdc" {
        read_sdc -mode $mode $views/${design}_$mode.sdc
        set detail "clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]"
    }
}
check "scenes" {
    foreach mode {func shift} {
        foreach {corner suffix} {slow ss fast ff} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries($corner) $sram_libraries] -spef $suffix
        }
    }
}
check "report_checks" {
    report_checks -path_delay min_max -group_path_count 1
    set detail "worst slack [format %.2f [worst_slack -max]] ps setup, [format %.2f [worst_slack -min]] ps hold"
}

if {[llength $failures]} {
    error "views check: [llength $failures] failed ([join $failures {, }])"
}
puts "views check: all passed"
