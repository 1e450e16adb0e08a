Release 1.7
===========

Release 1.7 mends how the configuration crossing (``config_sync``) carries
STATUS events to the ring, and lays the block out again from synthesis.

Release 1.6 made STATUS bit 0 follow a 3-bit error event count, as bits 1 and
2 follow theirs. Each count runs 1 to 7 and then 1 again, and the ring sets a
bit when a snapshot's count differs from the one it saw last. The counts
stepped once for each event, and two snapshot captures lie 31 or 32
``clk_isp`` cycles apart (about 16 ``clk_mem`` cycles), so a run of 7, 14 or
21 AXI error beats between two captures brought the count back to the value
that the ring had seen. ERR_COUNT rose and STATUS bit 0 stayed clear. The
long-line count could wrap the same way in the unit test, though the engine
cannot close lines that fast, and a refused COMMIT cannot: a command takes
four ``clk_ring`` cycles to cross and a capture three.

Commit 43fd190 steps each count at most once between two captures: for the
first event after a capture, or for an event in a capture's own cycle, which
that capture does not carry. Two captures in a row then differ whenever any
event of the kind fell between them. Held, lost and replayed events across a
group reset go through the same step, so release 1.6's outcomes of the
interface's Requests that meet stay as they were; the unit testbench's
group-reset sweeps pass unchanged.

Commit a07b0b0 adds two sweeps to the ``config_sync`` unit testbench. One
raises the error count by 1 to 21 on back to back ``clk_mem`` edges (every
other ``clk_isp`` edge), starting at each of 41 offsets after a capture, and
checks STATUS bit 0 and ERR_COUNT; the other pulses ``st_overlong`` 7 or 14
times, every cycle or every other cycle, and checks STATUS bit 1. On the
crossing of 4384f5c::

  test_config_sync: bursts of 7 beats lost at 29 of 41 offsets
  test_config_sync: bursts of 14 beats lost at 12 of 41 offsets
  test_config_sync: bursts of 21 beats lost at 4 of 41 offsets
  test_config_sync: 45 of 861 AXI error bursts lost STATUS bit 0, 0 read a wrong ERR_COUNT
  test_config_sync: 105 of 164 long-line bursts lost STATUS bit 1
  FAIL test_config_sync: every AXI error burst between two captures sets STATUS bit 0 at 1102326234

On 43fd190 both sweeps lose nothing and the testbench passes all 43,338
checks.

Run 26: sign-off of release 1.7
-------------------------------

One ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran
on a clean clone of 43fd190 with an empty build folder, from 18:48 to 19:33
UTC, and ended::

  SIGNOFF PASS line_spill_fifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks:

::

  check floorplan: PASS utilization: 53.94% at the floorplan, target 54.0% within 0.5 in the frozen outline
  check floorplan: all checks passed
  scan shift: 21902 flops in 82 chains, longest 270, shortest 157
  scan shift: 82 passed, 0 failed
  xprop: 11 passed, 0 failed
  clock report: PASS clk_isp insertion delay      312.0 ps, limit 350 (u_store.u_ingress.bypass_data[54]$_DFFE_PP_/CLK)
  clock report: PASS clk_mem insertion delay      323.2 ps, limit 350 (u_dram.u_axi_writer.region_kb[90]$_DFFE_PP_/CLK)
  clock report: PASS tree balance                 35.9 ps over 1423 crossings and staging pin pairs, limit 80 (scan_lockup_48_0 to u_dram.u_axi_writer.address_slot[7]$_DFFE_PP_/CLK)
  clock report: PASS hold buffers                 7.46% of 14357.7 um2, 13753 buffers of 1070.4 um2, limit under 10%
  clock report: PASS

The record group wrote the run's figures into ``runs/signoff.csv``, and the
excerpt is ``runs/signoff_26_excerpt.txt``. The same four mutants survive as
in run 25 (20, 28, 91 and 96).

