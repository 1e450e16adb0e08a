Sign-off of the frozen RTL
==========================

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean clone of commit
c33a262 with an empty build folder, 8 threads for the flow and 6 for
sign-off. The flow took about 6 minutes to GDS and sign-off 24 more. Detailed
placement had read +29.8 ps on ``clk_isp`` before the tree (``make place``),
and the ECO stage mended the last fast-corner hold misses.

Every group passed but two::

  PASS  slack        36 of 36 items passed, 602 s
  PASS  gatesim      24 of 24 items passed, 1018 s
  PASS  drc          3 of 3 items passed, 1324 s
  PASS  mutants      2 of 2 items passed, 1433 s
  FAIL  crossings    7 of 8 items passed, 140 s
          fail other/u_config.*: u_ring.*: matches no crossing that an earlier entry has not taken
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_uneven_line_cycles: 1085 (at most 1024) [open: ...]
  SIGNOFF FAIL line_spill_fifo (not signed off): 25 passed; failed: crossings; open: goals

The crossing entry for the clk_ring scan outputs named ``u_ring.*``, and in
this layout only ``u_config`` flops end those chains. The entry now names
``u_config.*`` alone, and ``--only crossings,structure`` on the same layout
then passed 8 of 8 and 7 of 7. With that, the only item left is the pending
uneven line rate, so the run stands at SIGNOFF OPEN. The project's own checks
passed on the final layout: floorplan, scan shift (72 of 72 chains), the
four-state run (11 of 11 outputs) and the clock report.

==========================  ==============  ==============
Figure                      run 06          this run
==========================  ==============  ==============
setup slack (SS)            +54.8 ps        +55.2 ps
hold slack (FF)             +9.7 ps         +4.9 ps
IR drop                     1.95%           2.25%
clk_isp skew, insertion     68.1, 307.2 ps  66.8, 303.6 ps
clk_mem skew, insertion     52.0, 303.5 ps  46.7, 300.0 ps
tree balance                31.7 ps         39.7 ps
hold buffers                3.09%           3.11%
cells placed                85,220          85,822
crossings without entry     2               0
==========================  ==============  ==============

The outline of this run, core 245.322 x 174.960 um, is the one fixed at RTL
freeze. Not checked here: the LEF and Liberty views against the layout, which
sign-off does not judge for a flat block.
