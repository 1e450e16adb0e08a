Run 10: five codecs, prototype
==============================

Release 1.1 sets ``CODECS`` to 5 for the line-rate goals under uneven
compression, which release 1.0 missed (S1 1,024.5 and the end pattern 1,024.4
cycles a line in sign-off run 09). This run measured a prototype of the RTL
before it was committed: five codecs, segments and jobs counted from reset so
that the codecs rotate across lines, 16-word spill regions with 8-beat write
bursts, and then a 16-beat egress queue. The prototype is not in this commit,
so none of these figures comes from the committed RTL.

Line rate
---------

Bench runs ``workload`` and ``uneven`` at a read latency of 100, 64 steady
lines, the figure being the worst of the ingress, egress, spill and refill
fits:

============================================ ======== ======= ======= =======
RTL                                          workload S1      end     alt
============================================ ======== ======= ======= =======
release 1.0, four codecs (run 09)            1,024.0  1,024.5 1,024.4 1,024.0
five codecs, 8-beat egress queue             1,025.5  1,026.1 1,026.1 1,027.2
five codecs, 16-beat egress queue            1,024.0  1,024.1 1,024.1 1,024.0
the same in segment order (no pair order)    1,024.0  1,024.1 1,024.2 1,024.2
four codecs, 16-beat egress queue            1,024.0  1,024.1 1,024.0 1,024.0
============================================ ======== ======= ======= =======

With five codecs and the 8-beat queue the spill side held 1,024.00 and the
refill lost 1.35 to 1.5 cycles a line. A probe in egress found it never waited
for a segment to complete, but its queue ran dry 0 to 9 times a line after set
reads that a decoder write to the same macro had pushed back (5 to 19 such
retries a line). Sixteen beats absorb them. The remaining tenths come from the
refill fit, the mean time of each line's read beats, whose residuals spread
over about +/-20 cycles, and from one egress wait of 12 cycles in the end
pattern. Four codecs with the deeper queue measured the same as five, which
agrees with the review's finding F2: a line's decode is gated by the release
of its set and takes two rounds either way.

The bench written for five codecs (worst line, after a short frame, read
order against the specification's count) measured, at -O1 and latency 100:
after_short 1,024.0, worst (38-word segments at 0, 1, 8, 9) 1,024.0. At a read
latency of 110: workload and after_short 1,024.0, S1 1,027.0, end 1,027.6, alt
1,053.6, worst 1,034.9; at 120: workload and after_short 1,024.0, S1 1,064.0,
end 1,062.0, alt 1,132.5, worst 1,089.0. The read-order check failed on a
mutant with pair-order bit 3 inverted in all four refill runs.

Layout
------

The full flow on the prototype (``SCAN_CHAINS`` 82, 8 threads) in the frozen
outline:

================================ ============== ============
figure                           run 09         run 10
================================ ============== ============
synthesized cells                75,650         91,779
registers                        18,503         22,328
utilization at the floorplan     54.99%         61.22%
setup at placement, clk_isp      n/a            +30.0 ps
setup after the tree, slow       n/a            -0.5 ps
hold buffers after the tree      n/a            1.98%
global route overflow            0              0 (0.9% of the die above 100%)
final setup, slow                +25.7 ps       +16.8 ps
final hold, fast                 +7.5 ps        +9.3 ps
================================ ============== ============

What failed or went unchecked
-----------------------------

The unit tests of the DRAM path and the line store, rewritten for the
rotating counts, still fail on the prototype (data returned to a context not
two cycles after its request, and decoder jobs that the test did not expect),
and the cause was not found in this session, so the prototype was not
committed. Sign-off was not run on it. The ENABLE rule of the specification
passed its unit test on the prototype and failed it on the committed RTL.
