diff -ruN a/tb/line_spill_fifo_tb.sv b/tb/line_spill_fifo_tb.sv
--- a/tb/line_spill_fifo_tb.sv
+++ b/tb/line_spill_fifo_tb.sv
@@ -2120,7 +2120,9 @@
     int none[$];
     start_run(BASE_MAIN, 1024);
     read_latency = measure_latency;
+    peak_workload_begin();
     measure_line_rate("line_cycles", CONTENT_SMOOTH, '0, 1'b1, none);
+    peak_workload_end();
     $display("FIGURE compressed_pct %0.1f", 100.0 * real'(coded_words) / real'(raw_words));
   endtask
 
@@ -2956,6 +2958,8 @@
     check_configuration_in_use("after the reset sweep");
   endtask
 
+  `include "peak_backlog.svh"
+
   // End of run
 
   task automatic finish_run();
@@ -3111,6 +3115,7 @@
     wait (test_started);
     if (test_name == "config") begin
       test_config();
+      test_peak();
       test_ended = 1'b1;
     end
   end
diff -ruN a/tb/peak_backlog.svh b/tb/peak_backlog.svh
--- a/tb/peak_backlog.svh
+++ b/tb/peak_backlog.svh
@@ -0,0 +1,608 @@
+// PEAK_BACKLOG checks
+
+  localparam logic [7:0] REG_PEAK_BACKLOG = 8'h0B;
+  localparam logic [7:0] REG_PAST_MAP = 8'h0C;
+  localparam logic [15:0] PEAK_UNUSED_BITS = 16'hFC00;
+
+  // The register holds a backlog at most this many clk_ring cycles after the engine reached it
+  localparam int PEAK_FOLLOW_RING_CYCLES = 6;
+
+  // The backlog counts a line two cycles after its first beat. The lower bound counts it one
+  // cycle later still, because the bench stamps the beat at the edge that takes it.
+  localparam int PEAK_ENTRY_CYCLES = 3;
+
+  // Directed backlogs, in spilled lines
+  localparam int PEAK_FIRST = 9;
+  localparam int PEAK_SECOND = 13;
+  localparam int PEAK_BEFORE_RING = 4;
+  localparam int PEAK_BEFORE_ISP = 7;
+  localparam int PEAK_AFTER_ISP = 3;
+  localparam int PEAK_BEFORE_MEM = 5;
+  localparam int PEAK_AFTER_MEM = 2;
+  localparam int PEAK_BEFORE_ALL = 6;
+  localparam int PEAK_AFTER_ALL = 3;
+
+  // Group reset longer than the ring reset, so that the ring is released first
+  localparam int PEAK_LONG_GROUP_MEM_CYCLES = 40;
+
+  // Workload reads
+  localparam int PEAK_WATCH_CYCLES = 8000;
+  localparam int PEAK_WATCH_READS_MIN = 4;
+  localparam int PEAK_WATCH_LINES_LEFT = 3;
+
+  typedef struct {
+    string what;
+    bit restart;
+    int value;
+    longint access_from;
+    longint access_to;
+    longint since_from;
+    longint since_to;
+  } peak_check_t;
+
+  // Bound checks wait until the lines of their window have left, because a line shows
+  // that it was spilled only once its first segment is written
+  peak_check_t peak_checks[$];
+  int peak_checks_judged = 0;
+  int peak_widest = 0;
+
+  // First line of the group's lines since its last reset, and the cycles around the last
+  // restart and the group's last release
+  int peak_first_line = 0;
+  longint peak_since_from = 0;
+  longint peak_since_to = 0;
+  longint peak_group_from = 0;
+  int peak_last = -1;
+
+  // Lines of the last directed backlog, two held lines first
+  line_record peak_batch[$];
+
+  // Workload state
+  bit peak_watching = 1'b0;
+  int peak_watch_reads = 0;
+  int peak_watch_restarts = 0;
+
+  // Count clk_ring edges since rst_ring_n rose
+  int peak_ring_edges = 0;
+
+  always @(posedge clk_ring) begin
+    peak_ring_edges = (rst_ring_n === 1'b1) ? peak_ring_edges + 1 : 0;
+  end
+
+  // Backlog bounds from the ports
+
+  function automatic int peak_age_cycles();
+    return int'($ceil(PEAK_FOLLOW_RING_CYCLES * RING_PERIOD / period_ns)) + 2;
+  endfunction
+
+  function automatic longint peak_out_cycle(line_record line);
+    return tlast_out_cycle.exists(line.serial) ? tlast_out_cycle[line.serial] : -1;
+  endfunction
+
+  // Lines surely in the backlog: spilled, counted, and not yet read back whole
+  function automatic int backlog_low(longint cycle);
+    int count;
+    count = 0;
+    for (int i = peak_first_line; i < accepted_lines.size(); i++) begin
+      line_record line;
+      line = accepted_lines[i];
+      if (line.spilled && cycle >= line.first_in + PEAK_ENTRY_CYCLES && (line.refill_done == 0 || cycle < line.refill_done)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Lines that may be in the backlog: started, not known to be kept, and not yet out of egress
+  function automatic int backlog_high(longint cycle);
+    int count;
+    count = 0;
+    for (int i = peak_first_line; i < accepted_lines.size(); i++) begin
+      line_record line;
+      longint out;
+      line = accepted_lines[i];
+      out = peak_out_cycle(line);
+      if (cycle >= line.first_in && (out < 0 || (line.spilled && cycle <= out))) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int backlog_bound(bit high, longint cycle);
+    return high ? backlog_high(cycle) : backlog_low(cycle);
+  endfunction
+
+  // A bound changes only where a line enters or leaves it, so its extremes over a window
+  // lie at the window's start or at those cycles
+  function automatic int backlog_extreme(bit high, bit largest, longint from, longint to);
+    longint points[$];
+    int best;
+    points.push_back(from);
+    for (int i = peak_first_line; i < accepted_lines.size(); i++) begin
+      line_record line;
+      longint enter;
+      longint leave;
+      line = accepted_lines[i];
+      enter = high ? line.first_in : line.first_in + PEAK_ENTRY_CYCLES;
+      leave = high ? peak_out_cycle(line) + 1 : line.refill_done;
+      if (enter > from && enter <= to) begin
+        points.push_back(enter);
+      end
+      if (leave > from && leave <= to) begin
+        points.push_back(leave);
+      end
+    end
+    best = backlog_bound(high, from);
+    foreach (points[i]) begin
+      int value;
+      value = backlog_bound(high, points[i]);
+      if (largest ? value > best : value < best) begin
+        best = value;
+      end
+    end
+    return best;
+  endfunction
+
+  // Judge the queued values against the bounds
+  function automatic void peak_judge();
+    int age;
+    age = peak_age_cycles();
+    foreach (peak_checks[i]) begin
+      peak_check_t check;
+      int low;
+      int high;
+      check = peak_checks[i];
+      if (check.restart) begin
+        // The restart takes the backlog of a snapshot up to 6 clk_ring cycles old
+        low = backlog_extreme(1'b0, 1'b0, check.access_from - age, check.access_to);
+        high = backlog_extreme(1'b1, 1'b1, check.access_from - age, check.access_to);
+      end else begin
+        low = 0;
+        if (check.since_to <= check.access_from - age) begin
+          low = backlog_extreme(1'b0, 1'b1, check.since_to, check.access_from - age);
+        end
+        high = backlog_extreme(1'b1, 1'b1, check.since_from - age, check.access_to);
+      end
+      if (check.value < low || check.value > high) begin
+        string action;
+        action = check.restart ? "restarted at" : "reads";
+        fail($sformatf("%s: PEAK_BACKLOG %s %0d, outside the backlog's bounds %0d to %0d", check.what, action, check.value, low, high));
+      end
+      peak_widest = (high - low > peak_widest) ? high - low : peak_widest;
+      peak_checks_judged++;
+    end
+    peak_checks.delete();
+  endfunction
+
+  // Ring accesses
+
+  function automatic bit peak_word_ok(logic [15:0] word, string what);
+    if ($isunknown(word)) begin
+      fail($sformatf("%s: PEAK_BACKLOG reply %04h is unknown", what, word));
+      return 1'b0;
+    end
+    if ((word & PEAK_UNUSED_BITS) != 16'h0000) begin
+      fail($sformatf("%s: PEAK_BACKLOG reply %04h has bits 15:10 set", what, word));
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void peak_queue_check(string what, bit restart, int value, longint access_from);
+    peak_check_t check;
+    check.what = what;
+    check.restart = restart;
+    check.value = value;
+    check.access_from = access_from;
+    check.access_to = isp_cycle;
+    check.since_from = peak_since_from;
+    check.since_to = peak_since_to;
+    peak_checks.push_back(check);
+  endfunction
+
+  // Read the register, which never falls between restarts
+  task automatic peak_read(string what, output int value);
+    logic [15:0] word;
+    longint sent;
+    sent = isp_cycle;
+    ring_read(REG_PEAK_BACKLOG, word);
+    value = -1;
+    if (!peak_word_ok(word, what)) begin
+      return;
+    end
+    value = int'(word[9:0]);
+    if (peak_last >= 0 && value < peak_last) begin
+      fail($sformatf("%s: PEAK_BACKLOG fell from %0d to %0d with no restart or group reset", what, peak_last, value));
+    end
+    peak_last = value;
+    peak_queue_check(what, 1'b0, value, sent);
+  endtask
+
+  task automatic expect_peak(int wanted, string what);
+    int value;
+    peak_read(what, value);
+    if (value != wanted) begin
+      fail($sformatf("%s: PEAK_BACKLOG reads %0d, expected %0d", what, value, wanted));
+    end
+  endtask
+
+  // Restart with a write, whose data is ignored and whose reply carries the new value
+  task automatic peak_restart(string what, logic [15:0] data, output int value);
+    logic [15:0] word;
+    bit answered;
+    longint sent;
+    sent = isp_cycle;
+    ring_access(OP_WRITE, REG_PEAK_BACKLOG, data, word, answered);
+    value = -1;
+    if (!answered) begin
+      fail($sformatf("%s: no ring reply to the PEAK_BACKLOG restart", what));
+      return;
+    end
+    if (!peak_word_ok(word, what)) begin
+      return;
+    end
+    value = int'(word[9:0]);
+    peak_queue_check(what, 1'b1, value, sent);
+    peak_since_from = sent;
+    peak_since_to = isp_cycle;
+    peak_last = value;
+  endtask
+
+  // Read SPILLED before REFILLED, so their difference is at most the backlog of the
+  // SPILLED snapshot, which a later read of the register includes
+  task automatic peak_sample(string what, output int value, output int difference);
+    logic [15:0] spilled;
+    logic [15:0] refilled;
+    ring_read(REG_SPILLED, spilled);
+    ring_read(REG_REFILLED, refilled);
+    difference = int'(16'(spilled - refilled));
+    peak_read(what, value);
+    if (value >= 0 && value < difference) begin
+      fail($sformatf("%s: PEAK_BACKLOG reads %0d, below SPILLED - REFILLED = %0d", what, value, difference));
+    end
+  endtask
+
+  task automatic expect_line_difference(int wanted, string what);
+    logic [15:0] spilled;
+    logic [15:0] refilled;
+    ring_read(REG_SPILLED, spilled);
+    ring_read(REG_REFILLED, refilled);
+    if (16'(spilled - refilled) != 16'(wanted)) begin
+      fail($sformatf("%s: SPILLED - REFILLED is %0d with a backlog of %0d", what, 16'(spilled - refilled), wanted));
+    end
+  endtask
+
+  // Directed steps
+
+  // Hold egress behind two lines that keep the two free sets, so that every later line spills
+  task automatic peak_build(int count, int beats, bit sof);
+    peak_batch.delete();
+    egress_mode = EGRESS_HOLD;
+    peak_batch.push_back(make_line(HOLD_BEATS, sof, CONTENT_SMOOTH));
+    peak_batch.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
+    for (int i = 0; i < count; i++) begin
+      peak_batch.push_back(make_line(beats, 1'b0, CONTENT_SMOOTH));
+    end
+    foreach (peak_batch[i]) begin
+      send_queue.push_back(peak_batch[i]);
+    end
+  endtask
+
+  // Wait until every line is in and written, and the backlog has stood for more than 6 clk_ring
+  // cycles, then check the register and the counters exactly
+  task automatic peak_stable(int register_value, string what);
+    int spilled;
+    do begin
+      @(posedge clk_isp);
+      spilled = 0;
+      foreach (peak_batch[i]) begin
+        spilled += int'(peak_batch[i].spilled && peak_batch[i].segments_written == peak_batch[i].segments());
+      end
+    end while (send_queue.size() > 0 || ingress_busy || spilled < peak_batch.size() - 2);
+    repeat (PEAK_FOLLOW_RING_CYCLES + 1) @(posedge clk_ring);
+    foreach (peak_batch[i]) begin
+      if (peak_batch[i].spilled != (i >= 2)) begin
+        string outcome;
+        outcome = peak_batch[i].spilled ? "spilled" : "was kept";
+        fail($sformatf("%s: line %0d of the batch %s", what, i, outcome));
+      end
+    end
+    note($sformatf("%s: backlog of %0d lines held", what, peak_batch.size() - 2));
+    expect_peak(register_value, what);
+    expect_line_difference(peak_batch.size() - 2, what);
+  endtask
+
+  // Commands may be sent once rst_ring_n has been high for 2 clk_ring cycles
+  task automatic peak_ring_wait();
+    while (peak_ring_edges < 2) begin
+      @(posedge clk_ring);
+      #(RING_DRIVE_DELAY);
+    end
+  endtask
+
+  // m_axi_bready is high whenever the mem side is out of reset, so its rise shows the group leaving reset
+  longint peak_bready_rise = 0;
+
+  always @(posedge m_axi_bready) begin
+    peak_bready_rise = isp_cycle;
+  end
+
+  task automatic peak_wait_group(longint asserted);
+    while (peak_bready_rise <= asserted) begin
+      @(posedge clk_isp);
+    end
+    peak_group_from = peak_bready_rise;
+    peak_since_from = peak_bready_rise;
+    peak_since_to = peak_bready_rise;
+  endtask
+
+  task automatic peak_first_read(string what, output int value);
+    logic [15:0] word;
+    bit answered;
+    ring_access(OP_READ, REG_PEAK_BACKLOG, 16'h0000, word, answered, 1'b1);
+    value = -1;
+    if (!answered) begin
+      fail($sformatf("%s: no reply to the first PEAK_BACKLOG read", what));
+    end else if (peak_word_ok(word, what)) begin
+      value = int'(word[9:0]);
+    end
+  endtask
+
+  // A group reset alone. Until its first snapshot after the reset the register keeps its value,
+  // and from it holds the largest backlog since the reset, here none.
+  task automatic peak_group_reset(bit isp, string what, int held);
+    int value;
+    longint asserted;
+    string source;
+    peak_judge();
+    align_to_isp(0.37);
+    note(what);
+    peak_first_line = accepted_lines.size();
+    asserted = isp_cycle;
+    pulse_resets(isp, !isp, 1'b0);
+    peak_first_read(what, value);
+    if (value != held && value != 0) begin
+      fail($sformatf("%s: first PEAK_BACKLOG read %0d, expected %0d from before the reset or 0", what, value, held));
+    end
+    source = (value == held) ? "the value from before" : "the largest since the reset";
+    note($sformatf("%s: first read in the ring cycle after release %0d, %s", what, value, source));
+    peak_wait_group(asserted);
+    peak_last = 0;
+    repeat (PEAK_FOLLOW_RING_CYCLES + 1) @(posedge clk_ring);
+    expect_peak(0, {what, ", group out of reset"});
+  endtask
+
+  // All three resets. The first command allowed finds the register at 0, whichever is released
+  // first, and a group still in reset.
+  task automatic peak_all_reset(int extra_mem_cycles, string what, int held);
+    int value;
+    bit group_waiting;
+    longint asserted;
+    string group_state;
+    peak_judge();
+    align_to_isp(0.37);
+    note(what);
+    peak_first_line = accepted_lines.size();
+    asserted = isp_cycle;
+    fork
+      pulse_resets(1'b1, 1'b1, 1'b1, extra_mem_cycles);
+      begin
+        wait (rst_ring_n === 1'b0);
+        wait (rst_ring_n === 1'b1);
+        peak_ring_wait();
+        group_waiting = rst_isp_n !== 1'b1;
+        peak_first_read(what, value);
+      end
+    join
+    if (value != 0) begin
+      fail($sformatf("%s: first PEAK_BACKLOG read %0d after all three resets, expected 0 (it was %0d before)", what, value, held));
+    end
+    group_state = group_waiting ? "still low" : "high";
+    note($sformatf("%s: first read %0d, sent with rst_isp_n %s", what, value, group_state));
+    peak_wait_group(asserted);
+    peak_last = 0;
+  endtask
+
+  task automatic peak_ring_reset(string what, int largest);
+    int value;
+    align_to_isp(0.37);
+    note(what);
+    pulse_resets(1'b0, 1'b0, 1'b1);
+    peak_ring_wait();
+    peak_first_read(what, value);
+    if (value != largest) begin
+      fail($sformatf("%s: first PEAK_BACKLOG read %0d, expected %0d, the largest backlog since the group reset", what, value, largest));
+    end
+    note($sformatf("%s: first read %0d", what, value));
+    peak_since_from = peak_group_from;
+    peak_since_to = peak_group_from;
+    peak_last = value;
+  endtask
+
+  task automatic test_peak();
+    logic [15:0] word;
+    bit answered;
+    int reply;
+    int value;
+    int out_before;
+    start_run(BASE_MAIN, 1024);
+    read_latency = 20;
+
+    // Count only the lines since this reset, because the run's first test left its own
+    peak_first_line = accepted_lines.size();
+    peak_group_from = isp_cycle;
+    peak_since_from = isp_cycle;
+    peak_since_to = isp_cycle;
+    peak_last = -1;
+
+    // Register past the end of the map
+    expect_register(REG_PAST_MAP, 16'h0000, 16'hFFFF, "register 0C");
+    ring_access(OP_WRITE, REG_PAST_MAP, 16'h5A5A, word, answered);
+    if (!answered || word != 16'h0000) begin
+      fail($sformatf("write to register 0C replied %04h, expected 0000", word));
+    end
+    expect_peak(0, "after power-on");
+
+    // Build, drain and restart with no backlog
+    peak_build(PEAK_FIRST, HOLD_BEATS, 1'b1);
+    peak_stable(PEAK_FIRST, "first backlog");
+    egress_mode = EGRESS_OPEN;
+    wait_drained("first backlog drained");
+    expect_peak(PEAK_FIRST, "first backlog drained");
+    expect_line_difference(0, "first backlog drained");
+    peak_restart("restart with no backlog", 16'h03FF, reply);
+    if (reply != 0) begin
+      fail($sformatf("restart with no backlog replied %0d", reply));
+    end
+    expect_peak(0, "after the restart with no backlog");
+
+    // Restart while the backlog rises
+    peak_build(PEAK_SECOND, 2 * SEGMENT_BEATS, 1'b0);
+    while (!arrival_of.exists(peak_batch[2 + PEAK_SECOND / 2].serial)) begin
+      @(posedge clk_isp);
+    end
+    peak_restart("restart while the backlog rises", 16'hFFFF, reply);
+    note($sformatf("restart while the backlog rises replied %0d", reply));
+    peak_read("after the restart, backlog rising", value);
+    peak_read("after the restart, backlog rising", value);
+    peak_stable(PEAK_SECOND, "second backlog");
+
+    // Restart while it falls. No line arrives, so every later read holds the reply.
+    out_before = lines_out;
+    egress_mode = EGRESS_OPEN;
+    while (lines_out < out_before + 2 + PEAK_SECOND / 2) begin
+      @(posedge clk_isp);
+    end
+    peak_restart("restart while the backlog falls", 16'h0155, reply);
+    note($sformatf("restart while the backlog falls replied %0d, %0d lines still to leave", reply, expected.size()));
+    expect_peak(reply, "after the restart, backlog falling");
+    expect_peak(reply, "after the restart, backlog falling");
+    wait_drained("second backlog drained");
+    expect_peak(reply, "second backlog drained");
+    peak_restart("restart after the second backlog", 16'h0000, reply);
+    if (reply != 0) begin
+      fail($sformatf("restart with no backlog replied %0d", reply));
+    end
+    peak_judge();
+
+    // Ring reset alone, after a restart that it loses
+    peak_build(PEAK_BEFORE_RING, HOLD_BEATS, 1'b0);
+    peak_stable(PEAK_BEFORE_RING, "backlog before the ring reset");
+    peak_restart("restart before the ring reset", 16'h0001, reply);
+    if (reply != PEAK_BEFORE_RING) begin
+      fail($sformatf("restart with a steady backlog of %0d replied %0d", PEAK_BEFORE_RING, reply));
+    end
+    peak_ring_reset("rst_ring_n alone", PEAK_SECOND);
+    expect_peak(PEAK_SECOND, "after the ring reset");
+    egress_mode = EGRESS_OPEN;
+    wait_drained("backlog of the ring reset drained");
+    expect_peak(PEAK_SECOND, "backlog of the ring reset drained");
+
+    // rst_isp_n alone
+    peak_build(PEAK_BEFORE_ISP, HOLD_BEATS, 1'b0);
+    peak_stable(PEAK_SECOND, "backlog before rst_isp_n");
+    peak_restart("restart before rst_isp_n", 16'h0200, reply);
+    if (reply != PEAK_BEFORE_ISP) begin
+      fail($sformatf("restart with a steady backlog of %0d replied %0d", PEAK_BEFORE_ISP, reply));
+    end
+    peak_group_reset(1'b1, "rst_isp_n alone", PEAK_BEFORE_ISP);
+    peak_build(PEAK_AFTER_ISP, HOLD_BEATS, 1'b1);
+    peak_stable(PEAK_AFTER_ISP, "backlog after rst_isp_n");
+    egress_mode = EGRESS_OPEN;
+    wait_drained("backlog after rst_isp_n drained");
+
+    // rst_mem_n alone
+    peak_build(PEAK_BEFORE_MEM, HOLD_BEATS, 1'b0);
+    peak_stable(PEAK_BEFORE_MEM, "backlog before rst_mem_n");
+    peak_group_reset(1'b0, "rst_mem_n alone", PEAK_BEFORE_MEM);
+    peak_build(PEAK_AFTER_MEM, HOLD_BEATS, 1'b1);
+    peak_stable(PEAK_AFTER_MEM, "backlog after rst_mem_n");
+    egress_mode = EGRESS_OPEN;
+    wait_drained("backlog after rst_mem_n drained");
+
+    // All three, the group released first
+    peak_build(PEAK_BEFORE_ALL, HOLD_BEATS, 1'b0);
+    peak_stable(PEAK_BEFORE_ALL, "backlog before all three resets");
+    peak_all_reset(0, "all three resets, group released first", PEAK_BEFORE_ALL);
+    configure(BASE_MAIN, 1024, 1'b0);
+    expect_peak(0, "configured after all three resets");
+    peak_build(PEAK_AFTER_ALL, HOLD_BEATS, 1'b1);
+    peak_stable(PEAK_AFTER_ALL, "backlog after all three resets");
+
+    // All three again with the lines still in DRAM, the ring released first
+    peak_all_reset(PEAK_LONG_GROUP_MEM_CYCLES, "all three resets, ring released first", PEAK_AFTER_ALL);
+    configure(BASE_MAIN, 1024, 1'b0);
+    expect_peak(0, "configured after all three resets, ring first");
+
+    // Pass-through lines leave the register at 0
+    egress_mode = EGRESS_OPEN;
+    queue_frame(3, HOLD_BEATS, CONTENT_SMOOTH);
+    wait_drained("pass-through lines after the resets");
+    expect_peak(0, "after pass-through lines");
+    peak_judge();
+    note($sformatf("%0d PEAK_BACKLOG values within the backlog's bounds, widest %0d lines", peak_checks_judged, peak_widest));
+  endtask
+
+  // Workload reads, between the run's own ring accesses. The watch stops with a few full lines
+  // left, so that its last read ends long before the run reads the counters after the drain.
+
+  task automatic peak_workload_watch();
+    int lines;
+    int out_before;
+    int value;
+    int difference;
+    int waited;
+    peak_first_line = accepted_lines.size();
+    while (send_queue.size() == 0 && expected.size() == 0) begin
+      @(posedge clk_isp);
+    end
+    peak_watching = 1'b1;
+    lines = send_queue.size() + expected.size();
+    out_before = lines_out;
+    peak_restart("restart at the start of the workload", 16'h03FF, value);
+    note($sformatf("PEAK_BACKLOG restarted at %0d before %0d lines", value, lines));
+    forever begin
+      waited = 0;
+      while (waited < PEAK_WATCH_CYCLES && send_queue.size() + expected.size() >= PEAK_WATCH_LINES_LEFT) begin
+        @(posedge clk_isp);
+        waited++;
+      end
+      if (send_queue.size() + expected.size() < PEAK_WATCH_LINES_LEFT) begin
+        break;
+      end
+      if (peak_watch_restarts == 0 && lines_out - out_before >= lines / 2) begin
+        peak_restart("restart in the middle of the workload", 16'hFFFF, value);
+        note($sformatf("PEAK_BACKLOG restarted at %0d with %0d lines out", value, lines_out - out_before));
+        peak_watch_restarts++;
+      end else begin
+        peak_sample("workload", value, difference);
+        note($sformatf("PEAK_BACKLOG %0d, SPILLED - REFILLED %0d, %0d lines out", value, difference, lines_out - out_before));
+        peak_watch_reads++;
+      end
+    end
+    peak_watching = 1'b0;
+  endtask
+
+  task automatic peak_workload_begin();
+    fork
+      peak_workload_watch();
+    join_none
+  endtask
+
+  task automatic peak_workload_end();
+    int value;
+    int difference;
+    while (peak_watching) begin
+      @(posedge clk_isp);
+    end
+    peak_sample("end of the workload", value, difference);
+    note($sformatf("PEAK_BACKLOG %0d at the end, SPILLED - REFILLED %0d", value, difference));
+    peak_restart("restart after the workload", 16'h0155, value);
+    expect_peak(0, "after the restart that ends the workload");
+    if (peak_watch_reads < PEAK_WATCH_READS_MIN || peak_watch_restarts == 0) begin
+      fail($sformatf("PEAK_BACKLOG read %0d times and restarted %0d times during the workload, expected %0d reads and a restart",
+                     peak_watch_reads, peak_watch_restarts, PEAK_WATCH_READS_MIN));
+    end
+    peak_judge();
+    note($sformatf("%0d PEAK_BACKLOG values within the backlog's bounds, widest %0d lines", peak_checks_judged, peak_widest));
+  endtask
