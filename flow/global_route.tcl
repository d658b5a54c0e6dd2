source [file join [file dirname [info script]] report.tcl]

# GLOBAL ROUTE REPORT
# Global-route parasitics at both corners, after the flow's repairs
report_cells
report_slack "at global route"
