fassaite-armc specification
===========================

fassaite-armc is the merge-offset expansion and template-matching reorder unit of the
inter-prediction partition of an enhanced-compression video decoder. Each decoder core of
the media SoC carries one instance. For every coding unit (CU) the partition sends two
base merge candidates. The unit expands each base into 32 offset candidates, costs all 64
by template matching, sorts the costs and returns the candidate at the index that the
partition parsed from the bitstream.

The unit is one flat ASAP7 hard macro, level and top module ``fassaite_armc``, clocked at
1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with about 85,000 placed cells and 14 SRAM macros.
Ports, fields, registers and ordering rules are in the interface specification (document
*fassaite-armc interface*). This document fixes the function, the micro-architecture,
the timing of every step, the floorplan and the clocking.

Function
--------

Vectors are signed 18-bit values in 1/16 luma sample. ``clip18(v)`` limits a value to
-131072 .. 131071.

Candidates
~~~~~~~~~~

Candidate index ``c`` (0 to 63) is made of base ``b = c[5]``, direction ``d = c[4:2]``
and distance ``k = c[1:0]``. The offset magnitude is ``m = 4 << k`` (1/4, 1/2, 1 and 2
samples). The directions are:

=====  ===========  =====  ===========
``d``  (sx, sy)     ``d``  (sx, sy)
=====  ===========  =====  ===========
0      (+1, 0)      4      (+1, +1)
1      (-1, 0)      5      (-1, -1)
2      (0, +1)      6      (+1, -1)
3      (0, -1)      7      (-1, +1)
=====  ===========  =====  ===========

The offset is ``(sx*m, sy*m)``. Each base has a prediction direction ``dir`` (L0 only,
L1 only or bi) and one vector per list. The candidate's vectors are:

* L0 only: ``L0 = clip18(base.L0 + offset)``.
* L1 only: ``L1 = clip18(base.L1 + offset)``.
* bi: ``L0 = clip18(base.L0 + offset)`` and ``L1 = clip18(base.L1 - offset)`` (the L1
  offset is mirrored).

Each component is clipped on its own.

Templates
~~~~~~~~~

The CU lies at luma position ``(x, y)`` with ``x`` and ``y`` multiples of 8, width ``W``
and height ``H`` from 8 to 128. The current template is the reconstructed row above and
the column left of the CU:

* above: ``Ta`` samples at row ``y - 1``, columns ``x .. x + Ta - 1``, with ``Ta = 8`` when
  ``W = 8`` and 16 otherwise;
* left: ``Tl`` samples at column ``x - 1``, rows ``y .. y + Tl - 1``, with ``Tl = 8`` when
  ``H = 8`` and 16 otherwise.

A side is used when the descriptor marks it available and the configuration enables it
(``CONFIG.above_en``, ``CONFIG.left_en``). A side that is not used adds nothing to any
cost. With neither side in use every cost is zero and the order is the candidate order.

Samples are 10-bit. The reference template of a candidate is the same template displaced
by the candidate's vector and interpolated bilinearly. For a vector component ``v``, the
integer part is ``v >> 4`` (arithmetic) and the fraction ``f = v & 15``. For a template
sample at picture position ``(px, py)``, with ``A`` the reference sample at
``(px + (vx >> 4), py + (vy >> 4))``, ``B`` the one to its right, ``C`` the one below
``A`` and ``D`` the one below ``B``:

.. code-block:: text

   pred = ((16-fx)*(16-fy)*A + fx*(16-fy)*B + (16-fx)*fy*C + fx*fy*D + 128) >> 8

There is no intermediate rounding, so the result does not depend on the order in which
the two directions are computed. A bi-predicted candidate averages its two lists with
rounding half up: ``pred = (pred0 + pred1 + 1) >> 1``. The cost is the sum of absolute
differences over the used template samples, at most 32 x 1023, so 15 bits.

Sorting and selection
~~~~~~~~~~~~~~~~~~~~~

The 64 keys ``(cost, c)`` are sorted ascending, so equal costs go to the lower candidate
index. The result is the candidate at position ``parsed_index`` of the sorted list, with
its vectors as above, its base prediction direction, its base and its offset index
``c[4:0]``. The vector of an unused list is returned as zero.

Reference windows
~~~~~~~~~~~~~~~~~

The partition fetches the reference samples and writes them into the unit as windows, one
per base and used list. A window is anchored at the integer part of the base vector,
``ix = base.vx >> 4`` and ``iy = base.vy >> 4``, and has two regions of six lines of 21
samples, stored as 24 samples a line (samples 21 to 23 are written as zero and never
read):

* above region: line ``j`` (0 to 5) is picture row ``y - 1 + iy - 2 + j``, sample ``s``
  (0 to 23) is column ``x + ix - 2 + s``;
* left region, stored transposed: line ``j`` is picture column ``x - 1 + ix - 2 + j``,
  sample ``s`` is row ``y + iy - 2 + s``.

Offsets reach two samples and the bilinear filter one more, so every candidate of the base
reads inside its window. A clipped candidate vector lies between the base and the
unclipped vector, so the same holds. For a candidate vector ``(cx, cy)`` the relative
integer offsets are ``dx = (cx >> 4) - ix`` and ``dy = (cy >> 4) - iy``, both in -2 .. 2.
Above template sample ``i`` then reads lines ``dy + 2`` and ``dy + 3`` at samples
``i + dx + 2`` and ``i + dx + 3``. Left template sample ``i`` reads lines ``dx + 2`` and
``dx + 3`` at samples ``i + dy + 2`` and ``i + dy + 3``; in the transposed region the
fraction ``fy`` weights along the line and ``fx`` across the lines.

Lines are kept in pairs: line pair ``p`` (0 to 2) is the even line ``2p`` and the odd line
``2p + 1``. Even lines live in a lane's even macro and odd lines in its odd macro. Each
line is two words of 12 samples (word 0 holds samples 0 to 11).

Micro-architecture
------------------

.. code-block:: text

   desc_ --> armc_expand --(issue, per lane)--> armc_cost_lane x LANES --(costs)--> armc_sorter
               |   ^                               ^      ^                              |
               |   | slot, credits                 |      | window writes                | selected index
               v   |                               |      |                              v
   win_, rec_ -> armc_window_fill ----(template broadcast)   armc_result --> res_
                                                             armc_ring  <--> ring_ (ring_clk)

The size parameter is ``LANES`` in ``armc_pkg``: 5 here, accepted from 2 to 6. The design
elaborates and works at every value in that range; the throughput bound is met only at 2,
4 and 5 (see Throughput and latency).

Lane table
~~~~~~~~~~

The 64 candidates form one sequence, dealt to lanes in contiguous runs. Lane ``l`` takes
``n_l`` candidates, ``ceil(64 / LANES)`` for ``l < 64 mod LANES`` (or for every lane when
``LANES`` divides 64) and ``floor(64 / LANES)`` otherwise. At five lanes that is 13, 13,
13, 13 and 12.

Sequence position ``q`` (0 to 63) holds base ``q >> 5``. Within a base, positions run
through four direction pairs, eight positions each. The first direction of a pair takes
distances 3, 2, 1, 0 and the second takes 0, 1, 2, 3, so the integer offsets move one way
and a lane reloads few lines.

======  ======================================
base    direction pairs in order
======  ======================================
0       (5, 4), (7, 6), (3, 2), (1, 0)
1       (1, 0), (3, 2), (5, 4), (7, 6)
======  ======================================

