=============================
Line-spill FIFO design review
=============================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. Rows R1 to
R14 come from that review and rows S1 to S4 from a second reading of the fixed
plan. Each row gives the failing case, its severity, the fix or the reason for
none, and the testbench run or flow run that covers it. A later change to the
architecture is reviewed the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - ``rst_mem_n`` alone in mid-spill clears the mem-side staging pointers and the index while the isp side keeps its own, so stale words go to DRAM and egress waits for lines listed as in DRAM. A reset after 7 of 16 write beats leaves the NoC owed 9 beats, and their response is later counted for a new burst.
     - The isp and mem domains form one reset group released on an aligned edge. ``rst_mem_n`` is asserted with the NoC port's reset. ``rst_isp_n`` alone quiesces the AXI manager before its state is cleared.
     - runs reset_isp, reset_mem and reset_all at the minimum length, with a transfer in the first cycle after release, and the message model with a reset at every step
   * - R2
     - serious
     - With the store empty, beat 0 is accepted and upstream pauses 20 cycles. The word waits for beat 1, so beat 0 leaves about 27 cycles after it arrived.
     - Egress takes beats from a bypass register beside the input register while it has caught up and reads the set when it stalls.
     - run passthrough with a gap after every even beat and random gaps, and the pipeline model
   * - R3
     - serious
     - Codes of up to 32 bits allow 8,192 bits, exactly 64 words, which wraps the 6-bit size field to 0 and loses the segment.
     - The unary part is limited to 15, so no code exceeds 31 bits and a segment is at most 62 words.
     - run escape with an all-escape segment and a 4,096-pixel line of them
   * - R4
     - serious
     - 16-beat read bursts into 16-word refill regions wait for an empty region, and at a 100-cycle read latency a context runs at about 62% of the line rate.
     - 4-beat read bursts sent on credit when the region has room.
     - run workload at a read latency of 100 clk_mem cycles, line cycles at most 1,024
   * - R5
     - serious
     - After a group reset with ``rst_ring_n`` held, the engine's configuration returns to its reset values while the ring still reads the programmed base, so the next spill goes to the default address. A live base write sends refill reads to the new base.
     - ``config_sync`` sends the whole image after every group reset and the engine waits for it. Base and size change only while no line is in DRAM, and other writes are refused.
     - runs reset_isp, reset_mem and reset_all read the configuration back and spill, and run config writes the base during a backlog
   * - R6
     - serious
     - An RVT clock tree of this span comes to 360 to 380 ps, over the 350 ps limit.
     - LVT flops and clock buffers, strong buffers, clock wires estimated on M5, macro clock pins hung on the register tree.
     - flow run of the clock tree, with the project's clock script and the SLVT share script
   * - R7
     - minor
     - The hold-buffer budget (6%, about 450 um2) does not fit a cell table that gives 3,500 cells to tree, hold and repair buffers.
     - Buffer line re-derived at 7,500 cells, total 54,000 with four codecs, scan-shift paths included.
     - hold-buffer area script after each tree build and after routing
   * - R8
     - minor
     - A one-cycle ``clk_mem`` pulse is sampled on two ``clk_isp`` edges and an error response is counted twice.
     - Events from ``clk_mem`` to ``clk_isp`` cross as toggles, counts or pointers.
     - run axi_error checks ERR_COUNT exactly
   * - R9
     - minor
     - With synchronous resets, valid outputs keep their old value until the first clock edge and are unknown at power-on.
     - Every valid and ready output is also gated by its raw reset port.
     - four-state simulation after reset, and run reset_all
   * - R10
     - minor
     - A base such as ...F00 makes a 16-beat write burst cross a 4 KB boundary.
     - The base register holds address bits 39 to 10, so slots are aligned to 1 KB.
     - every run checks each burst against the 4 KB rule, and run ring_wrap wraps the region
   * - R11
     - minor
     - A line with no TLAST overwrites its own start in the set and its 10-bit length wraps.
     - The line is closed at 1,024 beats, beats to the next TLAST are dropped, and a status bit is set.
     - run short with a missing TLAST
   * - R12
     - minor
     - One-beat lines arriving every cycle fill two sets and spill with no downstream stall.
     - None. The behaviour is correct, costs only DRAM traffic, and the throughput target covers full lines.
     - run short checks order and data
   * - R13
     - minor
     - The IR-drop limit is divided between levels of a hierarchy, and the plan gives the block all of it.
     - None. The block is built flat as one level, and the 3% is its own share.
     - flow run of the sign-off IR check
   * - R14
     - minor
     - Four codecs run at exactly the line rate, so an idle cycle at each segment change is never regained within a frame.
     - Codecs move between segments with no idle cycle.
     - run workload, line cycles at most 1,024
   * - S1
     - serious
     - Refill misses the line rate when compression varies along the line. With segments 0 to 3 at 40 words, the rest at 20, and a 100-cycle read latency, a 16-word region covers only 77 cycles.
     - The 128 refill words are shared as 32 blocks. A first fix with a cap per context by segment size took the case from 1,117 to 1,085 cycles a line. The refill now keeps each context's lead of words at a target from its segment size, aligns read bursts to the blocks, serves the context furthest below its target, and decodes each line in a pair order that evens its two waves. The encoders' packer queue was deepened for a spill-side loss found on the way. Measured over 64 lines at a read latency of 100, S1 is now 1,024.5 cycles a line (sign-off run 09), and it holds 1,024 at 80. The miss at 100 stays open (the run record *Line rate under uneven compression* gives the attempts).
     - runs uneven, uneven_end and uneven_alt, sign-off goals bench_uneven_line_cycles and the two new patterns
   * - S2
     - serious
     - After a reset in mid-line, the rest of one line and the start of the next are joined into one line.
     - Ingress drops beats until TUSER after a group reset, and the downstream stage abandons an open line on TUSER.
     - run reset_mem
   * - S3
     - serious
     - An asynchronous reset assertion gating a port would change it between edges while the neighbour on that port keeps running.
     - Every reset synchronizer asserts and releases on its clock edge, so no reset reaches running logic between edges. A raw port gates an output only where the neighbour is reset too.
     - run reset_mem; unit test test_reset_group; sign-off crossings
   * - S4
     - serious
     - A spill between the writes of BASE_LO and BASE_HI uses a base made of one old and one new half.
     - Shadow registers applied together by COMMIT.
     - run config

