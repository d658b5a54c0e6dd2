Run 24: ECO 4, the descriptor error flag from spare cells, signed off with ``--record``
=====================================================================================

``make eco4`` on the routed release 1.3 database, then ``signoff run
signoff/fassaite_armc_eco4.toml --record`` from commit 6387173, with the 1.4 views,
bench and checks of that commit. Not at the release bars; the release run of all five
configurations is still to come.

Map
---

The hand-made netlist ``eco/eco4/spares.v`` uses 72 spare cells of 11 groups and makes 72
new nets; 39 existing nets are tapped and 3 pins moved (``ring_out_data[2]``'s D input and
the two scan inputs after the new links). The map stage saves ``6_0_eco4_map.odb`` before
any routing; the route stage destroys the wires of the 122 changed nets (72 new, 39
tapped, 11 tie nets) and routes them again in ECO mode, with 0 router violations and 0
antenna violations.

Three netlists were timed on the placed map, at SS on release 1.3's parasitics with the
changed nets estimated from placement:

======================================  =================================  ==========
netlist                                 worst path to the flag             slack
======================================  =================================  ==========
first (62 cells, code-zero AND taps)    ``desc_q[164]``, the ``wcode == 0``  -0.5 ps
                                        AND (181 ps of slew), a NOR, three
                                        carries
second (bits relayed at 105 and 113)    ``hcode`` at 113, back to 105 and  -22.9 ps
                                        to 113 again (x1 NOR relays)
final (each bit tapped once, zero       ``desc_q[167]`` to 113, 105, 107,   +110.1 ps
codes gated at the end)                 093, 090
======================================  =================================  ==========

On the routed final layout (``make eco4-map-tables``, committed as ``runs/eco4_map.txt``)
the detection path keeps 140.7 ps of setup at SS, every tap at least 39.9 ps, and every
new scan link at least 11.4 ps of hold at FF. The placed-map estimate was 37 ps pessimistic
on the first netlist (-0.5 against +36.2 ps routed).

Sign-off
--------

``SIGNOFF PASS fassaite_armc_eco4: 31 passed; not applicable: antenna, levels, record``.

==============================  ================  ================
figure                          release 1.3       run 24 (1.4)
==============================  ================  ================
setup at SS                     +4.908 ps         +6.737 ps
hold at FF                      +0.557 ps         +0.557 ps
port registers (35.5 ps)        32.0 ps           31.9 ps
clock skew figure               81.1 ps           81.1 ps
power at TT, workload           149.1 mW          149.1 mW
cells added, removed, moved,    2,206, 0, 0, 0    0, 0, 0, 0
resized
nets routed again               396 (max 407)     125 (max 138)
bench; lines, branches          12 of 12          12 of 12; 99.9%, 99.8%
mutants, all and control        29/30, 18/20      29/30, 18/20
faults                          3 of 3            5 of 5
==============================  ================  ================

``frozen`` kept pins, pin order, outline, placement, base layers (fill included) and the
clock tree. The router took up 3 nets beside the 122 planned. ``equiv`` proved the final
netlist equal to the 1.4 synthesis, and ``rtl`` rests 1,574 of 91,953 compare points on
random cycles, as in earlier releases. The mutants that survive are those of 1.2 and 1.3
(17 and 108, window fill's gate held open; 106, lane 1's even read during reset). The 23
rows of ``fassaite_armc_eco4`` in ``runs/signoff.csv`` are this run's.

The sign-off took 2,797 s (47 minutes); its largest process held 19.2 GB and the machine
had 38.9 GB in use at its peak.

Own checks
----------

``make eco4-checks`` on the same layout passed: SLVT share 17.6%, stage spread 13.9 ps,
duplicate table, clock report at SS, TT and FF in both modes, scan shift through all 17
chains (chain 7 now 1,868 flops, chain 16 59), the reset simulation, the SRAM advance
within 10 ps of release 1.1, window fill's gate, the 1.4 spare table and the spare check
(137 groups, 72 used cells, 268 unused flops: ``clk`` 0, ``ring_clk`` 2). ``make
eco4-equivalence`` proved the final netlist equal to the 1.4 RTL with the six used spare
flops renamed through ``eco/eco4/registers.txt``; with their spare names the same job
ended with no answer. The proof counts 29,997 stores in the RTL and 31,655 in the
netlist, against 29,991 and 31,655 in release 1.3's proof: the six new registers are
compared, and the 268 unused spare flops, listed as unused in
``runs/spare_table_1_4.txt``, drive nothing and are not compared.

The first SRAM table of this layout reused ECO 2's changed-net limit of 60 ps, which ECO 2
set for the clock nets it changed, and listed 41 of ECO 4's data nets over it (up to
151.8 ps, within the library's 320 ps). Its status was lost in a pipe into ``tee``, as in
ECO 2's and ECO 3's recipes, whose tables in run 23 hold no failure. ECO 4 now has
its own table script, which judges the changed data nets against 320 ps and keeps its exit
status.

Not met
-------

The plan asks that no existing endpoint lose more than 1 ps. On the routed layout, in the
sessions of ``make eco4-map-tables``, 400 endpoints lose more than 1 ps of setup at SS
(at most 39.8 ps, none left below 39.9 ps) and 2 lose more than 1 ps of hold at FF (the
scan link into ``clear_pending[1]``, now from a spare flop, 21.6 to 16.7 ps, and
``u_fill.u_queue.split_samples_q[23]``, 45.7 to 44.6 ps). The block's worst setup and hold
do not move. Every tap adds wire and a pin to a net that existing paths use.
