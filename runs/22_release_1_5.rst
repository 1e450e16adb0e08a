Release 1.5
===========

Release 1.5 mends two faults in the configuration crossing (``config_sync``)
of release 1.4 and lays the block out again from synthesis.

* A COMMIT that reached the engine while the group was in reset was
  acknowledged and dropped, because the ``clk_isp`` side follows the request
  in reset so that power-up state is never taken for a command. Nothing
  refused it, so the set-up poll of the integration notes never ended. The
  engine now holds such a COMMIT in one flag and refuses it once the group
  has left reset and the first snapshot has carried the zero counts to the
  ring. The flag is cleared only while both resets are low together, which
  keeps power-up state out.
* After a ring reset, ENABLE and the shadows were reloaded from the first
  snapshot only. That snapshot can be captured before a COMMIT or an ENABLE
  that was crossing at the reset lands, so in about one phase in five the
  shadows kept the old region for good. The ring now reloads them from the
  second snapshot as well, which the engine captures after it has seen the
  ring's first acknowledge after the reset, and a register that is written
  in between keeps the written value.

The unit testbench of ``config_sync`` sweeps both cases: the group released
from 4 cycles before to 8.75 after the COMMIT's header, in quarter cycles, and
a ring reset at 54 points and ``clk_isp`` phases around the reply of a COMMIT
and of an ENABLE write. On the crossing of release 1.4 the first fails at a
release 3.5 cycles after the header and the second at offsets 1 to 3::

  FAIL test_config_sync: group released 3 and 2/4 cycles after the COMMIT header: COMMIT neither applied nor refused after 60 polls, ACTIVE_KB 16, STATUS 0000 at 50756234
  FAIL test_config_sync: ring reset 1 cycles after the COMMIT reply, skew 0: shadow against the engine, register 01: bac0, expected 0155 at 29206234

On commit f1ceaea the test passes, with 40 COMMITs refused and 12 applied in
the first sweep and 36 commands landed and 18 lost across the ring resets.

Run 22: the insertion delay
---------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
on a clean clone of f1ceaea with an empty build folder, from 13:21 to 14:01
UTC. It ended SIGNOFF PASS with 28 groups, and the floorplan, scan-shift and
four-state checks passed, but the clock report failed::

  clock report: FAIL clk_isp insertion delay      350.4 ps, limit 350 (u_store.u_sequencer.next_sof[2]$_DFFE_PP_/CLK)
  clock report: FAIL clk_mem insertion delay      366.3 ps, limit 350 (u_dram.u_axi_writer.line_beats_m1[39]$_DFFE_PP_/CLK)

The netlist differs from release 1.4's only in ``config_sync``, but its
placement is new, and the tree builder made a later ``clk_isp`` tree on it
than on run 21's (registers up to 362.6 ps at the tree stage, against 333.3 ps
in run 21): paths of 7 to 8 cells and 1,099 leaf buffers for 17,275 sinks, and
318.9 to 344.3 ps by the builder's own measure. Its log names the
bound: the leaves aim at a slew of 37.5 ps at the registers, the libraries'
pace, unless the tree stage sets another (``tools/logs/cts_leaf_slew.txt``).

The latest register's path ran through a BUFx6f with a fanout of 1 and a
second leaf level ahead of its clock gate, and a BUFx4 below the gate.
Sign-off's limit on clock pins is 60 ps at the typical corner, so the aim at
the slow corner can rise. Three tree stages on run 22's
placement, each from the same detailed placement:

=================== =========== ============== ============== ============== ============ ===============
leaf slew aim, SS   clk_isp     builder's      clk_isp        clk_mem        hold         slow setup,
                    path depth  clk_isp        registers      registers      buffers      hold
=================== =========== ============== ============== ============== ============ ===============
37.5 ps (libraries) 7 to 8      318.9-344.3 ps 334.9-362.6 ps 344.6-369.4 ps 7.08%        +20.8, +19.1 ps
50 ps               5 to 8      284.2-312.7 ps 298.3-332.4 ps 302.0-321.7 ps 6.92%        +28.6, +10.7 ps
60 ps               5 to 7      276.7-299.4 ps 290.4-315.8 ps 294.3-320.0 ps 6.76%        +29.6, +17.1 ps
=================== =========== ============== ============== ============== ============ ===============

The register figures are the tree stage's own, at the slow corner.

The 50 ps aim was taken, 10 ps under sign-off's limit at a faster corner. Its
layout went on to GDS, and there the clock report measured 316.5 and 310.9 ps
and sign-off's clocks, slack, electrical and corners groups passed. The 60 ps
aim put 59.6 ps at a register at the slow corner, by the builder's measure,
and was not taken, to keep room below sign-off's limit. Commit dd4d966 sets the aim.

Run 23: sign-off of release 1.5
-------------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
on a clean clone of dd4d966 with an empty build folder, from 14:01 to 14:49
UTC, and ended::

  SIGNOFF PASS line_spill_fifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks:

