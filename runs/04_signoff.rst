First sign-off run
==================

``make signoff SIGNOFF_JOBS=6`` was run from an empty build folder on
commit 875ab87 with the working tree of that hour (the RTL then held 17,202
registers), with the strap spacing of ``02_strap_spacing.rst``. It rebuilt
synthesis through the GDS in 5 minutes, and sign-off took 17 more. The
ECO stage found nothing to repair at its margins.

The layout passed timing in both modes at all three corners, and the
routing, grid, placement, macros, DRC and LVS groups::

  PASS  lvs          7 of 7 items passed, 246 s
  PASS  slack        45 of 45 items passed, 605 s
  PASS  routing      6 of 6 items passed, 618 s
  PASS  clocks       16 of 16 items passed, 1110 s
  PASS  drc          3 of 3 items passed, 1152 s
  FAIL  ir           0 of 2 items passed, 929 s
          fail drop/VDD: 5.5174 % (at most 3), 38.6 mV at u_dram.u_spill_stage.u_high.u_macro (83.56, 24.528)
          fail drop/VSS: 5.5533 % (at most 3), 38.9 mV at u_dram.u_spill_stage.u_high.u_macro (83.56, 24.144)
  SIGNOFF FAIL line_spill_fifo (not signed off): 20 passed; failed: design,
    bench, coverage, mutants, gatesim, structure, crossings, ir, record

Of the failed groups only ``ir`` belongs to the layout. The others come from
the testbench (``uneven`` needs 1,117 cycles a line for a limit of 1,024,
``ring_wrap`` never stalls ingress), the sign-off configuration (scan lockup
latches and three unread AXI inputs not under ``[[allow]]``, crossings
without entries) and a missing ``doc/specification.rst``. The project's
own checks passed on the final layout (scan shift 64 of 64 chains, clock
report) except the floorplan check, whose log folder did not exist in a
clean build, and the four-state check, which failed on ``m_axis_tlast``
and ``m_axis_tuser``.

Diagnosis
---------

Every staging macro is 8.36 um wide, narrower than the 10.8 um pitch of
the M5 macro grid, so each hangs on one M5 strap with three vias up to M6.
Its current then runs up to 12 um along M6 to the nearest M7 strap, which
stood at a 21.6 um pitch. The cells themselves saw at most 2.7%. The fix
(``05_grid_density.rst``) halves the pitch of M7, M8 and the macro grid.

=====================  ===============
Figure                 Value
=====================  ===============
setup slack (SS)       +45.8 ps
hold slack (FF)        +8.1 ps
clock skew             35.7 ps
clock slew             33.3 ps
cells                  81,598
cell area              12,499 um2
power                  95.1 mW
IR drop                5.55%
router markers, DRC    0, 0
=====================  ===============
