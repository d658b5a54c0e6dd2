# The RTL register that each used spare flop holds, as synthesis names it;
# the proof's copy of the netlist takes these names.
spare_090_flop0 u_expand.desc_error$_SDFFE_PP0P_
spare_090_flop1 u_ring.status_hold[10]$_DFFE_PP_
spare_129_flop0 u_ring.status_q[10]$_SDFFE_PP0P_
spare_129_flop1 u_ring.cfg_hold[4]$_DFFE_PP_
spare_130_flop0 u_ring.clear_pending[2]$_SDFF_PP0_
spare_130_flop1 u_ring.write_low_q[2]$_DFFE_PP_
