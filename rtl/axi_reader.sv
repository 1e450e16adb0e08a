// AXI read manager for refilled segments

module axi_reader
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration
  input  logic [29:0] cfg_base,
  input  logic [15:0] cfg_region_kb,

  // index entries
  input  logic index_valid,
  output logic index_ready,
  input  line_entry_t index_entry,
  input  logic [7:0] index_line,

  // descriptor push
  output logic desc_push,
  output line_entry_t desc_push_entry,
  output logic [7:0] desc_push_line,
  input  logic desc_full,

  // refill blocks
  input  logic [2*CODECS-1:0][3:0] blocks_held,
  input  logic [2*CODECS-1:0][6:0] words_taken,
  output logic claim,
  output logic [CONTEXT_W-1:0] claim_context,
  output logic fill_valid,
  output logic [CONTEXT_W-1:0] fill_context,
  output logic [127:0] fill_data,

  // status
  output logic [15:0] lines_freed,
  output logic [16:0] slots_freed,
  output logic read_error,

  // reset quiesce
  input  logic quiesce,
  output logic quiesced,

  // AXI read channels
  output logic [39:0] araddr,
  output logic [7:0] arlen,
  output logic arvalid,
  input  logic arready,
  input  logic [127:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast,
  input  logic rvalid,
  output logic rready
);

  localparam int LINES = 4;
  localparam int BURST_DEPTH = 32;
  localparam int BLOCKS = 32;

  logic [15:0] region_size;

  // sizes below 16 KB are taken as 16 KB
  assign region_size = (cfg_region_kb < 16'd16) ? 16'd16 : cfg_region_kb;

  // line table
  logic [2:0] table_head;
  logic [2:0] table_tail;
  logic [LINES-1:0][4:0] line_segments;
  logic [LINES-1:0] line_dispatched;
  logic [LINES-1:0][5:0] line_work;
  logic load_line;
  logic [1:0] tail_entry;
  logic complete;

  // line being dispatched
  logic dispatch_active;
  logic [1:0] dispatch_entry;
  logic [15:0][5:0] dispatch_size;
  logic [3:0] dispatch_last;
  logic [3:0] dispatch_segment;
  logic [3:0] dispatch_position;
  logic [15:0] dispatch_base;
  logic [16:0] dispatch_sum;
  logic [15:0] dispatch_slot;
  logic [CODECS-1:0] decoder_context;
  logic [CODEC_W-1:0] dispatch_decoder;
  logic [CONTEXT_W-1:0] dispatch_context;
  logic [5:0] dispatch_words;
  logic dispatch_go;
  logic dispatch_job;

  // queued context jobs, one behind each active job
  logic [CONTEXTS-1:0] queued_valid;
  logic [CONTEXTS-1:0][1:0] queued_entry;
  logic [CONTEXTS-1:0][15:0] queued_slot;
  logic [CONTEXTS-1:0][5:0] queued_words;
  logic [CONTEXTS-1:0] promote;

  // context jobs
  logic [CONTEXTS-1:0] job_active;
  logic [CONTEXTS-1:0][1:0] job_entry;
  logic [CONTEXTS-1:0][29:0] job_kb;
  logic [CONTEXTS-1:0][5:0] job_left;
  logic [CONTEXTS-1:0][2:0] burst_words;
  logic [CONTEXTS-1:0] request;

  // block credit
  logic [CONTEXTS-1:0][1:0] stream_offset;
  logic [CONTEXTS-1:0] new_block;
  logic [CONTEXTS-1:0][6:0] issued_count;
  logic [CONTEXTS-1:0][6:0] job_start;
  logic [CONTEXTS-1:0][5:0] job_target;
  logic [CONTEXTS-1:0][5:0] carry_target;
  logic [CONTEXTS-1:0][5:0] target;
  logic [CONTEXTS-1:0][6:0] lead;
  logic [CONTEXTS-1:0][6:0] carry_words;
  logic [CONTEXTS-1:0] credit;
  logic blocks_spare;
  logic [CONTEXTS-1:0] head_line;

  // AR selection
  logic [CONTEXT_W-1:0] pick_index;
  logic [CONTEXTS-1:0][4:0] urgency;
  logic ar_go;
  logic ar_pending;
  logic pick_ends_job;

  // bursts in flight
  logic [CONTEXT_W+3:0] burst_queue [BURST_DEPTH];
  logic [5:0] burst_head;
  logic [5:0] burst_tail;
  logic burst_full;
  logic burst_empty;
  logic [CONTEXT_W-1:0] head_context;
  logic [1:0] head_beats_m1;
  logic [1:0] head_entry;
  logic [1:0] beat_count;
  logic burst_done;

  // R register
  logic beat_valid;
  logic [1:0] beat_resp;

  // take the next entry once the descriptor ring and line table have room
  assign load_line = index_valid && !desc_full && !dispatch_active
                     && ((table_head - table_tail) != 3'(LINES)) && !quiesce;
  assign index_ready = load_line;
  assign desc_push = load_line;
  assign desc_push_entry = index_entry;
  assign desc_push_line = index_line;

  // give the n-th job since reset to decoder n mod CODECS, alternating its two contexts
  assign dispatch_segment = dispatch_position;
  assign dispatch_context = {dispatch_decoder, decoder_context[dispatch_decoder]};
  assign dispatch_words = dispatch_size[dispatch_segment];
  assign dispatch_go = dispatch_active && !queued_valid[dispatch_context];
  assign dispatch_job = dispatch_go && (dispatch_words != 6'd0);
  assign dispatch_sum = 17'(dispatch_base) + 17'(dispatch_segment);
  assign dispatch_slot = (dispatch_sum >= 17'(region_size)) ? 16'(dispatch_sum - 17'(region_size)) : dispatch_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_active <= 1'b0;
      decoder_context <= '0;
      dispatch_decoder <= '0;
    end else begin
      if (load_line) begin
        dispatch_active <= 1'b1;
      end else if (dispatch_go && dispatch_position == dispatch_last) begin
        dispatch_active <= 1'b0;
      end
      if (dispatch_go) begin
        decoder_context[dispatch_decoder] <= !decoder_context[dispatch_decoder];
        dispatch_decoder <= (int'(dispatch_decoder) == CODECS - 1) ? '0 : dispatch_decoder + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      dispatch_entry <= table_head[1:0];
      dispatch_size <= index_entry.size;
      dispatch_last <= index_entry.beats_m1[9:6];
      dispatch_position <= 4'd0;
      dispatch_base <= index_entry.slot_kb;
    end else if (dispatch_go) begin
      dispatch_position <= dispatch_position + 4'd1;
    end
  end

  // Reserve two blocks for every context and share the rest. A context
  // holding one block or none may then always claim, so a decoder working on
  // its job is never locked out by blocks fetched ahead for later lines. Two
  // are needed because a burst can fill the end of one block and start the
  // next.
  always_comb begin
    logic [6:0] reserved;
    reserved = 7'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      reserved = reserved + ((blocks_held[c] < 4'd2) ? 7'd2 : 7'(blocks_held[c]));
    end
    blocks_spare = reserved < 7'(BLOCKS);
  end

  // Keep each context's words ahead of its decoder: the words fetched and
  // not yet taken are its lead. The larger target of an earlier job holds
  // while that job's words are still being taken, so that a long segment
  // followed by a short one is not cut short at its end.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      lead[c] = issued_count[c] - words_taken[c];
      carry_words[c] = job_start[c] - words_taken[c];
      target[c] = job_target[c];
      if (carry_words[c] != 7'd0 && !carry_words[c][6] && carry_target[c] > job_target[c]) begin
        target[c] = carry_target[c];
      end
    end
  end

  // Only the oldest line with reads outstanding, and jobs that their decoder
  // has started, may use the blocks above the reserves. A later line's job
  // that waits for its slot then parks no more than the reserve.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_line[c] = (job_entry[c] == table_tail[1:0]) | carry_words[c][6];
    end
  end

  // Register the credit of each context. A burst that opens a block also
  // needs a free block, within the reserve and the eight-block queue. The
  // credit lags a burst by a cycle, which is safe because the AR register
  // keeps bursts at least two cycles apart, and a late release only delays
  // a claim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        credit[c] <= (lead[c] < 7'(target[c]))
                     && (!new_block[c] || ((blocks_held[c] < 4'd7)
                                           && (blocks_held[c] < 4'd2 || (blocks_spare && head_line[c]))));
      end
    end
  end

  // Size each burst to end on a block boundary, so that a context never
  // holds a block only partly fetched
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      burst_words[c] = (job_left[c] > 6'(3'd4 - 3'(stream_offset[c]))) ? 3'd4 - 3'(stream_offset[c]) : job_left[c][2:0];
      new_block[c] = (stream_offset[c] == 2'd0);
      request[c] = job_active[c] && credit[c];
    end
  end

  // Keep enough words ahead to cover 112 cycles at the segment's rate of
  // size / 256 words per cycle, and two more for the decoder's fetch
  function automatic logic [5:0] lead_target(logic [5:0] words);
    logic [8:0] scaled;
    scaled = (9'(words) << 3) - 9'(words) + 9'd15;
    return 6'(scaled[8:4]) + 6'd2;
  endfunction

  // Rank each context by its lead less its target, saturated to five bits
  // and registered with the credit, for a short pick
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic signed [8:0] slack;
      slack = 9'(lead[c]) - 9'(target[c]);
      if (slack < -9'sd16) begin
        urgency[c] <= 5'd0;
      end else if (slack > 9'sd15) begin
        urgency[c] <= 5'd31;
      end else begin
        urgency[c] <= 5'(slack + 9'sd16);
      end
    end
  end

  // Pick the requesting context whose lead lies furthest below its target,
  // so that a shortage of blocks falls on the contexts with words to spare.
  // A tree of pairs picks the lower context among equals.
  localparam int PICK_LEAVES = 1 << CONTEXT_W;

  always_comb begin
    logic [2*PICK_LEAVES-2:0][5:0] rank;
    logic [2*PICK_LEAVES-2:0][CONTEXT_W-1:0] index;
    for (int c = 0; c < PICK_LEAVES; c++) begin
      rank[PICK_LEAVES - 1 + c] = (c < CONTEXTS) ? {!request[c], urgency[c]} : 6'h3f;
      index[PICK_LEAVES - 1 + c] = CONTEXT_W'(c);
    end
    for (int n = PICK_LEAVES - 2; n >= 0; n--) begin
      rank[n] = (rank[2 * n + 2] < rank[2 * n + 1]) ? rank[2 * n + 2] : rank[2 * n + 1];
      index[n] = (rank[2 * n + 2] < rank[2 * n + 1]) ? index[2 * n + 2] : index[2 * n + 1];
    end
    pick_index = index[0];
  end

  assign ar_go = (|request) && !ar_pending && !burst_full && !quiesce;
  assign pick_ends_job = job_left[pick_index] == 6'(burst_words[pick_index]);

  // queue each dispatched job behind its context's active job
  assign promote = queued_valid & ~job_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (dispatch_job && dispatch_context == CONTEXT_W'(c)) begin
          queued_valid[c] <= 1'b1;
        end else if (promote[c]) begin
          queued_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_job) begin
      queued_entry[dispatch_context] <= dispatch_entry;
      queued_slot[dispatch_context] <= dispatch_slot;
      queued_words[dispatch_context] <= dispatch_words;
    end
  end

  // run the context jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= '0;
    end else begin
      job_active <= job_active | promote;
      if (ar_go && pick_ends_job) begin
        job_active[pick_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_go) begin
      job_left[pick_index] <= job_left[pick_index] - 6'(burst_words[pick_index]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (promote[c]) begin
        job_entry[c] <= queued_entry[c];
        job_target[c] <= lead_target(queued_words[c]);
        carry_target[c] <= target[c];
        job_start[c] <= issued_count[c];
        job_kb[c] <= cfg_base + 30'(queued_slot[c]);
        job_left[c] <= queued_words[c];
      end
    end
  end

  // Take a job's word offset from the words issued since it started. A burst
  // is issued only for an active job, so the count is never stale.
  logic [5:0] pick_offset;

  assign pick_offset = 6'(issued_count[pick_index] - job_start[pick_index]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (ar_go) begin
        assert (job_active[pick_index]);
      end
    end
  end

  // load the AR register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_pending <= 1'b0;
    end else if (ar_go) begin
      ar_pending <= 1'b1;
    end else if (arready) begin
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_go) begin
      araddr <= {job_kb[pick_index], pick_offset, 4'b0};
      arlen <= 8'(burst_words[pick_index] - 3'd1);
    end
  end

  assign arvalid = ar_pending;

  // claim a block with each burst that reaches into one
  assign claim = ar_go && new_block[pick_index];
  assign claim_context = pick_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_offset <= '0;
      issued_count <= '0;
    end else if (ar_go) begin
      stream_offset[pick_index] <= stream_offset[pick_index] + 2'(burst_words[pick_index]);
      issued_count[pick_index] <= issued_count[pick_index] + 7'(burst_words[pick_index]);
    end
  end

  // record each burst's context, length and line
  assign burst_full = (burst_tail - burst_head) == 6'(BURST_DEPTH);
  assign burst_empty = burst_tail == burst_head;
  assign {head_context, head_beats_m1, head_entry} = burst_queue[burst_head[4:0]];

  always_ff @(posedge clk) begin
    if (ar_go) begin
      burst_queue[burst_tail[4:0]] <= {pick_index, 2'(burst_words[pick_index] - 3'd1), job_entry[pick_index]};
    end
  end

  // register R at the port; rready stays high because AR reserves the room
  assign rready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rvalid;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= rdata;
    beat_resp <= rresp;
  end

  // write each beat to the context of the oldest burst, error or not
  assign fill_valid = beat_valid && !burst_empty;
  assign fill_context = head_context;
  assign burst_done = fill_valid && (beat_count == head_beats_m1);
  assign read_error = beat_valid && beat_resp[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_head <= 6'd0;
      burst_tail <= 6'd0;
      beat_count <= 2'd0;
    end else begin
      if (ar_go) begin
        burst_tail <= burst_tail + 6'd1;
      end
      if (burst_done) begin
        burst_head <= burst_head + 6'd1;
        beat_count <= 2'd0;
      end else if (fill_valid) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  // Count open work per line: a job not yet fully requested and a burst not yet
  // returned each count one, so the last burst of a job leaves the sum unchanged.
  assign tail_entry = table_tail[1:0];
  assign complete = (table_tail != table_head) && line_dispatched[tail_entry] && (line_work[tail_entry] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head <= 3'd0;
      table_tail <= 3'd0;
      line_dispatched <= '0;
      line_work <= '0;
      lines_freed <= 16'd0;
      slots_freed <= 17'd0;
    end else begin
      if (load_line) begin
        table_head <= table_head + 3'd1;
      end
      if (complete) begin
        table_tail <= table_tail + 3'd1;
        lines_freed <= lines_freed + 16'd1;
        slots_freed <= slots_freed + 17'(line_segments[tail_entry]);
      end
      for (int t = 0; t < LINES; t++) begin
        if (load_line && table_head[1:0] == 2'(t)) begin
          line_dispatched[t] <= 1'b0;
          line_work[t] <= 6'd0;
        end else begin
          if (dispatch_go && dispatch_segment == dispatch_last && dispatch_entry == 2'(t)) begin
            line_dispatched[t] <= 1'b1;
          end
          line_work[t] <= line_work[t]
                          + 6'(dispatch_job && dispatch_entry == 2'(t))
                          + 6'(ar_go && !pick_ends_job && job_entry[pick_index] == 2'(t))
                          - 6'(burst_done && head_entry == 2'(t));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      line_segments[table_head[1:0]] <= {1'b0, index_entry.beats_m1[9:6]} + 5'd1;
    end
  end

  // quiesce once no address is pending and every burst has returned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesced <= 1'b0;
    end else begin
      quiesced <= quiesce && !ar_pending && burst_empty && !beat_valid;
    end
  end

endmodule
