Denser grid above M6 and over the macros
========================================

The first sign-off run failed its static IR drop at the staging macros
(``04_signoff.rst``). The grid keeps its layers and strap widths, and three
pitches were halved in ``flow/settings.tcl``: M7 and M8 straps from 21.6 to
10.8 um, and the M5 straps of the macro grid from 10.8 to 5.4 um
(``power(macro_m5)``, read by ``flow/power_grid.tcl``). M9 and its block
pins are unchanged. Pitches were compared first by the drop analysis of the
first run, repeated on its final layout with each grid drawn anew:

================================================  ==========
Change on the first run's layout                  drop
================================================  ==========
none                                              5.52%
M7 and M8 at 10.8 um                              3.04%
macro M5 at 5.4 um, M7 at 10.8 um, M8 at 10.8 um  1.90%
================================================  ==========

The sign-off run was then repeated from an empty build folder, with the
RTL and bench of the first run and the flow of this change. Routing closed
with no overflow and no marker. Shift hold at FF came out of routing at
-4.4 ps, and the ECO stage mended it with 510 hold buffers
(``03_eco.rst``). Sign-off's lines for the layout::

  PASS  lvs          7 of 7 items passed, 266 s
  PASS  slack        45 of 45 items passed, 408 s
  PASS  routing      6 of 6 items passed, 843 s
  PASS  clocks       16 of 16 items passed, 924 s
  PASS  ir           2 of 2 items passed, 971 s
  PASS  drc          3 of 3 items passed, 1151 s
  SIGNOFF FAIL line_spill_fifo (not signed off): 21 passed; failed: design,
    bench, coverage, mutants, gatesim, structure, crossings, record

Every layout group now passes. The groups that still fail are those listed
in ``04_signoff.rst``, with the same items, and none of them is in the
layout. The project's checks on the final layout pass (floorplan, scan
shift of 64 chains, clock report) except the four-state check on
``m_axis_tlast`` and ``m_axis_tuser``.

=====================  ===========  ===========
Figure                 first run    this run
=====================  ===========  ===========
IR drop (VSS)          5.55%        1.90%
setup slack (SS)       +45.8 ps     +49.5 ps
hold slack (FF)        +8.1 ps      +9.9 ps
clock skew             35.7 ps      29.1 ps
cells                  81,598       82,166
cell area              12,499 um2   12,552 um2
M7 wire length         31,476 um    30,012 um
router markers, DRC    0, 0         0, 0
=====================  ===========  ===========

Not checked here: the current RTL of the working tree, which at the start
of this run stopped the scan stitch with chains of 289 flops (limit 280).
