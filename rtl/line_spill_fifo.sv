// Line-spill FIFO engine

module line_spill_fifo
  import lsf_pkg::*;
(
  input  logic clk_isp,
  input  logic clk_mem,
  input  logic clk_ring,
  input  logic rst_isp_n,
  input  logic rst_mem_n,
  input  logic rst_ring_n,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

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
  output logic m_axi_rready,

  input  logic [15:0] ring_in,
  input  logic ring_in_valid,
  output logic [15:0] ring_out,
  output logic ring_out_valid,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int C = CODECS;

  // resets
  logic isp_rst_n;
  logic mem_rst_n;
  logic ring_rst_n;
  logic quiesce;
  logic quiesced;

  reset_group u_resets (
    .clk_isp(clk_isp),
    .clk_mem(clk_mem),
    .test_mode(test_mode),
    .rst_isp_port_n(rst_isp_n),
    .rst_mem_port_n(rst_mem_n),
    .isp_rst_n(isp_rst_n),
    .mem_rst_n(mem_rst_n),
    .quiesce(quiesce),
    .quiesced(quiesced)
  );

  reset_sync u_ring_reset (
    .clk(clk_ring),
    .arst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_n(ring_rst_n)
  );

  // configuration and status
  logic reg_wr;
  logic reg_rd;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic cfg_valid;
  logic cfg_enable;
  logic [29:0] cfg_base;
  logic [15:0] cfg_region_kb;
  logic backlog_empty;
  logic [9:0] backlog_count;
  logic st_overlong;
  logic [15:0] st_spilled;
  logic [15:0] st_refilled;
  logic [15:0] axi_err_count;

  ring_node u_ring (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .rst_port_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  config_sync u_config (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk_isp(clk_isp),
    .isp_rst_n(isp_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_base(cfg_base),
    .cfg_region_kb(cfg_region_kb),
    .backlog_empty(backlog_empty),
    .backlog_count(backlog_count),
    .st_overlong(st_overlong),
    .st_spilled(st_spilled),
    .st_refilled(st_refilled),
    .axi_err_count(axi_err_count)
  );

  // encoder connections
  logic [C-1:0] enc_job_valid;
  logic [C-1:0] enc_job_ready;
  logic [C-1:0][3:0] enc_job_slot;
  logic [C-1:0][8:0] enc_job_pixels;
  logic [C-1:0][7:0] enc_job_line;
  logic [C-1:0] enc_rd_valid;
  logic [C-1:0] enc_rd_ready;
  logic [C-1:0][8:0] enc_rd_addr;
  logic [C-1:0] enc_rd_data_valid;
  logic [127:0] enc_rd_data;
  logic [C-1:0] enc_release;
  logic [C-1:0] enc_word_valid;
  logic [C-1:0] enc_word_ready;
  logic [C-1:0][127:0] enc_word;
  logic [C-1:0] enc_seg_valid;
  logic [C-1:0] enc_seg_ready;
  logic [C-1:0][7:0] enc_seg_line;
  logic [C-1:0][3:0] enc_seg_slot;
  logic [C-1:0][5:0] enc_seg_size;
  logic [C-1:0] enc_busy;

  // decoder connections
  logic [C-1:0] dec_job_valid;
  logic [C-1:0] dec_job_ready;
  logic [C-1:0][3:0] dec_job_slot;
  logic [C-1:0][5:0] dec_job_pixels;
  logic [C-1:0][5:0] dec_job_size;
  logic [C-1:0][1:0] dec_job_set;
  logic [2*C-1:0] ref_rd_valid;
  logic [2*C-1:0] ref_rd_ready;
  logic [2*C-1:0] ref_rd_data_valid;
  logic [127:0] ref_rd_data;
  logic [2*C-1:0][4:0] ref_words_avail;
  logic [C-1:0] dec_wr_valid;
  logic [C-1:0] dec_wr_ready;
  logic [C-1:0][1:0] dec_wr_set;
  logic [C-1:0][8:0] dec_wr_addr;
  logic [C-1:0][127:0] dec_wr_data;
  logic [C-1:0] dec_seg_done;
  logic [C-1:0][1:0] dec_seg_done_set;
  logic [C-1:0][3:0] dec_seg_done_slot;
  logic [C-1:0] dec_busy;

  // line records and descriptors
  logic line_rec_valid;
  logic line_rec_ready;
  logic line_rec_end;
  logic [7:0] line_rec_line;
  logic [15:0] line_rec_slot_kb;
  logic [9:0] line_rec_beats_m1;
  logic line_rec_sof;
  logic desc_valid;
  logic desc_ready;
  line_entry_t desc_entry;
  logic [7:0] desc_line;
  logic [15:0] lines_written;
  logic [15:0] lines_freed;
  logic [16:0] slots_freed;

  // line store
  line_store u_store (
    .clk(clk_isp),
    .rst_n(isp_rst_n),
    .rst_port_n(rst_isp_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_region_kb(cfg_region_kb),
    .enc_job_valid(enc_job_valid),
    .enc_job_ready(enc_job_ready),
    .enc_job_slot(enc_job_slot),
    .enc_job_pixels(enc_job_pixels),
    .enc_job_line(enc_job_line),
    .enc_rd_valid(enc_rd_valid),
    .enc_rd_ready(enc_rd_ready),
    .enc_rd_addr(enc_rd_addr),
    .enc_rd_data_valid(enc_rd_data_valid),
    .enc_rd_data(enc_rd_data),
    .enc_release(enc_release),
    .dec_job_valid(dec_job_valid),
    .dec_job_ready(dec_job_ready),
    .dec_job_slot(dec_job_slot),
    .dec_job_pixels(dec_job_pixels),
    .dec_job_size(dec_job_size),
    .dec_job_set(dec_job_set),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_ready(dec_wr_ready),
    .dec_wr_set(dec_wr_set),
    .dec_wr_addr(dec_wr_addr),
    .dec_wr_data(dec_wr_data),
    .dec_seg_done(dec_seg_done),
    .dec_seg_done_set(dec_seg_done_set),
    .dec_seg_done_slot(dec_seg_done_slot),
    .line_rec_valid(line_rec_valid),
    .line_rec_ready(line_rec_ready),
    .line_rec_end(line_rec_end),
    .line_rec_line(line_rec_line),
    .line_rec_slot_kb(line_rec_slot_kb),
    .line_rec_beats_m1(line_rec_beats_m1),
    .line_rec_sof(line_rec_sof),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_entry(desc_entry),
    .desc_line(desc_line),
    .lines_freed(lines_freed),
    .slots_freed(slots_freed),
    .backlog_empty(backlog_empty),
    .backlog_count(backlog_count),
    .st_overlong(st_overlong),
    .st_spilled(st_spilled),
    .st_refilled(st_refilled)
  );

  // segment codecs
  // A codec's registers update only while it works or is offered work,
  // which the clock gates that synthesis adds for them then honour. A gate of
  // the codec's own in front of those would put its registers behind two
  // gates in a row, past the insertion-delay limit.
  for (genvar codec = 0; codec < C; codec++) begin : g_codec
    logic enc_run;
    logic dec_run;

    assign enc_run = enc_busy[codec] | enc_job_valid[codec];
    assign dec_run = dec_busy[codec] | dec_job_valid[codec];

    segment_encoder u_enc (
      .clk(clk_isp),
      .rst_n(isp_rst_n),
      .run(enc_run),
      .enc_job_valid(enc_job_valid[codec]),
      .enc_job_ready(enc_job_ready[codec]),
      .enc_job_slot(enc_job_slot[codec]),
      .enc_job_pixels(enc_job_pixels[codec]),
      .enc_job_line(enc_job_line[codec]),
      .enc_rd_valid(enc_rd_valid[codec]),
      .enc_rd_ready(enc_rd_ready[codec]),
      .enc_rd_addr(enc_rd_addr[codec]),
      .enc_rd_data_valid(enc_rd_data_valid[codec]),
      .enc_rd_data(enc_rd_data),
      .enc_release(enc_release[codec]),
      .enc_word_valid(enc_word_valid[codec]),
      .enc_word_ready(enc_word_ready[codec]),
      .enc_word(enc_word[codec]),
      .enc_seg_valid(enc_seg_valid[codec]),
      .enc_seg_ready(enc_seg_ready[codec]),
      .enc_seg_line(enc_seg_line[codec]),
      .enc_seg_slot(enc_seg_slot[codec]),
      .enc_seg_size(enc_seg_size[codec]),
      .busy(enc_busy[codec])
    );

    segment_decoder u_dec (
      .clk(clk_isp),
      .rst_n(isp_rst_n),
      .run(dec_run),
      .dec_job_valid(dec_job_valid[codec]),
      .dec_job_ready(dec_job_ready[codec]),
      .dec_job_slot(dec_job_slot[codec]),
      .dec_job_pixels(dec_job_pixels[codec]),
      .dec_job_size(dec_job_size[codec]),
      .dec_job_set(dec_job_set[codec]),
      .ref_rd_valid(ref_rd_valid[2*codec+1:2*codec]),
      .ref_rd_ready(ref_rd_ready[2*codec+1:2*codec]),
      .ref_rd_data_valid(ref_rd_data_valid[2*codec+1:2*codec]),
      .ref_rd_data(ref_rd_data),
      .ref_words_avail(ref_words_avail[2*codec+1:2*codec]),
      .dec_wr_valid(dec_wr_valid[codec]),
      .dec_wr_ready(dec_wr_ready[codec]),
      .dec_wr_set(dec_wr_set[codec]),
      .dec_wr_addr(dec_wr_addr[codec]),
      .dec_wr_data(dec_wr_data[codec]),
      .dec_seg_done(dec_seg_done[codec]),
      .dec_seg_done_set(dec_seg_done_set[codec]),
      .dec_seg_done_slot(dec_seg_done_slot[codec]),
      .busy(dec_busy[codec])
    );
  end

  // staging, index and AXI manager
  dram_path u_dram (
    .clk_isp(clk_isp),
    .rst_isp_n(isp_rst_n),
    .clk_mem(clk_mem),
    .rst_mem_n(mem_rst_n),
    .rst_mem_port_n(rst_mem_n),
    .cfg_base(cfg_base),
    .cfg_region_kb(cfg_region_kb),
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
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_ready(ref_rd_ready),
    .ref_rd_data_valid(ref_rd_data_valid),
    .ref_rd_data(ref_rd_data),
    .ref_words_avail(ref_words_avail),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_entry(desc_entry),
    .desc_line(desc_line),
    .lines_written(lines_written),
    .lines_freed(lines_freed),
    .slots_freed(slots_freed),
    .axi_err_count(axi_err_count),
    .quiesce(quiesce),
    .quiesced(quiesced),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
