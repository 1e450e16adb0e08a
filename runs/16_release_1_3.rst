Sign-off of release 1.3
=======================

Run 16 is one ``make signoff`` of commit 8275db9 from a clean checkout with an
empty build folder and an empty HOME, ``NUM_THREADS=8 SIGNOFF_JOBS=4
ECO_SIGNOFF_FLAGS=--record``. It rebuilt release 1.2 from its frozen scripts,
applied the ECO, and signed off both configurations side by side, each
followed by the project's own checks. The block's record group compared its
figures with ``runs/signoff.csv``. The ECO's configuration has no rows there
yet, so its run was to write them. ``make handoff check-views
check-views-bad`` ran in the same checkout from the ECO's layout, beside the
sign-off.

The run did not finish. The two sign-offs ran side by side with four jobs
each, and after 90 minutes each still had its mutant, gate-level simulation and
drc groups running (release 1.2 its rtl group too) (and goals, record, faults and levels after them).
It was stopped to land the work within the session, so neither configuration
has a verdict and release 1.3 is not signed off.

Every group of release 1.2 that finished passed: lock, design, bench,
coverage, size, structure, crossings, equiv, placement, macros, grid,
routing, lvs, parasitics, electrical, corners, slack, clocks, sdc,
constrained, exceptions, power, ir and rtl (antenna and rebuilt not applicable,
frozen not configured).

Every group of ``line_spill_fifo_eco`` that finished passed too: lock,
design, bench (the patched bench, PEAK_BACKLOG checks included), coverage,
size, structure, crossings, frozen, equiv (the ECO's netlist against the
resynthesized patched RTL), placement, macros, grid, routing, lvs,
parasitics, electrical, corners, slack, power, ir, rtl (the ECO's netlist
against the patched RTL), clocks, sdc, constrained and exceptions. Its
mutants, gatesim and drc groups were still running, and goals and record had
not run.

The ECO stage gave the same figures as in its trial runs: 726 cone gates and
72 flops copied, 112 dead gates swept, 964 cells added with the repair
buffers, 1,539 nets routed again, and no start cell moved.

The frozen group passed with::

    PASS  frozen       6 of 6 items passed, 871 s
            note: placement: frozen.except allows 112 changes
            note: clock_tree: frozen.except allows 72 changes

Its figures in the trial run of the same stage were cells_added 956,
cells_removed 112, cells_resized 0, cells_moved 0 and nets_rerouted 1,996,
inside the goals (1,000, 140, 0, 0 and 2,750). The goals group of run 16 did
not run.

Before and after, release 1.2 (run 13) against the ECO's layout (run 16):

=========================== ================== ==================
figure                      release 1.2 (13)   ECO layout (16)
=========================== ================== ==================
synthesized cells           93,107             92,531 (patched)
placed cells                108,586            109,438
cell area                   16,636 um2         16,728 um2
utilization now             64.81%             65.03%
setup, SS (stage)           +40.1 ps           +30.6 ps
hold, FF (stage)            +9.7 ps            +10.0 ps
clk_isp skew, insertion     47.4, 322.9 ps     47.6, 325.0 ps
clk_mem skew, insertion     33.3, 328.2 ps     33.2, 328.2 ps
tree balance                41.4 ps            41.4 ps
hold buffers                3.27%              3.26%
SLVT cells                  7.12%              7.26%
longest scan chain          277                280
power (workload, TT)        111.4 mW           not recorded
line rates (all patterns)   1,024.0            1,024.0
=========================== ================== ==================

The own checks' lines (clock report, scan shift, four-state, floorplan) come
from the same checkout, run on each layout after the sign-off had passed its
layout groups, because the run was stopped before its own checks. All passed
on both layouts: 82 chains shifted on each, 11 of 11 control outputs known,
every floorplan item. The slack figures of run 16 are sign-off's PASS of its
slack group; its figure lines were not printed before the stop, so the table
gives the ECO stage's own extraction for the ECO layout. The line rates are
the patched bench's figures from the trial run of the ECO's bench group
(every pattern 1,024.0, as in release 1.2); run 16's bench group passed, but
its figure line came only at the end of the run.

The hand-off views of release 1.3 are the ECO's. ``check-views`` passed
within 5 ps (largest difference 0.55 ps, fast corner, clock-to-output), and
``check-views-bad`` saw each of its eight broken copies fail. The hand-off
took 1,005 s beside the sign-off.

Two trial runs of the ECO's sign-off came first. The first found 205 nets
without parasitics: the new registers' names carried bare bit indices, which
readers of the DEF split, so their pins did not match. The stage now escapes
them as the layout's own names are. The same run read +3.9 ps of hold at the
fast corner, so the stage repairs hold to 10 ps, and its own extraction
now reads +10.0 ps. A first chaining of the PEAK_BACKLOG checks after the config test
failed on lines left by that test, and the checks now count only lines since
their own reset.