A lane serves base ``b`` when its run contains a position of that base, and window beats
of base ``b`` go only to the lanes that serve it. With an odd lane count the runs go to
the lanes in order and the middle lane serves both bases. At five lanes that is lane 2,
which takes the horizontal axial candidates of each base (the end of base 0 and the start
of base 1), whose above pair never changes, so base 0 goes to lanes 0 to 2 and base 1 to
lanes 2 to 4. With an even lane count no lane serves both bases, because each base takes
half of the long runs and half of the short ones. At six lanes the runs, in sequence
order, go to lanes 0, 1, 4, 2, 3 and 5, so lanes 0, 1 and 4 serve base 0 and lanes 2, 3
and 5 serve base 1. The stagger ``l >> 1`` and the sorter port follow the lane number,
not the place of its run.

Classes and frames
~~~~~~~~~~~~~~~~~~

A CU is of class U when both bases are uni-predicted, and of class B when either base is
bi-predicted. Every lane works candidate by candidate in frames of ``P`` cycles, 4 in
class U and 8 in class B, whatever the CU size. A region of 8 samples runs its second
chunk as an idle chunk that adds nothing, and an unused side is computed and masked. This
keeps one schedule and one latency per prediction type, which the partition needs, at
the price of throughput on small CUs. A uni-predicted base in a class B CU runs its second
pass idle. The chunk order in a frame is:

========  ==========================================================================
class     chunks, one a cycle
========  ==========================================================================
U         above 0, above 1, left 0, left 1
B         above 0 L0, above 0 L1, above 1 L0, above 1 L1, left 0 L0, left 0 L1,
          left 1 L0, left 1 L1
========  ==========================================================================

A chunk is eight template samples (chunk 0 holds samples 0 to 7). In class B, "L0" and
"L1" mean the first and the second pass; a uni-predicted L1 base uses the first pass.

Lane ``l`` starts ``l >> 1`` cycles after lane 0 (0, 0, 1, 1, 2 at five lanes), so lanes
0 and 1, lanes 2 and 3, and lane 4 finish candidates in different cycles of a frame and
the sorter never receives more than two costs in a cycle.

Pair registers and SRAM reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has four pair registers: above and left for each pass. A pair register holds an
even and an odd line, both words, and a tag for each line (valid, slot, base, list,
region, line pair). A candidate needs lines ``r`` and ``r + 1`` of each region
(``r = dy + 2`` above, ``r = dx + 2`` left), which are always one even and one odd line.
A line whose tag already matches is not read again, so a step of one line reloads one
line from one macro and leaves the other macro free.

A line load is two reads of one macro in consecutive cycles, word 0 first. The macro
address is driven from a register during the cycle of the read, and the read data is
loaded into the pair register at the end of the following cycle. The loads for a
candidate take place during the frame before its compute frame, in fixed cycles:

========  ================================================================
class     read cycles within frame ``k``
========  ================================================================
U         0-1 above of candidate ``k+1``; 2-3 left of ``k+1``
B         0-1 left L1 of candidate ``k``; 2-3 above L0 of ``k+1``;
          4-5 above L1 of ``k+1``; 6-7 left L0 of ``k+1``
========  ================================================================

Each of these cycles is a read of the even macro, the odd macro, both or neither,
depending on the tags. A cycle in which a macro is not read is free for one write from
that macro's write queue. Lane reads always have priority, because the schedule is fixed.

The load frame of a CU's first candidate always starts at ``a + 3 + (l >> 1)``. When the
two CUs are of the same class and follow each other without a gap, it is the previous
CU's last compute frame. When a CU of the same class comes up to ``P - 1`` cycles late,
the load frame overlaps the end of that compute frame; the read cycles of the two frames
then still fall on different cycles of each macro. After a change of class the extra
frame of the sequencer keeps the two apart.

Slot numbers come back every fifth CU, and an idle pass keeps its old tags, so the
first candidate of a CU reads every line it needs whatever the tags say, and the tags of
a pass that it leaves idle are cleared.

Lane pipeline
~~~~~~~~~~~~~

The nine samples of each line that a chunk needs are selected from the pair register
in cycle ``u - 1``, which the loads allow because a chunk's lines are complete two cycles
before its compute frame. Selection alone is a short path, so the horizontal
interpolation starts in the same cycle and the five lane stages carry about the same
logic. A chunk computed in cycle ``u`` passes these register stages:

#. end of ``u - 1``: selection. Of the nine samples of each line, starting at
   ``s0 = 8 * chunk + d + 2`` (``d = dx`` above, ``dy`` left), the eight neighbouring
   pairs ``(a, a')`` are chosen. For each pair the difference ``a' - a`` and the partial
   sum ``16*a + f[0]*(a' - a)`` are registered (``f = fx`` above, ``fy`` left).
#. end of ``u``: horizontal interpolation, ``h = 16*a + f*(a' - a)``, completed by
   adding the rows of ``f[3:1]`` to the partial sum.
#. end of ``u + 1``: vertical interpolation and rounding,
   ``pred = (16*h0 + g*(h1 - h0) + 128) >> 8`` (``g = fy`` above, ``fx`` left).
#. end of ``u + 2``: averaging with the previous cycle's pass 0 prediction in class B, and
   the absolute difference against the template; masked chunks give zero.
#. end of ``u + 3``: adder tree of the eight differences and accumulation into the cost.

Synthesis and layout repair the paths that miss the clock, so on the routed layout every
lane stage needs nearly the whole period, and the stages stay within 10% of the period of
each other without stage targets of their own.

The chunk controls that fan out over a stage (sample sources, shifts, fractions, weights,
template block, mask and averaging) are registered in several copies, named with
``_dup`` and an index. Each copy drives at most about 16 gate inputs, which leaves room
for the inverters that synthesis adds under the limit of 24 loads. Every row of the
fraction and weight products is cut in two, and each part has its own copy. The table of
every copy, the register that loads it and its loads on the routed layout is
``runs/dup_table.txt``, which ``make signoff`` writes from the final database.

The cost of a candidate is valid at the lane output in cycle ``u_last + 4``, one cycle
long, with its candidate index. The lane's copy of the current template (16 above and 16
left samples) is loaded from window fill's broadcast register while the CU's first chunk
is in stage 2. Template samples beyond ``Ta`` or ``Tl``, or on a side not in use, may be
unknown (an 8-wide CU at the right edge reads past column 8,191, and an 8-high CU in the
last rows past row 127); they are masked before the difference and never reach a cost.

Expansion and issue
~~~~~~~~~~~~~~~~~~~

At acceptance the descriptor is registered. Expansion decodes it and, for each lane,
computes the lane's candidates one at a time from the lane table: index, base, slot, and
for each pass the list, ``dx``, ``fx``, ``dy`` and ``fy``, with the CU's masks (above and
left in use, above and left of 16 samples) and the class. Candidate ``k`` of lane ``l``
is issued to the lane in cycle ``a + 2 + (l >> 1) + k*P``, where ``a`` is the acceptance
cycle. The lane loads it in the frame that starts the next cycle and computes it in the
frame after that, so its compute frame starts at ``a + 3 + (l >> 1) + (k + 1)*P``.

Acceptance
~~~~~~~~~~

``desc_ready`` comes from a register. It is high in cycle ``t`` only when, as seen in
cycle ``t - 1``:

* the core reset is not asserted, no descriptor was accepted in ``t - 1``, and the
  configuration has reached the core since the last core reset;
