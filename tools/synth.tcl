# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports

set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(TOOL_THREADS)

# LIBRARIES
# The slow corner sets the mapping. Registers and clock gates come from the
# LVT sequential library alone, so no SLVT flop is ever chosen. The SRAM
# Liberty is in ns and goes last, after the ps libraries that set the units.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Barred cells: the platform's narrow cells, flops without a scan twin, scan
# flops (the swap comes after the floorplan) and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_L_1x_*.lef] [glob $lef_dir/asap7sc7p5t_28_SL_1x_*.lef]
foreach macro $::env(SRAM_MACROS) {
    read_lef $lef_dir/$macro.lef
}

# SOURCES
read_rtl -top $design {*}$::env(RTL_FILES)
set_reset_inputs {rst_n ring_rst_n}

# Registers keep their source names and polarity, and copies of broadcast
# registers (named *_dup*) stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units keep their borders, so every cell name starts with its unit's path.
set_keep_hierarchy -in_place $::env(SYNTH_UNITS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATING
# Register enables become ICG cells, which replace a multiplexer on every
# register bit behind an enable; the scan swap joins their SE pins to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# SYNTHESIS
synthesize -effort high

# RESULTS
write_netlist -flat -paths $out_dir/$design.v
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks
