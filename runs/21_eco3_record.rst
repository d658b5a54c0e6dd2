Run 21: ECO 3 layout signed off with ``--record``
================================================

``signoff run signoff/fassaite_armc_eco3.toml --record`` on run 20's layout, views and
working tree (commit f1dd492 with the time script's fix), to write the new configuration's
main figures into ``runs/signoff.csv``, which sign-off's ``record`` check compares each
later run with. Not at the release bars.

``SIGNOFF PASS fassaite_armc_eco3: 31 passed; not applicable: antenna, levels, record``.
Every figure equals run 20's: setup at SS +4.908 ps, hold at FF +0.557 ps, port registers
32.0 of 35.5 ps, clock skew figure 81.1 ps, power at TT 149.1 mW, 2,206 cells added, none
removed, moved or resized, 396 nets routed again (at most 407); faults 3 of 3, goals 11 of
11, rebuilt 3 of 3, lock compared and passing. The 23 rows of ``fassaite_armc_eco3`` in
``runs/signoff.csv`` are this run's.

The sign-off took 2,697 s (45 minutes); its largest process held 19.1 GB and the machine
had 41.4 GB in use at its peak, with nothing else of this tree running.
