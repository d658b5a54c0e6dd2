source [file join [file dirname [info script]] report.tcl]

# FINAL TIMING
# The flow's report reads the parasitics for one corner; both get them here.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_cells
report_slack "final"
report_clock_skew
