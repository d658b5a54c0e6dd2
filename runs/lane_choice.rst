Lane count
==========

The specification plans five lanes and accepts two to six. Lanes must be chosen from 2,
4 and 5, since whole candidates per lane miss the throughput bound at 3 and 6 (the
schedule model shows 88 and 44 cycles against 85.3 and 42.7). The synthesized count must
also stay under about 110,000 cells, which is what one sign-off level fits on this
machine.

The first full-size syntheses (runs 01 and 02) gave 127,137 and 121,521 cells at five
lanes, over that limit. Most of the excess was enable multiplexers: every register bit
with an enable took a multiplexer, and the flip-flops have only an inverted output. With
clock gates inferred from the enables (commit 1796a98), synthesis gives:

=====================  ==============  ==============
unit                   without gating  with gating
=====================  ==============  ==============
cost lane (each)       18,802          14,555
window fill            11,417          9,505
sorter                 9,958           10,640
expansion              2,995           2,481
result and ring        3,350           2,202
total, five lanes      122,256         97,647
=====================  ==============  ==============

Five lanes then fit the machine with 12% to spare. We keep five lanes. Four lanes would
give about 83,000 synthesized cells, nearer the 85,000 placed cells of the plan's
estimate, but the requirements name 14 SRAM macros (two for each of five lanes, three for
the line buffer and one edge store) and a planned size of five, and four lanes would also
lengthen the uni-predicted 16x16 interval from 52 to 64 cycles. The estimate of 85,000
cells was made with 13,000 cells a lane; the built lane is 14,600 with gating, because its
four pair registers, two write queues and stage registers alone hold 4,367 flip-flops.
