=============================
Line-spill FIFO specification
=============================

Design
======

The line-spill FIFO engine (``line_spill_fifo``) is a line FIFO between the HDR
merge and demosaic stages of a camera image signal processor. Lines of raw
16-bit pixels arrive on an AXI4-Stream port, wait in a store of three lines,
and leave on a second AXI4-Stream port in arrival order. When the downstream
stage stalls for longer than the store covers, lines are compressed segment by
segment, written to DRAM over an AXI4 manager, read back, decompressed and
refilled into the store ahead of egress. The block is hardened flat in ASAP7 at
1.06 GHz and is placed four times in the SoC, once per camera pipe.

You find every port, the AXI usage, the register map and the ring protocol in
the *Line-spill FIFO interface*.

Data and units
--------------

A beat carries four pixels in 64 bits, pixel 0 in bits [15:0]. A word is two
beats in 128 bits, beat 2k in bits [63:0] and beat 2k+1 in bits [127:64]. A line
is 1 to 1,024 beats (up to 4,096 pixels), and word *w* holds beats 2w and 2w+1.
The unused upper beat of the last word of an odd-length line is written as zero.

A segment is 256 pixels, which is 64 beats or 32 words. Segment *s* holds words
32s to 32s+31, and a line has nseg = ceil(beats / 64) segments (1 to 16). The
last segment has 4 * beats - 256 * (nseg - 1) pixels (4 to 256).

=================== ============ ==============================================================
unit                clock        function
=================== ============ ==============================================================
``ingress_port``    isp          skid buffer, beat count, TUSER and TLAST capture, two beats to a word
``line_sequencer``  isp          line order, set roles, keep-or-spill decision, refill order
``line_set`` (3)    isp          two 256x128 macros, segment-full mask, word write pointer, clock gate
``segment_encoder`` isp          segment read from a set, prediction, Rice code, escape, packing
``spill_stage``     isp to mem   two 128x64 two-clock macros, one 32-word region per encoder
``axi_writer``      mem          write bursts, write responses, index entry on completion
``spill_index``     mem          256x128 macro holding a ring of 256 line entries
``axi_reader``      mem          index read, read bursts on credit, read data to the refill blocks
``refill_stage``    mem to isp   two 128x64 two-clock macros, 32 blocks of 4 words shared by the decoder contexts
``segment_decoder`` isp          two segment contexts alternating, two-cycle bit-pointer loop
``egress_port``     isp          set reads, bypass, words to beats, TLAST and TUSER
``ring_node``       ring         register ring protocol and registers
``config_sync``     ring to isp  synchronized configuration, status counters back
=================== ============ ==============================================================

There are ``CODECS`` = 5 encoders and ``CODECS`` decoders. SRAMs, the line sets'
clock gates and synchronizers sit behind the wrappers ``sram_256x128``, ``sram_128x64_2clk``,
``clock_gate``, ``reset_sync`` and ``sync_bit``.

Normal operation
================

Line store and set roles
------------------------

Each line set holds one full line of 512 words in two single-port 256x128
macros. Macro 0 holds the even words at address w/2 and macro 1 the odd words.
A set has one write port and one read port. It serves one write and one read in
a cycle when they address different macros. When both address one macro, the
write wins and the read is tried again on the next cycle. Read data returns
exactly two cycles after the read is accepted.

A set has one of three roles while it holds data, and its clock gate is enabled
while it has a role.

============ ========== ========== ============ ======================================
role         writer     reader     granularity  when
============ ========== ========== ============ ======================================
pass-through ingress    egress     word         no earlier line is spilled
spill        ingress    encoders   segment      the line must go to DRAM
refill       decoders   egress     segment      a DRAM line comes back, in line order
============ ========== ========== ============ ======================================

At every line start the sequencer decides to keep or spill the line. The line
is spilled if any earlier line is in DRAM or on its way there (the backlog is
not empty), or if two sets already hold waiting lines. Otherwise it is kept
and written as a pass-through line into a free set. A spilled line is written
into the spill set, and the encoders read that set behind the writer, segment
by segment. The spilled segments are counted from the group reset over all
lines, and the n-th goes to encoder n mod ``CODECS``. A full line of 16 segments
therefore starts one encoder further on than the line before it, so that over
five full lines every encoder codes 16 segments, and a short line only moves
the count on. Each encoder takes its segments in line order. A segment slot of the spill set is written again only after its
encoder has read it, so the spill set serves one line after another as a ring.
The spill set keeps its role until a line is kept at a line start.

The backlog counts a spilled line from its first beat leaving the input buffer
until its refill into a set is complete. The decoders refill the DRAM lines in
order, into sets that are not the spill set, and egress reads each segment of a
refilled line once that segment is complete (its bit in the segment-full mask
is set), so egress may start a refilled line while its later segments are still
being decoded. While a backlog exists, two sets take turns, and the next line
may start into the set that egress is reading, slot by slot behind egress (see
Slot hand-over). Egress reads ahead of its port into a queue of 16 beats. The
queue covers the set reads that a decoder write to the same macro pushes back
by a cycle (the write wins): with eight beats, five decoders writing the set
that egress was reading cost 1.5 cycles a line in the workload (release 1.1,
whose decoders wrote the set egress read only at the end of a line). Egress
takes lines strictly in arrival order. Because sets and slots are given out in
line order, the line at the head of the order always owns a set or gets the
next free one.

A spilled line may start only while fewer than 256 index lines are in use and
at least 16 DRAM slots are free, enough for the longest line. Otherwise the
line waits. Only ENABLE = 0 holds ``s_axis_tready`` low before a line's first
beat. In the other waits at a line start, this one included, up to the line's
first two beats are taken first, because the sequencer decides a line start on
the beat at the head of the two-beat input buffer. The *Line-spill FIFO
interface*, section Streams, lists every wait. Inside a spilled line ingress
also stalls on a word whose spill slot has not yet been read by its encoder,
which the slot's bit in the segment-full mask shows.

Lines of a single beat that arrive faster than egress drains them can fill two
sets and start a spill with no downstream stall. That is correct and costs only
DRAM traffic. The throughput target covers full lines.

Slot hand-over
--------------

A refill set is handed to the next refilled line slot by slot, as the spill set
is handed from ingress to the encoders. The line that egress reads from a set,
or will read next, is the set's line. A refilled line that starts into the set
while egress reads the set's line is the set's next line. Each set keeps two
masks of 16 bits, one bit a segment slot:

============= ===================================================== =====================================================
mask          set                                                   cleared
============= ===================================================== =====================================================
segment-full  a decoder has written the slot's last word            egress drains the slot, or the set is freed
drained       egress drains the slot of the set's line              the set's line changes, or the set is freed
============= ===================================================== =====================================================

A set bit of the segment-full mask therefore means complete and not yet read.
The segment-full mask alone cannot tell a slot that its line has not yet
written from one that egress has read, and the drained mask does. Slot *s* is
free for the next line when its drained bit is set, or when *s* lies past the
last segment of the set's line, which never writes it.

Egress drains slot *s* when the set accepts its read of the slot's last word
(word 32s + 31, or the line's last word in the line's last segment). Because
the egress queue reads ahead of the port, a slot counts as drained once its
last word has left the macro, not when its last beat leaves the port. A read
that a decoder write pushes back has not drained anything.

Seen from the ports, the output register and the queue hold up to 17 beats.
While ``m_axis_tready`` is held low, slot *s* can therefore count as drained
once the port has taken beat 64s + 46 of the line, with the slot's last 17
beats still to leave. In the same way egress can take a line's last beat, and
release its set, while up to 17 of the line's beats have still to leave the
port, so a line of 17 beats or fewer leaves no waiting line in its set while
the port is stalled.

The rules of the hand-over:

* A refilled line takes a free set when there is one. Otherwise it may claim
  the set that egress is reading, once that set is in the refill role and has
  no next line. A pass-through set is never claimed, because egress takes some
  of its beats from the bypass register and never reads them from the macro.
  It is taken once egress has released it. The spill set is never claimed.
  The requirements ask the decoders to fill a free set ahead of egress demand.
  Release 1.2 meets that at the granularity of a slot: a decoder writes only
  a slot that egress has freed, and the set as a whole may still hold the
  line egress is reading.
* The decoder job for segment *s* of the next line is issued only once slot *s*
  is free. Jobs are issued in line order and segment order (see Staging regions
  and read-burst credit), so a job that waits for its slot holds back only jobs
  that need later slots. Each decoder has one job register, and issue also
  waits while the register of the next job's decoder is full, which it is
  while both of that decoder's contexts are busy.
* Egress releases a set once it has taken the last beat of the set's line, from
  the macro or the bypass register, and no read to the set is in flight. A next
  line that follows its set's line directly in the egress order waits until
  the release has handed the set to it. A set with a next line keeps the refill role,
  the next line becomes the set's line, and the drained mask is cleared. The
  segment-full mask keeps the slots that the new line has completed. A set with
  no next line is freed, and both masks are cleared.
* The refill of the set's line is complete when each of its segments is full
  or drained. The refill of the next line is complete when each of its
  segments is full in a free slot. Each line completes once: a next line that
  completes before the release is not counted again as the set's line. The
  backlog falls by one at each completion, and REFILLED counts it.
* A line shorter than 16 segments leaves the slots past its last segment free
  from the start, and its next line writes them as its jobs reach them in
  segment order. Those jobs need no drain, but they are never issued ahead of
  the line's jobs for the earlier slots, which wait for egress, and the job
  count follows the same segment order. A next line's own slots past its
  last segment are never written and stay free for the line after it. Egress
  never reads past a line's last segment.

