ECO stage on the routed design
==============================

``flow/eco.tcl`` extracts the routed design and counts the setup and hold
misses of both modes at both corners against its margins, and the slew and
capacitance violations. With none, it writes the routed design on
unchanged. Otherwise it removes the fillers, repairs on the extracted
wires, legalizes only the new and resized cells, takes the wires off every
net whose pins changed or moved, and routes those nets again before it
fills the rows and extracts once more.

It was run once in scratch on the routed design of ``02_strap_spacing.rst``
with a hold margin of 5 ps, so that the shift path at +0.02 ps counted as a
miss. The stage's own lines::

  eco: routed shift_fast worst setup 435.5 ps, worst hold 0.0 ps
  eco: 1 violations, repairing
  eco: 379 cells added, 850 nets to route again
  eco: repaired fast worst setup 269.8 ps, worst hold 10.1 ps
  eco: repaired shift_fast worst setup 420.5 ps, worst hold 10.1 ps
  eco: repaired 0 slew and 0 capacitance violations

The router closed the 850 nets with no marker in 2 s, and the antenna
check found nothing (``tools/logs/eco_hold_margin.txt``). The whole stage
took 21 s. A hold margin of 5 ps was then kept in ``flow/settings.tcl``,
because sign-off reads hold a few picoseconds away from the flow.

The stage then repaired a real miss in the second sign-off run
(``05_grid_density.rst``), where shift hold at FF ended routing at
-4.4 ps::

  eco: routed shift_fast worst setup 432.1 ps, worst hold -4.4 ps
  eco: 1 violations, repairing
  eco: 510 cells added, 1116 nets to route again
  eco: repaired shift_fast worst setup 435.5 ps, worst hold 9.9 ps

The router's lines of that run are in ``tools/logs/eco_signoff_run.txt``.

=========================  ==========  ==========
Figure                     routed      after ECO
=========================  ==========  ==========
worst setup (SS, func)     +40.6 ps    +40.6 ps
worst hold (FF, func)      +6.6 ps     +10.1 ps
worst hold (FF, shift)     +0.02 ps    +10.1 ps
cells (no taps, fill)      81,007      81,386
hold buffer area           2.92%       3.15%
router markers             0           0
=========================  ==========  ==========
