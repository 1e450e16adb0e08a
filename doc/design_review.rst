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
     - The 128 refill words are shared as 32 blocks with a cap per context that follows its segment size. This took the case from 1,117 to 1,085 cycles a line. The miss stays open with that figure.
     - run uneven, sign-off goal bench_uneven_line_cycles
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