::

  check floorplan: PASS utilization: 53.78% at the floorplan, target 54.0% within 0.5 in the frozen outline
  check floorplan: all checks passed
  scan shift: 82 passed, 0 failed
  xprop: 11 passed, 0 failed
  clock report: PASS clk_isp insertion delay      316.5 ps, limit 350 (u_store.g_set[1].u_set.macro_valid$_DFF_P_/CLK)
  clock report: PASS clk_mem insertion delay      310.9 ps, limit 350 (u_dram.u_axi_reader.job_target[28]$_DFFE_PP_/CLK)
  clock report: PASS tree balance                 21.5 ps over 1417 crossings and staging pin pairs, limit 80 (scan_lockup_71_0 to u_dram.u_axi_reader.burst_queue[1][4]$_DFFE_PP_/CLK)
  clock report: PASS hold buffers                 8.90% of 14394.3 um2, 16174 buffers of 1280.4 um2, limit under 10%
  clock report: PASS

The record group wrote the run's figures into ``runs/signoff.csv``, and the
excerpt is ``runs/signoff_23_excerpt.txt``. Synthesis, the floorplan and the
scan stitch are those of run 22, so the chains, pins and utilization are the
same.

Before and after
----------------

================================ ============== ============== ==============
figure                           run 21 (1.4)   run 22         run 23 (1.5)
================================ ============== ============== ==============
commit                           c6db091        f1ceaea        dd4d966
synthesized cells                66,078         66,761         66,761
utilization at the floorplan     53.68%         53.78%         53.78%
setup, SS                        +59.6 ps       +52.7 ps       +40.9 ps
hold, FF                         +8.3 ps        +5.2 ps        +9.1 ps
insertion, clk_isp and clk_mem   329.2, 332.8   350.4, 366.3   316.5, 310.9
skew, clk_isp and clk_mem        56.5, 51.5     52.8, 56.3     54.0, 48.6
tree balance at crossings        41.8 ps        36.1 ps        21.5 ps
hold buffers                     9.12%          8.17%          8.90%
power, workload, TT              92.30 mW       91.66 mW       91.43 mW
================================ ============== ============== ==============

Hand-off views
--------------

``make handoff check-views-bad crossing-slacks`` and then ``make
check-views`` ran on a copy of each run's build folder in a clone of its
commit. All 8 broken copies failed as they must in both. On run 22's layout
check-views failed on 3 arcs, on run 23's on one::

  check views: slow: largest differences clock-to-output max 0.86 ps, clock-to-output min 0.66 ps, hold 7.91 ps, setup 0.51 ps
  check views: fast: largest differences clock-to-output max 0.53 ps, clock-to-output min 0.31 ps, hold 3.08 ps, setup 0.37 ps
  check views: FAIL slow hold m_axi_awready clk_mem fall: model 153.82 ps, flat 145.91 ps

Run 22's three were the slow hold of ``m_axi_arready`` and ``m_axi_awready``
(model 8.2 and 9.0 ps above flat timing) and the slow setup of
``m_axis_tready`` (model 137.14 ps, flat 148.62 ps). For that setup arc the
flat figure was traced: the path from the port's fall to
``u_store.u_egress.used[3]`` gives data 398.45 ps, capture latency 265.53 ps
and setup 15.70 ps, and OpenSTA on the same netlist, SPEF and constraints
gives the same path within 0.1 ps. The router's own timing in the session that
writes the model also gives 148.62 ps, so the model writer's arc differs from
the timing of its own session. Run 23's failing arc was traced the same way:
its path runs from the port through a buffer, an OAI32 and two hold buffers to
``u_dram.u_axi_writer.aw_pending``, and the session that writes the model and
OpenSTA both give 145.9 ps (slacks of 95.07 and 95.05 ps), against the model's
153.82 ps. Every mismatch is on a ready input whose paths
run through many levels of logic, and the same ports had the largest
differences in run 07 (up to 2.8 ps). The cause inside the model writer is not
known. Run 23's mismatch makes the model ask 7.9 ps more hold of the top than
the block needs.

The crossing slacks of run 23 set the ``clk_mem`` port offsets of the
integration notes::

  crossing slacks: late  offset limit   25.6 ps, both corners      set by clk_isp clk_mem hold fast
  crossing slacks: early offset limit   19.8 ps, both corners      set by clk_mem clk_isp hold fast

What failed or went unchecked
-----------------------------

* check-views fails on one arc of run 23's views, so the views are not
  signed off for integration.
* The tree stage was judged on one placement, run 22's. The 50 ps aim took
  30 ps off the latest register there, and run 23 is the same placement.
* The same four mutants survive as in run 21: 20 and 91 (one codec's
  ``run`` stuck at 1), 28 (a bit of a decoder's word-slot load) and 96 (a
  decoder's hold-slot load, which cannot change an output). No test was
  added for them in this release.
* The cause of the model writer's differences is not known. The flat figure
  was traced for two arcs, run 22's ``m_axis_tready`` setup and run 23's
  ``m_axi_awready`` hold.
* Setup at the slow corner fell from +52.7 ps (run 22) to +40.9 ps. The
  endpoint was not traced.