* the oldest slot that holds a window (the next slot to consume, in ring order) is
  resident;
* a result credit is free (three credits, taken at acceptance and returned at the
  ``res_`` handshake; a credit returned at edge ``h`` allows an acceptance from edge
  ``h + 3``);
* the issue sequencer can start the CU at its fixed offset.

The sequencer allows the next acceptance ``a'`` after an acceptance ``a`` of class ``X``
when ``a' >= a + n0*P(X)`` for a CU of the same class, and ``a' >= a + (n0 + 1)*P(X)``
for a CU of the other class, where ``n0 = ceil(64 / LANES)``. The extra frame lets every
lane drain before the new class's load frame. Because ``desc_ready`` is decided a cycle
early, the class of the waiting descriptor is taken from ``desc_data`` in cycle
``t - 1`` when ``desc_valid`` was high there (the port rule keeps it stable until
accepted); when ``desc_valid`` was low, the other class is assumed. No descriptor waits
inside the block after acceptance.

Window slots
~~~~~~~~~~~~

Window fill holds five slots, filled and consumed in ring order. A slot is free, filling,
written (last beat accepted), resident, or in use. ``win_ready`` is high only when the
next slot to fill is free or filling and every lane has queue room for the beats already
in flight. Each macro queue has a credit of four words (six at six lanes), returned when a word is
written.
Since the next beat's base is not known before it arrives, every accepted beat takes a
credit from every lane, which costs at most one cycle of ``win_ready`` against counting
only the target lanes. A beat is registered at the port, presented to its lanes in the
next cycle and can be written into a macro in the cycle after that. A beat whose slot field is
not the slot being filled is dropped and sets ``STATUS.slot_error``.

A written slot becomes resident only once every target lane has written every word of it
into its macros: each lane reports which slots still have words in its queues, and window
fill waits two cycles after the last beat before it reads those reports, which covers
the beats in its own pipeline. A slot in use is released
``(n0 + 1)*P + 5`` cycles after its CU's acceptance, after the CU's last pair load.

Line buffer, edge store and the template
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer holds, for every column of the picture, the lowest reconstructed sample
so far in the current CTU row. At the start of a CTU row that is the row above it, and
in z-scan order it is exactly the above template of every CU. Three 256 x 128 macros hold
768 words of 12 samples (9,216 columns), word ``w = x / 12`` in macro ``w mod 3`` at
address ``w / 3``. A CU starts at a multiple of 8, which lies at offset 0, 4 or 8 of a
word, so its 16 above columns lie in two consecutive words, which are in two different
macros, and the above template is one read cycle.

The edge store holds, for each of the 128 rows of the current CTU row, the rightmost
reconstructed sample so far, which at the start of a CTU is the left CTU's right column.
Word ``r >> 4`` (0 to 7) of the 64 x 256 macro holds rows ``16*(r >> 4)`` to
``16*(r >> 4) + 15`` in its low 160 bits. The left template is one or two words.

Both memories are written from ``rec_`` beats through a queue of four entries, aligned
to the word at entry (word address, 12 or 16 sample mask, data). A whole line-buffer word
is one write. A partial word is a read-modify-write, one beat at a time, in at most three
cycles. After each acceptance ``a``, cycles ``a + 2`` and ``a + 3`` are reserved for the
template: the two line-buffer macros that hold the template are read in ``a + 2`` and the edge store in
``a + 2`` and ``a + 3``, and the queue issues no access to these macros then. The words
read are then overlaid, oldest first, with every queue entry that was accepted no later
than the acceptance cycle, so the template sees every ``rec_`` beat accepted up to and
including cycle ``a``, and none after. The aligned 16 above and 16 left samples are
loaded into the broadcast register at the end of ``a + 5``, where they stay until the
next CU's template replaces them.

Sorter
~~~~~~

Lane costs are collected in two ports, even lanes on one and odd lanes on the other (the
stagger keeps at most one lane of each port valid in a cycle). Two transport stages carry
them to the sorter, and the second orders the two keys. The key is ``{cost, c}``, 21 bits,
and a free entry counts as larger than any key. In the cycle a key pair arrives, each of
the 64 entries compares itself with both keys and chooses among itself, its two upper
neighbours and the two new keys, so both keys are inserted in that cycle. The key
registers are copied so that no copy drives more than 24 loads; each copy's name ends in
``_dup`` and an index.

The sorter counts insertions. The first insertion of a CU treats the array as empty. In
the cycle after the 64th insertion the entry at the CU's parsed index is read, while the
next CU's first insertion may already take place.

Result logic
~~~~~~~~~~~~

Result logic keeps, for each CU in flight, the two bases and the parsed index, in a queue
of three written at acceptance. It supplies the oldest CU's parsed index to the sorter,
regenerates the selected candidate's vectors and clips them (two register stages), and
writes ``res_data`` into a result queue of three entries, from which ``res_valid`` is
driven by a register. A result always has a place, because its credit was taken at
acceptance.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It holds ``CONFIG`` and a snapshot of ``STATUS``.
Configuration reaches the core through a four-phase request and acknowledge handshake
that runs continuously: the ring side copies ``CONFIG`` into a hold register and raises
the request; the core side, after a two-flop synchronizer, copies the hold register and
acknowledges; the request and acknowledge then fall and the next round begins. A write
therefore never waits and is never lost, and a reset of either side leaves the handshake
in a state from which it carries on. Status reaches the ring the same way in the other
direction.

A ring reset stops the ring side only two ``ring_clk`` edges after its pin falls, so the
first copy that the core takes after a core reset can still hold ``CONFIG`` from before a
ring reset that overlaps the core reset. The core drops that copy and takes its
configuration from the second one. A round lasts six ``ring_clk`` cycles, so the second
copy always comes from a load after the ring side has entered its reset. In the other
direction a core reset can end before the ring has seen a raised status request. That
request therefore stays up through the core reset until it is acknowledged, and a ring
reset holds the status acknowledge high, so the status hold register never reloads while
the ring may still copy it. A ring reset also drops a raised configuration request, but
it lasts at least eight ``ring_clk`` cycles, far longer than the core needs to finish a
copy, and the configuration hold register does not load until it ends. The core samples its configuration copy at acceptance, so a change takes
effect between CUs.

Throughput and latency
----------------------

Every figure below is at five lanes, with ``n0 = 13``.

==========================================  ===========  ===========
figure                                      class U      class B
==========================================  ===========  ===========
issue length ``n0 * P`` (CU interval)       52           104
first compute frame ``S`` after acceptance  7            11
latency, acceptance to ``res_valid``        69           125
extra interval after a change of class      4            8
==========================================  ===========  ===========

A uni-predicted 16x16 CU takes 52 cycles against the bound of 256 / 5 = 51.2 rounded up,
and returns its result 69 cycles after acceptance against 72. The latency is the same for
every CU of a class, because every step after acceptance has a fixed length and
``res_ready`` high lets the result out at once.

==================================================================  ========  ========
step (lanes 2 and 3, which finish last)                             cycle     length
==================================================================  ========  ========
acceptance                                                          a         1
descriptor register, expansion of candidate 0                       a+1       1
issue of candidate 0 (stagger 1)                                    a+3       1
load frame of candidate 0                                           a+4       4
compute frames of candidates 0 to 12                                a+8       52
last chunk through lane stages 1 to 4                               a+59      4
lane cost output                                                    a+63      1
transport stages 1 and 2                                            a+64      2
insertion of the last cost                                          a+65      1
selection at the parsed index                                       a+66      1
vector regeneration, clip and result queue                          a+67      2
``res_valid`` high                                                  a+69
==================================================================  ========  ========

