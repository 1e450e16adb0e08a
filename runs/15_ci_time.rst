CI time before and after release 1.3
====================================

The CI of the last landing of release 1.2 took 3,115 s against the
requirements' aim of 20 minutes. ``make ci`` ran every step in turn, and two
of them routed the whole block and wrote the hand-off views for their check.
Both runs below are clean checkouts with an empty build folder and an empty
HOME on this machine. Other work shared the machine during both (sign-off and
testbench builds of about 8 to 12 threads), so the times are longer than on
an idle machine, the second run's more so.

Before: ``make ci`` of commit aae9cce, each step timed alone, in order, with
8 threads:

=========================== ======== =========================================
step                        time     what dominates
=========================== ======== =========================================
unit                        488 s    the decoder testbench's compile, 281 s
bench-signoff               970 s    bench 300 s, coverage 381 s, mutants 277 s
ci-flow                     86 s     synthesis 36 s, global placement 35 s
equiv                       51 s
check-floorplan, -bad       40 s     needs the detailed placement
scan-shift, -bad            62 s
xprop, -bad                 2 s
early                       556 s    four single-threaded timing runs in turn
check-views                 733 s    the routed flow and the views
check-views-bad             773 s    eight broken copies, timed flat each
total                       3,761 s
=========================== ======== =========================================

Cause. Sign-off compiles the bench with Verilator in four output groups on
four jobs, whatever ``-j`` it is given. Every test task was called from the
one initial block, so Verilator inlined all of them into one coroutine of
35 MB of C++ (372,000 lines), which one compiler process took about four
minutes for, while the other groups had finished. The bench, coverage and
mutant groups each compile the bench once, and ran one after the other. The
routed flow and the views do not belong in CI at all.

Fixes:

* Each test runs in an initial block of its own, so the largest C++ file is
  5.9 MB. Compiled side by side with the same load, the old bench took over
  7 minutes and the new one 199 s. The bench group passes unchanged, with the
  same figures.
* ``make ci`` runs branches side by side, each with its own thread count: the
  bench, coverage and mutant groups with four jobs each, the flow to global
  placement on three threads followed by the early run and the layout checks,
  and, once the bench group is done, the five unit testbenches in parallel and
  the ECO configuration's lock, design and bench groups on the patched copy.
* The routed flow, the views and ``check-views`` with its bad cases move to
  ``make signoff`` and ``make handoff``.

After: ``.ci/run`` of commit f78a56f, 1,576 s in all:

=========================== ======== =========================================
branch                      time     content
=========================== ======== =========================================
bench                       174 s    lock, design, bench
coverage                    222 s    coverage
mutants                     950 s    mutants, 30 and 20 drawn
later                       663 s    unit testbenches, then the ECO's groups
layout                      1,575 s  flow to global placement 151 s, then the
                                     early run 1,421 s beside the checks
total                       1,576 s
=========================== ======== =========================================

The early run now dominates. It is sign-off's own check of the global
placement, four single-threaded timing runs one after another (func and shift
timing, then an audit of each), which took 556 s alone on a quieter machine
and 1,421 s here with about 15 threads of other work beside it. No test or
mutant was dropped. On an idle machine the CI should end near the early run's
own time plus the flow, about 12 minutes, and the landing's CI gives the
figure.

The CI that ran ``.ci/run`` on a clean clone of commit c816457 passed in
969 s, inside the 20-minute aim. That commit's ``make ci`` has the same
branches as f78a56f's, with the M19 sweep in the bench and the ECO's bench
patch added since. Its per-branch times were not kept, since that CI keeps
output only of a failed run.