Only the set that egress is reading can be claimed, and only by one line, so
the store holds at most three refilled lines, one of them a next line, and the
egress order holds three lines at most (the line egress reads, the line in the
other refill set and the next line). A line's jobs are issued no earlier than
egress starts the line two before it, so in steady state egress reads line n
while the decoders decode line n + 2. After a long stall of the oldest line's
last job, the last job of line n, the jobs of line n + 1 and the first of line
n + 2 can decode together. The jobs of a line are issued before every job of a
later line, and each context takes its jobs in order, so a job of the oldest
line never waits for a context that a later line holds. The blocks that a
later line's contexts may hold are bounded in Staging regions and read-burst
credit.

A pass-through line is written only into a free set, or into the spill set
released at its own start, and a set with a next line is neither, so a claimed
set never becomes a pass-through set. For the keep-or-spill decision, a set
with a next line holds a waiting line even after egress has read the last word
of the set's line. When the backlog empties while one set holds the line that
egress reads with a next line and the other holds a waiting line, two sets
hold waiting lines, so the next line start is still spilled and the spill set
keeps its role. The spill set is released only at the start of a kept line.

Bypass
------

The macro has no write mask, so a word is written only once both of its beats
have arrived. While egress has caught up with ingress it takes each beat from a
bypass register beside the input register, so an upstream gap inside a word
does not delay the beat. The set still stores every word. When egress stalls
and the beat it needs has passed the bypass register, egress reads the set
instead. It returns to the bypass only when no set read is in flight and the
beat it needs is in the input register, in the bypass register or not yet
accepted. Egress compares its beat pointer with the beat in the bypass
register and never takes any other beat from it.

Segment code
------------

The encoder codes the pixels p[0..n-1] of one segment (n = 4 to 256) as
follows, and the decoder inverts it.

1. Prediction. pred[i] = 0 for i < 2, otherwise p[i-2].
2. Residual. r = (p[i] - pred[i]) mod 2^16, read as a signed 16-bit value, and
   mapped to m = (r << 1) ^ (r >>> 15) as a 16-bit unsigned value, so that
   0, -1, 1, -2 map to 0, 1, 2, 3.
3. Rice parameter. A running statistic a[j] (18 bits unsigned) after pixel j is
   a[j] = a[j-1] - (a[j-1] >> 2) + m[j], with a[-1] = a[-2] = 16. The parameter
   is k[i] = min(15, bitlen(a[i-2] >> 3)), where bitlen(0) = 0 and otherwise
   floor(log2(x)) + 1, so k[0] = k[1] = 2. Because k[i] uses the statistic up to
   pixel i-2 only, neither loop carries the update.
4. Code. q = m >> k and rem = m & ((1 << k) - 1). If q < 15, the code is q
   one-bits, a zero-bit, and rem as k bits, LSB first, q + 1 + k bits in all (at
   most 30). If q >= 15 the code is an escape of fifteen one-bits followed by
   the raw pixel p[i] as 16 bits LSB first, 31 bits in all. The statistic still
   takes m[i] after an escape.
5. Packing. The segment's bit stream starts at bit 0 of its first word and fills
   each word from bit 0 upward, so the first bit emitted is the lowest. The last
   word is padded with zeros. The size is ceil(total bits / 128) words, 1 to 62.

As a bit vector with bit 0 emitted first, a normal code is ``{rem, 1'b0, q
ones}`` and an escape is ``{p[i], 15'h7FFF}``.

The decoder takes a window W of at least 31 bits starting at its bit pointer.
q is the number of trailing ones of W[14:0] (15 if all are ones). If q is 15,
the pixel is W[30:15] and the code is 31 bits long. Otherwise rem = (W >> (q +
1)) & mask(k), m = (q << k) | rem, the length is q + 1 + k, r = (m >> 1) ^ -(m &
1), and p = pred + r mod 2^16. The decoder stops after n pixels and consumes
exactly ``size`` words of its region for the segment, whatever the bits hold,
and reads zeros past the last word. Corrupt data therefore cannot hang it.

The size field and the 1 KB slot allow 62 words, but the code cannot produce
a segment that large. 62 words need more than 7,808 bits, close to 31 bits for
every pixel, and only an escape is that long. An escape needs m >= 15 * 2^k,
so it is possible only while k is 12 or less, and its m is more than 15/8 of the
statistic that chose k. A run of escapes therefore raises k by at least one
every two pixels. At k = 13 and above a code is at most 21 bits, and the
statistic must decay for several pixels before the next escape.

The largest size is found by an exact search. Because k[i] depends on a[i-2]
only through its bit length, the state of the coder before pixel i is a[i-1]
together with k[i], which is 2^18 x 16 states, and every m from 0 to 65,535 can
be chosen at every pixel. The longest code of 256 pixels is 5,004 bits, so a
segment codes to at most 40 words. After 12 escapes at the start, the longest
segments repeat a cycle of eight pixels (two escapes at k = 12, then six codes
of 14 to 16 bits at k = 13 to 15), which is 19 bits a pixel. Without the search,
weighing each code's bits against the growth of log2 a[i] + log2 a[i-1] over
the segment bounds the code at 5,801 bits (46 words).

A first pixel between 0x2000 and 0x3FFF, as in the testbench's segment tags,
escapes with m = 2 * p[0] and leaves the statistic high. Such a segment codes
to at most 4,905 to 4,912 bits depending on the value, which is 39 words for
every value. You can generate both largest segments, the 40-word one and a
39-word one that follows any such first pixel, with `scripts/segment_bound.py`.

Each codec moves to the next segment with no idle cycle. Five codecs run 25%
above the line rate, so an encoder that stalls regains the cycle while the
others carry the line (see Throughput and latency for what bounds the decoders).

DRAM layout and index
---------------------

The spill region is a ring of 1 KB slots in DRAM starting at ``SPILL_BASE``,
with ``REGION_KB`` slots (16 to 65,535). Each segment takes one slot. The
sequencer keeps ``next_slot_kb``. A spilled line gets slot_kb = next_slot_kb,
and at its TLAST next_slot_kb advances by nseg modulo ``REGION_KB``, and
returns to 0 when a spilled line starts with the backlog empty. Segment *s*
of the line lives at

    SPILL_BASE + ((slot_kb + s) mod REGION_KB) * 1024

and holds the segment's coded words from offset 0, at most 62 words (992
bytes). ``SPILL_BASE`` holds address bits 39 to 10 only, so every slot is
aligned to 1 KB.

The index is a ring of 256 entries in one 256x128 macro. The writer fills the
head and the reader empties the tail. An entry holds one spilled line in the
following bit layout, which is the packed struct ``line_entry_t`` with five zero
bits above it.

=========== ============== ===============================================
bits        field          meaning
=========== ============== ===============================================
[6s+5:6s]   size[s]        coded words of segment s, 1 to 62, 0 where s >= nseg (s = 0 to 15, bits 95:0)
[105:96]    beats_m1       line length in beats, less one
[106]       sof            the line's first beat carried TUSER
[122:107]   slot_kb        DRAM slot of segment 0, in KB from SPILL_BASE
[127:123]   zero
=========== ============== ===============================================

A line's index entry is written only after its line records, all its segment
records and every write response of its bursts have arrived, and entries are
written in line order. Its refill reads start only from a written entry.
Its index line and slots are freed only after every read of its refill has
returned, when the reader advances its ``lines_freed`` and ``slots_freed``
counters.

Staging regions and read-burst credit
-------------------------------------

``spill_stage`` is 128 words. Region *e* (words 16e to 16e+15, e = 0 to 4) is
a ring of 16 words for encoder *e*, of which 15 are filled at most, written on
``clk_isp`` one word a cycle in round robin among the encoders and read by the
writer on ``clk_mem``. Words 80 to 127 are unused: a ring of a power of two
keeps the free-running pointers of both clocks, and five rings of 32 words do
not fit. The writer streams each region to DRAM as words arrive, in bursts of
up to 8 beats that never leave the segment's slot. While a segment's record
has not arrived it sends bursts of 8 words up to its 48th word. Once the
record has arrived the rest goes in bursts of up to 8 words, each sent when
its words are in the region, so a 62-word segment takes eight bursts. The writer follows the encoders' count:
each line record carries the encoder of the line's segment 0, which is the
count at the line's start modulo ``CODECS``, and region *e* takes the segments
of a line that the count gives to encoder *e*, in line order.

The write port of the spill stage takes one word a ``clk_isp`` cycle. An
encoder that codes only escapes fills a word every 4 cycles, so five encoders
coding escapes at once offer 1.25 words a cycle: each is then granted four
words in five, its packer queue of four chunks fills, and the coder stalls for
about one cycle in five. That is correct and costs only the rate of lines
twice their raw size, which lie outside the throughput target; the AXI write
channel (one word a ``clk_mem`` cycle) limits such lines first.

``refill_stage`` is 128 words, held as 32 blocks of 4 words that the ten
decoder contexts share. Context c = 2d + x is context *x* of decoder *d*.

A refilled line is decoded in segment order. The jobs of all refilled lines
are counted from the group reset, and the n-th job goes to decoder n mod
``CODECS``. The j-th job of a decoder counted from reset uses context j mod 2.
The jobs of a line are its segments 0 to the last, in order, so a full line
moves the count on by 16 and starts one decoder further on than the line before
it, and a short line moves it on by its segment count. Over five full lines
every decoder takes 16 jobs, 3.2 a line. The reader makes the same count from
the index entries and fetches each context's jobs in that order. It does not
wait for the sequencer to issue a job. Once the reader has loaded a line's
index entry, each context fetches for its jobs as its credit allows, even
while the line has no set or a job waits for its slot, and the decoders take
words only of jobs issued to them. A read of a line therefore shows neither
that the line has a set nor that it is being decoded, and at most 158 words
(the 128 refill words and the 30 decoder word slots) are read and not yet used
by a decoder. Segment order is the order in which egress drains the slots, so
a job of a next line never waits for a later slot than the jobs behind it.
Releases 1.0 and 1.1 decoded in a pair order that evened the two rounds in
which a line was decoded while a refill could start only into a free set. With
the slot hand-over the rounds are gone, and the pair order would make an early
job wait for a late slot.

