=========================
Line-spill FIFO interface
=========================

Ports
=====

The engine has a stream input on the west edge, a stream output on the east
edge, an AXI4 manager on the south edge, and the register ring, clocks, resets
and test ports on the north edge. Every port below is a top-level pin of
``line_spill_fifo``. The budget is the input or output delay that the
surrounding logic may use, against the port's clock, in the ``func`` mode. In
the ``shift`` mode every port has 2.0 ns, and minimum delays are 0 ps in both
modes.

================== ============= ====== ========== ===== ================
port               width         dir    clock      edge  budget
================== ============= ====== ========== ===== ================
``clk_isp``        1             in                north mid-edge clock
``clk_mem``        1             in                north mid-edge clock
``clk_ring``       1             in                north mid-edge clock
``rst_isp_n``      1             in     async      north asynchronous
``rst_mem_n``      1             in     async      north asynchronous
``rst_ring_n``     1             in     async      north asynchronous
``s_axis_tdata``   64            in     clk_isp    west  377 ps
``s_axis_tvalid``  1             in     clk_isp    west  377 ps
``s_axis_tready``  1             out    clk_isp    west  377 ps
``s_axis_tlast``   1             in     clk_isp    west  377 ps
``s_axis_tuser``   1             in     clk_isp    west  377 ps
``m_axis_tdata``   64            out    clk_isp    east  377 ps
``m_axis_tvalid``  1             out    clk_isp    east  377 ps
``m_axis_tready``  1             in     clk_isp    east  377 ps
``m_axis_tlast``   1             out    clk_isp    east  377 ps
``m_axis_tuser``   1             out    clk_isp    east  377 ps
``m_axi_awaddr``   40            out    clk_mem    south 1,040 ps
``m_axi_awlen``    8             out    clk_mem    south 1,040 ps
``m_axi_awvalid``  1             out    clk_mem    south 1,040 ps
``m_axi_awready``  1             in     clk_mem    south 1,040 ps
``m_axi_wdata``    128           out    clk_mem    south 1,040 ps
``m_axi_wlast``    1             out    clk_mem    south 1,040 ps
``m_axi_wvalid``   1             out    clk_mem    south 1,040 ps
``m_axi_wready``   1             in     clk_mem    south 1,040 ps
``m_axi_bresp``    2             in     clk_mem    south 1,040 ps
``m_axi_bvalid``   1             in     clk_mem    south 1,040 ps
``m_axi_bready``   1             out    clk_mem    south 1,040 ps
``m_axi_araddr``   40            out    clk_mem    south 1,040 ps
``m_axi_arlen``    8             out    clk_mem    south 1,040 ps
``m_axi_arvalid``  1             out    clk_mem    south 1,040 ps
``m_axi_arready``  1             in     clk_mem    south 1,040 ps
``m_axi_rdata``    128           in     clk_mem    south 1,040 ps
``m_axi_rresp``    2             in     clk_mem    south 1,040 ps
``m_axi_rlast``    1             in     clk_mem    south 1,040 ps
``m_axi_rvalid``   1             in     clk_mem    south 1,040 ps
``m_axi_rready``   1             out    clk_mem    south 1,040 ps
``ring_in``        16            in     clk_ring   north 5.0 ns
``ring_in_valid``  1             in     clk_ring   north 5.0 ns
``ring_out``       16            out    clk_ring   north 5.0 ns
``ring_out_valid`` 1             out    clk_ring   north 5.0 ns
``scan_en``        1             in     clk_isp    north 377 ps
``test_mode``      1             in     clk_isp    north 377 ps
``scan_in``        SCAN_CHAINS   in     clk_isp    north 377 ps
``scan_out``       SCAN_CHAINS   out    clk_isp    north 377 ps
================== ============= ====== ========== ===== ================

The AXI write channels take the west half of the south edge and the read
channels the east half. ``scan_out`` is 0 in the RTL, because the chains are
stitched in the layout.

Streams
=======

