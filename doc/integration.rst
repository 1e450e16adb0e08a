=================================
Line-spill FIFO integration notes
=================================

The line-spill FIFO engine (``line_spill_fifo``) is one hardened block, built
flat in ASAP7, that the SoC places four times, once per camera pipe between the
HDR merge and demosaic stages. This note tells you what the SoC must provide
around each copy. The behaviour behind the ports is in the *Line-spill FIFO
specification*, and the ports, registers and ring commands in the
*Line-spill FIFO interface*.

Figures of the layout come from sign-off run 26 on commit 43fd190 (release
1.7) unless a table names another run. Pin positions, insertion delays and slacks change from run to
run, so take them from the hand-off views of the release that you integrate.

Outline and pins
================

The block is a rectangle of 249.642 x 179.280 um, long east-west. Pin
positions below are in um from its south-west corner. Stream pins are on M4 on
the west and east edges, and all other signal pins are on M5 on the north and
south edges. The exact position of each pin is in the LEF.

============ ====== ===================================================== ================================
edge         layer  pins                                                  position (run 26)
============ ====== ===================================================== ================================
west         M4     ingress stream, ``s_axis_*`` (68 pins)                y 80.364 to 86.796
east         M4     egress stream, ``m_axis_*`` (68 pins)                 y 80.364 to 86.796
south        M5     AXI write channels, ``m_axi_aw*``, ``m_axi_w*``,      x 71.148 to 124.812
                    ``m_axi_b*`` (185 pins)
south        M5     AXI read channels, ``m_axi_ar*``, ``m_axi_r*``        x 124.908 to 178.476
                    (183 pins)
north        M5     clocks, resets and ``scan_en`` (7 pins)               x 103.020 to 128.748
north        M5     register ring, ``ring_in*`` and ``ring_out*``         x 131.628 to 139.884
                    (34 pins)
north        M5     ``scan_out`` (82 pins)                                x 121.260 to 129.420
north        M5     ``scan_in`` (82 pins)                                 x 0.780 to 248.844
north        M5     ``test_mode``                                         x 122.412
top          M9     ``VDD`` and ``VSS``, 11 straps each                   see Power
============ ====== ===================================================== ================================

Each stream is one ordered group on a 0.096 um pitch. From the south it holds
``tdata[0]`` at y 80.364 um, ``tdata[1]`` to ``tdata[63]``, then ``tuser``,
``tlast``, ``tvalid`` and ``tready`` at y 86.796 um. The west and east edges
use the same order at the same heights, so two copies placed side by side meet
pin for pin. The upstream stage abuts the west edge, so its stream pins must
meet the block's ``s_axis_*`` pins on M4 at the same heights, with no channel
between them. The egress stream on the east edge reaches the demosaic stage,
and the AXI manager on the south edge reaches the NoC router, each across a
channel within the port budgets below. The stream pins lie in the band below
the macro row, because the macros block M4 higher up on both edges.

The LEF marks the block's wires and power straps on M1 to M9 as
obstructions. Route nothing across the block on those layers except where the
LEF leaves room.

Clocks
======

``clk_isp`` comes from the ISP PLL at 1.06 GHz (943 ps). ``clk_mem`` is
``clk_isp`` divided by two at the SoC top (1,886 ps). ``clk_ring`` is the SoC
configuration clock at 100 MHz and is asynchronous to both. Deliver ``clk_mem``
to the block's ``clk_mem`` port as the divided clock itself, so that the block
sees the clock and its phase at its boundary.

Alignment of clk_mem to clk_isp
-------------------------------

Each rising edge of ``clk_mem`` must arrive at its port at the same time as a
rising edge of ``clk_isp`` at its port. Paths between the two clocks are timed as
ordinary paths of one ``clk_isp`` period, with no synchronizer, so any offset
between the two ports moves straight into their slack. A late ``clk_mem`` reduces
the hold slack of paths from ``clk_isp`` to ``clk_mem`` and the setup slack of
paths the other way. An early ``clk_mem`` does the opposite.

The worst slack of the register paths between the two clocks inside the
block was as follows in run 26 (``make crossing-slacks``). The slacks already
include the clock uncertainty of the constraints (28 ps setup on
``clk_isp``, 57 ps on ``clk_mem``, 8 ps hold), so the offsets below come on
top of it.

