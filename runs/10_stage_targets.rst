Run 10: lane stage targets, and the stage script's error
========================================================

Run 10 held lane stages 2 to 4 to 600 ps during layout with a
``set_max_delay`` on their 875 register inputs, in a constraint file read
only by the flow (flow ``5cef590``, RTL ``5d2f725``). The netlist was that of
run 08.

Results
-------

The layout routed clean and the whole sign-off run reached the timing
groups before it was stopped:

::

   pass setup/func/SS: 0.001838 ns (at least 0), g_lane[3].u_lane.u_datapath.tap_even_s1[5][0]$_DFF_P_/QN to g_lane[3].u_lane.u_datapath.along_even_s2[5][13]$_DFF_P_/D
   pass hold/func/FF: 0.008243 ns

The worst setup path ran through stage 1, which the stage script had put
at 614 ps. Timing that one endpoint by hand gave a slack of +0.2 ps in the
script's own extraction, so stage 1 needed the whole period.

Cause
-----

``scripts/stage_balance.tcl`` collected the registers with
``dict lappend registers $lane $label $cell``, which appends the label and
the cell to the lane's list. Read back as a dictionary, each stage kept
only its last register. Every stage time since the script was written came
from one register a lane.

Fix
---

The registers are keyed by lane and stage together, the table prints how
many registers each stage holds, and lanes with different counts fail
(``d5cbe76``). Measured again, this layout fails and run 08 passes:

::

   stage        lane 0   lane 1   lane 2   lane 3   lane 4    worst  registers
   selection     705.8    704.8    705.1    705.1    706.2    706.2        400
   stage 1       709.3    709.4    709.8    710.5    709.3    710.5        224
   stage 2       604.9    605.3    601.6    608.4    610.2    610.2         80
   stage 3       597.4    592.4    595.5    595.5    602.3    602.3         80
   stage 4       595.2    592.9    593.0    601.5    592.9    601.5         15
   FAIL stage spread 109.0 ps over 70.9 ps

The stage targets were taken out again (``03c2eda``), and run 11 rebuilt the
layout without them.

===============================  ==============  ==============
figure                           run 08 (11)     run 10
===============================  ==============  ==============
placed cells                     116,349         122,936
utilization                      69.9%           71.1%
SLVT share                       17.9%           25.1%
setup WNS at SS, sign-off (ps)   +12.4           +1.8
hold WNS at FF, sign-off (ps)    +8.1            +8.2
stage spread, every register     8.7             109.0
===============================  ==============  ==============

Run 11 rebuilt run 08 cell for cell, and its spread is the one given.

Not checked
-----------

- The sign-off run of this layout was stopped after the timing groups, so
  its drop, DRC and faults were never read.
- The error was a pass and fail on the wrong set of registers, which the
  fault planted for this check (a slowed lane 0 stage 4) could not show,
  since the register it slowed was among those timed.
