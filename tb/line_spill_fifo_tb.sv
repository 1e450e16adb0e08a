// Line-spill FIFO testbench

module line_spill_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsf_pkg::SCAN_CHAINS;
  import lsf_pkg::INDEX_LINES;
  import lsf_ref_pkg::*;

  `include "worst_segment.svh"

  // Ring registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_BASE_LO = 8'h01;
  localparam logic [7:0] REG_BASE_HI = 8'h02;
  localparam logic [7:0] REG_REGION_KB = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERR_COUNT = 8'h05;
  localparam logic [7:0] REG_SPILLED = 8'h06;
  localparam logic [7:0] REG_REFILLED = 8'h07;
  localparam logic [7:0] REG_ACTIVE_LO = 8'h08;
  localparam logic [7:0] REG_ACTIVE_HI = 8'h09;
  localparam logic [7:0] REG_ACTIVE_KB = 8'h0A;

  // Ring operations
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  // STATUS bits
  localparam int STATUS_AXI_ERROR = 0;
  localparam int STATUS_OVERLONG = 1;
  localparam int STATUS_REFUSED = 2;

  // Bench timing
  localparam real DRIVE_DELAY = 0.1;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_START = 3.217;
  localparam real RING_DRIVE_DELAY = 1.0;
  localparam int GROUP_RESET_MEM_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  // The mem side sees rst_isp_n through a synchronizer, so requests may still start this many clk_mem edges later
  localparam int QUIESCE_CYCLES = 5;
  localparam int STALL_LIMIT = 30000;
  localparam int ERROR_LIMIT = 30;
  localparam int PASSTHROUGH_LIMIT = 10;
  localparam int LINE_CYCLES_LIMIT = 1024;
  localparam real LINE_CYCLES_GROSS = 1.02 * LINE_CYCLES_LIMIT;

  // Lines that hold the sets while egress is held. A line of up to 16 beats fits in the
  // egress queue and frees its set, so these are longer.
  localparam int HOLD_BEATS = 64;

  // Line-rate windows, in lines
  localparam int SETTLE_LINES = 6;
  localparam int STEADY_LINES = 64;
  localparam int TAIL_LINES = 2;

  // Refill contexts and read-ahead
  localparam int DECODERS = 5;
  localparam int DECODER_CONTEXTS = 2 * DECODERS;
  localparam int BLOCK_WORDS = 4;
  localparam int CAP_BLOCKS_11_TO_20 = 3;

  // Worst-case line, 80% of the 512 raw words
  localparam logic [15:0] LARGE_WORST = 16'h0303;
  localparam int WORST_LINE_WORDS = 410;

  // Words that the refill stage and the decoder word slots can hold. Once more words than this
  // have been read for lines two or more behind the line at egress, a decoder has taken words of
  // line n + 2, which can only be decoding into the set that egress is still reading.
  localparam int REFILL_STAGE_WORDS = 128;
  localparam int DECODER_SLOT_WORDS = 3 * DECODER_CONTEXTS;
  localparam int SHARED_SET_WORDS = REFILL_STAGE_WORDS + DECODER_SLOT_WORDS;

  // Egress held inside a line while the next line of its set waits for slots
  localparam int EGRESS_HOLD_CYCLES = 3000;

  // Line whose last read burst is held back, nine segments so that the burst lies in slot 8
  localparam int READ_HOLD_BEATS = 9 * 64;
  localparam int READ_HOLD_WAIT_LIMIT = 20000;
  localparam int EGRESS_QUIET_CYCLES = 300;

  // Next line of ten segments, and where egress stops in the line before it. Beat 580 leaves the
  // last word of segment 9 in the macro even with the egress queue full.
  localparam int SLOT_HOLD_BEATS = 10 * 64;
  localparam int SLOT_HOLD_BEAT = 9 * 64 + 4;
  localparam int SLOT_HOLD_CYCLES = 2000;

  // Phase sweep of a spilled line's last beat against a refill start, in clk_isp cycles after
  // egress opens. The refill starts once egress has read the 48 beats of the first held line
  // that did not fit in its queue and released the set, so the window is placed around that.
  localparam int PHASE_FIRST = 40;
  localparam int PHASE_STEPS = 16;
  localparam int PHASE_SPILL_BEATS = 8;
  localparam int PHASE_LAST_BEATS = 2;
  localparam int PHASE_SETTLE_CYCLES = 40;
  localparam int PHASE_WAIT_LIMIT = 20000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // One spilled line through an idle block, from its TLAST at ingress to its first and last
  // egress beat. A limit of 0 prints the figure without judging it.
  localparam int SINGLE_REFILL_CYCLES = 904;
  localparam int SINGLE_REFILL_LAST_CYCLES = 1998;
  localparam int SINGLE_REFILL_READ_LATENCY = 20;
  localparam int SINGLE_REFILL_WRITE_LATENCY = 4;
  localparam longint SINGLE_REFILL_SEED = 64'h5151_0003_0000_0001;

  // Escaped segments of the timed line, the two first jobs of decoder 3 when the line starts at job 3
  localparam logic [15:0] SINGLE_REFILL_ESCAPED = 16'h0021;
  localparam int SINGLE_REFILL_FIRST_JOB = 3;

  // The same through a line whose every segment codes to the largest size after its tag. From job 3
  // its segments 5 and 15 are the two jobs of decoder 3 context 1, and segment 15 sets the last beat.
  localparam int LARGEST_REFILL_CYCLES = 1218;
  localparam int LARGEST_REFILL_LAST_CYCLES = 2324;

  // Pass-through lines for each pattern of short egress stalls
  localparam int STALL_LINES = 20;

  // Egress ready patterns
  localparam int EGRESS_HOLD = 0;
  localparam int EGRESS_OPEN = 1;
  localparam int EGRESS_RANDOM = 2;
  localparam int EGRESS_PHASES = 3;
  localparam int EGRESS_STALLS = 4;

  // Line contents
  localparam int CONTENT_SMOOTH = 0;
  localparam int CONTENT_UNEVEN = 1;
  localparam int CONTENT_NOISE = 2;
  localparam int CONTENT_ESCAPE = 3;
  localparam int CONTENT_RAMP = 4;
  localparam int CONTENT_WORST = 5;

  // Large segments of the uneven lines
  localparam logic [15:0] LARGE_START = 16'h000F;
  localparam logic [15:0] LARGE_END = 16'hF000;
  localparam logic [15:0] LARGE_ALTERNATE = 16'h2222;

  // Noise amplitudes coding to about 78% and 65% of raw
  localparam int NOISE_WORKLOAD = 1100;
  localparam int NOISE_LOW = 240;

  // Spill regions
  localparam logic [39:0] BASE_MAIN = 40'h9A_7654_3C00;
  localparam logic [39:0] BASE_OTHER = 40'h35_5555_4C00;
  localparam logic [39:0] BASE_WRAP = 40'h12_3456_7400;

  // Clocks, resets and ports
  logic clk_isp = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_isp_n = 1'b1;
  logic rst_mem_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;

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

  logic [15:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out;
  logic ring_out_valid;

  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  line_spill_fifo dut (
    .clk_isp(clk_isp),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .rst_isp_n(rst_isp_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Memory behind the AXI port
  bit memory_on = 1'b0;
  int read_latency = 20;
  int write_latency = 0;
  int ready_gap_pct = 0;
  int write_error_period = 0;
  int read_error_period = 0;
  bit read_error_every_beat = 1'b0;
  int error_pair_at = 0;
  bit read_hold = 1'b0;
  logic [39:0] read_hold_address = '0;
  bit read_holding;
  logic [39:0] active_base = BASE_MAIN;
  int active_region_kb = 1024;
  int memory_faults;
  int memory_write_errors;
  int memory_read_errors;
  int memory_open;
  bit memory_error_paired;
  logic [31:0] memory_seed = 32'h0;

  axi_memory u_memory (
    .clk(clk_mem),
    .rst_n(rst_mem_n && memory_on),
    .seed(memory_seed),
    .read_latency(read_latency),
    .write_latency(write_latency),
    .ready_gap_pct(ready_gap_pct),
    .write_error_period(write_error_period),
    .read_error_period(read_error_period),
    .read_error_every_beat(read_error_every_beat),
    .error_pair_at(error_pair_at),
    .read_hold(read_hold),
    .read_hold_address(read_hold_address),
    .region_base(active_base),
    .region_kb(active_region_kb),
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
    .rready(m_axi_rready),
    .faults(memory_faults),
    .write_errors(memory_write_errors),
    .read_errors(memory_read_errors),
    .open_transactions(memory_open),
    .error_paired(memory_error_paired),
    .read_holding(read_holding)
  );

  // Run state
  string test_name = "";
  real period_ns = 0.943;
  longint random_state = 0;
  int errors = 0;
  string first_error = "";
  bit checking = 1'b0;
  bit finished = 1'b0;
  longint isp_cycle = 0;
  realtime isp_edge_time = 0.0;
  longint mem_cycle = 0;
  int next_serial = 0;

  // Line bookkeeping
  line_order expected = null;
  line_record send_queue[$];
  line_record accepted_lines[$];
  line_record ingress_line = null;
  line_record egress_line = null;
  int egress_beat = 0;
  bit egress_need_sof = 1'b0;
  bit egress_line_faulty = 1'b0;
  longint in_beat_cycle[$];
  int arrival_of[int];
  longint first_read_cycle[int];
  longint tlast_in_cycle[int];
  longint tlast_out_cycle[int];
  int worst_passthrough = 0;
  int lines_out = 0;
  longint beats_in = 0;
  longint beats_out = 0;
  bit ingress_busy = 1'b0;

  // Ingress and egress patterns
  int ingress_gap_pct = 0;
  bit ingress_even_bubble = 1'b0;
  int ingress_first_pause = 0;
  line_record last_beat_line = null;
  longint last_beat_cycle = 0;
  bit ingress_abandon = 1'b1;
  int egress_mode = EGRESS_HOLD;
  int egress_ready_pct = 100;
  int egress_stall_pct = 0;
  int egress_stall_longest = 1;

  // Reset bookkeeping
  int reset_epoch = 0;
  bit in_reset = 1'b0;
  bit awaiting_engine = 1'b0;
  bit drop_until_sof = 1'b1;
  longint quiesce_watch_from = 0;
  longint reset_mem_cycle = 0;
  longint release_cycle = 0;
  int group_release_edges = 0;

  // DRAM bookkeeping
  bit dram_suspended = 1'b0;
  dram_burst write_requests[$];
  word_t write_data[$];
  longint write_data_cycle[$];
  longint write_collect_cycle[$];
  word_queue_t write_collect;
  dram_burst write_waiting[$];
  dram_burst read_requests[$];
  int read_data_beat = 0;
  dram_slot slots[int];
  bit aw_request_held = 1'b0;
  bit ar_request_held = 1'b0;
  line_record last_spilled_out = null;
  int lines_spilled = 0;
  int lines_refilled = 0;
  int lines_in_dram = 0;
  int most_lines_in_dram = 0;
  longint axi_beats = 0;
  longint write_beats = 0;
  longint read_beats = 0;
  int write_errors_seen = 0;
  int read_errors_seen = 0;
  int max_segment_words = 0;
  int segments_stored = 0;
  longint coded_words = 0;
  longint raw_words = 0;

  // Read order per decoder context, counted from the group reset
  int job_count = 0;
  int schedule_next = 0;
  int job_context[int];
  line_record job_line[$];
  int job_segment[$];
  int job_size[$];
  int job_owner[$];
  int stream_words[DECODER_CONTEXTS];
  int job_words[DECODER_CONTEXTS];
  bit read_order_broken = 1'b0;
  longint read_order_bursts = 0;
  int order_swap_first = -1;
  int order_swap_second = -1;

  // Line whose last read burst the memory holds back
  line_record read_hold_line = null;

  // Words read per line by arrival, and the lines at egress seen sharing their set with line n + 2
  int words_requested[int];
  bit shared_set_seen[int];
  int shared_words_most = 0;

  // Run options
  int measure_latency = 100;

  // Ring bookkeeping
  logic [15:0] ring_seen[$];
  longint ring_words = 0;

  // Reporting and random numbers

  function automatic void fail(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(next_random() % limit);
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  // Clocks

  // clk_mem rises on every other clk_isp rising edge
  task automatic run_isp_and_mem_clocks();
    real high;
    real low;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    #(low);
    forever begin
      isp_cycle++;
      isp_edge_time = $realtime;
      clk_mem = !clk_mem;
      clk_isp = 1'b1;
      #(high);
      clk_isp = 1'b0;
      #(low);
    end
  endtask

  task automatic run_ring_clock();
    #(RING_START);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  // Line generators

  function automatic int noise_sample(int amplitude);
    int sum;
    sum = 0;
    if (amplitude == 0) begin
      return 0;
    end
    for (int i = 0; i < 4; i++) begin
      sum += random_below(2 * amplitude + 1) - amplitude;
    end
    return sum / 2;
  endfunction

  // Two colour channels on slow triangular ramps, plus noise
  function automatic void fill_smooth(line_record line, int first, int count, int noise);
    int level[2];
    int period;
    int amplitude;
    level[0] = 9000 + random_below(4000);
    level[1] = 9000 + random_below(4000);
    period = 400 + random_below(500);
    amplitude = 1500 + random_below(3000);
    for (int x = first; x < first + count; x++) begin
      int phase;
      int ramp;
      int value;
      phase = (x * 1000 / period) % 2000;
      ramp = (phase < 1000) ? phase : 2000 - phase;
      value = level[x % 2] + amplitude * ramp / 1000 + noise_sample(noise);
      value = (value < 0) ? 0 : (value > 65535) ? 65535 : value;
      line.set_pixel(x, pixel_t'(value));
    end
  endfunction

  function automatic void fill_noise(line_record line, int first, int count);
    for (int x = first; x < first + count; x++) begin
      line.set_pixel(x, pixel_t'(next_random()));
    end
  endfunction

  function automatic void fill_ramp(line_record line, int first, int count);
    int start;
    start = random_below(20000);
    for (int x = first; x < first + count; x++) begin
      line.set_pixel(x, pixel_t'(start + 5 * x + 700 * (x % 2) + random_below(8)));
    end
  endfunction

  // Escape whenever the parameter allows it, else send a zero residual to let the statistic fall
  // Fill a full segment with the largest code that follows its tag, from the exact search of the
  // coder's state
  function automatic void fill_largest(line_record line, int segment);
    logic [255:0][15:0] pixels;
    pixels = worst_segment_pixels(segment_tag(line.serial, segment));
    for (int i = 0; i < SEGMENT_PIXELS; i++) begin
      line.set_pixel(SEGMENT_PIXELS * segment + i, pixels[i]);
    end
  endfunction

  function automatic void fill_escape(line_record line, int segment);
    int first;
    int count;
    int older;
    int newer;
    first = SEGMENT_PIXELS * segment;
    count = (first + SEGMENT_PIXELS <= 4 * line.sent_beats) ? SEGMENT_PIXELS : 4 * line.sent_beats - first;
    older = STATISTIC_START;
    newer = STATISTIC_START;
    for (int i = 0; i < count; i++) begin
      pixel_t prediction;
      pixel_t value;
      int parameter_k;
      int mapped;
      prediction = (i < 2) ? 16'h0 : line.pixel(first + i - 2);
      parameter_k = rice_parameter(older);
      if (i == 0) begin
        value = segment_tag(line.serial, segment);
      end else if (parameter_k <= 12) begin
        value = unmap_residual((UNARY_LIMIT << parameter_k) + random_below((1 << parameter_k) / 8 + 1), prediction);
      end else begin
        value = unmap_residual(random_below(2), prediction);
      end
      line.set_pixel(first + i, value);
      mapped = map_residual(value, prediction);
      older = newer;
      newer = next_statistic(newer, mapped);
    end
  endfunction

  // Words of the eight consecutive jobs with the most words in a run of equal full lines,
  // which are decoded in segment order
  function automatic int busiest_jobs_words(const ref int sizes[16]);
    int most;
    most = 0;
    for (int first = 0; first < 16; first++) begin
      int words;
      words = 0;
      for (int job = first; job < first + 8; job++) begin
        words += sizes[job % 16];
      end
      most = (words > most) ? words : most;
    end
    return most;
  endfunction

  function automatic line_record make_line(int beats, bit sof, int content, int noise = NOISE_WORKLOAD, logic [15:0] escaped = LARGE_START);
    line_record line;
    int pixels;
    line = new(next_serial, sof, beats);
    next_serial++;
    pixels = 4 * beats;
    case (content)
      CONTENT_SMOOTH: begin
        fill_smooth(line, 0, pixels, noise);
      end
      CONTENT_NOISE: begin
        fill_noise(line, 0, pixels);
      end
      CONTENT_RAMP: begin
        fill_ramp(line, 0, pixels);
      end
      CONTENT_ESCAPE: begin
        for (int s = 0; s * SEGMENT_PIXELS < pixels; s++) begin
          fill_escape(line, s);
        end
      end
      default: begin
        fill_smooth(line, 0, pixels, NOISE_LOW);
        for (int s = 0; s * SEGMENT_PIXELS < pixels; s++) begin
          if (escaped[s]) begin
            fill_escape(line, s);
          end
        end
      end
    endcase
    line.tag_segments();
    return line;
  endfunction

  // Fill one segment smoothly, adjusting the noise until it codes to words_min..words_max words
  function automatic int size_segment(line_record line, int segment, int words_min, int words_max, int noise);
    word_queue_t words;
    int first;
    int size;
    first = SEGMENT_PIXELS * segment;
    size = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      fill_smooth(line, first, segment_pixel_count(line.beats, segment), noise);
      line.set_pixel(first, segment_tag(line.serial, segment));
      size = line.reference_words(segment, words);
      if (size >= words_min && size <= words_max) begin
        break;
      end
      noise = (size < words_min) ? noise + noise / 8 + 1 : noise - noise / 8 - 1;
      noise = (noise < 0) ? 0 : noise;
    end
    if (size < words_min || size > words_max) begin
      fail($sformatf("no noise level gave segment %0d a size of %0d to %0d words", segment, words_min, words_max));
    end
    return size;
  endfunction

  // Smooth line whose every segment codes to words_min..words_max words
  function automatic line_record make_sized_line(int beats, bit sof, int words_min, int words_max);
    line_record line;
    line = new(next_serial, sof, beats);
    next_serial++;
    for (int s = 0; s < line.segments(); s++) begin
      void'(size_segment(line, s, words_min, words_max, 150));
    end
    return line;
  endfunction

  // Make a full line of about 80% of raw whose segments 0, 1, 8 and 9 code to the largest size that
  // the code reaches after a tag, 39 words, and the others make up the rest.
  function automatic line_record make_worst_line(bit sof, bit show);
    line_record line;
    word_queue_t words;
    int sizes[16];
    int large_words;
    int small_words;
    int small_count;
    int share;
    int total;
    string listing;
    line = new(next_serial, sof, LINE_BEATS_MAX);
    next_serial++;
    large_words = 0;
    small_count = 0;
    for (int s = 0; s < 16; s++) begin
      if (LARGE_WORST[s]) begin
        fill_largest(line, s);
        sizes[s] = line.reference_words(s, words);
        large_words += sizes[s];
      end else begin
        small_count++;
      end
    end

    // Spread the rest of the 410 words over the small segments
    small_words = WORST_LINE_WORDS - large_words;
    share = small_words / small_count;
    total = large_words;
    for (int s = 0; s < 16; s++) begin
      if (!LARGE_WORST[s]) begin
        int target;
        target = (WORST_LINE_WORDS - total) / small_count;
        sizes[s] = size_segment(line, s, target, target + 1, NOISE_LOW);
        total += sizes[s];
        small_count--;
      end
    end

    // Check that the large segments are the largest and the line is near 410 words
    for (int s = 0; s < 16; s++) begin
      listing = {listing, $sformatf(" %0d", sizes[s])};
      if (LARGE_WORST[s] && sizes[s] <= share + 1) begin
        fail($sformatf("worst-case line %0d: large segment %0d codes to only %0d words", line.serial, s, sizes[s]));
      end
    end
    if (total < WORST_LINE_WORDS - 8 || total > WORST_LINE_WORDS + 8) begin
      fail($sformatf("worst-case line %0d codes to %0d words, not about %0d", line.serial, total, WORST_LINE_WORDS));
    end
    if (show) begin
      note($sformatf("worst-case line coded words by segment:%s, %0d in all, busiest eight jobs %0d", listing, total, busiest_jobs_words(sizes)));
    end
    return line;
  endfunction

  // Full line whose every segment codes to the largest size after its tag
  function automatic line_record make_largest_line();
    line_record line;
    line = new(next_serial, 1'b0, LINE_BEATS_MAX);
    next_serial++;
    for (int s = 0; s < 16; s++) begin
      fill_largest(line, s);
    end
    return line;
  endfunction

  // Queue a frame of lines, TUSER on the first
  task automatic queue_frame(int count, int beats, int content, int noise = NOISE_WORKLOAD);
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(make_line(beats, i == 0, content, noise));
    end
  endtask

  // Ingress

  function automatic void end_reset_window();
    awaiting_engine = 1'b0;
    note($sformatf("engine took its first beat %0d clk_isp cycles after the reset ended", isp_cycle - release_cycle));
    if (write_requests.size() != 0 || write_data.size() != 0 || write_waiting.size() != 0 || read_requests.size() != 0 || memory_open != 0) begin
      fail($sformatf("engine took data after a reset with AXI transactions still open (%0d AW, %0d W, %0d B, %0d R, memory %0d)",
                     write_requests.size(), write_data.size(), write_waiting.size(), read_requests.size(), memory_open));
    end
    write_requests.delete();
    write_data.delete();
    write_data_cycle.delete();
    write_collect_cycle.delete();
    write_collect.delete();
    write_waiting.delete();
    read_requests.delete();
    read_data_beat = 0;
    slots.delete();
    lines_in_dram = 0;
    last_spilled_out = null;
    dram_suspended = 1'b0;
    restart_read_order();
  endfunction

  function automatic void ingress_accept(line_record line, int beat);
    if (awaiting_engine) begin
      end_reset_window();
    end
    if (beat == 0) begin
      if (in_reset || (drop_until_sof && !line.sof)) begin
        line.dropped = 1'b1;
      end else begin
        drop_until_sof = 1'b0;
        line.dropped = 1'b0;
        line.first_in = isp_cycle;
        expected.push(line);
        arrival_of[line.serial] = accepted_lines.size();
        accepted_lines.push_back(line);
      end
    end else if (in_reset) begin
      line.dropped = 1'b1;
    end
    if (!line.dropped && beat < line.beats) begin
      in_beat_cycle.push_back(isp_cycle);
    end
    if (!line.dropped && beat == line.sent_beats - 1) begin
      tlast_in_cycle[line.serial] = isp_cycle;
    end
    beats_in++;
  endfunction

  task automatic run_ingress();
    line_record line;
    int beat;
    bit at_release = 1'b0;
    forever begin
      int bubbles;
      int epoch;
      bit accepted;
      bit abandoned;

      // Take the next line
      if (line == null) begin
        if (send_queue.size() == 0) begin
          s_axis_tvalid = 1'b0;
          ingress_busy = 1'b0;
          ingress_line = null;
          at_release = 1'b0;
          @(posedge clk_isp);
          #(DRIVE_DELAY);
          continue;
        end
        line = send_queue.pop_front();
        beat = 0;
        ingress_line = line;
        ingress_busy = 1'b1;
      end

      // Insert bubbles
      bubbles = 0;
      if (beat == 1) begin
        bubbles += ingress_first_pause;
      end
      if (ingress_even_bubble && beat % 2 == 1) begin
        bubbles++;
      end
      if (ingress_gap_pct > 0 && chance(ingress_gap_pct)) begin
        bubbles += 1 + random_below(3);
      end
      if (bubbles > 0 && !at_release) begin
        s_axis_tvalid = 1'b0;
        repeat (bubbles) @(posedge clk_isp);
        #(DRIVE_DELAY);
      end
      at_release = 1'b0;

      // Hold back the last beat of one chosen line until its cycle
      if (line == last_beat_line && beat == line.sent_beats - 1 && isp_cycle < last_beat_cycle) begin
        s_axis_tvalid = 1'b0;
        while (isp_cycle < last_beat_cycle) begin
          @(posedge clk_isp);
        end
        #(DRIVE_DELAY);
      end

      // Hold a new line back during a reset and offer it from the moment of release
      if (ingress_abandon && in_reset && beat == 0) begin
        s_axis_tvalid = 1'b0;
        wait (!in_reset);
      end

      // Offer the beat until it is taken
      s_axis_tvalid = 1'b1;
      s_axis_tdata = line.data[beat];
      s_axis_tlast = beat == line.sent_beats - 1;
      s_axis_tuser = beat == 0 && line.sof;
      epoch = reset_epoch;
      accepted = 1'b0;
      abandoned = 1'b0;
      while (!accepted && !abandoned) begin
        @(posedge clk_isp);
        if (s_axis_tready === 1'b1) begin
          accepted = 1'b1;
          ingress_accept(line, beat);
        end
        if (reset_epoch != epoch && ingress_abandon) begin
          abandoned = 1'b1;
        end
      end

      // Drop the line at a reset and offer the next one from the moment of release
      if (abandoned) begin
        s_axis_tvalid = 1'b0;
        line = null;
        wait (!in_reset);
        at_release = 1'b1;
        continue;
      end

      #(DRIVE_DELAY);
      beat++;
      if (beat == line.sent_beats) begin
        line = null;
      end
    end
  endtask

  // Egress

  task automatic run_egress_ready();
    int phase_left;
    bit phase_ready;
    int stall_left;
    phase_left = 0;
    phase_ready = 1'b0;
    stall_left = 0;
    forever begin
      @(posedge clk_isp);
      #(DRIVE_DELAY);
      case (egress_mode)
        EGRESS_HOLD: begin
          m_axis_tready = 1'b0;
        end
        EGRESS_OPEN: begin
          m_axis_tready = 1'b1;
        end
        EGRESS_RANDOM: begin
          m_axis_tready = chance(egress_ready_pct);
        end
        EGRESS_STALLS: begin
          if (stall_left == 0 && chance(egress_stall_pct)) begin
            stall_left = 1 + random_below(egress_stall_longest);
          end
          m_axis_tready = stall_left == 0;
          stall_left = (stall_left > 0) ? stall_left - 1 : 0;
        end
        default: begin
          if (phase_left == 0) begin
            phase_ready = !phase_ready;
            phase_left = phase_ready ? 50 + random_below(600) : 20 + random_below(1500);
          end
          phase_left--;
          m_axis_tready = phase_ready && chance(egress_ready_pct);
        end
      endcase
    end
  endtask

  function automatic void egress_line_done(line_record line);
    if (line.spilled && !dram_suspended) begin
      if (line.segments_refilled != line.segments()) begin
        fail($sformatf("line %0d left with %0d of its %0d segments read back from DRAM", line.serial, line.segments_refilled, line.segments()));
      end

      // Check that spilled lines take consecutive slots
      if (last_spilled_out != null) begin
        int expected_slot;
        expected_slot = (last_spilled_out.slot_kb + last_spilled_out.segments()) % region_in_use(active_region_kb);
        if (line.slot_kb != expected_slot) begin
          fail($sformatf("line %0d starts at slot %0d KB, expected %0d KB after line %0d", line.serial, line.slot_kb, expected_slot, last_spilled_out.serial));
        end
      end
      last_spilled_out = line;

      // Where the next spill starts after the backlog empties is left open, so the chain restarts
      if (lines_in_dram == 0) begin
        last_spilled_out = null;
      end
    end
    expected.pop();
    lines_out++;
  endfunction

  function automatic void egress_take();
    beat_t wanted;
    int segment;
    int latency;

    // Start the next line
    if (egress_line == null) begin
      egress_line = expected.head();
      egress_beat = 0;
      egress_line_faulty = 1'b0;
      if (egress_line == null) begin
        fail($sformatf("egress beat %016h with no line waiting", m_axis_tdata));
        return;
      end
    end
    if (egress_need_sof) begin
      if (m_axis_tuser !== 1'b1) begin
        fail("first line out after a reset has no TUSER");
      end
      egress_need_sof = 1'b0;
    end
    if (egress_beat == 0) begin
      egress_line.first_out = isp_cycle;
      note_shared_set();
    end
    if (egress_beat == egress_line.beats - 1) begin
      tlast_out_cycle[egress_line.serial] = isp_cycle;
    end

    // Compare the beat
    wanted = egress_line.data[egress_beat];
    segment = egress_beat / SEGMENT_BEATS;
    if (!egress_line.segment_corrupt[segment] && m_axis_tdata !== wanted && !egress_line_faulty) begin
      fail($sformatf("line %0d beat %0d of %0d: data %016h, expected %016h", egress_line.serial, egress_beat, egress_line.beats, m_axis_tdata, wanted));
      egress_line_faulty = 1'b1;
    end
    if (m_axis_tlast !== (egress_beat == egress_line.beats - 1)) begin
      fail($sformatf("line %0d beat %0d of %0d: TLAST %0d", egress_line.serial, egress_beat, egress_line.beats, m_axis_tlast));
    end
    if (m_axis_tuser !== (egress_beat == 0 && egress_line.sof)) begin
      fail($sformatf("line %0d beat %0d: TUSER %0d", egress_line.serial, egress_beat, m_axis_tuser));
    end

    // Measure the beat's time through the engine
    if (in_beat_cycle.size() > 0) begin
      latency = int'(isp_cycle - in_beat_cycle.pop_front());
      if (latency > worst_passthrough) begin
        worst_passthrough = latency;
      end
    end

    egress_beat++;
    beats_out++;
    if (egress_beat == egress_line.beats || m_axis_tlast === 1'b1) begin
      egress_line_done(egress_line);
      egress_line = null;
    end
  endfunction

  always @(posedge clk_isp) begin
    if (checking) begin
      if (!rst_isp_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("s_axis_tready or m_axis_tvalid high while rst_isp_n is low");
      end
      if (group_release_edges > 0) begin
        group_release_edges--;
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high in the first cycle after a reset");
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        egress_take();
      end
    end
  end

  // Stream handshake outputs move only with clk_isp while rst_isp_n is high
  always @(s_axis_tready or m_axis_tvalid) begin
    if (checking && rst_isp_n === 1'b1 && $realtime != isp_edge_time) begin
      fail($sformatf("s_axis_tready (%0d) or m_axis_tvalid (%0d) changed between clk_isp edges", s_axis_tready, m_axis_tvalid));
    end
  end

  // Read-order model

  // Decode every line in segment order. The +order_swap self-test exchanges two segments of
  // the expected order, so that the check can be seen to fail.
  function automatic int position_segment(line_record line, int position);
    if (order_swap_first >= 0 && order_swap_first < line.segments() && order_swap_second < line.segments()) begin
      if (position == order_swap_first) begin
        return order_swap_second;
      end
      if (position == order_swap_second) begin
        return order_swap_first;
      end
    end
    return position;
  endfunction

  // Give the n-th job since reset to decoder n mod 5, alternating its two contexts
  function automatic int job_context_of(int job);
    return 2 * (job % DECODERS) + (job / DECODERS) % 2;
  endfunction

  function automatic void restart_read_order();
    job_count = 0;
    schedule_next = accepted_lines.size();
    job_context.delete();
    job_line.delete();
    job_segment.delete();
    job_size.delete();
    job_owner.delete();
    for (int c = 0; c < DECODER_CONTEXTS; c++) begin
      stream_words[c] = 0;
      job_words[c] = 0;
    end
  endfunction

  // Deal out the jobs of every spilled line up to this one, in line order
  function automatic void schedule_refills(line_record upto);
    while (schedule_next < accepted_lines.size()) begin
      line_record line;
      word_queue_t words;
      line = accepted_lines[schedule_next];
      schedule_next++;
      if (line.spilled) begin
        for (int position = 0; position < line.segments(); position++) begin
          int segment;
          int context_index;
          segment = position_segment(line, position);
          context_index = job_context_of(job_count);
          job_count++;
          job_context[16 * line.serial + segment] = context_index;
          job_line.push_back(line);
          job_segment.push_back(segment);
          job_size.push_back(line.reference_words(segment, words));
          job_owner.push_back(context_index);
        end
      end
      if (line == upto) begin
        break;
      end
    end
  endfunction

  // Check that each context reads its jobs in turn, every segment from word 0, in bursts cut at its 4-word blocks
  function automatic void check_read_order(dram_burst burst, dram_slot target, int offset);
    int key;
    int context_index;
    int head;
    int burst_words;
    if (read_order_broken) begin
      return;
    end
    key = 16 * target.line.serial + target.segment;
    if (!job_context.exists(key)) begin
      schedule_refills(target.line);
    end
    if (!job_context.exists(key)) begin
      fail($sformatf("read of line %0d segment %0d, which no refill job covers", target.line.serial, target.segment));
      read_order_broken = 1'b1;
      return;
    end
    context_index = job_context[key];

    // Find the context's oldest job still to read
    head = -1;
    foreach (job_owner[i]) begin
      if (job_owner[i] == context_index) begin
        head = i;
        break;
      end
    end
    if (head < 0 || job_line[head] != target.line || job_segment[head] != target.segment) begin
      fail($sformatf("read order: context %0d reads line %0d segment %0d word %0d, its next job is %s", context_index, target.line.serial,
                     target.segment, offset, (head < 0) ? "none" :
                     $sformatf("line %0d segment %0d word %0d", job_line[head].serial, job_segment[head], job_words[context_index])));
      read_order_broken = 1'b1;
      return;
    end
    burst_words = BLOCK_WORDS - stream_words[context_index] % BLOCK_WORDS;
    if (burst_words > job_size[head] - job_words[context_index]) begin
      burst_words = job_size[head] - job_words[context_index];
    end
    if (offset != job_words[context_index] || burst.beats != burst_words) begin
      fail($sformatf("read order: context %0d reads line %0d segment %0d word %0d in %0d beats, expected word %0d in %0d beats",
                     context_index, target.line.serial, target.segment, offset, burst.beats, job_words[context_index], burst_words));
      read_order_broken = 1'b1;
      return;
    end
    read_order_bursts++;
    stream_words[context_index] += burst.beats;
    job_words[context_index] += burst.beats;
    if (job_words[context_index] == job_size[head]) begin
      job_line.delete(head);
      job_segment.delete(head);
      job_size.delete(head);
      job_owner.delete(head);
      job_words[context_index] = 0;
    end
  endfunction

  // Two refilled lines in one set

  // Words read for the lines two or more behind the line at egress
  function automatic int shared_set_words();
    line_record head;
    int words;
    head = expected.head();
    if (head == null || !arrival_of.exists(head.serial)) begin
      return 0;
    end
    words = 0;
    for (int arrival = arrival_of[head.serial] + 2; arrival < accepted_lines.size(); arrival++) begin
      if (words_requested.exists(arrival)) begin
        words += words_requested[arrival];
      end
    end
    return words;
  endfunction

  // Line n + 2 decodes into the set of line n while egress has more than a queue of line n to read
  function automatic bit set_shared_now();
    line_record head;
    int beat;
    head = expected.head();
    if (head == null) begin
      return 1'b0;
    end
    beat = (egress_line == head) ? egress_beat : 0;
    return beat < head.beats - 16 && shared_set_words() > SHARED_SET_WORDS;
  endfunction

  // Keep the most words seen behind a line in mid-line, to show how near a run came
  function automatic void note_shared_set();
    line_record head;
    int words;
    head = expected.head();
    if (head == null || !arrival_of.exists(head.serial) || ((egress_line == head) && egress_beat >= head.beats - 16)) begin
      return;
    end
    words = shared_set_words();
    shared_words_most = (words > shared_words_most) ? words : shared_words_most;
    if (words > SHARED_SET_WORDS) begin
      shared_set_seen[arrival_of[head.serial]] = 1'b1;
    end
  endfunction

  // DRAM scoreboard

  function automatic int slot_of(logic [39:0] address);
    longint offset;
    offset = longint'(address) - longint'(active_base);
    if (offset < 0 || offset >= longint'(region_in_use(active_region_kb)) * SLOT_BYTES) begin
      return -1;
    end
    return int'(offset / SLOT_BYTES);
  endfunction

  function automatic void segment_written(dram_slot target);
    line_record line;
    pixel_queue_t pixels;
    pixel_queue_t wanted;
    int count;
    int difference;
    line = target.line;
    target.complete = 1'b1;
    count = segment_pixel_count(line.beats, target.segment);

    // Compare the coded words and decode them
    difference = first_difference(target.written, target.expected);
    if (difference >= 0) begin
      fail($sformatf("line %0d segment %0d: coded word %0d of %0d differs from the reference", line.serial, target.segment, difference, target.size));
    end
    void'(decode_segment(target.written, target.size, count, pixels));
    wanted = line.segment_pixels(target.segment);
    if (pixels != wanted) begin
      fail($sformatf("line %0d segment %0d in DRAM decodes to other pixels", line.serial, target.segment));
    end
    if (target.size > SEGMENT_WORDS_MAX) begin
      fail($sformatf("line %0d segment %0d stored in %0d words", line.serial, target.segment, target.size));
    end
    if (target.size > max_segment_words) begin
      max_segment_words = target.size;
    end
    coded_words += target.size;
    segments_stored++;
    raw_words += (count + 7) / 8;

    line.segments_written++;
    if (line.segments_written == line.segments()) begin
      line.spill_done = isp_cycle;
      lines_spilled++;
    end
  endfunction

  // Null-safe tests of a slot
  function automatic bit continues(dram_slot target, int offset);
    if (target == null) begin
      return 1'b0;
    end
    return !target.complete && target.written.size() == offset;
  endfunction

  function automatic bit written(dram_slot target);
    if (target == null) begin
      return 1'b0;
    end
    return target.complete;
  endfunction

  function automatic void write_burst_done(dram_burst burst, word_queue_t beats);
    int slot;
    int offset;
    dram_slot target;
    write_waiting.push_back(burst);
    slot = slot_of(burst.address);
    if (dram_suspended || slot < 0) begin
      return;
    end
    offset = int'(burst.address[9:4]);

    // Open a segment, found by the tag in its pixel 0
    if (offset == 0) begin
      pixel_queue_t first;
      line_record owner;
      int segment;
      int slot_kb;
      target = null;
      if (slots.exists(slot)) begin
        target = slots[slot];
      end
      if (target != null) begin
        if (target.live()) begin
          fail($sformatf("slot %0d written again before its refill returned (line %0d segment %0d)", slot, target.line.serial, target.segment));
        end
      end
      void'(decode_segment(beats, beats.size(), 1, first));
      owner = is_segment_tag(first[0]) ? expected.owner(first[0]) : null;
      if (owner == null) begin
        fail($sformatf("write to slot %0d holds no segment of a waiting line (pixel 0 is %04h)", slot, first[0]));
        return;
      end
      segment = first[0] & 15;
      target = new(owner, segment);
      owner.segment_seen[segment] = 1'b1;
      slot_kb = (slot - segment + region_in_use(active_region_kb)) % region_in_use(active_region_kb);
      if (!owner.spilled) begin
        owner.spilled = 1'b1;
        owner.slot_kb = slot_kb;
        lines_in_dram++;
        if (lines_in_dram > most_lines_in_dram) begin
          most_lines_in_dram = lines_in_dram;
        end
      end else if ((burst.address & ~40'h3FF) != slot_address(active_base, active_region_kb, owner.slot_kb, segment)) begin
        fail($sformatf("line %0d segment %0d at %010h, but its segment 0 is at %0d KB", owner.serial, segment, burst.address, owner.slot_kb));
      end
      slots[slot] = target;
    end else begin
      target = null;
      if (slots.exists(slot)) begin
        target = slots[slot];
      end
      if (!continues(target, offset)) begin
        fail($sformatf("write burst at %010h does not continue the segment in slot %0d", burst.address, slot));
        return;
      end
    end

    // Append the beats
    burst.target = target;
    target.responses_pending++;
    target.line.responses_pending++;
    foreach (beats[i]) begin
      target.written.push_back(beats[i]);
      target.line.spill_cycle_sum += write_collect_cycle[i];
      target.line.spill_beats++;
    end
    if (target.written.size() > target.size) begin
      fail($sformatf("line %0d segment %0d runs to %0d words, the reference has %0d", target.line.serial, target.segment, target.written.size(), target.size));
      target.complete = 1'b1;
    end else if (target.written.size() == target.size) begin
      segment_written(target);
    end
  endfunction

  function automatic void write_response_seen(logic [1:0] response);
    dram_burst burst;
    if (write_waiting.size() == 0) begin
      fail("write response with no burst waiting for one");
      return;
    end
    burst = write_waiting.pop_front();
    if (response != 2'b00) begin
      write_errors_seen++;
    end
    if (burst.target != null) begin
      burst.target.responses_pending--;
      burst.target.line.responses_pending--;
      if (response != 2'b00) begin
        burst.target.line.segment_corrupt[burst.target.segment] = 1'b1;
      end
    end
  endfunction

  function automatic void read_request_seen(dram_burst burst);
    int slot;
    int offset;
    dram_slot target;
    line_record line;
    read_requests.push_back(burst);
    slot = slot_of(burst.address);
    if (dram_suspended || slot < 0) begin
      return;
    end
    offset = int'(burst.address[9:4]);
    target = null;
    if (slots.exists(slot)) begin
      target = slots[slot];
    end
    if (!written(target)) begin
      fail($sformatf("read at %010h from slot %0d before its segment was written", burst.address, slot));
      return;
    end
    line = target.line;
    if (line.segments_written != line.segments() || line.responses_pending != 0) begin
      fail($sformatf("read of line %0d before every write response of the line had returned", line.serial));
    end
    if (offset != target.read_words) begin
      fail($sformatf("read at %010h out of order in slot %0d (word %0d, expected %0d)", burst.address, slot, offset, target.read_words));
    end
    if (burst.beats > READ_BURST_MAX) begin
      fail($sformatf("read burst at %010h of %0d beats, over %0d", burst.address, burst.beats, READ_BURST_MAX));
    end else if (offset + burst.beats > target.size) begin
      fail($sformatf("read at %010h runs past the %0d words of line %0d segment %0d", burst.address, target.size, line.serial, target.segment));
    end else if (burst.beats < READ_BURST_MAX && offset != 0 && offset + burst.beats != target.size) begin
      fail($sformatf("short read burst at %010h (word %0d, %0d beats) neither first nor last in its segment", burst.address, offset, burst.beats));
    end
    target.read_words = offset + burst.beats;
    burst.target = target;
    check_read_order(burst, target, offset);

    // Arm the hold at the last burst of the held line's last segment
    if (line == read_hold_line && target.segment == line.segments() - 1 && target.read_words == target.size) begin
      read_hold_address = burst.address;
      read_hold = 1'b1;
    end
    if (arrival_of.exists(line.serial)) begin
      words_requested[arrival_of[line.serial]] += burst.beats;
    end
    if (!first_read_cycle.exists(line.serial)) begin
      first_read_cycle[line.serial] = isp_cycle;
    end
    note_shared_set();
  endfunction

  function automatic void read_beat_seen(logic [1:0] response);
    dram_burst burst;
    if (read_requests.size() == 0) begin
      fail("read beat with no burst open");
      return;
    end
    burst = read_requests[0];
    read_data_beat++;
    if (burst.target != null) begin
      burst.target.line.refill_cycle_sum += isp_cycle;
      burst.target.line.refill_beats++;
    end
    if (response != 2'b00) begin
      read_errors_seen++;
      if (burst.target != null) begin
        burst.target.line.segment_corrupt[burst.target.segment] = 1'b1;
      end
    end
    if (read_data_beat == burst.beats) begin
      void'(read_requests.pop_front());
      read_data_beat = 0;
      if (burst.target != null) begin
        dram_slot target;
        line_record line;
        target = burst.target;
        line = target.line;
        if (dram_suspended) begin
          return;
        end
        target.returned_words += burst.beats;
        if (target.returned_words == target.size) begin
          line.segments_refilled++;
          if (line.segments_refilled == line.segments()) begin
            line.refill_done = isp_cycle;
            lines_refilled++;
            lines_in_dram--;
          end
        end
      end
    end
  endfunction

  always @(posedge clk_mem) begin
    mem_cycle++;
    if (checking && !rst_mem_n) begin
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0) begin
        fail("AXI valid or ready output high while rst_mem_n is low");
      end
    end
    if (checking && rst_mem_n && memory_on) begin

      // Flag requests started once the mem side has had time to see the reset through its synchronizer
      if ((in_reset || awaiting_engine) && mem_cycle >= quiesce_watch_from) begin
        if (m_axi_awvalid === 1'b1 && !aw_request_held) begin
          fail($sformatf("new write burst at %010h %0d clk_mem cycles after the reset", m_axi_awaddr, mem_cycle - reset_mem_cycle));
        end
        if (m_axi_arvalid === 1'b1 && !ar_request_held) begin
          fail($sformatf("new read burst at %010h %0d clk_mem cycles after the reset", m_axi_araddr, mem_cycle - reset_mem_cycle));
        end
      end
      aw_request_held = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
      ar_request_held = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;

      // Collect write bursts
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
        dram_burst burst;
        burst = new(m_axi_awaddr, int'(m_axi_awlen) + 1);
        write_requests.push_back(burst);
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
        write_data.push_back(m_axi_wdata);
        write_data_cycle.push_back(isp_cycle);
        axi_beats++;
        write_beats++;
      end
      while (write_requests.size() > 0 && write_data.size() > 0) begin
        write_collect.push_back(write_data.pop_front());
        write_collect_cycle.push_back(write_data_cycle.pop_front());
        if (write_collect.size() == write_requests[0].beats) begin
          write_burst_done(write_requests.pop_front(), write_collect);
          write_collect.delete();
          write_collect_cycle.delete();
        end
      end
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
        write_response_seen(m_axi_bresp);
      end

      // Collect read bursts
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        dram_burst burst;
        burst = new(m_axi_araddr, int'(m_axi_arlen) + 1);
        read_request_seen(burst);
      end
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        read_beat_seen(m_axi_rresp);
        axi_beats++;
        read_beats++;
      end
    end
  end

  // Register ring

  always @(posedge clk_ring) begin
    if (checking && !rst_ring_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while rst_ring_n is low");
    end
    if (checking && rst_ring_n && ring_out_valid === 1'b1) begin
      ring_seen.push_back(ring_out);
      ring_words++;
    end
  end

  task automatic ring_send(logic [15:0] header, logic [15:0] data, bit immediate);
    if (!immediate) begin
      @(posedge clk_ring);
      #(RING_DRIVE_DELAY);
    end
    ring_in = header;
    ring_in_valid = 1'b1;
    @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    ring_in = data;
    @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  // One command to this node, and its reply
  task automatic ring_access(logic [1:0] op, logic [7:0] address, logic [15:0] value, output logic [15:0] reply, output bit answered,
                             input bit immediate = 1'b0);
    int waited;
    ring_seen.delete();
    ring_send({op, 6'd0, address}, value, immediate);
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < 8) begin
      if (ring_seen.size() >= 2 && ring_seen[0] == {OP_REPLY, 6'd0, address}) begin
        reply = ring_seen[1];
        answered = 1'b1;
      end else if (ring_seen.size() >= 1 && ring_seen[0] != {OP_REPLY, 6'd0, address}) begin
        fail($sformatf("ring word %04h where a reply to register %02h was due", ring_seen[0], address));
        void'(ring_seen.pop_front());
      end else begin
        @(posedge clk_ring);
        #(RING_DRIVE_DELAY);
        waited++;
      end
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value, logic [15:0] compare_mask = 16'hFFFF);
    logic [15:0] reply;
    bit answered;
    ring_access(OP_WRITE, address, value, reply, answered);
    if (!answered) begin
      fail($sformatf("no ring reply to a write of register %02h", address));
    end else if ((reply & compare_mask) != (value & compare_mask)) begin
      fail($sformatf("ring write of %04h to register %02h replied %04h", value, address, reply));
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit answered;
    ring_access(OP_READ, address, 16'h0000, value, answered);
    if (!answered) begin
      fail($sformatf("no ring reply to a read of register %02h", address));
      value = 16'hXXXX;
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] wanted, logic [15:0] compare_mask, string what);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & compare_mask) !== (wanted & compare_mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value & compare_mask, wanted & compare_mask));
    end
  endtask

  // Poll a register that follows the engine across clock domains
  task automatic await_register(logic [7:0] address, logic [15:0] wanted, logic [15:0] compare_mask, string what);
    logic [15:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(address, value);
      tries++;
    end while ((value & compare_mask) !== (wanted & compare_mask) && tries < 20);
    if ((value & compare_mask) !== (wanted & compare_mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value & compare_mask, wanted & compare_mask));
    end
  endtask

  // Write the shadows and commit them (COMMIT reads back as 0)
  task automatic configure(logic [39:0] base, int region_kb, bit enable);
    ring_write(REG_BASE_LO, base[25:10]);
    ring_write(REG_BASE_HI, {2'b00, base[39:26]}, 16'h3FFF);
    ring_write(REG_REGION_KB, 16'(region_kb));
    ring_write(REG_CTRL, {14'd0, 1'b1, enable}, 16'h0001);
    if (!enable) begin
      ring_write(REG_CTRL, 16'h0001, 16'h0001);
    end

    // Read back the shadows and the copies in use
    expect_register(REG_BASE_LO, base[25:10], 16'hFFFF, "configuration");
    expect_register(REG_BASE_HI, {2'b00, base[39:26]}, 16'h3FFF, "configuration");
    expect_register(REG_REGION_KB, 16'(region_kb), 16'hFFFF, "configuration");
    expect_register(REG_CTRL, 16'h0001, 16'h0003, "configuration");
    await_register(REG_ACTIVE_LO, base[25:10], 16'hFFFF, "configuration in use");
    await_register(REG_ACTIVE_HI, {2'b00, base[39:26]}, 16'h3FFF, "configuration in use");
    await_register(REG_ACTIVE_KB, 16'(region_in_use(region_kb)), 16'hFFFF, "configuration in use");
    expect_register(REG_STATUS, 16'h0000, 16'h1 << STATUS_REFUSED, "commit with no backlog");
    active_base = base;
    active_region_kb = region_kb;
    last_spilled_out = null;
    note($sformatf("spill region %010h, %0d KB", base, region_kb));
  endtask

  task automatic check_configuration_in_use(string what);
    expect_register(REG_ACTIVE_LO, active_base[25:10], 16'hFFFF, what);
    expect_register(REG_ACTIVE_HI, {2'b00, active_base[39:26]}, 16'h3FFF, what);
    expect_register(REG_ACTIVE_KB, 16'(region_in_use(active_region_kb)), 16'hFFFF, what);
  endtask

  // Resets

  function automatic void group_reset_asserted(bit mem);
    reset_epoch++;
    in_reset = 1'b1;
    dram_suspended = 1'b1;
    drop_until_sof = 1'b1;
    reset_mem_cycle = mem_cycle;
    quiesce_watch_from = mem_cycle + QUIESCE_CYCLES;
    if (ingress_line != null) begin
      ingress_line.dropped = 1'b1;
    end
    if (mem) begin
      write_requests.delete();
      write_data.delete();
      write_data_cycle.delete();
      write_collect_cycle.delete();
      write_collect.delete();
      write_waiting.delete();
      read_requests.delete();
      read_data_beat = 0;
      aw_request_held = 1'b0;
      ar_request_held = 1'b0;
    end
  endfunction

  function automatic void group_reset_released();
    in_reset = 1'b0;
    awaiting_engine = 1'b1;
    release_cycle = isp_cycle;
    expected.clear();
    egress_line = null;
    egress_need_sof = 1'b1;
    in_beat_cycle.delete();
    group_release_edges = 1;
  endfunction

  // Outputs gated by a reset drop with it, before any clock edge
  task automatic check_gated_outputs(bit isp, bit mem, bit ring);
    #0.001;
    if (isp && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail("s_axis_tready or m_axis_tvalid still high just after rst_isp_n fell");
    end
    if (mem && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0)) begin
      fail("an AXI valid or ready output still high just after rst_mem_n fell");
    end
    if (ring && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid still high just after rst_ring_n fell");
    end
  endtask

  // Assert the chosen resets together, each for its minimum length plus extra
  task automatic pulse_resets(bit isp, bit mem, bit ring, int extra_mem_cycles = 0);
    real group_length;
    real ring_length;
    real first_length;
    bit group;
    group = isp || mem;
    group_length = (GROUP_RESET_MEM_CYCLES + extra_mem_cycles) * 2.0 * period_ns;
    ring_length = RING_RESET_CYCLES * RING_PERIOD;
    if (group) begin
      group_reset_asserted(mem);
    end
    if (isp) begin
      rst_isp_n = 1'b0;
    end
    if (mem) begin
      rst_mem_n = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
      ring_seen.delete();
    end
    checking = 1'b1;
    check_gated_outputs(isp, mem, ring);

    // Release each reset after its own length
    if (group && ring) begin
      first_length = (group_length < ring_length) ? group_length : ring_length;
      #(first_length - 0.001);
      if (group_length <= ring_length) begin
        rst_isp_n = 1'b1;
        rst_mem_n = 1'b1;
        group_reset_released();
        #(ring_length - group_length);
        rst_ring_n = 1'b1;
      end else begin
        rst_ring_n = 1'b1;
        #(group_length - ring_length);
        rst_isp_n = 1'b1;
        rst_mem_n = 1'b1;
        group_reset_released();
      end
    end else if (group) begin
      #(group_length - 0.001);
      rst_isp_n = 1'b1;
      rst_mem_n = 1'b1;
      group_reset_released();
    end else begin
      #(ring_length - 0.001);
      rst_ring_n = 1'b1;
    end
  endtask

  // Place the next step this far after a clk_isp rising edge
  task automatic align_to_isp(real offset);
    @(posedge clk_isp);
    #(offset);
  endtask

  // Waiting

  function automatic bit drained();
    return send_queue.size() == 0 && !ingress_busy && expected.size() == 0 && memory_open == 0
           && write_requests.size() == 0 && write_waiting.size() == 0 && read_requests.size() == 0;
  endfunction

  task automatic wait_drained(string what);
    do begin
      @(posedge clk_isp);
    end while (!drained());
    repeat (20) @(posedge clk_isp);
    note($sformatf("%s: %0d lines out, %0d spilled, %0d refilled", what, lines_out, lines_spilled, lines_refilled));
  endtask

  task automatic wait_spilled(int count);
    while (lines_spilled < count) begin
      @(posedge clk_isp);
    end
  endtask

  task automatic wait_isp_cycles(int count);
    repeat (count) @(posedge clk_isp);
  endtask

  // Wait until line n + 2 decodes into the set that egress reads line n from, with egress at
  // first_beat or later of a line other than previous, and fail after a number of lines without it
  task automatic wait_shared_set(int first_beat, int lines, line_record previous, string what, output line_record line);
    int lines_before;
    line = null;
    lines_before = lines_out;
    shared_words_most = 0;
    forever begin
      @(posedge clk_isp);
      #0.01;
      if (egress_line != null && egress_line != previous && egress_beat >= first_beat && set_shared_now()) begin
        line = egress_line;
        note($sformatf("%s: egress at line %0d beat %0d, %0d words read for the lines two or more behind it", what,
                       line.serial, egress_beat, shared_set_words()));
        return;
      end
      if (lines_out - lines_before > lines || drained()) begin
        fail($sformatf("%s: no line at egress shared its set with line n + 2 over %0d lines (at most %0d words read behind, %0d needed)",
                       what, lines_out - lines_before, shared_words_most, SHARED_SET_WORDS + 1));
        return;
      end
    end
  endtask

  // Build a backlog of full lines and drain it at full rate, so that the decoders run ahead of egress
  task automatic start_backlog(int count);
    egress_mode = EGRESS_HOLD;
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(make_line(LINE_BEATS_MAX, i == 0, CONTENT_SMOOTH));
    end
    wait_spilled(lines_spilled + 3);
    egress_mode = EGRESS_OPEN;
  endtask

  // Drop TREADY at once, before the next clk_isp edge
  task automatic hold_egress(int cycles);
    egress_mode = EGRESS_HOLD;
    m_axis_tready = 1'b0;
    wait_isp_cycles(cycles);
    egress_mode = EGRESS_OPEN;
  endtask

  // Stop a run that has stopped moving
  task automatic run_stall_watch();
    longint last_activity;
    longint activity;
    last_activity = -1;
    forever begin
      repeat (STALL_LIMIT) @(posedge clk_isp);
      activity = beats_in + beats_out + axi_beats + ring_words;
      if (activity == last_activity) begin
        fail($sformatf("no progress in %0d clk_isp cycles: %0d lines to send, %0d waiting to leave, %0d spilled, %0d refilled, %0d AXI open, %0d words written and %0d read",
                       STALL_LIMIT, send_queue.size(), expected.size(), lines_spilled, lines_refilled, memory_open, write_beats, read_beats));
        finish_run();
      end
      last_activity = activity;
    end
  endtask

  task automatic run_watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    finish_run();
  endtask

  // Common steps

  task automatic power_on(bit minimum);
    if (minimum) begin
      wait_isp_cycles(12);
      #0.3;
      note("random start state, all resets at their minimum length");
      pulse_resets(1'b1, 1'b1, 1'b1);
    end else begin
      // Leave test mode once two ring edges have loaded the ring synchronizer
      repeat (2) @(posedge clk_ring);
      #(RING_DRIVE_DELAY);
      test_mode = 1'b0;
      wait_isp_cycles(4);
      #0.2;
      pulse_resets(1'b1, 1'b1, 1'b1, 12);
    end

    // judge the AXI port only once the reset has acted
    memory_on = 1'b1;
    #(RING_PERIOD);
  endtask

  task automatic start_run(logic [39:0] base, int region_kb);
    power_on(1'b0);
    configure(base, region_kb, 1'b0);
  endtask

  // Cycles per line over the steady-state lines, as the slope of a straight-line fit
  function automatic real spacing(int which, int first, int last, output int used);
    real index[$];
    real stamp[$];
    real index_mean;
    real stamp_mean;
    real covariance;
    real variance;
    for (int i = first; i < last && i < accepted_lines.size(); i++) begin
      line_record line;
      line = accepted_lines[i];
      if (which == 0) begin
        index.push_back(i);
        stamp.push_back(line.first_in);
      end else if (which == 1) begin
        index.push_back(i);
        stamp.push_back(line.first_out);
      end else if (line.spilled) begin
        index.push_back(i);
        stamp.push_back((which == 2) ? line.spill_cycle_sum / line.spill_beats : line.refill_cycle_sum / line.refill_beats);
      end
    end
    used = index.size();
    if (used < 2) begin
      return 0.0;
    end
    index_mean = 0.0;
    stamp_mean = 0.0;
    foreach (index[i]) begin
      index_mean += index[i] / index.size();
      stamp_mean += stamp[i] / index.size();
    end
    covariance = 0.0;
    variance = 0.0;
    foreach (index[i]) begin
      covariance += (index[i] - index_mean) * (stamp[i] - stamp_mean);
      variance += (index[i] - index_mean) * (index[i] - index_mean);
    end
    return covariance / variance;
  endfunction

  task automatic check_line_counters(logic [15:0] spilled_before, logic [15:0] refilled_before, int spilled, int refilled);
    await_register(REG_SPILLED, spilled_before + 16'(spilled), 16'hFFFF, "SPILLED count");
    await_register(REG_REFILLED, refilled_before + 16'(refilled), 16'hFFFF, "REFILLED count");
  endtask

  // Runs

  task automatic test_passthrough();
    int spilled_before;
    start_run(BASE_MAIN, 2048);
    egress_mode = EGRESS_OPEN;

    // Bubble after every even beat
    ingress_even_bubble = 1'b1;
    queue_frame(4, 96, CONTENT_SMOOTH);
    wait_drained("bubble after every even beat");
    ingress_even_bubble = 1'b0;

    // Random bubbles
    ingress_gap_pct = 40;
    queue_frame(4, 80, CONTENT_RAMP);
    wait_drained("random bubbles");
    ingress_gap_pct = 0;

    // Long pause after the first beat of each line
    ingress_first_pause = 20;
    queue_frame(3, 40, CONTENT_SMOOTH);
    wait_drained("pause after the first beat");
    ingress_first_pause = 0;

    // Full rate
    queue_frame(4, 128, CONTENT_SMOOTH);
    wait_drained("full rate");

    $display("FIGURE passthrough_cycles %0d", worst_passthrough);
    if (worst_passthrough > PASSTHROUGH_LIMIT) begin
      fail($sformatf("a beat took %0d clk_isp cycles through the empty store (limit %0d)", worst_passthrough, PASSTHROUGH_LIMIT));
    end
    if (lines_spilled > 0) begin
      note($sformatf("%0d lines went to DRAM although egress never stalled", lines_spilled));
    end

    // Build a backlog and let egress catch up. The first line start with the backlog empty must
    // release the spill set, so the lines after it pass through as above.
    read_latency = 30;
    spilled_before = lines_spilled;
    start_backlog(6);
    wait_drained("backlog drained");
    if (lines_spilled == spilled_before) begin
      fail("no line went to DRAM, so no backlog was built");
    end
    worst_passthrough = 0;
    spilled_before = lines_spilled;
    ingress_even_bubble = 1'b1;
    queue_frame(3, 96, CONTENT_SMOOTH);
    wait_drained("bubble after every even beat, after the backlog");
    ingress_even_bubble = 1'b0;
    queue_frame(3, 128, CONTENT_SMOOTH);
    wait_drained("full rate, after the backlog");
    $display("FIGURE passthrough_after_backlog_cycles %0d", worst_passthrough);
    if (worst_passthrough > PASSTHROUGH_LIMIT) begin
      fail($sformatf("after a backlog, a beat took %0d clk_isp cycles through the empty store (limit %0d)", worst_passthrough, PASSTHROUGH_LIMIT));
    end
    if (lines_spilled != spilled_before) begin
      fail($sformatf("%0d lines went to DRAM after the backlog had drained", lines_spilled - spilled_before));
    end

    measure_single_refill(1'b0);
    measure_single_refill(1'b1);
    stall_inside_passthrough();
  endtask

  // Time one spilled line through an idle block with fixed AXI latencies and no stall. The
  // line starts at job 3 from the group reset, so decoder 3 takes its segments 0, 5, 10 and 15,
  // and segment 0, which egress waits for, codes mostly escapes. Its content comes from a seed of
  // its own, so the figure depends only on the steps from the reset on. With largest set, every
  // segment of the line codes to the largest size instead.
  task automatic measure_single_refill(bit largest);
    longint saved_state;
    line_record timed;
    string figure;
    string what;
    string source;
    int first_wanted;
    int last_wanted;
    int first_cycles;
    int last_cycles;
    saved_state = random_state;
    random_state = SINGLE_REFILL_SEED;
    read_latency = SINGLE_REFILL_READ_LATENCY;
    write_latency = SINGLE_REFILL_WRITE_LATENCY;
    ready_gap_pct = 0;
    ingress_gap_pct = 0;
    egress_mode = EGRESS_HOLD;
    align_to_isp(0.37);
    note("group reset before the timed line");
    pulse_resets(1'b1, 1'b1, 1'b0);

    // Spill three segments behind two held lines to move the job count to 3
    send_queue.push_back(make_line(HOLD_BEATS, 1'b1, CONTENT_SMOOTH));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    send_queue.push_back(make_line(SINGLE_REFILL_FIRST_JOB * SEGMENT_BEATS, 1'b0, CONTENT_SMOOTH));
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("three segments spilled after the reset");
    if (job_count != SINGLE_REFILL_FIRST_JOB) begin
      fail($sformatf("%0d refill jobs before the timed line, expected %0d", job_count, SINGLE_REFILL_FIRST_JOB));
    end

    // Spill the timed line behind two held lines, and open egress at its first beat
    egress_mode = EGRESS_HOLD;
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    if (largest) begin
      timed = make_largest_line();
    end else begin
      timed = make_line(LINE_BEATS_MAX, 1'b0, CONTENT_UNEVEN, NOISE_WORKLOAD, SINGLE_REFILL_ESCAPED);
    end
    send_queue.push_back(timed);
    while (!arrival_of.exists(timed.serial)) begin
      @(posedge clk_isp);
    end
    egress_mode = EGRESS_OPEN;
    wait_drained("one line spilled through an idle block");
    random_state = saved_state;
    write_latency = 0;
    if (!timed.spilled || !tlast_in_cycle.exists(timed.serial) || !tlast_out_cycle.exists(timed.serial)) begin
      fail($sformatf("timed line %0d was not spilled or did not leave whole", timed.serial));
      return;
    end

    // Report each step from the line's TLAST, and judge the beats against the fixed figures
    first_cycles = int'(timed.first_out - tlast_in_cycle[timed.serial]);
    last_cycles = int'(tlast_out_cycle[timed.serial] - tlast_in_cycle[timed.serial]);
    note($sformatf("timed line %0d after its TLAST: segments written at %0d, first read at %0d, first beat out at %0d, last at %0d clk_isp cycles",
                   timed.serial, timed.spill_done - tlast_in_cycle[timed.serial],
                   first_read_cycle[timed.serial] - tlast_in_cycle[timed.serial], first_cycles, last_cycles));
    figure = largest ? "single_largest_refill" : "single_refill";
    what = largest ? "single line of largest segments" : "single spilled line";
    first_wanted = largest ? LARGEST_REFILL_CYCLES : SINGLE_REFILL_CYCLES;
    last_wanted = largest ? LARGEST_REFILL_LAST_CYCLES : SINGLE_REFILL_LAST_CYCLES;
    $display("FIGURE %s_cycles %0d", figure, first_cycles);
    $display("FIGURE %s_last_cycles %0d", figure, last_cycles);
    source = "the specification gives";
    if (first_wanted != 0 && first_cycles != first_wanted) begin
      fail($sformatf("%s: first beat %0d clk_isp cycles after its TLAST, %s %0d", what, first_cycles, source, first_wanted));
    end
    if (last_wanted != 0 && last_cycles != last_wanted) begin
      fail($sformatf("%s: last beat %0d clk_isp cycles after its TLAST, %s %0d", what, last_cycles, source, last_wanted));
    end
  endtask

  // Short egress stalls inside pass-through lines, so that egress falls behind the bypass and
  // reads words of the set that ingress is still writing. Each line waits until egress has
  // caught up, so that no line spills.
  task automatic stall_inside_passthrough();
    int stall_longest[4] = '{2, 3, 5, 9};
    int spilled_before;
    spilled_before = lines_spilled;
    egress_mode = EGRESS_STALLS;
    foreach (stall_longest[i]) begin
      egress_stall_longest = stall_longest[i];
      egress_stall_pct = 4 + i;
      for (int count = 0; count < STALL_LINES; count++) begin
        send_queue.push_back(make_line(97 + random_below(420), count == 0, CONTENT_RAMP));
        do begin
          @(posedge clk_isp);
        end while (send_queue.size() > 0 || ingress_busy || expected.size() > 0);
      end
      note($sformatf("egress stalls of 1 to %0d cycles inside pass-through lines", stall_longest[i]));
    end
    egress_mode = EGRESS_OPEN;
    wait_drained("short egress stalls inside pass-through lines");
    if (lines_spilled != spilled_before) begin
      fail($sformatf("%0d lines went to DRAM during short egress stalls, so not every line passed through", lines_spilled - spilled_before));
    end
  endtask

  // Build a backlog in DRAM with egress held, then measure both streams at full rate
  task automatic measure_line_rate(string figure, int content, logic [15:0] escaped, bit gross_fails, int lead_segments[$]);
    string names[4] = '{"ingress", "egress", "spill", "refill"};
    logic [15:0] spilled_before;
    logic [15:0] refilled_before;
    int spilled_start;
    int refilled_start;
    longint coded_start;
    longint raw_start;
    int first;
    int count;
    real cycles[4];
    int used[4];
    real worst;
    ring_read(REG_SPILLED, spilled_before);
    ring_read(REG_REFILLED, refilled_before);
    spilled_start = lines_spilled;
    refilled_start = lines_refilled;
    coded_start = coded_words;
    raw_start = raw_words;
    first = accepted_lines.size() + lead_segments.size();

    // Lead with a frame of short lines where asked
    egress_mode = EGRESS_HOLD;
    foreach (lead_segments[i]) begin
      send_queue.push_back(make_line(lead_segments[i] * SEGMENT_BEATS, i == 0, CONTENT_SMOOTH));
    end

    count = SETTLE_LINES + STEADY_LINES + TAIL_LINES;
    for (int i = 0; i < count; i++) begin
      if (content == CONTENT_WORST) begin
        send_queue.push_back(make_worst_line(i % 10 == 0, i == 0));
      end else begin
        send_queue.push_back(make_line(LINE_BEATS_MAX, i % 10 == 0, content, NOISE_WORKLOAD, escaped));
      end
    end
    wait_spilled(spilled_start + 4);
    note($sformatf("backlog of %0d lines in DRAM, egress released, read latency %0d", lines_spilled - spilled_start, read_latency));
    egress_mode = EGRESS_OPEN;
    wait_drained("sustained spill and refill");

    // Fit each stream over the lines after the backlog settles
    worst = 0.0;
    foreach (cycles[which]) begin
      cycles[which] = spacing(which, first + SETTLE_LINES, first + count - TAIL_LINES, used[which]);
      if (used[which] < STEADY_LINES) begin
        fail($sformatf("%s: only %0d of %0d steady-state lines to measure", names[which], used[which], STEADY_LINES));
      end
      worst = (cycles[which] > worst) ? cycles[which] : worst;
    end
    note($sformatf("cycles per line over %0d lines: ingress %0.2f, egress %0.2f, spill %0.2f, refill %0.2f, coded to %0.1f%% of raw",
                   STEADY_LINES, cycles[0], cycles[1], cycles[2], cycles[3],
                   100.0 * real'(coded_words - coded_start) / real'(raw_words - raw_start)));
    $display("FIGURE %s %0.1f", figure, worst);

    // A sign-off goal holds each figure to the limit. The run fails only beyond 2% over, a gross loss,
    // because AXI jitter moves the fit by tenths of a cycle. The uneven and worst-case patterns only note a miss.
    if (gross_fails && worst > LINE_CYCLES_GROSS) begin
      fail($sformatf("%0.2f clk_isp cycles per line, more than 2%% over the limit of %0d", worst, LINE_CYCLES_LIMIT));
    end else if (worst > LINE_CYCLES_LIMIT) begin
      note($sformatf("%0.2f clk_isp cycles per line, over the limit of %0d", worst, LINE_CYCLES_LIMIT));
    end
    check_line_counters(spilled_before, refilled_before, lines_spilled - spilled_start, lines_refilled - refilled_start);
  endtask

  task automatic test_workload();
    int none[$];
    start_run(BASE_MAIN, 1024);
    read_latency = measure_latency;
    peak_workload_begin();
    measure_line_rate("line_cycles", CONTENT_SMOOTH, '0, 1'b1, none);
    peak_workload_end();
    $display("FIGURE compressed_pct %0.1f", 100.0 * real'(coded_words) / real'(raw_words));
  endtask

  // Full lines after a frame of short ones, so the job count meets them at another decoder
  task automatic test_after_short();
    int lead[$];
    start_run(BASE_MAIN, 1024);
    read_latency = measure_latency;
    lead = '{6, 12, 6, 12, 6};
    measure_line_rate("after_short_line_cycles", CONTENT_SMOOTH, '0, 1'b1, lead);
  endtask

  // Large segments 0, 1, 8 and 9
  task automatic test_worst();
    int none[$];
    start_run(BASE_MAIN, 1024);
    read_latency = measure_latency;
    measure_line_rate("worst_line_cycles", CONTENT_WORST, LARGE_WORST, 1'b0, none);
  endtask

  // Large segments at the start of the line, at its end or on every fourth segment, or all three in turn
  task automatic test_uneven(string pattern);
    int none[$];
    start_run(BASE_MAIN, 1024);
    read_latency = measure_latency;
    if (pattern == "" || pattern == "start") begin
      measure_line_rate("uneven_line_cycles", CONTENT_UNEVEN, LARGE_START, 1'b0, none);
    end
    if (pattern == "" || pattern == "end") begin
      measure_line_rate("uneven_end_line_cycles", CONTENT_UNEVEN, LARGE_END, 1'b0, none);
    end
    if (pattern == "" || pattern == "alt") begin
      measure_line_rate("uneven_alt_line_cycles", CONTENT_UNEVEN, LARGE_ALTERNATE, 1'b0, none);
    end
  endtask

  // Hold two lines with egress held, so that the line behind them spills, and start one more
  // spilled line with its last beat held back. Once the first spilled line is read back, open
  // egress. Its refill then starts when egress releases the first set, and the last beat is
  // offered one cycle later at each step.
  task automatic sweep_spill_end_at_refill();
    line_record first;
    line_record second;
    line_record refilled;
    line_record last;
    longint opened;
    int waited;
    logic [15:0] spilled_before;
    logic [15:0] refilled_before;
    ring_read(REG_SPILLED, spilled_before);
    ring_read(REG_REFILLED, refilled_before);
    for (int step = 0; step < PHASE_STEPS; step++) begin
      egress_mode = EGRESS_HOLD;
      first = make_line(HOLD_BEATS, 1'b1, CONTENT_RAMP);
      second = make_line(HOLD_BEATS, 1'b0, CONTENT_RAMP);
      refilled = make_line(PHASE_SPILL_BEATS, 1'b0, CONTENT_SMOOTH);
      last = make_line(PHASE_LAST_BEATS, 1'b0, CONTENT_RAMP);
      last_beat_line = last;
      last_beat_cycle = NEVER;
      send_queue.push_back(first);
      send_queue.push_back(second);
      send_queue.push_back(refilled);
      send_queue.push_back(last);

      // Wait for the read-back of the third line and the first beat of the last
      waited = 0;
      while (!(first_read_cycle.exists(refilled.serial) && arrival_of.exists(last.serial)) && waited < PHASE_WAIT_LIMIT) begin
        @(posedge clk_isp);
        waited++;
      end
      if (waited == PHASE_WAIT_LIMIT) begin
        fail($sformatf("phase step %0d: line %0d not read back or line %0d not started after %0d cycles", step, refilled.serial, last.serial, waited));
        last_beat_cycle = 0;
        egress_mode = EGRESS_OPEN;
        wait_drained("phase sweep stopped");
        break;
      end
      wait_isp_cycles(PHASE_SETTLE_CYCLES);

      // Open egress and place the last beat
      @(posedge clk_isp);
      #(DRIVE_DELAY);
      egress_mode = EGRESS_OPEN;
      m_axis_tready = 1'b1;
      opened = isp_cycle;
      last_beat_cycle = opened + PHASE_FIRST + step;
      while (!tlast_in_cycle.exists(last.serial)) begin
        @(posedge clk_isp);
      end
      wait_drained($sformatf("phase step %0d, last beat of line %0d taken %0d cycles after egress opened at cycle %0d", step, last.serial,
                             tlast_in_cycle[last.serial] - opened, opened));

      // Check that the step spilled the lines it meant to
      if (first.spilled || second.spilled || !refilled.spilled || !last.spilled) begin
        fail($sformatf("phase step %0d: lines %0d to %0d spilled %0d%0d%0d%0d, expected 0011", step, first.serial, last.serial,
                       first.spilled, second.spilled, refilled.spilled, last.spilled));
      end
    end
    last_beat_line = null;
    check_line_counters(spilled_before, refilled_before, 2 * PHASE_STEPS, 2 * PHASE_STEPS);
  endtask

  task automatic test_backpressure();
    int hold_beats[3] = '{600, 760, 960};
    line_record held;
    start_run(BASE_MAIN, 512);
    read_latency = 40;
    ready_gap_pct = 30;
    ingress_gap_pct = 30;
    egress_ready_pct = 70;
    egress_mode = EGRESS_PHASES;
    for (int i = 0; i < 30; i++) begin
      int pick;
      int beats;
      pick = random_below(10);
      beats = (pick < 4) ? 1 + random_below(16) : (pick < 8) ? 17 + random_below(284) : 301 + random_below(724);
      send_queue.push_back(make_line(beats, i % 6 == 0, (i % 5 == 4) ? CONTENT_RAMP : CONTENT_SMOOTH, 100 + random_below(1900)));
    end
    wait_drained("random gaps on every channel");
    if (lines_spilled == 0 || lines_refilled == 0) begin
      fail("no line went through DRAM, so spill and refill were not tried");
    end

    // Hold egress inside lines whose set already takes the next line, at three depths. A slot
    // written before egress has drained it shows in the beats checked after the hold.
    ready_gap_pct = 0;
    ingress_gap_pct = 0;
    read_latency = 30;
    start_backlog(16);
    held = null;
    foreach (hold_beats[i]) begin
      wait_shared_set(hold_beats[i], 8, held, "egress held inside a shared set", held);
      if (held == null) begin
        break;
      end
      hold_egress(EGRESS_HOLD_CYCLES);
    end
    wait_drained("egress held while the next line waits for its slots");

    // Sweep the last beat of a spilled line over the start of a refill
    sweep_spill_end_at_refill();
  endtask

  task automatic test_escape();
    line_record longest;
    line_record sized;
    longint reads_before;
    longint reads_seen;
    int spilled_before;
    start_run(BASE_MAIN, 512);
    read_latency = 30;
    egress_mode = EGRESS_HOLD;

    // Hold the sets with two one-segment lines and spill one line of 17 to 20 word segments.
    // No set is free for a refill, so every word read stays in the refill blocks, and
    // each of the ten contexts may hold at most its cap of 3 blocks, 30 of the 32. The run
    // starts from reset, so no context carries the larger cap of an earlier segment.
    spilled_before = lines_spilled;
    reads_before = read_beats;
    send_queue.push_back(make_line(HOLD_BEATS, 1'b1, CONTENT_SMOOTH));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    sized = make_sized_line(LINE_BEATS_MAX, 1'b0, 17, 20);
    send_queue.push_back(sized);
    wait_spilled(spilled_before + 1);

    // Wait for the reads to stop
    do begin
      reads_seen = read_beats;
      wait_isp_cycles(400);
    end while (read_beats != reads_seen || memory_open != 0);
    reads_seen = read_beats - reads_before;
    note($sformatf("%0d words read ahead with refill blocked, at most %0d allowed", reads_seen,
                   DECODER_CONTEXTS * CAP_BLOCKS_11_TO_20 * BLOCK_WORDS));
    if (reads_seen > DECODER_CONTEXTS * CAP_BLOCKS_11_TO_20 * BLOCK_WORDS) begin
      fail($sformatf("%0d words read ahead of the decoders, over the cap of %0d blocks in each of %0d contexts",
                     reads_seen, CAP_BLOCKS_11_TO_20, DECODER_CONTEXTS));
    end
    if (reads_seen == 0) begin
      fail("no word was read ahead while refill was blocked");
    end

    // Check the cap context by context, from the read-order model
    for (int c = 0; c < DECODER_CONTEXTS; c++) begin
      if (stream_words[c] > CAP_BLOCKS_11_TO_20 * BLOCK_WORDS) begin
        fail($sformatf("context %0d read %0d words ahead of its decoder, over its cap of %0d blocks", c, stream_words[c], CAP_BLOCKS_11_TO_20));
      end
    end
    egress_mode = EGRESS_OPEN;
    wait_drained("read-ahead with refill blocked");

    // Hold the sets with two one-segment lines and spill a line of eleven segments, the last of one beat,
    // then let the refill start once every read has landed. After the 16 jobs of the line before,
    // the 4-pixel segment 10 goes to decoder 1 as the second job of its context, and starts as
    // the decoder's other context ends. Its only word can then wait a cycle at the set write
    // port behind another decoder, and the decoder must keep its clock running until the word
    // is taken.
    egress_mode = EGRESS_HOLD;
    send_queue.push_back(make_line(HOLD_BEATS, 1'b1, CONTENT_SMOOTH));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    sized = make_line(10 * SEGMENT_BEATS + 1, 1'b0, CONTENT_SMOOTH);
    if (job_count != 16) begin
      fail($sformatf("%0d refill jobs before the line with the short segment, expected 16", job_count));
    end
    note($sformatf("segment 10 of 4 pixels goes to decoder %0d context %0d", (job_count + 10) % DECODERS, job_context_of(job_count + 10)));
    send_queue.push_back(sized);
    wait_spilled(lines_spilled + 1);
    do begin
      reads_seen = read_beats;
      wait_isp_cycles(400);
    end while (read_beats != reads_seen || memory_open != 0);
    egress_mode = EGRESS_OPEN;
    wait_drained("short last segment on decoder 1 as its other context ends");

    // Two one-segment lines hold the sets, so the rest spill
    egress_mode = EGRESS_HOLD;
    spilled_before = lines_spilled;
    send_queue.push_back(make_line(HOLD_BEATS, 1'b1, CONTENT_SMOOTH));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_SMOOTH));
    longest = make_line(LINE_BEATS_MAX, 1'b0, CONTENT_ESCAPE);
    send_queue.push_back(longest);
    send_queue.push_back(make_line(LINE_BEATS_MAX, 1'b0, CONTENT_NOISE));
    send_queue.push_back(make_line(100, 1'b0, CONTENT_ESCAPE));
    send_queue.push_back(make_line(65, 1'b0, CONTENT_NOISE));
    send_queue.push_back(make_line(333, 1'b0, CONTENT_ESCAPE));
    send_queue.push_back(make_line(1, 1'b0, CONTENT_ESCAPE));
    wait_spilled(spilled_before + 3);
    egress_mode = EGRESS_OPEN;
    wait_drained("escape-heavy and noise lines");
    $display("FIGURE escape_segment_words %0d", max_segment_words);
    if (!longest.spilled) begin
      fail("the 4,096-pixel escape line never went to DRAM");
    end
  endtask

  task automatic test_short();
    int lengths[11] = '{3, 5, 63, 65, 127, 129, 1, 2, 255, 257, 1023};
    int ring_lengths[15] = '{1024, 1024, 1024, 1024, 1024, 768, 1024, 1024, 192, 1024, 1024, 1, 1024, 448, 1024};
    line_record short_lines[$];
    int as_set_line;
    int as_next_line;
    int spilled_before;
    start_run(BASE_MAIN, 512);
    read_latency = 20;
    egress_mode = EGRESS_OPEN;

    // One-beat lines back to back
    for (int i = 0; i < 40; i++) begin
      send_queue.push_back(make_line(1, i % 8 == 0, CONTENT_RAMP));
    end
    wait_drained("one-beat lines back to back");

    // Full lines and one-beat lines while the write channels stall, so encoder
    // jobs wait behind their records across line ends
    spilled_before = lines_spilled;
    egress_mode = EGRESS_HOLD;
    ready_gap_pct = 75;
    for (int i = 0; i < 24; i++) begin
      send_queue.push_back(make_line(1, i == 0, CONTENT_RAMP));
    end
    for (int i = 0; i < 5; i++) begin
      send_queue.push_back(make_line(LINE_BEATS_MAX, 1'b0, CONTENT_SMOOTH));
      send_queue.push_back(make_line(1, 1'b0, CONTENT_RAMP));
    end

    // Wait until every line is taken and the writes have caught up
    do begin
      @(posedge clk_isp);
    end while (send_queue.size() > 0 || ingress_busy);
    wait_isp_cycles(3000);
    note($sformatf("%0d lines spilled with stalled writes", lines_spilled - spilled_before));
    ready_gap_pct = 0;
    egress_mode = EGRESS_OPEN;
    wait_drained("lines with stalled writes");

    // Odd lengths
    ingress_gap_pct = 10;
    foreach (lengths[i]) begin
      send_queue.push_back(make_line(lengths[i], i == 0, CONTENT_SMOOTH));
    end
    wait_drained("odd lengths");
    ingress_gap_pct = 0;

    // Exactly 1,024 beats is not overlong
    queue_frame(1, LINE_BEATS_MAX, CONTENT_RAMP);
    wait_drained("line of 1,024 beats");
    expect_register(REG_STATUS, 16'h0000, 16'h1 << STATUS_OVERLONG, "after a full-length line");

    // No TLAST until beat 1,030, passing through and then spilled
    send_queue.push_back(make_line(1030, 1'b1, CONTENT_RAMP));
    send_queue.push_back(make_line(9, 1'b0, CONTENT_RAMP));
    wait_drained("line without TLAST, egress open");
    await_register(REG_STATUS, 16'h1 << STATUS_OVERLONG, 16'h1 << STATUS_OVERLONG, "after an overlong line");
    ring_write(REG_STATUS, 16'h1 << STATUS_OVERLONG, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, 16'h1 << STATUS_OVERLONG, "after clearing STATUS");

    egress_mode = EGRESS_HOLD;
    send_queue.push_back(make_line(HOLD_BEATS, 1'b1, CONTENT_RAMP));
    send_queue.push_back(make_line(HOLD_BEATS, 1'b0, CONTENT_RAMP));
    send_queue.push_back(make_line(1100, 1'b0, CONTENT_SMOOTH));
    send_queue.push_back(make_line(7, 1'b0, CONTENT_RAMP));
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("line without TLAST, spilled");
    await_register(REG_STATUS, 16'h1 << STATUS_OVERLONG, 16'h1 << STATUS_OVERLONG, "after a spilled overlong line");

    // Short lines between full lines of a backlog, each once the line of its set and once the
    // next line of a set. A short line leaves the slots past its last segment free from the start.
    read_latency = 30;
    egress_mode = EGRESS_HOLD;
    short_lines.delete();
    shared_words_most = 0;
    foreach (ring_lengths[i]) begin
      line_record line;
      line = make_line(ring_lengths[i], i == 0, CONTENT_SMOOTH);
      send_queue.push_back(line);
      if (line.beats < LINE_BEATS_MAX) begin
        short_lines.push_back(line);
      end
    end
    wait_spilled(lines_spilled + 3);
    egress_mode = EGRESS_OPEN;
    wait_drained("short lines inside a backlog of full lines");

    // Check from the reads that each role was taken by a short line
    as_set_line = 0;
    as_next_line = 0;
    foreach (short_lines[i]) begin
      int arrival;
      bit set_line;
      bit next_line;
      arrival = arrival_of[short_lines[i].serial];
      set_line = shared_set_seen.exists(arrival);
      next_line = shared_set_seen.exists(arrival - 2);
      note($sformatf("short line %0d of %0d beats, spilled %0d: seen as the line of a shared set %0d, as the next line of one %0d", short_lines[i].serial,
                     short_lines[i].beats, short_lines[i].spilled, set_line, next_line));
      as_set_line += int'(set_line);
      as_next_line += int'(next_line);
    end
    if (as_set_line == 0 || as_next_line == 0) begin
      fail($sformatf("short lines seen %0d times as the line of a shared set and %0d times as its next line, expected both (at most %0d words read behind a line, %0d needed)",
                     as_set_line, as_next_line, shared_words_most, SHARED_SET_WORDS + 1));
    end
  endtask

  task automatic test_ring_wrap();
    logic [15:0] value;
    int stalled;
    int idle;
    start_run(BASE_WRAP, 20);
    read_latency = 20;

    // Lines of 4 to 16 segments through a 20-slot ring
    egress_mode = EGRESS_HOLD;
    for (int i = 0; i < 12; i++) begin
      send_queue.push_back(make_line(200 + random_below(825), i == 0, CONTENT_SMOOTH, 600));
    end
    wait_spilled(1);
    egress_mode = EGRESS_RANDOM;
    egress_ready_pct = 80;
    wait_drained("20 KB ring");
    note($sformatf("%0d segments went round a ring of 20 slots", segments_stored));

    // Fill the 256-entry index with one-beat lines
    configure(BASE_WRAP, 300, 1'b1);
    egress_mode = EGRESS_HOLD;
    most_lines_in_dram = 0;
    for (int i = 0; i < 320; i++) begin
      send_queue.push_back(make_line(1, i == 0, CONTENT_RAMP));
    end
    stalled = 0;
    idle = 0;
    while (stalled < 1000 && idle < 3000) begin
      @(posedge clk_isp);
      stalled = (s_axis_tready === 1'b0 && ingress_busy) ? stalled + 1 : 0;
      idle = ingress_busy ? 0 : idle + 1;
    end
    ring_read(REG_SPILLED, value);
    note($sformatf("%0d lines in DRAM, %0d spilled in all, SPILLED reads %0d, %0d lines still to send", lines_in_dram, lines_spilled, value, send_queue.size() + int'(ingress_busy)));
    if (stalled < 1000) begin
      fail("ingress never stalled with the index full");
    end
    if (most_lines_in_dram != INDEX_LINES) begin
      fail($sformatf("at most %0d lines were in DRAM, the index holds %0d", most_lines_in_dram, INDEX_LINES));
    end
    egress_mode = EGRESS_OPEN;
    wait_drained("full index");
  endtask

  task automatic test_axi_error();
    logic [15:0] count;
    int tries;
    start_run(BASE_MAIN, 512);
    read_latency = 30;
    ready_gap_pct = 10;
    write_error_period = 7;
    read_error_period = 5;
    egress_mode = EGRESS_HOLD;
    for (int i = 0; i < 16; i++) begin
      send_queue.push_back(make_line(64 + random_below(337), i % 8 == 0, CONTENT_SMOOTH));
    end
    wait_spilled(3);
    egress_mode = EGRESS_RANDOM;
    egress_ready_pct = 85;
    wait_drained("error responses on B and R");
    note($sformatf("%0d write and %0d read error responses given", memory_write_errors, memory_read_errors));
    if (memory_write_errors == 0 || memory_read_errors == 0) begin
      fail("the run gave no error response on B or on R");
    end
    if (write_errors_seen != memory_write_errors || read_errors_seen != memory_read_errors) begin
      fail("error responses seen at the ports differ from those given");
    end

    // One error beat per failing read burst, so counting beats or bursts agrees
    tries = 0;
    do begin
      ring_read(REG_ERR_COUNT, count);
      tries++;
    end while (count != 16'(memory_write_errors + memory_read_errors) && tries < 10);
    if (count != 16'(memory_write_errors + memory_read_errors)) begin
      fail($sformatf("ERR_COUNT reads %0d after %0d error responses", count, memory_write_errors + memory_read_errors));
    end
    expect_register(REG_STATUS, 16'h1 << STATUS_AXI_ERROR, 16'h1 << STATUS_AXI_ERROR, "after error responses");
    ring_write(REG_STATUS, 16'h1 << STATUS_AXI_ERROR, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, 16'h1 << STATUS_AXI_ERROR, "after clearing STATUS");

    // Fail every response until ERR_COUNT saturates. The count meets 16'hFFFE with a B and an R error
    // in the same cycle, which must still end at 16'hFFFF.
    wait_drained("errors counted");
    write_error_period = 1;
    read_error_period = 1;
    read_error_every_beat = 1'b1;
    error_pair_at = 16'hFFFE;
    ready_gap_pct = 0;
    read_latency = 20;
    egress_mode = EGRESS_HOLD;
    queue_frame(4, LINE_BEATS_MAX, CONTENT_NOISE);
    wait_spilled(lines_spilled + 2);
    egress_mode = EGRESS_OPEN;
    while (!memory_error_paired) begin
      if (send_queue.size() < 2) begin
        send_queue.push_back(make_line(LINE_BEATS_MAX, 1'b0, CONTENT_NOISE));
      end
      @(posedge clk_isp);
    end
    note($sformatf("B and R error together after %0d error responses", error_pair_at));
    wait_drained("every response an error");
    note($sformatf("%0d error responses in all", memory_write_errors + memory_read_errors));
    await_register(REG_ERR_COUNT, 16'hFFFF, 16'hFFFF, "ERR_COUNT after more than 65,535 error responses");
    expect_register(REG_STATUS, 16'h1 << STATUS_AXI_ERROR, 16'h1 << STATUS_AXI_ERROR, "after saturating ERR_COUNT");
  endtask

  // Words for other nodes pass with the hop count lowered, the rest unchanged
  task automatic check_forwarding();
    logic [15:0] sent[$];
    logic [15:0] wanted[$];
    sent = '{{OP_NONE, 6'd0, 8'h12}, {OP_NONE, 6'd0, 8'h34}, {OP_READ, 6'd1, REG_STATUS}, 16'h5A5A, {OP_REPLY, 6'd0, REG_ERR_COUNT}, 16'hBEEF};
    wanted = '{{OP_NONE, 6'd0, 8'h12}, {OP_NONE, 6'd0, 8'h34}, {OP_READ, 6'd0, REG_STATUS}, 16'h5A5A, {OP_REPLY, 6'd0, REG_ERR_COUNT}, 16'hBEEF};
    ring_seen.delete();
    foreach (sent[i]) begin
      @(posedge clk_ring);
      #(RING_DRIVE_DELAY);
      ring_in = sent[i];
      ring_in_valid = 1'b1;
    end
    @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    ring_in = '0;
    ring_in_valid = 1'b0;
    repeat (3) @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    if (ring_seen != wanted) begin
      fail($sformatf("ring forwarded %p, expected %p", ring_seen, wanted));
    end
  endtask

  // Offer a line and check that ingress takes it, or holds it back while ENABLE is 0
  task automatic expect_ingress(bit open, string what);
    int taken_before;
    int waited;
    // Let a CTRL write cross to the engine first
    repeat (4) @(posedge clk_ring);
    taken_before = accepted_lines.size();
    send_queue.push_back(make_line(64, 1'b1, CONTENT_SMOOTH));
    waited = 0;
    while (accepted_lines.size() == taken_before && waited < 3000) begin
      @(posedge clk_isp);
      waited++;
    end
    if (open && accepted_lines.size() == taken_before) begin
      fail($sformatf("%s: ingress took no line in %0d clk_isp cycles with ENABLE 1", what, waited));
    end else if (!open && accepted_lines.size() != taken_before) begin
      fail($sformatf("%s: ingress took a line with ENABLE 0", what));
    end
  endtask

  // Write CTRL with COMMIT and ENABLE where a region is already committed, and
  // check the refusal and that the written ENABLE applies on that region
  task automatic refused_commit_enable(bit enable_written, string what);
    ring_write(REG_CTRL, {14'd0, 1'b1, enable_written}, 16'h0000);
    await_register(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h1 << STATUS_REFUSED, what);
    expect_register(REG_CTRL, {15'd0, enable_written}, 16'h0001, {what, ", ENABLE in CTRL"});
    expect_ingress(enable_written, {what, ", ENABLE in the engine"});
    ring_write(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h0000);
  endtask

  // Queue full lines and then a shorter last line with egress held, drain them at full rate, and
  // keep the last line from completing its refill while egress reaches it. Until then REFILLED
  // leaves the line out and a COMMIT is refused. The sets are not visible at the ports. One-beat
  // lines sent back to back ahead of the others take the sets in turn, which moves the spill set,
  // and the count of full lines moves the last line between the other two sets.
  //
  // With hold_egress clear, the last line has nine segments and the memory holds back the read
  // data of its last burst. With hold_egress set, the last line has ten segments and takes the set
  // of the full line before it as that set's next line. Egress then stops inside segment 9 of the
  // full line, so the last line completes its segments 0 to 8 while slot 9 is not yet free.
  task automatic hold_last_refill(int one_beat_lines, int lead_lines, bit hold_egress);
    logic [15:0] spilled_before;
    logic [15:0] refilled_before;
    line_record batch[$];
    line_record last;
    line_record shared;
    string what;
    int spilled;
    int waited;
    int quiet;
    longint beats_seen;
    ring_read(REG_SPILLED, spilled_before);
    ring_read(REG_REFILLED, refilled_before);

    // Send the lines with egress held, and open egress once the last line is in
    egress_mode = EGRESS_HOLD;
    for (int i = 0; i < one_beat_lines; i++) begin
      batch.push_back(make_line(1, i == 0, CONTENT_RAMP));
    end
    for (int i = 0; i < lead_lines; i++) begin
      batch.push_back(make_line(LINE_BEATS_MAX, batch.size() == 0, CONTENT_SMOOTH));
    end
    shared = batch[batch.size() - 1];
    last = make_line(hold_egress ? SLOT_HOLD_BEATS : READ_HOLD_BEATS, 1'b0, CONTENT_SMOOTH);
    batch.push_back(last);
    foreach (batch[i]) begin
      send_queue.push_back(batch[i]);
    end
    if (!hold_egress) begin
      read_hold_line = last;
    end
    while (!tlast_in_cycle.exists(last.serial)) begin
      @(posedge clk_isp);
    end
    egress_mode = EGRESS_OPEN;

    // Stop egress inside segment 9 of the full line, before it drains that slot
    waited = 0;
    if (hold_egress) begin
      what = $sformatf("egress held inside segment 9 of line %0d, whose set line %0d shares", shared.serial, last.serial);
      while (!(egress_line == shared && egress_beat >= SLOT_HOLD_BEAT) && waited < READ_HOLD_WAIT_LIMIT) begin
        @(posedge clk_isp);
        #0.01;
        waited++;
      end
      if (egress_line != shared || egress_beat != SLOT_HOLD_BEAT) begin
        fail($sformatf("egress did not stop at beat %0d of line %0d", SLOT_HOLD_BEAT, shared.serial));
      end
      egress_mode = EGRESS_HOLD;
      m_axis_tready = 1'b0;
      wait_isp_cycles(SLOT_HOLD_CYCLES);
    end

    // Or wait for the read hold to act, then for egress to stop
    if (!hold_egress) begin
      what = $sformatf("the last read burst of line %0d held back", last.serial);
      while (!read_holding && waited < READ_HOLD_WAIT_LIMIT) begin
        @(posedge clk_isp);
        waited++;
      end
      if (!read_holding) begin
        fail($sformatf("the last read burst of line %0d was never held back", last.serial));
      end
      quiet = 0;
      while (read_holding && quiet < EGRESS_QUIET_CYCLES && waited < READ_HOLD_WAIT_LIMIT) begin
        beats_seen = beats_out;
        @(posedge clk_isp);
        waited++;
        quiet = (beats_out == beats_seen) ? quiet + 1 : 0;
      end
    end
    note($sformatf("%0d one-beat and %0d full lines, %s: egress at line %0d beat %0d", one_beat_lines, lead_lines, what,
                   (egress_line == null) ? -1 : egress_line.serial, egress_beat));

    // Check that the last line is not yet counted as refilled
    spilled = 0;
    foreach (batch[i]) begin
      spilled += int'(batch[i].spilled);
    end
    if (!last.spilled) begin
      fail($sformatf("line %0d did not go to DRAM", last.serial));
    end
    expect_register(REG_REFILLED, refilled_before + 16'(spilled - 1), 16'hFFFF, {"REFILLED with ", what});
    ring_write(REG_CTRL, 16'h0003, 16'h0001);
    await_register(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h1 << STATUS_REFUSED, {"commit with ", what});
    ring_write(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h0000);

    // Release the data or egress, and drain
    read_hold = 1'b0;
    read_hold_line = null;
    egress_mode = EGRESS_OPEN;
    wait_drained(what);
    check_line_counters(spilled_before, refilled_before, spilled, spilled);
  endtask

  task automatic test_config();
    logic [15:0] value;
    bit answered;
    start_run(BASE_MAIN, 64);
    read_latency = 20;
    check_forwarding();

    // A commit during a backlog is refused
    egress_mode = EGRESS_HOLD;
    queue_frame(6, 256, CONTENT_SMOOTH);
    wait_spilled(2);
    ring_write(REG_BASE_HI, {2'b00, BASE_OTHER[39:26]}, 16'h3FFF);
    ring_write(REG_CTRL, 16'h0003, 16'h0001);
    await_register(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h1 << STATUS_REFUSED, "commit during a backlog");
    check_configuration_in_use("after a refused commit");
    ring_write(REG_STATUS, 16'h1 << STATUS_REFUSED, 16'h0000);
    expect_register(REG_STATUS, 16'h0000, 16'h1 << STATUS_REFUSED, "after clearing STATUS");

    // ENABLE in the write of a commit refused for the backlog applies, either way,
    // because the region in use was committed
    refused_commit_enable(1'b0, "ENABLE 0 with a commit refused during a backlog");
    refused_commit_enable(1'b1, "ENABLE 1 with a commit refused during a backlog");
    check_configuration_in_use("after the refused commits with ENABLE");
    egress_mode = EGRESS_OPEN;
    wait_drained("old base kept after the refused commit");

    // A commit right after a group reset comes before the configuration image and is refused
    align_to_isp(0.37);
    note("group reset, then a commit with ENABLE 1 at once");
    pulse_resets(1'b1, 1'b1, 1'b0);
    refused_commit_enable(1'b1, "ENABLE 1 with a commit right after a group reset, on the region committed before it");
    check_configuration_in_use("after the commit refused at the group reset");
    wait_drained("lines after the commit refused at the group reset");

    // Half-written base: new BASE_HI, spill, new BASE_LO, spill, then commit
    egress_mode = EGRESS_HOLD;
    queue_frame(4, 256, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("spill with only BASE_HI written");
    ring_write(REG_BASE_LO, BASE_OTHER[25:10]);
    egress_mode = EGRESS_HOLD;
    queue_frame(4, 256, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("spill with both halves written but not committed");
    check_configuration_in_use("before the commit");
    configure(BASE_OTHER, 48, 1'b1);
    egress_mode = EGRESS_HOLD;
    queue_frame(4, 256, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_RANDOM;
    egress_ready_pct = 50;

    // Ring reset alone while lines move
    align_to_isp(0.37);
    note("ring reset during traffic");
    queue_frame(4, 256, CONTENT_SMOOTH);
    pulse_resets(1'b0, 1'b0, 1'b1);

    // A command in the first ring cycle after release may be lost or answered, both are allowed
    ring_access(OP_READ, REG_ACTIVE_LO, 16'h0000, value, answered, 1'b1);
    if (answered && value != active_base[25:10]) begin
      fail($sformatf("first read after the ring reset returned %04h", value));
    end
    check_configuration_in_use("after a ring reset");

    // The shadows may reload from the copies in use or return to their reset values, and both are allowed
    ring_read(REG_CTRL, value);
    note($sformatf("CTRL reads %04h after the ring reset", value));
    wait_drained("engine kept running through the ring reset");
    configure(BASE_OTHER, 48, 1'b0);
    egress_mode = EGRESS_HOLD;
    queue_frame(3, 128, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("spill after reconfiguration");

    // ENABLE in the write of an accepted commit applies with the new values
    ring_write(REG_CTRL, 16'h0000);
    expect_ingress(1'b0, "ENABLE written 0 with no backlog");
    configure(BASE_MAIN, 80, 1'b1);
    egress_mode = EGRESS_HOLD;
    queue_frame(4, 256, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("ENABLE 1 with an accepted commit, spilling to the new base");

    // Enter test mode with every reset high, which leaves the internal resets high
    align_to_isp(DRIVE_DELAY);
    test_mode = 1'b1;
    note("ring reset in test mode");
    wait_isp_cycles(8);
    check_configuration_in_use("in test mode");

    // Pulse the ring reset, which now follows its port directly
    @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    pulse_resets(1'b0, 1'b0, 1'b1);
    @(posedge clk_ring);
    #(RING_DRIVE_DELAY);
    check_configuration_in_use("after a ring reset in test mode");

    // Leave test mode and send lines through DRAM again
    align_to_isp(DRIVE_DELAY);
    test_mode = 1'b0;
    wait_isp_cycles(8);
    egress_mode = EGRESS_HOLD;
    queue_frame(3, 128, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 1);
    egress_mode = EGRESS_OPEN;
    wait_drained("spill after test mode");
    check_configuration_in_use("after test mode");

    // The last line of a backlog still being refilled, once in each set, and once as a next line
    // that waits for its last slot
    hold_last_refill(0, 3, 1'b0);
    hold_last_refill(0, 4, 1'b0);
    hold_last_refill(2, 3, 1'b0);
    hold_last_refill(2, 3, 1'b1);
  endtask

  // Wait for a write burst half sent and a read outstanding
  task automatic wait_axi_busy(bit need_write, bit need_read);
    do begin
      @(posedge clk_mem);
      #0.01;
    end while ((need_write && write_collect.size() == 0) || (need_read && read_requests.size() == 0));
  endtask

  task automatic test_reset_isp();
    start_run(BASE_MAIN, 256);
    read_latency = 100;

    // Spill and refill both active, then rst_isp_n alone
    egress_mode = EGRESS_HOLD;
    queue_frame(10, 512, CONTENT_SMOOTH);
    wait_spilled(2);
    egress_mode = EGRESS_RANDOM;
    egress_ready_pct = 60;
    wait_axi_busy(1'b1, 1'b1);
    align_to_isp(0.37);
    note("rst_isp_n alone with a write burst open and reads outstanding");
    send_queue.delete();
    queue_frame(6, 256, CONTENT_SMOOTH);
    egress_mode = EGRESS_HOLD;
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_spilled(lines_spilled + 2);
    egress_mode = EGRESS_OPEN;
    wait_drained("traffic after rst_isp_n");
    check_configuration_in_use("after rst_isp_n");

    // Again with only reads outstanding
    egress_mode = EGRESS_HOLD;
    queue_frame(6, 256, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 3);
    egress_mode = EGRESS_OPEN;
    while (ingress_busy || send_queue.size() > 0) begin
      @(posedge clk_isp);
    end
    wait_axi_busy(1'b0, 1'b1);
    align_to_isp(0.61);
    note("rst_isp_n alone during refill");
    queue_frame(5, 200, CONTENT_SMOOTH);
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_drained("traffic after the second rst_isp_n");

    // Again while two refilled lines share a set, at the minimum length, with a line offered
    // and a ring read from the first cycle after release
    read_latency = 30;
    reset_shared_set(1'b1);
    wait_drained("traffic after rst_isp_n with a set shared");
  endtask

  // Reset one domain while egress reads line n and line n + 2 decodes into the same set
  task automatic reset_shared_set(bit isp);
    string what;
    line_record line;
    what = isp ? "rst_isp_n alone with a set shared" : "rst_mem_n alone with a set shared";
    start_backlog(10);
    wait_shared_set(64, 6, null, what, line);
    if (line == null) begin
      return;
    end
    #(0.37 - 0.01);
    if (!set_shared_now()) begin
      fail($sformatf("%s: the set was no longer shared when the reset came", what));
    end
    note(what);
    send_queue.delete();
    queue_frame(4, 512, CONTENT_SMOOTH);
    pulse_resets(isp, !isp, 1'b0);
    expect_register(REG_CTRL, 16'h0001, 16'h0003, {"first ring read after ", what});
  endtask

  function automatic bit both_streams_mid_line();
    if (ingress_line == null || egress_line == null) begin
      return 1'b0;
    end
    return ingress_line.first_in > 0 && egress_beat > 4 && (read_requests.size() > 0 || write_requests.size() > 0);
  endfunction

  task automatic test_reset_mem();
    start_run(BASE_MAIN, 256);
    read_latency = 40;
    ingress_abandon = 1'b0;

    // Both streams in mid-line, with DRAM traffic
    egress_mode = EGRESS_HOLD;
    queue_frame(8, 400, CONTENT_SMOOTH);
    wait_spilled(2);
    egress_mode = EGRESS_RANDOM;
    egress_ready_pct = 70;
    do begin
      @(posedge clk_isp);
    end while (!both_streams_mid_line());
    #0.29;
    note("rst_mem_n alone with both streams in mid-line");
    send_queue.delete();
    pulse_resets(1'b0, 1'b1, 1'b0);

    // Drop the rest of the cut line, then send a frame that must arrive whole
    queue_frame(6, 300, CONTENT_SMOOTH);
    egress_mode = EGRESS_HOLD;
    wait_spilled(lines_spilled + 2);
    egress_mode = EGRESS_OPEN;
    wait_drained("traffic after rst_mem_n");
    check_configuration_in_use("after rst_mem_n");

    // Again while two refilled lines share a set, upstream carrying on with the cut line
    read_latency = 30;
    reset_shared_set(1'b0);
    wait_drained("traffic after rst_mem_n with a set shared");
  endtask

  task automatic test_reset_all();
    read_latency = 30;
    power_on(1'b1);
    configure(BASE_MAIN, 256, 1'b0);

    // Sweep a group reset over the cycles around a transfer between the clocks
    queue_frame(4, 128, CONTENT_SMOOTH);
    for (int step = 0; step < 8; step++) begin
      bit during_refill;
      int offset;
      int which;
      longint mark;
      string kind;
      string beat_kind;
      during_refill = step >= 4;
      offset = step % 4;
      which = step % 3;
      egress_mode = EGRESS_HOLD;
      while (awaiting_engine) begin
        @(posedge clk_isp);
      end
      if (during_refill) begin
        wait_spilled(lines_spilled + 1);
        egress_mode = EGRESS_OPEN;
        wait_axi_busy(1'b0, 1'b1);
      end
      mark = during_refill ? read_beats : write_beats;
      do begin
        @(posedge clk_mem);
        #0.01;
      end while ((during_refill ? read_beats : write_beats) == mark);
      repeat (offset) @(posedge clk_isp);
      #0.3;
      case (which)
        0: kind = "group";
        1: kind = "rst_isp_n";
        default: kind = "rst_mem_n";
      endcase
      beat_kind = "write";
      if (during_refill) begin
        beat_kind = "read";
      end
      note($sformatf("%s reset %0d clk_isp cycles after a %s beat", kind, offset, beat_kind));

      // Offer the next frame from the first cycle after release
      send_queue.delete();
      queue_frame(4, 128, CONTENT_SMOOTH);
      pulse_resets(which != 2, which != 1, 1'b0);
    end

    // Lines through DRAM after the sweep
    egress_mode = EGRESS_HOLD;
    queue_frame(5, 160, CONTENT_SMOOTH);
    wait_spilled(lines_spilled + 4);
    egress_mode = EGRESS_OPEN;
    wait_drained("traffic after the reset sweep");
    check_configuration_in_use("after the reset sweep");
  endtask

  `include "peak_backlog.svh"

  // End of run

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors + memory_faults == 0) begin
      $display("BENCH PASS");
    end else if (memory_faults > 0) begin
      $display("BENCH FAIL: %0d errors and %0d AXI protocol faults, first error: %s", errors, memory_faults, first_error);
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic final_checks();
    int live;
    if (!drained()) begin
      fail($sformatf("run ended with %0d lines to send and %0d waiting to leave", send_queue.size(), expected.size()));
    end
    live = 0;
    foreach (slots[slot]) begin
      if (slots[slot] != null) begin
        if (slots[slot].live()) begin
          live++;
        end
      end
    end
    if (live > 0 && !dram_suspended) begin
      fail($sformatf("%0d segments left in DRAM at the end", live));
    end
    note($sformatf("%0d lines out, %0d spilled, %0d refilled, %0d beats in, %0d beats out", lines_out, lines_spilled, lines_refilled, beats_in, beats_out));
    if (read_order_bursts > 0) begin
      note($sformatf("%0d read bursts checked against the order of their decoder contexts", read_order_bursts));
    end
  endtask

  // Run each test in an initial block of its own. Called from one block, every
  // test was inlined into one coroutine, whose C++ took most of the bench's
  // compile time in one file.
  bit test_started;
  bit test_ended;

  initial begin
    wait (test_started);
    if (test_name == "passthrough") begin
      test_passthrough();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "after_short") begin
      test_after_short();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "worst") begin
      test_worst();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uneven") begin
      test_uneven("");
      test_worst();
      test_after_short();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uneven_start") begin
      test_uneven("start");
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uneven_end") begin
      test_uneven("end");
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uneven_alt") begin
      test_uneven("alt");
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "escape") begin
      test_escape();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "short") begin
      test_short();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_wrap") begin
      test_ring_wrap();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi_error") begin
      test_axi_error();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_peak();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_isp") begin
      test_reset_isp();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_mem") begin
      test_reset_mem();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_ended = 1'b1;
    end
  end

  initial begin : main
    int seed;
    int swap;
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("read_latency=%d", measure_latency)) begin
      note($sformatf("line-rate runs at a read latency of %0d clk_mem cycles", measure_latency));
    end

    // Take two segments to exchange in the expected read order, as hex digits (+order_swap=08)
    if ($value$plusargs("order_swap=%h", swap)) begin
      order_swap_first = (swap >> 4) & 15;
      order_swap_second = swap & 15;
      note($sformatf("self-test: segments %0d and %0d exchanged in the expected read order", order_swap_first, order_swap_second));
    end
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    random_state = {32'h9E37_79B9, 32'(seed)} | 64'h1;
    memory_seed = 32'(seed) ^ 32'h5EED_0001;
    expected = new();
    limit_ns = 400000.0;

    // Hold every reset from the first instant, in test mode so that it acts before any
    // clock edge, and no logic runs from the start state. The reset_all run starts unreset.
    if (test_name != "reset_all") begin
      test_mode = 1'b1;
      rst_isp_n = 1'b0;
      rst_mem_n = 1'b0;
      rst_ring_n = 1'b0;
    end

    fork
      run_isp_and_mem_clocks();
      run_ring_clock();
      run_ingress();
      run_egress_ready();
      run_stall_watch();
      run_watchdog(limit_ns);
    join_none

    note($sformatf("clk_isp %0.3f ns, clk_mem %0.3f ns, clk_ring %0.1f ns", period_ns, 2.0 * period_ns, RING_PERIOD));
    if (!(test_name inside {"passthrough", "workload", "after_short", "worst", "uneven", "uneven_start", "uneven_end", "uneven_alt", "backpressure", "escape", "short", "ring_wrap", "axi_error", "config", "reset_isp", "reset_mem", "reset_all"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    test_started = 1'b1;
    wait (test_ended);
    final_checks();
    finish_run();
  end

endmodule
