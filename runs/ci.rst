CI steps
========

``.ci/run`` installs make and pytest, stopping with its own message if either fails, then
runs independent steps side by side within the machine's 15 cores, with the flow pinned
to 8 threads and each own check and proof to 4. The routed groups run once, on the newest
layout, because each sign-off run takes a large share of the memory. Early sign-off
judges the constraints (sdc, constrained, exceptions) on the placed layout, and the routed
groups are macros, grid, routing, slack and frozen. Times are from a clean clone of
276485b with an empty HOME, 1,493 s in all:

========================================================  =======================  ======
step                                                      runs beside              time
========================================================  =======================  ======
patched sources and release 1.1's synthesis                                        17 s
``make test`` (three releases' bench, coverage, mutants)  the flow                 514 s
``make synth``                                            ``make test``            15 s
``make place``                                            ``make test``            100 s
``make check-floorplan``                                  early sign-off, routing  20 s
early sign-off of ``fassaite_armc_eco2``                  clock tree and routing   419 s
``make final`` (clock tree, routing, report, GDS)         early sign-off           319 s
final netlist for the proof and the own checks                                     1 s
``make equivalence``                                      the ECOs                 73 s
``make own-checks CHECK_STAGE=final``                     the ECOs                 115 s
``make eco1``                                             proof, own checks        62 s
``make eco1-equivalence``                                 ``make eco2``            68 s
``make eco2``                                             ECO 1 proof              57 s
``make eco2-equivalence``                                 routed groups            65 s
``make eco2-checks``                                      routed groups            158 s
routed groups of ``fassaite_armc_eco2``                   ECO 2 proof and checks   819 s
========================================================  =======================  ======

Release 1.0's and 1.1's routed groups, and the constraint audit (``sdc``,
``constrained``, ``exceptions``) on any routed layout, run in ``make signoff`` only; the
audit alone takes about 57 minutes a configuration there. A step that fails shows the end
of its log, and CI fails if any step failed.

Sign-off time and memory
------------------------

``make signoff`` builds every layout and view first, then runs the four sign-offs one
after another (release 1.3 first, so a failure of the newest shows early), each followed
by its own checks, and writes each sign-off's wall time, the peak size of its largest
process and the machine's peak memory in use to ``build/signoff/NAME.time``. Run 17 took
157 minutes for three configurations (56, 49 and 50 minutes with their own checks); run
21's sign-off of release 1.3 alone took 45 minutes, its largest process held 19.1 GB and
the machine had 41.4 GB in use at its peak. Four configurations should take about 3.6
hours. Two sign-offs side by side would pass the machine's 47 GB, so they do not run side
by side; the release run of 1.3 records the time and memory of each.
