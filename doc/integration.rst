fassaite-armc integration notes
===============================

fassaite-armc is delivered as one flat hard macro, ``fassaite_armc``, for each decoder
core of the media SoC. The block is 171.99 um wide and 343.98 um high and holds 116,349
placed cells and 14 SRAM macros on one level. It runs ``clk`` at 709 ps and the
configuration ring's ``ring_clk`` at 10 ns, in two modes, ``func`` and scan ``shift``.
These notes are for the partition that instantiates it. Ports, fields, registers and
ordering rules are in the interface specification (document *fassaite-armc interface*),
and the function and timing in the specification (document *fassaite-armc specification*).

Views
-----

``make views`` writes the hand-off set under ``build/views/`` from the routed database:

===============================  ==========================================================
view                             contents
===============================  ==========================================================
``fassaite_armc.gds``            final layout merged with the standard cells' layouts
``fassaite_armc.lef``            abstract with 760 signal pins, VDD and VSS on M9
``fassaite_armc_ss.lib``         timing model at SS (0.63 V, 100 C), functional mode
``fassaite_armc_ff.lib``         timing model at FF (0.77 V, 0 C), functional mode
``fassaite_armc_ss.spef``        parasitics of the routed block, from the SS session
``fassaite_armc_ff.spef``        parasitics of the routed block, from the FF session
``fassaite_armc.v``              routed netlist with the scan chains stitched
``fassaite_armc_func.sdc``       functional constraints against the built clock tree
``fassaite_armc_shift.sdc``      shift constraints against the built clock tree
``fassaite_armc_pin_order.txt``  west-edge order, a copy of ``flow/pin_order.txt``
``pins.txt``                     pin table by interface, read from the LEF
===============================  ==========================================================

The GDS holds the two SRAM masters as empty cells, so the top's merge must supply their
layouts. The abstract obstructs M1 to M8 over the whole die, because M8 carries the
block's own power mesh. VDD and VSS are pins on M9, 16 straps each, 1.6 um wide, running
from y = 1.071 um to 342.909 um at a pitch of 10.8 um. M9 has no blockage, so the top's
grid can reach the pins anywhere along them.

Each timing model is written in its own session with only its corner's cell libraries,
from that corner's extraction and the functional constraints without the boundary's
driving cell, which a model would count into every arc. The kit has one set of RC rules,
so the SS and FF extractions give every net the same capacitance. Shift timing at the top
uses the netlist, the SPEFs and the shift constraints, which keep the driving cell. The
model writer leaves out path exceptions with ``-through`` or ``-to`` and warns that the
model may then be too tight. In the block's constraints these are the max-delay bounds
and hold exclusions of the crossings between ``clk`` and ``ring_clk``. The reset inputs
also differ, as ``rst_n`` and ``ring_rst_n`` appear in both models as a setup check
against their own clock in place of the one-period wire bound given below.

``make views`` reads every view back: the LEF with the kit's and the SRAMs' LEF, each
timing model in the timer, and the netlist with both SPEFs and both constraint files,
timed in each mode at each corner. The abstract's and the models' pins must equal the
netlist's ports, and if any view fails to load the target fails. The LEF and both models
are also committed in ``views/`` as generated files, and sign-off compares them with the
rebuilt ones.

Pins
----

Every functional ``clk`` port sits on the west edge in the order of
``flow/pin_order.txt``, which is the partition's own order from north to south. The ring
ports, ``ring_clk`` and ``ring_rst_n`` included, are on the north edge and the scan ports
on the south edge. The table is that of ``pins.txt``. Spans are in y on the west edge and
in x on the others. The pitch is the span over the gaps of the group, and single gaps
vary because each pin stands on its layer's track. No signal pin uses M8 or M9.

=========  ====  =====  ======  ====================  ==========
group      pins  edge   layers  span (um)             pitch (um)
=========  ====  =====  ======  ====================  ==========
``rec_``   161   west   M4 M6   265.692 to 343.740    0.488
``desc_``  202   west   M4 M6   167.100 to 265.168    0.488
``clk``    1     west   M6      166.608
``rst_n``  1     west   M4      166.140
``res_``   82    west   M4 M6   126.108 to 165.648    0.488
``win_``   258   west   M4 M6   0.252 to 125.648      0.488
``ring_``  20    north  M5 M7   76.476 to 95.504      1.001
``scan_``  35    south  M5 M7   2.460 to 169.548      4.914
=========  ====  =====  ======  ====================  ==========