Review of the refill credit change
----------------------------------

The change to the refill credit and order was reviewed before the RTL changed,
by a reader who had only the requirements and the changed specification and
worked concrete lines through it. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - C1
     - error
     - The pair order keeps both segments of a pair on one decoder only for ``CODECS`` = 4.
     - The specification defines the pair order for four codecs only, the count built.
   * - C2
     - error
     - After a line of 12 or 6 segments the decoders' job counts differ, so the contexts of later full lines start half a line apart and the words that run together no longer follow the waves (up to 225 words at once).
     - Left open and listed. The throughput target covers full lines, and a reset realigns the counts. Run ``short`` covers the function only.
   * - C3
     - error
     - The bound of 61 words between the waves holds only for full lines.
     - The specification says so.
   * - C4
     - error
     - Egress drains a refilled set only once it is complete, against the role table and the words "behind them".
     - The role table and the text are corrected. Run ``workload`` holds 1,024.0 cycles a line with the two sets taking turns.
   * - C5
     - error
     - While a context fetches its next job the larger of the two targets holds, so the targets peak at the change of jobs (124 for S1 in pair order, not 110).
     - The budget table gives the peak. It is the cause of the remaining S1 miss.
   * - C6
     - error
     - The occupied column left out the words above the target.
     - Corrected to 3 words a context on top of the targets.
   * - C7
     - editorial
     - The worst-line figures did not follow exactly.
     - The row gives ranges.
   * - C8
     - error
     - The class of lines was stated loosely, and S1 was said to be covered and to miss.
     - Rewritten from the measured runs: 100 cycles for even lines up to 78%, 80 cycles for lines like S1. The requirement's 80% at 100 cycles stays open.
   * - C9
     - error
     - ``ref_words_avail`` could need 32.
     - It saturates at 31, which the specification now says.
   * - C10
     - ambiguity
     - A 62-word segment reaches the eight-block limit before its target.
     - Stated, with the 107 cycles it covers.
   * - C11
     - ambiguity
     - A block can hold the end of one job and the start of the next, so the progress argument's reasons were wrong.
     - Wording and argument corrected.
   * - C12
     - ambiguity
     - Urgency is counted in words, and a context refused by the reserve might block the pick.
     - A context requests only with credit, so a refused one is passed over. Words are kept as the measure.
   * - C13
     - error
     - A packer word can wait 7 cycles at a segment end, and four 62-word segments coded together overfill the spill regions.
     - The bench runs show no coder stall. The spill-side limit for such lines is stated in the class of lines and left open.
   * - C14
     - ambiguity
     - One AXI ID or one per context, and no bound on reads in flight.
     - The manager has one ID, and at most 32 bursts are in flight.
   * - C15
     - error
     - The protocol models do not check the shared-block credit.
     - Listed under what the models leave out. The testbench runs exercise it.
   * - C16
     - editorial
     - Wording of a first burst that also ends its segment, and ties in the pick.
     - Corrected.
   * - C17
     - editorial
     - Refill regions still named in several places.
     - Corrected.
   * - C18
     - ambiguity
     - Whether positions past a short line's last segment are jobs.
     - They are not, which the specification now says.

