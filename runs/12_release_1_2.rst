Sign-off of release 1.2
=======================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` runs with an empty HOME
from a clean clone of commit 0258418 with an empty build folder. The commit
carries the slot hand-over of refill sets, segment-order decoding, the head
line's refill blocks, the decoder write that waits for an egress read, the
flow's port re-buffering after every repair, and the release 1.2 bench. The
flow took about 10 minutes and sign-off 60, beside a CI run. Sign-off ended
SIGNOFF PASS, 28 groups passed, with all eight goals met (setup +40.1 ps,
hold +9.7 ps, power 111.37 mW, 93,107 cells counted by sign-off).

A first clean run, of commit c499e02, was stopped after crossings failed:
``other/u_config.*: u_ring.*: matches no crossing``. Both ``clk_ring`` chains
of the new stitch end on configuration flops, so the entry's ``u_ring.*``
pattern matched nothing. The entry now takes ``u_*`` (every ``clk_ring`` chain
end, whichever ring-side unit the stitch puts last), and ``signoff run --only
crossings`` on the stopped run's layout passed 8 of 8 with it.

Groups of the run of 0258418 (``signoff_12_excerpt.txt`` has them all)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  structure    7 of 7 items passed, 123 s
  PASS  placement    4 of 4 items passed, 289 s
  PASS  bench        17 of 17 items passed, 295 s
  PASS  grid         7 of 7 items passed, 340 s
  PASS  coverage     3 of 3 items passed, 531 s
  PASS  lvs          7 of 7 items passed, 620 s
  PASS  crossings    8 of 8 items passed, 760 s
  PASS  equiv        6 of 6 items passed, 979 s
  PASS  electrical   13 of 13 items passed, 1458 s
  PASS  parasitics   3 of 3 items passed, 1461 s
  PASS  slack        36 of 36 items passed, 1470 s
  PASS  corners      11 of 11 items passed, 1471 s
  PASS  macros       11 of 11 items passed, 1800 s
  PASS  gatesim      24 of 24 items passed, 3169 s
  PASS  drc          3 of 3 items passed, 3309 s
  PASS  rtl          6 of 6 items passed, 3316 s
  PASS  ir           2 of 2 items passed, 3461 s
  PASS  mutants      2 of 2 items passed, 3600 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS line_spill_fifo: 28 passed

The project's four-state check (``make xprop``) fails on this commit: before
the reset synchronizer cleared, ``rst_n`` was unknown, the else branch of the
set switch's register block ran, and the new decoder-hold assertion saw an
unknown value. Commit ecd857e puts the assertion behind an ``if``, as the
other assertions are; ``make xprop`` then passes 11 of 11, and fails on the
old file. Synthesis drops assertions, so the netlist is the same.

``make handoff check-views check-views-bad unit-picture`` followed in the same
clone: the views matched flat timing within 0.90 ps (slow corner,
clock-to-output), every LEF pin matched the DEF, and each of the eight bad
cases failed as expected. The picture in the README is from this run.

Line rate
---------

Over 64 steady lines at a read latency of 100 ``clk_mem`` cycles (bench at
-O0, the RTL of commit f651b08 and the release bench):

============================================ ======== ======= ======= ======= ======= ===========
RTL                                          workload S1      end     alt     worst   after short
============================================ ======== ======= ======= ======= ======= ===========
release 1.1 (run 11)                         1,024.0  1,024.0 1,024.0 1,024.1 1,024.0 1,024.0
hand-over, every later-line job held to 2    1,024.4  1,037.0 1,024.0 1,024.0 1,032.2 1,024.0
blocks
started jobs use shared blocks               1,024.1  1,024.0 1,024.0 1,024.0 1,024.0 1,024.1
decoder write waits for an egress read       1,024.0  1,024.0 1,024.0 1,024.0 1,024.0 1,024.0
(release)
============================================ ======== ======= ======= ======= ======= ===========

A probe of egress with the third row's RTL found it waiting 1 to 2
cycles near the end of three lines, in segment 15: the next line's decoders
were writing the set egress read, and each write to the macro of egress's read
pushed the read back a cycle. The decoder write now waits a cycle for such a
read. Attempts at a read latency of 120, where the release falls to 1,045.7
to 1,069.1: four blocks for a waiting later-line job held the workload, S1,
the end pattern and the lines after short lines at 1,024.0 (alternating
1,053.0, worst 1,043.5), and targets covering 144 cycles were worse
(alternating 1,083.8). The latency table is in the specification's
Read-latency coverage.

Before and after
----------------

==========================  ==============  ==============
Figure                      run 11          run 12 (flow)
==========================  ==============  ==============
setup slack (SS)            +29.6 ps        +34.6 ps
hold slack (FF)             +9.9 ps         +10.0 ps
hold buffers                2.85%           2.13% (tree)
scan chains, longest        82, 276         82, 277
registers                   22,332          22,393
cells synthesized           92,120          93,118
utilization at floorplan    61.36%          61.44%
line rate, workload         1,024.0         1,024.0
line rate, S1               1,024.0         1,024.0
line rate, large at end     1,024.0         1,024.0
line rate, alternating      1,024.1         1,024.0
line rate, worst line       1,024.0         1,024.0
line rate, after short      1,024.0         1,024.0
latency margin, workload    120 or more     110
latency margin, S1 and end  105             110
latency margin, alternating 95              110
latency margin, worst line  95              100 (39-word)
==========================  ==============  ==============

The workload's margin falls from 120 to 110, because every pattern now runs
into the 128-word stage at about the same latency. Sign-off's setup slack is
+40.1 ps and hold +9.7 ps. Mutants pass the bars; survivor 3 is again codec 3
keeping one decoder word slot fewer, which the exact single-line refill
latency did not catch, and survivor 92 is a drained bit stuck at 1 in the
completion term. Not checked here: that the bench reaches each exact scenario of model
cases M13 to M19.

Run 13: the release commit with the assertion fix
-------------------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` was run again with an
empty HOME from a clean clone of commit cac4420, which carries the guarded
assertion (ecd857e) and otherwise only records. Sign-off ended SIGNOFF PASS,
28 groups passed with all eight goals (``signoff_13_excerpt.txt``), with the
same layout figures as run 12 (setup +40.1 ps, hold +9.7 ps, 111.37 mW). The
project's own checks all passed: floorplan, scan shift through 82 chains, the
four-state run (11 of 11) and the clock report:

========================== =========== =======
figure                     run 13      limit
========================== =========== =======
clk_isp skew, insertion    47.4, 322.9 80, 350
clk_mem skew, insertion    33.3, 328.2 80, 350
tree balance               41.4 ps     80 ps
hold buffers               3.27%       10%
SLVT cells                 7.12%       32%
scan chains, longest       82, 277     300
========================== =========== =======

Mutant survivors with the bars met: 1 (an egress request address bit), 3
(codec 3 keeping one word slot fewer), 92 and 105 (terms of the sequencer's
completion of a next line) and 94 (a decoder word-slot condition).
