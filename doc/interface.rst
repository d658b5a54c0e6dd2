fassaite-armc interface
=======================

This is what the inter-prediction partition and the configuration ring see of
fassaite-armc at its ports and registers. The function and the timing of each step are in
the specification (document *fassaite-armc specification*).

Ports
-----

All ``clk`` ports sit on the west edge in the order of the committed pin-order file.

==================  =====  =====  ==========  ==========================================
port                dir    bits   clock       description
==================  =====  =====  ==========  ==========================================
``clk``             in     1      -           core clock, 709 ps
``rst_n``           in     1      -           core reset, active low, asynchronous
``desc_valid``      in     1      clk         descriptor valid
``desc_ready``      out    1      clk         descriptor ready, from a register
``desc_data``       in     200    clk         CU descriptor
``win_valid``       in     1      clk         window beat valid
``win_ready``       out    1      clk         window beat ready, from a register
``win_data``        in     256    clk         window beat
``rec_valid``       in     1      clk         reconstructed edge beat valid (no ready)
``rec_data``        in     160    clk         reconstructed edge beat
``res_valid``       out    1      clk         result valid, from a register
``res_ready``       in     1      clk         result ready
``res_data``        out    80     clk         result
``ring_clk``        in     1      -           ring clock, 10 ns, asynchronous to clk
``ring_rst_n``      in     1      -           ring reset, active low, asynchronous
``ring_in_valid``   in     1      ring_clk    ring byte in valid
``ring_in_data``    in     8      ring_clk    ring byte in
``ring_out_valid``  out    1      ring_clk    ring byte out valid, from a register
``ring_out_data``   out    8      ring_clk    ring byte out, from a register
``scan_en``         in     1      -           scan shift enable, 0 in functional mode
``scan_in``         in     17     clk, ring   scan chain inputs (chain 16 on ring_clk)
``scan_out``        out    17     clk, ring   scan chain outputs
==================  =====  =====  ==========  ==========================================

A transfer on a valid/ready port takes place in a cycle where both are high at the
rising edge of ``clk``. Once ``desc_valid`` or ``win_valid`` is high, it stays high and
its data stays unchanged until the transfer. The block's own valid (``res_valid``) and
data follow the same rule. ``rec_valid`` has no ready: a beat is taken in every cycle it
is high, at most one cycle in any four.

Descriptor
----------

``desc_data`` holds the two bases at bit offsets 0 (base 0) and 74 (base 1), then the CU
fields. Vectors are two's complement, 1/16 luma sample.

===========  =====  =================================================================
bits         field  description
===========  =====  =================================================================
+1:0         dir    prediction direction: 1 L0 only, 2 L1 only, 3 bi; 0 is taken as 1
+19:2        l0_x   L0 vector, horizontal
+37:20       l0_y   L0 vector, vertical
+55:38       l1_x   L1 vector, horizontal
+73:56       l1_y   L1 vector, vertical
157:148      x8     CU column / 8 (0 to 1023)
161:158      y8     CU row within the CTU row / 8 (0 to 15)
164:162      wcode  log2(width) - 3 (0 to 4)
167:165      hcode  log2(height) - 3 (0 to 4)
168          av_a   above template available
169          av_l   left template available
175:170      index  parsed index (0 to 63)
199:176      -      reserved, zero
===========  =====  =================================================================

The fields marked ``+`` are per base, counted from the base's offset. The vector of a
list that the base does not use is ignored. Reference indices stay with the partition,
which fetched the windows.

A CU must lie inside its CTU row and inside 8,192 columns, with width ``8 << wcode`` and
height ``8 << hcode``. A descriptor breaks this rule when:

- ``wcode`` is above 4,
- ``hcode`` is above 4,
- ``8*y8 + height`` is above 128, or
- ``8*x8 + width`` is above 8,192.

A CU that ends exactly on the CTU row's last line or on column 8,191 is legal. Every
descriptor, legal or not, is processed and returns one result in acceptance order. From
release 1.4 an accepted descriptor that breaks the rule also sets ``desc_error`` in
``STATUS``.