======================== ======= ============ ============
crossing                 check   SS           FF
======================== ======= ============ ============
clk_isp to clk_mem       setup   +25.9 ps     +407.4 ps
clk_isp to clk_mem       hold    +59.0 ps     +20.8 ps
clk_mem to clk_isp       setup   +226.4 ps    +560.7 ps
clk_mem to clk_isp       hold    +41.2 ps     +21.8 ps
======================== ======= ============ ============

The smallest slack on each side sets how far the two ports may drift apart
before a timed crossing fails:

=============================================== ============== ======================================
offset of clk_mem at its port                   limit          set by
=============================================== ============== ======================================
late (after its clk_isp edge)                   20.8 ps        hold, clk_isp to clk_mem, FF
early (before its clk_isp edge)                 21.8 ps        hold, clk_mem to clk_isp, FF
late, slow corner alone                         59.0 ps        hold, clk_isp to clk_mem, SS
early, slow corner alone                        25.9 ps        setup, clk_isp to clk_mem, SS
=============================================== ============== ======================================

Keep the offset of ``clk_mem`` at its port within the first two limits at
every corner. The slacks already allow for the block's trees, which meet
within 35.9 ps at the crossing flops and staging-macro pins (run 26), so do
not skew one port against the other to make up for them. The limits move
with every layout, so take them from the release that you integrate.

Insertion delay
---------------

The block's port budgets count from the mean clock arrival at its registers.
Balance the SoC tree so that the registers of the neighbours on each interface
see their clock edge this long after the edge at the block's clock port. The
Liberty models carry the tree delays as clock-tree paths at each corner.

In run 26 the late clock arrivals at the registers, with the 5% OCV derate of
the constraints, were as follows (``make tree-delays``). The macros and the
lockup latches are left out of the mean:

========== =================== =================== =================== ===================
clock      mean, SS            mean, TT            mean, FF            latest register, SS
========== =================== =================== =================== ===================
clk_isp    298.8 ps            216.9 ps            171.2 ps            312.0 ps
clk_mem    307.2 ps            230.6 ps            186.8 ps            323.2 ps
clk_ring   319.8 ps            238.7 ps            193.0 ps            322.0 ps
========== =================== =================== =================== ===================

The registers of ``clk_isp`` spread from 285.2 to 312.0 ps at SS and those of
``clk_mem`` from 295.0 to 323.2 ps. The six set macros and the index macro are
clocked ahead of their registers to ease their input hold, with a target of 30
ps. At SS they lead the mean by 20.2 to 33.3 ps (set macros) and 33.0 ps
(index macro) in run 26, so the earliest pin of each tree is one of these
macros. The clock gate of each line set is placed beside its macro pair to
make that lead possible. The ``clk_mem`` and ``clk_ring`` trees are delayed at
their roots to meet the ``clk_isp`` registers, so that a shift clock that
reaches the three ports together reaches all registers together. In run 26
the ``clk_mem`` registers lie 8.4 ps and the ``clk_ring`` registers 21.0 ps
after those of ``clk_isp`` on average at SS, and the shift constraints are met
at both corners. The tree
delays change with every layout, so take the Liberty models and these figures
from the release that you integrate.

Port budgets
============

The budgets below are the input and output delays of the functional mode, the
time that the logic outside the block may use before an input reaches its pin
or after an output leaves it. They are measured from the clock edge at the
block's mean register arrival in the table above. Minimum delays are 0 ps, so
hold at the ports needs no more than aligned clocks. Inputs are timed as
driven by a ``BUFx4_ASAP7_75t_R``.

===================== ==================================== ========== ========== ========== ===========
interface             ports                                clock      input      output     output load
===================== ==================================== ========== ========== ========== ===========
ingress stream, west  ``s_axis_tdata``, ``s_axis_tvalid``, clk_isp    377 ps     377 ps     4 fF
                      ``s_axis_tlast``, ``s_axis_tuser``
                      in, ``s_axis_tready`` out
egress stream, east   ``m_axis_tready`` in, the other      clk_isp    377 ps     377 ps     4 fF
                      ``m_axis_*`` out
