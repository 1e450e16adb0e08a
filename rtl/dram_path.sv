// DRAM spill and refill path

module dram_path
  import lsf_pkg::*;
(
  input  logic clk_isp,
  input  logic rst_isp_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic rst_mem_port_n,

  // configuration (stable while the backlog is empty)
  input  logic [29:0] cfg_base,
  input  logic [15:0] cfg_region_kb,

  // encoders (clk_isp)
  input  logic [CODECS-1:0] enc_word_valid,
  output logic [CODECS-1:0] enc_word_ready,
  input  logic [CODECS-1:0][127:0] enc_word,
  input  logic [CODECS-1:0] enc_seg_valid,
  output logic [CODECS-1:0] enc_seg_ready,
  input  logic [CODECS-1:0][7:0] enc_seg_line,
  input  logic [CODECS-1:0][3:0] enc_seg_slot,
  input  logic [CODECS-1:0][5:0] enc_seg_size,

  // spilled line records (clk_isp)
  input  logic line_rec_valid,
  output logic line_rec_ready,
  input  logic line_rec_end,
  input  logic [7:0] line_rec_line,
  input  logic [15:0] line_rec_slot_kb,
  input  logic [9:0] line_rec_beats_m1,
  input  logic line_rec_sof,

  // decoder contexts (clk_isp), context c = 2*d + x
  input  logic [2*CODECS-1:0] ref_rd_valid,
  output logic [2*CODECS-1:0] ref_rd_ready,
  output logic [2*CODECS-1:0] ref_rd_data_valid,
  output logic [127:0] ref_rd_data,
  output logic [2*CODECS-1:0][4:0] ref_words_avail,

  // refill descriptors (clk_isp)
  output logic desc_valid,
  input  logic desc_ready,
  output line_entry_t desc_entry,
  output logic [7:0] desc_line,

  // counters (clk_mem)
  output logic [15:0] lines_written,
  output logic [15:0] lines_freed,
  output logic [16:0] slots_freed,
  output logic [15:0] axi_err_count,

  // reset quiesce (clk_mem)
  input  logic quiesce,
  output logic quiesced,

  // AXI4 manager (clk_mem)
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready
);

  // spill regions to writer
  logic [CODECS-1:0][5:0] words_written;
  logic word_read;
  logic [6:0] word_address;
  logic [127:0] word_data;
  logic [CODECS-1:0] seg_valid;
  logic [CODECS-1:0] seg_ready;
  logic [CODECS-1:0][7:0] seg_line;
  logic [CODECS-1:0][3:0] seg_slot;
  logic [CODECS-1:0][5:0] seg_size;
  logic rec_valid;
  logic rec_ready;
  logic rec_end;
  logic [7:0] rec_line;
  logic [15:0] rec_slot_kb;
  logic [9:0] rec_beats_m1;
  logic rec_sof;

  // index
  logic index_write;
  line_entry_t index_write_entry;
  logic index_valid;
  logic index_ready;
  line_entry_t index_entry;
  logic [7:0] index_line;

  // reader to refill regions
  logic desc_push;
  line_entry_t desc_push_entry;
  logic [7:0] desc_push_line;
  logic desc_full;
  logic [2*CODECS-1:0][3:0] blocks_held;
  logic [2*CODECS-1:0][6:0] words_taken;
  logic claim;
  logic [CONTEXT_W-1:0] claim_context;
  logic fill_valid;
  logic [CONTEXT_W-1:0] fill_context;
  logic [127:0] fill_data;

  // status and handshakes before the reset gate
  logic write_error;
  logic read_error;
  logic writer_quiesced;
  logic reader_quiesced;
  logic awvalid;
  logic wvalid;
  logic bready;
  logic arvalid;
  logic rready;
  logic port_enable;

  spill_stage u_spill_stage (
    .clk_isp(clk_isp),
    .rst_isp_n(rst_isp_n),
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .enc_word_valid(enc_word_valid),
    .enc_word_ready(enc_word_ready),
    .enc_word(enc_word),
    .enc_seg_valid(enc_seg_valid),
    .enc_seg_ready(enc_seg_ready),
    .enc_seg_line(enc_seg_line),
    .enc_seg_slot(enc_seg_slot),
    .enc_seg_size(enc_seg_size),
    .line_rec_valid(line_rec_valid),
    .line_rec_ready(line_rec_ready),
    .line_rec_end(line_rec_end),
    .line_rec_line(line_rec_line),
    .line_rec_slot_kb(line_rec_slot_kb),
    .line_rec_beats_m1(line_rec_beats_m1),
    .line_rec_sof(line_rec_sof),
    .words_written(words_written),
    .word_read(word_read),
    .word_address(word_address),
    .word_data(word_data),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_line(seg_line),
    .seg_slot(seg_slot),
    .seg_size(seg_size),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_end(rec_end),
    .rec_line(rec_line),
    .rec_slot_kb(rec_slot_kb),
    .rec_beats_m1(rec_beats_m1),
    .rec_sof(rec_sof)
  );

  axi_writer u_axi_writer (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .cfg_base(cfg_base),
    .cfg_region_kb(cfg_region_kb),
    .words_written(words_written),
    .word_read(word_read),
    .word_address(word_address),
    .word_data(word_data),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_line(seg_line),
    .seg_slot(seg_slot),
    .seg_size(seg_size),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_end(rec_end),
    .rec_line(rec_line),
    .rec_slot_kb(rec_slot_kb),
    .rec_beats_m1(rec_beats_m1),
    .rec_sof(rec_sof),
    .index_write(index_write),
    .index_entry(index_write_entry),
    .lines_written(lines_written),
    .write_error(write_error),
    .quiesce(quiesce),
    .quiesced(writer_quiesced),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awvalid(awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .wvalid(wvalid),
    .wready(m_axi_wready),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(bready)
  );

  spill_index u_spill_index (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .write_valid(index_write),
    .write_entry(index_write_entry),
    .read_valid(index_valid),
    .read_ready(index_ready),
    .read_entry(index_entry),
    .read_line(index_line)
  );

  axi_reader u_axi_reader (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .cfg_base(cfg_base),
    .cfg_region_kb(cfg_region_kb),
    .index_valid(index_valid),
    .index_ready(index_ready),
    .index_entry(index_entry),
    .index_line(index_line),
    .desc_push(desc_push),
    .desc_push_entry(desc_push_entry),
    .desc_push_line(desc_push_line),
    .desc_full(desc_full),
    .blocks_held(blocks_held),
    .words_taken(words_taken),
    .claim(claim),
    .claim_context(claim_context),
    .fill_valid(fill_valid),
    .fill_context(fill_context),
    .fill_data(fill_data),
    .lines_freed(lines_freed),
    .slots_freed(slots_freed),
    .read_error(read_error),
    .quiesce(quiesce),
    .quiesced(reader_quiesced),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(rready)
  );

  refill_stage u_refill_stage (
    .clk_isp(clk_isp),
    .rst_isp_n(rst_isp_n),
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_ready(ref_rd_ready),
    .ref_rd_data_valid(ref_rd_data_valid),
    .ref_rd_data(ref_rd_data),
    .ref_words_avail(ref_words_avail),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_entry(desc_entry),
    .desc_line(desc_line),
    .claim(claim),
    .claim_context(claim_context),
    .blocks_held(blocks_held),
    .words_taken(words_taken),
    .fill_valid(fill_valid),
    .fill_context(fill_context),
    .fill_data(fill_data),
    .desc_push(desc_push),
    .desc_push_entry(desc_push_entry),
    .desc_push_line(desc_push_line),
    .desc_full(desc_full)
  );

  // count B and R error responses, saturating
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      axi_err_count <= 16'd0;
    end else if (axi_err_count == 16'hFFFF) begin
      axi_err_count <= 16'hFFFF;
    end else if (write_error && read_error && axi_err_count != 16'hFFFE) begin
      axi_err_count <= axi_err_count + 16'd2;
    end else if (write_error || read_error) begin
      axi_err_count <= axi_err_count + 16'd1;
    end
  end

  assign quiesced = writer_quiesced && reader_quiesced;

  // Gate every valid and ready with the synchronous reset and with the raw
  // port, so that they drop at once when the NoC port enters reset.
  assign port_enable = rst_mem_n && rst_mem_port_n;
  assign m_axi_awvalid = awvalid && port_enable;
  assign m_axi_wvalid = wvalid && port_enable;
  assign m_axi_bready = bready && port_enable;
  assign m_axi_arvalid = arvalid && port_enable;
  assign m_axi_rready = rready && port_enable;

endmodule
