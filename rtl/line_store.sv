// Line store

module line_store
  import lsf_pkg::*;
#(
  parameter int C = CODECS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic scan_en,
  // ingress and egress streams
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
  // configuration
  input  logic cfg_valid,
  input  logic cfg_enable,
  input  logic [15:0] cfg_region_kb,
  // encoders
  output logic [C-1:0] enc_job_valid,
  input  logic [C-1:0] enc_job_ready,
  output logic [C-1:0][3:0] enc_job_slot,
  output logic [C-1:0][8:0] enc_job_pixels,
  output logic [C-1:0][7:0] enc_job_line,
  input  logic [C-1:0] enc_rd_valid,
  output logic [C-1:0] enc_rd_ready,
  input  logic [C-1:0][8:0] enc_rd_addr,
  output logic [C-1:0] enc_rd_data_valid,
  output logic [127:0] enc_rd_data,
  input  logic [C-1:0] enc_release,
  // decoders
  output logic [C-1:0] dec_job_valid,
  input  logic [C-1:0] dec_job_ready,
  output logic [C-1:0][3:0] dec_job_slot,
  output logic [C-1:0][5:0] dec_job_pixels,
  output logic [C-1:0][5:0] dec_job_size,
  output logic [C-1:0][1:0] dec_job_set,
  input  logic [C-1:0] dec_wr_valid,
  output logic [C-1:0] dec_wr_ready,
  input  logic [C-1:0][1:0] dec_wr_set,
  input  logic [C-1:0][8:0] dec_wr_addr,
  input  logic [C-1:0][127:0] dec_wr_data,
  input  logic [C-1:0] dec_seg_done,
  input  logic [C-1:0][1:0] dec_seg_done_set,
  input  logic [C-1:0][3:0] dec_seg_done_slot,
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
  output logic st_overlong,
  output logic [15:0] st_spilled,
  output logic [15:0] st_refilled
);

  localparam int TAG_W = 10;

  // line start
  logic start_ready;
  logic start_spill;
  logic [1:0] start_set;
  logic [15:0] spill_mask;
  logic start_taken;
  logic start_sof;
  logic segment_begin;

  // ingress writes
  logic in_wr_valid;
  logic in_wr_ready;
  logic [1:0] in_wr_set;
  logic [8:0] in_wr_addr;
  logic [127:0] in_wr_data;
  logic in_wr_spill;
  logic in_wr_segment_end;
  logic in_wr_line_end;
  logic [9:0] in_wr_beats_m1;

  // bypass and pending beat
  logic bypass_valid;
  logic [63:0] bypass_data;
  logic bypass_last;
  logic [9:0] bypass_beat;
  logic [1:0] bypass_set;
  logic pending_valid;
  logic [63:0] pending_data;
  logic [9:0] pending_beat;
  logic [1:0] pending_set;

  // set roles and state
  logic [2:0] set_active;
  logic [2:0] set_clear;
  logic [2:0] set_refill;
  logic [2:0] set_closed;
  logic [2:0][9:0] set_beats_m1;
  logic [2:0] set_sof;
  logic spill_valid;
  logic [1:0] spill_set;
  logic [2:0][15:0] seq_mask_set;
  logic [2:0][15:0] seq_mask_clear;

  // egress
  logic line_valid;
  logic [1:0] line_set;
  logic line_pop;
  logic release_valid;
  logic [1:0] release_set;
  logic drain_valid;
  logic [1:0] drain_set;
  logic [3:0] drain_slot;
  logic eg_rd_valid;
  logic eg_rd_ready;
  logic [1:0] eg_rd_set;
  logic [8:0] eg_rd_addr;
  logic [5:0] eg_rd_tag;
  logic eg_rd_data_valid;
  logic [127:0] eg_rd_data;
  logic [5:0] eg_rd_data_tag;

  // set ports
  logic [2:0] set_wr_valid;
  logic [2:0] set_wr_ready;
  logic [2:0][8:0] set_wr_addr;
  logic [2:0][127:0] set_wr_data;
  logic [2:0] set_rd_valid;
  logic [2:0] set_rd_ready;
  logic [2:0][8:0] set_rd_addr;
  logic [2:0][TAG_W-1:0] set_rd_tag;
  logic [2:0] set_rd_data_valid;
  logic [2:0][127:0] set_rd_data;
  logic [2:0][TAG_W-1:0] set_rd_data_tag;
  logic [2:0][15:0] set_mask_set;
  logic [2:0][15:0] set_mask_clear;
  logic [2:0][15:0] set_mask;
  logic [2:0][9:0] set_wr_pointer;

  ingress_port u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .start_ready(start_ready),
    .start_spill(start_spill),
    .start_set(start_set),
    .spill_mask(spill_mask),
    .start_taken(start_taken),
    .start_sof(start_sof),
    .segment_begin(segment_begin),
    .wr_valid(in_wr_valid),
    .wr_ready(in_wr_ready),
    .wr_set(in_wr_set),
    .wr_addr(in_wr_addr),
    .wr_data(in_wr_data),
    .wr_spill(in_wr_spill),
    .wr_segment_end(in_wr_segment_end),
    .wr_line_end(in_wr_line_end),
    .wr_beats_m1(in_wr_beats_m1),
    .bypass_valid(bypass_valid),
    .bypass_data(bypass_data),
    .bypass_last(bypass_last),
    .bypass_beat(bypass_beat),
    .bypass_set(bypass_set),
    .pending_valid(pending_valid),
    .pending_data(pending_data),
    .pending_beat(pending_beat),
    .pending_set(pending_set),
    .st_overlong(st_overlong)
  );

  line_sequencer #(
    .C(C)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_region_kb(cfg_region_kb),
    .start_ready(start_ready),
    .start_spill(start_spill),
    .start_set(start_set),
    .spill_mask(spill_mask),
    .start_taken(start_taken),
    .start_sof(start_sof),
    .segment_begin(segment_begin),
    .wr_event(in_wr_valid & in_wr_ready),
    .wr_set(in_wr_set),
    .wr_slot(in_wr_addr[8:5]),
    .wr_spill(in_wr_spill),
    .wr_segment_end(in_wr_segment_end),
    .wr_line_end(in_wr_line_end),
    .wr_beats_m1(in_wr_beats_m1),
    .set_active(set_active),
    .set_clear(set_clear),
    .set_refill(set_refill),
    .set_closed(set_closed),
    .set_beats_m1(set_beats_m1),
    .set_sof(set_sof),
    .spill_valid(spill_valid),
    .spill_set(spill_set),
    .set_mask(set_mask),
    .mask_set(seq_mask_set),
    .mask_clear(seq_mask_clear),
    .line_valid(line_valid),
    .line_set(line_set),
    .line_pop(line_pop),
    .release_valid(release_valid),
    .release_set(release_set),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_slot(drain_slot),
    .enc_job_valid(enc_job_valid),
    .enc_job_ready(enc_job_ready),
    .enc_job_slot(enc_job_slot),
    .enc_job_pixels(enc_job_pixels),
    .enc_job_line(enc_job_line),
    .enc_release(enc_release),
    .dec_job_valid(dec_job_valid),
    .dec_job_ready(dec_job_ready),
    .dec_job_slot(dec_job_slot),
    .dec_job_pixels(dec_job_pixels),
    .dec_job_size(dec_job_size),
    .dec_job_set(dec_job_set),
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
    .st_spilled(st_spilled),
    .st_refilled(st_refilled)
  );

  set_switch #(
    .C(C),
    .TAG_W(TAG_W)
  ) u_switch (
    .clk(clk),
    .rst_n(rst_n),
    .spill_valid(spill_valid),
    .spill_set(spill_set),
    .in_wr_valid(in_wr_valid),
    .in_wr_ready(in_wr_ready),
    .in_wr_set(in_wr_set),
    .in_wr_addr(in_wr_addr),
    .in_wr_data(in_wr_data),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_ready(dec_wr_ready),
    .dec_wr_set(dec_wr_set),
    .dec_wr_addr(dec_wr_addr),
    .dec_wr_data(dec_wr_data),
    .dec_seg_done(dec_seg_done),
    .dec_seg_done_set(dec_seg_done_set),
    .dec_seg_done_slot(dec_seg_done_slot),
    .eg_rd_valid(eg_rd_valid),
    .eg_rd_ready(eg_rd_ready),
    .eg_rd_set(eg_rd_set),
    .eg_rd_addr(eg_rd_addr),
    .eg_rd_tag(eg_rd_tag),
    .eg_rd_data_valid(eg_rd_data_valid),
    .eg_rd_data(eg_rd_data),
    .eg_rd_data_tag(eg_rd_data_tag),
    .enc_rd_valid(enc_rd_valid),
    .enc_rd_ready(enc_rd_ready),
    .enc_rd_addr(enc_rd_addr),
    .enc_rd_data_valid(enc_rd_data_valid),
    .enc_rd_data(enc_rd_data),
    .seq_mask_set(seq_mask_set),
    .seq_mask_clear(seq_mask_clear),
    .set_wr_valid(set_wr_valid),
    .set_wr_ready(set_wr_ready),
    .set_wr_addr(set_wr_addr),
    .set_wr_data(set_wr_data),
    .set_rd_valid(set_rd_valid),
    .set_rd_ready(set_rd_ready),
    .set_rd_addr(set_rd_addr),
    .set_rd_tag(set_rd_tag),
    .set_rd_data_valid(set_rd_data_valid),
    .set_rd_data(set_rd_data),
    .set_rd_data_tag(set_rd_data_tag),
    .set_mask_set(set_mask_set),
    .set_mask_clear(set_mask_clear)
  );

  for (genvar s = 0; s < 3; s++) begin : g_set
    line_set #(
      .TAG_W(TAG_W)
    ) u_set (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .active(set_active[s]),
      .clear(set_clear[s]),
      .wr_valid(set_wr_valid[s]),
      .wr_ready(set_wr_ready[s]),
      .wr_addr(set_wr_addr[s]),
      .wr_data(set_wr_data[s]),
      .rd_valid(set_rd_valid[s]),
      .rd_ready(set_rd_ready[s]),
      .rd_addr(set_rd_addr[s]),
      .rd_tag(set_rd_tag[s]),
      .rd_data_valid(set_rd_data_valid[s]),
      .rd_data(set_rd_data[s]),
      .rd_data_tag(set_rd_data_tag[s]),
      .mask_set(set_mask_set[s]),
      .mask_clear(set_mask_clear[s]),
      .mask(set_mask[s]),
      .wr_pointer(set_wr_pointer[s])
    );
  end

  egress_port u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .line_valid(line_valid),
    .line_set(line_set),
    .line_pop(line_pop),
    .set_refill(set_refill),
    .set_closed(set_closed),
    .set_beats_m1(set_beats_m1),
    .set_sof(set_sof),
    .set_wr_pointer(set_wr_pointer),
    .set_mask(set_mask),
    .release_valid(release_valid),
    .release_set(release_set),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_slot(drain_slot),
    .rd_valid(eg_rd_valid),
    .rd_ready(eg_rd_ready),
    .rd_set(eg_rd_set),
    .rd_addr(eg_rd_addr),
    .rd_tag(eg_rd_tag),
    .rd_data_valid(eg_rd_data_valid),
    .rd_data(eg_rd_data),
    .rd_data_tag(eg_rd_data_tag),
    .bypass_valid(bypass_valid),
    .bypass_data(bypass_data),
    .bypass_last(bypass_last),
    .bypass_beat(bypass_beat),
    .bypass_set(bypass_set),
    .pending_valid(pending_valid),
    .pending_data(pending_data),
    .pending_beat(pending_beat),
    .pending_set(pending_set)
  );

endmodule