AXI manager, south    ``m_axi_*``                          clk_mem    1,040 ps   1,040 ps   10 fF
register ring, north  ``ring_in*``, ``ring_out*``          clk_ring   5.0 ns     5.0 ns     5 fF
test ports, north     ``scan_en``, ``test_mode``,          clk_isp    377 ps     377 ps     5 fF
                      ``scan_in``, ``scan_out``
===================== ==================================== ========== ========== ========== ===========

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, so tie them
low outside test. The reset ports have no budget against a clock, because each
is sampled by a synchronizer. Inside the block each reaches its synchronizer
within one period of its domain (943 ps for ``rst_isp_n``, 1,886 ps for
``rst_mem_n`` and 10 ns for ``rst_ring_n``). In scan shift all ports have
2.0 ns in and out against the shift clock, with 5 fF on each output.

Register ring and configuration
===============================

The four engines sit on the SoC's 16-bit register ring in a daisy chain, and
each node registers ``ring_in`` to ``ring_out`` in one ``clk_ring`` cycle.
Connect ``ring_out`` and ``ring_out_valid`` of each engine to ``ring_in`` and
``ring_in_valid`` of the next, and the last engine's output back to the ring
master. An engine is addressed by its hop count, the number of engines between
the ring master and it, so the first engine on the chain is hop 0 and the fourth
is hop 3. No strap pins are needed. A reply travels on to the end of the chain
unchanged.

Give each engine a separate DRAM region that overlaps no other, because an
engine writes and reads the slots of its region without regard to the others. ``SPILL_BASE`` is aligned to 1 KB
and the region holds ``REGION_KB`` slots of 1 KB, at least 16.

``BASE_LO``, ``BASE_HI`` and ``REGION_KB`` are shadows. A COMMIT (CTRL bit 1)
applies the three together, but only while the backlog is empty, which means
that no line is spilled, in DRAM or being refilled. At any other time, and before
the configuration image has landed after a reset, the COMMIT is refused.
STATUS bit 2 is then set, and the values in use and the shadows stay as they
were. Set up an engine after a reset of all three domains as follows.

1. Write ``BASE_LO``, ``BASE_HI`` and ``REGION_KB``.
2. Write CTRL with COMMIT set and ENABLE clear (0x0002).
3. Read ``ACTIVE_LO``, ``ACTIVE_HI``, ``ACTIVE_KB`` and STATUS until either the
   ACTIVE registers show the new region or STATUS bit 2 is set. Both follow
   the engine across the clock crossing, so they change a few ``clk_ring``
   cycles after the COMMIT, not at once.
4. If STATUS bit 2 is set, clear it by writing 0x0004 to STATUS and go back to
   step 2.
5. Write CTRL with ENABLE set (0x0001).

Keep COMMIT and ENABLE in separate writes, so that ENABLE starts the engine
only on a region that the set-up has seen applied. To move the region of a
running engine, write the new shadows, write CTRL with ENABLE clear, let the
downstream stage drain the lines, and then follow steps 2 to 5.

After a reset of ``rst_isp_n`` or ``rst_mem_n`` with ``rst_ring_n`` held high,
the engine gets the configuration in use and ENABLE again from the ring side
without any write. A COMMIT that meets such a reset still ends applied or
refused, so the poll of step 3 ends, and STATUS keeps the events taken before
the reset. What a reset of ``rst_ring_n`` alone leaves in the registers
is in the *Line-spill FIFO interface*, section Register map.

From release 1.3, PEAK_BACKLOG (0x0B) gives the deepest backlog in lines
that the engine reached, so that you can size ``REGION_KB`` and each camera
mode's DRAM budget from a measured run. Write it (any value) when the mode
starts and read it when the mode ends. A full line of 1,024 beats takes 16
slots, so a region of 16 KB for each line of the reading holds every such
line. The register follows the engine through the snapshots that also carry
SPILLED and REFILLED, and it misses no cycle between them. The interface's
Requests that meet gives its outcome at each reset. Note that nothing tells
the firmware that a reset has restarted the register. A group reset during a
mode shows as SPILLED and REFILLED returning to 0 at the ring, so read those
with PEAK_BACKLOG where a mode can see a group reset. After a reset of
``rst_ring_n`` alone the reading covers the time since the group reset, which
bounds the mode's own peak from above.

