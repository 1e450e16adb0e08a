=================================
Line-spill FIFO integration notes
=================================

The engine is one hardened block, placed four times in the SoC, once per camera
pipe between the HDR merge and demosaic stages. This note tells you what the SoC
must provide around each copy. The ports and their budgets are listed in the
*Line-spill FIFO interface*, section Ports, and the behaviour behind them in the
*Line-spill FIFO specification*.

Clocks
======

``clk_isp`` comes from the ISP PLL at 1.06 GHz. ``clk_mem`` comes from the same
PLL, divided by two at the SoC top, and its rising edges must be aligned with
every other ``clk_isp`` rising edge, because paths between the two are timed as
ordinary paths of one ``clk_isp`` period. Deliver ``clk_mem`` to the block's
``clk_mem`` port as the divided clock itself, so the block sees it and its phase
at its boundary. ``clk_ring`` is the SoC configuration clock at 100 MHz and is
asynchronous to both. In scan shift all three ports carry the 200 MHz shift
clock.

The Liberty model carries the insertion delay of each clock tree. Balance the
SoC's ``clk_isp`` and ``clk_mem`` delivery so that the two arrive at the block's
ports with the same phase relation as at the divider.

Resets
======

Each reset port is active low, asserted asynchronously and released
synchronously inside the block. Keep the clocks running while a reset is low,
and hold each reset for at least the minimum length given in the specification,
section Minimum reset length.

* Assert ``rst_mem_n`` together with the reset of the NoC port that the engine's
  AXI manager connects to, and release them together. The engine drops its AXI
  state at once and expects the NoC port to do the same.
* ``rst_isp_n`` also resets the neighbouring ISP stages on the two streams.
  Asserted alone it lets the engine finish its AXI traffic before its mem side
  resets, so the NoC port can stay live.
* ``rst_ring_n`` resets the ring node only. A ring command sent during a ring
  reset is dropped (interface, section Requests that meet).

The order of release between ``rst_isp_n`` and ``rst_mem_n`` is free. The engine
leaves reset once both are high, and it then waits for its configuration image
before it takes a beat.

Register ring
=============

The four engines sit on the SoC's 16-bit register ring in a daisy chain, each
node registering ``ring_in`` to ``ring_out`` in one ``clk_ring`` cycle. Connect
``ring_out`` and ``ring_out_valid`` of each engine to ``ring_in`` and
``ring_in_valid`` of the next, and the last engine's output back to the ring
master. An engine is addressed by hop count, the number of engines between the
ring master and it, so the first engine on the chain is hop 0 and the fourth is
hop 3. A reply travels on to the end of the chain unchanged, so it reaches the
master after one cycle for each node it passes. No strap pins are needed.

To set up an engine, write BASE_LO, BASE_HI and REGION_KB, write CTRL with
COMMIT and ENABLE set, and read STATUS to see that bit 2 (commit refused) is
clear. Give each engine its own DRAM region, because each engine owns
its slots. The registers are listed in the interface, section Register map.

AXI
===

Each engine is an AXI4 manager with one ID, INCR bursts of 16-byte beats and
all strobes high, so tie the interconnect's ID, size, burst, lock, cache,
protection, QoS and strobe inputs for this manager to those values. Its bursts
never cross a 4 KB boundary. The write and read channels need no ordering
between them. Plan the NoC port for the bandwidth and read latency derived in the
specification, sections AXI bandwidth and Read-latency coverage.

Pins by edge
============

================ =========== ===================================================
edge             layer       pins
================ =========== ===================================================
west             M4          ingress stream, in the band south of the macro row
east             M4          egress stream, in the band south of the macro row
south            M5          AXI write channels in the west half, read channels in the east half
north            M5          register ring and test ports
north mid-edge   M5          clocks and resets
================ =========== ===================================================

The upstream stage abuts the west edge. The egress stream on the east edge and
the AXI manager on the south edge reach their neighbours across channels, within
the port budgets of the interface.

Power
=====

The block's supply pins are the M9 straps. M8 and M9 carry power from the SoC
above, and signal routing inside the block stays on M1 to M7. The block's static
IR drop stays within 3% per rail measured from its M9 pins, and the drop above
those pins belongs to the SoC.

Hand-off views
==============

Run ``make gds`` and ``make views`` in the block's checkout. They build these
views in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - contents
   * - GDS, ``final/line_spill_fifo.gds``
     - the routed block merged with the kit's cells
   * - LEF, ``views/line_spill_fifo.lef``
     - the abstract with outline, pins and blockages
   * - Liberty, ``views/line_spill_fifo_slow.lib`` and ``views/line_spill_fifo_fast.lib``
     - timing models at the slow and fast corners, with the clock insertion delays as clock latencies
   * - netlist, ``final/line_spill_fifo.v``
     - the final gate-level netlist
   * - SPEF, ``final/line_spill_fifo.spef``
     - parasitics extracted from the final layout
   * - SDC, ``final/line_spill_fifo_func.sdc`` and ``final/line_spill_fifo_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes

Downstream stage
================

The engine starts every line that it sends after a reset with TUSER, because it
accepts no beat after a reset until one with TUSER. A reset of ``rst_mem_n``
alone can cut a line that the downstream stage is receiving. The downstream stage
must therefore abandon an open line when it sees TUSER on a first beat, and treat
that beat as the start of a new frame. It must also accept that the pixels of a
line that met an AXI error are undefined, while the line keeps its length, its
TLAST and its place in the order.
