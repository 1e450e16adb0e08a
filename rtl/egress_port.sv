// Egress stream port

module egress_port (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  // egress stream
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  // lines in order
  input  logic line_valid,
  input  logic [1:0] line_set,
  output logic line_pop,
  // set state
  input  logic [2:0] set_refill,
  input  logic [2:0] set_closed,
  input  logic [2:0][9:0] set_beats_m1,
  input  logic [2:0] set_sof,
  input  logic [2:0][9:0] set_wr_pointer,
  input  logic [2:0][15:0] set_mask,
  // drained sets
  output logic release_valid,
  output logic [1:0] release_set,
  // drained slots of refilled sets
  output logic drain_valid,
  output logic [1:0] drain_set,
  output logic [3:0] drain_slot,
  // set reads
  output logic rd_valid,
  input  logic rd_ready,
  output logic [1:0] rd_set,
  output logic [8:0] rd_addr,
  output logic [5:0] rd_tag,
  input  logic rd_data_valid,
  input  logic [127:0] rd_data,
  input  logic [5:0] rd_data_tag,
  // beats from ingress
  input  logic bypass_valid,
  input  logic [63:0] bypass_data,
  input  logic bypass_last,
  input  logic [9:0] bypass_beat,
  input  logic [1:0] bypass_set,
  input  logic pending_valid,
  input  logic [63:0] pending_data,
  input  logic [9:0] pending_beat,
  input  logic [1:0] pending_set
);

  localparam int DEPTH = 16;

  // beat queue with places reserved for set reads
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_user;
  logic [DEPTH-1:0] entry_filled;
  logic [3:0] alloc_ptr;
  logic [3:0] head_ptr;
  logic [4:0] used;
  logic [1:0] alloc_count;
  logic pop;
  logic queue_empty;
  logic head_ready;

  // line at the head of the order queue
  logic [9:0] fetch_beat;
  logic [1:0] active_set;
  logic [9:0] active_beat;
  logic active_refill;
  logic active_closed;
  logic [9:0] active_beats_m1;
  logic active_sof;
  logic [9:0] active_pointer;
  logic [15:0] active_mask;
  logic [8:0] word;
  logic visible;
  logic last_here;
  logic last_next;
  logic take_low;
  logic take_high;
  logic read_last;

  // actions
  logic request_free;
  logic release_pending;
  logic release_free;
  logic can_read;
  logic can_pend;
  logic can_bypass;
  logic do_read;
  logic do_pend;
  logic do_bypass;
  logic do_beat;
  logic finish;
  logic [63:0] beat_data;
  logic beat_last;
  logic beat_user;
  logic output_free;
  logic direct;
  logic [3:0] alloc_next;

  // read requests, a two-entry ring
  logic [1:0] request_valid;
  logic [1:0][1:0] request_set;
  logic [1:0][8:0] request_addr;
  logic [1:0][5:0] request_tag;
  logic [1:0] request_drain;
  logic request_read;
  logic request_write;
  logic request_accept;

  // returning read data
  logic return_valid;
  logic [127:0] return_data;
  logic [5:0] return_tag;

  // output register
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic out_user;

  assign queue_empty = used == 5'd0;
  assign head_ready = entry_filled[head_ptr];
  assign alloc_next = alloc_ptr + 4'd1;

  // Work on the line at the head of the order queue, with fetch_beat at zero between lines.
  assign line_pop = finish;
  assign active_set = line_set;
  assign active_beat = fetch_beat;

  assign active_refill = set_refill[active_set];
  assign active_closed = set_closed[active_set];
  assign active_beats_m1 = set_beats_m1[active_set];
  assign active_sof = set_sof[active_set];
  assign active_pointer = set_wr_pointer[active_set];
  assign active_mask = set_mask[active_set];

  // A pass-through word is readable below the write pointer, a refilled one once its segment is full.
  assign word = active_beat[9:1];
  assign visible = active_refill ? active_mask[word[8:5]] : ({1'b0, word} < active_pointer);

  // beats taken by a read
  assign last_here = active_closed & (active_beats_m1 == active_beat);
  assign last_next = active_closed & (active_beats_m1 == {word, 1'b1});
  assign take_low = ~active_beat[0];
  assign take_high = active_beat[0] | ~last_here;
  assign read_last = last_here | (~active_beat[0] & last_next);

  // One line release waits at a time, and only after the last read to its set has left.
  assign release_valid = release_pending & ~(request_valid[0] & (request_set[0] == release_set))
                         & ~(request_valid[1] & (request_set[1] == release_set));
  assign release_free = ~release_pending | release_valid;

  // The request ring's space is registered, so the set's write-wins check stays off this path.
  assign request_free = ~request_valid[request_write];
  assign output_free = ~out_valid | m_axis_tready;

  // take one action per cycle: set read, pending beat or bypass beat
  assign can_read = line_valid & visible & request_free & (used <= 5'(DEPTH - 2))
                    & (release_free | ~read_last);
  assign can_pend = line_valid & ~active_refill & pending_valid
                    & (pending_set == active_set) & (pending_beat == active_beat) & (used < 5'(DEPTH));
  assign can_bypass = line_valid & ~active_refill & bypass_valid
                      & (bypass_set == active_set) & (bypass_beat == active_beat) & (used < 5'(DEPTH))
                      & (release_free | ~bypass_last);

  // A beat in the bypass or pending register never lies in a readable word, because its word is
  // written a cycle after it leaves them. The choices need no priority over reads.
  assign do_read = can_read;
  assign do_pend = can_pend;
  assign do_bypass = ~can_pend & can_bypass;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(can_read && (can_pend || can_bypass)));
    end
  end
  assign do_beat = do_pend | do_bypass;
  assign finish = (do_read & read_last) | (do_bypass & bypass_last);

  assign beat_data = do_pend ? pending_data : bypass_data;
  assign beat_last = do_bypass & bypass_last;
  assign beat_user = active_sof & (active_beat == 10'd0);

  // send a taken beat straight out when nothing waits before it
  assign direct = do_beat & queue_empty & output_free;

  // line progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_beat <= '0;
      release_pending <= 1'b0;
      release_set <= '0;
    end else begin
      if (finish) begin
        fetch_beat <= '0;
      end else if (do_read) begin
        fetch_beat <= active_beat + (take_low & take_high ? 10'd2 : 10'd1);
      end else if (do_beat) begin
        fetch_beat <= active_beat + 10'd1;
      end
      if (release_valid) begin
        release_pending <= 1'b0;
      end
      if (finish) begin
        release_pending <= 1'b1;
        release_set <= active_set;
      end
    end
  end

  // set read requests
  assign request_accept = request_valid[request_read] & rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_read <= 1'b0;
      request_write <= 1'b0;
    end else begin
      if (request_accept) begin
        request_valid[request_read] <= 1'b0;
        request_read <= ~request_read;
      end
      if (do_read) begin
        request_valid[request_write] <= 1'b1;
        request_write <= ~request_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      request_set[request_write] <= active_set;
      request_addr[request_write] <= word;
      request_tag[request_write] <= {alloc_ptr, take_low, take_high};
      request_drain[request_write] <= active_refill & (read_last | (take_high & (word[4:0] == 5'd31)));
    end
  end

  assign rd_valid = request_valid[request_read];
  assign rd_set = request_set[request_read];
  assign rd_addr = request_addr[request_read];
  assign rd_tag = request_tag[request_read];

  // A refilled slot is drained once the set accepts the read of its last word
  assign drain_valid = request_accept & request_drain[request_read];
  assign drain_set = request_set[request_read];
  assign drain_slot = request_addr[request_read][8:5];

  // Register read data where it arrives from the sets, before it is spread over the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      return_data <= rd_data;
      return_tag <= rd_data_tag;
    end
  end

  // queue pointers and fill count
  assign alloc_count = do_read ? ((take_low & take_high) ? 2'd2 : 2'd1) : {1'b0, do_beat & ~direct};
  assign pop = output_free & head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      used <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + {1'b0, alloc_count};
      if (pop) begin
        head_ptr <= head_ptr + 4'd1;
      end
      used <= used + {3'b0, alloc_count} - {4'b0, pop};
    end
  end

  // queue entries: reserve, fill from the set, or take a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_filled <= '0;
    end else begin
      if (pop) begin
        entry_filled[head_ptr] <= 1'b0;
      end
      if (return_valid) begin
        entry_filled[return_tag[5:2]] <= 1'b1;
        if (return_tag[1] && return_tag[0]) begin
          entry_filled[return_tag[5:2] + 4'd1] <= 1'b1;
        end
      end
      if (do_beat && !direct) begin
        entry_filled[alloc_ptr] <= 1'b1;
      end
    end
  end

  // Write a taken beat at the allocation pointer even when it goes straight out, to keep TREADY
  // off this path.
  always_ff @(posedge clk) begin
    if (do_read) begin
      entry_last[alloc_ptr] <= read_last & ~take_high;
      entry_user[alloc_ptr] <= take_low & active_sof & (active_beat == 10'd0);
      if (take_low && take_high) begin
        entry_last[alloc_next] <= read_last;
        entry_user[alloc_next] <= 1'b0;
      end else if (take_high) begin
        entry_last[alloc_ptr] <= read_last;
      end
    end
    if (do_beat) begin
      entry_data[alloc_ptr] <= beat_data;
      entry_last[alloc_ptr] <= beat_last;
      entry_user[alloc_ptr] <= beat_user;
    end
    if (return_valid) begin
      if (return_tag[1]) begin
        entry_data[return_tag[5:2]] <= return_data[63:0];
        if (return_tag[0]) begin
          entry_data[return_tag[5:2] + 4'd1] <= return_data[127:64];
        end
      end else begin
        entry_data[return_tag[5:2]] <= return_data[127:64];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= head_ready | direct;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (head_ready) begin
        out_data <= entry_data[head_ptr];
      end else if (direct) begin
        out_data <= beat_data;
      end
    end
  end

  // reset the side-band flags, which are control outputs of the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else if (output_free) begin
      if (head_ready) begin
        out_last <= entry_last[head_ptr];
        out_user <= entry_user[head_ptr];
      end else if (direct) begin
        out_last <= beat_last;
        out_user <= beat_user;
      end
    end
  end

  assign m_axis_tvalid = out_valid & rst_n & rst_port_n;
  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;
  assign m_axis_tuser = out_user;

endmodule