AXI manager
===========

Each engine is an AXI4 manager with one ID, INCR bursts of 16-byte beats and all
strobes high. Tie the interconnect's ID, size, burst, lock, cache, protection,
QoS and strobe inputs for this manager to those values. Bursts never cross a
4 KB boundary, and the write and read channels need no order between them.
``m_axi_bready`` and ``m_axi_rready`` are high whenever the manager is out of
reset. Plan the NoC port for the bandwidth and read latency in the
specification, sections AXI bandwidth and Read-latency coverage.

Power
=====

The block's supply pins are its M9 straps, and the top grid connects to them
from above. Signal routing inside the block stays at or below M7, and the block
builds its grid up to M9.

========== ======================================== ========== =================
layer      use                                      width      pitch per net
========== ======================================== ========== =================
M1, M2     rails along the cell rows                0.018 um   one per row
M5         straps over the core                     0.216 um   10.8 um
M5         straps over the macros to their M4 pins  0.216 um   5.4 um
M6         straps                                   0.288 um   10.8 um
M7         straps                                   0.544 um   10.8 um
M8         straps                                   1.600 um   10.8 um
M9         straps, the block's supply pins          1.600 um   21.6 um
========== ======================================== ========== =================

The M9 pins run north to south over y 2.151 to 177.129 um, 11 for ``VDD`` at
x = 12.76 + 21.6 k um and 11 for ``VSS`` at x = 10.16 + 21.6 k um (k = 0 to 10,
centres, run 26).

=========================================== ==================== ===========
figure (run 26)                             value                limit
=========================================== ==================== ===========
static IR drop, ``VDD``                     2.08% (14.5 mV)      3%
static IR drop, ``VSS``                     2.02% (14.2 mV)      3%
power, sustained workload, TT               91.6 mW              none
=========================================== ==================== ===========

The drop is measured from ideal supplies on the block's M9 pins at 0.70 V. The
power and the drop rest on estimated macro powers (3.0 mW for each 256x128 and
1.5 mW for each 128x64 macro), so both are estimates. The 3% per rail is the
block's share alone. The top grid's drop to the M9 pins adds to it, so budget
the top's drop at these pins as the chip's IR-drop limit less the block's 3%.

Resets
======

Each domain has an active-low reset port. A two-flop synchronizer on the
domain's clock samples the port, so outside test mode the reset asserts and
releases on the second rising edge of that clock after the port changes. No reset inside the
block is asserted asynchronously. The valid and ready outputs are also gated by
their raw reset port where they leave the block, so that they fall as soon as
the port falls, before any clock edge. The isp and mem domains form one reset
group. Either of their ports resets both domains, and both leave reset together
on a ``clk_isp`` edge that is also a ``clk_mem`` rising edge.

What the outputs do
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 16 20

   * - output
     - ``rst_isp_n`` alone
     - ``rst_mem_n`` alone
     - ``rst_ring_n`` alone
     - all three together
   * - ``s_axis_tready``
     - low at once
     - low from the third ``clk_mem`` rising edge after the port falls
     - unchanged
     - low at once
   * - ``m_axis_tvalid``
     - low at once, also in mid-line
     - low from the third ``clk_mem`` rising edge after the port falls, also
       in mid-line
     - unchanged
     - low at once
   * - ``m_axis_tlast``, ``m_axis_tuser``
     - 0 from the third ``clk_isp`` rising edge
     - 0 one ``clk_isp`` edge after ``m_axis_tvalid`` falls
     - unchanged
     - 0 from the third ``clk_isp`` rising edge
   * - ``m_axi_awvalid``, ``m_axi_arvalid``
     - a new AW or AR valid can still rise on a ``clk_mem`` edge within 5
       cycles of the port falling, and a valid already high stays until its
       handshake, then none rises until release
     - low at once
     - unchanged
     - low at once
   * - ``m_axi_wvalid``
     - completes the W data of every burst whose AW was accepted
     - low at once
     - unchanged
     - low at once
   * - ``m_axi_bready``, ``m_axi_rready``
     - high until every write response and read beat owed has arrived
     - low at once
     - unchanged
     - low at once
   * - AXI valid and ready outputs, later
     - low once the quiesce has ended and the mem side is reset
     - low
     - unchanged
     - low
   * - ``ring_out_valid``
     - unchanged
     - unchanged
     - low at once
     - low at once