Both streams are AXI4-Stream with 64-bit beats of four 16-bit pixels, pixel 0 in
bits [15:0]. A transfer happens on a ``clk_isp`` edge where valid and ready are
both high, and a valid, once high, holds its data until it is taken. TLAST
marks the last beat of a line and TUSER the first beat of a frame. A line is 1
to 1,024 beats.

Ingress takes a beat on every cycle except in these cases, where
``s_axis_tready`` is low:

* a group reset, and after it until the configuration image has landed with
  ENABLE = 1,
* a line start while ENABLE is 0,
* a line start while no set is free and none is the spill set, until egress
  releases a set whose last beat it has taken,
* a line start that must be spilled while 256 index lines are in use, fewer
  than 16 DRAM slots are free, the line-record queue to the AXI writer is
  full, or the index and slot counts are still settling in the first few
  cycles after another spilled line or segment has started,
* a beat of a spilled line whose word would overwrite a spill slot that its
  encoder has not yet read, and the last beat of a spilled line while the
  line-record queue is full.

Only ENABLE = 0 holds ``s_axis_tready`` low before a line's first beat. In the
other cases at a line start, up to the line's first two beats are taken first.

After a group reset ingress accepts and drops beats until one with TUSER = 1.
A line that runs past 1,024 beats is closed at 1,024 beats and leaves with TLAST
on its 1,024th beat. Ingress accepts and drops its beats up to the next TLAST
and sets STATUS bit 1.

Egress sends the lines in arrival order with their beats unchanged. TLAST is on
each line's last beat, and TUSER is on a line's first beat when that beat had
TUSER at ingress. ``m_axis_tdata`` holds the same pixels that arrived, except
that the pixels of the segment whose B or R carried an AXI error response are
undefined. A reset of ``rst_mem_n`` alone resets the isp logic up to 8
``clk_isp`` cycles after the port falls, and egress may send beats of a dropped
line until then. That line ends without TLAST, and the next line after the
reset starts with TUSER, on which the downstream stage abandons the open line.

AXI manager
===========

The manager uses one ID, INCR bursts of 16-byte beats (size 4) and all strobes
high. ID, size, burst, lock, cache, protection, QoS and strobe signals are not
ports, so the interconnect drives its defaults for them. Addresses are byte
addresses.

