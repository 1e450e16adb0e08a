// Unit testbench for the DRAM path

module tb_dram_path;
  timeunit 1ns;
  timeprecision 1ps;

  import lsf_pkg::*;

  localparam int MAX_LINES = 1024;
  localparam int MAX_JOBS = 4 * MAX_LINES;

  // clocks, rising edges of clk_mem on every other rising edge of clk_isp
  logic clk_isp = 1'b0;
  logic clk_mem = 1'b0;

  initial begin
    forever begin
      #1 clk_isp = ~clk_isp;
    end
  end

  initial begin
    #1;
    forever begin
      clk_mem = ~clk_mem;
      #2;
    end
  end

  // resets and configuration
  logic rst_isp_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_mem_port_n = 1'b0;
  logic quiesce = 1'b0;
  logic quiesced;
  logic [29:0] cfg_base;
  logic [15:0] cfg_region_kb;

  // encoder side
  logic [CODECS-1:0] enc_word_valid;
  logic [CODECS-1:0] enc_word_ready;
  logic [CODECS-1:0][127:0] enc_word;
  logic [CODECS-1:0] enc_seg_valid;
  logic [CODECS-1:0] enc_seg_ready;
  logic [CODECS-1:0][7:0] enc_seg_line;
  logic [CODECS-1:0][3:0] enc_seg_slot;
  logic [CODECS-1:0][5:0] enc_seg_size;
  logic line_rec_valid;
  logic line_rec_ready;
  logic line_rec_end;
  logic [7:0] line_rec_line;
  logic [15:0] line_rec_slot_kb;
  logic [9:0] line_rec_beats_m1;
  logic line_rec_sof;

  // decoder side
  logic [2*CODECS-1:0] ref_rd_valid;
  logic [2*CODECS-1:0] ref_rd_ready;
  logic [2*CODECS-1:0] ref_rd_data_valid;
  logic [127:0] ref_rd_data;
  logic [2*CODECS-1:0][4:0] ref_words_avail;
  logic desc_valid;
  logic desc_ready;
  line_entry_t desc_entry;
  logic [7:0] desc_line;

  // counters
  logic [15:0] lines_written;
  logic [15:0] lines_freed;
  logic [16:0] slots_freed;
  logic [15:0] axi_err_count;

  // AXI
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  dram_path dut (.*);

  axi_memory_model model (
    .clk(clk_mem),
    .rst_n(rst_mem_port_n),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  // run settings
  string test_name = "traffic";
  int line_total = 60;
  int seed = 1;
  int region_setting = 48;
  int short_percent = 0;
  int region_effective;
  bit rate_mode;
  bit uneven_mode;
  int errors = 0;

  // line plan of the current phase
  int phase = 0;
  int line_count;
  int line_beats [MAX_LINES];
  int line_segments [MAX_LINES];
  bit line_sof [MAX_LINES];
  int line_slot [MAX_LINES];
  int segment_size [MAX_LINES][16];
  int total_segments;
  int total_words;
  bit traffic_enable = 1'b0;
  longint isp_cycle = 0;
  longint phase_start_cycle;

  // report a failed check
  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("tb: FAIL at isp cycle %0d: %s", isp_cycle, message);
    end
  endtask

  // data word of line, segment and word index
  function automatic logic [127:0] word_value(int line_id, int segment, int word);
    logic [63:0] x;
    logic [63:0] y;
    x = 64'(line_id) * 64'h10000 + 64'(segment) * 64'h100 + 64'(word) + 64'(phase) * 64'h1000_0000 + 64'(seed) * 64'h1_0000_0000_0000;
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    y = x * 64'h94D049BB133111EB;
    y = y ^ (y >> 32);
    return {x, y};
  endfunction

  // DRAM word address of a line's word
  function automatic longint word_key(int line_id, int segment, int word);
    longint kb;
    kb = longint'(cfg_base) + longint'((line_slot[line_id] + segment) % region_effective);
    return kb * 64 + longint'(word);
  endfunction

  function automatic int segment_pixels(int line_id, int segment);
    if (segment < line_segments[line_id] - 1) begin
      return 256;
    end
    return 4 * line_beats[line_id] - 256 * (line_segments[line_id] - 1);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // plan a phase of lines
  task automatic plan_lines(int count);
    int slot;
    int pick;
    slot = 0;
    line_count = count;
    total_segments = 0;
    total_words = 0;
    for (int line_id = 0; line_id < count; line_id++) begin
      pick = $urandom % 100;
      if (rate_mode || (pick < 25 && pick >= short_percent)) begin
        line_beats[line_id] = 1024;
      end else if (pick < 40 || pick < short_percent) begin
        line_beats[line_id] = 1 + $urandom % 64;
      end else if (pick < 50) begin
        line_beats[line_id] = 64 * (1 + $urandom % 16);
      end else begin
        line_beats[line_id] = 1 + $urandom % 1024;
      end
      line_segments[line_id] = (line_beats[line_id] - 1) / 64 + 1;
      line_sof[line_id] = (line_id == 0) || chance(10);
      line_slot[line_id] = slot;
      slot = (slot + line_segments[line_id]) % region_effective;
      for (int segment = 0; segment < 16; segment++) begin
        pick = $urandom % 100;
        if (segment >= line_segments[line_id]) begin
          segment_size[line_id][segment] = 0;
        end else if (uneven_mode) begin
          segment_size[line_id][segment] = (segment < 4) ? 40 : 20;
        end else if (rate_mode) begin
          segment_size[line_id][segment] = 26;
        end else if (pick < 10) begin
          segment_size[line_id][segment] = 1;
        end else if (pick < 20) begin
          segment_size[line_id][segment] = 62;
        end else if (pick < 30) begin
          segment_size[line_id][segment] = 16 * (1 + $urandom % 3);
        end else if (pick < 35) begin
          segment_size[line_id][segment] = 17;
        end else begin
          segment_size[line_id][segment] = 1 + $urandom % 62;
        end
        total_words += segment_size[line_id][segment];
      end
      total_segments += line_segments[line_id];
    end
  endtask

  always @(posedge clk_isp) begin
    isp_cycle++;
  end

  // rate schedule, in clk_isp cycles from the phase start
  localparam int RATE_LEAD = 200;
  localparam int RATE_BACKLOG = 3;

  // line records, as the sequencer sends them
  int record_line;
  int record_state;
  int record_delay;
  int slots_allocated;
  bit start_pushed [MAX_LINES];

  always @(posedge clk_isp) begin
    if (!rst_isp_n || !traffic_enable) begin
      line_rec_valid <= 1'b0;
      record_state = 0;
      record_line = 0;
      slots_allocated = 0;
    end else begin
      case (record_state)
        0: begin
          bit allowed;
          allowed = record_line < line_count;
          allowed = allowed && (region_effective - (slots_allocated - int'(slots_freed)) >= 16);
          allowed = allowed && (record_line - int'(lines_freed) < 256);
          if (rate_mode) begin
            allowed = allowed && (isp_cycle - phase_start_cycle >= longint'(RATE_LEAD + 1024 * record_line));
          end
          if (allowed) begin
            line_rec_valid <= 1'b1;
            line_rec_end <= 1'b0;
            line_rec_line <= 8'(record_line);
            line_rec_slot_kb <= 16'(line_slot[record_line]);
            line_rec_beats_m1 <= 10'd0;
            line_rec_sof <= line_sof[record_line];
            record_state = 1;
          end
        end
        1: begin
          if (line_rec_valid && line_rec_ready) begin
            start_pushed[record_line] = 1'b1;
            line_rec_valid <= 1'b0;
            record_delay = rate_mode ? 1020 : int'($urandom % 200);
            record_state = 2;
          end
        end
        2: begin
          if (record_delay == 0) begin
            line_rec_valid <= 1'b1;
            line_rec_end <= 1'b1;
            line_rec_beats_m1 <= 10'(line_beats[record_line] - 1);
            record_state = 3;
          end else begin
            record_delay--;
          end
        end
        default: begin
          if (line_rec_valid && line_rec_ready) begin
            slots_allocated += line_segments[record_line];
            record_line++;
            line_rec_valid <= 1'b0;
            record_state = 0;
          end
        end
      endcase
    end
  end

  // encoders, each taking the segments that the count since reset gives it
  int encoder_line [CODECS];
  int encoder_segment [CODECS];
  int encoder_word [CODECS];
  int encoder_state [CODECS];
  int encoder_delay [CODECS];
  longint encoder_start [CODECS];
  int encoder_lag;
  int job_total;

  // the first segment of a line that encoder e codes, from the count of
  // spilled segments before the line
  function automatic int first_segment(int e, int line_index);
    int earlier;
    earlier = 0;
    for (int l = 0; l < line_index; l++) begin
      earlier += line_segments[l];
    end
    return (e - earlier % CODECS + CODECS) % CODECS;
  endfunction

  always @(posedge clk_isp) begin
    for (int e = 0; e < CODECS; e++) begin
      if (!rst_isp_n || !traffic_enable) begin
        enc_word_valid[e] <= 1'b0;
        enc_seg_valid[e] <= 1'b0;
        encoder_line[e] = 0;
        encoder_segment[e] = first_segment(e, 0);
        encoder_state[e] = 0;
        encoder_delay[e] = 0;
      end else begin
        case (encoder_state[e])
          0: begin
            // find the next segment of this encoder
            while (encoder_line[e] < line_count && encoder_segment[e] >= line_segments[encoder_line[e]]) begin
              encoder_line[e]++;
              encoder_segment[e] = first_segment(e, encoder_line[e]);
            end
            if (encoder_line[e] < line_count && start_pushed[encoder_line[e]]) begin
              if (rate_mode) begin
                encoder_start[e] = phase_start_cycle + longint'(RATE_LEAD + 1024 * encoder_line[e] + 64 * (encoder_segment[e] + 1) + 16);
              end else begin
                encoder_start[e] = isp_cycle + longint'($urandom % 8);
              end
              encoder_word[e] = 0;
              encoder_state[e] = 1;
            end
          end
          1: begin
            int size;
            longint due;
            size = segment_size[encoder_line[e]][encoder_segment[e]];
            if (enc_word_valid[e] && enc_word_ready[e]) begin
              due = encoder_start[e] + (rate_mode ? longint'(encoder_word[e] * 256 / size) : 0);
              if (int'(isp_cycle - due) > encoder_lag) begin
                encoder_lag = int'(isp_cycle - due);
              end
              encoder_word[e]++;
            end
            if (encoder_word[e] == size) begin
              enc_word_valid[e] <= 1'b0;
              encoder_delay[e] = rate_mode ? 0 : int'($urandom % 4);
              encoder_state[e] = 2;
            end else if (!(enc_word_valid[e] && !enc_word_ready[e])) begin
              due = encoder_start[e] + (rate_mode ? longint'(encoder_word[e] * 256 / size) : 0);
              if (isp_cycle >= due && (rate_mode || chance(70))) begin
                enc_word_valid[e] <= 1'b1;
                enc_word[e] <= word_value(encoder_line[e], encoder_segment[e], encoder_word[e]);
              end else begin
                enc_word_valid[e] <= 1'b0;
              end
            end
          end
          2: begin
            if (encoder_delay[e] == 0) begin
              enc_seg_valid[e] <= 1'b1;
              enc_seg_line[e] <= 8'(encoder_line[e]);
              enc_seg_slot[e] <= 4'(encoder_segment[e]);
              enc_seg_size[e] <= 6'(segment_size[encoder_line[e]][encoder_segment[e]]);
              encoder_state[e] = 3;
            end else begin
              encoder_delay[e]--;
            end
          end
          default: begin
            if (enc_seg_valid[e] && enc_seg_ready[e]) begin
              enc_seg_valid[e] <= 1'b0;
              encoder_segment[e] += CODECS;
              encoder_state[e] = 0;
            end
          end
        endcase
      end
    end
  end

  // words reported present can never exceed the staging buffer
  always @(posedge clk_isp) begin
    int present;
    present = 0;
    for (int c = 0; c < 2 * CODECS; c++) begin
      present += int'(ref_words_avail[c]);
    end
    if (rst_isp_n && traffic_enable && present > 128) begin
      fail($sformatf("contexts report %0d words present in a 128-word buffer", present));
    end
  end

  // descriptors and decoder jobs
  int desc_count;
  int job_line [CODECS][MAX_JOBS];
  int job_segment [CODECS][MAX_JOBS];
  int job_count [CODECS];
  int line_jobs_left [MAX_LINES];
  longint line_done_cycle [MAX_LINES];
  int lines_done;

  always @(posedge clk_isp) begin
    if (!rst_isp_n || !traffic_enable) begin
      desc_ready <= 1'b0;
      desc_count = 0;
      for (int d = 0; d < CODECS; d++) begin
        job_count[d] = 0;
        job_total = 0;
      end
    end else begin
      if (desc_valid && desc_ready) begin
        int line_id;
        line_id = desc_count;
        if (desc_line != 8'(line_id)) begin
          fail($sformatf("descriptor line %0d, expected %0d", desc_line, line_id % 256));
        end
        if (desc_entry.slot_kb != 16'(line_slot[line_id]) || desc_entry.sof != line_sof[line_id]
            || desc_entry.beats_m1 != 10'(line_beats[line_id] - 1)) begin
          fail($sformatf("descriptor of line %0d: slot %0d sof %0d beats_m1 %0d, expected %0d %0d %0d",
                         line_id, desc_entry.slot_kb, desc_entry.sof, desc_entry.beats_m1,
                         line_slot[line_id], line_sof[line_id], line_beats[line_id] - 1));
        end
        for (int segment = 0; segment < 16; segment++) begin
          if (desc_entry.size[segment] != 6'(segment_size[line_id][segment])) begin
            fail($sformatf("descriptor of line %0d: size[%0d] %0d, expected %0d",
                           line_id, segment, desc_entry.size[segment], segment_size[line_id][segment]));
          end
        end
        line_jobs_left[line_id] = line_segments[line_id];

        // jobs in segment order, the n-th job since reset to decoder n mod CODECS
        for (int segment = 0; segment < line_segments[line_id]; segment++) begin
          int decoder;
          decoder = job_total % CODECS;
          job_line[decoder][job_count[decoder]] = line_id;
          job_segment[decoder][job_count[decoder]] = segment;
          job_count[decoder]++;
          job_total++;
        end
        desc_count++;
      end
      if (rate_mode) begin
        desc_ready <= (desc_count - lines_done) < 2 && (desc_count > 0 || lines_written >= 16'(RATE_BACKLOG));
      end else begin
        desc_ready <= chance(40);
      end
    end
  end

  // decoder contexts, two per decoder working through alternate jobs
  int lane_job [2*CODECS];
  int lane_next [2*CODECS];
  int lane_received [2*CODECS];
  int lane_received_next [2*CODECS];
  int lane_position [2*CODECS];
  int lane_request_job [2*CODECS];
  int lane_request_word [2*CODECS];
  int lane_window [2*CODECS];
  int lane_speed [2*CODECS];
  // Arrays of queues are sized to a power of two, because the simulator
  // loses pushes into an array of queues of any other size.
  int pending_word [16][$];
  longint pending_cycle [16][$];
  int corrupt_seen;
  longint decoder_stalls;

  // size of a decoder's job
  function automatic int job_size(int d, int job);
    return segment_size[job_line[d][job]][job_segment[d][job]];
  endfunction

  always @(posedge clk_isp) begin
    for (int c = 0; c < 2 * CODECS; c++) begin
      int d;
      int line_id;
      int segment;
      int size;
      int pixels;
      int need;
      int ahead;
      d = c / 2;
      if (!rst_isp_n || !traffic_enable) begin
        ref_rd_valid[c] <= 1'b0;
        lane_job[c] = -1;
        lane_next[c] = c % 2;
        lane_received_next[c] = 0;
        lane_request_job[c] = c % 2;
        lane_request_word[c] = 0;
        pending_word[c].delete();
        pending_cycle[c].delete();
      end else begin

        // start the next job of this context
        if (lane_job[c] < 0 && lane_next[c] < job_count[d]) begin
          lane_job[c] = lane_next[c];
          lane_next[c] += 2;
          lane_received[c] = lane_received_next[c];
          lane_received_next[c] = 0;
          lane_position[c] = 0;
          lane_window[c] = rate_mode ? 4 : 1 + int'($urandom % 20);
          lane_speed[c] = rate_mode ? 100 : 1 + int'($urandom % 60);
        end

        // note an accepted request, in ring order across jobs
        if (ref_rd_valid[c] && ref_rd_ready[c]) begin
          pending_word[c].push_back(job_line[d][lane_request_job[c]] * 4096 + job_segment[d][lane_request_job[c]] * 64 + lane_request_word[c]);
          pending_cycle[c].push_back(isp_cycle);
          lane_request_word[c]++;
          if (lane_request_word[c] == job_size(d, lane_request_job[c])) begin
            lane_request_job[c] += 2;
            lane_request_word[c] = 0;
          end
        end

        // check returned data
        if (ref_rd_data_valid[c]) begin
          if (pending_word[c].size() == 0) begin
            fail($sformatf("context %0d data with no request", c));
          end else begin
            int code;
            logic [127:0] expected;
            longint key;
            code = pending_word[c].pop_front();
            if (pending_cycle[c].pop_front() != isp_cycle - 2) begin
              fail($sformatf("context %0d data not two cycles after its request", c));
            end
            expected = word_value(code / 4096, (code / 64) % 64, code % 64);
            key = word_key(code / 4096, (code / 64) % 64, code % 64);
            if (ref_rd_data == ~expected && model.r_error_marks.exists(key) && model.r_error_marks[key] > 0) begin
              model.r_error_marks[key] = model.r_error_marks[key] - 1;
              corrupt_seen++;
            end else if (ref_rd_data != expected) begin
              fail($sformatf("context %0d line %0d segment %0d word %0d: %h, expected %h",
                             c, code / 4096, (code / 64) % 64, code % 64, ref_rd_data, expected));
            end
            if (lane_job[c] >= 0 && code / 4096 == job_line[d][lane_job[c]] && (code / 64) % 64 == job_segment[d][lane_job[c]]) begin
              lane_received[c]++;
            end else begin
              lane_received_next[c]++;
            end
          end
        end

        ahead = lane_request_word[c];
        if (lane_job[c] >= 0) begin
          line_id = job_line[d][lane_job[c]];
          segment = job_segment[d][lane_job[c]];
          size = segment_size[line_id][segment];
          pixels = segment_pixels(line_id, segment);

          // decode half a pixel a cycle when the word under the pointer is here
          need = (lane_position[c] / 2) * size / pixels;
          if (lane_position[c] < 2 * pixels) begin
            if (need < lane_received[c]) begin
              if (chance(lane_speed[c])) begin
                lane_position[c] += rate_mode ? 1 : 1 + int'($urandom % 8);
                if (lane_position[c] > 2 * pixels) begin
                  lane_position[c] = 2 * pixels;
                end
              end
            end else if (lines_done >= 1) begin
              decoder_stalls++;
            end
          end
          if (lane_request_job[c] == lane_job[c]) begin
            ahead = lane_request_word[c] - need;
          end else begin
            ahead = size - need + lane_request_word[c];
          end

          // finish the job
          if (lane_position[c] >= 2 * pixels && lane_received[c] == size) begin
            lane_job[c] = -1;
            line_jobs_left[line_id]--;
            if (line_jobs_left[line_id] == 0) begin
              line_done_cycle[line_id] = isp_cycle;
              lines_done++;
            end
          end
        end

        // keep a few words requested ahead of the pointer, into the next job too
        if (!(ref_rd_valid[c] && !ref_rd_ready[c])) begin
          ref_rd_valid[c] <= (lane_request_job[c] < job_count[d]) && (lane_request_job[c] <= lane_next[c])
                             && (ahead <= lane_window[c]) && (rate_mode || chance(80));
        end
      end
    end
  end

  // index writes: every word of the line is in DRAM and answered
  int index_checked;

  always @(posedge clk_mem) begin
    if (traffic_enable && rst_mem_n) begin
      while (16'(index_checked) != lines_written) begin
        int line_id;
        line_id = index_checked;
        for (int segment = 0; segment < line_segments[line_id]; segment++) begin
          for (int word = 0; word < segment_size[line_id][segment]; word++) begin
            longint key;
            key = word_key(line_id, segment, word);
            if (!model.dram.exists(key) || model.dram[key] != word_value(line_id, segment, word)) begin
              fail($sformatf("index of line %0d written before word %0d of segment %0d is in DRAM", line_id, word, segment));
            end else if (!model.acked[key]) begin
              fail($sformatf("index of line %0d written before the response for segment %0d word %0d", line_id, segment, word));
            end
          end
        end
        index_checked++;
      end
    end
  end

  // W beats of a burst must follow each other
  bit write_burst_open = 1'b0;
  int write_bubbles = 0;

  always @(posedge clk_mem) begin
    if (write_burst_open && !m_axi_wvalid) begin
      write_bubbles++;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      write_burst_open = !m_axi_wlast;
    end
  end

  // quiesce monitor
  bit quiesce_watch = 1'b0;
  logic awvalid_before;
  logic arvalid_before;
  logic quiesce_before;
  int new_requests_after_quiesce;

  always @(posedge clk_mem) begin
    if (quiesce_watch) begin
      if (m_axi_awvalid && !awvalid_before && quiesce_before) begin
        new_requests_after_quiesce++;
      end
      if (m_axi_arvalid && !arvalid_before && quiesce_before) begin
        new_requests_after_quiesce++;
      end
      if (!quiesced && (!m_axi_bready || !m_axi_rready)) begin
        fail("bready or rready low during quiesce");
      end
    end
    awvalid_before <= m_axi_awvalid;
    arvalid_before <= m_axi_arvalid;
    quiesce_before <= quiesce;
  end

  // wait for a number of clk_mem edges
  task automatic mem_cycles(int count);
    repeat (count) @(posedge clk_mem);
  endtask

  // reset both domains and release them on an aligned edge
  task automatic reset_all();
    rst_mem_port_n = 1'b0;
    @(posedge clk_mem);
    rst_isp_n <= 1'b0;
    rst_mem_n <= 1'b0;
    mem_cycles(8);
    quiesce <= 1'b0;
    rst_mem_port_n <= 1'b1;
    rst_isp_n <= 1'b1;
    rst_mem_n <= 1'b1;
    @(posedge clk_mem);
  endtask

  // run one phase of traffic and check it
  task automatic run_phase(int count, bit stop_early);
    int b_errors_before;
    int r_errors_before;
    int w_beats_before;
    longint limit;
    plan_lines(count);
    b_errors_before = model.b_errors;
    r_errors_before = model.r_errors;
    w_beats_before = model.w_beats;
    corrupt_seen = 0;
    lines_done = 0;
    index_checked = 0;
    encoder_lag = 0;
    decoder_stalls = 0;
    for (int line_id = 0; line_id < MAX_LINES; line_id++) begin
      start_pushed[line_id] = 1'b0;
    end
    $display("tb: phase %0d: %0d lines, %0d segments, %0d words, region %0d KB", phase, count, total_segments, total_words, region_effective);
    @(posedge clk_isp);
    phase_start_cycle = isp_cycle;
    traffic_enable = 1'b1;
    limit = isp_cycle + 2000 + longint'(count) * 12000;
    while (lines_done < count && isp_cycle < limit) begin
      @(posedge clk_mem);
      if (stop_early && lines_written >= 16'd3 && m_axi_wvalid && m_axi_wready && !m_axi_wlast
          && model.reads_outstanding > 0) begin
        return;
      end
      if (isp_cycle % 20000 < 2) begin
        $display("tb: cycle %0d: %0d lines written, %0d descriptors, %0d lines decoded", isp_cycle - phase_start_cycle, lines_written, desc_count, lines_done);
      end
    end
    if (stop_early) begin
      fail("no write burst in progress to quiesce on");
      return;
    end
    if (lines_done < count) begin
      fail($sformatf("timeout: %0d of %0d lines decoded, %0d written, %0d descriptors", lines_done, count, lines_written, desc_count));
    end
    mem_cycles(4);
    $display("tb: phase %0d done at cycle %0d", phase, isp_cycle - phase_start_cycle);

    // compare counters with the plan
    if (lines_written != 16'(count)) begin
      fail($sformatf("lines_written %0d, expected %0d", lines_written, count));
    end
    if (lines_freed != 16'(count)) begin
      fail($sformatf("lines_freed %0d, expected %0d", lines_freed, count));
    end
    if (slots_freed != 17'(total_segments)) begin
      fail($sformatf("slots_freed %0d, expected %0d", slots_freed, total_segments));
    end
    if (int'(axi_err_count) != (model.b_errors - b_errors_before) + (model.r_errors - r_errors_before)) begin
      fail($sformatf("axi_err_count %0d, expected %0d B and %0d R errors", axi_err_count,
                     model.b_errors - b_errors_before, model.r_errors - r_errors_before));
    end
    if (model.w_beats - w_beats_before != total_words) begin
      fail($sformatf("%0d W beats, expected %0d", model.w_beats - w_beats_before, total_words));
    end
    if (corrupt_seen != model.r_errors - r_errors_before) begin
      fail($sformatf("%0d error beats reached the decoders, %0d sent", corrupt_seen, model.r_errors - r_errors_before));
    end
    if (model.violations != 0) begin
      fail($sformatf("%0d AXI rule violations", model.violations));
    end
    $display("tb: phase %0d: %0d B errors, %0d R errors, %0d W beats, %0d R beats, %0d reads outstanding at most",
             phase, model.b_errors - b_errors_before, model.r_errors - r_errors_before,
             model.w_beats - w_beats_before, model.r_beats, model.reads_outstanding_max);
    traffic_enable = 1'b0;
  endtask

  // report the rate figures
  task automatic report_rate();
    longint first;
    longint last;
    int measured;
    measured = line_count / 2;
    first = line_done_cycle[line_count - 1 - measured];
    last = line_done_cycle[line_count - 1];
    $display("tb: rate: %0d cycles a line over the last %0d lines", (last - first) / measured, measured);
    $display("tb: rate: encoder words at most %0d cycles late, %0d decoder wait cycles", encoder_lag, decoder_stalls);
    $display("tb: rate: %0d read bursts outstanding at most, %0d bubbles inside write bursts", model.reads_outstanding_max, write_bubbles);
    if (write_bubbles != 0) begin
      fail("W beats of a burst not back to back");
    end
    if ((last - first) > longint'(1024 * measured)) begin
      fail("refill slower than one line per 1024 cycles");
    end
    if (model.reads_outstanding_max < 30) begin
      fail("fewer than 30 read bursts outstanding");
    end
    if (encoder_lag > 16) begin
      fail("encoders held back on the spill side");
    end
  endtask

  // quiesce in the middle of a write burst, then reset and run again
  task automatic run_quiesce();
    longint limit;
    model.b_error_percent = 5;
    model.r_error_percent = 2;
    run_phase(line_total, 1'b1);
    if (errors != 0) begin
      return;
    end
    $display("tb: quiesce with %0d reads outstanding and a write burst open", model.reads_outstanding);
    quiesce_watch = 1'b1;
    new_requests_after_quiesce = 0;
    quiesce <= 1'b1;
    rst_isp_n <= 1'b0;
    traffic_enable = 1'b0;
    limit = isp_cycle + 20000;
    while (!quiesced && isp_cycle < limit) begin
      @(posedge clk_mem);
    end
    if (!quiesced) begin
      fail("quiesced never rose");
    end else begin
      $display("tb: quiesced after %0d isp cycles", isp_cycle - (limit - 20000));
    end
    if (new_requests_after_quiesce != 0) begin
      fail($sformatf("%0d new AW or AR after quiesce", new_requests_after_quiesce));
    end
    if (!model.idle()) begin
      fail("transfers still owed when quiesced rose");
    end
    if (model.violations != 0) begin
      fail($sformatf("%0d AXI rule violations", model.violations));
    end
    quiesce_watch = 1'b0;

    // drop the port reset between edges and check the gating at once
    @(posedge clk_mem);
    #1;
    rst_mem_port_n = 1'b0;
    #0.1;
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      fail("AXI valid or ready high with the port in reset");
    end
    reset_all();
    phase++;
    run_phase(line_total, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lines=%d", line_total));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("region_kb=%d", region_setting));
    void'($value$plusargs("short=%d", short_percent));
    void'($urandom(seed));
    uneven_mode = test_name == "uneven";
    rate_mode = test_name == "rate" || uneven_mode;
    if (rate_mode) begin
      region_setting = 4096;
    end
    region_effective = region_setting < 16 ? 16 : region_setting;
    cfg_region_kb = 16'(region_setting);
    cfg_base = 30'h00A5_5C00 + 30'($urandom % 4096);
    model.region_low = longint'(cfg_base) * 1024;
    model.region_high = (longint'(cfg_base) + longint'(region_effective)) * 1024;
    enc_word_valid = '0;
    enc_seg_valid = '0;
    ref_rd_valid = '0;
    line_rec_valid = 1'b0;
    desc_ready = 1'b0;
    $display("tb: test %s, seed %0d, base %h, region %0d KB, read latency %0d", test_name, seed, cfg_base, region_setting, model.read_latency);

    model.write_latency = 100;
    void'($value$plusargs("latency=%d", model.read_latency));
    if (!rate_mode) begin
      model.ready_percent = 70;
      model.valid_percent = 80;
      model.b_error_percent = 3;
      model.r_error_percent = 1;
    end

    // check the reset gating before any clock edge
    #0.5;
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0
        || m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0) begin
      fail("AXI valid or ready not low in reset");
    end
    reset_all();

    case (test_name)
      "quiesce": run_quiesce();
      "rate", "uneven": begin
        run_phase(line_total, 1'b0);
        report_rate();
      end
      default: run_phase(line_total, 1'b0);
    endcase

    if (errors == 0) begin
      $display("tb: PASS %s seed %0d", test_name, seed);
      $finish;
    end else begin
      $display("tb: FAIL %s seed %0d with %0d errors", test_name, seed, errors);
      $fatal(1, "test failed");
    end
  end

endmodule