Timing at the boundary
----------------------

A budget is the outside delay on the partition's side, counted from the mean clock
arrival at the block's registers (the written constraints name the register nearest it as
``-reference_pin``), so the partition can time against an ideal edge at the pin. The
minimum outside delay is 0 on every port.

==========================================  ========  =====
ports                                       func      shift
==========================================  ========  =====
``desc_`` inputs and ``desc_ready``         280 ps    4 ns
``win_`` inputs and ``win_ready``           320 ps    4 ns
``rec_`` inputs                             350 ps    4 ns
``res_ready`` and the ``res_`` outputs      280 ps    4 ns
``ring_`` inputs and outputs                4 ns      4 ns
``scan_en`` and chains 0 to 15, in and out  283.6 ps  4 ns
chain 16, in and out                        4 ns      4 ns
==========================================  ========  =====

The ring and chain 16 have 40% of the ring period. The ``clk`` chains have 40% of the
``clk`` period, although ``scan_en`` is held low in ``func``. In ``shift`` every core
interface has 40% of the 10 ns shift period. The resets have no input delay. Each is
bounded from the pin to one period of its own clock, without clock latency (``rst_n``
709 ps in ``func`` and 10 ns in ``shift``, ``ring_rst_n`` 10 ns), and has no hold or
removal check, because the pin only clears the first two flops of its synchronizer.

The partition drives each input with at most a ``BUFx2_ASAP7_75t_L`` and loads each
output with at most 5 fF. ``desc_ready``, ``win_ready``, ``res_valid``, ``res_data`` and
the ring outputs are driven from registers. The block was closed with a clock
uncertainty of 21 ps for setup and 8 ps for hold and a derate of 5% on cells and nets
(10% on the SRAMs).

The port registers' clocks arrive within 26.9 ps of the mean arrival at SS in release
2.0 (run 28), against a limit of 35.5 ps. A later change to the clock tree can use up
that margin.

The views give SS (0.63 V, 100 C) and FF (0.77 V, 0 C) only. There is no TT model, the
SRAM views are typical only (used at both corners with a 10% derate), and the models
leave out the exceptions noted under Views and the boundary's driving cell.

Clocks and resets
-----------------

``clk`` enters on the west edge at 709 ps and ``ring_clk`` on the north edge at 10 ns,
and in shift both run at 100 MHz. They are asynchronous, and ``ring_clk`` clocks only the
ring node and its side of the configuration and status handshakes.

==============  =======================  =============================================
reset           minimum length           held low after release
==============  =======================  =============================================
``rst_n``       8 ``clk`` cycles         ``rec_valid``, for 6 ``clk`` cycles
``ring_rst_n``  8 ``ring_clk`` cycles    ``ring_in_valid``, for 6 ``ring_clk`` cycles
==============  =======================  =============================================

Both resets are active low and asynchronous at the pin, may come at any time, alone or
together, and need both clocks running (the interface specification, section Resets).

- A core reset alone holds ``desc_ready``, ``win_ready`` and ``res_valid`` low and drops
  the CUs in flight, their windows and the results not yet delivered. The partition starts
  again from slot 0, and ``desc_ready`` stays low until the configuration has crossed from
  the ring twice (the first copy after the reset is dropped), 6 to 12 ``ring_clk`` cycles
  after the release. The line buffer and edge store keep their contents (the
  specification, section Resets).
- A ring reset alone holds ``ring_out_valid`` low, clears the ring node and the frames in
  flight, and returns ``CONFIG`` to 0x0003, which then reaches the core through the
  handshake. CUs already accepted are not affected. ``STATUS`` reads zero until the first
  snapshot lands, five to ten ring cycles after the release (the interface
  specification, section Registers).
- Both together, overlapping in either order, do all of the above, and ``desc_ready``
  rises only once ``CONFIG``, now at its reset value, has crossed from the ring.

Scan
----

Full scan uses 17 chains, with ports ``scan_in[16:0]``, ``scan_out[16:0]`` and
``scan_en`` on the south edge, and 29,919 scan flops in release 2.0.