Release 1.3 was measured on its RTL (release 1.1's patched RTL) with one descriptor of
each kind that breaks the rule (``wcode`` above 4, ``hcode`` above 4, the row rule, the
column rule, all at once), each between legal ones, for both classes. Every one returned
one result in acceptance order at the class's latency (69 and 125 cycles), the next
descriptor was accepted at the sequencer's spacing, and the next legal results were
bit-exact. The result of a descriptor that breaks the rule is not specified. With a
template side in use, a row past 127 reads rows 0 to 7 of the edge store and a column past
8,191 reads line buffer words that no legal beat writes.

Window beat
-----------

===========  =====================================================================
bits         description
===========  =====================================================================
119:0        even line word: sample ``n`` of the word at bits ``10n+9:10n``
239:120      odd line word, the same layout
242:240      slot (0 to 4)
243          base
244          list (0 L0, 1 L1)
245          region (0 above, 1 left)
247:246      line pair ``p`` (0 to 2): lines ``2p`` and ``2p+1``
248          word (0 samples 0 to 11, 1 samples 12 to 23)
249          last beat of the slot's window
255:250      reserved, zero
===========  =====================================================================

A CU's window is 12 beats for each base and each list that the base uses (two regions,
three line pairs, two words), in any order, the last one flagged. Slots are filled in
ring order 0, 1, 2, 3, 4, 0 and so on, from 0 after a core reset, and the n-th
descriptor after a reset uses the n-th window. ``win_ready`` is low while the next slot
to fill still holds an earlier CU's window.

Reconstructed edge beat
-----------------------

===========  =====================================================================
bits         description
===========  =====================================================================
119:0        up to 12 samples, sample ``i`` at bits ``10i+9:10i``
133:120      position: picture column (line buffer) or row within the CTU row (edge)
137:134      count of samples, 1 to 12
138          target: 0 line buffer, 1 edge store
159:139      reserved, zero
===========  =====================================================================

Sample ``i`` goes to position ``pos + i``. A beat stays inside one word: for the line
buffer ``pos mod 12 + count <= 12``, and for the edge store ``pos mod 16 + count <= 16``.
After reconstructing a CU the partition sends its bottom row to the line buffer and its
right column to the edge store.

Result
------

===========  =====================================================================
bits         description
===========  =====================================================================
1:0          prediction direction of the chosen candidate's base (1, 2 or 3)
19:2         L0 vector, horizontal (zero when L0 is unused)
37:20        L0 vector, vertical
55:38        L1 vector, horizontal (zero when L1 is unused)
73:56        L1 vector, vertical
74           base
79:75        offset index ``c[4:0]``: direction * 4 + distance
===========  =====================================================================

Results leave in acceptance order.

Configuration ring
------------------

The ring carries frames of four bytes in consecutive ``ring_clk`` cycles, with
``ring_in_valid`` high on each byte and low between frames. Each node passes every byte
on one cycle later. A byte that follows a cycle without valid starts a new frame.

======  ==================================================================
byte    contents
======  ==================================================================
0       ``[7:6]`` operation: 0 none, 1 write, 2 read, 3 reply; ``[5:0]`` hops
1       register address
2       data ``[7:0]``
3       data ``[15:8]``
======  ==================================================================

A write or read frame whose hop count is zero is for this node: a write takes effect
with byte 3, and a read has bytes 2 and 3 replaced by the register's value. Either leaves
as a reply with hop count zero. A write or read frame with a non-zero hop count leaves
with the count decremented. Frames of operation 0 or 3 pass unchanged.

Registers
---------

=======  ==========  ====  ======  ======================================================
address  name        type  reset   bits
=======  ==========  ====  ======  ======================================================
0x00     ``ID``      RO    0x0A7C  block identifier
0x01     ``CONFIG``  RW    0x0003  ``[0]`` above_en, ``[1]`` left_en, others read zero
0x02     ``STATUS``  RW1C  0x0000  ``[0]`` slot_error, ``[1]`` rec_overflow, ``[2]``
                                   desc_error (write 1 to clear), ``[15:8]`` results
                                   delivered since the core reset, modulo 256 (read
                                   only)
=======  ==========  ====  ======  ======================================================

Other addresses read zero and ignore writes. ``slot_error`` is set by a window beat for
another slot than the one being filled, at the ``clk`` edge that transfers the beat.
``rec_overflow`` is set by a ``rec_`` beat that finds the queue full, at the second
``clk`` edge after the edge that takes the beat. ``desc_error`` is set by an accepted
descriptor that breaks the rule of the section Descriptor, at the first ``clk`` edge
after the edge that transfers the descriptor. Each flag stays set until a core reset or
a clear from the ring. ``STATUS`` reaches the ring through a continuous snapshot, at most
300 ns old. After a ring reset ``STATUS`` reads zero until the first snapshot lands, five
to ten ring cycles after ``ring_rst_n`` rises.

Release 1.0 has ``STATUS`` read only, with both of its flags sticky until a core reset.
From release 1.1 the flags are write-one-to-clear: a write to ``STATUS`` with a flag's
data bit set clears that flag, a 0 leaves it as it is, and bits 15:8 ignore writes.
``desc_error`` is new in release 1.4, and releases 1.0 to 1.3 read 0 in bit 2.

Clearing the error flags
~~~~~~~~~~~~~~~~~~~~~~~~

