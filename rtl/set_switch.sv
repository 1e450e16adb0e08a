// Line set switch

module set_switch
  import lsf_pkg::*;
#(
  parameter int C = CODECS,
  parameter int TAG_W = 10
) (
  input  logic clk,
  input  logic rst_n,
  // spill set
  input  logic spill_valid,
  input  logic [1:0] spill_set,
  // ingress writes
  input  logic in_wr_valid,
  output logic in_wr_ready,
  input  logic [1:0] in_wr_set,
  input  logic [8:0] in_wr_addr,
  input  logic [127:0] in_wr_data,
  // decoder writes
  input  logic [C-1:0] dec_wr_valid,
  output logic [C-1:0] dec_wr_ready,
  input  logic [C-1:0][1:0] dec_wr_set,
  input  logic [C-1:0][8:0] dec_wr_addr,
  input  logic [C-1:0][127:0] dec_wr_data,
  input  logic [C-1:0] dec_seg_done,
  input  logic [C-1:0][1:0] dec_seg_done_set,
  input  logic [C-1:0][3:0] dec_seg_done_slot,
  // egress reads
  input  logic eg_rd_valid,
  output logic eg_rd_ready,
  input  logic [1:0] eg_rd_set,
  input  logic [8:0] eg_rd_addr,
  input  logic [5:0] eg_rd_tag,
  output logic eg_rd_data_valid,
  output logic [127:0] eg_rd_data,
  output logic [5:0] eg_rd_data_tag,
  // encoder reads
  input  logic [C-1:0] enc_rd_valid,
  output logic [C-1:0] enc_rd_ready,
  input  logic [C-1:0][8:0] enc_rd_addr,
  output logic [C-1:0] enc_rd_data_valid,
  output logic [127:0] enc_rd_data,
  // mask updates from the sequencer
  input  logic [2:0][15:0] seq_mask_set,
  input  logic [2:0][15:0] seq_mask_clear,
  // set ports
  output logic [2:0] set_wr_valid,
  input  logic [2:0] set_wr_ready,
  output logic [2:0][8:0] set_wr_addr,
  output logic [2:0][127:0] set_wr_data,
  output logic [2:0] set_rd_valid,
  input  logic [2:0] set_rd_ready,
  output logic [2:0][8:0] set_rd_addr,
  output logic [2:0][TAG_W-1:0] set_rd_tag,
  input  logic [2:0] set_rd_data_valid,
  input  logic [2:0][127:0] set_rd_data,
  input  logic [2:0][TAG_W-1:0] set_rd_data_tag,
  output logic [2:0][15:0] set_mask_set,
  output logic [2:0][15:0] set_mask_clear
);

  // Tag: {from encoder, encoder index, egress tag}.
  localparam int ENC_W = TAG_W - 7;

  logic [C-1:0] write_request;
  logic [C-1:0] write_grant;
  logic [$clog2(C)-1:0] write_next;
  logic [$clog2(C)-1:0] write_index;
  logic write_any;
  logic [2:0] ingress_hit;
  logic [2:0] egress_hit;
  logic [C-1:0] read_request;
  logic [C-1:0] read_grant;
  logic [$clog2(C)-1:0] read_next;
  logic [$clog2(C)-1:0] read_index;
  logic read_any;
  logic encoder_turn;

  // registered decoder write and segment completions
  logic decoder_valid;
  logic decoder_hold;
  logic [1:0] decoder_set;
  logic [8:0] decoder_addr;
  logic [127:0] decoder_data;
  logic [C-1:0] done_valid;
  logic [C-1:0][1:0] done_set;
  logic [C-1:0][3:0] done_slot;

  // Decoders share one registered write per cycle, twice their total rate. The registered write
  // waits a cycle where egress reads the same macro, because the next line's decoders write the
  // set egress is reading, and egress would otherwise lose a read to each of their writes. No new
  // write is granted while one waits.
  assign decoder_hold = decoder_valid & eg_rd_valid & (eg_rd_set == decoder_set)
                        & (eg_rd_addr[0] == decoder_addr[0]);
  assign write_request = dec_wr_valid & {C{~decoder_hold}};

  // grant decoder writes round robin
  always_comb begin
    logic found;
    int index;
    write_grant = '0;
    write_index = '0;
    found = 1'b0;
    for (int k = 0; k < C; k++) begin
      index = int'(write_next) + k;
      if (index >= C) begin
        index = index - C;
      end
      if (!found && write_request[index]) begin
        write_grant[index] = 1'b1;
        write_index = $clog2(C)'(index);
        found = 1'b1;
      end
    end
  end

  assign write_any = |write_request;
  assign dec_wr_ready = write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next <= '0;
      decoder_valid <= 1'b0;
      done_valid <= '0;
    end else begin
      decoder_valid <= write_any | decoder_hold;
      done_valid <= dec_seg_done;
      if (write_any) begin
        write_next <= (int'(write_index) == C - 1) ? '0 : write_index + 1'b1;
      end
    end
  end

  // Delay segment completions with the writes, so a mask bit never runs ahead of its data.
  always_ff @(posedge clk) begin
    if (write_any) begin
      decoder_set <= dec_wr_set[write_index];
      decoder_addr <= dec_wr_addr[write_index];
      decoder_data <= dec_wr_data[write_index];
    end
    done_set <= dec_seg_done_set;
    done_slot <= dec_seg_done_slot;
  end

  // Ingress and decoders never write the same set, because a set is either filled or refilled. A
  // write waits one cycle at most, since egress's next read is to the other macro, so its segment's
  // mask bit, two cycles behind the grant, never runs ahead of the egress read request register.
  logic hold_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
    end else begin
      hold_seen <= decoder_hold;
      if (in_wr_valid && decoder_valid) begin
        assert (in_wr_set != decoder_set);
      end
      if (hold_seen) begin
        assert (!decoder_hold);
      end
    end
  end

  // drive set write ports
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ingress_hit[s] = in_wr_valid & (in_wr_set == s[1:0]);
      set_wr_valid[s] = ingress_hit[s] | (decoder_valid & ~decoder_hold & (decoder_set == s[1:0]));
      set_wr_addr[s] = ingress_hit[s] ? in_wr_addr : decoder_addr;
      set_wr_data[s] = ingress_hit[s] ? in_wr_data : decoder_data;
    end
  end

  // return the ingress write handshake
  always_comb begin
    in_wr_ready = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (ingress_hit[s]) begin
        in_wr_ready = set_wr_ready[s];
      end
    end
  end

  // grant encoder reads round robin on the spill set
  assign read_request = enc_rd_valid & {C{spill_valid}};

  always_comb begin
    logic found;
    int index;
    read_grant = '0;
    read_index = '0;
    found = 1'b0;
    for (int k = 0; k < C; k++) begin
      index = int'(read_next) + k;
      if (index >= C) begin
        index = index - C;
      end
      if (!found && read_request[index]) begin
        read_grant[index] = 1'b1;
        read_index = $clog2(C)'(index);
        found = 1'b1;
      end
    end
  end

  assign read_any = |read_request;

  // drive set read ports, egress first
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      egress_hit[s] = eg_rd_valid & (eg_rd_set == s[1:0]);
    end
    encoder_turn = read_any & ~egress_hit[spill_set];
    for (int s = 0; s < 3; s++) begin
      if (egress_hit[s]) begin
        set_rd_valid[s] = 1'b1;
        set_rd_addr[s] = eg_rd_addr;
        set_rd_tag[s] = {1'b0, ENC_W'(0), eg_rd_tag};
      end else begin
        set_rd_valid[s] = encoder_turn & (spill_set == s[1:0]);
        set_rd_addr[s] = enc_rd_addr[read_index];
        set_rd_tag[s] = {1'b1, ENC_W'(read_index), 6'd0};
      end
    end
  end

  // return read handshakes
  always_comb begin
    eg_rd_ready = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (egress_hit[s]) begin
        eg_rd_ready = set_rd_ready[s];
      end
    end
    for (int e = 0; e < C; e++) begin
      enc_rd_ready[e] = read_grant[e] & encoder_turn & set_rd_ready[spill_set];
    end
  end

  // advance read round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next <= '0;
    end else if (encoder_turn && set_rd_ready[spill_set]) begin
      read_next <= (int'(read_index) == C - 1) ? '0 : read_index + 1'b1;
    end
  end

  // route returning read data by tag
  always_comb begin
    eg_rd_data_valid = 1'b0;
    eg_rd_data = '0;
    eg_rd_data_tag = '0;
    enc_rd_data_valid = '0;
    enc_rd_data = '0;
    for (int s = 0; s < 3; s++) begin
      if (set_rd_data_valid[s]) begin
        if (set_rd_data_tag[s][TAG_W-1]) begin
          for (int e = 0; e < C; e++) begin
            if (set_rd_data_tag[s][TAG_W-2:6] == ENC_W'(e)) begin
              enc_rd_data_valid[e] = 1'b1;
            end
          end
          enc_rd_data = enc_rd_data | set_rd_data[s];
        end else begin
          eg_rd_data_valid = 1'b1;
          eg_rd_data = eg_rd_data | set_rd_data[s];
          eg_rd_data_tag = eg_rd_data_tag | set_rd_data_tag[s][5:0];
        end
      end
    end
  end

  // merge mask updates with decoder segment completions
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      set_mask_set[s] = seq_mask_set[s];
      set_mask_clear[s] = seq_mask_clear[s];
      for (int d = 0; d < C; d++) begin
        if (done_valid[d] && done_set[d] == s[1:0]) begin
          set_mask_set[s][done_slot[d]] = 1'b1;
        end
      end
    end
  end

endmodule
