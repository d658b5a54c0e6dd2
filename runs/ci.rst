CI steps
========

``.ci/run`` installs make and pytest, stopping with its own message if either fails, then
runs independent steps side by side within the machine's 15 cores, with the flow pinned
to 8 threads and each own check, proof and timing session to 4. Early sign-off judges the
constraints (sdc, constrained, exceptions) on the placed layout, and the routed groups are
macros, grid, routing and slack. Times are from a clean clone of d45f497 with an empty
HOME, 1,072 s in all, 11 of 11 steps passing; its final DEF and synthesized netlist equal
the development tree's byte for byte, and the clone's tree was clean afterwards. A clean
clone of 7e30eae (release 2.0 with its run records) passed 11 of 11 in 826 s, with the
same DEF.

======================================================  =========================  ======
step                                                    runs beside                time
======================================================  =========================  ======
``make test`` (model, locked limits, design, bench,     the flow                   392 s
coverage, mutants)
``make rtl-checks`` (gate check, status crossing        the flow                   23 s
check, lane sweep)
``make synth``                                          ``make test``              16 s
``make place``                                          ``make test``              84 s
``make check-floorplan``                                early sign-off, routing    7 s
early sign-off                                          clock tree and routing     290 s
``make final`` (clock tree, routing, report, GDS)       early sign-off             219 s
final netlist for the proof and the own checks                                     3 s
``make equivalence``                                    own checks, routed groups  128 s
``make own-checks CHECK_STAGE=final``                   proof, routed groups       198 s
routed groups of ``fassaite_armc``                      proof, own checks          679 s
======================================================  =========================  ======

The constraint audit (``sdc``, ``constrained``, ``exceptions``) on the routed layout, the
gate-level bench, DRC, LVS, power and IR drop run in ``make signoff`` only; the audit
alone takes about 40 minutes there. A step that fails shows the end of its log, and CI
fails if any step failed.

Releases 1.0 to 1.4 are not built in CI. Their ECOs and sign-off configurations stay in
``eco/`` and ``signoff/`` and run at commit 7b64b74, whose CI notes give their times.

Sign-off time and memory
------------------------

``make signoff`` builds the layout and its views, then runs the whole sign-off, the own
checks and the RTL checks, and writes the sign-off's wall time, the peak size of its
largest process and the machine's peak memory in use to ``build/signoff/full.time``. In
run 28 the whole sign-off took 2,499 s, with a largest process of 15,824 MB and 36,684 MB
in use at the peak (MB as ``free -m`` and ``/usr/bin/time`` count them), so a second
sign-off cannot run beside it on the machine's 48,330 MB.