The words of each context form one stream, and word *w* of the stream lies in
word w mod 4 of the context's block number w / 4, counted in the order the
blocks were claimed. Each context keeps up to eight blocks in a queue in that
order. A block returns to the free list when the decoder requests its fourth
word. ``ref_words_avail`` gives the decoder the words present and not yet
requested, saturated at 31.

Every read burst ends on a block boundary of its context's stream or at the
end of its segment, so that a burst never spans two blocks. A burst carries 4
beats, except the first burst of a segment, which is cut to the next block
boundary where the stream does not start on one, and the last, which carries
the rest (a first burst that also ends the segment carries the whole segment).
A burst that starts on a block boundary claims the lowest free block. A block
can therefore hold the end of one job and the start of the context's next.

A context's lead is the words it has asked for and the decoder has not yet
requested. A context may send its next burst while its lead is below its
target

    target = ceil(7 * size / 16) + 2 words

which covers 112 ``clk_mem`` cycles at the segment's rate of size / 256 words a
cycle, and two more words for the decoder's own fetch. Only segments of more
than about 55 words would reach the eight-block limit first, and the code
produces at most 40 (see Segment code), whose target is 20 words. While words of the
context's previous job are still being requested, the larger of the two
targets holds, so that a long segment followed by a short one is not cut short
at its end. A burst that claims a block also needs a free block within the
reserve. Two blocks are reserved for every context: a context that holds two or
more blocks may claim only while the blocks held, counting each context as at
least two, total fewer than 32, and no context holds more than eight. The
shared blocks above the reserves serve the head line and jobs that have
started. The head line is the oldest line whose reads have not all returned,
and a job has started once its decoder has taken a word of it. A context that
fetches for a job of a later line that has not started may claim only while it
holds fewer than two blocks, counting the blocks of its previous job that the
decoder has not yet read. No block above the reserve is therefore parked for a
job that waits for its slot, and a started job of a later line consumes what it
holds within its decode. The jobs of the head line never wait for blocks that
a waiting job of a later line holds beyond the two that every context keeps. A context
requests a burst only while it has credit, so a context that the reserve
refuses is passed over. One burst leaves at most every two ``clk_mem`` cycles,
and it goes to the requesting context whose lead lies furthest below its target
in words (saturated to -16 to +15 and registered with the credit), the lowest
context number among equals. A shortage of blocks therefore falls on the
contexts with words to spare. Up to 32 bursts are in flight.

Order is kept within each context, because its bursts leave in stream order,
the manager has a single AXI ID so the read data returns in that order, and the decoder reads the
stream in the same sequence. No context is starved. A context that holds fewer
than two blocks can always claim one, because the reserve keeps a block free
for it, and the most urgent context is served next. Every burst returns within
the read latency because ``m_axi_rready`` stays high. A context whose decoder
has its job consumes the blocks it holds, since all of them belong to that job
or to the context's next job, which the decoder takes in turn, so its count
falls below two within bounded time and its next block follows.
Sending only on credit keeps ``m_axi_rready`` high, so one context never holds
up the read channel for the others.

Throughput and latency
======================

Throughput by unit
------------------

The throughput target is one 4,096-pixel line in, out, spilled or refilled per
1,024 ``clk_isp`` cycles, sustained, with spill and refill running together,
for lines that compress to 80% of raw or better.

==================== ================================ ==================================
unit                 rate                             at the line rate
==================== ================================ ==================================
ingress, egress      4 pixels per clk_isp cycle       1,024 cycles per line
one codec            1 pixel per clk_isp cycle        5 codecs give 5 pixels per cycle, 25% over
decoder context      1 pixel per clk_mem cycle        two contexts alternate cycle by cycle
line set             2 accesses per cycle (2 macros)  spill or refill needs 1 write and 1 read per 2 cycles
spill, refill stage  1 word per cycle each side       0.4 words per clk_isp cycle at 80%
AXI, each direction  1 beat per clk_mem cycle         0.8 beats per clk_mem cycle at 80%
==================== ================================ ==================================

Four codecs are the smallest count that sustains spill and refill together,
and three would reach 75% of the line rate. ``CODECS`` = 5 (release 1.1) runs
the encoders and decoders 25% above the line rate. The encoders use the
headroom directly: an encoder that waits for the spill stage's write port
catches up while the next segments go to the others. The decoders use it
across lines since release 1.2, because the next line may start into the set
that egress is reading, slot by slot behind egress. They run ahead of egress by
up to a line, and a decoder that stalls for words catches up while egress
drains the line before (see Read-latency coverage).

Escapes fill a 32-bit chunk of the packer every cycle, and a full word may
wait a few cycles for the spill stage's write port, which the five encoders
share. The packer queues four chunks ahead of its word register, which covers
a wait of up to four cycles without stalling the coder.

AXI bandwidth
-------------

At 80% compression a line of 4,096 pixels takes 0.8 * 4,096 * 16 bits, which is
410 words of 128 bits, every 1,024 ``clk_isp`` cycles (512 ``clk_mem`` cycles).
Each AXI direction carries 0.8 beats per ``clk_mem`` cycle, which leaves 20% for
burst gaps, the padding of each segment's last word and bursts cut at slot ends.

The write channel follows ingress and carries that rate evenly. So does the
read channel once the decoders are ahead of egress: the jobs of a line then
start as egress drains the slots, one every 32 ``clk_mem`` cycles, about eight
decode at a time, and the reads of a line spread over its 512 ``clk_mem``
cycles. The eight consecutive segments with the most words set the peak, 200
to 236 words in 256 cycles for the lines in the budget table of Read-latency
coverage, 0.78 to 0.92 beats a ``clk_mem`` cycle. In releases 1.0 and 1.1 a
line was decoded in two rounds, and round 1 asked up to 1.29 beats a cycle,
more than the channel carries.

After a stall the decoders catch up at the rate of the read channel, not of
ten contexts: all ten decoding the worst line's jobs 0 to 9 would ask 1.30
beats a ``clk_mem`` cycle. The channel carries one beat a cycle, 1.25 times the
0.8 of a line at 80%, so the catch-up is bounded by the same 25% as the
decoders' headroom, less the burst gaps. R beats that queue behind such a
catch-up add to the read latency that the contexts see.

Read-latency coverage
---------------------

A decoder context decodes one pixel per ``clk_mem`` cycle, because each decoder
alternates its two contexts over a two-cycle bit-pointer loop. A segment then
lasts 256 ``clk_mem`` cycles, whatever its size, and a context uses size / 256
words a cycle.

While spill and refill run together, the third set is the spill set, and two
sets hold refilled lines. Egress reads line n from set A, line n + 1 waits in
set B, and line n + 2 claims set A behind egress (see Slot hand-over). Egress
drains slot s of line n 64 * (s + 1) ``clk_isp`` cycles after it starts the
line, and needs segment s of line n + 2 2,048 + 64 * s cycles after that start,
behind lines n and n + 1. A job that starts when its slot frees therefore has
about 1,980 ``clk_isp`` cycles for a decode of 512. What the decoders must keep
is the rate: ten contexts give 5,120 context cycles of ``clk_mem`` a line
against the 4,096 that 16 segments take, so stalls of up to 1,024 context
cycles a line, 64 a job on average, cost no line rate. While the decoders keep
up they wait for slots, and the refill follows egress. The budget is per
context, because a job waits for its own context and, through the decoder's
job register, holds back issue: a stall of x cycles on one job delays the jobs
after it by x less the spare time of their contexts.

Read latency is the number of ``clk_mem`` cycles from the edge of the AR
handshake to the edge at which the memory raises RVALID with the burst's first
beat. Because ``m_axi_rready`` is high, that beat is taken on the next edge, so
at a read latency of 100 the first R beat is transferred 101 edges after the
AR handshake. The sustained workload runs at 100 ``clk_mem`` cycles. A context
keeps a lead of words up to its target, which covers 112 cycles of its
segment's rate, so up to a read latency of about 112 a context decodes
without waiting for words. Above that it decodes at about 112 / latency of its
rate, and the headroom of five decoders would carry the line rate up to about
140 if the stage held every lead. The stage bounds the rate first.
The words in flight are the latency times the words a cycle of the eight jobs
that decode at once, and the stage must also hold, for each context, up to 3
words of its last burst above the target and the requested words of its head
block. The budget in steady state, with the decoders ahead of egress, for runs
of equal lines:

==================================================== ===== ======== ========= ======== =========== ========
line (words a segment)                               raw   busiest  in flight targets  occupied    stage
                                                           8 jobs   at 100    10 jobs  at peak     full at
==================================================== ===== ======== ========= ======== =========== ========
sustained workload (25 each)                         78%   200      78        130      160 of 128  163
S1, segments 0 to 3 at 38, 12 at 21                  79%   236      92        148      178 of 128  138
large segments 12 to 15                              79%   236      92        148      178 of 128  138
large segments 1, 5, 9, 13                           79%   202      79        141      171 of 128  162
80%, segments 0, 1, 8, 9 at 39, the others 21 or 22  80%   206      80        152      182 of 128  159
==================================================== ===== ======== ========= ======== =========== ========

