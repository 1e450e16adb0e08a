Sign-off of release 1.1
=======================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` was run with an empty
HOME from a clean clone of commit 59c40cb with an empty build folder, followed
by ``make handoff check-views check-views-bad unit-picture`` in the same
clone. The flow took about 3 minutes and sign-off 26. The commit carries five
codecs counted from reset across lines, ten decoder contexts, 16-word spill
regions, the 16-beat egress queue, the committed-region rule for ENABLE, pairs
2 and 3 of the pair order kept in order, and two flow fixes found by a trial
sign-off of commit 03d2550 (below).

Sign-off ended SIGNOFF OPEN, with every group passing but the goals::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  crossings    8 of 8 items passed, 232 s
  PASS  slack        36 of 36 items passed, 686 s
  PASS  bench        17 of 17 items passed, 800 s
  PASS  gatesim      24 of 24 items passed, 1058 s
  PASS  drc          3 of 3 items passed, 1227 s
  PASS  mutants      2 of 2 items passed, 1358 s
  PASS  rtl          7 of 7 items passed, 1562 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_uneven_alt_line_cycles: 1024.1 (at most 1024) [open: ...]
  SIGNOFF OPEN line_spill_fifo (not signed off): 27 passed; open: goals

``signoff_11_excerpt.txt`` beside this record has every group's line. The
project's own checks passed on the final layout: floorplan (61.36% in the
frozen outline), scan shift through 82 chains, the four-state run (11 of 11
outputs), the clock report, and ``check-views`` (largest difference 1.71 ps,
slow corner, hold) with each of its eight bad cases failing as expected.

Line rate
---------

All figures are over 64 steady lines at a read latency of 100 ``clk_mem``
cycles, the worst of the ingress, egress, spill and refill fits:

============================================ ======== ======= ======= ======= ======= ===========
RTL                                          workload S1      end     alt     worst   after short
============================================ ======== ======= ======= ======= ======= ===========
release 1.0, four codecs (run 09)            1,024.0  1,024.5 1,024.4 1,024.0 n/a     n/a
five codecs, 16-beat queue (prototype)       1,024.0  1,024.1 1,024.1 1,024.0 1,024.0 1,024.0
pairs 2 and 3 kept in order (this run)       1,024.0  1,024.0 1,024.0 1,024.1 1,024.0 1,024.0
============================================ ======== ======= ======= ======= ======= ===========

The prototype's end pattern lost 12 to 13 cycles at two lines of 64: a probe
of egress found it waiting at beat 128 of lines 31 and 59 with bit 2 of the
set's mask clear. Whenever noise made segment 10 larger than segment 2, the
pair order swapped pair 2 and decoded segment 2 at position 10, in round 2,
which egress needs 128 cycles after the line starts. Segment 3 at position 11
came within 53 cycles of the same. Pairs 2 and 3 now keep their order, which
closed S1 and the end pattern. In the alternating pattern egress never waits,
and the figure is the refill stream's fit, 1,024.06: its line stamps, the mean
time of each line's read beats, wander by about 10 cycles (standard deviation
7 to 9) around the egress stamps, because the refill stage is oversubscribed
at the peak (185 of 128 words in the specification's budget table).

The worst line reads 1,024.0 inside run ``uneven`` and 1,024.2 when run alone
from reset (``+test=worst``), where egress waits 10 cycles once for segment 7,
decoded at position 15 as the fourth job of the decoder that has four jobs of
the line. The content noise differs between the two, because the bench's
random sequence runs on through the earlier patterns.

Attempts after the prototype, each measured with the bench at -O0 over the
same runs (workload, after short, S1, end, alternating, worst alone):

=================================================== ======= ======= ======= =======
change                                              S1      end     alt     worst
=================================================== ======= ======= ======= =======
none (prototype, pair order)                        1,024.1 1,024.1 1,024.0 1,024.0
pairs 2 and 3 kept in order (kept)                  1,024.0 1,024.0 1,024.1 1,024.2
pairs 0 to 3 kept in order                          1,024.0 1,024.0 1,024.5 1,024.2
pairs 2 and 7 kept in order                         1,024.4 1,024.0 1,024.7 1,024.0
pairs 2, 3 and 7 kept in order                      1,024.1 1,024.0 1,024.9 1,024.0
segment order, no swaps                             1,024.1 1,024.2 1,024.2 1,024.0
reads by egress deadline, pair order                1,026.0 1,039.5 1,024.0 1,024.0
reads by egress deadline, segment order             1,024.0 1,024.3 1,024.0 1,024.1
the same, one block ahead before a job starts       1,024.2 1,024.2 1,024.0 1,024.1
the same, two blocks ahead before a job starts      1,024.2 1,024.2 1,024.0 1,024.0
=================================================== ======= ======= ======= =======

Reads by egress deadline serve the requesting context whose segment egress
needs first (lines in order, then segments in line order) in place of the one
furthest below its target. With segment order it removed every egress wait
in all three uneven patterns, but the refill stream's fit wandered more
(standard deviation 9 to 15 cycles, end pattern 1,024.3). Limiting a context
to one or two blocks until its decoder takes the job's first word lost
workload line rate (1,026.5 with one block, 1,024.1 with two). Keeping pair 7
in order moved the wait to segment 6 at position 14 in the alternating
pattern. The workload and after-short runs held 1,024.0 in every attempt but
the two block limits.

The sweep of read latency (``tb/run_bench.sh --latency N``, commit 03d2550,
the same RTL) is in the specification's Read-latency coverage: the workload
and full lines after short lines hold 1,024.0 up to 120, S1 and the end
pattern up to 105, the alternating pattern and the worst line alone up to 95.

Flow fixes from the trial sign-off
----------------------------------

A trial ``make signoff`` of commit 03d2550, from a clone outside the project
folder (so its lock was not compared), failed three groups besides the goals:

* design: 14 bench runs against at most 12. Run ``uneven`` now also measures
  the worst line and the full lines after short lines.
* crossings: a chain put ``u_config.u_snap_ack.meta``, a synchronizer's first
  stage, last among its ``clk_isp`` flops, so it fed the chain's lockup latch,
  and a ``clk_ring`` chain ended on a ring-node flop, which the functional
  entry for the scan outputs did not name. The stitch now moves a first stage
  that would feed a lockup latch or end a chain ahead of the nearest earlier
  flop of its clock, and the entry names ``u_ring`` too.
* electrical: setup repair after placement had taken the input buffer off
  ``m_axi_rvalid`` (and three other ports). The placement stage buffers such
  ports again after repair.

Before and after
----------------

==========================  ==============  ==============
Figure                      run 09          run 11
==========================  ==============  ==============
setup slack (SS)            +25.7 ps        +29.6 ps
hold slack (FF)             +7.5 ps         +9.9 ps
IR drop                     2.22%           2.23%
clk_isp skew, insertion     55.7, 313.4 ps  59.1, 327.7 ps
clk_mem skew, insertion     22.6, 306.7 ps  37.4, 303.1 ps
tree balance                41.3 ps         22.3 ps
set and index macro lead    +24.7 to +32.4  +24.6 to +33.9
(tree stage)                ps              ps
hold buffers                3.41%           2.85%
SLVT cells                  7.79%           7.45%
scan chains, longest        72, 261         82, 276
registers                   18,503          22,332
cells synthesized           75,650          92,120
cells placed                89,610          106,227
cell area                   13,710 um2      16,512 um2
utilization at floorplan    54.99%          61.36%
global-route overflow       0               0 (0.9% of the die above 100%)
wire length                 615 mm          739 mm
power, workload (estimate)  105.5 mW        111.6 mW
coverage, lines/branches    100%, 99.6%     100%, 99.5%
mutants, all/control        93.3%, 95%      96.7%, 95%
line rate, workload         1,024.0         1,024.0
line rate, S1               1,024.5         1,024.0
line rate, large at end     1,024.4         1,024.0
line rate, alternating      1,024.0         1,024.1
line rate, worst line       not measured    1,024.0
line rate, after short      not measured    1,024.0
==========================  ==============  ==============

Five codecs, ten contexts and the deeper egress queue added 3,829 registers
and 16,470 cells, 6.4 points of utilization in the locked outline. The
placer put the fifth encoder and decoder by their connections, like the
others: the decoders around the refill pair in the south-east, the encoders
in the south-west beside the spill pair (the picture in the README).

Two mutants survive (the bars are met): survivor 93, a decoder's hold-slot
load stuck at 1, which no test at the ports can reach (reason in run 09), and
survivor 3, codec 3 keeping one decoder word slot fewer, which the refill
absorbs within the line rate. Run 09's survivor 17 (one bit of the pair
order's size difference) is now caught by the read-order check in the bench.

Not checked here: the extracted timing of the hand-off views inside a top
level, the views against a second layout tool, and a 62-word segment in the
worst line, which the bench's content generator cannot code.
