// Segment encoder

module segment_encoder
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic enc_job_valid,
  output logic enc_job_ready,
  input  logic [3:0] enc_job_slot,
  input  logic [8:0] enc_job_pixels,
  input  logic [7:0] enc_job_line,
  output logic enc_rd_valid,
  input  logic enc_rd_ready,
  output logic [8:0] enc_rd_addr,
  input  logic enc_rd_data_valid,
  input  logic [127:0] enc_rd_data,
  output logic enc_release,
  output logic enc_word_valid,
  input  logic enc_word_ready,
  output logic [127:0] enc_word,
  output logic enc_seg_valid,
  input  logic enc_seg_ready,
  output logic [7:0] enc_seg_line,
  output logic [3:0] enc_seg_slot,
  output logic [5:0] enc_seg_size,
  output logic busy
);

  // Three buffered words keep one pixel a cycle while reads are answered
  // within 15 cycles of their acceptance. Two words would cover only 7.
  localparam int BUFFER_WORDS = 3;
  localparam int READS_MAX = 2;
  localparam int JOB_BITS = 1;
  localparam int JOBS = 1 << JOB_BITS;

  logic advance;

  // Job queue

  logic [3:0] job_slot [JOBS];
  logic [5:0] job_last_pixel [JOBS];
  logic [7:0] job_line [JOBS];
  logic [JOB_BITS:0] job_write;
  logic [JOB_BITS:0] job_fetch;
  logic [JOB_BITS:0] job_code;
  logic [JOB_BITS:0] job_retire;

  // An entry is freed only when its record leaves, because the record
  // takes its line and slot from the entry.
  assign enc_job_ready = (job_write ^ job_retire) != (JOB_BITS + 1)'(JOBS);

  logic job_accept;
  assign job_accept = enc_job_valid && enc_job_ready;

  // Keep the last pixel index without its low two bits, which are always ones
  // because a job holds 4 to 256 pixels in groups of four.
  always_ff @(posedge clk) begin
    if (run) begin
      if (rst_n) begin
        if (job_accept) begin
          assert (enc_job_pixels[1:0] == 2'd0 && enc_job_pixels >= 9'd4 && enc_job_pixels <= 9'd256);
        end
      end
    end
  end

  // store the job with its last pixel index
  always_ff @(posedge clk) begin
    if (run) begin
      if (job_accept) begin
        job_slot[job_write[JOB_BITS-1:0]] <= enc_job_slot;
        job_last_pixel[job_write[JOB_BITS-1:0]] <= 6'(enc_job_pixels[8:2] - 7'd1);
        job_line[job_write[JOB_BITS-1:0]] <= enc_job_line;
      end
    end
  end

  // Word reads

  logic [4:0] fetch_word;
  logic [1:0] reads_outstanding;
  logic [1:0] words_buffered;
  logic fetch_pending;
  logic fetch_last;
  logic read_accept;
  logic [4:0] fetch_last_word;
  logic [2:0] credit_used;

  assign fetch_pending = job_fetch != job_write;
  assign fetch_last_word = job_last_pixel[job_fetch[JOB_BITS-1:0]][5:1];
  assign fetch_last = fetch_word == fetch_last_word;

  // request a word only when the buffer has room for its answer
  assign credit_used = {1'b0, reads_outstanding} + {1'b0, words_buffered};
  assign enc_rd_valid = fetch_pending && (credit_used < 3'(BUFFER_WORDS)) && (reads_outstanding < 2'(READS_MAX));
  assign enc_rd_addr = {job_slot[job_fetch[JOB_BITS-1:0]], fetch_word};
  assign read_accept = enc_rd_valid && enc_rd_ready;

  // step through the words, then on to the next job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= '0;
      job_fetch <= '0;
    end else if (run) begin
      if (read_accept) begin
        if (fetch_last) begin
          fetch_word <= '0;
          job_fetch <= job_fetch + 1'b1;
        end else begin
          fetch_word <= fetch_word + 5'd1;
        end
      end
    end
  end

  // Slot release

  // The slot is released when its last word has returned, not when it was
  // requested, so that a new segment can never be written under a read.

  logic [1:0] read_tag;
  logic tag_write;
  logic tag_read;

  always_ff @(posedge clk) begin
    if (run) begin
      if (read_accept) begin
        read_tag[tag_write] <= fetch_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
      enc_release <= 1'b0;
    end else if (run) begin
      if (read_accept) begin
        tag_write <= !tag_write;
      end
      if (enc_rd_data_valid) begin
        tag_read <= !tag_read;
      end
      enc_release <= enc_rd_data_valid && read_tag[tag_read];
    end
  end

  // Word buffer

  logic [127:0] buffer [BUFFER_WORDS];
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic word_done;

  // capture every answer, no read is refused
  always_ff @(posedge clk) begin
    if (run) begin
      if (enc_rd_data_valid) begin
        buffer[buffer_write] <= enc_rd_data;
      end
    end
  end

  // count reads in flight and words held

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      reads_outstanding <= '0;
      words_buffered <= '0;
    end else if (run) begin
      if (enc_rd_data_valid) begin
        buffer_write <= (buffer_write == 2'(BUFFER_WORDS - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      if (word_done) begin
        buffer_read <= (buffer_read == 2'(BUFFER_WORDS - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      reads_outstanding <= reads_outstanding + 2'(read_accept) - 2'(enc_rd_data_valid);
      words_buffered <= words_buffered + 2'(enc_rd_data_valid) - 2'(word_done);
    end
  end

  // Pixel select

  logic [7:0] pixel_index;
  logic pixel_available;
  logic pixel_take;
  logic pixel_last;
  logic pixel_first;
  logic [127:0] head_word;
  logic [15:0] pixel;

  assign pixel_available = words_buffered != 2'd0;
  assign pixel_take = advance && pixel_available;
  assign pixel_last = pixel_index == {job_last_pixel[job_code[JOB_BITS-1:0]], 2'b11};
  assign pixel_first = pixel_index[7:1] == 7'd0;

  // select the oldest word
  always_comb begin
    head_word = buffer[BUFFER_WORDS - 1];
    for (int index = 0; index < BUFFER_WORDS - 1; index++) begin
      if (buffer_read == 2'(index)) begin
        head_word = buffer[index];
      end
    end
  end

  assign pixel = head_word[16 * pixel_index[2:0] +: 16];
  assign word_done = pixel_take && (pixel_last || (pixel_index[2:0] == 3'd7));

  // step to the next pixel, then on to the next job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_index <= '0;
      job_code <= '0;
    end else if (run) begin
      if (pixel_take) begin
        if (pixel_last) begin
          pixel_index <= '0;
          job_code <= job_code + 1'b1;
        end else begin
          pixel_index <= pixel_index + 8'd1;
        end
      end
    end
  end

  // Coder and packer

  logic code_valid;
  logic code_last;
  logic [30:0] code;
  logic [4:0] code_length;

  segment_encoder_coder u_coder (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .advance(advance),
    .pixel_valid(pixel_available),
    .pixel(pixel),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .code_valid(code_valid),
    .code(code),
    .code_length(code_length),
    .code_last(code_last)
  );

  segment_encoder_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .advance(advance),
    .code_valid(code_valid),
    .code(code),
    .code_length(code_length),
    .code_last(code_last),
    .word_valid(enc_word_valid),
    .word_ready(enc_word_ready),
    .word(enc_word),
    .record_valid(enc_seg_valid),
    .record_ready(enc_seg_ready),
    .record_size(enc_seg_size)
  );

  // Segment record

  // take line and slot from the oldest job
  assign enc_seg_line = job_line[job_retire[JOB_BITS-1:0]];
  assign enc_seg_slot = job_slot[job_retire[JOB_BITS-1:0]];

  // free the entry once its record has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_retire <= '0;
    end else if (run) begin
      if (job_accept) begin
        job_write <= job_write + 1'b1;
      end
      if (enc_seg_valid && enc_seg_ready) begin
        job_retire <= job_retire + 1'b1;
      end
    end
  end

  // report work from job acceptance to record acceptance
  assign busy = job_write != job_retire;

endmodule
