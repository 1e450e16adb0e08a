// Line store unit testbench

module line_store_tb;
  import lsf_pkg::*;

  localparam int C = CODECS;

  // segment and job counts since reset
  int jobs_total = 0;
  int last_spilled = -1;
  int line_base [256];
  bit base_known [256];
  localparam int LATENCY_LIMIT = 6;

  logic clk = 1'b0;
  logic rst_n;
  logic rst_port_n;
  logic scan_en = 1'b0;

  // streams
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;

  // configuration
  logic cfg_valid;
  logic cfg_enable;
  logic [15:0] cfg_region_kb;

  // encoders
  logic [C-1:0] enc_job_valid;
  logic [C-1:0] enc_job_ready;
  logic [C-1:0][3:0] enc_job_slot;
  logic [C-1:0][8:0] enc_job_pixels;
  logic [C-1:0][7:0] enc_job_line;
  logic [C-1:0] enc_rd_valid;
  logic [C-1:0] enc_rd_ready;
  logic [C-1:0][8:0] enc_rd_addr;
  logic [C-1:0] enc_rd_data_valid;
  logic [127:0] enc_rd_data;
  logic [C-1:0] enc_release;

  // decoders
  logic [C-1:0] dec_job_valid;
  logic [C-1:0] dec_job_ready;
  logic [C-1:0][3:0] dec_job_slot;
  logic [C-1:0][5:0] dec_job_pixels;
  logic [C-1:0][5:0] dec_job_size;
  logic [C-1:0][1:0] dec_job_set;
  logic [C-1:0] dec_wr_valid;
  logic [C-1:0] dec_wr_ready;
  logic [C-1:0][1:0] dec_wr_set;
  logic [C-1:0][8:0] dec_wr_addr;
  logic [C-1:0][127:0] dec_wr_data;
  logic [C-1:0] dec_seg_done;
  logic [C-1:0][1:0] dec_seg_done_set;
  logic [C-1:0][3:0] dec_seg_done_slot;

  // records, descriptors and counters
  logic line_rec_valid;
  logic line_rec_ready;
  logic line_rec_end;
  logic [7:0] line_rec_line;
  logic [15:0] line_rec_slot_kb;
  logic [9:0] line_rec_beats_m1;
  logic line_rec_sof;
  logic desc_valid;
  logic desc_ready;
  line_entry_t desc_entry;
  logic [7:0] desc_line;
  logic [15:0] lines_freed;
  logic [16:0] slots_freed;
  logic backlog_empty;
  logic [9:0] backlog_count;
  logic st_overlong;
  logic [15:0] st_spilled;
  logic [15:0] st_refilled;

  line_store dut (.*);

  always #0.5 clk = ~clk;

  // random numbers (xorshift)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int unsigned rnd(input int unsigned range);
    return next_random(random_state) % range;
  endfunction

  // beat contents are a function of line and beat
  function automatic logic [63:0] beat_word(input int id, input int beat);
    logic [31:0] mix;
    mix = (32'(id) * 32'h9E37_79B1) ^ (32'(beat) * 32'h85EB_CA77) ^ 32'h5BD1_E995;
    return {16'(id), 16'(beat), mix};
  endfunction

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ----------------------------------------------------------------
  // egress checker
  // ----------------------------------------------------------------

  int expect_id[$];
  int expect_beats[$];
  bit expect_sof[$];
  int accept_time[$];
  int out_beat = 0;
  int lines_out = 0;
  int worst_latency = 0;
  int egress_mode = 0;      // 0 stalled, 1 always ready, 2 random
  int egress_ready_pct = 50;
  int overlong_pulses = 0;
  int line_first_cycle = 0;
  int worst_gap_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expect_id.size() == 0) begin
        fail("beat on egress with no line expected");
      end else begin
        int id;
        int latency;
        id = expect_id[0];
        if (m_axis_tdata !== beat_word(id, out_beat)) begin
          fail($sformatf("line %0d beat %0d data %h expected %h", id, out_beat, m_axis_tdata,
                         beat_word(id, out_beat)));
        end
        if (m_axis_tlast !== (out_beat == expect_beats[0] - 1)) begin
          fail($sformatf("line %0d beat %0d TLAST %0b", id, out_beat, m_axis_tlast));
        end
        if (m_axis_tuser !== (expect_sof[0] && out_beat == 0)) begin
          fail($sformatf("line %0d beat %0d TUSER %0b", id, out_beat, m_axis_tuser));
        end
        if (out_beat == 0) begin
          line_first_cycle = cycle;
        end
        latency = cycle - accept_time.pop_front();
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        out_beat++;
        if (out_beat == expect_beats[0]) begin
          if (cycle + 1 - line_first_cycle - out_beat > worst_gap_cycles) begin
            worst_gap_cycles = cycle + 1 - line_first_cycle - out_beat;
          end
          out_beat = 0;
          lines_out++;
          void'(expect_id.pop_front());
          void'(expect_beats.pop_front());
          void'(expect_sof.pop_front());
        end
      end
    end
    if (rst_n && st_overlong) begin
      overlong_pulses++;
    end
    if (rst_n && $isunknown({s_axis_tready, m_axis_tvalid, enc_job_valid, enc_rd_ready, enc_rd_data_valid,
                             dec_job_valid, dec_wr_ready, line_rec_valid, desc_ready, backlog_empty, st_overlong})) begin
      fail("control output unknown after reset");
    end
    case (egress_mode)
      0: m_axis_tready <= 1'b0;
      1: m_axis_tready <= 1'b1;
      default: m_axis_tready <= rnd(100) < egress_ready_pct;
    endcase
  end

  // ----------------------------------------------------------------
  // ingress driver
  // ----------------------------------------------------------------

  int next_id = 0;
  int bubble_mode = 0;      // 0 none, 1 random, 2 after every even beat
  int gap_limit = 4;

  // record when each kept beat is accepted
  bit beat_kept[$];

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (beat_kept.size() == 0) begin
        fail("beat accepted with none sent");
      end else if (beat_kept.pop_front()) begin
        accept_time.push_back(cycle);
      end
    end
  end

  // The driver runs just after falling edges: it drives there and reads TREADY for the next rising edge.
  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // send a line; beats past 1,024 are dropped by the line store
  task automatic send_line(input int beats, input bit sof);
    int id;
    int kept;
    id = next_id;
    next_id++;
    kept = (beats > 1024) ? 1024 : beats;
    expect_id.push_back(id);
    expect_beats.push_back(kept);
    expect_sof.push_back(sof);
    for (int b = 0; b < beats; b++) begin
      int gap;
      gap = 0;
      if (bubble_mode == 1 && rnd(4) == 0) begin
        gap = 1 + rnd(gap_limit);
      end
      if (bubble_mode == 2 && b % 2 == 1) begin
        gap = 1 + rnd(20);
      end
      if (gap > 0) begin
        idle(gap);
      end
      beat_kept.push_back(b < 1024);
      send_beat(beat_word(id, b), b == beats - 1, sof && b == 0);
    end
  endtask

  // ----------------------------------------------------------------
  // encoder, DRAM and decoder stubs
  // ----------------------------------------------------------------

  // DRAM words by {line, slot, word}
  logic [127:0] dram_word [int];

  function automatic int word_key(input int line, input int slot, input int j);
    return (line * 16 + slot) * 32 + j;
  endfunction

  // spilled lines in flight, by line number
  bit line_live [256];
  bit line_ended [256];
  int line_slot_kb [256];
  bit line_sof [256];
  int line_beats_m1 [256];
  int line_captured [256];
  int line_refilled [256];
  int line_pixels [256][16];
  int spill_count = 0;
  int describe_next = 0;
  int refill_done_count = 0;
  int live_lines = 0;
  int live_lines_max = 0;
  int region = 64;
  bit ring_used [65536];
  int expected_slot_kb = 0;
  int describe_delay = 0;

  function automatic int nseg_of(input int beats_m1);
    return beats_m1 / 64 + 1;
  endfunction

  function automatic int pixels_of(input int beats_m1, input int segment);
    return (segment == beats_m1 / 64) ? 4 * (beats_m1 % 64 + 1) : 256;
  endfunction

  function automatic int dummy_size(input int line, input int segment);
    return 1 + (line * 7 + segment * 3) % 62;
  endfunction

  // encoder stub state
  bit enc_busy [C];
  int enc_slot [C];
  int enc_line [C];
  int enc_words [C];
  int enc_issued [C];
  int enc_returned [C];

  // decoder stub state
  // Arrays of queues are sized to a power of two, because the simulator
  // loses pushes into an array of queues of any other size.
  int dec_queue_line [8][$];
  int dec_queue_segment [8][$];
  bit dec_busy [C];
  int dec_line [C];
  int dec_segment [C];
  int dec_set [C];
  int dec_words [C];
  int dec_next [C];

  always @(posedge clk) begin
    if (!rst_n) begin
      enc_job_ready <= '0;
      enc_rd_valid <= '0;
      enc_release <= '0;
      dec_job_ready <= '0;
      dec_wr_valid <= '0;
      dec_seg_done <= '0;
      line_rec_ready <= 1'b0;
      desc_valid <= 1'b0;
      lines_freed <= '0;
      slots_freed <= '0;
      for (int e = 0; e < C; e++) begin
        enc_busy[e] = 1'b0;
        dec_busy[e] = 1'b0;
      end
    end else begin
      int freed_lines;
      int freed_slots;
      freed_lines = 0;
      freed_slots = 0;

      // line records
      if (line_rec_valid && line_rec_ready) begin
        int line;
        line = int'(line_rec_line);
        if (!line_rec_end) begin
          if (line != spill_count % 256) begin
            fail($sformatf("START record line %0d, expected %0d", line, spill_count % 256));
          end
          if (line_live[line]) begin
            fail($sformatf("START record for line %0d still in use", line));
          end
          if (int'(line_rec_slot_kb) != expected_slot_kb && line_rec_slot_kb != 16'd0) begin
            fail($sformatf("line %0d slot %0d, expected %0d or 0", line, line_rec_slot_kb, expected_slot_kb));
          end
          line_live[line] = 1'b1;
          line_ended[line] = 1'b0;
          line_slot_kb[line] = int'(line_rec_slot_kb);
          line_sof[line] = line_rec_sof;
          spill_count++;
          live_lines++;
          if (live_lines > live_lines_max) begin
            live_lines_max = live_lines;
          end
        end else begin
          if (line != (spill_count - 1) % 256 || !line_live[line] || line_ended[line]) begin
            fail($sformatf("END record for line %0d out of order", line));
          end
          if (int'(line_rec_slot_kb) != line_slot_kb[line] || line_rec_sof != line_sof[line]) begin
            fail($sformatf("END record for line %0d does not repeat its start", line));
          end
          line_ended[line] = 1'b1;
          line_beats_m1[line] = int'(line_rec_beats_m1);
          for (int s = 0; s < nseg_of(line_beats_m1[line]); s++) begin
            int slot;
            slot = (line_slot_kb[line] + s) % region;
            if (ring_used[slot]) begin
              fail($sformatf("line %0d reuses DRAM slot %0d still in use", line, slot));
            end
            ring_used[slot] = 1'b1;
          end
          expected_slot_kb = (line_slot_kb[line] + nseg_of(line_beats_m1[line])) % region;
        end
      end
      line_rec_ready <= rnd(4) != 0;

      // encoders: take a job, read its words with at most two outstanding, release
      for (int e = 0; e < C; e++) begin
        if (enc_job_valid[e] && enc_job_ready[e]) begin
          enc_busy[e] = 1'b1;
          enc_slot[e] = int'(enc_job_slot[e]);
          enc_line[e] = int'(enc_job_line[e]);
          enc_words[e] = (int'(enc_job_pixels[e]) + 7) / 8;
          enc_issued[e] = 0;
          enc_returned[e] = 0;
          line_pixels[enc_line[e]][enc_slot[e]] = int'(enc_job_pixels[e]);
          // the n-th spilled segment since reset goes to encoder n mod C
          if (!base_known[enc_line[e]]) begin
            line_base[enc_line[e]] = (last_spilled < 0) ? 0
                                     : line_base[last_spilled] + nseg_of(line_beats_m1[last_spilled]);
            base_known[enc_line[e]] = 1'b1;
            last_spilled = enc_line[e];
          end
          if ((line_base[enc_line[e]] + enc_slot[e]) % C != e) begin
            fail($sformatf("encoder %0d got line %0d slot %0d", e, enc_line[e], enc_slot[e]));
          end
        end
        if (enc_rd_valid[e] && enc_rd_ready[e]) begin
          enc_issued[e]++;
        end
        if (enc_rd_data_valid[e]) begin
          dram_word[word_key(enc_line[e], enc_slot[e], enc_returned[e])] = enc_rd_data;
          enc_returned[e]++;
        end
        enc_release[e] <= 1'b0;
        if (enc_busy[e] && enc_returned[e] == enc_words[e]) begin
          enc_release[e] <= 1'b1;
          enc_busy[e] = 1'b0;
          line_captured[enc_line[e]]++;
        end
        if (!(enc_rd_valid[e] && !enc_rd_ready[e])) begin
          if (enc_busy[e] && enc_issued[e] < enc_words[e] && enc_issued[e] - enc_returned[e] < 2
              && rnd(3) != 0) begin
            enc_rd_valid[e] <= 1'b1;
            enc_rd_addr[e] <= 9'(32 * enc_slot[e] + enc_issued[e]);
          end else begin
            enc_rd_valid[e] <= 1'b0;
          end
        end
        enc_job_ready[e] <= !enc_busy[e] && rnd(3) != 0;
      end

      // descriptors in line order, once a line is whole in DRAM
      if (desc_valid && desc_ready) begin
        describe_next++;
        desc_valid <= 1'b0;
        describe_delay = rnd(30);
      end else if (!desc_valid && describe_next < spill_count) begin
        int line;
        line = describe_next % 256;
        if (describe_delay > 0) begin
          describe_delay--;
        end else if (line_ended[line] && line_captured[line] == nseg_of(line_beats_m1[line])) begin
          // expect the jobs in segment order, the n-th job since reset to decoder n mod C
          for (int s = 0; s < nseg_of(line_beats_m1[line]); s++) begin
            int decoder;
            decoder = jobs_total % C;
            dec_queue_line[decoder].push_back(line);
            dec_queue_segment[decoder].push_back(s);
            jobs_total++;
          end
          desc_valid <= 1'b1;
          desc_line <= 8'(line);
          desc_entry.slot_kb <= 16'(line_slot_kb[line]);
          desc_entry.sof <= line_sof[line];
          desc_entry.beats_m1 <= 10'(line_beats_m1[line]);
          for (int s = 0; s < 16; s++) begin
            desc_entry.size[s] <= (s < nseg_of(line_beats_m1[line])) ? 6'(dummy_size(line, s)) : 6'd0;
            if (s < nseg_of(line_beats_m1[line]) && line_pixels[line][s] != pixels_of(line_beats_m1[line], s)) begin
              fail($sformatf("line %0d segment %0d encoder pixels %0d", line, s, line_pixels[line][s]));
            end
          end
        end
      end

      // decoders: take a job, write the original words back, report the segment
      for (int d = 0; d < C; d++) begin
        if (dec_job_valid[d] && dec_job_ready[d]) begin
          if (dec_queue_line[d].size() == 0) begin
            fail($sformatf("decoder %0d job with none expected", d));
          end else begin
            dec_line[d] = dec_queue_line[d].pop_front();
            dec_segment[d] = dec_queue_segment[d].pop_front();
            dec_set[d] = int'(dec_job_set[d]);
            dec_words[d] = (pixels_of(line_beats_m1[dec_line[d]], dec_segment[d]) + 7) / 8;
            dec_next[d] = 0;
            dec_busy[d] = 1'b1;
            if (int'(dec_job_slot[d]) != dec_segment[d]
                || int'(dec_job_size[d]) != dummy_size(dec_line[d], dec_segment[d])
                || 4 * (int'(dec_job_pixels[d]) + 1) != pixels_of(line_beats_m1[dec_line[d]], dec_segment[d])
                || dec_set[d] > 2) begin
              fail($sformatf("decoder %0d job for line %0d segment %0d wrong", d, dec_line[d], dec_segment[d]));
            end
          end
        end
        dec_seg_done[d] <= 1'b0;
        if (dec_wr_valid[d] && dec_wr_ready[d]) begin
          dec_next[d]++;
          if (dec_next[d] == dec_words[d]) begin
            int line;
            line = dec_line[d];
            dec_seg_done[d] <= 1'b1;
            dec_seg_done_set[d] <= 2'(dec_set[d]);
            dec_seg_done_slot[d] <= 4'(dec_segment[d]);
            dec_busy[d] = 1'b0;
            line_refilled[line]++;
            if (line_refilled[line] == nseg_of(line_beats_m1[line])) begin
              for (int s = 0; s < nseg_of(line_beats_m1[line]); s++) begin
                ring_used[(line_slot_kb[line] + s) % region] = 1'b0;
              end
              freed_lines++;
              freed_slots += nseg_of(line_beats_m1[line]);
              line_live[line] = 1'b0;
              line_captured[line] = 0;
              base_known[line] = 1'b0;
              line_refilled[line] = 0;
              live_lines--;
              refill_done_count++;
            end
          end
        end
        if (!(dec_wr_valid[d] && !dec_wr_ready[d])) begin
          if (dec_busy[d] && dec_next[d] < dec_words[d] && rnd(3) != 0) begin
            dec_wr_valid[d] <= 1'b1;
            dec_wr_set[d] <= 2'(dec_set[d]);
            dec_wr_addr[d] <= 9'(32 * dec_segment[d] + dec_next[d]);
            dec_wr_data[d] <= dram_word[word_key(dec_line[d], dec_segment[d], dec_next[d])];
          end else begin
            dec_wr_valid[d] <= 1'b0;
          end
        end
        dec_job_ready[d] <= !dec_busy[d] && rnd(3) != 0;
      end

      lines_freed <= lines_freed + 16'(freed_lines);
      slots_freed <= slots_freed + 17'(freed_slots);
    end
  end

  // ----------------------------------------------------------------
  // tests
  // ----------------------------------------------------------------

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (expect_id.size() != 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    if (expect_id.size() != 0) begin
      fail($sformatf("%0d lines still expected after %0d cycles", expect_id.size(), limit));
    end
    idle(20);
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    jobs_total = 0;
    last_spilled = -1;
    foreach (base_known[l]) base_known[l] = 1'b0;
    rst_port_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_enable = 1'b1;
    cfg_region_kb = 16'(region);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = '0;
    idle(16);
    rst_port_n = 1'b1;
    idle(2);
    rst_n = 1'b1;
    idle(5);
    if (s_axis_tready !== 1'b0) begin
      fail("TREADY high before the configuration landed");
    end
    cfg_valid = 1'b1;
    idle(3);
  endtask

  // beats before the first TUSER are dropped
  task automatic send_unsynced_beats();
    repeat (3) beat_kept.push_back(1'b0);
    send_beat(64'hDEAD_0000_0000_0001, 1'b0, 1'b0);
    send_beat(64'hDEAD_0000_0000_0002, 1'b1, 1'b0);
    send_beat(64'hDEAD_0000_0000_0003, 1'b0, 1'b0);
  endtask

  task automatic check_counts(input int overlong_expected);
    idle(20);
    if (backlog_empty !== 1'b1 || backlog_count !== 10'd0) begin
      fail("backlog not empty at the end");
    end
    if (int'(st_spilled) != spill_count || int'(st_refilled) != spill_count || refill_done_count != spill_count) begin
      fail($sformatf("spilled %0d refilled %0d, stub saw %0d lines, %0d refilled", st_spilled, st_refilled,
                     spill_count, refill_done_count));
    end
    if (overlong_pulses != overlong_expected) begin
      fail($sformatf("%0d overlong pulses, expected %0d", overlong_pulses, overlong_expected));
    end
    if (accept_time.size() != 0) begin
      fail("beats accepted but never sent");
    end
  endtask

  // store empty: bubbles inside words, egress always ready, then random backpressure
  task automatic test_passthrough();
    int spilled_before;
    int stall_cycles;
    region = 64;
    reset_dut();
    egress_mode = 1;
    send_unsynced_beats();
    bubble_mode = 2;
    for (int n = 0; n < 12; n++) begin
      send_line(2 + rnd(60), n % 4 == 0);
    end
    bubble_mode = 1;
    gap_limit = 6;
    for (int n = 0; n < 12; n++) begin
      send_line(2 + rnd(300), n % 5 == 0);
    end
    bubble_mode = 0;
    for (int n = 0; n < 40; n++) begin
      send_line(1, n == 0);
    end
    bubble_mode = 1;
    send_line(1, 1'b1);
    send_line(5, 1'b0);
    send_line(1, 1'b1);
    send_line(1024, 1'b0);
    wait_drained(20000);
    $display("store empty: worst beat latency %0d cycles, %0d lines spilled", worst_latency, st_spilled);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("pass-through latency %0d over %0d", worst_latency, LATENCY_LIMIT));
    end
    if (st_spilled != 16'd0) begin
      fail("a line spilled with the store empty");
    end

    // ENABLE low stops ingress at the next line start
    $display("ENABLE low between lines");
    fork
      begin
        send_line(40, 1'b0);
      end
      begin
        repeat (5) begin
          do begin
            @(negedge clk);
          end while (!(s_axis_tvalid && s_axis_tready));
        end
        cfg_enable = 1'b0;
      end
    join
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_word(next_id, 0);
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    stall_cycles = 0;
    repeat (60) begin
      if (s_axis_tready) begin
        stall_cycles++;
      end
      @(negedge clk);
    end
    if (stall_cycles != 0) begin
      fail("line start accepted while ENABLE was low");
    end
    s_axis_tvalid = 1'b0;
    cfg_enable = 1'b1;
    idle(2);
    send_line(30, 1'b1);

    // random egress backpressure
    $display("random egress backpressure");
    worst_latency = 0;
    egress_mode = 2;
    egress_ready_pct = 60;
    spilled_before = int'(st_spilled);
    for (int n = 0; n < 20; n++) begin
      send_line(1 + rnd(200), n % 6 == 0);
    end
    wait_drained(40000);
    $display("backpressure: worst beat latency %0d cycles, %0d lines spilled", worst_latency,
             int'(st_spilled) - spilled_before);
    check_counts(0);
  endtask

  // spill with egress held, refill through the stubs, then pass-through again
  task automatic test_spill();
    int spilled_before;
    region = 24;
    reset_dut();
    egress_mode = 0;
    send_unsynced_beats();
    bubble_mode = 1;
    gap_limit = 3;
    fork
      begin
        send_line(1024, 1'b1);
        send_line(700, 1'b0);
        send_line(1024, 1'b0);
        send_line(129, 1'b0);
        send_line(1, 1'b0);
        send_line(64, 1'b0);
        send_line(65, 1'b0);
        send_line(1023, 1'b1);
        send_line(333, 1'b0);
        for (int n = 0; n < 12; n++) begin
          send_line(1 + rnd(1024), n % 4 == 0);
        end
      end
      begin
        idle(6000);
        $display("egress released after %0d lines spilled", st_spilled);
        egress_mode = 2;
        egress_ready_pct = 70;
      end
    join
    wait_drained(100000);
    $display("spill: %0d lines spilled, %0d refilled, worst latency %0d", st_spilled, st_refilled, worst_latency);
    if (st_spilled == 16'd0) begin
      fail("no line spilled with egress held");
    end

    // back to pass-through once the backlog is empty
    spilled_before = int'(st_spilled);
    egress_mode = 1;
    worst_latency = 0;
    bubble_mode = 2;
    for (int n = 0; n < 6; n++) begin
      send_line(50 + rnd(100), 1'b0);
    end
    wait_drained(20000);
    if (int'(st_spilled) != spilled_before || worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("no pass-through after the backlog emptied (latency %0d)", worst_latency));
    end

    // read two stored lines back from their sets at full rate
    egress_mode = 0;
    bubble_mode = 0;
    send_line(1024, 1'b0);
    send_line(999, 1'b0);
    idle(50);
    worst_gap_cycles = 0;
    egress_mode = 1;
    wait_drained(5000);
    $display("stored lines read back with %0d idle cycles at most", worst_gap_cycles);
    if (worst_gap_cycles != 0) begin
      fail("egress idled while reading a stored line");
    end
    check_counts(0);
  endtask

  // one-beat lines with egress held fill the index, then drain in order
  task automatic test_short();
    int stalled;
    region = 400;
    reset_dut();
    egress_mode = 0;
    send_unsynced_beats();
    bubble_mode = 0;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          send_line(1 + (n % 3 == 2 ? 1 : 0), n % 50 == 0);
        end
      end
      begin
        stalled = 0;
        while (stalled < 400) begin
          @(negedge clk);
          stalled = (s_axis_tvalid && !s_axis_tready) ? stalled + 1 : 0;
        end
        $display("ingress stalled with %0d spilled lines in use (most %0d)", live_lines, live_lines_max);
        egress_mode = 2;
        egress_ready_pct = 80;
      end
    join
    wait_drained(100000);
    if (live_lines_max != INDEX_LINES) begin
      fail($sformatf("index held at most %0d lines, expected %0d", live_lines_max, INDEX_LINES));
    end
    check_counts(0);
  endtask

  // lines without TLAST close at 1,024 beats, in pass-through and in spill
  task automatic test_overlong();
    region = 64;
    reset_dut();
    egress_mode = 2;
    egress_ready_pct = 85;
    send_unsynced_beats();
    bubble_mode = 1;
    gap_limit = 2;
    send_line(100, 1'b1);
    send_line(1030, 1'b0);
    send_line(7, 1'b0);
    send_line(1024, 1'b0);
    send_line(1500, 1'b0);
    send_line(33, 1'b1);
    wait_drained(40000);
    egress_mode = 0;
    fork
      begin
        send_line(300, 1'b0);
        send_line(400, 1'b0);
        send_line(1100, 1'b0);
        send_line(20, 1'b0);
      end
      begin
        idle(3000);
        egress_mode = 2;
      end
    join
    wait_drained(40000);
    if (st_spilled == 16'd0) begin
      fail("the overlong line did not spill");
    end
    check_counts(3);
  endtask

  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "passthrough";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h2545_F491 + 32'd1;
    end
    rst_n = 1'b0;
    rst_port_n = 1'b0;
    m_axis_tready = 1'b0;
    @(negedge clk);
    $display("line_store test %s", test);
    case (test)
      "passthrough": test_passthrough();
      "spill": test_spill();
      "short": test_short();
      "overlong": test_overlong();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d lines out, %0d spilled, %0d cycles", lines_out, spill_count, cycle);
    if (errors == 0) begin
      $display("PASS: %s", test);
      $finish;
    end else begin
      $display("FAIL: %s, %0d errors", test, errors);
      $fatal(1, "line_store %s failed", test);
    end
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
