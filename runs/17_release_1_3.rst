Sign-off of release 1.3, complete
=================================

Run 17 is one ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=4
ECO_SIGNOFF_FLAGS=--record`` of commit c816457 from a clean clone with an
empty build folder. It rebuilt release 1.2 from its frozen scripts, applied
the ECO of release 1.3, and signed off both configurations side by side, each
followed by the project's own checks on its layout. The block's record group
compared its figures with ``runs/signoff.csv``; the ECO's record group wrote
its 27 rows there, which are committed with this record. It ran from 20:37 to
23:00 UTC: the flow to release 1.2's GDS and the ECO stage took 14 minutes,
and the two sign-off runs side by side took 2 h 4 min, the ECO's mutant group
last (7,418 s). Commit c816457 differs from 8275db9 (run 16) only in
documents and records.

Both configurations end SIGNOFF PASS (``signoff_17_excerpt.txt``)::

    [release 1.2] PASS  record       29 of 29 items passed, 0 s
    [release 1.2] SIGNOFF PASS line_spill_fifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [release 1.3] PASS  frozen       6 of 6 items passed, 853 s
    [release 1.3]         note: placement: frozen.except allows 112 changes
    [release 1.3]         note: clock_tree: frozen.except allows 72 changes
    [release 1.3] PASS  goals        13 of 13 items passed, 0 s
    [release 1.3] N/A   record       27 figures were written to runs/signoff.csv, not compared
    [release 1.3] SIGNOFF PASS line_spill_fifo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record group of release 1.2 passed all 29 items, so the rebuild matches
run 13's recorded figures: setup +40.1 ps, hold +9.7 ps, 111.37 mW, 93,107
synthesized cells, 16,648 um2 of cells.

The frozen and goal figures of ``line_spill_fifo_eco``:

=================== ======== =========
figure              run 17   ceiling
=================== ======== =========
cells_moved         0        0
cells_resized       0        0
cells_added         964      1,000
cells_removed       112      140
nets_rerouted       1,995    2,750
=================== ======== =========

The frozen items placement, pins, pin_order, outline and clock_tree changed
nothing outside the ``except`` list (the 112 swept gates and the 72 new flops),
and every name in that list matched a change.

Own checks
----------

Each ran on its layout after its sign-off, in the same make:

============================ ============================ ============================
check                        release 1.2 layout           ECO layout
============================ ============================ ============================
floorplan                    every item passed            every item passed
scan shift                   82 chains, 22,387 flops,     82 chains, 22,459 flops,
                             longest 277, 82 passed       longest 280, 82 passed
four-state run               11 of 11 outputs known       11 of 11 outputs known
clock report                 passed                       passed
============================ ============================ ============================

Hand-off views
--------------

``make handoff check-views check-views-bad NUM_THREADS=4`` ran in the same
checkout from the ECO's layout, beside the sign-off, in 836 s. It wrote the ten
views of ``build/handoff`` with their manifest. ``check-views`` passed within
its 5.0 ps tolerance, with a largest difference of 0.90 ps (slow corner,
clock-to-output of ``m_axis_tdata[18]``), and each of the eight broken copies
of ``check-views-bad`` failed as expected.

Mutants
-------

The ECO configuration's mutant groups drew from the patched RTL: 30 of 30
caught over all modules and 19 of 20 in control logic (bars 85% and 70%). The
survivor is mutant 94, the hold-slot register of decoder 0 loading every
cycle, the same survivor as in release 1.2's draw; it cannot change any
output and has no test (run record *Tests for the mutant survivors of
release 1.2*). The draw holds one mutant of ``config_sync`` (the snapshot
capture, caught) and none of the PEAK_BACKLOG registers, so it says nothing
of review row P19.

Before and after
----------------

Release 1.2 (run 13, repeated by run 17's block configuration) against the
ECO's layout (run 17). Sign-off's figures unless the column says otherwise:

=================================== ================== ==================
figure                              release 1.2        release 1.3 (ECO)
=================================== ================== ==================
synthesized cells                   93,107             92,531 (patched)
registers                           22,393             22,465
placed cells                        108,849            109,701
cell area                           16,647.8 um2       16,739.8 um2
utilization now                     64.84%             65.05%
utilization at floorplan            61.44%             61.44%
setup, SS, func                     +40.1 ps           +35.7 ps
setup, TT and FF, func              +189.1, +258.5 ps  +185.8, +250.7 ps
hold, SS, TT, FF                    +22.7, +16.9,      +24.0, +16.7,
                                    +9.7 ps            +9.7 ps
output setup, SS                    +148.1 ps          +118.6 ps
clk_isp skew, insertion (own)       47.4, 322.9 ps     47.6, 325.0 ps
clk_mem skew, insertion (own)       33.3, 328.2 ps     33.2, 328.2 ps
tree balance (own)                  41.4 ps            41.4 ps
clock slew, worst pin               32.4 ps            55.7 ps (limit 60)
port skew, worst                    20.9 ps            27.1 ps
hold buffers (own)                  3.27%              3.26%
SLVT cells (own)                    7.12%              7.26%
longest scan chain                  277                280
wire length                         756,362 um         771,490 um
power (workload, TT)                111.37 mW          111.44 mW
leakage, clock power                1.59, 10.68 mW     1.60, 10.72 mW
static IR drop                      2.59%              2.64%
sustained line rate (80%)           1,024.0            1,024.0
line rate, full lines after short   1,024.0            1,024.0
line rate, large 0 to 3 (S1)        1,024.0            1,024.0
line rate, large 12 to 15           1,024.0            1,024.0
line rate, large 1, 5, 9, 13        1,024.0            1,024.0
line rate, 80% worst line           1,024.0            1,024.0
pass-through latency                3 cycles           3 cycles
single spilled line, first beat     904 cycles         904 cycles
=================================== ================== ==================

The worst setup path is the same in both, ``u_config.cfg_region_kb[12]`` to
``u_dram.u_axi_writer.address_slot[6]``, 4.4 ps slower after the router moved
neighbouring wires, and the worst hold endpoint is the same scan input of
encoder 0 at +9.7 ps. The worst clock slew rose from 32.4 to 55.7 ps, 4.3 ps inside the limit,
at the new flop ``u_config.snap_backlog_total[9]``, one of three new flops
that the stage hung on the leaf ``clknet_leaf_187_clk_isp`` (the busiest leaf
took 14). The run does not show whether the leaf's load or the new flop's
clock wire causes it. The placed-cell counts of the clock
report (108,586 and 109,438) leave out cells that sign-off counts.