=====================  ============  ===============
chains                 clock         flops a chain
=====================  ============  ===============
3, 7, 11 and 15        ``clk``       1867
the other 12 of 0-15   ``clk``       1866
16                     ``ring_clk``  59
=====================  ============  ===============

In shift ``scan_en`` is high, which also opens every clock gate, and both clocks run
at 100 MHz. In functional mode it is tied low. ASAP7 scan flops have only an inverted
output, so the chains invert between stages. The flops are stitched by location after
placement, so test patterns must be generated from the delivered netlist.

Power
-----

``VDD`` and ``VSS`` reach the block only through its M9 straps. The figures below are
release 2.0's, from run 28, and every one that involves the SRAMs is an estimate. The
static IR drop is 1.09% on VDD (7.64 mV) and 0.99% on VSS, against 3% for the block's
share of each rail. The analysis assumes:

- ideal sources feeding the 16 M9 pin shapes of each net,
- 2 mW for each SRAM macro on top of what its view states, because the SRAM views hold no
  leakage and only a flat internal energy,
- the activity of the testbench's sustained workload.

=================================  ==============
workload power at TT               mW
=================================  ==============
total                              147.2
internal                           87.8
switching                          29.2
leakage                            2.1
SRAM macros (estimate)             76.8
=================================  ==============

The total holds the timer's internal, switching and leakage power and the 2 mW added for
each of the 14 macros. The macros' line is part of the total.

SRAM views
----------

The kit's SRAM views are typical only and are used at SS and FF with a 10% derate, so
every figure that involves SRAM timing or power (in the models, the sign-off timing, the
power and the IR drop) is an estimate.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0, signed off by run 14 from commit
fe3bf5a. Its only change at the ports is in the ``STATUS`` register: bits 0
(``slot_error``) and 1 (``rec_overflow``) are write-one-to-clear from the ring, and bits
15:8 ignore writes. Software clears both flags by writing ``0x0003`` to address ``0x02``,
without a core reset and without losing the CUs in flight. A clear lands in the core
within 62.9 ns of the write's byte 3, and a ``STATUS`` read whose byte 1 arrives 363 ns or
more after byte 3 shows the flag clear unless an error has set it again since. The
interface specification (section Clearing the error flags) gives the exact edges and the
cases where a clear meets an error or a reset.

``make eco1-views`` writes release 1.1's hand-off set under ``build/eco1/views/`` from
the ECO's database, with the same targets and read-back as above:

=============================  ===============================================================
view                           release 1.1
=============================  ===============================================================
abstract (LEF)                 equal to release 1.0's, line for line: no pin, blockage or
                               outline moved
timing models (SS, FF)         rebuilt from the ECO's extraction, committed in ``views/eco1/``;
                               release 1.0's stay in ``views/``
GDS, netlist, SPEF             rebuilt; the netlist holds four more ring flops in chain 16
constraints, pin order         unchanged
=============================  ===============================================================

Chain 16 holds 55 flops in release 1.1 (51 in release 1.0), because the four new ring
flops join it, so test patterns for 1.1 must come from 1.1's netlist. The boundary
budgets, clocks and resets are those of release 1.0. The ECO adds 53 cells to 116,349
and moves none, so the power and IR figures above carry over as estimates for 1.1.

ECO 1 on the routed release 1.0 layout added 53 cells (45 of the 47 copied cells, four
scan flops, three hold buffers and one repair buffer), removed 6 swept cells, and moved or
resized none; 122 nets were routed again. Setup at SS went from +12.4 to +10.8 ps and hold
at FF stayed at +8.1 ps (run 14). The goals are those of the specification's ECO 1
section:

=====================  ===========  =====
change                 goal         ECO 1
=====================  ===========  =====
cells added            at most 56   53
cells removed          at most 10   6
cells moved, resized   0, 0         0, 0
nets routed again      at most 160  122
=====================  ===========  =====

Release 1.2
-----------