A clear travels to the core with the configuration, by the same path for all three flags,
and the steps and bounds below hold for each of them. Byte 3 of the write sets a pending
bit for each flag in the ring node. The ring node loads ``CONFIG`` and the pending bits
into its hold register once in every handshake round, and clears exactly the pending
bits that this load took, so a clear written in the cycle of a load waits for the next
round. The core applies the copy at one ``clk`` edge, and the flag is clear from that
edge on.

=================================================  ====================================
step                                               when
=================================================  ====================================
hold loads (rounds)                                every 6 ``ring_clk`` cycles while
                                                   both clocks run; the first after a
                                                   ring reset at the fifth ``ring_clk``
                                                   edge after ``ring_rst_n`` rises
a clear is taken                                   by the first load after the
                                                   ``ring_clk`` edge that samples byte
                                                   3, 1 to 6 ``ring_clk`` cycles later
the clear reaches the flag                         at the third ``clk`` edge after the
                                                   load (in silicon the synchronizer
                                                   can resolve one edge earlier or
                                                   later)
latest landing after byte 3                        6 ``ring_clk`` and 4 ``clk`` cycles,
                                                   62.9 ns at the nominal clocks
a ``STATUS`` read shows the flag clear             when its byte 1 arrives 363 ns or
                                                   more after byte 3 (the latest
                                                   landing and the snapshot's 300 ns),
                                                   unless an error set it again after
                                                   the landing
=================================================  ====================================

A clear only ever clears. It never sets a flag, and a flag that is already clear stays
clear. Each load carries a clear once, because the hold register loads only between
handshakes.

Where requests meet
-------------------

========================================  ============================================
case                                      outcome
========================================  ============================================
window beat and lane read on one macro    The read goes first; the write waits in the
                                          lane's queue for a free cycle. A beat only
                                          writes a slot that no CU is using, so no read
                                          sees a partly written window.
``rec_`` beat and template read           The template sees every beat accepted up to
                                          and including the descriptor's acceptance
                                          cycle, and none accepted later.
two ``rec_`` beats on one word            Applied in arrival order.
configuration write and a CU in flight    A CU uses the configuration that the core
                                          holds at its acceptance. A CU accepted 300 ns
                                          or more after the write's byte 3 sees the new
                                          value; one accepted before byte 3 sees the
                                          old; in between the order is free.
result and the next acceptance            Independent; results keep acceptance order.
clear and an error event on one flag      At the same ``clk`` edge the event wins and
                                          the flag stays set. An event before the
                                          landing edge is cleared, one after it sets
                                          the flag again.
two clears close together                 A clear written before an earlier one was
                                          taken joins it and lands with it. One
                                          written after the earlier one was taken
                                          lands in the next round. Neither is lost,
                                          and each lands within 62.9 ns of its own
                                          byte 3.
clear and a core reset                    The core reset clears every flag, and a
                                          clear that lands while it is asserted has
                                          no effect. The handshake runs on through
                                          the reset and the core applies every copy
                                          after it, so a clear whose byte 3 comes
                                          after the reset ends is never lost. A
                                          clear whose byte 3 comes up to 62.9 ns
                                          before the reset ends can land after it
                                          and clear an error set in between. Inside
                                          that window the order of clear and error
                                          is free.
clear and a ring reset                    A ring reset drops every clear not yet
                                          taken. A clear taken by a load before the
                                          reset either lands or is dropped; the order
                                          is free. A clear written after
                                          ``ring_in_valid`` may rise again lands as
                                          usual.
========================================  ============================================

Resets
------

Both resets may come at any time, alone or together, and must each last the minimum
length of the specification (8 cycles of their own clock, both clocks running). After
``rst_n`` rises, ``rec_valid`` stays low for 6 ``clk`` cycles; after ``ring_rst_n``
rises, ``ring_in_valid`` stays low for 6 ``ring_clk`` cycles. ``desc_ready``,
``win_ready`` and ``res_valid`` are low during a core reset, and ``ring_out_valid``
during a ring reset. A core reset drops the CUs in flight and their windows; the
partition starts again from slot 0. After a core reset ``desc_ready`` stays low until the
configuration has crossed from the ring twice, because the core drops the first copy
after its reset. With both clocks running that is 6 to 12 ``ring_clk`` cycles and a few
``clk`` cycles after the core reset's release, or later while a ring reset holds the ring
node. When the two resets
overlap, in either order, the first CU accepted after them uses ``CONFIG``'s reset value.

Either clock may stop between transfers. The configuration and status handshakes advance
only while both clocks run, so after a core reset ``desc_ready`` waits for ``ring_clk``,
and a ``CONFIG`` write made while ``clk`` is stopped is seen by CUs accepted 300 ns or
more after ``clk`` restarts.
