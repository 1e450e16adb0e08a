Strap spacing on M8 and M9
==========================

The gap between the VDD and VSS straps on M8 and M9 was raised from 0.8 to
1.0 um in ``flow/settings.tcl``. Widths (1.6 um), pitch (21.6 um) and
offsets are unchanged, and so are the rest of the grid and the cut pitches.
The whole flow was run again from the floorplan, on commit 875ab87 with
the stage scripts of this change beside it.

The router ends with no marker, and global routing with no overflow. The
timing of the placed design moves by a picosecond or two, because the grid
above M7 takes no signal tracks::

  route: slow worst setup 34.0 ps, worst hold 24.0 ps
  route: fast worst setup 239.7 ps, worst hold 8.6 ps
  route: shift_slow worst setup 157.0 ps, worst hold 24.0 ps
  route: shift_fast worst setup 402.2 ps, worst hold 8.6 ps

On the extracted wires (the ECO stage's reading) setup is +40.6 ps, and
hold +6.6 ps at FF in functional mode. In shift mode, hold at FF is +0.02 ps
on the path from ``ring_in[7]`` to ``u_config.shadow_hi[7]``. That path led
to the hold margin of the ECO stage (``03_eco.rst``).

==================  ===========  ===========
Figure              0.8 um gap   1.0 um gap
==================  ===========  ===========
router markers      19           0
overflow            0            0
antenna violations  0            0
worst setup (SS)    +35.3 ps     +34.0 ps
worst hold (FF)     +8.3 ps      +8.6 ps
cell area           12,464 um2   12,467 um2
==================  ===========  ===========

The router's lines are in ``tools/logs/route_strap_spacing_after.txt``.
