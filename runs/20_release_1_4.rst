Release 1.4
===========

Release 1.4 is release 1.3's function with synthesis gating the clocks of
register groups, the codecs' own gates removed, the kit's smallest cell sizes
allowed and 623 register bits that repeated other state removed
(specification, Area budget). One ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit bc3417d
with an empty build folder, from 02:41 to 03:53 UTC: the flow took 13
minutes and sign-off 59. Sign-off ended::

  SIGNOFF PASS line_spill_fifo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record group wrote the run's 27 figures into ``runs/signoff.csv``, since
the figures moved. The project's own checks passed the floorplan (53.68%
against 54% within half a point), the scan shift (82 chains, longest 270
flops) and the four-state check (11 of 11), but the clock report failed on
the insertion delay of both trees::

  clock report: FAIL clk_isp insertion delay      365.8 ps, limit 350 (u_store.g_set[1].u_set.mask[0]$_DFF_P_/CLK)
  clock report: FAIL clk_mem insertion delay      355.4 ps, limit 350 (u_dram.u_axi_writer.index_tail_entry[0]$_DFFE_PP_/CLK)
  clock report: PASS tree balance                 47.4 ps over 1412 crossings and staging pin pairs, limit 80
  clock report: PASS hold buffers                 8.24% of 14412.1 um2, 15163 buffers of 1187.7 um2, limit under 10%

Run 20 is therefore not a sign-off of release 1.4. The miss stood in
``signoff/pending`` as ``clock_report_insertion`` until run 21 met it. The same netlist placed
once before (trial P in the run record *Area recovery trials*, whose scan
outputs still had the tie buffers of the first attempt below) reached 318.6
and 314.3 ps on its final layout, with every item of the clock report
passing. The tree stage of this run put the clk_isp registers at 328.3 to
376.6 ps against 301.0 to 329.8 ps there: the trees move by some 40 ps
between two placements of one netlist, and the latest pin is a line-set
register behind the set's gate, which stands at its macros' clock pins. The
cause is not settled. Only this one release attempt was made, so the target
has not had the three attempts after which it would stand as missed.

A first run of commit 32ea4cf was stopped after sign-off's structure group
failed on 82 scan outputs with two drivers: synthesis had buffered the scan
outputs' tie cell with hold buffers (HB1xp67), which the scan stitch did not
take off with the tie. Commit bc3417d takes them off too.

Before and after
----------------

Release 1.3 is run 17 (the ECO's sign-off), release 1.4 is run 20. The cell
areas by class are those of the floorplan (``make area-breakdown``).

===================================  ==============  ==============
figure                               run 17          run 20
===================================  ==============  ==============
synthesized cells                    92,531          66,078
placed cells                         109,701         91,654
registers                            22,465          21,883
clock gates                          13              946
scan flops and plain flops (um2)     8,188.5         7,976.0
hold multiplexers (um2)              2,371.9         289.5
Q inverters (um2)                    765.8           172.3
other buffers and inverters (um2)    217.2           164.0
other logic (um2)                    3,640.7         3,009.6
clock gates (um2)                    3.4             249.1
utilization at the floorplan         61.44%          53.68%
utilization, final                   65.03%          59.63%
cell area, final (um2)               16,739.8        14,424.4
wire length (um)                     771,490         641,331
vias                                 1,110,680       874,256
setup, SS (func)                     +35.7 ps        +36.8 ps
setup, SS (shift)                    +290.3 ps       +180.8 ps
hold, FF                             +9.7 ps         +7.4 ps
clk_isp skew, insertion              47.6, 325.0 ps  74.5, 365.8 ps
clk_mem skew, insertion              33.2, 328.2 ps  47.9, 355.4 ps
tree balance at crossings            41.4 ps         47.4 ps
worst clock slew                     55.7 ps         27.4 ps
hold buffers                         3.26%           8.24%
SLVT cells                           7.26%           8.58%
static IR drop                       2.64%           1.99%
power (workload, TT)                 111.44 mW       92.65 mW
of which clock tree                  10.72 mW        8.84 mW
of which leakage                     1.60 mW         1.59 mW
of which macros                      63.74 mW        63.66 mW
scan chains, longest                 82, 280         82, 270
every line rate at latency 100       1,024.0         1,024.0
single spilled line, first beat      904 cycles      904 cycles
pass-through latency                 3 cycles        3 cycles
worst line holds 1,024.0 up to       100             100
other patterns hold up to            110             110
mutants caught                       30 of 30,       28 of 30,
                                     19 of 20        18 of 20
===================================  ==============  ==============

The figures of the trees, hold buffers and SLVT cells come from the clock
report, the others from sign-off's report. The latency margins come from the
bench's read-latency sweep on the RTL of commit ad98a42 (specification,
Read-latency coverage), which gives the same figures as release 1.2 up to
110. Power and IR drop rest on the specification's macro powers and typical
macro timing, so they are estimates. The clock part of power falls by 1.9 mW
although 946 gates now hang on the trees, because most flops stop when their
group holds. The hold buffers more than double, because a gate's flops and
their ungated neighbours sit at different depths of the tree; they stay
under the 10% limit.