(The table is generated by ``scripts/refill_budget.py``.) The worst line's row
takes 22 words at segments 10 and 11. The testbench sizes each of its small
segments in turn to the words still left, so which of them have 22 words
varies from line to line. The busiest column gives the words of the eight
consecutive jobs with the most words, the targets column those of ten
consecutive jobs, and the last column the read latency at which the busiest
eight jobs' words in flight alone fill the 128 words. The words above the
targets, the head blocks and the reserves of the contexts that wait come on
top, so the stage limits the line rate below that latency, and the measured
table gives where. The targets still exceed the stage, so some contexts are
refused blocks. The pick serves the context furthest below its target, and that
can be a context whose job still waits for its slot. A waiting job of a later
line holds no more than its reserve, but a waiting job of the head line
competes with the decoding ones as an equal. A context whose job waits needs
its words only when the slot frees, so refusals cost line rate only where they
outlast the decoders' headroom. The worst line's four large segments at 0, 1, 8
and 9 no longer fall together, because the jobs of a line no longer start
together. A line whose large segments follow each other (for example eight of
39 words at 0 to 7) asks 312 words of eight jobs, 1.22 beats a ``clk_mem``
cycle, for half a line, and relies on the decoders' lead over egress to ride it
out.

Measured over 64 lines at the line rate with a backlog in DRAM, the refill
holds as follows:

=============================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ===========
line                            80     90     100    110    120    130    140    150    160    holds
                                                                                                1,024.0
                                                                                                up to
=============================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ===========
sustained workload              1024.0 1024.0 1024.0 1024.0 1045.7 1100.8 1157.3 1211.0 1280.6 110
full lines after short lines    1024.0 1024.0 1024.0 1024.0 1047.6 1096.6 1153.5 1215.1 1275.9 110
S1, large segments 0 to 3       1024.0 1024.0 1024.0 1024.0 1059.8 1104.3 1157.7 1214.1 1275.9 110
large segments 12 to 15         1024.0 1024.0 1024.0 1024.0 1059.4 1111.3 1167.1 1228.7 1292.6 110
large segments 1, 5, 9, 13      1024.0 1024.0 1024.0 1024.0 1069.1 1126.4 1180.7 1239.2 1302.0 110
80%, large 0, 1, 8, 9 (39 each) 1024.0 1024.0 1024.0 1030.2 1078.6 1129.9 1186.7 1250.2 1308.2 100
=============================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ===========

The figures are ``clk_isp`` cycles a line at each read latency in ``clk_mem``
cycles, from the bench's latency sweep on the release 1.2 RTL (commit f651b08;
the worst line with its 39-word segments and the lines after short lines are
each run alone from reset, the others inside runs workload and uneven). Every
pattern holds the line rate at 100, the read latency that the line rate is
promised at, with egress never waiting. The figures above 100 are those of the
testbench's own lines, with which the worst line holds to 100 and the other
patterns to 110. Other lines of the same segment sizes can fall below the line
rate above 100. Above 110 every
pattern falls at once, by 20 to 55 cycles a line at 120, because the 128-word
stage can no longer hold the words in flight with the reserves of the contexts
that wait. Widening the targets to cover 144 cycles was measured and was worse
at 120 (the alternating pattern 1,083.8 against 1,053.0 with four blocks for a
waiting job), since the stage, not the target, binds. A waiting job of a later
line allowed four blocks instead of two held the workload, S1, the end pattern
and the lines after short lines at 1,024.0 at 120, but breaks the rule that the
head line never waits for blocks a later line holds beyond the reserve, so two
are kept. Releases 1.0 and 1.1 held the alternating pattern and the worst line
only to 95.

The sweep on release 1.4's RTL (commit ad98a42) gives the same figures up to
110 for every pattern, so the same holds. Above 110 the three uneven patterns
differ by up to 13 cycles a line (1,289.1, 1,294.4 and 1,306.5 at 160 for
the start, end and alternating patterns), and the others not at all.

On the spill side a line whose large segments are coded together (for example
four of 39 words) can fill the 16-word spill regions faster than the AXI write
channel drains them, and ingress then waits.

Pass-through latency
--------------------

With the line store empty, a beat must take no more than 10 ``clk_isp`` cycles
from the ingress port to the egress port, counted from the edge of its ingress
handshake to the edge of its egress handshake, with ``m_axis_tready`` high.
Through the bypass a beat passes the input register, the bypass register and
the output register, which is 3 cycles. Up to 3 more registers may be placed
where the 64-bit stream crosses the macro field, so a beat takes at most 6
cycles. The egress queue adds no cycle on this path: while the queue is empty
and the output register free, a bypass beat goes straight to the output
register, and the queue fills only while egress is held back. The bench
measures 3 cycles (run passthrough). Without the bypass, the path through a
macro would take 8 cycles per beat (11 with the crossing registers), and an
upstream pause inside a word would add its whole length.

Refill latency of one line
--------------------------

With the block idle, one spilled line takes a time fixed by its data from its
TLAST at ingress to its beats at egress, because nothing else shares the
codecs, the staging or the AXI channels. Idle means that no other line is in
the codecs, the staging, the AXI channels or DRAM, and that egress has sent
every earlier line before the timed line's first segment is refilled. Because a
line is spilled only while two sets hold waiting lines, the testbench first
holds egress with two lines of 64 beats in the other sets, and opens egress at
the timed line's first beat. Opening it at the TLAST gives the same figures.
Held lines of 17 beats or fewer would not do, because egress takes such a line
whole and releases its set (see Slot hand-over), so the timed line would be
kept. Two held full lines would put their 2,048 beats ahead of it at egress.

The testbench times one full line with the job count at 3 when the line
starts, so that decoder 3 takes its segments 0 and 5 as its first jobs, and
with read and write latencies of 20 and 4 ``clk_mem`` cycles. The read latency
is counted as in Read-latency coverage, and the write latency in the same way,
from the edge that takes a burst's last W beat to the edge at which the memory
raises BVALID. The memory's ready outputs stay high. Pixel 0 of every segment
holds the segment's tag (0x2000 to 0x3FFF). In segments 0 and 5, each pixel
after the tag whose k (see Segment code) is 12 or less is an escape, with m of
15 * 2^k plus a random value of 0 to 2^k / 8, and every other pixel has an m
of 0 or 1. The other segments are smooth, with two colour channels,
alternating pixel by pixel, on a slow triangular ramp with low noise. The
random values come from a seed of the run's own. For that data the line's
first beat leaves exactly 904 ``clk_isp`` cycles after its TLAST, and its last
beat 1,998 cycles after (run passthrough).

The same run then times a full line whose every segment is the 39-word segment
after its tag that ``scripts/segment_bound.py`` generates (see Segment code),
again from job 3, so that segments 5 and 15 are the two jobs of context 1 of
decoder 3 and segment 15 sets the last beat. For that data its first beat
leaves exactly 1,218 ``clk_isp`` cycles after its TLAST, and its last beat
2,324 cycles after.

The figures move with the data, because each decoder's time follows the codes
of its segments, so other lines of the same kind give other figures. The
testbench's first line is decode-bound only in its escape segments, and a decoder context
that keeps one word slot fewer does not move its figures, while it stalls at
each word of the largest line and moves the second line's last beat.

Size
====

============================================================= ==============
unit                                                          cells
============================================================= ==============
five encoders                                                 15,000
five decoders                                                 20,000
line sets and their data multiplexers                         6,000
staging, AXI writer and reader, index                         7,500
ingress, egress (16-beat queue), sequencer                    4,500
ring node, synchronizers, registers                           2,000
clock tree, repeaters on the set buses, hold and repair       7,500
total                                                         62,500
============================================================= ==============

The table is the plan's estimate, with the codec rows scaled to five codecs
and the egress row grown for its 16-beat queue. ``CODECS`` may be 3 to 6. Four
is the smallest count that sustains spill and refill together, and five
(release 1.1) is the count the uneven line-rate goals need. The estimate does
not choose it: the cells that synthesis gives are what the floorplan is sized
for.

``SCAN_CHAINS`` is set after synthesis so that no chain holds more than
280 flops, 20 under the limit of 300.

The first synthesis of the whole block (``make synth`` on the RTL of the first
full integration) gave 72,838 cells and 17,144 registers, of which 16,884
become scan flops. Four codecs therefore already exceeded the 50,000-cell
estimate, and ``CODECS`` stayed at 4 until release 1.1. At 280 flops a chain,
16,884 scan flops needed 61 chains, and ``SCAN_CHAINS`` was first set to 64.
The shared refill blocks then brought the registers to 18,001 (73,273 cells,
synthesis of the sign-off run 07), past 64 chains of 280, so ``SCAN_CHAINS``
was 72 in release 1.0.

Release 1.1 sets ``CODECS`` to 5, because the line-rate goals under uneven
compression failed with four (*Line-spill FIFO design review*, S1 and the
rows of the five-codec review). Its synthesis gave 92,120 cells besides the 11
macros, and 22,332 registers (sign-off run 11), about 16,500 more cells than
four codecs (75,650 in run 09). Release 1.2 adds the slot hand-over to the
sequencer and drops the pair order, and its synthesis gives 93,118 cells and
22,393 registers (sign-off run 12). The registers by unit in release 1.2:

======================================= =========
unit                                    registers
======================================= =========
five decoders (1,604 each)              8,020
five encoders (923 each)                4,615
AXI reader                              1,708
refill stage                            1,494
egress port                             1,340
AXI writer                              1,315
sequencer                               1,092
spill stage                             1,019
line sets (three)                       531
ingress port                            450
configuration                           424
set switch                              181
spill index                             143
ring node, resets and the rest          61
total                                   22,393
======================================= =========

Of these, 22,101 are clocked by ``clk_isp`` or ``clk_mem`` and 286 by
``clk_ring``. The six others are the reset synchronizers, which stay plain
flops. 80 chains of at most 277 flops hold the first and 2 chains the
``clk_ring`` flops, so ``SCAN_CHAINS`` stays 82.

Most of the growth over the table lies in storage registers. The kit has no
enable flop, so every held register bit costs a multiplexer, and the decoders'
three word slots per context, the egress queue and the staging FIFOs are held
registers.

Area budget
-----------

