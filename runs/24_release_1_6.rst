Release 1.6
===========

Release 1.6 mends the configuration crossing (``config_sync``) again, for a
group reset that starts after the engine has decided a COMMIT or taken an
event, and lays the block out again from synthesis.

A COMMIT that the engine had applied or refused, an AXI error response and a
line closed at 1,024 beats lived only in ``clk_isp`` state until the next
snapshot carried them to the ring. A group reset clears that state, and the
first snapshot after the reset has ``cfg_valid`` low, so the ring rebuilt the
configuration image from its ACTIVE copy. An applied COMMIT was then undone
without a refusal, a refused one was forgotten, and STATUS bits 0 and 1 never
set. The set-up poll of the integration notes could then run for ever.

Each of the three events now sets a held bit until a snapshot captured after
it. A group reset turns the held bits into lost bits, and once the first
snapshot after the reset has carried the zero counts, each lost bit counts its
event once more, a decided COMMIT as refused. Events between the release and
that first snapshot wait the same way. STATUS bit 0 follows a 3-bit error
event count, as bits 1 and 2 do, and ERR_COUNT still shows the 16-bit count.
The flag that release 1.5 kept for a COMMIT arriving during the reset is now
the lost COMMIT bit. A first trial missed a long-line pulse that falls in the
first cycle of the reset, since ingress registers ``st_overlong``; the unit
testbench found it at offset 0 and commit 1b56d07 takes the pulse.

The ``config_sync`` unit testbench sweeps a group reset over every
``clk_isp`` cycle after each event. On release 1.5's crossing the sweeps lose
66 of 120 applied COMMITs, 24 of 128 refused ones, 63 of 120 first COMMITs
after a reset of all three domains, 16 of 52 AXI errors and 17 of 48 long
lines; on e91cc6f the long line at offset 0 still fails::

  FAIL test_config_sync: 66 of 120 group resets after an applied COMMIT lost it at 602606234
  FAIL test_config_sync: every line over 1,024 beats before a group reset sets STATUS bit 1 at 703256234

On the mended crossing every COMMIT ends applied or refused, with the ring
and the engine agreeing (47 applied and 73 refused in the first sweep, 128
refused with lines in DRAM, 56 and 64 for the first COMMIT), and no event is
lost. The testbench passes 12 of 12 runs.

