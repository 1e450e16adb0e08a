// Refill staging buffer

module refill_stage
  import lsf_pkg::*;
(
  input  logic clk_isp,
  input  logic rst_isp_n,
  input  logic clk_mem,
  input  logic rst_mem_n,

  // decoder contexts (clk_isp)
  input  logic [2*CODECS-1:0] ref_rd_valid,
  output logic [2*CODECS-1:0] ref_rd_ready,
  output logic [2*CODECS-1:0] ref_rd_data_valid,
  output logic [127:0] ref_rd_data,
  output logic [2*CODECS-1:0][4:0] ref_words_avail,

  // descriptors (clk_isp)
  output logic desc_valid,
  input  logic desc_ready,
  output line_entry_t desc_entry,
  output logic [7:0] desc_line,

  // block claims (clk_mem)
  input  logic claim,
  input  logic [CONTEXT_W-1:0] claim_context,
  output logic [2*CODECS-1:0][3:0] blocks_held,
  output logic [2*CODECS-1:0][6:0] words_taken,

  // read data (clk_mem)
  input  logic fill_valid,
  input  logic [CONTEXT_W-1:0] fill_context,
  input  logic [127:0] fill_data,

  // descriptor push (clk_mem)
  input  logic desc_push,
  input  line_entry_t desc_push_entry,
  input  logic [7:0] desc_push_line,
  output logic desc_full
);

  localparam int DESC_DEPTH = 4;
  localparam int STAGE_WORDS = 128;
  localparam int BLOCKS = STAGE_WORDS / READ_BURST;

  // block states
  logic [BLOCKS-1:0] claim_toggle;
  logic [BLOCKS-1:0] release_toggle;
  logic [BLOCKS-1:0] release_seen;
  logic [BLOCKS-1:0] free_mask;
  logic [4:0] free_block;

  // Each context's words form one stream, four words a block, and the
  // context's blocks are queued in stream order. Word w of the stream lies in
  // word w mod 4 of queue entry (w / 4) mod 8.
  logic [CONTEXTS-1:0][7:0][4:0] queue_block;
  logic [CONTEXTS-1:0][4:0] claim_count;

  // stream positions
  logic [CONTEXTS-1:0][6:0] fill_count;
  logic [CONTEXTS-1:0][6:0] request_count;
  logic [4:0] fill_block;
  logic [CONTEXTS-1:0][4:0] head_block;
  logic [CONTEXTS-1:0][BLOCKS-1:0] head_release;

  // read arbitration
  logic [CONTEXTS-1:0] read_take;
  logic [CONTEXTS-1:0] read_take_delayed;
  logic [CONTEXTS-1:0] candidate;
  logic [CONTEXTS-1:0] grant_next;
  logic [CONTEXTS-1:0] grant_mask;
  logic [CONTEXT_W-1:0] ready_index;
  logic [127:0] macro_data;

  // A block is free while its claim and release toggles agree. The release
  // toggles are sampled once into clk_mem, on the same edge as the request
  // counts, so that the free blocks and the held counts agree.
  assign free_mask = ~(claim_toggle ^ release_seen);

  // pick the lowest free block
  always_comb begin
    free_block = 5'd0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (free_mask[b]) begin
        free_block = 5'(b);
      end
    end
  end

  // claim a block and count the blocks each context holds
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      claim_toggle <= '0;
      release_seen <= '0;
      claim_count <= '0;
      blocks_held <= '0;
      words_taken <= '0;
    end else begin
      release_seen <= release_toggle;
      words_taken <= request_count;
      if (claim) begin
        claim_toggle[free_block] <= !claim_toggle[free_block];
        claim_count[claim_context] <= claim_count[claim_context] + 5'd1;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        blocks_held[c] <= 4'(claim_count[c] + 5'(claim && claim_context == CONTEXT_W'(c)) - request_count[c][6:2]);
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (claim) begin
      queue_block[claim_context][claim_count[claim_context][2:0]] <= free_block;
    end
  end

  // write each beat at its context's stream position
  assign fill_block = queue_block[fill_context][fill_count[fill_context][4:2]];

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      fill_count <= '0;
    end else if (fill_valid) begin
      fill_count[fill_context] <= fill_count[fill_context] + 7'd1;
    end
  end

  sram_128x64_2clk u_low (
    .wclk(clk_mem),
    .we(fill_valid),
    .waddr({fill_block, fill_count[fill_context][1:0]}),
    .wdata(fill_data[63:0]),
    .rclk(clk_isp),
    .re(|read_take),
    .raddr({head_block[ready_index], request_count[ready_index][1:0]}),
    .rdata(macro_data[63:0])
  );

  sram_128x64_2clk u_high (
    .wclk(clk_mem),
    .we(fill_valid),
    .waddr({fill_block, fill_count[fill_context][1:0]}),
    .wdata(fill_data[127:64]),
    .rclk(clk_isp),
    .re(|read_take),
    .raddr({head_block[ready_index], request_count[ready_index][1:0]}),
    .rdata(macro_data[127:64])
  );

  assign read_take = ref_rd_valid & ref_rd_ready;

  always_comb begin
    ready_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ref_rd_ready[c]) begin
        ready_index = CONTEXT_W'(c);
      end
    end
  end

  // Register each context's head block from its request count. The copy is a
  // cycle behind a new head, which is safe because a context is never granted
  // two cycles running.
  always_ff @(posedge clk_isp) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_block[c] <= queue_block[c][request_count[c][4:2]];
    end
  end

  // release the head block with its last word
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_release[c] = '0;
      head_release[c][head_block[c]] = read_take[c] && (request_count[c][1:0] == 2'd3);
    end
  end

  // keep only the lowest set bit
  function automatic logic [CONTEXTS-1:0] lowest(logic [CONTEXTS-1:0] bits);
    return bits & ~(bits - CONTEXTS'(1));
  endfunction

  // Offer the next cycle to a waiting context that has a word, round robin.
  // A context taking a word now is left out, because its valid may drop, so
  // ready never depends on valid in the same cycle.
  always_comb begin
    logic [CONTEXTS-1:0] above;
    for (int c = 0; c < CONTEXTS; c++) begin
      candidate[c] = ref_rd_valid[c] && !read_take[c] && (ref_words_avail[c] != 5'd0);
    end
    above = candidate & grant_mask;
    grant_next = (above != '0) ? lowest(above) : lowest(candidate);
  end

  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      release_toggle <= '0;
    end else begin
      logic [BLOCKS-1:0] released;
      released = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        released = released | head_release[c];
      end
      release_toggle <= release_toggle ^ released;
    end
  end

  // count words present from the fill count less the requests
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      request_count <= '0;
      ref_words_avail <= '0;
      ref_rd_ready <= '0;
      grant_mask <= '0;
      read_take_delayed <= '0;
      ref_rd_data_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [6:0] present;
        present = fill_count[c] - request_count[c] - 7'(read_take[c]);
        request_count[c] <= request_count[c] + 7'(read_take[c]);
        ref_words_avail[c] <= (present > 7'd31) ? 5'd31 : present[4:0];
      end
      ref_rd_ready <= grant_next;
      if (grant_next != '0) begin
        grant_mask <= ~(grant_next | (grant_next - CONTEXTS'(1)));
      end
      read_take_delayed <= read_take;
      ref_rd_data_valid <= read_take_delayed;
    end
  end

  // register the macro output
  always_ff @(posedge clk_isp) begin
    if (|read_take_delayed) begin
      ref_rd_data <= macro_data;
    end
  end

  // descriptor ring, written on clk_mem and read on clk_isp
  logic [130:0] desc_store [DESC_DEPTH];
  logic [2:0] desc_write_pointer;
  logic [2:0] desc_read_pointer_mem;
  logic [2:0] desc_write_pointer_isp;
  logic [2:0] desc_read_pointer;

  assign desc_full = (desc_write_pointer - desc_read_pointer_mem) == 3'(DESC_DEPTH);

  always_ff @(posedge clk_mem) begin
    if (desc_push && !desc_full) begin
      desc_store[desc_write_pointer[1:0]] <= {desc_push_entry, desc_push_line};
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      desc_write_pointer <= '0;
      desc_read_pointer_mem <= '0;
    end else begin
      if (desc_push && !desc_full) begin
        desc_write_pointer <= desc_write_pointer + 3'd1;
      end
      desc_read_pointer_mem <= desc_read_pointer;
    end
  end

  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      desc_write_pointer_isp <= '0;
      desc_read_pointer <= '0;
    end else begin
      desc_write_pointer_isp <= desc_write_pointer;
      if (desc_valid && desc_ready) begin
        desc_read_pointer <= desc_read_pointer + 3'd1;
      end
    end
  end

  assign desc_valid = desc_write_pointer_isp != desc_read_pointer;
  assign {desc_entry, desc_line} = desc_store[desc_read_pointer[1:0]];

endmodule