Lanes 0 and 1 insert their last costs at ``a + 64`` and lane 4 at ``a + 62``. The next
CU of class U inserts its first costs at ``a + 68`` at the earliest, after the last cost
of the previous CU. In general the latency is ``(n0 + 1)*P + s + 12`` where ``s`` is the
largest stagger among lanes with ``n0`` candidates.

At three or six lanes whole candidates per lane give ``4 * ceil(64 / LANES)`` cycles (88
and 44), over ``256 / LANES`` (85.3 and 42.7), so those sizes miss the throughput bound;
splitting candidates by chunk would be needed.

SRAM port budget
~~~~~~~~~~~~~~~~

A uni-predicted 16x16 CU gives each lane ``4 * n0`` port cycles a macro, 52 at five
lanes. Window writes take 12 of them for each base the lane serves, 24 at the lane that
serves both bases, which only odd lane counts have. Lane reads go first, and the writes
wait in the macro's write queue. Every beat takes a credit from every lane, so one full
queue holds ``win_ready`` low for all lanes. At six lanes a class U CU lasts 44 cycles and
its 24 beats leave only 20 in which the queues catch up, so the queues hold six words
there. With four words a stream whose windows and descriptors start together would take
up to 47 cycles a CU (99 in class B).

The schedule model of the project simulates every macro port cycle by cycle for every
base fraction, and reports the worst occupancy and whether a sustained stream holds
``n0`` frames a CU at every lane count from 2 to 6. ``make lanes-check`` runs the bench's
workload and bi16 runs at each of those lane counts, once with the windows ahead of the
descriptors and once with both starting together.

Resets
------

==============  ==============  ===================================================
reset           minimum length  after release
==============  ==============  ===================================================
``rst_n``       8 ``clk``       ``rec_valid`` stays low for 6 ``clk`` cycles
``ring_rst_n``  8 ``ring_clk``  ``ring_in_valid`` stays low for 6 ``ring_clk`` cycles
==============  ==============  ===================================================

Each reset enters through a synchronizer of two flip-flops with an asynchronous clear
(outside the scan chains) followed by two ordinary flip-flops. Only the last stage is
used, as a synchronous reset, in clock-gate enables and on the port handshakes, so the
reset asserts two edges after the pin falls, without metastability reaching the ports,
and releases four edges after the pin rises. Clock-gate enables are ORed with the reset,
so every register behind a gate sees it. The minimum length covers the two edges of
assertion, the gate's latch, one gated edge and margin. Both clocks must run during a
reset.

A core reset alone clears every CU in flight, the window slots, the ``rec_`` queue and
the credits, and drops the results not yet delivered. ``desc_ready``, ``win_ready`` and
``res_valid`` are low from the second edge after ``rst_n`` falls until after release;
``desc_ready`` then waits for the second configuration copy from the ring (section
Configuration ring). The line buffer
and edge store keep their contents. A ring reset alone clears the ring node, the frames
in flight and ``CONFIG`` to its reset value, which then reaches the core through the
handshake; CUs already accepted are not affected. When the two resets overlap, in either
order, the first CU accepted after them uses ``CONFIG``'s reset value.

Clocks and test
---------------

``clk`` comes from the west edge and ``ring_clk`` from the north edge; they are
asynchronous. ``ring_clk`` clocks only the ring node and its side of the two crossings.
Clock gates (an ICG with its test enable on ``scan_en``) serve each lane, the sorter,
expansion and window fill. In scan shift both clocks run at 100 MHz and ``scan_en`` is
high. Full scan uses 17 chains, 16 in the ``clk`` domain and chain 16 in the ``ring_clk``
domain. ASAP7 scan flip-flops have only an inverted output, so chains invert between
stages.

Floorplan
---------

The die is 171.99 um wide (north edge) by 343.98 um high (west edge), 59,161 um2, and
the core is inset by four rows (1.08 um) on every side, 169.83 um by 341.82 um. Synthesis
gives 102,683 cells of 16,802 um2 beside 19,814 um2 of macros (13 macros of 16.72 um by
84 um and one of 33.25 um by 46.8 um), which fill 63.1% of the core at the start. The
outline is part of the specification's limits from RTL freeze on, as a die area of
58,769 to 59,700 um2. Scan flops, the clock tree and repair bring the block to 116,349
placed cells at 69.9% utilization at freeze (run 11), which is the corrected size of the
block against the first estimate of 85,000 cells. A lane is about 15,500
cells, window fill 9,600, the sorter 10,800, expansion 2,500 and result logic with the
ring 2,200; clock gates inferred from register enables save about a fifth of the cells
that enable multiplexers would take. The west strip holds the port registers and the
three line-buffer macros. Two columns of three tiles hold lanes 0 and 1 at the top,
the control centre and lane 2 in the middle, and lanes 3 and 4 at the bottom. A lane tile
is its two window macros mirrored, even at MY and odd at R0, with their pin edges facing
a channel of about 37 um that holds the lane's logic. The control centre holds expansion,
the sorter, result logic and the edge macro, within one tile of every lane. Macros
obstruct M1 to M4, so buses cross them on M5 to M7. Signal routing uses M1 to M7, and M8
and M9 carry the power mesh, whose M9 straps are the block's supply pins.

RTL freeze
----------

The RTL is frozen at commit 5d2f725, on which the bench, coverage, mutants, the
equivalence proofs and the whole sign-off run were made. From then on an RTL change needs
a reason from a sign-off or own-check report, a review finding or a failing test, and its
commit names that reason. Each such change is followed by the bench, coverage and mutants
and a layout rebuilt from synthesis.

ECO 1: error flags cleared from the ring
----------------------------------------

Release 1.0 keeps ``slot_error`` and ``rec_overflow`` set until a core reset, and a core
reset drops every CU in flight. Release 1.1 makes both ``STATUS`` bits write-one-to-clear
from the ring (interface specification, sections Registers and Clearing the error flags).
The change is made as a functional ECO on the routed release 1.0 layout, without moving
a placed cell or a pin. Release 1.0's RTL, testbench, constraints and flow stay as they
are, so make still rebuilds its layout, and ECO 1 is built on top of it.

Function
~~~~~~~~

A write frame to ``STATUS`` sets a clear-pending bit for each flag written as 1, at
byte 3. The two pending bits join the configuration hold register, which grows from two
bits to four (``cfg_hold[3:2]``), so the handshake that already carries ``CONFIG`` carries
the clears with their data held stable. The hold register loads once a round, between
handshakes, and that load clears exactly the pending bits it took. A clear written in the
cycle of a load is therefore kept for the next round instead of being merged into the
one just loaded (review finding E2). Each core copy applies its clear bits at the copy's
edge, the first copy after a core reset included (E3). An error in the same cycle wins.

A round is six ``ring_clk`` cycles while the core clock runs, because the acknowledge
needs two ``ring_clk`` edges through its synchronizer each way and the core answers within
three of its own edges. A clear is taken by the next load, one to six ring cycles after
byte 3, and lands three core edges later, so within 62.9 ns at the nominal clocks. Adding
the snapshot's 300 ns, a ``STATUS`` read whose byte 1 comes 363 ns after the clear's
byte 3 shows the flag clear.

