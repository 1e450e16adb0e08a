// Line sequencer

module line_sequencer
  import lsf_pkg::*;
#(
  parameter int C = CODECS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] cfg_region_kb,
  // line start offer to ingress
  output logic start_ready,
  output logic start_spill,
  output logic [1:0] start_set,
  output logic [15:0] spill_mask,
  input  logic start_taken,
  input  logic start_sof,
  input  logic segment_begin,
  // accepted ingress writes
  input  logic wr_event,
  input  logic [1:0] wr_set,
  input  logic [3:0] wr_slot,
  input  logic wr_spill,
  input  logic wr_segment_end,
  input  logic wr_line_end,
  input  logic [9:0] wr_beats_m1,
  // set roles and state
  output logic [2:0] set_active,
  output logic [2:0] set_clear,
  output logic [2:0] set_refill,
  output logic [2:0] set_closed,
  output logic [2:0][9:0] set_beats_m1,
  output logic [2:0] set_sof,
  output logic spill_valid,
  output logic [1:0] spill_set,
  input  logic [2:0][15:0] set_mask,
  output logic [2:0][15:0] mask_set,
  output logic [2:0][15:0] mask_clear,
  // egress
  output logic line_valid,
  output logic [1:0] line_set,
  input  logic line_pop,
  input  logic release_valid,
  input  logic [1:0] release_set,
  input  logic drain_valid,
  input  logic [1:0] drain_set,
  input  logic [3:0] drain_slot,
  // encoders
  output logic [C-1:0] enc_job_valid,
  input  logic [C-1:0] enc_job_ready,
  output logic [C-1:0][3:0] enc_job_slot,
  output logic [C-1:0][8:0] enc_job_pixels,
  output logic [C-1:0][7:0] enc_job_line,
  input  logic [C-1:0] enc_release,
  // decoders
  output logic [C-1:0] dec_job_valid,
  input  logic [C-1:0] dec_job_ready,
  output logic [C-1:0][3:0] dec_job_slot,
  output logic [C-1:0][5:0] dec_job_pixels,
  output logic [C-1:0][5:0] dec_job_size,
  output logic [C-1:0][1:0] dec_job_set,
  // spilled line records
  output logic line_rec_valid,
  input  logic line_rec_ready,
  output logic line_rec_end,
  output logic [7:0] line_rec_line,
  output logic [15:0] line_rec_slot_kb,
  output logic [9:0] line_rec_beats_m1,
  output logic line_rec_sof,
  // refill descriptors
  input  logic desc_valid,
  output logic desc_ready,
  input  line_entry_t desc_entry,
  input  logic [7:0] desc_line,
  // counters from the mem side
  input  logic [15:0] lines_freed,
  input  logic [16:0] slots_freed,
  // status
  output logic backlog_empty,
  output logic [9:0] backlog_count,
  output logic [15:0] st_spilled,
  output logic [15:0] st_refilled
);

  typedef enum logic [1:0] {
    ROLE_FREE = 2'd0,
    ROLE_PASS = 2'd1,
    ROLE_SPILL = 2'd2,
    ROLE_REFILL = 2'd3
  } role_t;

  localparam int ENC_DEPTH = 4;
  localparam int REC_DEPTH = 4;

  // set roles
  role_t [2:0] role;
  logic [2:0] free;
  logic [2:0] holding;
  logic [2:0] finished;
  logic waiting_two;
  logic spill_exists;
  logic [1:0] spill_index;
  logic free_any;
  logic [1:0] first_free;
  logic [2:0][3:0] nseg_m1;
  logic [2:0] refill_pending;

  // slot hand-over to a set's next line
  logic [2:0][15:0] slot_drained;
  logic [2:0][15:0] slot_free;
  logic [2:0] next_valid;
  logic [2:0] next_pending;
  logic [2:0][3:0] next_nseg_m1;
  logic [2:0][9:0] next_beats_m1;
  logic [2:0] next_sof;
  logic [2:0] claimable;
  logic claim_any;
  logic [1:0] claim_set;
  logic [1:0] refill_target;
  logic refill_claim;
  logic slot_ready;
  logic [2:0] promote;

  // line start decision
  logic start_pass_taken;
  logic start_spill_taken;
  logic new_spill_set;
  logic spill_admit;
  logic release_spill;

  // backlog and DRAM ring occupancy
  logic [9:0] backlog;
  logic [9:0] backlog_next;
  logic backlog_zero_q;
  logic backlog_zero;
  logic [15:0] lines_started;
  logic [15:0] lines_freed_q;
  logic [15:0] lines_in_use;
  logic index_ok;
  logic [16:0] slots_allocated;
  logic [16:0] slots_freed_q;
  logic [16:0] occupancy;
  logic slots_ok;
  logic [16:0] region;
  logic [16:0] region_m1;
  logic [16:0] region_m16;
  logic [15:0] next_slot_kb;
  logic [15:0] segment_slot_kb;
  logic spill_event;
  logic segment_event;
  logic restart_event;
  logic counted_q2;
  logic counted_q3;

  // spilled line in progress
  logic [7:0] line_number;
  logic [15:0] line_slot_kb;
  logic line_sof;

  // line records
  logic [REC_DEPTH-1:0][35:0] rec_entry;
  logic [2:0] rec_write;
  logic [2:0] rec_read;
  logic [2:0] rec_count;
  logic push_start;
  logic push_end;
  logic [35:0] start_record;
  logic [35:0] end_record;

  // encoder jobs, per encoder
  logic [C-1:0][ENC_DEPTH-1:0][3:0] job_slot;
  logic [C-1:0][ENC_DEPTH-1:0][5:0] job_pixels;
  logic [C-1:0][ENC_DEPTH-1:0][7:0] job_line;
  logic [C-1:0][2:0] job_write;
  logic [C-1:0][2:0] job_issue;
  logic [C-1:0][2:0] job_release;
  logic segment_full;
  logic [3:0] full_slot;
  logic [8:0] full_pixels;
  logic [$clog2(C)-1:0] full_encoder;

  // refill issue
  logic refill_active;
  logic [1:0] refill_set;
  logic [3:0] refill_position;
  logic [3:0] refill_segment;
  logic refill_last;
  logic [$clog2(C)-1:0] refill_decoder;
  logic refill_start;
  logic job_load;
  logic [8:0] refill_pixels;

  // refill completion
  logic [2:0] covered;
  logic [2:0] next_covered;
  logic [2:0] complete_line;
  logic [2:0] complete_next;
  logic [1:0] complete_count;

  // order of lines for egress
  logic [2:0][1:0] order_set;
  logic [1:0] order_count;
  logic [1:0] order_write;
  logic order_push;
  logic [1:0] order_push_set;

  // segments counted from reset over all lines, modulo the codec count
  logic [$clog2(C)-1:0] encoder_turn;
  logic [$clog2(C)-1:0] decoder_turn;

  function automatic logic [$clog2(C)-1:0] next_turn(input logic [$clog2(C)-1:0] turn);
    return (int'(turn) == C - 1) ? '0 : turn + 1'b1;
  endfunction

  // classify the sets
  always_comb begin
    spill_exists = 1'b0;
    spill_index = 2'd0;
    free_any = 1'b0;
    first_free = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      free[s] = role[s] == ROLE_FREE;
      holding[s] = ((role[s] == ROLE_PASS) | (role[s] == ROLE_REFILL)) & (~finished[s] | next_valid[s]);
      set_active[s] = ~free[s];
      set_refill[s] = role[s] == ROLE_REFILL;
      if (role[s] == ROLE_SPILL) begin
        spill_exists = 1'b1;
        spill_index = 2'(s);
      end
      if (free[s]) begin
        free_any = 1'b1;
        first_free = 2'(s);
      end
    end
  end

  assign waiting_two = (holding[0] & holding[1]) | (holding[0] & holding[2]) | (holding[1] & holding[2]);
  assign spill_valid = spill_exists;
  assign spill_set = spill_index;
  assign spill_mask = spill_exists ? set_mask[spill_index] : 16'd0;

  // Spill while any earlier line is spilled or two sets hold waiting lines.
  assign start_spill = ~backlog_zero | waiting_two;
  assign new_spill_set = start_spill & ~spill_exists;

  // A kept line may take the spill set released at its own start.
  assign start_set = (spill_exists & (start_spill | ~free_any)) ? spill_index : first_free;

  // A spilled line needs index room, 16 free DRAM slots and record room, checked on settled counts.
  assign spill_admit = index_ok & slots_ok & ~spill_event & ~segment_event & ~counted_q2 & ~counted_q3
                       & (rec_count <= 3'(REC_DEPTH - 3));
  assign start_ready = (spill_exists | free_any) & (~start_spill | spill_admit);

  assign start_pass_taken = start_taken & ~start_spill;
  assign start_spill_taken = start_taken & start_spill;

  // The spill set keeps its role until the backlog is empty at a line start.
  assign release_spill = start_pass_taken & spill_exists;

  // Give the oldest DRAM line a free set, or else the refill set egress is reading. Its descriptor
  // stays at the head until its last job leaves.
  assign refill_start = desc_valid & ~refill_active & (free_any | claim_any) & ~backlog_zero;
  assign refill_claim = ~free_any;
  assign refill_target = free_any ? first_free : claim_set;

  // Without a free set, claim the refill set that egress is reading, if no
  // other line has claimed it
  always_comb begin
    claim_any = 1'b0;
    claim_set = 2'd0;
    for (int s = 0; s < 3; s++) begin
      claimable[s] = (role[s] == ROLE_REFILL) & ~next_valid[s] & ~finished[s] & line_valid & (line_set == 2'(s));
      if (claimable[s]) begin
        claim_any = 1'b1;
        claim_set = 2'(s);
      end
    end
  end

  // A slot is free for the next line once egress has read it, or when the
  // set's line has no such segment
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 16; k++) begin
        slot_free[s][k] = slot_drained[s][k] | (k > int'(nseg_m1[s]));
      end
    end
  end

  // A released set with a next line passes to it, keeping the slots it has written
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      promote[s] = release_valid & (release_set == 2'(s)) & next_valid[s];
    end
  end

  assign desc_ready = job_load & refill_last;

  // Egress releases a refilled set only after all its line's segments are written, so its refill is
  // counted by then. Line starts take a free set only with the backlog empty and refills only with it not
  // empty, so one set at most is taken in a cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (release_valid) begin
        assert (!refill_pending[release_set]);
      end
      assert (!(refill_start && start_taken && (start_pass_taken || new_spill_set)));
      assert (!(spill_event && backlog == '1));
      assert (!(complete_count != 2'd0 && backlog < 10'(complete_count)));
      assert (!(order_push && order_count == 2'd3 && !line_pop));
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      set_clear[s] = (release_valid & (release_set == 2'(s)) & ~next_valid[s])
                     | (release_spill & (spill_index == 2'(s)));
    end
  end

  // A set whose last beat egress has taken holds no waiting line of its own while its release is on
  // the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (set_clear[s] || promote[s]) begin
          finished[s] <= 1'b0;
        end else if (line_pop && line_set == 2'(s)) begin
          finished[s] <= 1'b1;
        end
      end
    end
  end

  // drained slots of each set's line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_drained <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (set_clear[s] || promote[s]) begin
          slot_drained[s] <= '0;
        end else if (drain_valid && drain_set == 2'(s)) begin
          slot_drained[s][drain_slot] <= 1'b1;
        end
      end
    end
  end

  // set roles and line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        role[s] <= ROLE_FREE;
      end
      set_closed <= '0;
      set_sof <= '0;
      refill_pending <= '0;
      next_valid <= '0;
      next_pending <= '0;
    end else begin
      if (release_valid && !next_valid[release_set]) begin
        role[release_set] <= ROLE_FREE;
      end
      if (release_spill) begin
        role[spill_index] <= ROLE_FREE;
      end
      if (start_pass_taken) begin
        role[start_set] <= ROLE_PASS;
        set_closed[start_set] <= 1'b0;
        set_sof[start_set] <= start_sof;
      end
      if (start_spill_taken && new_spill_set) begin
        role[start_set] <= ROLE_SPILL;
      end
      if (wr_event && !wr_spill && wr_line_end) begin
        set_closed[wr_set] <= 1'b1;
      end
      for (int s = 0; s < 3; s++) begin
        if (complete_line[s]) begin
          refill_pending[s] <= 1'b0;
        end
        if (complete_next[s]) begin
          next_pending[s] <= 1'b0;
        end
        if (promote[s]) begin
          next_valid[s] <= 1'b0;
          set_sof[s] <= next_sof[s];
          refill_pending[s] <= next_pending[s] & ~complete_next[s];
        end
      end
      if (refill_start && !refill_claim) begin
        role[first_free] <= ROLE_REFILL;
        set_closed[first_free] <= 1'b1;
        set_sof[first_free] <= desc_entry.sof;
        refill_pending[first_free] <= 1'b1;
      end
      if (refill_start && refill_claim) begin
        next_valid[claim_set] <= 1'b1;
        next_pending[claim_set] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_event && !wr_spill && wr_line_end) begin
      set_beats_m1[wr_set] <= wr_beats_m1;
    end
    for (int s = 0; s < 3; s++) begin
      if (promote[s]) begin
        set_beats_m1[s] <= next_beats_m1[s];
        nseg_m1[s] <= next_nseg_m1[s];
      end
    end
    if (refill_start && !refill_claim) begin
      set_beats_m1[first_free] <= desc_entry.beats_m1;
      nseg_m1[first_free] <= desc_entry.beats_m1[9:6];
    end
    if (refill_start && refill_claim) begin
      next_beats_m1[claim_set] <= desc_entry.beats_m1;
      next_nseg_m1[claim_set] <= desc_entry.beats_m1[9:6];
      next_sof[claim_set] <= desc_entry.sof;
    end
  end

  // Detect refills whose segments are all written. The set's line counts a
  // drained slot as written, and its next line only a full slot that was free.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      covered[s] = 1'b1;
      next_covered[s] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        if (k <= int'(nseg_m1[s]) && !(set_mask[s][k] | slot_drained[s][k])) begin
          covered[s] = 1'b0;
        end
        if (k <= int'(next_nseg_m1[s]) && !(set_mask[s][k] & slot_free[s][k])) begin
          next_covered[s] = 1'b0;
        end
      end
      complete_line[s] = refill_pending[s] & covered[s];
      complete_next[s] = next_valid[s] & next_pending[s] & next_covered[s];
    end
  end

  always_comb begin
    complete_count = '0;
    for (int s = 0; s < 3; s++) begin
      complete_count = complete_count + 2'(complete_line[s]) + 2'(complete_next[s]);
    end
  end

  // lines in order for egress, head in entry 0
  assign order_push = start_pass_taken | refill_start;
  assign order_push_set = refill_start ? refill_target : start_set;
  assign order_write = order_count - 2'(line_pop);
  // A next line that follows its set's line in the order waits until the set has passed to it.
  assign line_valid = (order_count != 2'd0) & ~finished[order_set[0]];
  assign line_set = order_set[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + 2'(order_push) - 2'(line_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      order_set[0] <= order_set[1];
      order_set[1] <= order_set[2];
    end
    if (order_push) begin
      order_set[order_write] <= order_push_set;
    end
  end

  // Count line starts and segments a cycle after they happen, to keep the counters off the
  // line start path. A spill start of the last cycle already counts as backlog.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_event <= 1'b0;
      segment_event <= 1'b0;
      restart_event <= 1'b0;
    end else begin
      spill_event <= start_spill_taken;
      segment_event <= segment_begin;
      restart_event <= start_spill_taken & backlog_zero;
    end
  end

  // backlog: a spilled line counts from its start until its refill is complete
  assign backlog_next = backlog + 10'(spill_event) - 10'(complete_count);
  assign backlog_zero = backlog_zero_q & ~spill_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      backlog_zero_q <= 1'b1;
      st_refilled <= '0;
    end else begin
      backlog <= backlog_next;
      backlog_zero_q <= backlog_next == 10'd0;
      st_refilled <= st_refilled + 16'(complete_count);
    end
  end

  assign backlog_empty = backlog_zero;
  assign backlog_count = backlog;

  // region size, at least 16 KB
  assign region = (cfg_region_kb < 16'd16) ? 17'd16 : {1'b0, cfg_region_kb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_m1 <= 17'd15;
      region_m16 <= 17'd0;
    end else begin
      region_m1 <= region - 17'd1;
      region_m16 <= region - 17'd16;
    end
  end

  // Sample the mem-side counters and settle the admission checks over three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_freed_q <= '0;
      slots_freed_q <= '0;
      lines_in_use <= '0;
      occupancy <= '0;
      index_ok <= 1'b0;
      slots_ok <= 1'b0;
      counted_q2 <= 1'b0;
      counted_q3 <= 1'b0;
    end else begin
      lines_freed_q <= lines_freed;
      slots_freed_q <= slots_freed;
      lines_in_use <= lines_started - lines_freed_q;
      occupancy <= slots_allocated - slots_freed_q;
      index_ok <= lines_in_use < 16'(INDEX_LINES);
      slots_ok <= occupancy <= region_m16;
      counted_q2 <= spill_event | segment_event;
      counted_q3 <= counted_q2;
    end
  end

  // DRAM slots: one per segment as it begins, restarting at 0 when the ring is empty
  assign segment_slot_kb = restart_event ? 16'd0 : next_slot_kb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot_kb <= '0;
      slots_allocated <= '0;
      lines_started <= '0;
    end else begin
      if (segment_event) begin
        next_slot_kb <= ({1'b0, segment_slot_kb} == region_m1) ? 16'd0 : segment_slot_kb + 16'd1;
        slots_allocated <= slots_allocated + 17'd1;
      end
      if (spill_event) begin
        lines_started <= lines_started + 16'd1;
      end
    end
  end

  // number spilled lines by their count
  assign line_number = st_spilled[7:0];

  // spilled line count and start values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_slot_kb <= '0;
      line_sof <= 1'b0;
      st_spilled <= '0;
    end else begin
      if (start_spill_taken) begin
        line_slot_kb <= backlog_zero ? 16'd0 : next_slot_kb;
        line_sof <= start_sof;
      end
      if (push_end) begin
        st_spilled <= st_spilled + 16'd1;
      end
    end
  end

  // line records: {end, line, slot_kb, beats_m1, sof}
  assign push_start = start_spill_taken;
  assign push_end = wr_event & wr_spill & wr_line_end;
  assign start_record = {1'b0, line_number + 8'(push_end), backlog_zero ? 16'd0 : next_slot_kb, 10'd0, start_sof};
  assign end_record = {1'b1, line_number, line_slot_kb, wr_beats_m1, line_sof};

  assign line_rec_valid = rec_count != 3'd0;
  assign {line_rec_end, line_rec_line, line_rec_slot_kb, line_rec_beats_m1, line_rec_sof} = rec_entry[rec_read[1:0]];

  // The end of one line and the start of the next can arrive in one cycle, end first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_write <= '0;
      rec_read <= '0;
      rec_count <= '0;
    end else begin
      rec_write <= rec_write + 3'(push_end) + 3'(push_start);
      if (line_rec_valid && line_rec_ready) begin
        rec_read <= rec_read + 3'd1;
      end
      rec_count <= rec_count + 3'(push_end) + 3'(push_start) - 3'(line_rec_valid & line_rec_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (push_end) begin
      rec_entry[rec_write[1:0]] <= end_record;
    end
    if (push_start) begin
      rec_entry[push_end ? rec_write[1:0] + 2'd1 : rec_write[1:0]] <= start_record;
    end
  end

  // queue an encoder job when a spilled segment is full
  assign segment_full = wr_event & wr_spill & wr_segment_end;
  assign full_slot = wr_slot;
  assign full_pixels = wr_line_end ? 9'(({3'd0, wr_beats_m1[5:0]} + 9'd1) << 2) : 9'd256;
  assign full_encoder = encoder_turn;

  // give the n-th spilled segment since reset to encoder n mod C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoder_turn <= '0;
    end else if (segment_full) begin
      encoder_turn <= next_turn(encoder_turn);
    end
  end

  always_comb begin
    mask_set = '0;
    mask_clear = '0;
    if (segment_full) begin
      mask_set[spill_index][full_slot] = 1'b1;
    end
    if (drain_valid) begin
      mask_clear[drain_set][drain_slot] = 1'b1;
    end
    for (int e = 0; e < C; e++) begin
      if (enc_release[e]) begin
        mask_clear[spill_index][job_slot[e][job_release[e][1:0]]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_issue <= '0;
      job_release <= '0;
    end else begin
      for (int e = 0; e < C; e++) begin
        if (segment_full && full_encoder == $clog2(C)'(e)) begin
          job_write[e] <= job_write[e] + 3'd1;
        end
        if (enc_job_valid[e] && enc_job_ready[e]) begin
          job_issue[e] <= job_issue[e] + 3'd1;
        end
        if (enc_release[e]) begin
          job_release[e] <= job_release[e] + 3'd1;
        end
      end
    end
  end

  // Job pixel counts are kept as groups of four less one, so each count loaded must
  // be a multiple of four from 4 to 256.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (segment_full) begin
        assert (full_pixels[1:0] == 2'd0 && full_pixels >= 9'd4 && full_pixels <= 9'd256);
      end
      if (job_load) begin
        assert (refill_pixels[1:0] == 2'd0 && refill_pixels >= 9'd4 && refill_pixels <= 9'd256);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < C; e++) begin
      if (segment_full && full_encoder == $clog2(C)'(e)) begin
        job_slot[e][job_write[e][1:0]] <= full_slot;
        job_pixels[e][job_write[e][1:0]] <= 6'(full_pixels[8:2] - 7'd1);
        job_line[e][job_write[e][1:0]] <= line_number;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < C; e++) begin
      enc_job_valid[e] = job_issue[e] != job_write[e];
      enc_job_slot[e] = job_slot[e][job_issue[e][1:0]];
      enc_job_pixels[e] = {7'(job_pixels[e][job_issue[e][1:0]]) + 7'd1, 2'b00};
      enc_job_line[e] = job_line[e][job_issue[e][1:0]];
    end
  end

  // issue decoder jobs of the refilled line in segment order, the n-th job
  // since reset to decoder n mod C, and a next line's job only into a free slot
  assign refill_segment = refill_position;
  assign refill_decoder = decoder_turn;
  assign refill_last = refill_position == desc_entry.beats_m1[9:6];
  assign slot_ready = ~next_valid[refill_set] | slot_free[refill_set][refill_segment];
  assign job_load = refill_active & slot_ready & (~dec_job_valid[refill_decoder] | dec_job_ready[refill_decoder]);
  assign refill_pixels = (refill_segment == desc_entry.beats_m1[9:6]) ? 9'(({3'd0, desc_entry.beats_m1[5:0]} + 9'd1) << 2) : 9'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_active <= 1'b0;
      refill_position <= '0;
      refill_set <= '0;
      decoder_turn <= '0;
    end else begin
      if (job_load) begin
        decoder_turn <= next_turn(decoder_turn);
      end
      if (refill_start) begin
        refill_active <= 1'b1;
        refill_position <= '0;
        refill_set <= refill_target;
      end else if (job_load) begin
        refill_position <= refill_position + 4'd1;
        if (refill_last) begin
          refill_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_job_valid <= '0;
    end else begin
      for (int d = 0; d < C; d++) begin
        if (job_load && refill_decoder == $clog2(C)'(d)) begin
          dec_job_valid[d] <= 1'b1;
        end else if (dec_job_ready[d]) begin
          dec_job_valid[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < C; d++) begin
      if (job_load && refill_decoder == $clog2(C)'(d)) begin
        dec_job_slot[d] <= refill_segment;
        dec_job_pixels[d] <= 6'(refill_pixels[8:2] - 7'd1);
        dec_job_size[d] <= desc_entry.size[refill_segment];
        dec_job_set[d] <= refill_set;
      end
    end
  end

endmodule
