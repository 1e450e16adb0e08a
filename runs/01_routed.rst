First routed layout
===================

The clock tree and routing stages were run on the placed design of
commit 875ab87 (``make route``, 8 threads). Global routing ended with no
overflow on M2 to M7, and repair at global route found no setup misses and
a few hold misses, which it mended. The router then left 19 markers, all of
them spacing between VDD and VSS straps on M8 (8) and M9 (11). Signal
wiring was clean, and the antenna check found nothing.

The flow's own report lines, before extraction::

  route: slow worst setup 35.3 ps, worst hold 24.2 ps
  route: fast worst setup 237.1 ps, worst hold 8.3 ps
  route: shift_slow worst setup 143.8 ps, worst hold 24.2 ps
  route: shift_fast worst setup 396.4 ps, worst hold 8.3 ps

The router's summary and three of its markers are in
``tools/logs/route_strap_spacing_before.txt``.

Diagnosis
---------

The M8 and M9 straps are 1.6 um wide, and each VDD strap runs 0.8 um from
its VSS twin over the whole core. The technology LEF asks 1.0 um between
wires 1.0 um or wider that run side by side for 1.8 um or more, so every
pair of straps breaks the rule along its full length. The next run widens
the gap to 1.0 um and keeps the widths and pitch.

=====================  ==========
Figure                 Value
=====================  ==========
cells (no taps, fill)  80,990
cell area              12,464 um2
hold buffer area       2.9%
overflow               0
router markers         19
=====================  ==========
