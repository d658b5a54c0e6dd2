CI steps
========

``.ci/run`` installs make and pytest, stopping with its own message if either fails, then
runs independent steps side by side within the machine's 15 cores, with the flow pinned
to 8 threads, each own check and proof to 4 and each timing session to 4. The routed
groups run once, on the newest layout (release 1.4's), because each sign-off run takes a
large share of the memory. Early sign-off judges the constraints (sdc, constrained,
exceptions) on the placed layout, and the routed groups are macros, grid, routing, slack
and frozen. Times are from a clean clone of d5c53c0 with an empty HOME, 1,877 s in all,
22 of 22 steps passing; its ECO 4 layout equals the development tree's byte for byte (the
same DEF), and the clone's tree was clean afterwards.

========================================================  =======================  ======
step                                                      runs beside              time
========================================================  =======================  ======
patched sources, synthesis of releases 1.1 and 1.4                                 28 s
``make test`` (the bench, coverage and mutants of 1.0,    the flow                 611 s
1.1, 1.2 and 1.4; 1.3's locked limits and design)
``make synth``                                            ``make test``            16 s
``make place``                                            ``make test``            137 s
``make check-floorplan``                                  early sign-off, routing  22 s
early sign-off of ``fassaite_armc_eco4``                  clock tree and routing   452 s
``make final`` (clock tree, routing, report, GDS)         early sign-off           366 s
final netlist for the proof and the own checks                                     1 s
``make equivalence``                                      the ECOs                 63 s
``make own-checks CHECK_STAGE=final``                     the ECOs                 102 s
``make eco1``                                             proof, own checks        55 s
``make eco1-equivalence``                                 ``make eco2``            61 s
``make eco2``                                             ECO 1 proof              50 s
``make eco2-equivalence``                                 ``make eco3``            57 s
``make eco2-checks``                                      ``make eco3``            142 s
``make eco3`` (leaf table of 1.2, the ECO, report, GDS)   ECO 2 proof and checks   256 s
``make eco3-equivalence``                                 ``make eco4``            57 s
``make eco3-checks``                                      ``make eco4``, routed    378 s
                                                          groups
``make eco4`` (plan, map, routing, report, GDS)           ECO 3 proof and checks   72 s
``make eco4-equivalence``                                 routed groups            86 s
``make eco4-checks``                                      routed groups            160 s
routed groups of ``fassaite_armc_eco4``                   ECO 4 proof and checks   808 s
========================================================  =======================  ======

Release 1.0's to 1.3's routed groups, ECO 4's map tables (two extractions and four
timing sessions, about 12 minutes and 12 GB beside the routed groups) and the constraint
audit (``sdc``, ``constrained``, ``exceptions``) on any routed layout run in ``make
signoff`` only; the audit alone takes about 45 minutes a configuration there (``sdc``
ended 2,632 to 2,822 s into each sign-off of run 23, and at 2,733 s in run 24). CI takes
about 31 minutes, a little over the 30 that it aims at, because ECO 4 adds its build and
checks after ECO 3's. A step that fails shows the end of its log, and CI fails if any step
failed.

Sign-off time and memory
------------------------

``make signoff`` builds every layout and view first, then runs the five sign-offs one
after another (release 1.4 first, so a failure of the newest shows early), each followed
by its own checks, and writes each sign-off's wall time, the peak size of its largest
process and the machine's peak memory in use to ``build/signoff/NAME.time``. Run 27, the
release run of 1.4, took 17,606 s (293 minutes) in all:

==================  =========  ===============  ===================
configuration       wall time  largest process  machine peak in use
==================  =========  ===============  ===================
fassaite_armc_eco4  3,259 s    19,502 MB        39,195 MB
fassaite_armc_eco3  3,166 s    17,811 MB        39,217 MB
fassaite_armc       3,122 s    16,639 MB        39,142 MB
fassaite_armc_eco1  3,043 s    19,320 MB        36,539 MB
fassaite_armc_eco2  2,969 s    19,519 MB        38,942 MB
==================  =========  ===============  ===================

(MB as ``free -m`` and ``/usr/bin/time`` count them.) Each sign-off alone reaches 36,500
to 41,500 MB of the machine's 48,330 MB (runs 23 and 27), so two side by side would not
fit, and the sign-offs run one at a time.

The five sign-offs took 15,559 s together, 3,112 s or about 52 minutes each, against
2,822 s each for the four of run 23; the constraint audit, which ends each sign-off,
ended 2,851 to 3,190 s into each sign-off here and 2,632 to 2,822 s in run 23. The
layouts, views, own checks and ECO 4's map tables took the other 34 minutes. So the five
configurations took 4.9 hours, not the 4.3 that run 23's pace gave. At about 52 minutes a
configuration, a sixth would bring the release run to about 5.8 hours, which leaves a few
minutes of the six hours within which a session's work must land. A sixth configuration
therefore needs a faster sign-off or a release run that does not fit one session; it
cannot run beside another sign-off, because each peaks near 40 GB of the machine's 48 GB.
