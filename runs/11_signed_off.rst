Run 11: run 08 rebuilt without stage targets, signed off
========================================================

With the stage targets of run 10 taken out, the flow at ``03c2eda`` rebuilt
the layout of run 08 from synthesis, cell for cell (116,349 placed cells,
the same slack in every flow report). The whole sign-off run and the own
checks ran on it; ``runs/signoff.csv`` holds the recorded figures.

Sign-off
--------

::

   PASS  faults       6 of 6 items passed, 89 s
   pass slow_stage: the command exited with 2 and printed 'FAIL stage spread'
   pass broken_chain: the command exited with 2 and printed 'FAIL chain 3 after'
   PASS  exceptions   3 of 3 items passed, 3202 s
   pass setup/func/SS: 0.012433 ns (at least 0), res_ready to u_result.clockgate$_47/ENA
   pass hold/func/FF: 0.008085 ns (at least 0), g_lane[4].u_lane.u_loader.high_odd[1][3]$_DFFE_PP_/QN to g_lane[4].u_lane.u_datapath.source_dup25[2]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.031494 ns (at most 0.03545)
   pass drop/VDD: 1.2671 % (at most 3), 8.87 mV
   pass lines: 99.917 % (at least 90), 1208 of 1209 covered
   pass branches: 99.764 % (at least 90), 423 of 424 covered
   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF PASS fassaite_armc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run took 54 minutes at 8 threads, most of it in the exception audit.

Own checks
----------

::

   PASS SLVT share 17.93% within 28%
   stage        lane 0   lane 1   lane 2   lane 3   lane 4    worst  registers
   selection     688.2    691.1    698.4    693.8    689.5    698.4        400
   stage 1       693.7    695.7    693.0    692.6    690.8    695.7        224
   stage 2       695.6    695.5    696.8    688.6    693.0    696.8         80
   stage 3       689.7    682.7    681.6    689.4    685.8    689.7         80
   stage 4       688.3    677.1    690.0    675.0    674.0    690.0         15
   PASS stage spread 8.7 ps within 70.9 ps
   copies 881, most loads 19
   clk insertion delay 181.5 to 341.4 ps
   PASS clock report
   SCAN PASS
   PASS reset simulation of rtl
   PASS reset simulation of synth
   PASS own checks

Not checked
-----------

- The ``record`` group only wrote the figures in this run; later runs
  compare against them.
- Three mutants survived this run: the ring request held for one ring
  cycle, a read of lane 1's even macro during reset, and a stuck AND bit of
  one lane 2 selection tap. The tie set gained two CUs at ``3bd3323`` that
  catch the third (mutants 29 of 30, coverage unchanged); bench, coverage,
  mutants and the gate-level bench (24 of 24) passed again on that commit
  with ``signoff --only``, while the other groups stand from this run.
- The SRAM views are typical only, so their timing and power at SS and FF
  are estimates.