Review of the five-codec change
-------------------------------

The change to five codecs (release 1.1) was reviewed before its RTL landed, by
a reader who had only the requirements, the changed specification and the
interface, and who worked S1, the line with large segments 12 to 15, the change
of jobs, a short line followed by full lines, escapes on all five encoders,
resets in mid-traffic, the 80% worst line and ENABLE with a refused COMMIT
through them. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - F1
     - error
     - The line rate at a read latency of 100 is not shown: every budget row is over the 128-word stage, and the measured table was still empty.
     - Closed. The measured table in Read-latency coverage gives each pattern at read latencies of 80 to 160 on the release 1.2 RTL; every pattern holds 1,024.0 at 100.
   * - F2
     - error
     - The decoders have no headroom across lines, since two rounds of a line take exactly 1,024 ``clk_isp`` cycles whatever the codec count, so "25% above the line rate" holds only for the encoders.
     - Closed in release 1.2. The next refilled line claims the set egress is reading and writes each slot once egress has drained it (specification, Slot hand-over), so the decoders run up to a line ahead of egress. Bench runs workload and uneven hold every pattern at 1,024.0 at a read latency of 100, and all but the worst line up to 110 (Read-latency coverage, run record *Sign-off of release 1.2*).
   * - F3
     - error
     - Round 1 asks 0.98 to 1.29 beats a ``clk_mem`` cycle of the read channel, against the 20% left in the AXI bandwidth section.
     - Fixed in the specification: the AXI bandwidth section now gives the read channel per round (round 1 asks 0.95 to 1.29 beats a ``clk_mem`` cycle, round 2 0.32 to 0.63).
   * - F4
     - error
     - The stated worst case is not the worst: five 62-word segments at 80% load round 1 more.
     - Closed. An exact search of the coder's state (``scripts/segment_bound.py``) shows a segment codes to at most 40 words, 39 after the bench's tag, so 62 cannot be reached (Segment code). The worst line uses 39-word segments generated by the search (``tb/worst_segment.svh``), and sign-off goal bench_worst_line_cycles measures it.
   * - F5
     - error
     - The pair order evens positions 0 to 7 against 8 to 15, not the rounds (0 to 9 against 10 to 15); for the end pattern segment order is better on words.
     - Superseded in release 1.2: lines are decoded in segment order, since the rounds that the pair order evened are gone.
   * - F6
     - error
     - A full line after a short line can stall egress, for example a 6-segment line followed by S1.
     - Closed. The bench's after_short run is a sign-off goal and measures 1,024.0 at read latencies up to 120 (run record *Sign-off of release 1.1*).
   * - F7
     - error
     - Contexts can park blocks for next-line jobs that cannot start until a set frees, and round 2 then goes short.
     - Closed in release 1.2. No job waits for a set any more, only for its slot, and a later line's job that waits for its slot may hold no more than its two reserved blocks; the head line and started jobs use the blocks above the reserves (Staging regions and read-burst credit). Measured: the strict cap on every later-line job cost S1 1,037.0 and the worst line 1,032.2 at 100, the kept rule holds all at 1,024.0 (run record *Sign-off of release 1.2*).
   * - F8
     - error
     - "The last burst carries the rest" gives up to 14 beats for a 62-word segment, against the 8-beat limit.
     - Fixed in the specification: once the record has arrived the rest of a segment goes in bursts of up to 8 words, as the RTL does.
   * - F9
     - ambiguity
     - Five shared resources are missing from the interface's table of requests that meet.
     - Closed. The interface's table of requests that meet gives the decoder writes, the encoder reads of the spill set, the spill stage's write port, the writer's regions, the refill stage's read port, the refill blocks and AR channel, and a set's slot shared by two refilled lines.
   * - F10
     - ambiguity
     - The counts that assign codecs are kept separately by the reader and the sequencer with no check.
     - Open as a design point. The bench checks every AXI read against the specification's count and segment order, and its self-test fails on an exchanged pair (``tb/run_bench.sh --self-test``); no check in the RTL compares the two counts.
   * - F11
     - ambiguity
     - The windows before a one-sided reset takes effect are not bounded for the new counts.
     - Closed. The specification's Resets section bounds what may move before a one-sided reset takes effect, for the codec counts and the slot ring, and bench runs reset_isp and reset_mem reset each port alone at the minimum length while two lines share a set, with an access in the first cycle after.
   * - F12
     - error
     - Dropping ENABLE with a refused COMMIT contradicts the write reply, and ENABLE without any COMMIT would still start the engine at address 0.
     - Fixed in the specification: the engine runs only on a region committed since the ring reset, and ENABLE itself always applies in CTRL.
   * - F13
     - error
     - The size table and the rule for choosing ``CODECS`` still speak of four codecs, and the cell figure of the egress queue is low.
     - Fixed in the specification: the size table is scaled to five codecs and the 16-beat egress queue, and the rule for ``CODECS`` now says that five is the count the uneven goals need.
   * - F14
     - ambiguity
     - The 82 scan chains cannot be checked without the flop counts.
     - Fixed in the specification: the registers by unit and the chain counts (80 chains of at most 276 flops and 2 ``clk_ring`` chains) come from the released synthesis.
   * - F15
     - error
     - No utilization figure is stated for the frozen outline.
     - Fixed. The floorplan and clock checks bound the frozen outline's utilization by routability: the release placed at 61.36% at the floorplan, and global routing ended with no overflow and 0.9% of the die above full capacity (run record *Sign-off of release 1.1*).
   * - F16
     - ambiguity
     - The pass-through latency count leaves out the 16-beat egress queue.
     - Fixed in the specification: the egress queue is passed directly while it is empty, and the bench measures 3 cycles.
   * - F17
     - editorial
     - The backlog bound omits the decoders' word slots.
     - Fixed in the specification: the bound counts the 30 decoder word slots, 418 lines in all.