Release 1.2 is ECO 2 on the routed layout of release 1.1, signed off by run 17 from commit
8d2e894. Its function and ports are those of release 1.1. Its constraints carry a clock
path slew limit of 70 ps on both clocks in both modes
(``set_max_transition -clock_path 70 [all_clocks]``), 10% of the core period rounded down,
which every pin of both clock trees meets at SS, TT and FF. A top level that times the
block flat, or that builds its own tree towards ``clk``, should keep the same limit on the
block's clock ports.

ECO 2 adds eleven clock buffers to the tree and four repair buffers, and moves or resizes
no cell. Every SRAM macro keeps its clock gate, and its clock advance at SS stays within
10 ps of release 1.1's. The boundary budgets, resets and scan chains are those of release
1.1. The clock latency at the ports changes by a few picoseconds, so a top level must
take release 1.2's timing models rather than release 1.1's.

Release 1.1's tree had 60 pins over the limit at SS, on seven nets, up to 105.7 ps. ECO 2
splits each of those nets with a second driver on its driver's input net, so no register
or macro changes its depth in the tree. In run 17 the worst tree pin at SS went from 105.7
to 69.0 ps, setup at SS from +10.8 to +5.8 ps, hold at FF from +8.1 to +0.6 ps (0.618 ps)
and the port registers from 31.5 to 32.3 ps of their 35.5 ps. The release 1.2 bench adds a
clear of ``rec_overflow`` against an overflowing ``rec_`` beat one ``clk`` edge before the
clear lands, on that edge and one after, and an own check that window fill's gated clock
stays still while its queue and template are idle. The goals are those of the
specification's ECO 2 section:

=================================  ===========================  =============
goal                               limit                        ECO 2
=================================  ===========================  =============
cells added                        at most 19                   15
cells removed, moved               0, 0                         0, 0
cells resized                      at most 14                   0
nets routed again                  at most 44                   35
slew of a net made or changed, SS  60 ps                        59.5 ps
SRAM clock advance at SS           within 10 ps of release 1.1  within 4.4 ps
=================================  ===========================  =============

``make eco2-views`` writes release 1.2's hand-off set under ``build/eco2/views/`` from the
ECO's database and the patched constraints:

=============================  ===============================================================
view                           release 1.2
=============================  ===============================================================
abstract (LEF)                 equal to release 1.0's, line for line
timing models (SS, FF)         rebuilt from the ECO's extraction, committed in ``views/eco2/``;
                               release 1.0's and 1.1's stay in ``views/`` and ``views/eco1/``
constraints (func, shift)      release 1.1's with the clock path slew limit
GDS, netlist, SPEF, pin order  rebuilt; the netlist holds the new clock and repair buffers
=============================  ===============================================================

Release 1.3
-----------

Release 1.3 is ECO 3 on the routed layout of release 1.2, with its own sign-off
configuration, ``fassaite_armc_eco3``, signed off by run 23 from a clean checkout of
commit 2914233. Its function, ports, pins, pin order and outline are those of release
1.2, and so are the boundary budgets, clocks and resets.

ECO 3 places groups of unused cells (spare cells) in the layout, so that the next change
of function can be made in the metal and via layers alone. It adds 137 groups (2,192
spare cells with 274 spare flops) and 14 clock leaf buffers, 2,206 cells in all, and
moves or resizes no release 1.2 cell.
Each group holds one tie-low cell and 15 LVT spare cells:

===========  =====  ==========================================
cell         count  note
===========  =====  ==========================================
``TIELOx1``  1      drives the group's tie net
``SDFHx1``   2      scan flop, the design's own scan master
``INVx2``    2
``BUFx4``    2
``NAND2x1``  2
``NOR2x1``   2
``AOI22x1``  1
``OAI22x1``  1
``XOR2x1``   1
``XNOR2x1``  1
``MAJx2``    1
===========  =====  ==========================================

Every input of a spare cell is on the group's tie-low net and every output is open, so
the spare flops join no scan chain and the 17 chains are those of release 1.2. Group
``NNN`` holds ``spare_NNN_tie`` and the spare cells ``spare_NNN_<kind>``, on the tie net
``spare_NNN_lo``. Each spare flop's clock pin is on a ``clk`` leaf net directly below the
group gate of a lane, the sorter, expansion or window fill, on a leaf of the ungated
``clk`` tree, or on ``ring_clk`` in the ring node. No leaf that clocks a ``clk`` port
register takes a spare flop. Where no such leaf lay within 25 um (mostly in the west
strip), a leaf buffer ``eco3_spare_leaf_NNN`` beside a trunk pin of the same trees
clocks the group's flops alone.