Synthesis gave 68,248 cells against run 25's 66,045 for three more flops and
a few gates: the mapper's choices moved across the design (1,507 more RVT
and 865 fewer SLVT INVxp33, 765 more SLVT OAI22xp33), 109 um2 more in all, and the utilization at the floorplan rose from
53.69% to 53.94%, inside the specification's 54% within 0.5. The worst setup
path is again ``u_config.cfg_region_kb[8]`` to
``u_dram.u_axi_writer.address_slot[13]``, a ``clk_isp`` to ``clk_mem``
crossing, now at +25.0 ps; the worst hold is +6.7 ps in shift mode at FF.
The layout placed the pins anew within the ranges of their groups on every
edge; the west, east and south ranges are those of run 25, and the north
groups moved as the integration notes list.

``make handoff check-views check-views-bad crossing-slacks tree-delays`` ran
on a copy of run 26's build in another checkout of 43fd190, whose final DEF is
the same file as run 26's. All 8 broken copies of the views failed as they
must, and ``check-views`` failed on five arcs::

  check views: slow: largest differences clock-to-output max 0.92 ps, clock-to-output min 0.70 ps, hold 13.92 ps, setup 0.27 ps
  check views: fast: largest differences clock-to-output max 0.52 ps, clock-to-output min 0.32 ps, hold 5.58 ps, setup 2.20 ps
  check views: FAIL slow hold m_axi_arready clk_mem fall: model 149.25 ps, flat 135.33 ps
  check views: FAIL slow hold m_axi_arready clk_mem rise: model 161.01 ps, flat 150.87 ps
  check views: FAIL slow hold m_axi_wready clk_mem fall: model 98.46 ps, flat 89.37 ps
  check views: FAIL fast hold m_axi_arready clk_mem fall: model 108.37 ps, flat 103.30 ps
  check views: FAIL fast hold m_axi_arready clk_mem rise: model 117.75 ps, flat 112.17 ps

They are the same kind of mismatch as in runs 22, 23 and 25: ready inputs
whose paths run through many levels of logic, where the model asks more hold
than flat timing needs. This time the fast model shows it too. The cause
inside the model writer is still not known, and no attempt on it was made in
this release.

The crossing slacks set the ``clk_mem`` port offsets of the integration
notes::

  crossing slacks: late  offset limit   20.8 ps, both corners      set by clk_isp clk_mem hold fast
  crossing slacks: early offset limit   21.8 ps, both corners      set by clk_mem clk_isp hold fast

Before and after
----------------

================================ ============== ==============
figure                           run 25 (1.6)   run 26 (1.7)
================================ ============== ==============
commit                           94d2674        43fd190
sign-off                         PASS           PASS
synthesized cells (sign-off)     66,045         68,248
utilization at the floorplan     53.69%         53.94%
setup, SS                        +53.6 ps       +25.0 ps
hold, FF                         +9.5 ps        +6.7 ps
insertion, clk_isp and clk_mem   314.4, 320.7   312.0, 323.2
skew, clk_isp and clk_mem        54.0, 47.8     46.5, 49.0
tree balance at crossings        34.4 ps        35.9 ps
hold buffers                     8.15%          7.46%
SLVT cells                       6.22%          7.00%
power, workload, TT              91.91 mW       91.58 mW
IR drop, VDD and VSS             1.91%, 1.83%   2.08%, 2.02%
clk_mem offset, late and early   28.3, 22.4 ps  20.8, 21.8 ps
check-views, largest difference  8.79 ps FAIL   13.92 ps FAIL
================================ ============== ==============

What failed or went unchecked
-----------------------------

* check-views fails on five arcs of run 26's views, so the views of release
  1.7 are not signed off for integration.
* The new sweeps raise the error count at one fixed phase of ``clk_mem``
  against ``clk_isp``, with no gaps inside a burst, and the ``clk_ring``
  phase against ``clk_isp`` is not swept; it drifts from case to case. No
  burst overlaps a group reset, so a wrap combined with events held through a
  reset has no test of its own. The chip-level bench has no case of a run of
  error beats.
* ``config_sync`` sees errors only as moves of ERR_COUNT, which saturates at
  65,535. Once it has saturated, a further error response sets no STATUS bit
  0, although the interface says any error response sets it. Release 1.5 and
  1.6 behave the same; it was left as it is.
* The same four mutants survive (20, 28, 91 and 96).
