Release 1.4, second sign-off
============================

Commit c6db091 sizes every clock gate up to ICGx3 in the clock tree stage
(run record *Release 1.4*, Cause of the insertion delay). One ``make signoff
NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
that commit with an empty build folder, from 04:02 to 05:17 UTC (the hand-off views ran beside it), and ended::

  SIGNOFF PASS line_spill_fifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record group wrote the run's figures into ``runs/signoff.csv``. The
project's own checks:

::

  check floorplan: all checks passed
  scan shift: 82 passed, 0 failed
  xprop: 11 passed, 0 failed
  clock report: PASS clk_isp insertion delay      329.2 ps, limit 350 (g_codec[1].u_dec.lane[9]$_DFFE_PP_/CLK)
  clock report: PASS clk_mem insertion delay      332.8 ps, limit 350 (u_dram.u_axi_reader.job_target[41]$_DFFE_PP_/CLK)
  clock report: PASS hold buffers                 9.12% of 14509.0 um2, 16577 buffers of 1323.0 um2, limit under 10%
  clock report: PASS utilization                  53.68% at the floorplan, 59.85% now, limit 53.5% to 54.5% at the floorplan
  clock report: PASS

So the block is signed off: SIGNOFF PASS, every own check passing, and the
floorplan at 53.68%, inside the specification's 54%. The hand-off views are
not (below).

At the clock tree stage the 949 gates were sized up and the clk_isp registers
spread from 300.4 to 333.3 ps, the clk_mem registers from 315.9 to 341.8 ps.
On the extracted final layout the clock report measured 329.2 ps (clk_isp,
at a decoder's lane register) and 332.8 ps (clk_mem), against 365.8 and 355.4
ps in run 20. The hold buffers rose to 9.12% of the cell area, 0.9 points
under the limit, because the stronger gates drive their flops earlier than
the ungated flops beside them.

Before and after
----------------

Release 1.3 is run 17 (the ECO's sign-off), release 1.4 is this run. The cell
areas by class are those of the floorplan, which is the same as run 20's.

===================================  ==============  ==============
figure                               run 17          run 21
===================================  ==============  ==============
synthesized cells                    92,531          66,078
placed cells                         109,701         92,594
registers                            22,465          21,883
clock gates                          13              949
scan flops and plain flops (um2)     8,188.5         7,976.0
hold multiplexers (um2)              2,371.9         289.5
Q inverters (um2)                    765.8           172.3
other buffers and inverters (um2)    217.2           164.0
other logic (um2)                    3,640.7         3,009.6
clock gates (um2, floorplan)         3.4             249.1
utilization at the floorplan         61.44%          53.68%
utilization, final                   65.03%          59.85%
cell area, final (um2)               16,739.8        14,521.2
wire length (um)                     771,490         645,434
setup, SS (func)                     +35.7 ps        +59.6 ps
setup, SS (shift)                    +290.3 ps       +283.8 ps
hold, FF                             +9.7 ps         +8.3 ps
clk_isp skew, insertion              47.6, 325.0 ps  56.5, 329.2 ps
clk_mem skew, insertion              33.2, 328.2 ps  51.5, 332.8 ps
tree balance at crossings            41.4 ps         41.8 ps
worst clock slew                     55.7 ps         33.6 ps
hold buffers                         3.26%           9.12%
SLVT cells                           7.26%           8.44%
static IR drop                       2.64%           2.29%
power (workload, TT)                 111.44 mW       92.30 mW
of which clock tree                  10.72 mW        8.43 mW
of which leakage                     1.60 mW         1.60 mW
of which macros                      63.74 mW        63.66 mW
scan chains, longest                 82, 280         82, 270
every line rate at latency 100       1,024.0         1,024.0
single spilled line, first beat      904 cycles      904 cycles
pass-through latency                 3 cycles        3 cycles
worst line holds 1,024.0 up to       100             100
other patterns hold up to            110             110
mutants caught (all, control)        100%, 95%       93%, 90%
===================================  ==============  ==============

The tree, hold-buffer and SLVT figures come from the clock report, the others
from sign-off's report. The latency margins are those of the read-latency
sweep on the RTL of commit ad98a42, which this commit does not change. Power
and IR drop are estimates (macro powers and typical macro timing).

Mutants
-------

The same four mutants survive as in run 20: 20 and 91 (one codec's ``run``
stuck at 1), 28 (one bit of a decoder's word-slot load) and 96 (the decoder's
hold-slot condition, survivor 94 of releases 1.2 and 1.3). Each needs a
better test.

Hand-off views
--------------

``make handoff check-views check-views-bad`` ran in the same checkout. The
views were written, and check-views failed on the same 5 arcs as in run 20::

  check views: FAIL slow hold m_axi_arready clk_mem fall: model 136.70 ps, flat 127.51 ps
  check views: FAIL slow setup scan_in[79] clk_mem fall: model -99.02 ps, flat 843.98 ps
  check views: FAIL slow setup scan_in[79] clk_mem rise: model -89.98 ps, flat 853.02 ps
  check views: FAIL fast setup scan_in[79] clk_mem fall: model -55.08 ps, flat 887.92 ps
  check views: FAIL fast setup scan_in[79] clk_mem rise: model -58.82 ps, flat 884.18 ps

All 8 broken copies of ``check-views-bad`` failed as they must. The views of this run therefore do not pass their check either, and release 1.4 is not signed off for integration.
