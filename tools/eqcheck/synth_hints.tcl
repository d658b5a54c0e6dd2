# Run as: gatesyn tools/eqcheck/synth_hints.tcl, with the variables of
# tools/synth.tcl and EQ_STAGES, EQ_HINTS. Stages and hints leave the netlist
# as it was, which tools/equivalence.mk checks.

rename synthesize synthesize_as_written
proc synthesize {args} {
    synthesize_as_written {*}$args -stages $::env(EQ_STAGES)
}

source [file join [file dirname [info script]] .. synth.tcl]

write_hints $::env(EQ_HINTS)