The spare table, ``runs/spare_table.txt``, is generated and committed with its
generator. It gives each group's place, region, cells and tie net, and each spare flop's
leaf net, whole gate chain and slew at SS, and the next metal-only change starts from
it. The spare check (``make eco3-checks``, also run by ``make signoff``) reads the final
layout.

The ECO routes only the new nets, the clock leaf nets that gained a spare flop and the
trunk nets that gained a leaf buffer, 383 nets. Sign-off counts 396 nets routed again, 13
more than the ECO routed. Release 1.3 has its own timing models at SS and FF, and a top
level should take them rather than release 1.2's.

=============================  ===============================================================
view                           release 1.3
=============================  ===============================================================
abstract (LEF)                 equal to release 1.0's, line for line
timing models (SS, FF)         rebuilt from the ECO's extraction, committed in ``views/eco3/``;
                               the earlier releases' stay in ``views/``, ``views/eco1/`` and
                               ``views/eco2/``
constraints (func, shift)      release 1.2's
GDS, netlist, SPEF, pin order  rebuilt; the netlist holds the spare groups
=============================  ===============================================================

In run 23 setup at SS went from +5.8 to +4.9 ps, hold at FF from 0.618 to 0.557 ps and
the port registers from 32.3 to 32.0 ps of their 35.5 ps. The goals are those of the
specification's ECO 3 section, and the spare flops' figures are read from the spare table
as run 23 wrote it:

=============================================  ====================  ===========
goal                                           limit                 ECO 3
=============================================  ====================  ===========
spare groups of 16 cells                       137                   137
cells added                                    exactly 2,206         2,206
cells removed, moved, resized                  0, 0, 0               0, 0, 0
nets routed again                              at most 407           396
slew of a spare flop's leaf at SS              at most 60 ps         55.6 ps
hold at FF and setup at SS on those leaves     at least 1 ps each    2.4, 7.8 ps
standard cell to the nearest group             at most 25 um         24.43 um
=============================================  ====================  ===========

Each clock domain holds at least its quota of spare flops:

==========================  =====  =====
clock domain                quota  flops
==========================  =====  =====
lane 0's group gate         8      76
lane 1's group gate         8      28
lane 2's group gate         8      37
lane 3's group gate         8      47
lane 4's group gate         8      32
sorter's group gate         8      29
expansion's group gate      4      6
window fill's group gate    4      11
ungated ``clk`` tree        2      2
``ring_clk``                6      6
all                                274
==========================  =====  =====

Sign-off's clock skew figure, the spread of the ``clk`` register clock arrivals at SS, is
81.1 ps in release 1.3 (81.3 ps in 1.2, 52.5 ps in 1.0 and 1.1). It runs from 231.0 ps at
lane 4's stage 4 registers (``g_lane[4].u_lane.u_datapath.gap_s4[7][5]``), directly below
lane 4's group gate, whose root ECO 2 split, to 312.1 ps at window fill's port register
``u_fill.u_slots.wr_even[1]``, below an enable gate (``make eco3-skew``). No worst path
in sign-off's timing joins the two. By kind of gate chain, registers directly below a
group gate arrive from 251 ps and those below a second, enable-inferred gate up to
335 ps, while the SRAM macros, advanced on purpose, arrive at 207 to 239 ps
(``make eco3-insertion`` on the release 1.3 layout). The largest difference that a timed
path crosses is from a lane 4 window macro (181 ps, early) to a loader register (322 ps),
on the SRAM read path.

Release 1.4
-----------

Release 1.4 is ECO 4 on the routed layout of release 1.3, with its own sign-off
configuration, ``fassaite_armc_eco4``. It is commit 7b64b74, signed off at the release
bars in run 27 together with releases 1.0 to 1.3, from a clean checkout (run 24 had signed
it off alone from commit 6387173, with the same figures). Its ports, pins, pin order,
outline, boundary budgets, clocks, resets and constraints are those of release 1.3. The
only change a partition sees is ``STATUS`` bit 2, ``desc_error``, set by an accepted
descriptor that breaks the size rules and cleared like bits 0 and 1 (the interface
specification, sections Descriptor and Registers). Releases 1.0 to 1.3 read 0 there.