Clock gating
~~~~~~~~~~~~

A flag must see a clock edge in the cycle of the copy, or the clear reaches a D input
that nothing samples (E1). In release 1.0 ``slot_error`` sits on the free clock with its
enable in its D logic, but ``rec_overflow`` sits behind window fill's group gate, whose
enable is the queue's and the template's activity. Widening that gate for the clear
would make every register behind it load its D in the clear's cycle, so ``rec_overflow``
moves to the free clock instead, and its enable (error, clear or reset) stays in its D
logic like ``slot_error``'s. Synthesis infers no gate for a one-bit register. For the
four-bit hold register it infers one from the hold load; the ECO copies that gate for the
two new bits only and leaves bits 1:0 on their release 1.0 enable logic, which computes the
same load.

Implementation on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1`` patches copies of the RTL and testbench under ``build/eco1/src`` and runs
synthesis on the patched RTL, with the release's synthesis script. The ECO script then
works on the routed release 1.0 database:

#. The registers that the patch changes or adds are listed by name (the two flags, the
   two new hold bits and the two pending bits). Their input cones, and the enable cone of
   the one clock gate among them, are taken from the patched netlist back to registers,
   macros and ports that release 1.0 already has, 46 gates, one clock gate and four
   registers.
#. The fillers are removed. The two flags lose their old D nets, ``rec_overflow`` its
   gated clock, and the cells that fed only them are swept (six cells).
#. The copied cells are created under their unit's path with ``eco1`` names, the
   registers under their own names as scan flops. Each new cell starts at the centre of
   the pins it joins, and every release 1.0 cell is locked while the new ones are
   legalized. The new ring flops take the nearest ``ring_clk`` leaf, ``rec_overflow`` the
   nearest free ``clk`` leaf.
#. The four ring flops are stitched into chain 16 after its flop nearest to them.
#. Repair may size the new cells and buffer the nets they join. Every other instance and
   net is marked untouchable, so no release 1.0 cell moves or changes size.
#. Every net of a new, swept or rewired cell is routed again incrementally, the layout
   is filled again, and the final report and GDS merge run in the flow variant ``eco1``.

The ring node's new cells sit beside it under the north pins (x 72 to 81 um, y 278 to
342 um), and the flags' cones beside the flags in window fill (x 34 to 66 um, y 149 to
210 um). The clear crosses from the ring node to the flags as a core path of one period,
from the request synchronizer's output through the copy gate. The hold bits reach the
flags under the crossing bound of one core period that already covers ``cfg_hold``.

The ECO's own sign-off configuration, ``fassaite_armc_eco1``, has the same locked limits,
the patched RTL and bench, and a ``[frozen]`` table that keeps the pins, pin order,
outline and the place of every release 1.0 cell, with the six swept cells listed. Its
goals bound the cells added (56, from the 51 cells of the plan and five repair buffers),
removed (10) and moved or resized (none), and the nets routed again (160).

Figures of the two releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Throughput, latency, the floorplan, utilization, the SLVT share, stage balance, the
duplicate table, IR drop and the abstract belong to release 1.0 and carry over, since the
ECO adds 51 cells to 116,349 and moves none. Setup and hold slack, the cell counts, the
timing models and the clock report are measured again on the ECO's layout and belong to
release 1.1. The README's table says which release each figure comes from.

ECO 2: clock path slew limit
----------------------------

Releases 1.0 and 1.1 set no slew limit on clock paths. Sign-off's bar reads register
clock pins at TT only, where the tree meets 60 ps, but the slowest pins of the tree are the
inputs of buffers, clock gates and the SRAM clock buffers. Release 1.2 adds the limit to
the constraints and mends the routed release 1.1 tree to meet it, with no change of
function and no cell moved.

Limit
~~~~~

The limit is 10% of the 709 ps core period, rounded down, so 70 ps. It is set on both
clocks in both modes (``set_max_transition -clock_path 70 [all_clocks]``) by a patch to a
copy of the constraints, and holds at every pin of both trees at every corner. The ECO
builds every net that it creates or changes to at most 60 ps at SS. The clock report
reads the limit back from the timer's constraints at SS, TT and FF in both modes, and
``make signoff`` fails on any pin over it.

Cause
~~~~~

Under the limit the release 1.1 layout has 60 tree pins over at SS, 45 at TT and 15 at
FF, the same in both modes, on seven nets. The worst is 105.7 ps at the input of lane 1's
odd window macro's clock buffer.

==============================  ======  ==========  ===========  ==========================
net (driver)                    loads   wire (um)   pins over    worst at SS
==============================  ======  ==========  ===========  ==========================
``clk`` root (BUFx16f)          7       391         7            91.3 ps, lane 4 gate
lane 1 root (BUFx16f)           6       265         5            105.7 ps, SRAM buffer
lane 3 root (BUFx16f)           5       224         1            70.2 ps
lane 4 root (BUFx16f)           8       291         5            86.8 ps
lane 4 branch (BUFx12f)         26      146         27           98.8 ps
``clk`` branch (BUFx16f)        6       202         1            71.5 ps
expansion root (BUFx16f)        14      345         14           92.7 ps
==============================  ======  ==========  ===========  ==========================

The long nets already run on M6 and M7. Their drivers see 39 to 73 fF, which alone gives
46 to 90 ps at the driver, and up to 140 um of wire adds 20 to 40 ps at the far loads. The
tree was built and repaired against Liberty's slew limits only, with no clock path limit
in the constraints, and the SRAM clock hook weighs arrival and distance but not slew, so
lane 1's macros hang on the far ends of their lane root. Only two of the pins are SRAM branch pins, so the plan was made
again from the measured list rather than for the SRAM branches alone.

Means
~~~~~

Each failing net is split. A second buffer of the driver's size hangs on the driver's own
input net, a quarter of the way towards the loads that it takes, so that every register
and macro keeps its depth in the tree and the skew that the tree builder balanced moves
little. The ``clk`` root and lane 1's root take two new drivers each and expansion's root
three, so eleven buffers are added in all. Expansion's new drivers and lane 1's macro
driver hang on a clock gate's output and stand a tenth to a seventh of the way out, since
the gates are small cells and a long input wire would put the gate's own output over the
limit.

* Lane 1's window macros. A clock buffer halfway along the wire to their clock buffers
  was tried first and cost 19 to 21 ps of advance at SS, which breaks the 10 ps rule, so
  their clock buffers hang on a second driver beside the lane root's driver. Routing the
  wire on M5 to M7 gains nothing, as it is already on M6 and M7, and a smaller SRAM clock
  buffer saves under 2 fF of a 48 fF net.
* No tap moves nearer the root, and every SRAM clock pin keeps its release 1.1 gate.
* After the edits, repair inserts buffers only, on the data nets of paths that miss and
  start or end below a changed net. Setup is repaired in a session with the SS libraries
  and hold in one with the FF libraries, since a session with both corners loaded timed
  neither correctly. The allowance is eight buffers.

Implementation on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measurement script times a routed layout at one corner and mode under the patched
constraints. It lists every tree pin over the limit by branch, and each macro's clock
gate, advance and worst slacks. Run on the release 1.1 layout at every corner in both
modes (``make eco2-measure``), it gives the plan its input, and on the ECO's layout it
gives ``make eco2-macros`` the figures after the ECO.

