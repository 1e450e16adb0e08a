// Segment decoder unit testbench

module segment_decoder_tb;
  import lsf_pkg::*;

  class Segment;
    string kind;
    int pixels;
    int size;
    int set;
    int slot;
    bit corrupt;
    logic [15:0] pixel [256];
    logic [127:0] word [62];
  endclass

  // clock and decoder
  logic clk = 1'b0;
  logic rst_n;
  logic dec_job_valid;
  logic dec_job_ready;
  logic [3:0] dec_job_slot;
  logic [5:0] dec_job_pixels;
  logic [5:0] dec_job_size;
  logic [1:0] dec_job_set;
  logic [1:0] ref_rd_valid;
  logic [1:0] ref_rd_ready;
  logic [1:0] ref_rd_data_valid;
  logic [127:0] ref_rd_data;
  logic [1:0][4:0] ref_words_avail;
  logic dec_wr_valid;
  logic dec_wr_ready;
  logic [1:0] dec_wr_set;
  logic [8:0] dec_wr_addr;
  logic [127:0] dec_wr_data;
  logic dec_seg_done;
  logic [1:0] dec_seg_done_set;
  logic [3:0] dec_seg_done_slot;
  logic busy;

  always #1 clk = !clk;

  // Let the decoder run as the top level does
  logic run;

  assign run = busy || dec_job_valid;

  segment_decoder dut (.*);

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // start each test from its own seed, whatever the tests before it did
  function automatic void reseed(int unsigned seed, int test);
    random_state = seed * 32'd2654435761 + 32'(test) * 32'd40503 + 32'd1;
    repeat (4) begin
      void'(next_random());
    end
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // count and show errors
  int errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endfunction

  // code functions
  function automatic int bit_length(int value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic logic [15:0] map_residual(logic [15:0] residual);
    return {residual[14:0], 1'b0} ^ {16{residual[15]}};
  endfunction

  function automatic logic [15:0] unmap_residual(logic [15:0] mapped);
    return {1'b0, mapped[15:1]} ^ {16{mapped[0]}};
  endfunction

  // encode one segment
  function automatic void encode(Segment seg);
    logic [62*128-1:0] stream;
    int position;
    int statistic [258];
    logic [15:0] pred;
    logic [15:0] mapped;
    int k;
    int ones;

    stream = '0;
    position = 0;
    statistic[0] = RICE_START;
    statistic[1] = RICE_START;
    for (int i = 0; i < seg.pixels; i++) begin
      pred = (i < 2) ? 16'd0 : seg.pixel[i-2];
      mapped = map_residual(seg.pixel[i] - pred);
      k = bit_length(statistic[i] >> 3);
      if (k > 15) begin
        k = 15;
      end
      ones = int'(mapped) >> k;
      if (ones < UNARY_LIMIT) begin
        for (int b = 0; b < ones; b++) begin
          stream[position++] = 1'b1;
        end
        stream[position++] = 1'b0;
        for (int b = 0; b < k; b++) begin
          stream[position++] = mapped[b];
        end
      end else begin
        for (int b = 0; b < UNARY_LIMIT; b++) begin
          stream[position++] = 1'b1;
        end
        for (int b = 0; b < 16; b++) begin
          stream[position++] = seg.pixel[i][b];
        end
      end
      statistic[i+2] = statistic[i+1] - (statistic[i+1] >> 2) + int'(mapped);
    end
    seg.size = (position + 127) / 128;
    for (int w = 0; w < 62; w++) begin
      seg.word[w] = stream[w*128 +: 128];
    end
  endfunction

  // build escape codes for every pixel
  function automatic void encode_escapes(Segment seg);
    logic [62*128-1:0] stream;
    int position;

    stream = '0;
    position = 0;
    for (int i = 0; i < seg.pixels; i++) begin
      for (int b = 0; b < UNARY_LIMIT; b++) begin
        stream[position++] = 1'b1;
      end
      for (int b = 0; b < 16; b++) begin
        stream[position++] = seg.pixel[i][b];
      end
    end
    seg.size = (position + 127) / 128;
    for (int w = 0; w < 62; w++) begin
      seg.word[w] = stream[w*128 +: 128];
    end
  endfunction

  // decode a segment as written, reading zeros past its words
  function automatic void decode(Segment seg, output logic [15:0] pixel [256]);
    logic [64*128-1:0] stream;
    int position;
    int statistic [258];
    logic [30:0] window;
    logic [15:0] pred;
    logic [15:0] mapped;
    int k;
    int ones;
    int remainder;

    stream = '0;
    for (int w = 0; w < seg.size; w++) begin
      stream[w*128 +: 128] = seg.word[w];
    end
    position = 0;
    statistic[0] = RICE_START;
    statistic[1] = RICE_START;
    for (int i = 0; i < 256; i++) begin
      pixel[i] = '0;
    end
    for (int i = 0; i < seg.pixels; i++) begin
      pred = (i < 2) ? 16'd0 : pixel[i-2];
      window = stream[position +: 31];
      ones = 0;
      while (ones < UNARY_LIMIT && window[ones]) begin
        ones++;
      end
      if (ones == UNARY_LIMIT) begin
        pixel[i] = window[30:15];
        mapped = map_residual(pixel[i] - pred);
        position += 31;
      end else begin
        k = bit_length(statistic[i] >> 3);
        if (k > 15) begin
          k = 15;
        end
        remainder = int'(window >> (ones + 1)) & ((1 << k) - 1);
        mapped = 16'((ones << k) | remainder);
        pixel[i] = pred + unmap_residual(mapped);
        position += ones + 1 + k;
      end
      statistic[i+2] = statistic[i+1] - (statistic[i+1] >> 2) + int'(mapped);
    end
  endfunction

  // make one segment of a given kind
  function automatic Segment make_segment(string kind, int pixels, int number);
    Segment seg;
    int level [2];
    int statistic [258];
    int k;
    logic [15:0] pred;
    logic [15:0] mapped;
    logic [15:0] decoded [256];

    seg = new();
    seg.kind = kind;
    seg.pixels = pixels;
    seg.set = pick(0, 2);
    seg.slot = number % 16;
    seg.corrupt = 1'b0;
    level[0] = pick(0, 65535);
    level[1] = pick(0, 65535);
    statistic[0] = RICE_START;
    statistic[1] = RICE_START;
    for (int i = 0; i < 256; i++) begin
      seg.pixel[i] = '0;
    end
    for (int i = 0; i < pixels; i++) begin
      if (kind == "smooth") begin
        level[i%2] = (level[i%2] + pick(-3, 3)) & 16'hFFFF;
        seg.pixel[i] = 16'(level[i%2]);
      end else if (kind == "natural") begin
        level[i%2] = (level[i%2] + pick(-200, 200)) & 16'hFFFF;
        seg.pixel[i] = 16'(level[i%2]);
      end else if (kind == "worst") begin
        pred = (i < 2) ? 16'd0 : seg.pixel[i-2];
        k = bit_length(statistic[i] >> 3);
        mapped = (k <= 12) ? 16'(15 << k) : 16'hFFFF;
        seg.pixel[i] = pred + unmap_residual(mapped);
        statistic[i+2] = statistic[i+1] - (statistic[i+1] >> 2) + int'(mapped);
      end else begin
        seg.pixel[i] = 16'(next_random());
      end
    end
    if (kind == "escape") begin
      encode_escapes(seg);
    end else if (kind == "corrupt") begin
      seg.corrupt = 1'b1;
      seg.size = pick(1, 62);
      for (int w = 0; w < 62; w++) begin
        seg.word[w] = {next_random(), next_random(), next_random(), next_random()};
      end
    end else begin
      encode(seg);
    end

    // check the encoder against the decoding rule
    decode(seg, decoded);
    if (seg.corrupt) begin
      seg.pixel = decoded;
    end else if (decoded != seg.pixel) begin
      fail($sformatf("reference decode of a %s segment differs from its pixels", kind));
    end
    return seg;
  endfunction

  // test state
  Segment jobs [$];
  logic [127:0] region_word [2][$];
  logic [127:0] return_word [2][$];
  longint return_due [2][$];
  int expect_set [2][$];
  int expect_addr [2][$];
  logic [127:0] expect_data [2][$];
  bit expect_last [2][$];
  int expect_job [2][$];
  longint done_cycle [$];
  int produced [2];
  int requested [2];
  int next_job;
  int accepted_jobs;
  int writes_left;
  longint first_accept;
  longint last_done;
  bit running;
  bit job_offered;
  logic [1:0][4:0] avail_next;

  // run conditions
  bit ideal;
  bit check_gaps;
  int latency_low;
  int latency_high;
  int region_ready_percent;
  int region_fill_percent;
  int write_ready_percent;
  int job_percent;

  // handshake history for stability checks
  bit region_turn;
  bit done_expected;
  int done_job;
  int done_set;
  int done_slot;
  bit write_stalled;
  logic [1:0] last_wr_set;
  logic [8:0] last_wr_addr;
  logic [127:0] last_wr_data;
  logic [1:0] request_stalled;


  // prepare the region and the expected writes
  task automatic load_test();
    for (int x = 0; x < 2; x++) begin
      region_word[x].delete();
      return_word[x].delete();
      return_due[x].delete();
      expect_set[x].delete();
      expect_addr[x].delete();
      expect_data[x].delete();
      expect_last[x].delete();
      expect_job[x].delete();
      produced[x] = 0;
      requested[x] = 0;
    end
    writes_left = 0;
    done_cycle.delete();
    foreach (jobs[j]) begin
      done_cycle.push_back(0);
    end
    foreach (jobs[j]) begin
      int x;
      int words_out;
      x = j % 2;
      for (int w = 0; w < jobs[j].size; w++) begin
        region_word[x].push_back(jobs[j].word[w]);
      end
      words_out = (jobs[j].pixels + 7) / 8;
      for (int w = 0; w < words_out; w++) begin
        logic [127:0] data;
        data = '0;
        for (int l = 0; l < 8; l++) begin
          if (w*8 + l < jobs[j].pixels) begin
            data[l*16 +: 16] = jobs[j].pixel[w*8 + l];
          end
        end
        expect_set[x].push_back(jobs[j].set);
        expect_addr[x].push_back(32*jobs[j].slot + w);
        expect_data[x].push_back(data);
        expect_last[x].push_back(w == words_out - 1);
        expect_job[x].push_back(j);
        writes_left++;
      end
    end
  endtask

  // update the region count at the rising edge, as the region's register does
  always @(posedge clk) begin
    ref_words_avail <= avail_next;
  end

  // drive every input at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (running) begin
      check_outputs();
      drive_jobs();
      drive_region();
      drive_writes();
    end
  end

  task automatic check_outputs();
    if ($isunknown({dec_job_ready, ref_rd_valid, dec_wr_valid, dec_seg_done, busy})) begin
      fail("a control output is unknown");
    end
    if (done_expected !== dec_seg_done) begin
      fail($sformatf("segment done pulse %0d, expected %0d", dec_seg_done, done_expected));
    end else if (dec_seg_done && (dec_seg_done_set !== 2'(done_set) || dec_seg_done_slot !== 4'(done_slot))) begin
      fail("segment done names the wrong set or slot");
    end
    if (dec_seg_done) begin
      last_done = cycle;
      done_cycle[done_job] = cycle;
    end
    done_expected = 1'b0;

    if (write_stalled) begin
      if (!dec_wr_valid || dec_wr_set !== last_wr_set || dec_wr_addr !== last_wr_addr || dec_wr_data !== last_wr_data) begin
        fail("write changed before it was accepted");
      end
    end
    for (int x = 0; x < 2; x++) begin
      if (request_stalled[x] && !ref_rd_valid[x]) begin
        fail($sformatf("context %0d dropped a word request", x));
      end
      if (ref_rd_valid[x] && produced[x] == requested[x]) begin
        fail($sformatf("context %0d requested a word the region does not hold", x));
      end
    end
  endtask

  task automatic drive_jobs();
    Segment seg;
    if (!job_offered && next_job < jobs.size() && (ideal || chance(job_percent))) begin
      seg = jobs[next_job];
      job_offered = 1'b1;
      dec_job_pixels = 6'(seg.pixels / 4 - 1);
      dec_job_size = 6'(seg.size);
      dec_job_set = 2'(seg.set);
      dec_job_slot = 4'(seg.slot);
    end
    dec_job_valid = job_offered;
    if (job_offered && dec_job_ready) begin
      if (accepted_jobs == 0) begin
        first_accept = cycle;
      end
      accepted_jobs++;
      next_job++;
      job_offered = 1'b0;
    end
  endtask

  task automatic drive_region();
    int pick_x;
    int due_x;
    for (int x = 0; x < 2; x++) begin
      int total;
      total = region_word[x].size();
      if (ideal) begin
        produced[x] = (requested[x] + REFILL_REGION_WORDS < total) ? requested[x] + REFILL_REGION_WORDS : total;
      end else if (produced[x] < total && produced[x] - requested[x] < REFILL_REGION_WORDS && chance(region_fill_percent)) begin
        produced[x]++;
      end
    end

    // accept one request a cycle
    ref_rd_ready = 2'b00;
    pick_x = -1;
    if (ref_rd_valid[0] && ref_rd_valid[1]) begin
      pick_x = region_turn ? 1 : 0;
    end else if (ref_rd_valid[0]) begin
      pick_x = 0;
    end else if (ref_rd_valid[1]) begin
      pick_x = 1;
    end
    if (pick_x >= 0 && (ideal || chance(region_ready_percent))) begin
      longint due;
      ref_rd_ready[pick_x] = 1'b1;
      region_turn = (pick_x == 0);
      due = cycle + longint'(ideal ? 2 : pick(latency_low, latency_high));
      if (return_due[pick_x].size() > 0 && return_due[pick_x][$] >= due) begin
        due = return_due[pick_x][$] + 1;
      end
      return_word[pick_x].push_back(region_word[pick_x][requested[pick_x]]);
      return_due[pick_x].push_back(due);
      requested[pick_x]++;
    end
    for (int x = 0; x < 2; x++) begin
      avail_next[x] = 5'(produced[x] - requested[x]);
      request_stalled[x] = ref_rd_valid[x] && !ref_rd_ready[x];
    end

    // return one word a cycle on the common data bus
    ref_rd_data_valid = 2'b00;
    due_x = -1;
    for (int x = 0; x < 2; x++) begin
      if (return_due[x].size() > 0 && return_due[x][0] <= cycle) begin
        if (due_x < 0 || return_due[x][0] < return_due[due_x][0]) begin
          due_x = x;
        end
      end
    end
    if (due_x >= 0) begin
      ref_rd_data_valid[due_x] = 1'b1;
      ref_rd_data = return_word[due_x].pop_front();
      void'(return_due[due_x].pop_front());
    end else begin
      ref_rd_data = {4{next_random()}};
    end
  endtask

  task automatic drive_writes();
    int x;
    bit found;
    dec_wr_ready = ideal || chance(write_ready_percent);
    write_stalled = dec_wr_valid && !dec_wr_ready;
    last_wr_set = dec_wr_set;
    last_wr_addr = dec_wr_addr;
    last_wr_data = dec_wr_data;
    if (dec_wr_valid && dec_wr_ready) begin
      found = 1'b0;
      for (x = 0; x < 2 && !found; x++) begin
        if (expect_addr[x].size() > 0 && 9'(expect_addr[x][0]) == dec_wr_addr && 2'(expect_set[x][0]) == dec_wr_set) begin
          found = 1'b1;
          if (expect_data[x][0] !== dec_wr_data) begin
            fail($sformatf("set %0d word %0d holds %h, expected %h", dec_wr_set, dec_wr_addr, dec_wr_data, expect_data[x][0]));
          end
          if (expect_last[x][0]) begin
            done_expected = 1'b1;
            done_set = int'(dec_wr_set);
            done_slot = int'(dec_wr_addr[8:5]);
            done_job = expect_job[x][0];
          end
          void'(expect_set[x].pop_front());
          void'(expect_addr[x].pop_front());
          void'(expect_data[x].pop_front());
          void'(expect_last[x].pop_front());
          void'(expect_job[x].pop_front());
          writes_left--;
        end
      end
      if (!found) begin
        fail($sformatf("unexpected write to set %0d word %0d", dec_wr_set, dec_wr_addr));
      end
    end
  endtask

  // run the loaded jobs to the end
  task automatic run_jobs(string name, longint limit, output longint elapsed);
    longint timeout;
    int errors_before;
    $display("running %s", name);
    errors_before = errors;
    load_test();
    next_job = 0;
    accepted_jobs = 0;
    done_expected = 1'b0;
    write_stalled = 1'b0;
    request_stalled = 2'b00;
    region_turn = 1'b0;
    first_accept = 0;
    last_done = 0;
    dec_job_valid = 1'b0;
    job_offered = 1'b0;
    dec_wr_ready = 1'b0;
    ref_rd_ready = 2'b00;
    ref_rd_data_valid = 2'b00;
    avail_next = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    timeout = cycle + 20000;
    while ((writes_left > 0 || busy || done_expected) && cycle < timeout) begin
      @(negedge clk);
    end
    @(negedge clk);
    running = 1'b0;
    if (writes_left > 0) begin
      fail($sformatf("%0d words never written", writes_left));
    end
    if (busy) begin
      fail("decoder still busy at the end");
    end
    for (int x = 0; x < 2; x++) begin
      if (requested[x] != region_word[x].size()) begin
        fail($sformatf("context %0d read %0d words of %0d", x, requested[x], region_word[x].size()));
      end
    end
    // check that each context ran its segments back to back
    if (check_gaps) begin
      for (int j = 2; j < jobs.size(); j++) begin
        if (done_cycle[j] - done_cycle[j-2] != 2 * jobs[j].pixels) begin
          fail($sformatf("segment %0d ended %0d cycles after the one before it on its context, expected %0d",
                         j, done_cycle[j] - done_cycle[j-2], 2 * jobs[j].pixels));
        end
      end
    end
    elapsed = last_done - first_accept + 1;
    if (limit > 0 && elapsed > limit) begin
      fail($sformatf("took %0d cycles, limit %0d", elapsed, limit));
    end
    if (errors == errors_before) begin
      $display("PASS %s (%0d jobs, %0d cycles)", name, jobs.size(), elapsed);
    end else begin
      $display("FAIL %s", name);
    end
  endtask

  // set run conditions
  task automatic set_ideal();
    ideal = 1'b1;
    check_gaps = 1'b0;
  endtask

  task automatic set_stress();
    ideal = 1'b0;
    check_gaps = 1'b0;
    latency_low = 2;
    latency_high = 9;
    region_ready_percent = 60;
    region_fill_percent = 35;
    write_ready_percent = 55;
    job_percent = 30;
  endtask

  // count the busiest context's pixels
  function automatic longint busiest_pixels();
    longint total [2];
    total[0] = 0;
    total[1] = 0;
    foreach (jobs[j]) begin
      total[j%2] += jobs[j].pixels;
    end
    return (total[0] > total[1]) ? total[0] : total[1];
  endfunction

  string kinds [6] = '{"smooth", "natural", "noise", "worst", "escape", "natural"};

  initial begin
    longint elapsed;
    longint limit;
    int passed;
    int failed;
    int errors_before;
    int corrupt_size;
    int unsigned seed;

    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    running = 1'b0;
    rst_n = 1'b0;
    dec_job_valid = 1'b0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end

    // two full segments side by side
    reseed(seed, 0);
    errors_before = errors;
    jobs.delete();
    jobs.push_back(make_segment("natural", 256, 0));
    jobs.push_back(make_segment("noise", 256, 1));
    set_ideal();
    run_jobs("two full segments within 512 + 20 cycles", 512 + 20, elapsed);
    if (errors == errors_before) passed++; else failed++;

    // back-to-back segments of every kind and length
    reseed(seed, 1);
    errors_before = errors;
    jobs.delete();
    for (int pair = 0; pair < 16; pair++) begin
      int pixels;
      pixels = (pair % 4 == 0) ? 4 : ((pair % 4 == 1) ? 256 : 4 * (2 * pick(0, 31) + 1));
      jobs.push_back(make_segment(kinds[pair % 6], pixels, 2 * pair));
      jobs.push_back(make_segment(kinds[(pair + 3) % 6], pixels, 2 * pair + 1));
    end
    set_ideal();
    check_gaps = 1'b1;
    limit = 2 * busiest_pixels() + 20;
    run_jobs("back-to-back segments with no idle cycle", limit, elapsed);
    if (errors == errors_before) passed++; else failed++;

    // corrupt segment between good ones
    reseed(seed, 2);
    errors_before = errors;
    jobs.delete();
    jobs.push_back(make_segment("natural", 256, 0));
    jobs.push_back(make_segment("smooth", 256, 1));
    jobs.push_back(make_segment("corrupt", 256, 2));
    jobs.push_back(make_segment("natural", 256, 3));
    jobs.push_back(make_segment("noise", 128, 4));
    jobs.push_back(make_segment("smooth", 64, 5));
    corrupt_size = jobs[2].size;
    set_ideal();
    limit = 2 * busiest_pixels() + 2 * corrupt_size + 30;
    run_jobs($sformatf("corrupt segment of %0d words finishes in time", corrupt_size), limit, elapsed);
    if (errors == errors_before) passed++; else failed++;

    // random traffic, stalls and latency
    for (int run = 0; run < 3; run++) begin
      reseed(seed, 3 + run);
      errors_before = errors;
      jobs.delete();
      for (int j = 0; j < 40; j++) begin
        int pixels;
        int choice;
        choice = pick(0, 7);
        pixels = chance(40) ? 256 : 4 * pick(1, 64);
        if (choice < 6) begin
          jobs.push_back(make_segment(kinds[choice], pixels, j));
        end else begin
          jobs.push_back(make_segment("corrupt", pixels, j));
        end
      end
      set_stress();
      run_jobs($sformatf("random stalls, run %0d", run), 0, elapsed);
      if (errors == errors_before) passed++; else failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "segment decoder testbench failed");
    end
    $finish;
  end

endmodule
