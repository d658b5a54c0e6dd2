set clk_period 709
set scan_enable 0

# Interface budgets at the pins, ps
set budget(desc) 280
set budget(win) 320
set budget(rec) 350
set budget(res) 280

source [file join [file dirname [info script]] common.sdc]