Run 24: a synchronizer's first stage ahead of a lockup latch
------------------------------------------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
on a clean clone of efc67f1 with an empty build folder, from 16:03 to 17:01
UTC. Every group passed but crossings::

  FAIL  crossings    7 of 8 items passed, 195 s
        fail synchroniser/u_config.cmd_req: u_ring_reset.stage2 to u_config.u_ring_reset.meta: stage 1 of 2 (u_config.u_ring_reset.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_48_0, u_config.u_ring_reset.q
  SIGNOFF FAIL line_spill_fifo (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

``u_config.u_ring_reset.meta`` resamples the ring reset into ``clk_isp``. The
scan stitch moves a synchronizer's first stage away from the end of a run of
its clock, but it found first stages by walking from the D pin through
buffers and inverters only. Here the ring reset reaches the flop through the
reset synchronizer's test-mode mux, and the synchronizer's own flops are no
scan flops, so the walk found no register. The new placement put the flop
last in its ``clk_isp`` run of chain 48, ahead of the lockup latch. In runs 22
and 23 the same flop sat inside its run by chance.

Commit 0d07c17 also walks the logic up to six cells ahead of each D pin and
traces the tree of any register it meets, scan flop or not, and a flop that
sees the other side of the ``clk_ring`` crossing counts as a first stage. The
stitch then finds 497 first stages, 246 of them behind logic, and moves them
as before. The crossings group passed on a trial layout of that commit, and
run 25 is the clean run.

Run 24's other figures, for the record: setup +44.2 ps, hold +9.1 ps, power
92.05 mW, insertion delays 323.2 and 333.9 ps, hold buffers 9.19%. Its views
passed ``check-views`` (largest difference 0.98 ps), on a copy of the trial
layout whose final DEF and netlist were the same files as run 24's.

Run 25: sign-off of release 1.6
-------------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
on a clean clone of 94d2674 with an empty build folder, from 17:02 to 17:54
UTC, and ended::

  SIGNOFF PASS line_spill_fifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks:

::

  check floorplan: PASS utilization: 53.69% at the floorplan, target 54.0% within 0.5 in the frozen outline
  check floorplan: all checks passed
  scan shift: 82 passed, 0 failed
  xprop: 11 passed, 0 failed
  clock report: PASS clk_isp insertion delay      314.4 ps, limit 350 (u_store.u_ingress.low_half[35]$_DFFE_PP_/CLK)
  clock report: PASS clk_mem insertion delay      320.7 ps, limit 350 (u_dram.u_axi_writer.write_queue[2][9]$_DFFE_PP_/CLK)
  clock report: PASS tree balance                 34.4 ps over 1424 crossings and staging pin pairs, limit 80 (scan_lockup_44_0 to u_dram.u_axi_writer.region_kb[63]$_DFFE_PP_/CLK)
  clock report: PASS hold buffers                 8.15% of 14315.1 um2, 14809 buffers of 1166.6 um2, limit under 10%
  clock report: PASS

The record group wrote the run's figures into ``runs/signoff.csv``, and the
excerpt is ``runs/signoff_25_excerpt.txt``. The same four mutants survive as
in run 23.

``make handoff check-views check-views-bad crossing-slacks tree-delays`` ran
on the trial layout of the same commit in another checkout. Its final DEF,
netlist and SPEF have the same SHA-256 as run 25's, so the figures below are
run 25's. All 8 broken copies of the views failed as they must, and
``check-views`` failed on one arc::

  check views: slow: largest differences clock-to-output max 1.05 ps, clock-to-output min 0.67 ps, hold 8.79 ps, setup 0.50 ps
  check views: fast: largest differences clock-to-output max 0.52 ps, clock-to-output min 0.32 ps, hold 1.60 ps, setup 0.42 ps
  check views: FAIL slow hold m_axi_wready clk_mem fall: model 172.86 ps, flat 164.07 ps

It is the same kind of mismatch as in runs 22 and 23: a ready input whose
paths run through many levels of logic, where the model asks more hold than
flat timing needs. The model's rising arc for the same port (169.02 ps)
equals flat timing, and the flat figure of the falling arc comes from
``u_dram.u_axi_writer.beat_index[3]``, whose path OpenSTA reports alike. Run
24's views, on another placement, passed with every hold arc within 0.01 ps.
The cause inside the model writer is still not known.

The crossing slacks set the ``clk_mem`` port offsets of the integration
notes::

  crossing slacks: late  offset limit   28.3 ps, both corners      set by clk_isp clk_mem hold fast
  crossing slacks: early offset limit   22.4 ps, both corners      set by clk_mem clk_isp hold fast

``make tree-delays`` is new in this release. The integration notes' table of
clock arrivals at SS, TT and FF had no committed generator; the script
reproduces run 23's table within 0.1 ps from run 23's layout and gives run
25's.

Before and after
----------------

================================ ============== ============== ==============
figure                           run 23 (1.5)   run 24         run 25 (1.6)
================================ ============== ============== ==============
commit                           dd4d966        efc67f1        94d2674
sign-off                         PASS           FAIL           PASS
synthesized cells (sign-off)     66,761         66,045         66,045
utilization at the floorplan     53.78%         53.69%         53.69%
setup, SS                        +40.9 ps       +44.2 ps       +53.6 ps
hold, FF                         +9.1 ps        +9.1 ps        +9.5 ps
insertion, clk_isp and clk_mem   316.5, 310.9   323.2, 333.9   314.4, 320.7
skew, clk_isp and clk_mem        54.0, 48.6     55.7, 45.4     54.0, 47.8
tree balance at crossings        21.5 ps        38.9 ps        34.4 ps
hold buffers                     8.90%          9.19%          8.15%
power, workload, TT              91.43 mW       92.05 mW       91.91 mW
IR drop, VDD and VSS             2.24%, 2.30%   2.28%, 1.83%   1.91%, 1.83%
check-views, largest difference  7.91 ps FAIL   0.98 ps        8.79 ps FAIL
================================ ============== ============== ==============

What failed or went unchecked
-----------------------------

* check-views fails on one arc of run 25's views, so the views of release 1.6
  are not signed off for integration. Run 24's views passed, but run 24 failed
  sign-off.
* The unit testbench drives the error count on any ``clk_isp`` edge, where in
  the block it moves on ``clk_mem`` edges only. The chip-level bench has no
  case of a group reset just after an event.
* Verilator starts every register at zero, so the clearing of the held and
  lost bits at power-up is shown only by the four-state check and by reading
  the RTL.
* The same four mutants survive (20, 28, 91 and 96); no test was added for
  them in this release.
* The tree stage's leaf aim of 50 ps has now met the insertion limit on three
  placements (runs 23, 24 and 25).