======================= ================================================================
rule                    value
======================= ================================================================
write burst             1 to 8 beats (``m_axi_awlen`` 0 to 7), inside one 1 KB slot
write bursts of a       from offset 0 of the slot, 8 beats each, the last one carrying
segment                 the rest of the segment's ``size`` words
read burst              1 to 4 beats (``m_axi_arlen`` 0 to 3), inside one 1 KB slot.
                        Only the first burst of a segment (cut to a 4-word block
                        boundary of its context's stream) and the last may be short.
read bursts in flight   at most 32
4 KB boundary           never crossed, because no burst leaves its 1 KB-aligned slot
slot address            SPILL_BASE + ((slot_kb + s) mod REGION_KB) * 1024
write responses         in order, ``m_axi_bready`` high outside reset
read data               in order, ``m_axi_rready`` high outside reset
error response          any ``bresp`` or ``rresp`` with bit 1 set sets STATUS bit 0 and
                        counts once in ERR_COUNT for each B or R beat, and the read
                        data is still used, so only the pixels of the segment whose B or
                        R carried the error are undefined
======================= ================================================================

A line's index entry is written only after every write response of the line
has arrived, and its slots are read only from a written entry. Its slots are
written again only after every read beat of its refill has arrived.

Register map
============

The registers are 16 bits wide and addressed on the register ring. Addresses
above 0x0B read as 0 and ignore writes, and writes to read-only registers are
ignored.

====== ============ ============ ======= ===================================================================
addr   name         access       reset   meaning
====== ============ ============ ======= ===================================================================
0x00   CTRL         RW           0       bit 0 ENABLE, bit 1 COMMIT (write 1 to apply the shadows, reads 0),
                                         bits 15:2 read 0
0x01   BASE_LO      RW shadow    0       SPILL_BASE address bits 25:10
0x02   BASE_HI      RW shadow    0       SPILL_BASE address bits 39:26 in bits 13:0, bits 15:14 read 0
0x03   REGION_KB    RW shadow    16      spill region size in KB, 16 to 65,535, a smaller value is taken as 16
0x04   STATUS       RW1C         0       bit 0 AXI error response, bit 1 line over 1,024 beats, bit 2 commit refused
0x05   ERR_COUNT    RO           0       AXI error responses (B and R), saturating
0x06   SPILLED      RO           0       spilled lines, each counted once its last beat has entered the
                                         spill set, wraps
0x07   REFILLED     RO           0       lines whose refill into a set is complete, wraps
0x08   ACTIVE_LO    RO           0       SPILL_BASE bits 25:10 in use
0x09   ACTIVE_HI    RO           0       SPILL_BASE bits 39:26 in use
0x0A   ACTIVE_KB    RO           16      region size in use
0x0B   PEAK_BACKLOG restart      0       largest backlog since the group reset or the last restart, bits 15:10 read 0
====== ============ ============ ======= ===================================================================

COMMIT applies BASE_LO, BASE_HI and REGION_KB together, and only while no line
is spilled, in DRAM or being refilled. Otherwise, before the configuration
image has landed after a group reset, or where a group reset undoes it (Requests
that meet), the COMMIT is refused and STATUS bit 2 is set. ENABLE applies at once. A write reply carries the value that the register
holds after the write, so a clamped REGION_KB or a cleared STATUS bit shows in
the reply.

A group reset is a reset of the engine's isp and mem logic together, which
``rst_isp_n`` or ``rst_mem_n`` starts. The reset column holds after a reset of
all three domains. A group reset alone leaves CTRL, the shadows and STATUS as
they are. After ``rst_ring_n`` alone, ENABLE, BASE_LO, BASE_HI, REGION_KB and
the three ACTIVE registers reload from the engine's snapshots once the ring
leaves reset, so that they end at the configuration that the engine uses. CTRL
and the shadows keep any value written after the ring reset. A write of any
value to a restart register (PEAK_BACKLOG) restarts it, and the data is
ignored.

The ring reads ERR_COUNT, SPILLED, REFILLED, STATUS events and PEAK_BACKLOG
from snapshots of the engine. The engine captures a snapshot in one
``clk_isp`` cycle, and the ring takes it 2 to 3 ``clk_ring`` cycles later. At
the specified clocks the ring takes one exactly every 3 ``clk_ring`` cycles.
No snapshot is captured while the group is in reset, and a snapshot that is
captured and not yet taken is held through a reset of either side. Every
value of one snapshot is from the same ``clk_isp`` cycle. For each STATUS
event a snapshot carries a 3-bit count that steps at most once between
two captures, so any number of events of one kind between two snapshots,
seven among them, sets its bit.

PEAK_BACKLOG
------------

PEAK_BACKLOG gives the largest backlog that the engine reached since the group
reset or since the snapshot that the last restart used. The backlog counts a
spilled line from its first beat leaving the input buffer until its refill into
a set is complete, and it is at most 418 lines (specification, Protocol models,
section Findings), so it never reaches the register's 10 bits. SPILLED counts a
spilled line at its last beat (Register map), and the backlog counts it two
cycles after its first beat leaves the input buffer, so at each snapshot the
backlog and SPILLED minus REFILLED (modulo 65,536) differ by at most the one
line that is arriving.

Each snapshot carries three values: the backlog in its own cycle, the largest
backlog of the cycles after the snapshot before it up to and including its
own, and the largest backlog since the group reset. A snapshot raises the
register to its largest value since the snapshot before, so no cycle between
two snapshots is missed. The first snapshot that the ring takes after a ring
reset, and the first one captured after a group reset, replace the register
with the largest backlog since the group reset instead.

A restart sets the register to the backlog of the newest snapshot that the
ring has taken, and the write reply carries that value. The largest values of
later snapshots raise it from there. A backlog reached in any ``clk_isp``
cycle is in the register at most 6 ``clk_ring`` cycles later at the specified
clocks.

A line of n beats takes ceil(n / 64) slots of 1 KB in DRAM while it is
spilled, so a REGION_KB of 16 times PEAK_BACKLOG holds every line of 1,024
beats that the engine reached. To size a camera mode, you restart the register
before the mode starts and read it at its end.

Ring protocol
=============

Every ring node registers ``ring_in`` to ``ring_out`` in one ``clk_ring``
cycle. A command is two consecutive valid words, a header and then a data word.
The header is ``{op[15:14], hop[13:8], addr[7:0]}``.

==== ========= ==========================================================
op   meaning   node action
==== ========= ==========================================================
00   none      forwarded as it is
01   write     with hop 0, executed, otherwise forwarded with hop - 1
10   read      with hop 0, executed, otherwise forwarded with hop - 1
11   reply     forwarded unchanged
==== ========= ==========================================================

A node that executes a command sends the reply header ``{2'b11, 6'd0, addr}``
and then a data word, which holds the register's value after a write, or the
register for a read. A forwarded command keeps its data word unchanged. An
engine therefore needs no strap pins, since its address is its place on the
ring.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

====================================== ==============================================================================
where                                  outcome
====================================== ==============================================================================
a set's single-port macro              When a write and a read address the same macro in one cycle, the write wins
                                       and the read is tried again on the next cycle. On different macros both
                                       proceed.
staging macros                         Write and read sides run on their own clocks and ports. A word is read only
                                       after the write pointer has passed it, and written only after the read
                                       pointer has freed it, so one word never sees both at once.
index macro                            When a write and a read meet in one cycle, the write wins and the read waits a
                                       cycle.
decoder writes to the sets             The five decoders share one registered set write a ``clk_isp`` cycle, granted
                                       round robin from the decoder after the last grant. Egress reads first on a
                                       set's read port, so the spill set's encoder reads take the cycles it leaves.
encoder reads of the spill set         The five encoders share the spill set's read port, granted round robin, and
                                       only in cycles that egress does not read the spill set.
spill stage write port                 One word a ``clk_isp`` cycle, granted round robin from above the last grant
                                       among the encoders with a word ready. An encoder that is passed over keeps
                                       its word and its coder runs on for up to four chunks.
writer's regions                       The writer picks one region a cycle for its next burst, round robin from above
                                       the last pick.
refill stage read port                 One word a ``clk_isp`` cycle, offered round robin to the decoder contexts with
                                       a word present, never to the context served in the cycle before.
refill blocks and AR channel           A burst leaves at most every two ``clk_mem`` cycles, to the context with credit
                                       whose lead lies furthest below its target, the lowest context number among
                                       equals. The lead less the target is saturated to -16 to +15 words and
                                       registered with the credit, so contexts more than 16 words short tie. A burst
                                       that opens a block takes the lowest free block, within the reserve of two
                                       blocks a context, and the blocks above the reserves go only to contexts that
                                       fetch for the oldest line whose reads have not all returned, or whose decoder
                                       has started the job they fetch for.
a set's slot, two refilled lines       A decoder of the set's next line writes slot s only once egress has drained
                                       slot s of the set's line, that is once the set has accepted egress's read of
                                       the slot's last word, or at once where s lies past the last segment of the
                                       set's line. The two therefore never meet on one slot. On other slots of one
                                       macro the write wins, as above.
AXI write and read channels            No order holds between them. The engine reads a slot only after the write
                                       response of its last write, and writes a slot only after the read data of
                                       its last read, so you may reorder them freely.
AW and W of one burst                  The order is free, as AXI allows.
B and R beats                          Each channel is in order. Their order relative to each other is free.
shadow write while a COMMIT is queued  The shadows are captured at the COMMIT write, so the later write waits in the
                                       shadow for the next COMMIT.
COMMIT while the backlog is not empty  Refused, with STATUS bit 2 set. The values in use and the shadows stay as
                                       they were.
STATUS clear in the cycle of an event  The new event wins and its bit stays set.
ENABLE written 0 inside a line         The line completes, and ingress stops before the next line's first beat.
ENABLE in the write of a refused       ENABLE is set in CTRL, and the engine keeps the region it was committed to
COMMIT                                 since the last reset of all three domains. If none was committed yet, the
                                       engine stays stopped until a COMMIT is accepted, which then starts it. An
                                       ENABLE before the first accepted COMMIT after a reset of all three domains
                                       waits the same way.
ring command during a ring reset       Dropped. Send commands only after ``rst_ring_n`` has been high for 2
                                       ``clk_ring`` cycles.
COMMIT written while the group is in   Refused once the group has left reset, with STATUS bit 2 set. The engine
reset                                  takes the configuration image instead, and the shadows keep the written
                                       values, so you can send the COMMIT again.
group reset after a COMMIT has         The COMMIT ends applied or refused. Where a snapshot captured before the
reached the engine                     reset carries the engine's decision, ACTIVE_* or STATUS bit 2 show it as
                                       usual. Otherwise the COMMIT is refused once the group has left reset, with
                                       STATUS bit 2 set, and the engine takes the configuration image of the region
                                       that ACTIVE_* show. The shadows keep the written values.
event before a group reset             An AXI error response or a line closed at 1,024 beats that the engine takes
                                       before a group reset, or an error response that arrives while the reset
                                       drains the AXI channels, sets its STATUS bit, at the latest with the second
                                       snapshot captured after the group has left reset. ERR_COUNT, SPILLED and
                                       REFILLED restart from 0.
ring reset while a COMMIT or an        The command lands or is dropped. From the second snapshot that the ring
ENABLE crosses                         takes after it leaves reset, ENABLE, the shadows and ACTIVE_* read the
                                       configuration that the engine uses, with the command in it if it landed. A
                                       register that you write before then keeps the written value.
PEAK_BACKLOG restart while the         The register restarts from the backlog of the newest snapshot, captured up to
backlog rises or falls                 6 ``clk_ring`` cycles before the write, and the reply carries it. A rise after
                                       that snapshot's cycle is counted by the next snapshot. A fall in between is
                                       not seen, so the register can read above the backlog at the write by the
                                       lines completed since that snapshot.
snapshot while the backlog changes     The snapshot carries the backlog of its own ``clk_isp`` cycle. A change in
                                       that cycle appears in the backlog of the next cycle, which the next
                                       snapshot's largest value includes.
PEAK_BACKLOG read in the cycle the     The reply carries the value after the snapshot, as for the other status
ring takes a snapshot                  registers.
PEAK_BACKLOG restart in the cycle the  The restart wins. The register takes the backlog of the snapshot taken in
ring takes a snapshot                  that cycle, and that snapshot's largest values are discarded.
``rst_isp_n`` or ``rst_mem_n`` alone   A group reset. The engine clears its backlog and its largest values. Until
                                       the first snapshot captured after the group has left reset, the register
                                       holds its value from before the reset, and a snapshot held through the
                                       reset can still raise it. That first snapshot replaces it with the largest
                                       backlog since the reset. A restart written before the reset is lost.
``rst_ring_n`` alone                   The register is 0 in reset. In the first ``clk_ring`` cycle after the ring
                                       logic leaves reset, the ring takes the snapshot that the engine holds, and
                                       the register then holds the largest backlog since the group reset as of
                                       that snapshot. A read that you send once ``rst_ring_n`` has been high for 2
                                       ``clk_ring`` cycles therefore never returns the 0 of the reset. A restart
                                       written before the ring reset is lost.
all three resets, in either order      The register reads 0 until the first snapshot captured after the group has
of release                             left reset, and then the largest backlog since that reset.
====================================== ==============================================================================
