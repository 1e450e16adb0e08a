Resets on the clock edge, and the crossing list
===============================================

``make signoff`` was run from an empty build folder on commit 642b178, the
first with every unit, the shared refill blocks and the crossing entries in.
It rebuilt synthesis to GDS in about 6 minutes and sign-off took 22 more.
Every layout and timing group passed, and so did the bench, coverage, mutants
and gate-level simulation::

  PASS  bench        17 of 17 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 388 s
  PASS  slack        36 of 36 items passed, 570 s
  PASS  gatesim      24 of 24 items passed, 998 s
  PASS  mutants      2 of 2 items passed, 1302 s
  FAIL  crossings    4 of 6 items passed, 96 s
  SIGNOFF FAIL line_spill_fifo (not signed off): 25 passed; failed: crossings, goals, record

The run before it (``05_grid_density.rst``) had listed 3,011 crossings. The
reset synchronizers then cleared their flops asynchronously, so every raw
reset reached the synchronous resets of 2,465 flops between clock edges.
``reset_sync`` now samples its port on two plain flops, the flow keeps those
out of the scan swap, and the crossings fell to three kinds:

* ``rst_isp_n`` reached 138 ingress flops, because the input buffer accepted
  on ``s_axis_tready``, which the raw port gates. Ingress now accepts on its
  registered ready.
* ``rst_ring_n`` reached 211 ring-side flops through the test-mode bypass of
  the ring reset. With ``test_mode`` at 0 the port adds nothing to their
  function, but synthesis mapped the multiplexer with a consensus term
  (``OA222`` with the port in two terms), which a structural search sees. It
  is listed with that reason.
* Two ``clk_ring`` flops end scan chains on ``scan_out`` ports that the
  functional SDC times against ``clk_isp``. They are listed as carrying no
  data in functional mode.

The clock report failed one chain as broken, where the scan shift had
passed it: the chain's output runs through a ``CKINVDCx16`` that the report
did not take for an inverter. It now does, and reports 72 chains of at most
254 flops.

=========================  ==============  ==============
Figure                     run 05          this run
=========================  ==============  ==============
setup slack (SS)           +49.5 ps        +54.8 ps
hold slack (FF)            +9.9 ps         +9.7 ps
IR drop                    1.90%           1.95%
cells placed               82,166          85,220
crossings without entry    3,011           2
mutants caught             not run         90%, 85%
=========================  ==============  ==============