The plan has one entry for each new buffer: the means (a split), the net, the loads that
move to the new buffer by their release 1.1 instance names, its place as a fraction of
the way from the driver to the loads' centre, and its master (``driver`` for the
driver's own). ``make eco2`` then works on the routed release 1.1 database in three
sessions of the flow variant ``eco2``:

#. The tree edits. The new buffers are legalized with every release 1.1 cell locked, and
   each net whose pins changed is routed again. The session writes
   ``6_0_eco2_tree.odb`` and the list of clock nets that it made or changed, which the
   repair and the checks read.
#. Setup repair. The new buffers are legalized with every other cell locked, and their
   nets are routed again.
#. Hold repair, in the same way. This last session also fills the layout and fails if a
   release 1.1 cell has moved or changed size.

The repair script takes its settings from the environment:

=================  =========================================================================
setting            meaning
=================  =========================================================================
``REPAIR``         ``setup`` or ``hold``
``REPAIR_MARGIN``  slack aimed for, in ps
``REPAIR_LIMIT``   buffers that both repair sessions may add in all, past which the ECO stops
``HOLD_BUFFER``    master of the delay buffers placed at hold ends
``ECO_IN``         database read
``ECO_OUT``        database written
``ECO_FILL``       1 in the last session, which fills the layout
=================  =========================================================================

Macros
~~~~~~

Each macro's advance (the mean arrival of the registers below the net that fed it before
the tree was built, less its own clock arrival) stays within 10 ps of release 1.1 at SS,
and its input hold at FF stays positive. ``make eco2-macros`` checks both; the run record
of ECO 2 gives the table.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Throughput, latency, the floorplan, utilization, the SLVT share, the duplicate table, IR
drop and the abstract carry over from release 1.0, and the function from release 1.1. The
clock report, setup and hold slack, port skew, stage balance, the cell counts, power and
the timing models are measured again on the ECO's layout and belong to release 1.2.

ECO 3: spare cells
------------------

Releases 1.0 to 1.2 hold no spare cells, so any later change of function needs new base
layers. ECO 3 places groups of unused cells into the routed release 1.2 layout, with no
change of function, so that the next change of function can be made in the metal and via
layers alone by rewiring them. Its sign-off configuration is ``fassaite_armc_eco3``, with
the same locked limits under that name; it keeps release 1.2's RTL (release 1.1's patched
RTL), bench and constraints.

Group
~~~~~

A group is one tie-low cell and 15 spare cells, all LVT, of the design's own masters where
it has one of the kind: 16 cells.

==================  ==========================  ======  ===============================================
kind                master                      count   use
==================  ==========================  ======  ===============================================
tie-low             ``TIELOx1_ASAP7_75t_L``     1       the group's tie net ``spare_NNN_lo``
scan flop           ``SDFHx1_ASAP7_75t_L``      2       a new state bit, stitched in by rewiring SI/SE
inverter            ``INVx2_ASAP7_75t_L``       2       polarity, small fixes
buffer              ``BUFx4_ASAP7_75t_L``       2       repair of a rewired net, fanout
NAND2, NOR2         ``NAND2x1``, ``NOR2x1``     2 each  control terms
AOI22, OAI22        ``AOI22x1``, ``OAI22x1``    1 each  a mux or an enable term
XOR2, XNOR2         ``XOR2x1``, ``XNOR2x1``     1 each  compare, parity, an adder bit
MAJ                 ``MAJx2_ASAP7_75t_L``       1       an adder's carry
==================  ==========================  ======  ===============================================

Group ``NNN`` holds ``spare_NNN_tie`` and ``spare_NNN_<kind>`` (``flop0``, ``flop1``,
``inv0`` ... ``maj``). Every input but a flop's clock is on the group's own tie net, every
output is open. No clock gate is spared: a new register takes its enable through an
AOI22 or OAI22 hold term, since a spare gate with its clock tied would be an unclocked
latch for the timer.

Clocks of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop must be a clocked register, or the timer lists it as unclocked. Each one's
clock pin joins a leaf of its region's tree when the ECO is made, so a later use changes
no clock net and its gate is known in advance. A leaf may take one only if:

- it lies directly below a unit's group gate (the five lanes, the sorter, expansion,
  window fill), on the ungated ``clk`` tree, or in the ring node on ``ring_clk``; never
  below a gate that synthesis inferred from a register enable (a bit there misses every
  cycle without that enable, and a hold term can only drop edges);
- it is no SRAM clock branch;
- it clocks no port register of ``clk``, whose distance from the mean arrival has 3.2 ps
  left (32.3 of 35.5 ps). Every ``ring_clk`` leaf clocks some of the 30 ``ring_*`` port
  registers, whose bar at 10 ns is 500 ps and whose spread is 2.5 ps; the ring node's
  quota stands on those leaves, so for ``ring_clk`` the rule does not apply;
- it does not capture ``g_lane[3].u_lane.u_loader.low_odd[1][15]`` (its hold at FF is
  +0.6 ps; one flop on a BUFx4 leaf costs about 0.7 ps);
- on release 1.2, its slew at SS is at most 55 ps and its registers keep at least 3 ps of
  hold at FF and of setup at SS (the paths they launch), in both modes, on timing that
  agrees with sign-off's (below); after the ECO, at most 60 ps and at least 1 ps.

In release 1.2, 633 of the 2,190 clock leaves pass these rules (``make eco3-leaves``
writes the table); 1,510 are below enable gates, 26 clock ``clk`` port registers, 14 are
SRAM branches, 7 miss the slew or slack figure. The ring node has three, the ungated
``clk`` tree three.

A flop takes the nearest open leaf by the Manhattan distance d from its clock pin to the
centre of the leaf's sinks, at most 25 um away. The branch's effect is estimated from the
first trial layout as 2 + 0.5 d ps of slew at SS, 0.8 + 0.12 d ps of hold at FF and
1.5 + 0.35 d ps of setup at SS, and a leaf takes a flop only while the estimate keeps it
within 58 ps and 1.5 ps. A leaf takes at most two flops, and a used one counts 15 um
farther. The ring node's six flops go first, then each domain's quota from the flops
nearest its leaves, then the rest.

The west strip holds only port registers and registers below enable gates, and parts of
the control centre and the east edge have no open leaf within 25 um. A group whose flops
find none there gets a leaf of its own: a buffer (``eco3_spare_leaf_NNN``) on the trunk
net with the pin nearest the group, of the ungated ``clk`` tree or directly below a group
gate, a net whose loads are all leaf buffers (buffers that clock registers), so the spare
flops sit as deep in the tree as the registers around them. The buffer stands beside that
pin, so the trunk gains a short branch and keeps its timing, and its own net
``eco3_spare_leaf_NNN_clk`` runs to the group and clocks the spare flops alone: a BUFx4,
or a BUFx12f where that net is longer than 50 um (a BUFx4 left 64.7 ps of slew at the end
of an 85 um net). Fourteen
groups take one, on five trunks below the group gates of lanes 0 to 3 and of the sorter.
(In the trials of run 18, buffers beside their groups put a 36 um branch on a trunk, which
moved line buffer A2's advance by 12.7 ps and raised the trunk's slew to 60.4 ps; and a
buffer on the ``clk`` root clocked its flops at 65.6 ps, 240 ps before the registers.)

Each clock domain holds at least its quota of spare flops (the spare check reads
``eco/eco3/quotas.txt``):