Review of the slot hand-over
----------------------------

The slot hand-over of release 1.2 was reviewed before its RTL changed, by a
reader who had only the requirements, the changed specification and the
interface, and who worked the alternating pattern and the worst line at read
latencies of 100 and 120, egress held mid-line, a short line followed by full
lines, the backlog emptying, each one-sided reset while two lines share a set
and an AXI read error mid-ring through them. No slot written before egress has
read it, and no deadlock, was found. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - H1
     - error
     - Holding every job of a later line to the two-block reserve stalls the first jobs of each line, which start while the line before is still the head line (about 160 cycles for a 38-word segment 0 at a read latency of 100).
     - Fixed. A job whose decoder has started it may also use the shared blocks, since its slot is free and it consumes what it holds; only a later line's job that waits for its slot stays within its reserve. Measured with the bench runs uneven and worst before and after the change (run record *Sign-off of release 1.2*).
   * - H2
     - error
     - The pooled budget of decoder time holds only if a stalled job does not hold back the jobs behind it; the documents did not say.
     - Fixed in the specification: each decoder has one job register, issue waits for it, and the budget is stated per context. The measured table gives the outcome.
   * - H3
     - error
     - The stage column of the budget table left out terms the text named, and the text claimed the shortage falls on contexts with words to spare, which the pick does not do for a waiting job.
     - Fixed in the specification: the column gives the latency at which the words in flight alone fill the stage, and the text says that a waiting job of the head line competes as an equal.
   * - H4
     - error
     - The measured line rate against read latency was missing.
     - Fixed: the measured table in Read-latency coverage gives every pattern at read latencies of 80 to 160 on the release RTL.
   * - H5
     - error
     - The bandwidth section covered only the steady state, while the decoders' catch-up after a stall asks up to 1.30 beats a cycle.
     - Fixed in the specification: the catch-up is bounded by the read channel, one beat a cycle, 25% above the line's need at 80%.
   * - H6
     - error
     - The spill set's release was stated two ways, and the claimed set's protection from becoming pass-through was argued from the backlog.
     - Fixed in the specification: the spill set is released only at a kept line start, and a pass-through line goes only into a free set or the spill set released at its start.
   * - H7
     - error
     - The protocol models did not cover the hand-over.
     - Fixed: the pipeline model has the drained mask, the claim and the release, with seeded faults (Protocol models).
   * - H8
     - ambiguity
     - The requirements ask the decoders to fill a free set ahead of egress demand.
     - Stated in the specification: release 1.2 fills free slots of the set egress is reading, which is the requirement met at slot granularity.
   * - H9
     - ambiguity
     - A line's completion could be counted twice, and REFILLED was not defined.
     - Fixed in the specification and in the interface's register map: a line completes once, and REFILLED counts completions.
   * - H10
     - ambiguity
     - The bound on lines decoded at once was wrong in steady state and after a long stall.
     - Fixed in the specification: at most three refilled lines in the store, one of them a next line.
   * - H11
     - ambiguity
     - The release of a pass-through set, whose last beats may come from the bypass, was not defined.
     - Fixed: a set is released once egress has taken its line's last beat and no read to it is in flight.
   * - H12
     - ambiguity
     - The interface left out the saturation and registering of the AR pick's rank.
     - Fixed in the interface.
   * - H13
     - ambiguity
     - ERR_COUNT per beat or per burst.
     - Fixed in the interface: once per B or R beat with an error.
   * - H14
     - ambiguity
     - The reset window bound was too tight, and after ``rst_mem_n`` alone egress may send beats of a dropped line.
     - Fixed in the specification and the interface.
   * - H15
     - editorial
     - Slots past a short set's line are written in job order, not at once.
     - Corrected.
   * - H16
     - editorial
     - The keep-or-spill sentence mixed the port with the macro read.
     - Corrected.
   * - H17
     - editorial
     - Text left from earlier releases (role table, queue figure, RTL freeze, interface slot row, the 140-cycle claim).
     - Corrected, and the RTL freeze section has a release 1.2 entry.

