Sign-off of release 1.0
=======================

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean clone of commit
1056cfc with an empty build folder, 8 threads for the flow and 6 for
sign-off, followed by ``make handoff check-views check-views-bad
unit-picture`` in the same clone. The flow and sign-off took 26 minutes, the
hand-off views and their checks 3.5 more. The commit carries the refill change
after freeze (runs/08_line_rate.rst), the set clock gates beside their macro
pairs, the stream pins in bit order, and the staging macros hung at their
clock's mean.

Sign-off ended SIGNOFF OPEN, with every group passing but the goals::

  PASS  slack        36 of 36 items passed, 569 s
  PASS  gatesim      24 of 24 items passed, 1154 s
  PASS  drc          3 of 3 items passed, 1332 s
  PASS  mutants      2 of 2 items passed, 1419 s
  OPEN  goals        4 of 6 items passed, 0 s
          fail bench_uneven_line_cycles: 1024.5 (at most 1024) [open: ...]
          fail bench_uneven_end_line_cycles: 1024.4 (at most 1024) [open: ...]
  SIGNOFF OPEN line_spill_fifo (not signed off): 27 passed; open: goals

The two open goals are the line rate under uneven compression with the large
segments at the start (review case S1) and at the end of the line, measured
over 64 lines at a read latency of 100 ``clk_mem`` cycles. Both rows are in
``signoff/pending`` with their attempts and cause. The workload (1,024.0) and
the alternating pattern (1,024.0) meet the line rate. The project's own
checks passed on the final layout: floorplan (54.99% in the frozen outline),
scan shift through 72 chains, the four-state run (11 of 11 outputs) and the
clock report. ``check-views`` passed with its largest difference 0.73 ps (slow
corner, clock-to-output), and each of its eight bad cases failed as expected.
Sign-off does not judge the hand-off views of a flat block, so that check is
their only one.

The first attempt at this run, on commit 9ea5244, showed two faults of the
project's own checks that the partial runs had not: the clock report read
clk_isp skew 80.9 ps against 80, because the spill stage's write clock came
out 25 ps earlier after extraction than the tree's estimate, and the
floorplan and clock-report checks still held utilization to the 54% sizing
target of the frozen outline. The staging macros are now hung at their
clock's mean, and the checks allow up to 4 points of growth in a frozen
outline. That attempt was stopped before its end.

==========================  ==============  ==============
Figure                      run 07          run 09
==========================  ==============  ==============
setup slack (SS)            +55.2 ps        +25.7 ps
hold slack (FF)             +4.9 ps         +7.5 ps
IR drop                     2.25%           2.22%
clk_isp skew, insertion     66.8, 303.6 ps  55.7, 313.4 ps
clk_mem skew, insertion     46.7, 300.0 ps  22.6, 306.7 ps
tree balance                39.7 ps         41.3 ps
set and index macro lead    -28 to -13 ps   +24.7 to +32.4 ps (tree stage)
hold buffers                3.11%           3.41%
SLVT cells                  6.30%           7.79%
scan chains, longest        72, 254         72, 261
cells synthesized           73,262          75,650
cells placed                85,822          89,610
utilization at floorplan    54.15%          54.99%
power, workload (estimate)  96.6 mW         105.5 mW
coverage, lines/branches    99.8%, 99.2%    100%, 99.6%
mutants, all/control        90%, 85%        93.3%, 95%
line rate, workload         1,024           1,024.0
line rate, S1               1,085           1,024.5
line rate, large at end     not measured    1,024.4
line rate, alternating      not measured    1,024.0
==========================  ==============  ==============

Run 07 rounded its line rates to whole cycles over 12 to 14 lines; run 09
fits 64 lines and keeps one decimal. Power rose with the workload run's
longer window of full-rate spill and refill and with the larger design.

Three mutants survive (the bars are met). Survivor 92 (a decoder's hold-slot
load stuck at 1) cannot be reached at the ports: the parked pixel always sits
at an index of 0 mod 8 and never ends its word, so the following pixels load
the right slot before the word is written; a copy of the RTL with the
mutation passed all twelve runs with identical figures. Survivor 3 (codec 3
may keep one decoder word slot fewer) stays within 0.5% of the workload's line
rate with the lead-based refill: a trial with the bench's gross-loss margin
cut from 2% to 0.5% still let it survive, so only the sign-off goal on the
figure could catch it. Survivor 17 (one bit of the pair order's size
difference) changes the order of some jobs without changing data; a check of
the read order against the pair order at the AXI port would catch it, and is
not written yet.

Not checked here: the extracted timing of the hand-off views inside a top
level, and the views against a second layout tool.