==========================================  =====  ============================================
domain                                      quota  reason
==========================================  =====  ============================================
each lane's group gate                      8      four groups in each lane channel
sorter's group gate                         8      the control function most likely to change
expansion's group gate                      4      eight open leaves
window fill's group gate                    4      nine open leaves
ungated ``clk`` tree                        2      three open leaves
``ring_clk``                                6      ECO 1 alone needed four ring flops; a core
                                                   spare flop cannot move onto ``ring_clk``
==========================================  =====  ============================================

Placement
~~~~~~~~~

The core is 169.83 x 341.82 um. The base grid has 8 columns and 17 lines (a pitch of
21.2 x 20.1 um), 136 points, of which 75 fall on standard-cell rows outside the ring node.
The control centre takes a grid of half that pitch, 29 more points. The ring node (the box
of the registers that ``ring_clk`` clocks, 14 x 36 um under the north pins) is a region of
its own with three points along its long side. Every lane channel holds at least four
points from the grid (eight to ten). Where a standard cell lies farther than 22 um from
every point, a point is added at it: 30 points, most of them in the west strip, where the
base grid falls on the line-buffer macros. That makes 137 groups, 2,192 spare cells and
274 spare flops; with the 14 leaf buffers, 2,206 cells are added.

A group's cells stand within a 5 um box, on rows wholly inside it, on free sites after the
fillers are removed, and only where no routed release 1.2 wire or via on M1, V1 or M2
touches a new cell's signal pins, so no existing net is routed again for them. Where the
box is full, it moves in steps of half a box, up to 20 um. After placement every standard
cell must lie within 24.5 um of a group's centre, or a group is added at it. No release
1.2 cell moves or changes size; the layout is filled again at the end.

The new tie nets, the new leaf nets, the 227 leaf nets that gained a spare flop and the 5
trunk nets that gained a leaf buffer are routed again, 383 nets; every other wire stays.
On a trial layout of run 18 the router also took up 16 nets beside them (among them two
clock leaves, of expansion and window fill), so the allowance is 24.

Timing of the ECO sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the repair session read a hold path at FF about 6 ps away from sign-off,
and the measurement session read up to 9 ps away. The causes:

- The repair session's extraction never reached its timer: the router's extractor hands
  its parasitics over only through a SPEF written and read back, so the session timed on
  wire estimates (up to 106 ps off at SS on the worst 20 setup endpoints, 22 ps at FF).
- The measurement session read back the router's own extraction, which differs from
  sign-off's OpenROAD extraction (the platform's via resistances set on the cut layers,
  one rule set for every corner); with sign-off's parasitics in the router's timer the
  difference fell to 0.5 ps at FF but stayed up to 3.5 ps at SS.
- The libraries: sign-off reads RVT, LVT and SLVT, with the clock gates' clock arcs
  timed in every state.

ECO 3's timing sessions therefore run in OpenROAD on a DEF of the layout: one extraction
with the platform's via resistances, then one session for each mode at SS and at FF with
the libraries of every threshold voltage, the clock gates' conditions dropped, the
parasitics read before the constraints and every clock propagated. On release 1.2 they
agree with sign-off within 0.01 ps on the worst 20 setup endpoints at SS and hold
endpoints at FF in both modes (``make eco3-correlation``; the run record has the table).

Checks
~~~~~~

- The spare table (``make eco3-table``, committed as ``runs/spare_table.txt``) lists each
  group's place, region, cells and tie net, and each spare flop's leaf net, root, whole
  gate chain, slew at SS and slacks after the ECO beside release 1.2's. It fails where a
  spare flop's leaf is over 60 ps of slew at SS or under 1 ps of hold at FF or setup at
  SS.
- The spare check (``make eco3-spare-check``) reads the final layout and fails where a
  spare output has a load, a spare input is floating or on another net than its group's
  tie net, a group lacks a kind, a spare flop is unclocked, on a chain, below an enable
  gate, on an SRAM branch or on a ``clk`` port register's leaf, a clock domain holds fewer
  spare flops than its quota, or a standard cell (fillers, taps and decaps aside) is
  farther than 25 um from a group. Its faults: one ring node group removed, one flop moved
  below an enable gate, one spare input left floating.
- Release 1.2's own checks run again on the 1.3 layout: the clock report at SS, TT and FF
  in both modes against the 70 ps limit, the scan shift through all 17 chains (which names
  the spare flops as outside the chains), the four-state reset simulation, the SLVT share,
  stage balance, the duplicate table, the SRAM gates and advance against release 1.1's
  measurement, and window fill's gate check.
- Equivalence of the ECO netlist with release 1.1's patched RTL. The spare cells drive
  nothing, so they are outside every compared cone.
- ``[frozen]``: start is the routed release 1.2 database; pins, pin order, outline and
  placement kept. Goals from this plan: 2,206 cells added, none removed, moved or resized,
  at most 407 nets routed again (383 planned and an allowance of 24).
- Views: the LEF equals release 1.0's; the SS and FF timing models are committed under
  ``views/eco3/`` and rebuilt in every sign-off run.

ECO 4: descriptor error flag in metal only
------------------------------------------

Release 1.4 adds ``STATUS`` bit 2, ``desc_error``, a sticky flag for an accepted descriptor
that breaks the interface's size rules, and builds it from release 1.3's spare cells in the
metal and via layers alone. It is the first use of the spares. Its configuration is
``fassaite_armc_eco4``, with the same locked limits under that name. The interface
specification gives the bit, its set edge and its clear.

Function
~~~~~~~~

The RTL change is ``eco/eco4/rtl.patch`` on release 1.1's patched RTL (release 1.2's and
1.3's). Expansion sets ``desc_error`` on the free ``clk`` at the edge after the transfer,
from ``acc_q`` (high for exactly one cycle per accepted descriptor) and the fields of
``desc_q``, which the transfer loads. The clear travels ECO 1's path: ``write_low_q``,
``clear_pending`` and ``cfg_hold`` each gain a bit (``cfg_hold`` is 5 bits, clears in
``[4:2]``), and ``flag_clear[2]`` clears the flag at the copy. The snapshot
``status_hold``/``status_q`` gains bit 10, which a ``STATUS`` read returns in data bit 2.
Set wins over a clear on the same edge. No other register changes.

A descriptor breaks the rules when ``wcode > 4``, ``hcode > 4``, ``y8 + (1 << hcode) >
16`` or ``x8 + (1 << wcode) > 1024``. The last two are the carries out of ``y8 + (1 <<
hcode) - 1`` over 4 bits and ``x8 + (1 << wcode) - 1`` over 10 bits. The addend is a
mask whose bit k is ``code > k``, so each carry is a chain of majority gates (one per
low bit) and, for ``x8``, an AND of bits 4 to 9. A zero code has no carry, so the chains
are gated by ``code != 0`` at the end.

Spare map
~~~~~~~~~

