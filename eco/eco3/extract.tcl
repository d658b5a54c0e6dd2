source [file join [file dirname [info script]] timing.tcl]

eco3_read_layout [eco3_setting LAYOUT]
eco3_extract [eco3_setting SPEF]
