// Segment encoder testbench

module segment_encoder_tb;

  import lsf_pkg::*;

  localparam int JOBS_MAX = 1024;
  localparam int SLOTS = 16;
  localparam longint THROUGHPUT_LIMIT = 4 * 256 + 30;
  localparam int THROUGHPUT_LATENCIES [3] = '{2, 8, 15};

  // Clock and reset

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Device under test

  logic enc_job_valid = 1'b0;
  logic enc_job_ready;
  logic [3:0] enc_job_slot = '0;
  logic [8:0] enc_job_pixels = '0;
  logic [7:0] enc_job_line = '0;
  logic enc_rd_valid;
  logic enc_rd_ready = 1'b0;
  logic [8:0] enc_rd_addr;
  logic enc_rd_data_valid = 1'b0;
  logic [127:0] enc_rd_data = '0;
  logic enc_release;
  logic enc_word_valid;
  logic enc_word_ready = 1'b0;
  logic [127:0] enc_word;
  logic enc_seg_valid;
  logic enc_seg_ready = 1'b0;
  logic [7:0] enc_seg_line;
  logic [3:0] enc_seg_slot;
  logic [5:0] enc_seg_size;
  logic busy;

  // Let the encoder run as the top level does, so that work done while
  // busy is low would show as a failure
  logic run;

  assign run = busy || enc_job_valid;

  segment_encoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .enc_job_valid(enc_job_valid),
    .enc_job_ready(enc_job_ready),
    .enc_job_slot(enc_job_slot),
    .enc_job_pixels(enc_job_pixels),
    .enc_job_line(enc_job_line),
    .enc_rd_valid(enc_rd_valid),
    .enc_rd_ready(enc_rd_ready),
    .enc_rd_addr(enc_rd_addr),
    .enc_rd_data_valid(enc_rd_data_valid),
    .enc_rd_data(enc_rd_data),
    .enc_release(enc_release),
    .enc_word_valid(enc_word_valid),
    .enc_word_ready(enc_word_ready),
    .enc_word(enc_word),
    .enc_seg_valid(enc_seg_valid),
    .enc_seg_ready(enc_seg_ready),
    .enc_seg_line(enc_seg_line),
    .enc_seg_slot(enc_seg_slot),
    .enc_seg_size(enc_seg_size),
    .busy(busy)
  );

  // Bench state

  logic [15:0] job_pixel [JOBS_MAX][256];
  int job_length [JOBS_MAX];
  int job_slot [JOBS_MAX];
  int job_line [JOBS_MAX];
  int job_reads [JOBS_MAX];
  int jobs_made = 0;
  int jobs_offered = 0;
  int records_checked = 0;
  int releases_seen = 0;
  int errors = 0;
  int jobs_failed = 0;
  int max_size_seen = 0;
  int escapes_seen = 0;
  longint cycle = 0;

  // knobs of the current phase, in percent and cycles
  int read_ready_percent = 100;
  int word_ready_percent = 100;
  int record_ready_percent = 100;
  int latency_max = 2;
  int job_gap_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // Segment code model

  function automatic int rice_parameter(input int statistic);
    int length;
    int value;
    length = 0;
    value = statistic >> 3;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return (length > 15) ? 15 : length;
  endfunction

  function automatic int map_residual(input int pixel, input int prediction);
    int residual;
    residual = (pixel - prediction) & 'hFFFF;
    return ((residual << 1) ^ (((residual & 'h8000) != 0) ? 'hFFFF : 0)) & 'hFFFF;
  endfunction

  function automatic int unmap_residual(input int mapped);
    return ((mapped >> 1) ^ (((mapped & 1) != 0) ? 'hFFFF : 0)) & 'hFFFF;
  endfunction

  function automatic int next_statistic(input int statistic, input int mapped);
    return (statistic - (statistic >> 2) + mapped) & 'h3FFFF;
  endfunction

  logic [127:0] model_words [64];
  int model_size;
  int model_bits;
  int model_escapes;

  function automatic void append_bit(input int value);
    model_words[model_bits / 128][model_bits % 128] = value[0];
    model_bits++;
  endfunction

  // encode one segment into model_words
  function automatic void model_encode(input int job);
    int older;
    int newer;
    int pixel;
    int prediction;
    int mapped;
    int k;
    int quotient;
    for (int index = 0; index < 64; index++) begin
      model_words[index] = '0;
    end
    model_bits = 0;
    model_escapes = 0;
    older = RICE_START;
    newer = RICE_START;
    for (int index = 0; index < job_length[job]; index++) begin
      pixel = int'(job_pixel[job][index]);
      prediction = (index < 2) ? 0 : int'(job_pixel[job][index - 2]);
      mapped = map_residual(pixel, prediction);
      k = rice_parameter(older);
      quotient = mapped >> k;
      if (quotient < UNARY_LIMIT) begin
        for (int bit_index = 0; bit_index < quotient; bit_index++) begin
          append_bit(1);
        end
        append_bit(0);
        for (int bit_index = 0; bit_index < k; bit_index++) begin
          append_bit(mapped >> bit_index);
        end
      end else begin
        for (int bit_index = 0; bit_index < UNARY_LIMIT; bit_index++) begin
          append_bit(1);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          append_bit(pixel >> bit_index);
        end
        model_escapes++;
      end
      older = newer;
      newer = next_statistic(newer, mapped);
    end
    model_size = (model_bits + 127) / 128;
  endfunction

  logic [127:0] decode_words [64];
  logic [15:0] decoded [256];

  function automatic int window_bit(input int position, input int size);
    if (position >= size * 128) begin
      return 0;
    end
    return int'(decode_words[position / 128][position % 128]);
  endfunction

  // decode a segment from decode_words into decoded
  function automatic void model_decode(input int size, input int length);
    int pointer;
    int older;
    int newer;
    int window;
    int quotient;
    int k;
    int prediction;
    int mapped;
    int pixel;
    pointer = 0;
    older = RICE_START;
    newer = RICE_START;
    for (int index = 0; index < length; index++) begin
      window = 0;
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        window = window | (window_bit(pointer + bit_index, size) << bit_index);
      end
      quotient = 0;
      while (quotient < UNARY_LIMIT && ((window >> quotient) & 1) != 0) begin
        quotient++;
      end
      k = rice_parameter(older);
      prediction = (index < 2) ? 0 : int'(decoded[index - 2]);
      if (quotient == UNARY_LIMIT) begin
        pixel = (window >> 15) & 'hFFFF;
        mapped = map_residual(pixel, prediction);
        pointer += 31;
      end else begin
        mapped = (quotient << k) | ((window >> (quotient + 1)) & ((1 << k) - 1));
        pixel = (prediction + unmap_residual(mapped)) & 'hFFFF;
        pointer += quotient + 1 + k;
      end
      decoded[index] = 16'(pixel);
      older = newer;
      newer = next_statistic(newer, mapped);
    end
  endfunction

  // Segment contents

  localparam int KIND_SMOOTH = 0;
  localparam int KIND_NOISY = 1;
  localparam int KIND_ESCAPE = 2;
  localparam int KIND_FLAT = 3;
  localparam int KIND_SPIKY = 4;
  localparam int KINDS = 5;

  // An escape segment takes the smallest escaping residual wherever the
  // parameter allows one, which keeps the statistic low and escapes frequent.
  // No segment can escape at every pixel, because the parameter follows the
  // statistic.
  function automatic void make_job(input int kind, input int length, input int line);
    int job;
    int value;
    int older;
    int newer;
    int k;
    int mapped;
    int prediction;
    job = jobs_made;
    job_length[job] = length;
    job_line[job] = line % 256;
    job_reads[job] = 0;
    value = int'($urandom_range(65535, 0));
    older = RICE_START;
    newer = RICE_START;
    for (int index = 0; index < length; index++) begin
      prediction = (index < 2) ? 0 : int'(job_pixel[job][index - 2]);
      case (kind)
        KIND_SMOOTH: value = (value + int'($urandom_range(6, 0)) - 3) & 'hFFFF;
        KIND_NOISY: value = int'($urandom_range(65535, 0));
        KIND_FLAT: begin
        end
        KIND_SPIKY: value = chance(8) ? int'($urandom_range(65535, 0)) : (value + int'($urandom_range(40, 0)) - 20) & 'hFFFF;
        default: begin
          k = rice_parameter(older);
          mapped = ((UNARY_LIMIT << k) <= 'hFFFF) ? (UNARY_LIMIT << k) : 0;
          value = (prediction + unmap_residual(mapped)) & 'hFFFF;
        end
      endcase
      job_pixel[job][index] = 16'(value);
      mapped = map_residual(value, prediction);
      older = newer;
      newer = next_statistic(newer, mapped);
    end
    jobs_made++;
  endfunction

  // Spill set model

  logic [127:0] set_memory [512];
  bit slot_free [SLOTS];
  int slot_next = 0;
  int release_order [$];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = 1'b1;
    end
    for (int address = 0; address < 512; address++) begin
      set_memory[address] = {4{$urandom()}};
    end
  end

  function automatic int words_of(input int length);
    return (length + 7) / 8;
  endfunction

  // write a segment into its slot, upper beat of a half word zero
  function automatic void fill_slot(input int job, input int slot);
    logic [127:0] word;
    for (int index = 0; index < words_of(job_length[job]); index++) begin
      word = '0;
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (index * 8 + pixel < job_length[job]) begin
          word[16 * pixel +: 16] = job_pixel[job][index * 8 + pixel];
        end
      end
      set_memory[32 * slot + index] = word;
    end
  endfunction

  // Job driver

  int gap = 0;
  longint first_offer_cycle = 0;
  longint last_record_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (enc_job_valid && enc_job_ready) begin
        release_order.push_back(jobs_offered);
        jobs_offered++;
        enc_job_valid <= 1'b0;
        gap = int'($urandom_range(job_gap_max, 0));
      end else if (!enc_job_valid) begin
        if (gap > 0) begin
          gap--;
        end else if (jobs_offered < jobs_made && slot_free[slot_next]) begin
          job_slot[jobs_offered] = slot_next;
          fill_slot(jobs_offered, slot_next);
          slot_free[slot_next] = 1'b0;
          enc_job_valid <= 1'b1;
          enc_job_slot <= 4'(slot_next);
          enc_job_pixels <= 9'(job_length[jobs_offered]);
          enc_job_line <= 8'(job_line[jobs_offered]);
          slot_next = (slot_next + 1) % SLOTS;
          if (first_offer_cycle < 0) begin
            first_offer_cycle = cycle + 1;
          end
        end
      end
    end
  end

  // Read model

  typedef struct {
    longint due;
    logic [127:0] data;
    int job;
  } read_return_t;

  read_return_t returns [$];
  longint last_due = 0;
  int expected_job = 0;
  int expected_word = 0;
  logic held_read_valid = 1'b0;
  logic [8:0] held_read_address = '0;

  always @(posedge clk) begin
    read_return_t entry;
    if (rst_n) begin
      if (held_read_valid && !(enc_rd_valid && enc_rd_addr == held_read_address)) begin
        fail("read request dropped or changed before it was accepted");
      end
      if (enc_rd_data_valid) begin
        job_reads[returns[0].job]++;
        void'(returns.pop_front());
      end
      if (enc_rd_valid && enc_rd_ready) begin
        if (expected_job >= jobs_offered) begin
          fail($sformatf("read of word %0d before its job was accepted", enc_rd_addr));
        end else if (int'(enc_rd_addr) != 32 * job_slot[expected_job] + expected_word) begin
          fail($sformatf("read address %0d, expected %0d", enc_rd_addr, 32 * job_slot[expected_job] + expected_word));
        end
        if (returns.size() >= 2) begin
          fail("more than two reads outstanding");
        end
        entry.due = cycle + longint'($urandom_range(latency_max, 2));
        if (entry.due <= last_due) begin
          entry.due = last_due + 1;
        end
        last_due = entry.due;
        entry.data = set_memory[enc_rd_addr];
        entry.job = expected_job;
        returns.push_back(entry);
        if (expected_word + 1 == words_of(job_length[expected_job])) begin
          expected_job++;
          expected_word = 0;
        end else begin
          expected_word++;
        end
      end
      held_read_valid <= enc_rd_valid && !enc_rd_ready;
      held_read_address <= enc_rd_addr;
      if (returns.size() > 0 && returns[0].due == cycle + 1) begin
        enc_rd_data_valid <= 1'b1;
        enc_rd_data <= returns[0].data;
      end else begin
        enc_rd_data_valid <= 1'b0;
        enc_rd_data <= {4{$urandom()}};
      end
      enc_rd_ready <= chance(read_ready_percent);
    end
  end

  // Release monitor

  always @(posedge clk) begin
    int job;
    if (rst_n && enc_release) begin
      if (release_order.size() == 0) begin
        fail("release without a job");
      end else begin
        job = release_order.pop_front();
        if (job_reads[job] != words_of(job_length[job])) begin
          fail($sformatf("job %0d released after %0d of %0d words", job, job_reads[job], words_of(job_length[job])));
        end
        // scramble the slot so that a late read shows
        for (int index = 0; index < 32; index++) begin
          set_memory[32 * job_slot[job] + index] = {4{$urandom()}};
        end
        slot_free[job_slot[job]] = 1'b1;
        releases_seen++;
      end
    end
  end

  // Word and record sink

  logic [127:0] words_seen [$];
  logic held_word_valid = 1'b0;
  logic [127:0] held_word = '0;
  logic held_record_valid = 1'b0;
  logic [17:0] held_record = '0;

  function automatic void check_record(input int job);
    int size;
    int errors_before;
    errors_before = errors;
    size = int'(enc_seg_size);
    model_encode(job);
    if (int'(enc_seg_line) != job_line[job] || int'(enc_seg_slot) != job_slot[job]) begin
      fail($sformatf("job %0d record line %0d slot %0d, expected %0d %0d", job, enc_seg_line, enc_seg_slot, job_line[job], job_slot[job]));
    end
    if (size != model_size) begin
      fail($sformatf("job %0d size %0d, expected %0d", job, size, model_size));
    end
    if (words_seen.size() != size) begin
      fail($sformatf("job %0d record after %0d words, size %0d", job, words_seen.size(), size));
    end
    for (int index = 0; index < size && index < words_seen.size(); index++) begin
      if (words_seen[index] !== model_words[index]) begin
        fail($sformatf("job %0d word %0d is %h, expected %h", job, index, words_seen[index], model_words[index]));
      end
    end
    // decode the model's words back to the pixels
    for (int index = 0; index < 64; index++) begin
      decode_words[index] = model_words[index];
    end
    model_decode(model_size, job_length[job]);
    for (int index = 0; index < job_length[job]; index++) begin
      if (decoded[index] != job_pixel[job][index]) begin
        fail($sformatf("job %0d model decodes pixel %0d wrong", job, index));
      end
    end
    // decode the words received to the pixels
    for (int index = 0; index < 64; index++) begin
      decode_words[index] = (index < words_seen.size()) ? words_seen[index] : '0;
    end
    model_decode(size, job_length[job]);
    for (int index = 0; index < job_length[job]; index++) begin
      if (decoded[index] != job_pixel[job][index]) begin
        fail($sformatf("job %0d pixel %0d decodes to %h, expected %h", job, index, decoded[index], job_pixel[job][index]));
        break;
      end
    end
    words_seen.delete();
    if (errors != errors_before) begin
      jobs_failed++;
    end
    max_size_seen = (size > max_size_seen) ? size : max_size_seen;
    escapes_seen += model_escapes;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_word_valid && !(enc_word_valid && enc_word == held_word)) begin
        fail("word dropped or changed before it was accepted");
      end
      if (held_record_valid && !(enc_seg_valid && {enc_seg_line, enc_seg_slot, enc_seg_size} == held_record)) begin
        fail("record dropped or changed before it was accepted");
      end
      if (enc_word_valid && enc_word_ready) begin
        words_seen.push_back(enc_word);
      end
      if (enc_seg_valid && enc_seg_ready) begin
        if (records_checked >= jobs_offered) begin
          fail("record without a job");
        end else begin
          check_record(records_checked);
        end
        records_checked++;
        last_record_cycle = cycle;
      end
      held_word_valid <= enc_word_valid && !enc_word_ready;
      held_word <= enc_word;
      held_record_valid <= enc_seg_valid && !enc_seg_ready;
      held_record <= {enc_seg_line, enc_seg_slot, enc_seg_size};
      enc_word_ready <= chance(word_ready_percent);
      enc_seg_ready <= chance(record_ready_percent);
    end
  end

  // Test sequence

  task automatic wait_done(input string phase, input int cycles_max);
    int waited;
    waited = 0;
    while ((records_checked < jobs_made || busy || releases_seen < jobs_made) && waited < cycles_max) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= cycles_max) begin
      fail($sformatf("%s: timeout with %0d of %0d records", phase, records_checked, jobs_made));
    end
    $display("%s: %0d jobs done, cycle %0d, errors %0d", phase, jobs_made, cycle, errors);
  endtask

  task automatic set_knobs(input int read_ready, input int word_ready, input int record_ready, input int latency, input int job_gap);
    read_ready_percent = read_ready;
    word_ready_percent = word_ready;
    record_ready_percent = record_ready;
    latency_max = latency;
    job_gap_max = job_gap;
  endtask

  function automatic int random_length();
    int choice;
    choice = int'($urandom_range(9, 0));
    if (choice < 3) begin
      return 256;
    end
    if (choice < 5) begin
      return 4 * (2 * int'($urandom_range(31, 0)) + 1);
    end
    if (choice == 5) begin
      return 4;
    end
    return 4 * int'($urandom_range(64, 1));
  endfunction

  int seed = 1;
  int line_number = 0;
  longint elapsed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    first_offer_cycle = 0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // directed segments under light backpressure
    set_knobs(70, 70, 70, 4, 3);
    for (int kind = 0; kind < KINDS; kind++) begin
      make_job(kind, 256, line_number++);
      make_job(kind, 4, line_number++);
      make_job(kind, 12, line_number++);
      make_job(kind, 252, line_number++);
    end
    wait_done("directed", 100000);

    // random segments, random backpressure and read latency
    for (int round = 0; round < 8; round++) begin
      set_knobs(int'($urandom_range(100, 20)), int'($urandom_range(100, 10)), int'($urandom_range(100, 10)), int'($urandom_range(12, 2)), int'($urandom_range(4, 0)) * int'($urandom_range(1, 0)));
      for (int job = 0; job < 40; job++) begin
        make_job(int'($urandom_range(KINDS - 1, 0)), random_length(), line_number++);
      end
      wait_done($sformatf("random round %0d", round), 200000);
    end

    // back-to-back full segments without backpressure
    foreach (THROUGHPUT_LATENCIES[index]) begin
      int latency;
      latency = THROUGHPUT_LATENCIES[index];
      set_knobs(100, 100, 100, latency, 0);
      first_offer_cycle = -1;
      for (int job = 0; job < 4; job++) begin
        make_job(job % 2 == 0 ? KIND_NOISY : KIND_SPIKY, 256, line_number++);
      end
      wait_done($sformatf("throughput, latency up to %0d", latency), 20000);
      elapsed = last_record_cycle - first_offer_cycle + 1;
      $display("throughput: 4 x 256 pixels in %0d cycles, limit %0d", elapsed, THROUGHPUT_LIMIT);
      if (elapsed > THROUGHPUT_LIMIT) begin
        fail($sformatf("4 x 256 pixels took %0d cycles", elapsed));
      end
    end

    if (releases_seen != jobs_made) begin
      fail($sformatf("%0d releases for %0d jobs", releases_seen, jobs_made));
    end
    $display("largest size %0d words, %0d escapes in all", max_size_seen, escapes_seen);
    $display("%0d passed, %0d failed", records_checked - jobs_failed, jobs_failed + ((errors != 0 && jobs_failed == 0) ? 1 : 0));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
