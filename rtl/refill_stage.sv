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

  // read data (clk_mem)
  input  logic fill_valid,
  input  logic [2:0] fill_context,
  input  logic [127:0] fill_data,
  output logic [2*CODECS-1:0][4:0] words_freed,

  // descriptor push (clk_mem)
  input  logic desc_push,
  input  line_entry_t desc_push_entry,
  input  logic [7:0] desc_push_line,
  output logic desc_full
);

  localparam int CONTEXTS = 2 * CODECS;
  localparam int DESC_DEPTH = 4;

  // region pointers
  logic [CONTEXTS-1:0][4:0] fill_pointer;
  logic [CONTEXTS-1:0][4:0] read_pointer;

  // read arbitration
  logic [CONTEXTS-1:0] read_take;
  logic [CONTEXTS-1:0] read_take_delayed;
  logic [CONTEXTS-1:0] candidate;
  logic [CONTEXTS-1:0] grant_next;
  logic [CONTEXTS-1:0] grant_mask;
  logic [2:0] ready_index;
  logic [127:0] macro_data;

  // write read data into the context ring
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      fill_pointer <= '0;
      words_freed <= '0;
    end else begin
      if (fill_valid) begin
        fill_pointer[fill_context] <= fill_pointer[fill_context] + 5'd1;
      end
      words_freed <= read_pointer;
    end
  end

  sram_128x64_2clk u_low (
    .wclk(clk_mem),
    .we(fill_valid),
    .waddr({fill_context, fill_pointer[fill_context][3:0]}),
    .wdata(fill_data[63:0]),
    .rclk(clk_isp),
    .re(|read_take),
    .raddr({ready_index, read_pointer[ready_index][3:0]}),
    .rdata(macro_data[63:0])
  );

  sram_128x64_2clk u_high (
    .wclk(clk_mem),
    .we(fill_valid),
    .waddr({fill_context, fill_pointer[fill_context][3:0]}),
    .wdata(fill_data[127:64]),
    .rclk(clk_isp),
    .re(|read_take),
    .raddr({ready_index, read_pointer[ready_index][3:0]}),
    .rdata(macro_data[127:64])
  );

  assign read_take = ref_rd_valid & ref_rd_ready;

  always_comb begin
    ready_index = 3'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ref_rd_ready[c]) begin
        ready_index = 3'(c);
      end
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

  // count words present from the fill pointer less the reads
  always_ff @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      read_pointer <= '0;
      ref_words_avail <= '0;
      ref_rd_ready <= '0;
      grant_mask <= '0;
      read_take_delayed <= '0;
      ref_rd_data_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        read_pointer[c] <= read_pointer[c] + 5'(read_take[c]);
        ref_words_avail[c] <= fill_pointer[c] - read_pointer[c] - 5'(read_take[c]);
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