The floorplan check counts every component of the floorplan: the cells that
synthesis gives, with each flop swapped for its scan flop, the taps and end
caps, and the 11 macros, over the core rows of 245.322 x 174.960 um
(42,921.5 um2). The specification's 54% of that core is 23,177.6 um2, and the
check's half-point tolerance reaches 23,392.2 um2 at 54.5%. The macros take
10,954.9 um2 (seven 256x128 at 1,404.48 um2 and four 128x64 at 280.90 um2) and
the 7,771 taps 226.6 um2, so 11,996.1 um2 is left for the standard cells at 54%.

Release 1.3 placed 15,187.5 um2 of standard cells at the floorplan (61.44%), so
release 1.4 must cut 3,191.4 um2, about 21% of them. By class, in the
synthesis of release 1.3's function (the run record *Area of release 1.3 by
unit and cell class*):

================================================ ============ =======
class                                            um2          share
================================================ ============ =======
scan flops (22,459 at 0.3645 um2) and six plain  8,188.5      54%
hold multiplexers                                2,371.9      16%
Q inverters (a flop has only QN)                 765.8        5%
other buffers and inverters                      217.2        1%
other logic                                      3,640.7      24%
clock gates (13)                                 3.4          0%
total                                            15,187.5     100%
================================================ ============ =======

Scan, the codecs and their storage stay, so the cut must come from the 7,000
um2 of logic around the registers and from the few registers that repeat
state. Four changes make it, in this order, each measured at the floorplan in
a trial synthesis (run record *Area recovery trials*):

1. Synthesis turns the enable of every group of two or more register bits that
   share it into an integrated clock gate (ICGx1, 0.262 um2), which removes
   the group's hold multiplexers and most of their Q inverters. A gate drives
   at most 32 register bits, so that it needs no tree of its own behind it
   (section *Clocking*). With at most 256 bits the floorplan came to 56.08%,
   and the 666 gates then needed trees that put the registers at up to 375 ps.
   The line sets' registers, which sit behind the set's own gate, get none.
2. The encoders' and decoders' own clock gates are removed, so that no codec
   register sits behind two gates in a row (section *Clocking*). In their
   place every codec register updates only while its codec works or is
   offered work (``busy`` or its job valid), the old gate's enable without
   its reset term, so synthesis folds that enable into the codec's gates and
   an idle codec clocks only its gates' clock pins. A register's reset branch
   stays outside that enable, so a reset clears it whether the codec works or
   not. The one change of behaviour is that a codec register without a reset
   no longer loads during a reset while its codec is idle, which no port can
   see, since such a register is written before it is read. With the reset
   term kept in the enable, synthesis refused the gates of 10,752 codec bits
   (55.65%), and with no enable at all the codecs ran while idle and the
   single spilled line's first beat came 10 cycles early (894 cycles).
3. Synthesis may use the kit's smallest cell sizes (``xp33``, ``xp5``,
   ``xp67``), which the flow had barred to ease routing, and maps at high
   effort. Timing repair in the layout upsizes the cells on late paths.
   Steps 1 to 3 together gave 54.12% in trial C, whose routing left no DRC
   fault and a first global route with a sixth of release 1.3's overflow.
4. Registers that only repeat the state of other registers go, each with an
   assertion in the RTL and, where it closes, a proof by induction
   (``tests/formal``). The list is in *Registers that repeat state* below.

Registers that repeat state
---------------------------

Each register below holds, in every cycle in which it is read, a value that
other registers already give. It is replaced by that value, which changes no
cycle at the ports.

=========================================== ====== ===================================================
register                                    bits   the same value, whenever it is read
=========================================== ====== ===================================================
``ingress_port.wr_data``                    128    the low half, and above it the buffered beat or
                                                   zero for an odd line's last word, because a set
                                                   takes every write in its first cycle
``segment_encoder_coder.rice_pixel`` (5)    80     ``history1`` or ``residual_pixel``, by
                                                   ``residual_valid``
``segment_decoder.s2_index``, ``s2_set``,   75     the second-stage context's own pixel index, set,
``s2_slot``, ``s2_words_some`` (5)                 slot and word flag, which hold while it is in s2
``axi_reader.job_offset``                   60     the context's issued count less its job start
``spill_index.fetch_line``, ``read_line``   16     the tail pointer less one, since one index read is
                                                   outstanding at a time
``line_sequencer.line_number``              8      the low byte of the SPILLED count, which is loaded
                                                   at the same event and reset alike
pixel counts of jobs (sequencer, encoders,  135    a job is 4 to 256 pixels in steps of 4, so the
decoders)                                          counts keep the number of beats less one
total                                       502
=========================================== ====== ===================================================

In release 1.4 (sign-off run 20, commit bc3417d) synthesis gives 66,089
cells and 21,883 registers, of which 21,877 become scan flops, with 946 clock
gates. The floorplan reaches 53.68% in the frozen outline, with 11,860.5 um2 of
standard cells:

================================================ ============ =========
class                                            um2          release
                                                              1.3
================================================ ============ =========
scan flops and the six plain flops               7,976.0      8,188.5
hold multiplexers                                289.5        2,371.9
Q inverters                                      172.3        765.8
other buffers and inverters                      164.0        217.2
other logic                                      3,009.6      3,640.7
clock gates                                      249.1        3.4
total                                            11,860.5     15,187.5
================================================ ============ =========

The hold multiplexers left are those of the line sets' registers, behind the
sets' own gates, and of 182 bits whose enable synthesis judged late.

Removing synchronous resets from data registers was considered and left out:
with the hold multiplexers gone, a reset costs one two-input gate a bit, and
only 142 bits of the 3,548 with a reset could lose theirs (the run record on
the area of release 1.3), about 12 um2.

Clocks and modes
================

========== ========================= ================== ==========================================
clock      source port               period             relation
========== ========================= ================== ==========================================
clk_isp    ``clk_isp``               943 ps (1.06 GHz)  main clock
clk_mem    ``clk_mem``               1,886 ps (530 MHz) clk_isp divided by two outside the block, rising edges aligned with every other clk_isp edge
clk_ring   ``clk_ring``              10 ns (100 MHz)    asynchronous to both
clk_scan   all three clock ports     5 ns (200 MHz)     shift mode only, one clock on every flop
========== ========================= ================== ==========================================

There are two modes, ``func`` and ``shift``, each with its own constraints.
Paths between ``clk_isp`` and ``clk_mem`` are ordinary timed paths of one
``clk_isp`` period, with no synchronizer and no exception. A value crossing from
``clk_isp`` to ``clk_mem`` is held for at least two ``clk_isp`` cycles or is a
monotonic pointer or counter. An event crossing from ``clk_mem`` to ``clk_isp``
is a toggle, a count or a pointer and never a one-cycle pulse, because
``clk_isp`` samples every ``clk_mem`` value twice. The counters from the mem
side (``lines_written``, ``lines_freed`` and the AXI error count, 16 bits, and
``slots_freed``, 17 bits) are free-running binary counters sampled directly.
Crossings to and from ``clk_ring`` use two-flop synchronizers, and multi-bit
values use a synchronized request that qualifies held data.

Resets
======

What each reset does
--------------------

Each domain has its own active-low reset port. The port is sampled by a
two-flop reset synchronizer on its own clock, so the reset is asserted and
released on a clock edge of its domain, two edges after the port. Every other
flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
one, and only control state, valid bits, counters and pointers are reset. An
asynchronous assertion would reach those flops' D inputs untimed while the
neighbours on the ports keep running, so no reset is asserted asynchronously
inside the block. Where a port must fall at once, the valid or ready output is
gated by its raw reset port where it leaves the block (see Ports).

The isp and mem domains both hold the staging pointers, the index and the line
order, so they form one reset group. Either port resets the logic of both
domains, and both are released on the same ``clk_isp`` edge, which is also a
``clk_mem`` rising edge, once both ports are high and any quiesce is done.

``rst_mem_n`` alone
    Both internal resets assert. The NoC port is reset with it (see the
    *Line-spill FIFO integration notes*), so the AXI state is cleared at once.
    Every line in the engine or in DRAM is dropped.

``rst_isp_n`` alone
    The isp logic is reset two ``clk_isp`` edges after the port falls, and the
    NoC port stays live, so the mem side first quiesces the AXI manager. While
    the reset is synchronized, a new AW or AR valid can still rise on a
    ``clk_mem`` edge within 5 cycles of the port falling, and a valid already
    high stays until its handshake. After that the writer and reader send no
    new AW or AR, complete the W data of every burst whose AW was accepted (the
    data may be anything), and take every write response and read beat still
    owed with ``m_axi_bready`` and ``m_axi_rready`` held high. Only then is the
    mem side reset. Every line in the engine or in DRAM is dropped. The quiesce
    can last as long as the longest outstanding read, hundreds of ``clk_mem``
    cycles.

``rst_ring_n`` alone
    Only the ring node and the ring side of ``config_sync`` are reset. The
    engine keeps running with the configuration in use, and ring reads return
    that configuration.

Two refilled lines that share a set are dropped with every other line by
either port. The slot masks, the claim and the sequencer's codec counts are
isp-domain state, the reader's codec counts are mem-domain state, and the group
clears both domains before it releases either.

A one-sided reset takes effect in one domain before the other, and the table
bounds what may still move in between. Nothing that moves in the window
survives, because the other domain is reset before either is released, and
both codec counts restart at zero on the same ``clk_isp`` edge, which is also
a ``clk_mem`` rising edge.

=================== ====================================== ============================================================
reset               window                                 what may still move in the window
=================== ====================================== ============================================================
``rst_isp_n`` alone isp logic: 2 ``clk_isp`` edges after   The sequencer may issue a job, and egress drain a slot, in
                    the port falls, 3 with the edge just   each of up to 3 cycles, with claims and releases among them.
                    missed. Mem logic: after the quiesce   The mem side runs on: the reader may take jobs of entries it
                                                           has loaded, a new AW or AR valid can still rise on a
                                                           ``clk_mem`` edge within 5 cycles of the port falling,
                                                           and a valid already high stays until its handshake.
