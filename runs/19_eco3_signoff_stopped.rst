Run 19: sign-off of an ECO 3 trial layout, stopped
==================================================

``signoff run signoff/fassaite_armc_eco3.toml`` (not at the release bars) on the layout
of run 18's trial 7, from the working tree of commit f72f9e3, with the views of that
layout. It was stopped after about 9 minutes, when the insertion report showed two spare
flops clocked 240 ps early (run 18, trial 7); the layout was built again as trial 8 and 9.

Groups that had finished by then, each passing: lock (2 of 2), rebuilt (3 of 3), size,
placement, structure, grid, design, bench (16 of 16), macros, crossings, coverage, equiv,
frozen (4 of 4), parasitics, electrical, corners, slack (42 of 42) and mutants (the
survivors 17, 106 and 108, as in release 1.2). Antenna is not applicable (the kit has no
antenna rules). The rest (rtl, gatesim, routing, drc, lvs, power, ir, clocks, sdc,
constrained, exceptions, faults, goals, record) had not finished, and none of this run's
figures stands for release 1.3.
