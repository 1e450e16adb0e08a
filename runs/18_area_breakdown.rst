Area of release 1.3 by unit and cell class
==========================================

Before any recovery, the RTL that carries release 1.3's function (commit
5bbf16e, PEAK_BACKLOG folded in) was synthesized and floorplanned with release
1.3's settings, and ``make area-breakdown`` sorted the floorplan's components
by unit and by cell class. The floorplan reached 61.44%: 15,414.2 um2 of
standard cells and taps and 10,954.9 um2 of macros over the core of 42,921.5
um2. The specification's Size section (*Area budget*) derives the 3,191.4 um2
that 54% takes away from these figures.

Standard-cell area by unit and class (um2)
------------------------------------------

A gate belongs to the unit whose register or macro input it reaches first,
searching back from every register at once. Hold multiplexers are the gates
that drive a flop's D pin and take its own output back. Synthesis merges the
synchronous resets into those gates or the data's, so the lone reset gates
come to 1.4 um2 and are counted with the other logic below.

====================  ========  ========  ===========  ===========  ========  =====
unit                  all       scan      hold         buffers and  other     clock
                                flops     multiplexer  inverters    logic     gates
====================  ========  ========  ===========  ===========  ========  =====
five decoders         5,162.3   2,923.5   816.6        358.1        1,062.9   1.3
five encoders         3,074.9   1,682.3   588.9        134.2        668.1     1.3
AXI reader            1,214.4   622.6     166.7        102.4        322.8     0
egress port           1,038.3   488.5     156.1        67.9         325.9     0
refill stage          993.2     544.6     145.1        70.1         233.4     0
AXI writer            942.9     479.3     144.4        74.8         244.4     0
sequencer             716.0     398.0     104.7        43.4         169.8     0
spill stage           655.5     371.4     100.5        43.6         140.0     0
line sets             477.3     193.5     9.7          23.3         250.0     0.8
configuration         296.5     180.8     53.1         26.2         36.3      0
ingress port          255.6     164.0     48.2         16.2         27.1      0
set switch            202.2     66.0      17.6         3.3          115.3     0
spill index           80.9      52.2      16.4         6.6          5.7       0
ring, resets, rest    77.5      21.8      3.7          12.8         39.2      0
all                   15,187.5  8,188.5   2,371.9      983.0        3,640.8   3.4
====================  ========  ========  ===========  ===========  ========  =====

The taps and tie cells add 226.6 um2, for 15,414.2 um2 in all. Of the 983.0 um2 of buffers and inverters, 17,461 are the inverters that give
a flop's true output (765.8 um2), since every ASAP7 flop has only QN. The
scan flops include the six plain reset-synchronizer flops (1.7 um2).

Registers by unit
-----------------

The netlist counts a register as holding when a hold multiplexer feeds it.
The resets come from the RTL (Yosys's flops after ``proc``, ``memory`` and
``opt_dff``), because the netlist no longer shows them apart. A reset that no
port outcome needs is one of a data register whose value is qualified by a
separate valid, state or count register that is itself reset, in the same
clock and reset domain; every doubtful case counts as needed. The RTL also
writes some constant loads (a count cleared at a job's start) in the form of
a reset, and these 584 bits count as needed.

====================  =========  =======  ===========  ==========  ============
unit                  registers  holding  every cycle  with reset  reset needed
                                                                   by no port
====================  =========  =======  ===========  ==========  ============
five decoders         8,020      6,757    1,263        560         0
five encoders         4,615      4,476    139          665         5
AXI reader            1,708      1,397    311          327         38
refill stage          1,494      1,211    283          498         0
egress port           1,340      1,310    30           50          2
AXI writer            1,315      1,251    64           297         49
sequencer             1,092      903      189          370         32
spill stage           1,019      867      152          254         0
line sets             531        83       448          111         0
configuration         496        468      28           257         0
ingress port          450        418      32           89          13
set switch            181        145      36           13          1
spill index           143        141      2            20          0
ring, resets, rest    61         32       29           37          2
all                   22,465     19,459   3,006        3,548       142
====================  =========  =======  ===========  ==========  ============

The line sets' registers load every cycle behind the set's own clock gate,
which is why they show few hold multiplexers.

What follows
------------

Nine tenths of the registers hold under an enable, so the 2,371.9 um2 of hold
multiplexers and most of the 765.8 um2 of Q inverters can go behind clock
gates. Removing the 142 unneeded resets would save about 12 um2 once the
multiplexers are gone, so resets stay. The registers themselves are 54% of
the standard cells and stay, save those that only repeat other state.

The utilization check, with its bound returned to 54% within half a point,
fails on release 1.3's floorplan as it must::

  check floorplan: FAIL utilization: 61.44% at the floorplan, target 54.0% within 0.5 in the frozen outline
  check floorplan: 1 checks failed
