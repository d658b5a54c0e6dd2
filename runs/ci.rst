CI steps
========

``.ci/run`` installs make and pytest, stopping with its own message if either fails, then
runs independent steps side by side within the machine's 15 cores, with the flow pinned
to 8 threads, each own check and proof to 4 and each ECO 3 timing session to 4. The
routed groups run once, on the newest layout (release 1.3's), because each sign-off run
takes a large share of the memory. Early sign-off judges the constraints (sdc,
constrained, exceptions) on the placed layout, and the routed groups are macros, grid,
routing, slack and frozen. Times are from a clean clone of 49b4c80 with an empty HOME,
1,552 s in all, 19 of 19 steps passing; its ECO 3 layout equals the development tree's
byte for byte (the same DEF), and so does its spare table. The table below is that run's;
a later dry run of efa9cf7, the release 1.3 records on the release commit, passed 19 of
19 steps in 1,701 s the same way.

========================================================  =======================  ======
step                                                      runs beside              time
========================================================  =======================  ======
patched sources and release 1.1's synthesis                                        12 s
``make test`` (three releases' bench, coverage, mutants;  the flow                 472 s
1.3's locked limits and design description)
``make synth``                                            ``make test``            13 s
``make place``                                            ``make test``            107 s
``make check-floorplan``                                  early sign-off, routing  20 s
early sign-off of ``fassaite_armc_eco3``                  clock tree and routing   341 s
``make final`` (clock tree, routing, report, GDS)         early sign-off           257 s
final netlist for the proof and the own checks                                     1 s
``make equivalence``                                      the ECOs                 53 s
``make own-checks CHECK_STAGE=final``                     the ECOs                 91 s
``make eco1``                                             proof, own checks        43 s
``make eco1-equivalence``                                 ``make eco2``            54 s
``make eco2``                                             ECO 1 proof              46 s
``make eco2-equivalence``                                 ``make eco3``            54 s
``make eco2-checks``                                      ``make eco3``            138 s
``make eco3`` (leaf table of 1.2, the ECO, report, GDS)   ECO 2 proof and checks   239 s
``make eco3-equivalence``                                 routed groups            51 s
``make eco3-checks``                                      routed groups            331 s
routed groups of ``fassaite_armc_eco3``                   ECO 3 proof and checks   747 s
========================================================  =======================  ======

Release 1.0's, 1.1's and 1.2's routed groups, and the constraint audit (``sdc``,
``constrained``, ``exceptions``) on any routed layout, run in ``make signoff`` only; the
audit alone takes about 45 minutes a configuration there (``sdc`` ended 2,632 to 2,822 s
into each sign-off of run 23). A step that fails shows the end of its log, and CI fails if
any step failed.

Sign-off time and memory
------------------------

``make signoff`` builds every layout and view first, then runs the four sign-offs one
after another (release 1.3 first, so a failure of the newest shows early), each followed
by its own checks, and writes each sign-off's wall time, the peak size of its largest
process and the machine's peak memory in use to ``build/signoff/NAME.time``. Run 23, the
release run of 1.3, took 12,609 s (210 minutes) in all:

=====================  ==========  ================  ===================
configuration          wall time   largest process   machine peak in use
=====================  ==========  ================  ===================
fassaite_armc_eco3     2,807 s     19,003 MB         38,973 MB
fassaite_armc          2,754 s     16,703 MB         41,453 MB
fassaite_armc_eco1     2,784 s     17,085 MB         40,964 MB
fassaite_armc_eco2     2,944 s     18,674 MB         39,847 MB
=====================  ==========  ================  ===================

(MB as ``free -m`` and ``/usr/bin/time`` count them.) Each sign-off alone reaches 39,000
to 41,500 MB of the machine's 48,330 MB, so two side by side would not fit, and the
sign-offs run one at a time.

The four sign-offs took 11,289 s together, 2,822 s or about 47 minutes each, and the
layouts, views and own checks took the other 22 minutes. The release run grows by about 47
minutes with each configuration, so five configurations come to about 4.3 hours and six
to about 5 hours. A session is eight hours, and the release run is started at the
beginning of one. A sixth configuration therefore needs about 5 hours of the session,
and its sign-off runs alone like the others, because each peaks near 40 GB of the
machine's 48 GB.

