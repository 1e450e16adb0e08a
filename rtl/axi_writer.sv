// AXI write manager for spilled segments

module axi_writer
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration
  input  logic [29:0] cfg_base,
  input  logic [15:0] cfg_region_kb,

  // spill regions
  input  logic [CODECS-1:0][5:0] words_written,
  output logic word_read,
  output logic [6:0] word_address,
  input  logic [127:0] word_data,

  // segment records
  input  logic [CODECS-1:0] seg_valid,
  output logic [CODECS-1:0] seg_ready,
  input  logic [CODECS-1:0][7:0] seg_line,
  input  logic [CODECS-1:0][3:0] seg_slot,
  input  logic [CODECS-1:0][5:0] seg_size,

  // line records
  input  logic rec_valid,
  output logic rec_ready,
  input  logic rec_end,
  input  logic [7:0] rec_line,
  input  logic [15:0] rec_slot_kb,
  input  logic [9:0] rec_beats_m1,
  input  logic rec_sof,

  // index and status
  output logic index_write,
  output line_entry_t index_entry,
  output logic [15:0] lines_written,
  output logic write_error,

  // reset quiesce
  input  logic quiesce,
  output logic quiesced,

  // AXI write channels
  output logic [39:0] awaddr,
  output logic [7:0] awlen,
  output logic awvalid,
  input  logic awready,
  output logic [127:0] wdata,
  output logic wlast,
  output logic wvalid,
  input  logic wready,
  input  logic [1:0] bresp,
  input  logic bvalid,
  output logic bready
);

  localparam int LINES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 32;

  logic [15:0] region_size;

  // sizes below 16 KB are taken as 16 KB
  assign region_size = (cfg_region_kb < 16'd16) ? 16'd16 : cfg_region_kb;

  // line table
  logic [2:0] table_head;
  logic [2:0] table_end;
  logic [2:0] table_tail;
  logic [LINES-1:0][7:0] line_number;
  logic [LINES-1:0][15:0] line_slot_kb;
  logic [LINES-1:0] line_sof;
  logic [LINES-1:0][9:0] line_beats_m1;
  logic [LINES-1:0] line_ended;
  logic [LINES-1:0][15:0][5:0] line_size;
  logic [LINES-1:0][4:0] line_segments_done;
  logic [LINES-1:0][5:0] line_bursts_open;
  logic [LINES-1:0][CODEC_W-1:0] line_first;
  logic [CODEC_W-1:0] segment_turn;

  logic start_accept;
  logic end_accept;

  // region state
  logic [CODECS-1:0][2:0] region_line;
  logic [CODECS-1:0][3:0] region_segment;
  logic [CODECS-1:0][5:0] region_done;
  logic [CODECS-1:0][5:0] region_claimed;
  logic [CODECS-1:0] region_kb_valid;
  logic [CODECS-1:0][29:0] region_kb;
  logic [CODECS-1:0] region_fresh;

  // region decisions
  logic [CODECS-1:0][1:0] region_entry;
  logic [CODECS-1:0] region_allocated;
  logic [CODECS-1:0] region_past_end;
  logic [CODECS-1:0][5:0] region_available;
  logic [CODECS-1:0][5:0] region_remaining;
  logic [CODECS-1:0] region_match;
  logic [CODECS-1:0][4:0] region_burst_words;
  logic [CODECS-1:0] region_send;
  logic [CODECS-1:0] region_finish;
  logic [CODECS-1:0] region_skip;
  logic [CODECS-1:0] region_eligible;
  logic [CODECS-1:0] region_changed;

  // slot address unit, shared by the regions
  logic [CODECS-1:0] address_select;
  logic [CODEC_W-1:0] address_region;
  logic [16:0] slot_sum;
  logic [16:0] slot_wrapped;
  logic [15:0] slot;
  logic address_busy;
  logic address_stale;
  logic [CODEC_W-1:0] address_region_held;
  logic [15:0] address_slot;

  // selection
  logic [CODECS-1:0] pick;
  logic [CODEC_W-1:0] pick_index;
  logic [CODECS-1:0] pick_mask;
  logic pick_valid;
  logic pick_send;
  logic pick_finish;
  logic [1:0] pick_entry;
  logic burst_room;

  // AW register
  logic aw_pending;

  // W burst queue
  logic [10:0] write_queue [QUEUE_DEPTH];
  logic [2:0] write_queue_head;
  logic [2:0] write_queue_tail;
  logic write_queue_full;
  logic write_queue_empty;

  // B tags
  logic [1:0] response_queue [RESPONSE_DEPTH];
  logic [5:0] response_head;
  logic [5:0] response_tail;
  logic response_full;
  logic response_empty;
  logic response_valid;
  logic [1:0] response_code;
  logic response_take;
  logic [1:0] response_entry;

  // completion
  logic [1:0] tail_entry;
  logic [4:0] tail_segments;
  logic tail_held;
  logic complete;
  logic [1:0] index_tail_entry;
  logic [4:0] index_segments;

  // accept a start record into a free entry and an end record into the oldest open line
  assign start_accept = rec_valid && !rec_end && ((table_head - table_tail) != 3'(LINES));
  assign end_accept = rec_valid && rec_end && (table_end != table_head);
  assign rec_ready = start_accept || end_accept;

  // evaluate every region
  always_comb begin
    for (int e = 0; e < CODECS; e++) begin
      logic [4:0] segment_count;

      region_entry[e] = region_line[e][1:0];
      region_allocated[e] = region_line[e] != table_head;
      segment_count = {1'b0, line_beats_m1[region_entry[e]][9:6]} + 5'd1;
      region_past_end[e] = line_ended[region_entry[e]] && ({1'b0, region_segment[e]} >= segment_count);
      region_available[e] = words_written[e] - region_claimed[e];
      region_remaining[e] = seg_size[e] - region_done[e];
      region_match[e] = seg_valid[e] && (seg_line[e] == line_number[region_entry[e]]) && (seg_slot[e] == region_segment[e]);

      // size the burst from the record, or stream 8 words while it is still to
      // come, up to 48 words
      if (region_match[e]) begin
        region_burst_words[e] = (region_remaining[e] > 6'(WRITE_BURST_MAX)) ? 5'(WRITE_BURST_MAX) : region_remaining[e][4:0];
        region_send[e] = (region_remaining[e] != 6'd0) && (region_available[e] >= {1'b0, region_burst_words[e]});
        region_finish[e] = region_remaining[e] <= 6'(WRITE_BURST_MAX);
      end else begin
        region_burst_words[e] = 5'(WRITE_BURST_MAX);
        region_send[e] = !seg_valid[e] && (region_done[e] < 6'd48)
                         && (region_available[e] >= 6'(WRITE_BURST_MAX));
        region_finish[e] = 1'b0;
      end

      region_skip[e] = region_allocated[e] && !region_fresh[e] && region_past_end[e] && (region_done[e] == 6'd0);
      region_eligible[e] = region_allocated[e] && !region_fresh[e] && region_kb_valid[e] && !region_past_end[e]
                           && ((region_send[e] && burst_room) || (region_finish[e] && region_remaining[e] == 6'd0));
    end
  end

  assign burst_room = !aw_pending && !write_queue_full && !response_full && !quiesce;

  // the encoder of the segment after a line of last + 1 segments
  function automatic logic [CODEC_W-1:0] turn_after(logic [CODEC_W-1:0] turn, logic [3:0] last);
    int sum;
    sum = int'(turn) + int'(last) + 1;
    return CODEC_W'(sum % CODECS);
  endfunction

  // the first segment of a line that encoder e codes, where the line's
  // segment 0 goes to encoder first
  function automatic logic [CODEC_W-1:0] first_segment(logic [CODEC_W-1:0] e, logic [CODEC_W-1:0] first);
    return (e >= first) ? e - first : CODEC_W'(int'(e) + CODECS - int'(first));
  endfunction

  // keep only the lowest set bit
  function automatic logic [CODECS-1:0] lowest(logic [CODECS-1:0] bits);
    return bits & ~(bits - CODECS'(1));
  endfunction

  // pick one region a cycle, round robin from above the last pick
  always_comb begin
    logic [CODECS-1:0] above;
    above = region_eligible & pick_mask;
    pick = (above != '0) ? lowest(above) : lowest(region_eligible);
    pick_index = '0;
    for (int e = 0; e < CODECS; e++) begin
      if (pick[e]) begin
        pick_index = CODEC_W'(e);
      end
    end
  end

  assign pick_valid = |pick;
  assign pick_send = pick_valid && region_send[pick_index] && burst_room;
  assign pick_finish = pick_valid && region_finish[pick_index];
  assign pick_entry = region_entry[pick_index];
  assign seg_ready = pick_finish ? pick : '0;

  // take the first region whose slot address is out of date and not in hand
  always_comb begin
    address_select = '0;
    address_region = '0;
    for (int e = CODECS - 1; e >= 0; e--) begin
      if (region_allocated[e] && !region_fresh[e] && !region_kb_valid[e] && !(address_busy && address_region_held == CODEC_W'(e))) begin
        address_select = '0;
        address_select[e] = 1'b1;
        address_region = CODEC_W'(e);
      end
    end
  end

  // place its segment in a 1 KB slot of the ring
  assign slot_sum = {1'b0, line_slot_kb[region_entry[address_region]]} + 17'(region_segment[address_region]);
  assign slot_wrapped = slot_sum - {1'b0, region_size};
  assign slot = (slot_sum >= {1'b0, region_size}) ? slot_wrapped[15:0] : slot_sum[15:0];

  // add the base a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_busy <= 1'b0;
    end else begin
      address_busy <= |address_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|address_select) begin
      address_region_held <= address_region;
      address_slot <= slot;
      address_stale <= region_changed[address_region];
    end
    if (address_busy) begin
      region_kb[address_region_held] <= cfg_base + 30'(address_slot);
    end
  end

  // A region that moves to another segment drops its address, also one that
  // the unit has in hand, because that was computed for the old segment.
  always_comb begin
    for (int e = 0; e < CODECS; e++) begin
      region_changed[e] = region_skip[e] || (pick[e] && pick_finish);
    end
  end

  // advance the regions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_mask <= '0;
      for (int e = 0; e < CODECS; e++) begin
        region_line[e] <= 3'd0;
        region_segment[e] <= 4'(e);
        region_fresh[e] <= 1'b0;
        region_done[e] <= 6'd0;
        region_claimed[e] <= 6'd0;
        region_kb_valid[e] <= 1'b0;
      end
    end else begin
      if (pick_valid) begin
        pick_mask <= ~(pick | (pick - CODECS'(1)));
      end
      for (int e = 0; e < CODECS; e++) begin
        if (region_changed[e]) begin
          region_kb_valid[e] <= 1'b0;
        end else if (address_busy && address_region_held == CODEC_W'(e) && !address_stale) begin
          region_kb_valid[e] <= 1'b1;
        end
        // Segment n of the spilled segments since reset is coded by encoder
        // n mod CODECS. A region that moves to a new line takes its first
        // segment there once the line's start record gives the line's turn.
        if (region_fresh[e] && region_allocated[e]) begin
          region_fresh[e] <= 1'b0;
          region_segment[e] <= 4'(first_segment(CODEC_W'(e), line_first[region_entry[e]]));
        end
        if (region_skip[e]) begin
          region_line[e] <= region_line[e] + 3'd1;
          region_fresh[e] <= 1'b1;
        end
        if (pick[e] && pick_send) begin
          region_claimed[e] <= region_claimed[e] + 6'(region_burst_words[e]);
          region_done[e] <= region_done[e] + 6'(region_burst_words[e]);
        end
        if (pick[e] && pick_finish) begin
          region_done[e] <= 6'd0;
          if ({1'b0, region_segment[e]} + 5'(CODECS) > 5'd15) begin
            region_line[e] <= region_line[e] + 3'd1;
            region_fresh[e] <= 1'b1;
          end else begin
            region_segment[e] <= region_segment[e] + 4'(CODECS);
          end
        end
      end
    end
  end

  // load the AW register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
    end else if (pick_send) begin
      aw_pending <= 1'b1;
    end else if (awready) begin
      aw_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_send) begin
      awaddr <= {region_kb[pick_index], region_done[pick_index], 4'b0};
      awlen <= 8'(region_burst_words[pick_index] - 5'd1);
    end
  end

  assign awvalid = aw_pending;

  // line table updates
  assign tail_entry = table_tail[1:0];
  assign tail_segments = {1'b0, line_beats_m1[tail_entry][9:6]} + 5'd1;

  always_comb begin
    tail_held = 1'b0;
    for (int e = 0; e < CODECS; e++) begin
      if (region_line[e] == table_tail) begin
        tail_held = 1'b1;
      end
    end
  end

  // complete the oldest line once it has ended, every segment has gone out and every burst is answered
  assign complete = (table_tail != table_end) && (line_segments_done[tail_entry] == tail_segments)
                    && (line_bursts_open[tail_entry] == 6'd0) && !tail_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head <= 3'd0;
      table_end <= 3'd0;
      table_tail <= 3'd0;
      segment_turn <= '0;
      line_ended <= '0;
      line_segments_done <= '0;
      line_bursts_open <= '0;
    end else begin
      if (start_accept) begin
        table_head <= table_head + 3'd1;
      end
      if (end_accept) begin
        table_end <= table_end + 3'd1;
        segment_turn <= turn_after(segment_turn, rec_beats_m1[9:6]);
      end
      if (complete) begin
        table_tail <= table_tail + 3'd1;
      end
      for (int t = 0; t < LINES; t++) begin
        if (start_accept && table_head[1:0] == 2'(t)) begin
          line_ended[t] <= 1'b0;
          line_segments_done[t] <= 5'd0;
          line_bursts_open[t] <= 6'd0;
        end else begin
          if (end_accept && table_end[1:0] == 2'(t)) begin
            line_ended[t] <= 1'b1;
          end
          if (pick_finish && pick_entry == 2'(t)) begin
            line_segments_done[t] <= line_segments_done[t] + 5'd1;
          end
          line_bursts_open[t] <= line_bursts_open[t]
                                 + 6'(pick_send && pick_entry == 2'(t))
                                 - 6'(response_take && response_entry == 2'(t));
        end
      end
    end
  end

  // line table fields
  always_ff @(posedge clk) begin
    for (int t = 0; t < LINES; t++) begin
      if (start_accept && table_head[1:0] == 2'(t)) begin
        line_number[t] <= rec_line;
        line_slot_kb[t] <= rec_slot_kb;
        line_sof[t] <= rec_sof;
        line_first[t] <= segment_turn;
      end
      if (pick_finish && pick_entry == 2'(t)) begin
        line_size[t][region_segment[pick_index]] <= seg_size[pick_index];
      end
      if (end_accept && table_end[1:0] == 2'(t)) begin
        line_beats_m1[t] <= rec_beats_m1;
      end
    end
  end

  // write the index entry and count the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_write <= 1'b0;
      lines_written <= 16'd0;
    end else begin
      index_write <= complete;
      if (index_write) begin
        lines_written <= lines_written + 16'd1;
      end
    end
  end

  // Read the index entry from the line table during the write. The completed entry is
  // written again only by a start record, which takes effect after the write.
  always_ff @(posedge clk) begin
    if (complete) begin
      index_tail_entry <= tail_entry;
    end
  end

  assign index_segments = {1'b0, line_beats_m1[index_tail_entry][9:6]} + 5'd1;

  always_comb begin
    index_entry.slot_kb = line_slot_kb[index_tail_entry];
    index_entry.sof = line_sof[index_tail_entry];
    index_entry.beats_m1 = line_beats_m1[index_tail_entry];
    for (int segment = 0; segment < 16; segment++) begin
      index_entry.size[segment] = (5'(segment) < index_segments) ? line_size[index_tail_entry][segment] : 6'd0;
    end
  end

  // The completed line must not be written in its completion cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (complete) begin
        assert (!(start_accept && table_head[1:0] == tail_entry));
        assert (!(end_accept && table_end[1:0] == tail_entry));
        assert (!(pick_finish && pick_entry == tail_entry));
      end
    end
  end

  // W burst queue, filled with each AW so that W never waits for AWREADY
  assign write_queue_full = (write_queue_tail - write_queue_head) == 3'(QUEUE_DEPTH);
  assign write_queue_empty = write_queue_tail == write_queue_head;

  always_ff @(posedge clk) begin
    if (pick_send) begin
      write_queue[write_queue_tail[1:0]] <= {pick_index, region_claimed[pick_index][3:0], 4'(region_burst_words[pick_index] - 5'd1)};
    end
  end

  // W read pipeline
  logic [CODEC_W-1:0] queue_region;
  logic [3:0] queue_start;
  logic [3:0] queue_beats_m1;
  logic [3:0] beat_index;
  logic issue;
  logic issue_last;
  logic macro_full;
  logic macro_last;
  logic move;
  logic out_take;

  assign {queue_region, queue_start, queue_beats_m1} = write_queue[write_queue_head[1:0]];

  // The macro output holds its word until the next read, so it serves as the
  // second buffer stage: a read is issued only when that word moves on.
  assign out_take = wvalid && wready;
  assign move = macro_full && (!wvalid || out_take);
  assign issue = !write_queue_empty && (!macro_full || move);
  assign issue_last = beat_index == queue_beats_m1;
  assign word_read = issue;
  assign word_address = 7'({queue_region, queue_start + beat_index});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_queue_head <= 3'd0;
      write_queue_tail <= 3'd0;
      beat_index <= 4'd0;
      macro_full <= 1'b0;
      macro_last <= 1'b0;
      wvalid <= 1'b0;
    end else begin
      if (pick_send) begin
        write_queue_tail <= write_queue_tail + 3'd1;
      end
      if (issue) begin
        if (issue_last) begin
          write_queue_head <= write_queue_head + 3'd1;
          beat_index <= 4'd0;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end
      if (issue) begin
        macro_full <= 1'b1;
        macro_last <= issue_last;
      end else if (move) begin
        macro_full <= 1'b0;
      end
      if (move) begin
        wvalid <= 1'b1;
      end else if (out_take) begin
        wvalid <= 1'b0;
      end
    end
  end

  // register the macro output
  always_ff @(posedge clk) begin
    if (move) begin
      wdata <= word_data;
    end
  end

  // reset the last flag, a control output of the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlast <= 1'b0;
    end else if (move) begin
      wlast <= macro_last;
    end
  end

  // B responses, registered at the port and matched to the oldest burst
  assign response_full = (response_tail - response_head) == 6'(RESPONSE_DEPTH);
  assign response_empty = response_tail == response_head;
  assign response_take = response_valid && !response_empty;
  assign response_entry = response_queue[response_head[4:0]];
  assign bready = 1'b1;

  always_ff @(posedge clk) begin
    if (pick_send) begin
      response_queue[response_tail[4:0]] <= pick_entry;
    end
    response_code <= bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_head <= 6'd0;
      response_tail <= 6'd0;
    end else begin
      response_valid <= bvalid;
      if (pick_send) begin
        response_tail <= response_tail + 6'd1;
      end
      if (response_take) begin
        response_head <= response_head + 6'd1;
      end
    end
  end

  // count an error once per response
  assign write_error = response_valid && response_code[1];

  // quiesce once no address is pending and every burst has its data and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesced <= 1'b0;
    end else begin
      quiesced <= quiesce && !aw_pending && write_queue_empty && !macro_full
                  && !wvalid && response_empty && !response_valid;
    end
  end

endmodule