ECO 4 rewires 72 spare cells of release 1.3 in the metal and via layers alone: no cell
is added, removed, moved or resized, the fill and the clock tree stay, and 125 nets are
routed again (at most 138 allowed). The six new state bits are spare flops: the flag and
its snapshot bit in group 090 on the ungated ``clk`` tree, and four ``ring_clk`` bits in
groups 129 and 130, which join scan chains 7 and 16 (1,868 and 59 flops). After it the
layout keeps 268 unused spare flops, none on the ungated ``clk`` tree and two on
``ring_clk``.

=============================  ===============================================================
view                           release 1.4
=============================  ===============================================================
abstract (LEF)                 equal to release 1.0's, line for line
timing models (SS, FF)         rebuilt from the ECO's extraction, committed in ``views/eco4/``
constraints (func, shift)      release 1.2's
GDS, netlist, SPEF, pin order  rebuilt; the netlist holds the used spare cells under their
                               spare names (``spare_NNN_kind``)
=============================  ===============================================================

In runs 24 and 27 setup at SS is +6.7 ps (+4.9 ps in 1.3), hold at FF +0.557 ps, the port
registers 31.9 of 35.5 ps and the power at TT 149.1 mW. The goals are those of the
specification's ECO 4 section:

===============================  ==============  ======
goal                             limit           ECO 4
===============================  ==============  ======
cells added, removed             0, 0            0, 0
cells moved, resized             0, 0            0, 0
nets routed again                at most 138     125
===============================  ==============  ======

Release 2.0
-----------

Release 2.0 is a new layout from synthesis, signed off with ``fassaite_armc``. Its
function is release 1.4's with three mends, and its ports, pins, pin order, outline,
boundary budgets, clocks and constraints are those of release 1.4. A partition sees two
changes:

- After a core reset ``desc_ready`` waits for the second configuration copy from the
  ring, 6 to 12 ``ring_clk`` cycles after the release (section Clocks and resets).
- Resets of both pins that overlap, in either order, give ``CONFIG``'s reset value to the
  first CU after them.

=============================  ===============================================================
view                           release 2.0
=============================  ===============================================================
abstract (LEF)                 equal to release 1.0's, line for line
timing models (SS, FF)         rebuilt from the new layout, committed in ``views/``
constraints (func, shift)      release 1.2's
GDS, netlist, SPEF, pin order  rebuilt from the new layout
=============================  ===============================================================

The layout has no spare cells, so a metal-only change has none to use. Release 1.0's
timing models are those in ``views/`` at commit 7b64b74, and releases 1.1 to 1.4 keep
theirs in ``views/eco1/`` to ``views/eco4/``.

Rebuilding the views
--------------------

From a clean checkout::

   make views          # the flow from synthesis to the final layout if needed, then the views
   make signoff        # the views, the whole sign-off, the own checks and the RTL checks

Releases 1.0 to 1.4 rebuild the same way at commit 7b64b74, where ``make eco1-views`` to
``make eco4-views`` build each ECO on the layout of the release before.

A flow stage is redone only when the content of its inputs has changed, and
``RUN_NAME`` names the run in the first line of the generated views. In the sign-off the
committed LEF and timing models are compared with the rebuilt ones, so a layout change
must come with the rebuilt LEF and models committed in ``views/``.

Rules for the partition
-----------------------

- Hold ``desc_valid``, ``win_valid`` and their data stable until the transfer, because
  the acceptance rule reads the waiting descriptor's class a cycle ahead.
- Send a CU's window, last beat flagged, before its descriptor, using slots in ring order
  from 0 after a core reset. ``desc_valid`` may rise before the window is complete, and
  the descriptor is accepted once its window is resident.
- Send ``rec_`` beats at most once in four cycles, each inside one memory word. A CU's
  template sees every beat accepted up to its acceptance cycle.
- With ``res_ready`` high, a result comes 69 cycles after acceptance for a CU with both
  bases uni-predicted and 125 when either base is bi-predicted.
- CUs accepted 300 ns or more after the last byte of a ring write see the new value.