Review of the release 1.2 testbench
-----------------------------------

Five ambiguities in the specification were found while the release 1.2
testbench was written from the specification. In each, the text allows two
readings that a testbench would build differently, and the wrong one fails a
correct design or lets a faulty one pass. Each row gives such a case with its
figures, how the specification reads on the point now, and the bench run and
step that depend on the reading. Figures marked as measured come from the
bench with the named constant or the two lines held before the timed line
changed, on the release RTL, which none of the rows changes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - row
     - severity
     - failing case
     - how the specification reads
     - covered by
   * - B1
     - ambiguity
     - Refill latency of one line times a spilled line "with the block idle", but a line that starts in an empty block with no backlog is kept, never spilled, so the bench must first put waiting lines in two sets, and the text did not say which lines or when egress opens. Two held lines of 17 beats or fewer are taken whole into egress while the port is stalled, so the timed line is kept and the run fails with no figure (measured, while lines of 18 beats give 904 and 1,998). Two held full lines put their 2,048 beats ahead of the timed line at egress, and its first and last beats leave 1,027 and 2,050 cycles after its TLAST instead of 904 and 1,998 (measured). Either reading fails a correct design.
     - Defined now in Refill latency of one line: idle means that no other line is in the codecs, the staging, the AXI channels or DRAM, and that egress has sent the earlier lines before the timed line's first segment is refilled. The section names the two 64-beat lines that make the line spill, states that opening egress at the TLAST instead of the line's first beat gives the same figures (measured), and says why shorter or full held lines do not serve.
     - run passthrough, task ``measure_single_refill``: two lines of ``HOLD_BEATS`` (64) held, egress opened at the timed line's first beat, first and last beats checked exactly against 904 and 1,998, and against 1,218 and 2,324 for the line of largest segments
   * - B2
     - ambiguity
     - "Read latency is counted from the AR handshake to the first R beat" can end at the edge where RVALID rises or at the edge where the beat is transferred, one edge later. The bench's memory raises RVALID ``read_latency`` edges after the AR handshake, and the engine takes the beat on the next edge (21 edges at a latency of 20, measured at the ports). A memory that transfers the first beat 20 edges after the AR handshake is the bench's 19, and the timed line of Refill latency of one line then leaves at 906 and 2,024 cycles instead of 904 and 1,998, a false failure (measured with ``SINGLE_REFILL_READ_LATENCY`` at 19). The write latency has the same two readings, and a B response taken 4 edges after the last W beat gives 902 and 1,996 (measured with ``SINGLE_REFILL_WRITE_LATENCY`` at 3).
     - Fixed in Read-latency coverage, which now counts to the edge that raises RVALID and gives the transfer of the first beat 101 edges after the AR handshake at a latency of 100, and in Refill latency of one line, which counts the write latency from the last W beat to the edge that raises BVALID.
     - run passthrough, task ``measure_single_refill``: the exact first and last beats at read and write latencies of 20 and 4 as the bench's memory counts them. The latency sweep of the measured table (``tb/run_bench.sh --sweep``) uses the same count.
   * - B3
     - ambiguity
     - A short line leaves the slots past its last segment free from the start, and the text said its next line writes them "without waiting for egress". Take a line of 768 beats (12 segments) as a set's line and a full line that claims the set. One reading issues the next line's jobs for slots 12 to 15 at once, ahead of its jobs for slots 0 to 11, which wait for egress. The RTL issues them in segment order behind those. The sequencer gives the n-th issued job to decoder n mod 5 and the reader fetches for the n-th job in segment order, so a bench that models the first reading expects segment 12 on the context of the line's first job and fails the read-order check on a correct design. A sequencer that did issue them first would hand each decoder words that the reader fetched for another segment.
     - Slot hand-over already said that jobs are issued in line order and segment order, so a job that waits for its slot holds back the jobs for later slots, and the Findings of Protocol models give the short-line case. The short-line rule in Slot hand-over is reworded: those jobs need no drain but are never issued ahead of the earlier slots' jobs, and the job count follows segment order.
     - run short, step of short lines inside a backlog of full lines: the run notes the 768-beat line as the line of a shared set, and its next line's reads pass ``check_read_order`` against segment order while every beat is compared at egress. No step checks the issue order itself, only its effect on the read order and the data.
   * - B4
     - ambiguity
     - Slot hand-over drains slot s when the set accepts the read of its last word, and releases a set once egress has taken its line's last beat, while a bench sees only the ports. The output register and the 16-beat queue hold 17 beats, so with ``m_axis_tready`` low slot 9 of a full line can count as drained once the port has taken beat 622, 17 beats before its last beat 639 leaves. A bench that stops egress there, with beat 623 next, to keep a ten-segment next line from completing finds REFILLED one line high (2, expected 1) and the COMMIT accepted, a false failure (measured with ``SLOT_HOLD_BEAT`` at 623, while 622 passes). In the same way two held lines of 17 beats do not make the next line spill.
     - Slot hand-over said that a slot counts as drained when its last word leaves the macro, not at the port. It now gives the 17 beats, the beat 64s + 46 from which slot s can count as drained, and the release of a set up to 17 beats before the port, so that a line of 17 beats or fewer holds no waiting line while the port is stalled.
     - run config, task ``hold_last_refill`` with ``hold_egress`` set: egress stops with beat 580 of the full line next (``SLOT_HOLD_BEAT``), 43 beats short of 623, and REFILLED and a refused COMMIT are checked. The held lines of ``HOLD_BEATS`` (64) in runs passthrough, escape and short rest on the same reading.
   * - B5
     - ambiguity
     - The text did not say whether refill reads wait for the sequencer to issue a job. In run escape two 64-beat lines hold the sets and a full line of 17- to 20-word segments is spilled, so no set is free and no job can be issued. The reader still fetches 120 words, 3 blocks in each of the ten contexts, which is each context's lead target (10 or 11 words) in whole blocks. A bench that takes reads to start at issue flags each of these reads as a fault, a false failure. It would also take the first read of line n + 2 as proof that n + 2 decodes into the set egress reads, so run backpressure could hold egress before line n + 2 has claimed the set, and the hold would then not test the slot rule (a missed fault).
     - Staging regions and read-burst credit implied it, since a context may fetch for a job that waits for its slot, but did not say it. It now states that the reader does not wait for issue, that the decoders take words only of jobs issued to them, and that at most 158 words (the 128 refill words and the 30 decoder word slots) are read and not yet used by a decoder.
     - run escape, step of read-ahead with refill blocked, which fails when no word is read and when a context reads past 3 blocks. Runs backpressure, short, reset_isp and reset_mem take a set as shared only once more than 158 words (``SHARED_SET_WORDS``) are read for the lines two or more behind egress (``set_shared_now``, ``note_shared_set``).

