Run 26: release 1.4 from a clean checkout (stopped in the first sign-off)
=========================================================================

Commit ``d9276d0`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

The flow rebuilt release 1.0 from synthesis, ECO 1, ECO 2, ECO 3 and ECO 4 built on the
routed database before each, ECO 4's spare netlist check passed (72 cells in 11 groups,
all 2^20 field values), and every release's views were written and read back (``ok`` on
all 60 reads). The first sign-off, ``fassaite_armc_eco4``, then found no release 1.4
sources and no 1.4 netlist::

   ERROR gatesim      0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco4/src/tb/armc_tb_protocol.sv
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco4/flow/synth/fassaite_armc.v
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 20 named files do not exist: build/eco4/src/rtl/armc_pkg.sv, ...
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 85 s
   ERROR rtl          0 of 1 items passed, 86 s
   ERROR equiv        0 of 1 items passed, 86 s
   PASS  structure    7 of 7 items passed, 92 s

(``mutants``, ``bench`` and ``coverage`` gave the same error as ``gatesim``.) The ECO 4
layout is made from spare cells on release 1.3's routed database, so the layout needs
neither the patched 1.4 sources nor their synthesis, and ``make signoff`` did not ask
for them. In the development tree both were left from earlier builds (runs 24 and 25),
and CI builds them in a step of its own, so neither had shown it. The run was stopped
about 16 minutes in, once the failure was certain, rather than spend four hours on the
other configurations.

Commit 7b64b74 adds the 1.4 synthesis, which makes the patched sources first, to the
prerequisites of ``make signoff``, and changes nothing else; the release run was made
again from that commit as run 27. So ``d9276d0`` is not release 1.4. The log is not kept
in the repository; the lines above are taken from it.
