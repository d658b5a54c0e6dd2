source [file join [file dirname [info script]] report.tcl]

# The DEF goes first, since extraction drops the router's patches.
write_def $::env(RESULTS_DIR)/5_route.def

# ROUTED TIMING
# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_route.spef
}
report_cells
report_slack "after detailed route"
