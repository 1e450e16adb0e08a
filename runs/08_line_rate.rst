Line rate under uneven compression
==================================

The sign-off goal ``bench_uneven_line_cycles`` failed in run 07 (1,085 cycles a
line against 1,024). These attempts were judged in simulation, on the RTL with
a copy of the bench that ran 76 lines a run (64 or more in the steady state,
after a backlog of four lines) at a read latency of 100 ``clk_mem`` cycles, and
printed the per-stream spacing with two decimals. Each figure is the largest
of the egress and refill spacings, in ``clk_isp`` cycles a line. Four patterns:
the workload (every segment about 25 words), S1 (segments 0 to 3 about 38
words, the rest about 21), the same with segments 12 to 15 large, and with
segments 1, 5, 9 and 13 large.

Counters added to that copy of the bench showed two causes. The refill stage
held 31 or 32 of its 32 blocks on nine cycles in ten, while the fixed caps by
segment size gave blocks to contexts with words to spare, and the starved
decoders lost cycles waiting for words. Separately, the spill side ran at
1,025.6 to 1,026.2 cycles a line with escapes, because a coder stalled while
its packer word waited for the spill stage's write port. Since the backlog in
DRAM is short, the refill can never run faster than the spill, so that floor
had to go first.

==================================== ========= ========= ========= =========
attempt                              workload  S1        end       alternate
==================================== ========= ========= ========= =========
run 07 design (caps by size)         1,024.46  1,095.69  1,119.74  1,094.34
a. pair order of the segments alone  1,024.46  1,109.49  1,122.65  1,096.20
b. lead-based credit, aligned        1,024.93  1,025.47  1,026.15  1,026.19
   bursts, packer queue of four
   (target covers 112 cycles)
a + b, the most urgent context       1,024.00  1,024.95  1,024.35  1,024.00
   served (target 112 cycles + 2)
a + b, urgency registered and        1,024.00  1,024.42  1,024.08  1,024.00
   picked by a tree (built)
==================================== ========= ========= ========= =========

Attempt a alone made S1 worse: with the stage already full, evening the
waves does not help, and the contexts then switch between large and small
targets at every job. Attempt b removed most of the loss, and its figure moved
by several cycles with the target (targets of 100 to 128 cycles gave 1,024.9 to
1,041 for S1), because round-robin service spread the shortage at random. The
urgency pick made the result steady, and the built version registers the rank
so that the reader meets timing (a serial pick missed ``clk_mem`` by 233 ps).

Rejected on the way, each measured on all four patterns:

* no carry of the larger target into the next job: S1 1,081.7, end 1,064.8;
* priority on the set write port for a decoder with a parked pixel: end
  1,072.1, S1 unchanged;
* decoder fetches beyond its accepted jobs: the reference model caught wrong
  data, so the job count is needed there.

At a read latency of 80 all four patterns hold 1,024.00, and at 90 S1 reads
1,024.04. Not tried in this round: five codecs (decoder headroom, about 9,000
more cells) and a second output word per decoder context (about 1,000 more
flops), which would regain or avoid the stalls that remain. The figures of the
committed bench are in the sign-off run that follows this change.