Review of PEAK_BACKLOG
----------------------

The register PEAK_BACKLOG of release 1.3 was reviewed before its RTL was
written, by a reader who had only the requirements and the changed interface,
and who worked a backlog built, drained and built again, a restart while the
backlog rises and while it falls, each one-domain reset, and a read in the
first ring cycle after each reset. Its findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - P1
     - error
     - After ``rst_ring_n`` alone the text promised the largest backlog since the group reset, while the snapshots carried only the largest value since the snapshot before. With a peak of 37 and a backlog of 5 at the ring reset, the ring could only show 5.
     - Fixed in the interface and the RTL: each snapshot also carries the largest backlog since the group reset, and the first snapshot after a ring reset loads it.
   * - P2
     - error
     - A ring reset after the engine had sent a snapshot and cleared its largest value could lose that interval's peak.
     - Fixed in the interface: the engine clears its largest value only when it captures the next snapshot, which waits for the ring to take the last one, and a snapshot not yet taken is held through a reset of either side. The ring then loads the largest value since the group reset.
   * - P3
     - error
     - A read during the ring reset cannot be sent, and the outcome of the first read allowed after it was not given.
     - Fixed in the interface: the ring takes a snapshot in its first cycle after the reset, so the first read allowed returns the largest backlog since the group reset and never the reset value.
   * - P4
     - error
     - With all three resets, the rows for the ring reset and for all three conflicted when the ring is released first.
     - Fixed in the interface: one row for all three resets in either order of release. The minimum reset lengths are in the integration notes.
   * - P5
     - ambiguity
     - Whether snapshots are captured during a group reset, and when the first one after it arrives.
     - Fixed in the interface: none is captured while the group is in reset, and the register keeps its value until the first one captured after it.
   * - P6
     - error
     - Firmware sizes REGION_KB in KB, and the register counts lines.
     - Fixed in the interface: a line of n beats takes ceil(n / 64) slots of 1 KB, so 16 KB a line of PEAK_BACKLOG holds full lines.
   * - P7
     - ambiguity
     - "About every three" and "within about six" ring cycles were not bounds a testbench can check.
     - Fixed in the interface: one snapshot every 3 ``clk_ring`` cycles at the specified clocks, and a backlog in the register at most 6 ``clk_ring`` cycles later.
   * - P8
     - ambiguity
     - The access type "RW restart" was not defined, and "since the last write" differed from the restart at the newest snapshot.
     - Fixed in the interface: the access type restart is defined, the data of the write is ignored, and the map says since the last restart.
   * - P9
     - ambiguity
     - The reset column gave 0 without naming the reset, and the replacement after a group reset was only in the reset row.
     - Fixed in the interface: the reset column is that of ``rst_ring_n``, and the text says which snapshots replace the register.
   * - P10
     - ambiguity
     - The snapshot interval's ends, and which largest value a restart in the cycle of a snapshot keeps.
     - Fixed in the interface: the interval runs from the cycle after the snapshot before up to and including its own, and a restart in the cycle of a snapshot discards that snapshot's largest values.
   * - P11
     - ambiguity
     - No maximum backlog and no saturation were given for the 10-bit register.
     - Fixed in the interface: the backlog is at most 418 lines (specification, Protocol models, section Findings), so the register never saturates.
   * - P12
     - ambiguity
     - A testbench cannot see refill completion, so it cannot compute the backlog exactly from the text.
     - Fixed in the interface: at each snapshot the backlog and SPILLED minus REFILLED differ by at most the one line that is arriving, which a testbench can check at the ring.
   * - P13
     - error
     - A group reset or a ring reset during a camera mode changes the register without a sign to firmware.
     - Not changed. The patched design keeps every other register unchanged, so STATUS gets no new bit. A group reset shows at the ring as SPILLED and REFILLED returning to 0, and firmware knows of a ring reset it caused. The integration notes say so.
   * - P14
     - editorial
     - "Group reset" was used before it was defined, and a few words.
     - Corrected.