``rst_mem_n`` alone mem logic: 3 ``clk_mem`` edges (6      The isp logic runs on for up to 8 ``clk_isp`` cycles after
                    ``clk_isp`` cycles) after the port     the port falls. It may issue jobs, drain slots, read refill
                    falls. Isp logic: 2 ``clk_isp`` edges  words that the mem reset has already cleared, and send beats
                    after the mem logic                    of a dropped line, which then ends without TLAST.
=================== ====================================== ============================================================

After every group reset ``config_sync`` sends the whole register image again,
and ``s_axis_tready`` stays low until the image has landed and ENABLE is 1.
Ingress then drops beats until one with TUSER = 1, so that the first line after
a reset is the start of a frame. The downstream stage abandons an open line when
it sees TUSER. When ``test_mode`` is 1, each internal reset follows its port
directly.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are gated by the isp domain's internal
reset and by the raw ``rst_isp_n``. The AXI valid and ready outputs are gated by
the mem domain's internal reset and by the raw ``rst_mem_n``. ``ring_out_valid``
is gated by the ring reset and by the raw ``rst_ring_n``. The raw ports make
these outputs low before the first clock edge of a reset. Assertion reaches a
running neighbour only through a synchronized reset, and a raw port gates an
output only where the neighbour on that port is reset by the same port.

Minimum reset length
--------------------

Clocks must run during reset. ``rst_isp_n`` and ``rst_mem_n`` must stay low for
at least 8 ``clk_mem`` cycles (16 ``clk_isp`` cycles), and ``rst_ring_n`` for at
least 4 ``clk_ring`` cycles. At power-up, hold all three reset ports low
together, with all three clocks running, for at least the minimum length of
each. Until then the configuration is undefined. The lengths come from what
each reset must clear, and in ``test_mode``, where the internal resets follow
the ports directly, the port alone must cover all of it.

============================================================================ ==================
what the isp and mem reset must clear                                        clk_isp cycles
============================================================================ ==================
port resampled into clk_isp by two flops, plus the edge just missed          3
group state register                                                         1
group hold, so that every pipeline behind a synchronous reset is cleared     8
clock gates of sets and registers opened by reset, then one gated edge       4 (2 clk_mem)
total                                                                        16
============================================================================ ==================

================================================================ =================
what the ring reset must clear                                   clk_ring cycles
================================================================ =================
ring synchronizer released by two flops                          2
a two-word ring command in flight through the node               2
total                                                            4
================================================================ =================

Configuration and status
========================

ENABLE applies at once. ENABLE = 0 stops ingress at the next line start, with
``s_axis_tready`` low before the first beat of a line, and lines already
accepted still leave. While ingress drops beats, before TUSER after a group
reset or up to the TLAST of a line closed at 1,024 beats, ENABLE = 0 takes
``s_axis_tready`` low after the next beat with TLAST, whether that line is
kept or dropped. ``SPILL_BASE`` and ``REGION_KB`` are written as shadows
and applied together by a COMMIT, which takes effect only while no line is
spilled, in DRAM or being refilled. A COMMIT at any other time is refused and
sets a status bit. The engine runs only on a region committed since the last
reset of all three domains: ENABLE applies at once in CTRL, but the engine
starts only once a COMMIT has been accepted, and the first accepted COMMIT
starts it if ENABLE is 1. Otherwise an ENABLE written with a COMMIT that is
refused, for example because it reached the engine before the configuration
image after power-on, would start the engine on the reset region at address 0,
which was never committed. A group reset alone keeps the committed region,
because the image carries it. After a ring reset alone the engine runs on, and
ENABLE written 0 and then 1 restarts it with no COMMIT. You find the registers
and their outcomes in the *Line-spill FIFO interface*, sections Register map
and Requests that meet.

An AXI error response (B or R) sets a sticky status bit and is counted. The line
keeps its length and place in the order, and the pixels of the segment whose B
or R carried the error are undefined. Read data goes to its region even when
its response is an error. A line that runs past 1,024 beats without TLAST is
closed at 1,024 beats, the beats up to the next TLAST are accepted and dropped,
and a sticky status bit is set.

Floorplan
=========

The outline is a rectangle of 1.4:1, long east-west, sized for 54% utilization
counted as standard cells, taps and macros over the core area. With about 7,500
um2 of standard cells and 10,960 um2 of macros (seven 256x128 at 16.72 x 84 um,
four 128x64 at 8.36 x 33.6 um), the core is about 34,200 um2, near 219 x 156
um. The outline is fixed at RTL freeze from the synthesized area with scan
flops.

RTL freeze
----------

The RTL is frozen at commit c33a262. Its synthesis gave 73,273 cells and
18,001 scan flops, 12,061.5 um2 of standard cells with 10,954.9 um2 of macros,
and the outline was fixed from that area at 54% utilization and 1.4:1 (sign-off
run 07):

============ ============================ ============
outline      width x height               area
============ ============================ ============
core         245.322 x 174.960 um         42,921 um2
die          249.642 x 179.280 um         44,756 um2
============ ============================ ============

The floorplan counts 7,771 taps and reaches 54.15% utilization. After freeze an
RTL change needs a reason from a report, a review or a failing test.

One change followed, at commit 78a04d2: the refill's lead-based credit, aligned
bursts and pair order, and the encoders' deeper packer queue, because the goal
on the line rate under uneven compression failed (*Line-spill FIFO design
review*, S1). Its synthesis gives 75,650 cells and 18,503 scan flops, and the
floorplan reaches 54.99% utilization in the same outline (run 09).

Release 1.1 changes the RTL again, for the same failing goals: five codecs,
the segment and job counts that rotate the codecs across lines, spill regions
of 16 words with write bursts of up to 8 beats, the egress queue of 16 beats,
the ENABLE rule for a refused COMMIT, and pairs 2 and 3 of the pair order kept
in order. The die stays at the frozen 44,756 um2. The floorplan check bounds
the utilization of the frozen outline by a routability figure rather than by
the sizing target: up to 62% at the floorplan, which the five-codec prototype
(run record *Run 10: five codecs, prototype*, 61.22%) and the release (run record *Sign-off of release 1.1*, 61.36%) placed with no
global-route overflow and 0.9% of the die above full capacity.

Release 1.2 changes the RTL for the goal that release 1.1 left open
(``bench_uneven_alt_line_cycles``) and review rows F2 and F7: the slot
hand-over of refill sets, segment-order decoding, the head line's blocks and
the decoder write that waits for an egress read. It adds 998 cells and 61
registers, and the floorplan reaches 61.44% in the same outline, under the
bound of 62% (sign-off run 12).

Release 1.3 adds the register PEAK_BACKLOG as a functional ECO on the final
layout of release 1.2, which stays frozen with its RTL, constraints and flow
scripts (section *Functional ECO*). Release 1.4 carries the same function in
its RTL and is built from synthesis again.

The seven tall macros stand in one row along the north edge, in R0 and MY only,
because their pins lie on one vertical edge on M4. Each set's two macros face
each other across a channel of about 12 um that holds the set's write and read
registers. From west to east the row is set 0, set 1, a gap of about 20 um at
mid-edge where the clocks enter and the ring node sits, the index, and set 2.
The staging macros stand along the south edge inside the AXI pin span, the
spill pair west of center and the refill pair east of center, with their pins
facing the logic. The encoders fill the south-west between the ingress side and
the spill pair. The decoders fill the south-east beside the refill pair, so that
their pointer loop stays next to the macros that feed it. No unit is fenced:
the placer puts the fifth encoder and the fifth decoder by their connections,
beside the other four of their kind. The AXI manager sits
at the south center. Macros have a 2 um halo, and the channels at the mouths of
the macro row get soft blockages so that the placer leaves them free.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The macro row blocks M4 beside it, so the west and east pins lie in the
south band below the row. Signal routing uses M1 to M7.

Functional ECO
==============

Release 1.4 folds PEAK_BACKLOG into the RTL: the patch below is applied to
``rtl/``, and the ECO stage, its patch, its bench patch and its sign-off
configuration are retired, because they rebuild only on release 1.2's RTL.
Release 1.3 is rebuilt from its own commit, c816457, with ``make signoff``.
The rest of this section describes release 1.3 as it was built.

Release 1.3 adds PEAK_BACKLOG (*Line-spill FIFO interface*, section
PEAK_BACKLOG) by a functional ECO on release 1.2's final layout, which make
rebuilds from the frozen RTL, constraints and flow scripts. The RTL change is
the patch ``eco/rtl.patch``, which make applies to a copy of the sources. It
brings the sequencer's 10-bit backlog count out to ``config_sync`` and adds 72
registers there:

================================================ ========= ==========
registers                                        clock     bits
================================================ ========= ==========
largest backlog since the last snapshot          clk_isp   10
largest backlog since the group reset            clk_isp   10
group reset seen since the last snapshot         clk_isp   1
snapshot copies of the backlog and both largest  clk_isp   31
PEAK_BACKLOG and the last snapshot's backlog     clk_ring  20
================================================ ========= ==========

The ring word's bits 9:0 take PEAK_BACKLOG at address 0x0B, so the ten ring
registers that hold them get a new next state. Bits 15:10 read 0 there, as at
every unmapped address before, so their logic is unchanged.

The ECO stage synthesizes the patched copy, then edits the routed database:

1. It copies the fan-in cones of the 72 new registers and the 10 changed ones
   from the new netlist, back to registers, ports and macros of the start
   layout, as new cells and nets. A port is joined behind its input buffer.
2. It rewires the changed registers to their new cones and sweeps the gates
   that then drive nothing, back along their inputs.
