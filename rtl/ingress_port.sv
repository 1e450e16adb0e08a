// Ingress stream port

module ingress_port (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  // ingress stream
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  // configuration
  input  logic cfg_valid,
  input  logic cfg_enable,
  // line start offer from the sequencer
  input  logic start_ready,
  input  logic start_spill,
  input  logic [1:0] start_set,
  input  logic [15:0] spill_mask,
  output logic start_taken,
  output logic start_sof,
  output logic segment_begin,
  // word writes
  output logic wr_valid,
  input  logic wr_ready,
  output logic [1:0] wr_set,
  output logic [8:0] wr_addr,
  output logic [127:0] wr_data,
  output logic wr_spill,
  output logic wr_segment_end,
  output logic wr_line_end,
  output logic [9:0] wr_beats_m1,
  // beats for egress while it keeps up
  output logic bypass_valid,
  output logic [63:0] bypass_data,
  output logic bypass_last,
  output logic [9:0] bypass_beat,
  output logic [1:0] bypass_set,
  output logic pending_valid,
  output logic [63:0] pending_data,
  output logic [9:0] pending_beat,
  output logic [1:0] pending_set,
  // status
  output logic st_overlong
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  // input buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0] buffer_last;
  logic [1:0] buffer_user;
  logic buffer_write;
  logic buffer_read;
  logic [1:0] buffer_count;
  logic [1:0] buffer_count_next;
  logic ready_q;
  logic push;
  logic pop;
  logic port_in_line;
  logic port_in_line_next;

  // beat at the head of the buffer
  logic head_valid;
  logic [63:0] head_data;
  logic head_last;
  logic head_user;

  // line state
  logic synced;
  logic line_open;
  logic dropping;
  logic line_spill;
  logic [1:0] line_set;
  logic [9:0] beat;
  logic [63:0] low_half;

  // beat decisions
  logic starting;
  logic discard;
  logic drain;
  logic proceed;
  logic current_spill;
  logic [1:0] current_set;
  logic [9:0] current_beat;
  logic line_end;
  logic forced;
  logic needs_write;
  logic [8:0] word_addr;
  logic slot_busy;
  logic write_stall;
  logic take;

  // accept beats into the two-entry buffer
  assign s_axis_tready = ready_q & rst_n & rst_port_n;

  // Accept on the registered ready. The raw reset only gates the port, so it
  // never reaches the buffer flops between clock edges.
  assign push = s_axis_tvalid & ready_q & rst_n;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign port_in_line_next = push ? ~s_axis_tlast : port_in_line;

  // Hold TREADY low before a line's first beat while ENABLE is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      port_in_line <= 1'b0;
    end else begin
      ready_q <= cfg_valid & (buffer_count_next != 2'd2) & (port_in_line_next | cfg_enable);
      buffer_count <= buffer_count_next;
      port_in_line <= port_in_line_next;
      if (push) begin
        buffer_write <= ~buffer_write;
      end
      if (pop) begin
        buffer_read <= ~buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write] <= s_axis_tdata;
      buffer_last[buffer_write] <= s_axis_tlast;
      buffer_user[buffer_write] <= s_axis_tuser;
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer_data[buffer_read];
  assign head_last = buffer_last[buffer_read];
  assign head_user = buffer_user[buffer_read];

  // classify the head beat
  assign starting = head_valid & ~line_open & ~dropping & (synced | head_user);
  assign discard = head_valid & ~line_open & ~dropping & ~synced & ~head_user;
  assign drain = head_valid & dropping;
  assign proceed = line_open ? head_valid : (starting & start_ready);

  assign current_spill = line_open ? line_spill : start_spill;
  assign current_set = line_open ? line_set : start_set;
  assign current_beat = line_open ? beat : 10'd0;

  // close a line at TLAST or at its 1,024th beat
  assign forced = (current_beat == LAST_BEAT) & ~head_last;
  assign line_end = head_last | (current_beat == LAST_BEAT);

  // write a word at each odd beat and at the line end
  assign needs_write = current_beat[0] | line_end;
  assign word_addr = current_beat[9:1];

  // A spill slot is written again only after its encoder released it. The word in the write
  // register has not reached the mask yet, so its slot counts as busy too.
  assign slot_busy = current_spill & needs_write & (word_addr[4:0] == 5'd0)
                     & (spill_mask[word_addr[8:5]]
                        | (wr_valid & wr_spill & wr_segment_end & (wr_addr[8:5] == word_addr[8:5])));
  assign write_stall = needs_write & wr_valid & ~wr_ready;

  assign take = proceed & ~slot_busy & ~write_stall;
  assign pop = take | discard | drain;

  assign start_taken = take & ~line_open;
  assign start_sof = head_user;
  assign segment_begin = take & current_spill & (current_beat[5:0] == 6'd0);

  // line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      line_open <= 1'b0;
      dropping <= 1'b0;
      line_spill <= 1'b0;
      line_set <= '0;
      beat <= '0;
      st_overlong <= 1'b0;
    end else begin
      st_overlong <= take & forced;
      if (drain && head_last) begin
        dropping <= 1'b0;
      end
      if (take) begin
        if (!line_open) begin
          synced <= 1'b1;
          line_spill <= start_spill;
          line_set <= start_set;
        end
        if (line_end) begin
          line_open <= 1'b0;
          dropping <= forced;
          beat <= '0;
        end else begin
          line_open <= 1'b1;
          beat <= current_beat + 10'd1;
        end
      end
    end
  end

  // hold the even beat until its pair arrives
  always_ff @(posedge clk) begin
    if (take && !current_beat[0]) begin
      low_half <= head_data;
    end
  end

  // word write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (take && needs_write) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && needs_write) begin
      wr_set <= current_set;
      wr_addr <= word_addr;
      wr_spill <= current_spill;
      wr_segment_end <= line_end | (word_addr[4:0] == 5'd31);
      wr_line_end <= line_end;
      wr_beats_m1 <= current_beat;
    end
  end

  // Rebuild the word from the bypass and low half registers, which hold it for the one
  // cycle of the write because the line set takes every write at once.
  assign wr_data = {wr_beats_m1[0] ? bypass_data : 64'd0, low_half};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (wr_valid) begin
        assert (wr_ready);
        assert (bypass_beat == wr_beats_m1);
      end
    end
  end

  // bypass register, pass-through lines only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= take & ~current_spill;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bypass_data <= head_data;
      bypass_last <= line_end;
      bypass_beat <= current_beat;
      bypass_set <= current_set;
    end
  end

  // even beat waiting for its pair
  assign pending_valid = line_open & beat[0] & ~line_spill;
  assign pending_data = low_half;
  assign pending_beat = {beat[9:1], 1'b0};
  assign pending_set = line_set;

endmodule
