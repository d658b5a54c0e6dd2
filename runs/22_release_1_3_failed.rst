Run 22: release 1.3 from a clean checkout (no sign-off ran)
===========================================================

Commit ``97368e5`` was cloned beside the folder that holds the locked limits, with
``build/`` an empty folder and an empty HOME, and built with one command::

   make signoff SIGNOFF_ARGS=--release TOOL_THREADS=8

The make call exited 2 after 1,306 s (22 minutes), and none of the four sign-offs ran.
The sign-off time record (``scripts/timed.sh``) wrote its samples and its record into
``build/signoff/``, which does not exist on a clean checkout until a sign-off has made
its own ``--out`` folder inside it; the record failed, so each of the four ``signoff
run`` commands behind it never started, and each was counted as failed. In the
development tree the folder was left from earlier runs, and CI does not run ``make
signoff``, so neither had shown it. Commit 2914233 makes the record's folder first; the
release run was then made again from that commit as run 23.

Everything before and between the sign-offs ran and passed. The flow rebuilt release 1.0
from synthesis, ECO 1, ECO 2 and ECO 3 built on the routed database before each, and
every release's views were written and read back (``ok`` on each of the twelve reads for
each release). The own checks that ``make signoff`` runs after each sign-off all passed:

===========  =====================================================================
release      own checks after the (missing) sign-off
===========  =====================================================================
1.3          SLVT share 17.60%, stage spread 13.7 ps, every copy at most 24 loads,
             clock report (six corner and mode pairs), scan shift through 17 chains,
             reset simulation of the RTL and the netlist, SRAM gates and advance,
             window fill's gate, spare table, spare check (137 groups, 2,192 cells,
             274 flops, worst distance 24.43 um)
1.0          SLVT share 17.93%, stage spread 8.7 ps, copies, clock report, scan
             shift, reset simulation
1.1          as 1.0
1.2          SLVT share 17.93%, stage spread 15.7 ps, copies, clock report, scan
             shift, reset simulation, SRAM gates and advance, window fill's gate
===========  =====================================================================

So ``97368e5`` is not release 1.3. The log is not kept in the repository; the lines
above are taken from it.
