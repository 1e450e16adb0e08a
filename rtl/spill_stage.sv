// Spill staging buffer

module spill_stage
  import lsf_pkg::*;
(
  input  logic clk_isp,
  input  logic rst_isp_n,
  input  logic clk_mem,
  input  logic rst_mem_n,

  // encoder words and segment records (clk_isp)
  input  logic [CODECS-1:0] enc_word_valid,
  output logic [CODECS-1:0] enc_word_ready,
  input  logic [CODECS-1:0][127:0] enc_word,
  input  logic [CODECS-1:0] enc_seg_valid,
  output logic [CODECS-1:0] enc_seg_ready,
  input  logic [CODECS-1:0][7:0] enc_seg_line,
  input  logic [CODECS-1:0][3:0] enc_seg_slot,
  input  logic [CODECS-1:0][5:0] enc_seg_size,

  // line records (clk_isp)
  input  logic line_rec_valid,
  output logic line_rec_ready,
  input  logic line_rec_end,
  input  logic [7:0] line_rec_line,
  input  logic [15:0] line_rec_slot_kb,
  input  logic [9:0] line_rec_beats_m1,
  input  logic line_rec_sof,

  // region words (clk_mem)
  output logic [CODECS-1:0][5:0] words_written,
  input  logic word_read,
  input  logic [6:0] word_address,
  output logic [127:0] word_data,

  // segment records (clk_mem)
  output logic [CODECS-1:0] seg_valid,
  input  logic [CODECS-1:0] seg_ready,
  output logic [CODECS-1:0][7:0] seg_line,
  output logic [CODECS-1:0][3:0] seg_slot,
  output logic [CODECS-1:0][5:0] seg_size,

  // line records (clk_mem)
  output logic rec_valid,
  input  logic rec_ready,
  output logic rec_end,
  output logic [7:0] rec_line,
  output logic [15:0] rec_slot_kb,
  output logic [9:0] rec_beats_m1,
  output logic rec_sof
);

  localparam int RECORD_DEPTH = 4;

  // region write pointers (clk_isp)
  logic [CODECS-1:0][5:0] accept_pointer;
  logic [CODECS-1:0][5:0] commit_pointer;
  logic [CODECS-1:0][5:0] read_pointer_isp;

  // region read pointers (clk_mem)
  logic [CODECS-1:0][5:0] read_pointer;

  // word arbitration
  logic [CODECS-1:0] region_room;
  logic [CODECS-1:0] word_request;
  logic [CODECS-1:0] word_grant;
  logic [CODEC_W-1:0] grant_index;
  logic [CODECS-1:0] grant_mask;

  // macro write stage
  logic stage_write;
  logic [6:0] stage_address;
  logic [127:0] stage_data;

  // request a word slot where the region ring has room
  assign word_request = enc_word_valid & region_room;

  // keep only the lowest set bit
  function automatic logic [CODECS-1:0] lowest(logic [CODECS-1:0] bits);
    return bits & ~(bits - CODECS'(1));
  endfunction

  // grant one encoder a cycle, round robin from above the last grant
  always_comb begin
    logic [CODECS-1:0] above;
    above = word_request & grant_mask;
    word_grant = (above != '0) ? lowest(above) : lowest(word_request);
    grant_index = '0;
    for (int e = 0; e < CODECS; e++) begin
      if (word_grant[e]) begin
        grant_index = CODEC_W'(e);
      end
    end
  end

  assign enc_word_ready = word_grant;

  // register the granted word ahead of the macro
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      stage_write <= 1'b0;
      grant_mask <= '0;
    end else begin
      stage_write <= |word_grant;
      if (|word_grant) begin
        grant_mask <= ~(word_grant | (word_grant - CODECS'(1)));
      end
    end
  end

  always_ff @(posedge clk_isp) begin
    if (|word_grant) begin
      stage_address <= 7'({grant_index, accept_pointer[grant_index][3:0]});
      stage_data <= enc_word[grant_index];
    end
  end

  // advance the accept pointer at the grant and the commit pointer at the macro write
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      accept_pointer <= '0;
      commit_pointer <= '0;
      read_pointer_isp <= '0;
    end else begin
      for (int e = 0; e < CODECS; e++) begin
        if (word_grant[e]) begin
          accept_pointer[e] <= accept_pointer[e] + 6'd1;
        end
      end
      commit_pointer <= accept_pointer;
      read_pointer_isp <= read_pointer;
    end
  end

  // Judge the room a cycle ahead and keep one word spare, so that a word
  // granted in the same cycle can never overfill the ring.
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      region_room <= '0;
    end else begin
      for (int e = 0; e < CODECS; e++) begin
        region_room[e] <= (accept_pointer[e] - read_pointer_isp[e]) < 6'(SPILL_REGION_WORDS - 1);
      end
    end
  end

  // staging macros, low and high halves of a word
  sram_128x64_2clk u_low (
    .wclk(clk_isp),
    .we(stage_write),
    .waddr(stage_address),
    .wdata(stage_data[63:0]),
    .rclk(clk_mem),
    .re(word_read),
    .raddr(word_address),
    .rdata(word_data[63:0])
  );

  sram_128x64_2clk u_high (
    .wclk(clk_isp),
    .we(stage_write),
    .waddr(stage_address),
    .wdata(stage_data[127:64]),
    .rclk(clk_mem),
    .re(word_read),
    .raddr(word_address),
    .rdata(word_data[127:64])
  );

  // count reads per region and sample the commit pointers
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      read_pointer <= '0;
      words_written <= '0;
    end else begin
      for (int e = 0; e < CODECS; e++) begin
        if (word_read && word_address[6:4] == 3'(e)) begin
          read_pointer[e] <= read_pointer[e] + 6'd1;
        end
      end
      words_written <= commit_pointer;
    end
  end

  // segment record rings
  logic [17:0] seg_store [CODECS][RECORD_DEPTH];
  logic [CODECS-1:0][2:0] seg_write_pointer;
  logic [CODECS-1:0][2:0] seg_commit_pointer;
  logic [CODECS-1:0][2:0] seg_read_pointer_isp;
  logic [CODECS-1:0][2:0] seg_commit_pointer_mem;
  logic [CODECS-1:0][2:0] seg_read_pointer;
  logic [CODECS-1:0] seg_load;

  always_comb begin
    for (int e = 0; e < CODECS; e++) begin
      enc_seg_ready[e] = (seg_write_pointer[e] - seg_read_pointer_isp[e]) != 3'(RECORD_DEPTH);
    end
  end

  // store records on the encoder clock
  always_ff @(posedge clk_isp) begin
    for (int e = 0; e < CODECS; e++) begin
      if (enc_seg_valid[e] && enc_seg_ready[e]) begin
        seg_store[e][seg_write_pointer[e][1:0]] <= {enc_seg_line[e], enc_seg_slot[e], enc_seg_size[e]};
      end
    end
  end

  // Publish a record one cycle after it is taken, so that it is never seen
  // before a word accepted in the same cycle has reached the macro.
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      seg_write_pointer <= '0;
      seg_commit_pointer <= '0;
      seg_read_pointer_isp <= '0;
    end else begin
      for (int e = 0; e < CODECS; e++) begin
        if (enc_seg_valid[e] && enc_seg_ready[e]) begin
          seg_write_pointer[e] <= seg_write_pointer[e] + 3'd1;
        end
      end
      seg_commit_pointer <= seg_write_pointer;
      seg_read_pointer_isp <= seg_read_pointer;
    end
  end

  // move the oldest record into the head register
  always_comb begin
    for (int e = 0; e < CODECS; e++) begin
      seg_load[e] = (!seg_valid[e] || seg_ready[e]) && (seg_read_pointer[e] != seg_commit_pointer_mem[e]);
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      seg_valid <= '0;
      seg_read_pointer <= '0;
      seg_commit_pointer_mem <= '0;
    end else begin
      seg_commit_pointer_mem <= seg_commit_pointer;
      for (int e = 0; e < CODECS; e++) begin
        if (seg_load[e]) begin
          seg_valid[e] <= 1'b1;
          seg_read_pointer[e] <= seg_read_pointer[e] + 3'd1;
        end else if (seg_ready[e]) begin
          seg_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int e = 0; e < CODECS; e++) begin
      if (seg_load[e]) begin
        {seg_line[e], seg_slot[e], seg_size[e]} <= seg_store[e][seg_read_pointer[e][1:0]];
      end
    end
  end

  // line record ring
  logic [35:0] line_store [RECORD_DEPTH];
  logic [2:0] line_write_pointer;
  logic [2:0] line_read_pointer_isp;
  logic [2:0] line_write_pointer_mem;
  logic [2:0] line_read_pointer;
  logic line_load;

  assign line_rec_ready = (line_write_pointer - line_read_pointer_isp) != 3'(RECORD_DEPTH);

  always_ff @(posedge clk_isp) begin
    if (line_rec_valid && line_rec_ready) begin
      line_store[line_write_pointer[1:0]] <= {line_rec_end, line_rec_line, line_rec_slot_kb, line_rec_beats_m1, line_rec_sof};
    end
  end

  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      line_write_pointer <= '0;
      line_read_pointer_isp <= '0;
    end else begin
      if (line_rec_valid && line_rec_ready) begin
        line_write_pointer <= line_write_pointer + 3'd1;
      end
      line_read_pointer_isp <= line_read_pointer;
    end
  end

  assign line_load = (!rec_valid || rec_ready) && (line_read_pointer != line_write_pointer_mem);

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      rec_valid <= 1'b0;
      line_read_pointer <= '0;
      line_write_pointer_mem <= '0;
    end else begin
      line_write_pointer_mem <= line_write_pointer;
      if (line_load) begin
        rec_valid <= 1'b1;
        line_read_pointer <= line_read_pointer + 3'd1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (line_load) begin
      {rec_end, rec_line, rec_slot_kb, rec_beats_m1, rec_sof} <= line_store[line_read_pointer[1:0]];
    end
  end

endmodule