The other outputs (``m_axis_tdata``, AXI addresses, lengths and write data,
``ring_out``) carry nothing while their valid is low. Whenever ``rst_mem_n`` is
low together with ``rst_isp_n``, there is no quiesce, and a ``rst_mem_n`` that
falls during the quiesce of a ``rst_isp_n`` cuts it short. When all three
resets are asserted, the configuration returns to its reset values (ENABLE
clear, ``SPILL_BASE`` 0, ``REGION_KB`` 16).

A group reset drops all lines in the engine and in DRAM. The quiesce after
``rst_isp_n`` alone can last as long as the longest outstanding read, hundreds
of ``clk_mem`` cycles, and the group stays in reset until it ends, even if the
port has been released. After the group leaves reset, ``s_axis_tready`` stays
low until the configuration image has landed and ENABLE is set. Ingress then
accepts and drops beats until one with TUSER, so the first line that leaves
after any group reset starts with TUSER. ``SPILLED``, ``REFILLED`` and
``ERR_COUNT`` start again from 0. ``rst_ring_n`` alone drops any ring command or
reply passing through the node, including those for engines further on the
chain.

Minimum length
--------------

Clocks must run while a reset is low. At power-up, hold all three reset ports
low together, with all three clocks running, for at least the minimum length of
each. Until then the configuration is undefined. The valid and ready outputs
are low as soon as their reset ports are low, and the other outputs are unknown
until the first clock edges. The lengths cover the synchronizers, the group
hold and the clock gates, and in test mode, where the internal resets follow
the ports directly, the port alone must cover them. The specification derives
them in section Minimum reset length.

=============== ==================================================
reset           minimum low time
=============== ==================================================
``rst_isp_n``   8 ``clk_mem`` cycles (16 ``clk_isp`` cycles)
``rst_mem_n``   8 ``clk_mem`` cycles (16 ``clk_isp`` cycles)
``rst_ring_n``  4 ``clk_ring`` cycles
=============== ==================================================

Reset wiring and order
----------------------

* Drive ``rst_mem_n`` from the same reset as the NoC port that the AXI manager
  connects to, so that both assert and release together. The raw port drops
  the AXI valid and ready outputs in mid-burst, and the engine forgets all
  outstanding bursts, so the NoC port must forget them too.
* Drive ``rst_isp_n`` from the same reset as the upstream and downstream stream
  stages. Its raw port drops ``s_axis_tready`` and ``m_axis_tvalid`` between
  clock edges, which only a neighbour in reset can accept.
* Keep the NoC port and ``clk_mem`` running while ``rst_isp_n`` is low alone,
  until the quiesce has ended, because the engine must collect the write
  responses and read beats that it is owed.
* Drive ``rst_ring_n`` from the same reset as the ring master and the other
  ring nodes, and send no ring command until ``rst_ring_n`` has been high for
  2 ``clk_ring`` cycles.
* Release ``rst_isp_n`` and ``rst_mem_n`` in either order. The engine leaves
  reset once both are high.

The downstream stage must abandon an open line when it sees TUSER on a first
beat, because ``rst_mem_n`` alone can cut a line that it is receiving without
resetting it. It must also accept that the pixels of the segment whose B or R
carried an AXI error response are undefined, while the line keeps its length,
its TLAST and its place in the order.

Scan
====

Every flop except the six of the reset synchronizers is a scan flop, stitched by
location into 82 chains (``SCAN_CHAINS``) from ``scan_in[i]`` to
``scan_out[i]``. Chains mix ``clk_isp`` and ``clk_mem`` flops, with the
``clk_isp`` flops first, and a lockup latch on the ``clk_isp`` tree stands at
the change of tree. The ``clk_ring`` flops form separate chains.

============================================== =====================
figure (run 26)                                value
============================================== =====================
chains                                         82
flops in chains                                21,902
chains 0 to 79 (``clk_isp`` and ``clk_mem``)   269 or 270 flops
chains 80 and 81 (``clk_ring``)                157 flops each
longest chain                                  270 flops (limit 300)
lockup latches                                 51
============================================== =====================