The testbench for PEAK_BACKLOG was written from the interface by a writer who
had not written the RTL patch. The points it found unclear, and what became
of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - P15
     - ambiguity
     - After ``rst_isp_n`` or ``rst_mem_n`` alone, no bound is given on when the group leaves reset (the quiesce after ``rst_isp_n`` can last as long as the longest read), so the first read after the port rises can return the old value or 0.
     - Left as stated: the register keeps its old value until the first snapshot after the group has left reset. The bench accepts either value in the first read and requires 0 once ``m_axi_bready`` has been high for 6 ``clk_ring`` cycles.
   * - P16
     - ambiguity
     - "Two cycles after its first beat" does not name the edge it counts from.
     - Left as stated. The bench's lower bound counts a line one cycle later, from the edge that takes the beat.
   * - P17
     - ambiguity
     - The relation between SPILLED, REFILLED and the backlog holds per snapshot, while separate ring reads can come from different snapshots.
     - Left as stated. The bench reads SPILLED first and checks only PEAK_BACKLOG at least SPILLED minus REFILLED, with equality once the backlog is steady.
   * - P18
     - ambiguity
     - A restart or a read in the cycle the ring takes a snapshot, and a snapshot held through a group reset, cannot be placed from the ports, because the snapshot's phase is not visible there.
     - Not tested. The outcomes stand in the interface, and the RTL patch gives them by construction (the restart's assignment comes last).
   * - P19
     - weakness
     - The snapshot's largest value matters only for a backlog that rises and falls again between two snapshots (about 32 ``clk_isp`` cycles), which the ports cannot produce on demand. A design that used only the snapshot's own backlog passed every run.
     - Listed. Sign-off's mutant draw on the patched RTL shows whether a mutant of that term survives.

Review of the area recovery
---------------------------

The area and power recovery of release 1.4 was reviewed before its RTL
changed, by a reader who had only the requirements and the changed
specification, and who worked scan shift through the new gates, each
one-domain reset in mid-traffic, a gate that closes in the cycle a staging
write or a crossing is captured, the insertion-delay budget with the added
gate level, each register that repeats state, and the area budget. It found
the scan shift, the resets, the gate at a crossing, the skew and balance at
crossing flops, ``job_offset`` and the pixel counts sound. Its findings and
what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - row
     - severity
     - finding
     - disposition
   * - A1
     - error
     - The plan said no flop sits behind two gates, but the line sets keep their gates and synthesis also gates the set registers behind them, the case that put the codecs at 375 ps.
     - Fixed: synthesis adds no gate behind a gate of the RTL, so the set registers keep their hold multiplexers. Trial I, with them gated, grew the set branch to 276 ps behind its gate and every tree to 376 ps; trial P, without, measured 301 to 330 ps (run record *Area recovery trials*). The clock report checks the insertion delay of every register at sign-off.
   * - A2
     - warning
     - With the codecs' own gates removed, the registers that load every cycle in a codec, and the gates in it, see every clock edge while the codec is idle, so clock power rises in pass-through.
     - Fixed: every codec register updates only while its codec works or is offered work, so synthesis folds that enable into the codec's gates and an idle codec clocks only its gates' clock pins. The reset term of the old gate's enable stays out, because with it synthesis refused the gates of 10,752 codec bits, and each reset branch stays outside the enable. Power (workload, TT) is measured at sign-off against release 1.3's 111.44 mW.
   * - A3
     - warning
     - The area budget gave no figure for each step, and its best case without the small cells fell short of 54%.
     - The specification now gives each step's figure from trial syntheses judged at the floorplan (run record *Area recovery trials*), and the small cells take the rest.
   * - A4
     - warning
     - An enable that fed a hold multiplexer now ends at a gate's enable pin, timed to the gate's clock pin, about one buffer level earlier, with no budget.
     - Timed by sign-off at both corners like any path, and repaired by the flow. The run record gives the worst slack at a gate's enable pin.
   * - A5
     - warning
     - A gate whose enable comes from the other of clk_isp and clk_mem ends a crossing, which the 80 ps balance figure does not count.
     - Not changed: these are ordinary timed paths of one clk_isp period, which sign-off times at both corners with the propagated trees. The balance figure stays a plan for flops and staging macros.
   * - A6
     - warning
     - The insertion-delay margin of the trial is 15 ps for clk_mem, and extraction moves tree figures by up to 25 ps.
     - The clock report measures insertion on the extracted final layout at sign-off, and the plan row of the Clocking table now gives the trial's figures.
   * - A7
     - ambiguity
     - scan_en falling into the gates' test enables before a capture cycle is timed in neither mode.
     - Not changed, and listed as a weakness: scan_en is held constant in both modes, as it is for the scan flops' SE pins since release 1.0.
   * - A8
     - ambiguity
     - ``ingress_port.wr_data``: the upper half of an odd line's last word must be zero, which the buffered beat is not.
     - The replacement keeps the zero (the buffered beat is taken only when the word holds two beats). The specification's table says so. Covered by the RTL assertion and the proof in ``tests/formal``.
   * - A9
     - ambiguity
     - ``line_number`` can equal the low byte of SPILLED only if both advance on the same event and reset alike.
     - They are loaded under the same condition and reset, which the proof in ``tests/formal`` shows by induction. The specification names the event.
   * - A10
     - ambiguity
     - ``fetch_line`` and ``read_line`` equal the tail less one only with one index read outstanding.
     - The index has one read outstanding at a time, and the proof by induction on the unit with free inputs closes. The specification says so.
   * - A11
     - ambiguity
     - The decoder's s2 copies equal the context's own registers only if a word arriving in s2 and a write waiting on a job's last word change neither.
     - The context's word flag and address change only in its own first-stage cycle. The proof by induction with free inputs closes, and the decoder unit testbench compares every value.
   * - A12
     - ambiguity
     - ``rice_pixel`` as ``history1`` relies on how the first two pixels' prediction of zero is formed across a job change.
     - The proof by induction on the coder with free inputs closes.
   * - A13
     - editorial
     - Stale figures: the hold-buffer plan, the flop counts of the trees, and "the registers stay".
     - Corrected.
