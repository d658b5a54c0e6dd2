fassaite-armc integration notes
===============================

fassaite-armc is delivered as one flat hard macro, ``fassaite_armc``, for each decoder
core of the media SoC. These notes are for the partition that instantiates it. Ports,
fields, registers and ordering rules are in the interface specification (document
*fassaite-armc interface*), and the function and timing in the specification (document
*fassaite-armc specification*).

Views
-----

``make views`` writes the hand-off set under ``build/views/``:

=========================  ============================================================
view                       contents
=========================  ============================================================
``fassaite_armc.gds``      layout, kit cells and SRAM abstracts merged
``fassaite_armc.lef``      abstract with pins and M1 to M7 obstructions, M9 supply pins
``fassaite_armc_ss.lib``   timing model at SS (0.63 V, 100 C)
``fassaite_armc_ff.lib``   timing model at FF
``fassaite_armc.v``        routed netlist, scan stitched
``fassaite_armc.spef``     parasitics of the routed block
``fassaite_armc.sdc``      the functional-mode constraints the block was closed with
=========================  ============================================================

The SRAM timing inside the block rests on the kit's typical-only SRAM views with a 10%
derate, so every SRAM timing figure is an estimate.

Pins
----

Every ``clk``-domain port sits on the west edge, on M4 and M6, in the order of
``flow/pin_order.txt``, which is the partition's own order from north to south. ``clk``
and ``rst_n`` are near the middle of the edge. The ring ports, ``ring_clk`` and
``ring_rst_n`` are on the north edge, and the scan ports on the south edge. Supplies
``VDD`` and ``VSS`` are M9 straps across the whole block; M8 and M9 carry no signal.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers, so the partition can
time its side against an ideal clock edge at the pin.

==============  ==============  ===================================================
interface       budget          meaning
==============  ==============  ===================================================
``desc_``       280 ps          outside delay on inputs and on ``desc_ready``
``win_``        320 ps          outside delay on inputs and on ``win_ready``
``rec_``        350 ps          outside delay on inputs
``res_``        280 ps          outside delay on ``res_ready`` and on outputs
``ring_``       4 ns            40% of the ring period, in and out
``scan_``       4 ns            40% of the shift period, in ``shift`` mode only
==============  ==============  ===================================================

The partition drives each input with at most a ``BUFx2_ASAP7_75t_L`` and loads each
output with at most 5 fF. ``desc_ready``, ``win_ready``, ``res_valid``, ``res_data`` and
the ring outputs come straight from registers.

Clocks, resets and modes
------------------------

``clk`` (709 ps) and ``ring_clk`` (10 ns) are asynchronous. Both must run during either
reset, and each reset must last eight cycles of its own clock. After ``rst_n`` rises the
partition keeps ``rec_valid`` low for six ``clk`` cycles, and after ``ring_rst_n`` rises
the ring keeps ``ring_in_valid`` low for six ``ring_clk`` cycles. In functional mode
``scan_en`` is tied low. In scan shift ``scan_en`` is high and both clocks run at 100 MHz;
chains 0 to 15 shift on ``clk`` and chain 16 on ``ring_clk``, and each chain inverts data
between stages.

Rules for the partition
-----------------------

- Hold ``desc_valid``, ``win_valid`` and their data stable until the transfer. The
  acceptance rule reads the waiting descriptor's class a cycle ahead.
- Send a CU's window, last beat flagged, before its descriptor; slots are used in ring
  order from 0 after a core reset.
- Send ``rec_`` beats at most once in four cycles, each inside one memory word. A CU's
  template sees every beat accepted up to its acceptance cycle.
- Expect each result a fixed time after acceptance: 69 cycles for a CU with both bases
  uni-predicted, 125 when either base is bi-predicted, with ``res_ready`` high.
- A configuration write over the ring is seen by CUs accepted 300 ns or more after its
  last byte.