The change is a hand-made netlist of spare instances, ``eco/eco4/spares.v``, with its
ports tied to layout nets in ``eco/eco4/layout_nets.txt``. ``make eco4-plan`` checks
both (every cell a spare of its group's kind, every input driven, no clock pin moved)
and tries all 2^20 field values against the rules and every next state against the
RTL's; it fails on a netlist with one gate input moved. The map uses 72 cells of 11
groups and 72 new nets, taps 39 existing nets and moves 3 pins:

=========================  ======================  ===========================================
part                       groups                  cells
=========================  ======================  ===========================================
field relays, code masks   105, 113                each field bit tapped once; relays and the
                                                   mask, nonzero and legal terms of both codes
column and row carries     092, 101, 085, 086,     6 majority gates, the x8 bits 4 to 9, the
                           105, 113, 107           gates by ``code != 0``
detection                  093                     sizes and codes combined, buffered to 090
flag and snapshot bit      090                     both ungated ``clk`` spare flops, the set,
                                                   hold and reset terms
ring bits                  129, 130                the four ``ring_clk`` flops, their hold
                                                   terms, the clear, the read of bit 2
=========================  ======================  ===========================================

- The flag and its ``status_hold`` bit are group 090's two flops. ``write_low_q[2]``
  and ``clear_pending[2]`` are group 130's, ``status_q[10]`` and ``cfg_hold[4]`` group
  129's. Group 123 keeps the two unused ``ring_clk`` flops.
- Every enable is an AOI22 or OAI22 hold term, with the enable net that synthesis made
  for the clock gate of the word the bit joins. Resets are in the D logic. No clock pin
  changes its net.
- Each descriptor field bit is tapped once, at the nearest group (105 for ``wcode`` and
  ``y8``, 113 for ``hcode``, 092 and 101 for ``x8``), and fanned out from there. The
  register outputs are inverted (QN), so the masks and carries run inverted too.
- The ``STATUS`` read adds bit 2 at ``ring_out_data[2]``'s D input through an XOR. The
  old bit is zero whenever the new term (a local ``STATUS`` read in byte 2 with the
  flag set) is one, so the XOR acts as an OR; the proof below covers it.
- Scan: the two core flops join a ``clk`` chain between ``u_fill.u_slots.even_used_q[5]``
  and ``even_used_q[14]``, on leaves 22 and 21 of the ungated tree beside the group.
  The four ring flops join chain 16 between ``clear_pending[0]`` and
  ``clear_pending[1]``.

The map's tables (``make eco4-map-tables``, committed as ``runs/eco4_map.txt``) list each
cell with its group and the farthest pin it serves, each tapped net with its slack before
and after, the moved pins, the scan links and the spares left.

Timing
~~~~~~

The map is saved before routing (``6_0_eco4_map.odb``) and timed at SS and FF on
release 1.3's extracted parasitics, with the changed nets estimated from placement. The
first netlist missed the 709 ps period by 0.5 ps there: it tapped the expansion's
``wcode == 0`` AND gate, whose x1 output then drove 12 um more, and its x1 relays drove
the code bits 35 um to group 113. The final netlist taps each field bit once and gates
the zero codes at the end, and kept 110 ps on the placed map. On the routed layout of
run 24, timed in sessions that agree with sign-off's (``make eco4-map-tables``), the
detection path keeps 140.7 ps at SS, so the registered fallback is not needed and the
flag is set at the first edge after the transfer. Sign-off's setup at SS is +6.7 ps and
hold at FF +0.557 ps in run 24, as in release 1.3 or better.

- Every tapped net keeps at least 39.9 ps of setup at SS (the rule is 20 ps with the
  wire to the nearest usable spare). The worst, ``desc_q[153]``'s output, went from 64.0
  to 39.9 ps; it feeds window fill's ``above_addr``.
- Every new scan link keeps at least 11.4 ps of hold at FF (the rule is 5 ps).
- The block's worst setup at SS in these sessions moves from 7.75 to 7.66 ps and its
  worst hold at FF stays at 0.56 ps. The plan's rule that no existing endpoint lose
  more than 1 ps is not met: 400 endpoints lose more than 1 ps of setup at SS (at most
  39.8 ps, on paths with hundreds of ps left, and none below 39.9 ps afterwards), and 2
  lose more than 1 ps of hold at FF (the scan link into ``clear_pending[1]``, which now
  comes from a spare flop, 21.6 to 16.7 ps, and one window fill input, 45.7 to 44.6 ps).
  Every tap adds a pin and wire to a net that existing paths use, so the rule cannot
  hold for them with spares up to 25 um away.

Spares left
~~~~~~~~~~~

After ECO 4 the layout keeps 268 unused spare flops: none on the ungated ``clk`` tree,
2 on ``ring_clk`` (group 123) and the rest below the group gates as in release 1.3. Of
the logic spares, 128 MAJ, 131 AOI22, 132 OAI22, 134 XOR2 and 134 XNOR2, and 261 to 267
of each of the paired kinds remain. A further change of function on the ungated ``clk``
tree or one needing more than two ``ring_clk`` bits needs new base layers.

Checks
~~~~~~

- The bench covers every rule alone, each exact boundary as legal, a clear on the set's
  edge and the next, a clear while the flag is clear, a clear of all three bits at once,
  each reset alone and both together with a flag set and a clear in flight, an access in
  the first cycle after each reset, and a sustained workload with illegal descriptors
  mixed in.
- The spare check reads the 1.4 layout: a group's kinds are counted over used and unused
  cells, unused cells are held to release 1.3's rules, used ones to ordinary logic (no
  floating input, no open output, the clock pin on its 1.3 leaf), and the unused spare
  flops to ``eco/eco4/quotas.txt`` (``clk`` 0, ``ring_clk`` 2). Its faults: group 123
  removed, an unused flop below an enable gate, an unused input floating, an input of a
  used cell floating.
- Release 1.3's own checks run again on the 1.4 layout, the scan shift through all 17
  chains with their new lengths among them.
- Equivalence of the ECO netlist with the 1.4 patched RTL; the unused spare flops are
  outside every compared cone.
- ``[frozen]``: start is the routed release 1.3 database; ports' pins, pin order,
  outline, placement, base layers and the clock tree kept. Goals set from the map before
  the first sign-off run: no cell added, removed, moved or resized, and at most 138 nets
  routed again (the map's 72 new, 39 tapped and 11 tie nets, and an absolute 16).
- Views: the LEF equals release 1.0's; the SS and FF timing models are committed under
  ``views/eco4/``.

Release 2.0: a new layout from synthesis
----------------------------------------

Release 2.0 mends three defects at the ports of release 1.4 (design review, section
Release 2.0 review). The configuration copy after a core reset and the status request
through a core reset are mended in the ring node (section Configuration ring), and six
lanes get a lane placement and write queues of their own (sections Lane table and SRAM
port budget). The first mend needs a new flip-flop on the ungated ``clk`` tree, where
release 1.4 has no unused spare flop left, so release 2.0 is laid out again from
synthesis instead of by a fifth ECO.

Sources
~~~~~~~

The RTL and bench patches of ECO 1 and ECO 4 and the constraint and bench patches of
ECO 2 are applied in ``rtl/``, ``tb/`` and ``constraints/``, so release 2.0 starts from
release 1.4's function and its 70 ps clock path slew limit. At five lanes the two lane
mends leave the netlist as it was, because synthesis of the RTL with and without them
gives the same netlist, byte for byte.

Layout
~~~~~~

The flow is release 1.0's, unchanged. Its clock tree comes within the 70 ps limit at
every tree pin without ECO 2's splits (worst 65.2 ps at SS in run 28), and the clock
report among the own checks holds it there. ECO 3's spare cells are not in the new layout. Their script
places its groups by release 1.2's clock leaves and has not been made to run on another
layout, so release 2.0 has no spare cells for metal-only changes. ECO 4's flag is
synthesized from the RTL like every other register.

The ECO scripts, patches and configurations stay in ``eco/`` and ``signoff/``, outside the
build and CI. They build releases 1.1 to 1.4 at commit 7b64b74, where their sources
still apply.