3. It places each new cell at the mean of the cells it connects to and
   legalizes with every start cell locked, which stays so to the end, because
   timing repair legalizes what it touches and otherwise moved 20 start cells
   by a site.
4. Each new flop is a scan flop, put into the chain of the nearest start flop
   on the same ungated clock whose chain has fewer than 280 flops, ahead of that
   flop and on its clock leaf. The longest chain grows from 277 to 280 flops.
5. It repairs design rules, setup and hold (to 10 ps) with the start cells
   left as they are, so that none is resized, routes the changed nets incrementally, checks
   the antennas, fills, and writes the layout, netlist, constraints and
   parasitics.

The ECO's own sign-off goals bound what the stage may change. The cones hold
726 gates and 72 flops, 798 cells in all, and the old cones of the ten ring
bits leave 112 gates that drive nothing. Each ceiling is the patch's own count
with a quarter added, for repair buffers and a different synthesis of the
same patch:

=================== ======================================================== =======
figure              derivation                                               ceiling
=================== ======================================================== =======
cells_moved         every start cell is locked                               0
cells_resized       start cells are left as they are in repair               0
cells_added         798 cone cells and 25% for repair buffers                1,000
cells_removed       112 swept gates and 25%                                  140
nets_rerouted       1,099 nets the patch makes or joins, as many again for   2,750
                    neighbours the router detours, and 25%
=================== ======================================================== =======

The new netlist's cones reach 301 nets of the start layout, so the patch
makes or joins 1,099 nets. Sign-off counted 1,996 nets rerouted in the first
run of the ECO, because the router also moves wires of neighbouring nets, and
read +33.2 ps of setup and +3.9 ps of hold, 1.7 ps below the stage's own
extraction. The stage therefore repairs hold to 10 ps, so that the layout
keeps about the +9.7 ps of release 1.2 for the top. It then reports 964 cells
added, 112 removed and 1,539 nets routed again, with +30.6 ps of setup at the
slow corner and +10.0 ps of hold at the fast corner.

In the release 1.3 sign-off (run 17, commit c816457), sign-off's frozen
figures were 964 cells added, 112 removed, none resized or moved and 1,995
nets rerouted, each inside its ceiling, with +35.7 ps of setup at the slow
corner and +9.7 ps of hold at the fast corner, on the same endpoint as in
release 1.2.

Clock trees
===========

The three clock ports enter at the north mid-edge. The ``clk_isp`` tree reaches
the isp-side flops and the isp-side pins of the six set macros and four staging
macros. The ``clk_mem`` tree reaches the mem-side flops, the index macro and the
mem-side pins of the staging macros. The two trees hold about 22,100 flops
between them (section *Size*). Since release 1.4 most flops hang below
one of about 950 clock gates, which are the trees' sinks. Flops and clock buffers are LVT, because an
RVT tree of this span comes to about 370 ps. Both trees are built from strong
buffers with clock wires estimated on M5.

=========================================================== ======== =========
figure                                                      plan     limit
=========================================================== ======== =========
insertion delay, clk_isp and clk_mem                        335 ps   350 ps
skew within clk_isp and within clk_mem                      60 ps    80 ps
clk_mem tree against clk_isp tree at crossing flops and
staging-macro pins                                          40 ps    80 ps
=========================================================== ======== =========

The set and index macros are clocked 30 ps ahead of the mean arrival of their
registers, within 10 ps, to cut the hold buffers on their 50 ps input hold.
Their clock pins are taken off the tree builder's macro tree and hung on the
register tree afterwards, each group by a branch of its own that is padded and
sized where no level of the tree meets the target, and the tree stage fails
when a set or index macro lands outside the window. The clock gate of each
line set is placed beside the clock pins of its two macros and fixed before
the tree is built, because from among its registers, 60 to 85 um away, the
gated branch alone arrives later than the target. The read paths out of these
macros do not need the early clock: they keep over 500 ps of setup slack at
the slow corner (563.5 ps in the tree stage of run 09), so the lead
serves the input hold only. The window is held at the tree stage, against
the tree's estimate of the wires. Extracted, run 09 measured leads of 12.7 ps
(index) to 26.1 ps at the slow corner, so after routing the leads come out a
few ps to 17 ps short of the plan. The staging macros are hung at the mean of their
clock, because their branches leave the tree high up and the extracted wires
bring them about 25 ps earlier than the tree's estimate. Clock nets are routed on M5 to M7 with double
spacing on trunks.

Since release 1.4 synthesis gates the clocks of the register groups that
share an enable, about 950 gates of at most 32 register bits each (section
*Area budget*). Each gate is a sink of the register tree. The tree stage
sizes each gate by its load, and most gates drive their flops directly, so
they add one gate delay and take away the last buffer level, while the rest
get one buffer level behind them. The
codecs' own gates are removed so that no codec register sits behind two
gates. The line sets keep their gates, because those gate the macros' clocks
too, and synthesis adds none behind them, so the set registers keep their
hold multiplexers. With gates there as well, the set's branch, which leaves
the tree at the macros' clock pins, grew to 276 ps behind the set gate and
every register tree followed it to 376 ps (run record *Area recovery
trials*, trial I). Without them the clock tree stage measured clk_isp
registers at 301 to 330 ps and clk_mem registers at 300 to 323 ps (trial P).
The clock tree stage sizes every gate up to ICGx3 before it builds the
trees: an ICGx1 with 32 flops behind it was the slowest level, and on run
20's placement the sizing took the latest clk_isp register from 376.6 to
324.1 ps at that stage. The tree's leaves aim at a slew of 50 ps at the slow
corner. The libraries' own aim of 37.5 ps cut the leaves into clusters of 16
registers on average and gave paths of 7 to 8 cells, and on one placement the
latest clk_isp register came at 362.6 ps at the tree stage, against 332.4 ps
with the 50 ps aim (run record *Release 1.5*). Sign-off allows 60 ps at a
clock pin at the typical corner. Setup into a gate's enable is timed to the gate's own
clock pin, which is about one buffer level earlier than its flops, and the
flow repairs it as any other path.

Skew, insertion delay and tree balance are measured by the project's own
clock script, because sign-off counts only the registers.

Power grid
==========

M1 and M2 carry the rails, M5 and M6 carry straps across the core, and macro
grids join the macros' M4 pins on M5. M8 and M9 carry power from above, and the
M9 straps are the block's supply pins. The static IR-drop limit is 3% per rail,
analysed with 3.0 mW for each 256x128 macro and 1.5 mW for each 128x64 macro
(both estimates). The block is one level, so the 3% is its own share, and the
drop above the M9 pins is the SoC's.

Test
====

Every flop except those of the reset synchronizers is a scan flop. Chains mix
``clk_isp`` and ``clk_mem`` flops with a lockup latch at each change of tree,
and ``clk_ring`` flops form their own chains. Chains are stitched by location
after the first global placement, and no chain ends on a synchronizer's first
stage. Every clock gate takes its test enable from ``scan_en``: the line
sets' gates in the RTL, and the gates that synthesis adds, whose test enable
it ties low, by the scan swap after the floorplan. The scan-shift simulation
shifts through every gated flop. ASAP7 scan flops have only QN, so the chains invert, and the
shift simulation allows for it. ``scan_out`` is tied to 0 in the RTL because the
chains are stitched in the layout.

Budgets
=======

================================== ============================ =====================================
budget                             limit                        plan
================================== ============================ =====================================
setup, SS 0.63 V 100 C, 5% OCV     0 ps slack                   within 5% of the period at placement, closed after routing
hold, SS and FF                    0 ps slack                   macro inputs by useful skew, crossings by tree balance
setup uncertainty, clk_isp         28 ps                        as the limit
setup uncertainty, clk_mem         57 ps                        as the limit
setup uncertainty, clk_ring        300 ps                       as the limit
hold uncertainty                   8 ps                         as the limit
hold buffers                       10% of standard-cell area    7%, about 1,000 um2, scan-shift paths included
SLVT cells                         32% of cells                 SLVT only on paths that need it
================================== ============================ =====================================

The ECO after routing repairs hold to a margin of 5 ps in both modes at both
corners. The margin comes on top of the 8 ps hold uncertainty that the SDC
gives every clock, which sign-off counts as well. Sign-off has read hold
within 0.2 ps of the flow's final timing, so the margin covers the difference
between the two analyses, and a larger one would only add hold buffers to the
routed design.

Protocol models
===============

