# Registers whose next state the patch changes, and the new ones
u_fill.u_slots.slot_error*
u_fill.u_queue.rec_overflow*
u_ring.cfg_hold[2]*
u_ring.cfg_hold[3]*
u_ring.clear_pending*