Mutants
-------

Sign-off drew 30 mutants of every kind and 20 of control and caught 28 and
18. Four survive, and each needs a better test, not a change of the design:

* 20 and 91: a codec's ``run`` stuck at 1 (``rtl/line_spill_fifo.sv`` line
  272 and the packer's use of it). The codec then works on every cycle, which
  changes nothing the bench sees for that codec. With ``run`` held at 1 in
  every codec at once, the single spilled line's first beat came at 894
  cycles (trial NR), so a test that makes one codec's idle cycles matter
  would catch it.
* 28: one bit of a decoder's word slot inverted in the slot's load
  condition.
* 96: the decoder's hold-slot condition stuck at 1, the survivor 94 of
  releases 1.2 and 1.3 under a new number, which cannot change an output.

Hand-off views
--------------

``make handoff check-views check-views-bad`` ran afterwards in the same
checkout. The views were written, but check-views failed 5 arcs against flat
timing of the final layout, with the 5 ps tolerance::

  check views: FAIL slow hold m_axi_arready clk_mem fall: model 140.38 ps, flat 131.88 ps
  check views: FAIL slow setup scan_in[79] clk_mem fall: model -101.19 ps, flat 841.81 ps
  check views: FAIL slow setup scan_in[79] clk_mem rise: model -90.92 ps, flat 852.08 ps
  check views: FAIL fast setup scan_in[79] clk_mem fall: model -59.28 ps, flat 883.72 ps
  check views: FAIL fast setup scan_in[79] clk_mem rise: model -63.51 ps, flat 879.49 ps

The four setup arcs of ``scan_in[79]`` against clk_mem lie about one clk_isp
period (943 ps) from flat timing, so the model seems to take another edge of
the related clocks than flat timing does; the cause was not traced. The hold difference of 8.5 ps at
``m_axi_arready`` is over the tolerance. Neither is mended, so the views of
run 20 do not pass their check. The bad cases of ``check-views-bad`` did not
run to the end, because a second make started in the same build folder broke
its stamp.

Cause of the insertion delay
----------------------------

On run 20's detailed placement, the clock tree stage was run again with every
clock gate swapped for ICGx3 and the placement legalized. The clk_isp
registers then spread from 291.5 to 324.1 ps and the clk_mem registers from
293.6 to 316.4 ps, against 328.3 to 376.6 and 342.9 to 364.7 ps with ICGx1:
an ICGx1 with up to 32 flops behind it was the slow level. Commit c6db091
sizes the gates up in the clock tree stage, and its sign-off passed with
every own check (run record *Release 1.4, second sign-off*).