Line ordering through the sets, the index and two independent AXI channels is a
main job of the block, so the protocol was model-checked in Murphi before the
sequencer's RTL was written. Run ``make model`` to check both models, and
``model/run_models.sh faults`` to see each seeded fault fail with its own
message. Each model must finish in under five minutes on four threads, and
the checker is Rumur (Debian's ``rumur`` package).

The message model has every unit as a process and every link as a message, with
both AXI channels (AW, W and B, and AR and R, one ID, in order per channel) and
the three resets at any step. A message that a state does not expect is an
error. It checks ownership (no set, set slot, DRAM slot or index entry written
by two owners or read before it is written), data (each segment's content,
modelled as a tag, reaches egress unchanged), order (lines leave in arrival
order), deadlock freedom (once resets stop, the line that the sink expects next
always leaves, which also ends every quiesce), and that after a reset no stale line
leaves and the AXI port owes nothing.

The pipeline model steps the sequencer and the sets one ``clk_isp`` cycle at
a time, with free upstream, downstream, encoder, DRAM and decoder timing, and
only the stalls and bypasses described above (the pass-through bypass, the
segment-full and drained masks and the slot hand-over). It checks the same
properties at cycle level, and for the hand-over it checks that no decoder
writes a slot that still holds a segment egress has not read, that a slot
counts as drained only once egress has read it, and that from every state
egress can move the head line on.

========== ========== ========= ======= ===========================================================
model      states     time      result  size
========== ========== ========= ======= ===========================================================
message    7,767,624  122 s     pass    3 sets, 3 segments a line, 2 encoders, 2 decoders of 2
                                        contexts (so the codec count runs on across lines, as
                                        the RTL's count from reset does), 2-entry index, 6 DRAM
                                        slots, 1 burst outstanding per AXI direction, 1-beat
                                        write bursts, line tags modulo 3 with TUSER on every
                                        third line, resets at any step until a ghost switch
                                        stops them
pipeline   1,025,385  112 s     pass    3 sets, lines of 2 one-word segments (4 beats) and
                                        spilled lines of 1 segment, one at a time, 2-entry
                                        index, 2 lines behind the staging, 2 decoder jobs in
                                        flight, 2 refilled lines decoded at once
seeded     16 faults  0 to 51 s fail    each fault fails with its own message, and the refill that
faults                                  waits for the spill role fails the liveness check
========== ========== ========= ======= ===========================================================

Findings
--------

The models led to these rules, which the RTL follows.

* The backlog can exceed the index lines in use. The reader frees an index line
  as soon as every read of the line has returned, while the line stays in the
  backlog until its refill into a set is complete, and its data can wait in the
  descriptor FIFO and the refill blocks while new lines spill. The backlog
  is at most 256 index lines plus 4 descriptors plus one segment in each of the
  128 refill words and in each of the 30 decoder word slots (three for each of
  ten contexts), 418 lines, so its counter needs at least 9 bits and must
  never wrap.
* A spilled line start and a refill completion fall in one cycle. The backlog
  counter applies both changes.
* Encoder jobs are dispatched from a count of spilled segments written and not
  yet sent, not from the segment-full mask alone, because a slot stays full
  after its job is sent until its encoder releases it.
* Ingress checks the segment-full mask before writing a spill slot and stalls
  while the slot is full.
* A keep decision and the creation of a spill set need an empty backlog, and a
  refill start needs a line in DRAM, so at most one free set is given out per
  cycle and a single allocator serves all three.
* At a kept line start with an empty backlog the spill set is released, and it
  is always empty then. It may take the line that releases it.
* A refill goes into a free set or claims the set egress is reading, never the
  spill set, which is never free while the backlog is not empty. Waiting for
  the spill role to end before refilling deadlocks.
* The claim rule alone does not keep the decoders to two refilled lines.
  Egress can read line n while a segment of it is still being decoded, line
  n + 1 can wait in the other set with a job outstanding, and line n + 2 can
  then claim egress's set, so three refilled lines are incomplete at once. With
  no limit on this the model's ownership, data, order and progress checks still
  pass (1,134,353 states), so the RTL has none, and the store holds at most three
  refilled lines (Slot hand-over). The model of ``make model`` keeps the limit
  of two, which keeps it under five minutes.
* Because jobs are issued in segment order, the job of a next line for a slot
  past the end of a short set's line follows the jobs for the earlier slots,
  which wait for egress to drain them.
* The set keeps a decoded segment's segment-full bit from the decoder's write
  until egress drains the slot, across the release that makes the next line the
  set's line. Clearing the mask at that release loses the segments that the
  next line has already completed, and egress then waits for them forever.
* Egress takes a bypass beat only when it is exactly the beat its pointer needs.
* Index lines and DRAM slots are freed only after the reads of a refill have
  returned, and a line's index entry is written only after its write responses.
* The reader and each decoder count jobs the same way and are reset together,
  and the reader holds an AR until the context has credit.
* A quiesce completes the W data of every burst whose AW was accepted, not only
  of bursts whose first W beat has left.
* Ingress drops beats until TUSER after every group reset. Without it, a reset
  while upstream is in mid-line joins parts of two lines.
* The line-record FIFO between the sequencer and the writer can be full at a
  spilled line's first or last beat, and ingress then stalls.

Decisions made in the models
----------------------------

* Index lines in use count from a spilled line's first beat until
  ``lines_freed`` counts it. Slots are allocated at the line's TLAST and checked
  at its first beat.
* The index position of a spilled line is taken at its first beat and advanced
  at its TLAST. Encoder jobs carry it from a second pointer that advances after
  each line's last segment.
* A set holding a pass-through line counts as waiting from the line's first
  beat.
* Decoder jobs are issued in line and segment order as soon as a decoder is
  free and, for a next line, its slot. The pipeline model keeps two jobs in
  flight, and they may complete in either order.
* Egress drains a slot of a refill set when its read is accepted, and
  releases the set once the read of the line's last word has returned, or when
  the last beat leaves through the bypass.
* The model lets a claim and the release of the claimed set fall in one cycle,
  and the release then sees the claim. In the RTL a set is claimed only while
  egress has not finished its line, so the two never meet.
* In the message model a reset can come at any step until a ghost switch stops
  the resets for good, and the liveness properties are asked only after it.
* During the quiesce after ``rst_isp_n`` alone, read data still taken from the
  NoC is dropped.

What the models leave out
-------------------------

* Lines of more than two segments in the pipeline model and of other than three
  segments in the message model, short pass-through lines, more than one short
  line in the engine at a time, the forced close at 1,024 beats and slot wrap
  inside a line. These are left to the testbench runs ``short`` and
  ``ring_wrap``.
* AXI error responses, more than one outstanding burst per direction, 16-beat
  write bursts, and the shared refill blocks with their lead-based credit, pair
  order and reserve (a region holds one segment in the model). The credit's
  progress argument under "Staging regions and read-burst credit" is reasoned,
  not model-checked, and the testbench runs exercise it.
* More than two decoder jobs in flight and more than two refilled lines
  decoded at once (the limit-free variant passed once, as above).
* The windows of the one-sided resets, which the table under Resets gives by
  reasoning. The message model applies each reset to its domain in one step.
* In the message model, the slot hand-over: a refill there goes only into a
  free set, and the claim, the drained mask and the next line are checked in
  the pipeline model only.
* Compared with the message model of release 1.1 (35,755,768 states, 803 s),
  the message model no longer covers a quiesce in the middle of a write burst
  (bursts are one beat), tags modulo 3 let a line that overtakes others show
  only as a later mismatch, and frames are three lines long.
* ENABLE, COMMIT, the register ring and the wait for the configuration image.
* In the message model, the encoders take their jobs in strict order with no
  job register, and counters from the mem side are seen at once.
* In the pipeline model a segment is one word, so a read and a write meet on
  one macro only where both address one slot, which only a faulty sequencer
  lets happen. The write-wins rule, and the decoder write that waits a cycle
  for an egress read, are left to the testbench. The pipeline model has no
  resets, one encoder read in flight and one decoder write a cycle, and does
  not measure the pass-through latency.

Testbench cases from the models
-------------------------------

Each counterexample that the models produced is a testbench case.

==== ============ ==================================================
case run          scenario
==== ============ ==================================================
M1   short        downstream stalled while many short lines spill and come back with no set free, so refilled lines wait in the descriptor FIFO and regions
M2   backpressure a spilled line's first beat in the cycle of a refill's last segment
M3   backpressure AXI write channel held back so the encoders stop reading the spill set, while upstream keeps sending
M4   passthrough  downstream not ready for one cycle at each beat position in pass-through
M5   backpressure downstream released after a spill so sets free while DRAM holds lines
M6   ring_wrap    minimum region (16 KB) with long read latency, lines spilling while a refill's reads are outstanding
M7   workload     read data for line n+1 arriving before the decoders finish line n
M8   backpressure downstream resumes while upstream keeps sending and the spill set still holds its role
M9   workload     long read latency and slow decoders, so a context's lead is at its target when the next read could go
M10  backpressure last write response of a line delayed while the reader is idle
M11  reset_isp    ``rst_isp_n`` after an AW is accepted and before its first W beat
M12  reset_mem    ``rst_mem_n`` while upstream is in mid-line, upstream continuing
M13  short        egress reads a refilled line whose last segment is still decoding while a one-segment refilled line waits in the other set with its job outstanding, and the next DRAM line becomes ready
M14  backpressure egress takes a refilled line whose segments are all complete, and the next DRAM line claims the set before egress has read slot 0
M15  backpressure egress reads slot 0 of a refilled line whose slot 1 is already complete while the next line waits for slot 1
M16  short        a one-segment next line completes its segment before egress releases the set it claimed
M17  passthrough  a DRAM line becomes ready while egress releases a pass-through set
M18  backpressure a refilled line becomes ready while the set egress reads already has a next line and the other set holds the line after it
M19  backpressure a spilled line's last beat enters the spill set in the cycle a refill starts
==== ============ ==================================================

Cases M13 to M19 are listed against the runs whose traffic produces such
states (short lines between full lines, egress held inside shared sets, the
return to pass-through). Run ``tb/run_bench.sh --scenarios`` to confirm that
each run reaches its cases. It builds the bench with a probe bound into the
line sequencer, which counts the ``clk_isp`` cycles in which the RTL stands in
each case's state, and fails where a case is not reached. Because jobs are
issued in segment order, the RTL's form of M15 is a next line that waits for
the slot egress is reading while the slot after it is already complete.
M19, the last beat of a spilled line entering the spill set in the cycle
that a refill starts, is reached by a directed phase sweep at the end of the
backpressure run. In each of its 16 steps two held lines of 64 beats make the
next two lines spill, and once the first of them has been read back, egress
opens and the last beat of the second is taken one cycle later than in the
step before (41 to 56 cycles after egress opens), so that one step meets the
refill that starts when egress releases the first set. The counts below come
from the scenario runs of the working tree.

==== ============ ==========
case run          cycles
==== ============ ==========
M13  short        4
M14  backpressure 27
M15  backpressure 30,070
M16  short        3
M17  passthrough  3
M18  backpressure 18,440
M19  backpressure 1
==== ============ ==========
