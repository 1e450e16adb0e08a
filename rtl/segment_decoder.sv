// Segment decoder

module segment_decoder
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic dec_job_valid,
  output logic dec_job_ready,
  input  logic [3:0] dec_job_slot,
  // segment length in groups of four pixels, less one
  input  logic [5:0] dec_job_pixels,
  input  logic [5:0] dec_job_size,
  input  logic [1:0] dec_job_set,
  output logic [1:0] ref_rd_valid,
  input  logic [1:0] ref_rd_ready,
  input  logic [1:0] ref_rd_data_valid,
  input  logic [127:0] ref_rd_data,
  input  logic [1:0][4:0] ref_words_avail,
  output logic dec_wr_valid,
  input  logic dec_wr_ready,
  output logic [1:0] dec_wr_set,
  output logic [8:0] dec_wr_addr,
  output logic [127:0] dec_wr_data,
  output logic dec_seg_done,
  output logic [1:0] dec_seg_done_set,
  output logic [3:0] dec_seg_done_slot,
  output logic busy
);

  localparam int WINDOW_BITS = UNARY_LIMIT + PIX_W;
  localparam int NEXT_BITS = WINDOW_BITS - 1;
  localparam int HEAD_LIMIT = WORD_W - WINDOW_BITS;
  localparam int LANES = WORD_W / PIX_W;

  // Keep three word slots, because the last code of a segment can span its final two
  // words while the next segment's first word must already be waiting.
  localparam int SLOTS = 3;

  // The two contexts take turns. The context named by phase enters the first stage
  // while the other one updates its bit pointer in the second, so each pointer loop
  // has two cycles with a register in the middle.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (run) begin
      phase <= !phase;
    end
  end

  // job intake
  logic job_target;
  logic job_accept;
  logic [1:0] pending_valid;
  logic [1:0] pending_new;
  logic [1:0][5:0] pending_last;
  logic [1:0][5:0] pending_size;
  logic [1:0][1:0] pending_set;
  logic [1:0][3:0] pending_slot;

  assign dec_job_ready = !pending_valid[job_target];
  assign job_accept = dec_job_valid && dec_job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_target <= 1'b0;
    end else if (run) begin
      if (job_accept) begin
        job_target <= !job_target;
      end
    end
  end

  // context state
  logic [1:0] active_valid;
  logic [1:0][5:0] active_last;
  logic [1:0][1:0] active_set;
  logic [1:0][3:0] active_slot;
  logic [1:0][7:0] pixel_index;
  logic [1:0][5:0] words_left;
  logic [1:0] words_some;
  logic [1:0] words_many;
  logic [1:0][5:0] discard;
  logic [1:0][6:0] offset;
  logic [1:0][6:0] debt;
  logic [1:0][SLOTS-1:0] head;
  logic [1:0][SLOTS-1:0] tail;
  logic [1:0][1:0] held;
  logic [1:0][1:0] in_flight;
  logic [1:0][SLOTS-1:0][WORD_W-1:0] slot_word;
  logic [1:0][17:0] statistic;
  logic [1:0][1:0][3:0] rice_k;
  logic [1:0][1:0][PIX_W-1:0] history;

  // output assembly state
  logic [1:0] word_full;
  logic [1:0][LANES-1:0][PIX_W-1:0] lane;
  logic [1:0][1:0] word_set;
  logic [1:0][3:0] word_slot;
  logic [1:0][4:0] word_number;
  logic [1:0][2:0] word_top;
  logic [1:0] word_end;
  logic [1:0] hold_valid;
  logic [1:0][PIX_W-1:0] hold_pixel;
  logic [1:0][7:0] hold_index;
  logic [1:0] hold_last;
  logic [1:0][1:0] hold_set;
  logic [1:0][3:0] hold_slot;
  logic [1:0] accept_now;
  logic [1:0] lane_free;
  logic [1:0] launch_ready;

  // stage registers
  logic s2_valid;
  logic [WINDOW_BITS-1:0] s2_window;
  logic [3:0] s2_k;
  logic [7:0] s2_base;
  logic [7:0] s2_escape_sum;
  logic s2_last;
  logic [1:0] s2_end_pops;
  logic s2_end_clean;

  logic s3_valid;
  logic [WINDOW_BITS-1:1] s3_window;
  logic [3:0] s3_ones;
  logic [3:0] s3_k;
  logic s3_escape;
  logic [7:0] s3_index;
  logic s3_last;
  logic [1:0] s3_set;
  logic [3:0] s3_slot;
  logic [PIX_W-1:0] s3_pred;

  logic s4_valid;
  logic [PIX_W-1:0] s4_mapped;
  logic [PIX_W-1:0] s4_pred;
  logic [7:0] s4_index;
  logic s4_last;
  logic [1:0] s4_set;
  logic [3:0] s4_slot;

  logic s5_valid;
  logic s5_odd;

  // common stage results
  logic [6:0] s2_sum;
  logic s2_cross;
  logic [PIX_W-1:0] s4_pixel;
  logic [17:0] s4_statistic;
  logic [3:0] s5_k;

  for (genvar x = 0; x < 2; x++) begin : g_context

    logic update;
    logic s2_here;
    logic end_now;
    logic start;
    logic arrive;
    logic request_accept;
    logic [1:0] pops;
    logic [1:0] drain_pops;
    logic [6:0] debt_add;

    // own the second stage on the other context's phase
    assign update = (phase != x);
    assign s2_here = update && s2_valid;
    assign end_now = s2_here && s2_last;
    assign arrive = ref_rd_data_valid[x];

    // count pops from the head
    assign drain_pops = (discard[x] >= 6'(held[x])) ? held[x] : discard[x][1:0];

    always_comb begin
      pops = 2'd0;
      if (s2_here) begin
        if (s2_last) begin
          pops = s2_end_pops;
        end else if (s2_cross && words_some[x]) begin
          pops = 2'd1;
        end
      end else if (update && discard[x] != 6'd0) begin
        pops = drain_pops;
      end
    end

    // start the pending job
    always_comb begin
      start = 1'b0;
      if (pending_valid[x]) begin
        if (end_now) begin
          start = s2_end_clean;
        end else if (update && !active_valid[x] && discard[x] == 6'd0) begin
          start = 1'b1;
        end
      end
    end

    // hold the next job
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[x] <= 1'b0;
        pending_new[x] <= 1'b0;
      end else if (run) begin
        pending_new[x] <= job_accept && job_target == x;
        if (job_accept && job_target == x) begin
          pending_valid[x] <= 1'b1;
        end else if (start) begin
          pending_valid[x] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        if (job_accept && job_target == x) begin
          pending_last[x] <= dec_job_pixels;
          pending_size[x] <= dec_job_size;
          pending_set[x] <= dec_job_set;
          pending_slot[x] <= dec_job_slot;
        end
      end
    end

    // track the active job
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_valid[x] <= 1'b0;
        discard[x] <= 6'd0;
        offset[x] <= 7'd0;
      end else if (run) begin
        if (start) begin
          active_valid[x] <= 1'b1;
        end else if (end_now) begin
          active_valid[x] <= 1'b0;
        end

        // drop the words that a corrupt segment left unread
        if (end_now) begin
          discard[x] <= words_left[x] - 6'(s2_end_pops);
        end else if (update && !s2_valid) begin
          discard[x] <= discard[x] - 6'(drain_pops);
        end

        if (end_now) begin
          offset[x] <= 7'd0;
        end else if (s2_here) begin
          offset[x] <= s2_sum;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        if (start) begin
          active_last[x] <= pending_last[x];
          active_set[x] <= pending_set[x];
          active_slot[x] <= pending_slot[x];
          pixel_index[x] <= 8'd0;
          words_left[x] <= pending_size[x];
        end else if (s2_here) begin
          pixel_index[x] <= pixel_index[x] + 8'd1;
          words_left[x] <= words_left[x] - 6'(pops);
        end
      end
    end

    // The launching context must hold its job state until its second stage
    always_ff @(posedge clk) begin
      if (run) begin
        if (rst_n) begin
          if (!update) begin
            assert (!start);
          end
        end
      end
    end

    // keep the word count flags that gate the window source
    always_ff @(posedge clk) begin
      if (run) begin
        if (start) begin
          words_some[x] <= 1'b1;
          words_many[x] <= (pending_size[x] > 6'd1);
        end else if (s2_here) begin
          words_some[x] <= pops[0] ? words_many[x] : words_some[x];
          words_many[x] <= pops[0] ? (words_left[x] > 6'd2) : words_many[x];
        end
      end
    end

    // request words of held jobs
    assign ref_rd_valid[x] = (debt[x] != 7'd0) && (ref_words_avail[x] != 5'd0) && (3'(held[x]) + 3'(in_flight[x]) < 3'(SLOTS));
    assign request_accept = ref_rd_valid[x] && ref_rd_ready[x];
    // count a job's words from its register, a cycle after it arrives
    assign debt_add = pending_new[x] ? 7'(pending_size[x]) : 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        debt[x] <= 7'd0;
        in_flight[x] <= 2'd0;
      end else if (run) begin
        debt[x] <= debt[x] + debt_add - 7'(request_accept);
        in_flight[x] <= in_flight[x] + 2'(request_accept) - 2'(arrive);
      end
    end

    // store arriving words
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[x] <= 2'd0;
        tail[x] <= 3'b001;
        head[x] <= 3'b001;
      end else if (run) begin
        held[x] <= held[x] + 2'(arrive) - pops;

        if (arrive) begin
          tail[x] <= {tail[x][1:0], tail[x][2]};
        end

        case (pops)
          2'd1: head[x] <= {head[x][1:0], head[x][2]};
          2'd2: head[x] <= {head[x][0], head[x][2:1]};
          default: head[x] <= head[x];
        endcase
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (run) begin
          if (arrive && tail[x][s]) begin
            slot_word[x][s] <= ref_rd_data;
          end
        end
      end
    end

    // update statistic and prediction history
    always_ff @(posedge clk) begin
      if (run) begin
        if (s4_valid && update) begin
          statistic[x] <= s4_statistic;
          history[x][s4_index[0]] <= s4_pixel;
        end

        if (s5_valid && !update) begin
          rice_k[x][s5_odd] <= s5_k;
        end
      end
    end

    // assemble output words
    logic write_hold;
    logic write_stage;
    logic arrive_pixel;
    logic [PIX_W-1:0] write_pixel;
    logic [7:0] write_index;
    logic write_last;
    logic write_done;

    // park a pixel that meets a full word, so that no lane enable waits for the port
    assign arrive_pixel = s4_valid && update;
    assign lane_free[x] = !word_full[x] || accept_now[x];
    assign write_hold = hold_valid[x] && !word_full[x];
    assign write_stage = arrive_pixel && !word_full[x] && !hold_valid[x];
    assign write_pixel = hold_valid[x] ? hold_pixel[x] : s4_pixel;
    assign write_index = hold_valid[x] ? hold_index[x] : s4_index;
    assign write_last = hold_valid[x] ? hold_last[x] : s4_last;
    assign write_done = (write_index[2:0] == 3'd7) || write_last;

    // stall launches while a pixel waits for its word
    assign launch_ready[x] = !hold_valid[x] && lane_free[x];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_full[x] <= 1'b0;
        hold_valid[x] <= 1'b0;
      end else if (run) begin
        if ((write_hold || write_stage) && write_done) begin
          word_full[x] <= 1'b1;
        end else if (accept_now[x]) begin
          word_full[x] <= 1'b0;
        end

        if (arrive_pixel && word_full[x]) begin
          hold_valid[x] <= 1'b1;
        end else if (write_hold) begin
          hold_valid[x] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        if (arrive_pixel && word_full[x]) begin
          hold_pixel[x] <= s4_pixel;
          hold_index[x] <= s4_index;
          hold_last[x] <= s4_last;
          hold_set[x] <= s4_set;
          hold_slot[x] <= s4_slot;
        end

        if (write_hold || write_stage) begin
          word_set[x] <= hold_valid[x] ? hold_set[x] : s4_set;
          word_slot[x] <= hold_valid[x] ? hold_slot[x] : s4_slot;
          word_number[x] <= write_index[7:3];
          word_top[x] <= write_index[2:0];
          word_end[x] <= write_last;
        end
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge clk) begin
        if (run) begin
          if ((write_hold || write_stage) && write_index[2:0] == l) begin
            lane[x][l] <= write_pixel;
          end
        end
      end
    end

  end

  // check the launching context
  logic launch;
  logic [1:0] launch_allowed;

  for (genvar x = 0; x < 2; x++) begin : g_launch
    logic head_present;
    logic next_present;

    assign head_present = !words_some[x] || (held[x] != 2'd0);
    assign next_present = !words_many[x] || (offset[x] <= 7'(HEAD_LIMIT)) || (held[x] >= 2'd2);
    assign launch_allowed[x] = active_valid[x] && head_present && next_present && launch_ready[x];
  end

  assign launch = launch_allowed[phase];

  // select the head word and the start of the next one
  logic [1:0][SLOTS-1:0] head_select;
  logic [1:0][SLOTS-1:0] next_select;
  logic [WORD_W-1:0] head_word;
  logic [NEXT_BITS-1:0] next_word;
  logic [WORD_W+NEXT_BITS-1:0] window_source;
  logic [WINDOW_BITS-1:0] window;

  for (genvar x = 0; x < 2; x++) begin : g_select
    logic mine;

    assign mine = (phase == x);
    assign head_select[x] = head[x] & {SLOTS{mine && words_some[x]}};
    assign next_select[x] = {head[x][1:0], head[x][2]} & {SLOTS{mine && words_many[x]}};
  end

  always_comb begin
    head_word = '0;
    next_word = '0;
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < SLOTS; s++) begin
        head_word = head_word | (slot_word[x][s] & {WORD_W{head_select[x][s]}});
        next_word = next_word | (slot_word[x][s][NEXT_BITS-1:0] & {NEXT_BITS{next_select[x][s]}});
      end
    end
  end

  // extract the window at the bit pointer
  logic [6:0] launch_offset;

  assign launch_offset = offset[phase];
  assign window_source = {next_word, head_word};
  assign window = WINDOW_BITS'(window_source >> launch_offset);

  // pick the Rice parameter, forwarding the one written this cycle
  logic [7:0] launch_index;
  logic [3:0] launch_k;

  assign launch_index = pixel_index[phase];

  always_comb begin
    if (launch_index < 8'd2) begin
      launch_k = 4'd2;
    end else if (s5_valid && s5_odd == launch_index[0]) begin
      launch_k = s5_k;
    end else begin
      launch_k = rice_k[phase][launch_index[0]];
    end
  end

  // count the words left at the segment end
  logic [5:0] launch_words_left;
  logic [1:0] launch_held;
  logic [1:0] end_pops;

  assign launch_words_left = words_left[phase];
  assign launch_held = held[phase];
  assign end_pops = (launch_words_left >= 6'(launch_held)) ? launch_held : launch_words_left[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (run) begin
      s2_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s2_window <= window;
      s2_k <= launch_k;
      s2_base <= 8'(launch_offset) + 8'(launch_k) + 8'd1;
      s2_escape_sum <= 8'(launch_offset) + 8'(WINDOW_BITS);
      s2_last <= (launch_index == {active_last[phase], 2'b11});
      s2_end_pops <= end_pops;
      s2_end_clean <= (launch_words_left <= 6'(launch_held));
    end
  end

  // The second stage reads its index, set and slot from the context that launched,
  // which neither starts nor steps its own job in its launch cycle.
  logic [7:0] s2_index;
  logic [1:0] s2_set;
  logic [3:0] s2_slot;

  assign s2_index = pixel_index[!phase];
  assign s2_set = active_set[!phase];
  assign s2_slot = active_slot[!phase];

  // count the unary ones
  logic [3:0] ones;
  logic escape;
  logic [7:0] sum;

  always_comb begin
    ones = 4'(UNARY_LIMIT);
    for (int b = UNARY_LIMIT - 1; b >= 0; b--) begin
      if (!s2_window[b]) begin
        ones = 4'(b);
      end
    end
  end

  // advance the bit pointer
  assign escape = (ones == 4'(UNARY_LIMIT));
  assign sum = escape ? s2_escape_sum : s2_base + 8'(ones);
  assign s2_sum = sum[6:0];
  assign s2_cross = sum[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (run) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s3_window <= s2_window[WINDOW_BITS-1:1];
      s3_ones <= ones;
      s3_k <= s2_k;
      s3_escape <= escape;
      s3_index <= s2_index;
      s3_last <= s2_last;
      s3_set <= s2_set;
      s3_slot <= s2_slot;

      // fetch the pixel two places back
      s3_pred <= (s2_index < 8'd2) ? '0 : history[!phase][s2_index[0]];
    end
  end

  // rebuild the mapped residual
  // Corrupt data can build a value above 16 bits here, and it is cut to 16 bits like
  // every mapped residual.
  logic [PIX_W-1:0] remainder;
  logic [PIX_W-1:0] rice_mapped;
  logic [PIX_W-1:0] escape_residual;
  logic [PIX_W-1:0] escape_mapped;
  logic [PIX_W-1:0] mask;

  assign mask = PIX_W'((17'd1 << s3_k) - 17'd1);
  assign remainder = PIX_W'(s3_window >> s3_ones) & mask;
  assign rice_mapped = (PIX_W'(s3_ones) << s3_k) | remainder;
  assign escape_residual = s3_window[WINDOW_BITS-1:UNARY_LIMIT] - s3_pred;
  assign escape_mapped = {escape_residual[PIX_W-2:0], 1'b0} ^ {PIX_W{escape_residual[PIX_W-1]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (run) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s4_mapped <= s3_escape ? escape_mapped : rice_mapped;
      s4_pred <= s3_pred;
      s4_index <= s3_index;
      s4_last <= s3_last;
      s4_set <= s3_set;
      s4_slot <= s3_slot;
    end
  end

  // restore the pixel
  logic [PIX_W-1:0] residual;
  logic [17:0] statistic_before;

  assign residual = {1'b0, s4_mapped[PIX_W-1:1]} ^ {PIX_W{s4_mapped[0]}};
  assign s4_pixel = s4_pred + residual;

  // update the running statistic
  assign statistic_before = (s4_index == 8'd0) ? 18'(RICE_START) : statistic[!phase];
  assign s4_statistic = statistic_before - (statistic_before >> 2) + 18'(s4_mapped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (run) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s5_odd <= s4_index[0];
    end
  end

  // derive the Rice parameter two pixels ahead
  logic [14:0] scaled;

  assign scaled = statistic[phase][17:3];

  always_comb begin
    s5_k = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (scaled[b]) begin
        s5_k = 4'(b + 1);
      end
    end
  end

  // arbitrate the write port
  logic grant;
  logic select;

  assign select = word_full[grant] ? grant : !grant;
  assign dec_wr_valid = |word_full;
  assign dec_wr_set = word_set[select];
  assign dec_wr_addr = {word_slot[select], word_number[select]};

  for (genvar x = 0; x < 2; x++) begin : g_accept
    assign accept_now[x] = dec_wr_valid && dec_wr_ready && (select == x);
  end

  // zero the lanes above the last pixel
  logic [LANES-1:0] lane_keep;

  assign lane_keep = LANES'((9'd2 << word_top[select]) - 9'd1);

  for (genvar l = 0; l < LANES; l++) begin : g_data
    assign dec_wr_data[l*PIX_W +: PIX_W] = lane[select][l] & {PIX_W{lane_keep[l]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else if (run) begin
      if (dec_wr_valid) begin
        grant <= dec_wr_ready ? !select : select;
      end
    end
  end

  // report finished segments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_seg_done <= 1'b0;
    end else if (run) begin
      dec_seg_done <= dec_wr_valid && dec_wr_ready && word_end[select];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      dec_seg_done_set <= word_set[select];
      dec_seg_done_slot <= word_slot[select];
    end
  end

  // flag any held work for the clock gate
  assign busy = (|active_valid) || (|pending_valid) || (|discard) || (|held) || (|in_flight) || (|debt)
              || (|word_full) || (|hold_valid) || s2_valid || s3_valid || s4_valid || s5_valid || dec_seg_done;

endmodule
