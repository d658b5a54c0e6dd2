set clk_period 10000
set scan_enable 1

# Every core interface at 40% of the shift period
foreach interface {desc win rec res} {
    set budget($interface) [expr {0.4 * $clk_period}]
}

source [file join [file dirname [info script]] common.sdc]