To shift, set ``scan_en`` and ``test_mode`` high, hold the three reset ports
high, and drive one 200 MHz shift clock into all three clock ports, aligned as
in the functional mode. ``test_mode`` makes each internal reset follow its port
directly and ``scan_en`` opens the clock gates of the line sets and codecs.
ASAP7 scan flops have only an inverted output, so each flop inverts the data,
and a chain of odd length delivers its input inverted. The constraints cover the
functional mode and the shift only. A capture cycle (``scan_en`` low,
``test_mode`` high) is not timed as a separate mode.

Hand-off views
==============

Run ``make handoff`` in the block's checkout to build every view into
``build/handoff/``, together with any part of the layout that is missing or out
of date. ``MANIFEST.txt`` in the same folder lists each file with its view, its
corner or mode, the stage that wrote it and its SHA-256 checksum.

.. list-table::
   :header-rows: 1
   :widths: 32 46 11 11

   * - file
     - contents
     - corner or mode
     - stage
   * - ``line_spill_fifo.gds``
     - the routed block merged with the kit's cells
     - all
     - gds
   * - ``line_spill_fifo.lef``
     - the abstract with outline, pins and obstructions
     - all
     - views
   * - ``line_spill_fifo_slow.lib``
     - timing model, with the clock trees as clock-tree paths
     - slow
     - views
   * - ``line_spill_fifo_fast.lib``
     - timing model, with the clock trees as clock-tree paths
     - fast
     - views
   * - ``line_spill_fifo_model_slow.sdc``
     - the constraints that the slow model was written from
     - slow
     - views
   * - ``line_spill_fifo_model_fast.sdc``
     - the constraints that the fast model was written from
     - fast
     - views
   * - ``line_spill_fifo.v``
     - the final gate-level netlist
     - all
     - finish
   * - ``line_spill_fifo.spef``
     - parasitics extracted from the final layout
     - all
     - finish
   * - ``line_spill_fifo_func.sdc``
     - the functional constraints, resolved on the trees of both corners
     - func
     - views
   * - ``line_spill_fifo_shift.sdc``
     - the scan-shift constraints, resolved on the trees of both corners
     - shift
     - views

Every SDC loads on its own, with no ``source`` and no path of the build
machine.

Checking the views
------------------

Sign-off does not judge the views of a block that is hardened flat, so
``make check-views`` is their only check. It holds the views in
``build/handoff/`` to the final layout and fails on any of the following:

* a file that is missing or differs from its checksum in the manifest
* an SDC that sources another file, names a machine path or does not load alone
* a LEF size, pin layer, pin edge or pin shape that differs from the final DEF
* a layout shape on M1 to M9 that the LEF obstructions do not cover
* a setup, hold or clock-to-output arc of a Liberty model that differs by more
  than 5 ps from a flat timing of the final netlist and SPEF at its corner
* such an arc that only one of the model and the flat timing has

The models' clock-tree paths, combinational arcs and pulse-width and period
limits are not compared. In run 26 the check failed on five arcs, and the
largest differences between the models and the flat timing were these:

======= ========= ========= ======================== ==========================
corner  setup     hold      clock-to-output, latest  clock-to-output, earliest
======= ========= ========= ======================== ==========================
slow    0.27 ps   13.92 ps  0.92 ps                  0.70 ps
fast    2.20 ps   5.58 ps   0.52 ps                  0.32 ps
======= ========= ========= ======================== ==========================

The failing arcs are holds against ``clk_mem`` on two ready inputs:

======= ======================== ============ ============
corner  arc                      model        flat timing
======= ======================== ============ ============
slow    ``m_axi_arready`` fall   149.25 ps    135.33 ps
slow    ``m_axi_arready`` rise   161.01 ps    150.87 ps
slow    ``m_axi_wready`` fall    98.46 ps     89.37 ps
fast    ``m_axi_arready`` fall   108.37 ps    103.30 ps
fast    ``m_axi_arready`` rise   117.75 ps    112.17 ps
======= ======================== ============ ============

The model is the more demanding of the two on each of them, so a top that
meets it meets the block's own timing, but the views of run 26 do not pass
their check.
