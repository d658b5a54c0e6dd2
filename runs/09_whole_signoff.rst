Run 09: the whole sign-off on run 08, and the lane stage trials
===============================================================

The whole ``signoff run`` (every group, modes ``func`` and ``shift``, SS, TT
and FF) was made on the run 08 layout (flow ``e7f5f59``, RTL ``5d2f725``),
with the own checks on the same database. No layout changed in this run.

Sign-off
--------

The run passed, in one hour at 8 threads:

::

   SIGNOFF PASS fassaite_armc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass drop/VDD: 1.2671 % (at most 3), 8.87 mV at sram_clock12967 (151.578, 214.11)
   pass total: 148.3 mW on the run test=workload, mode func, corner TT
   pass deck: ran 258 rules; markers in .../drc/violations.txt
   pass setup/func/SS: 0.012433 ns (at least 0), res_ready to u_result.clockgate$_47/ENA
   pass hold/func/FF: 0.008085 ns

LVS, DRC, gate-level simulation of both netlists from four starts, the
crossings, equivalence and the RTL match passed too. The drop of 8.9 mV
replaces the flow's own grid figure of 74 mV, which used a default current
and not the workload's power.

Own checks
----------

SLVT share (17.9%), the duplicate table (881 copies, at most 19 loads),
the clock report, scan shift through all 17 chains and the reset runs
passed. The stage balance reported a miss:

::

   stage        lane 0   lane 1   lane 2   lane 3   lane 4    worst
   selection     529.6    533.3    518.5    524.7    522.6    533.3
   stage 1       576.5    594.7    562.0    550.0    557.9    594.7
   stage 2       681.2    686.2    674.6    670.8    676.7    686.2
   stage 3       675.6    665.4    661.4    658.8    645.5    675.6
   stage 4       688.3    671.0    674.6    674.8    672.3    688.3
   FAIL stage spread 154.9 ps over 70.9 ps

This figure was wrong. Run 10 found that the script timed only one register
of each stage and lane; measured on every register, this layout passes
with a spread of 8.7 ps (run 11).

Trials
------

Before the error was found, two RTL trials moved more of the interpolation
forward (the difference ``h1 - h0`` into stage 1, and one or two more
fraction rows into selection), and two layouts held stages 2 to 4 to a
target below the period. Each was built from synthesis to detailed route.
The table gives the worst of the five lanes, as the script read it then
and on every register after the fix.

=================================  ============  ============  ============  ============  ============  =======
trial (routed)                     selection     stage 1       stage 2       stage 3       stage 4       spread
=================================  ============  ============  ============  ============  ============  =======
RTL, two rows in selection          500 / 701     624 / 697     695 / 697     684 / 694     678 / 692    195 / 8
RTL, three rows in selection        484 / 699     568 / 701     697 / 701     688 / 695     680 / 697    213 / 6
layout target 600 ps                556 / 706     614 / 711     601 / 610     592 / 602     602 / 602     58 / 109
layout target 570 ps                576 / 766     604 / 751     653 / 655     635 / 643     642 / 650     78 / 122
=================================  ============  ============  ============  ============  ============  =======

On every register, all four trials show the same picture: repair brings
every stage that misses the clock to just inside it, so the stages are
balanced at the period. A target on some stages only unbalances them.
The RTL trials were not kept, since the RTL stage split was never the
cause.
