Run 25: ECO 4 at the release bars, alone
========================================

``signoff run signoff/fassaite_armc_eco4.toml --release`` in the development tree at
commit 25a6257, on run 24's layout, views and checks, to see the release bars pass on
release 1.4 before the release run of all five configurations. It is not that release
run: the tree was not a clean clone, and the other four configurations did not run.

``SIGNOFF PASS fassaite_armc_eco4: 32 passed; not applicable: antenna, levels``. The
``record`` check compared its 25 figures with run 24's rows in ``runs/signoff.csv`` and
passed. Every figure equals run 24's: setup at SS +6.737 ps, hold at FF +0.557 ps, port
registers 31.9 ps, power at TT 149.1 mW, 125 nets routed again, faults 5 of 5, goals 10
of 10.

The sign-off took 2,899 s (48 minutes); its largest process held 19.5 GB and the machine
had 40.0 GB in use at its peak.
