// Segment bit packer

module segment_encoder_packer (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output logic advance,
  input  logic code_valid,
  input  logic [30:0] code,
  input  logic [4:0] code_length,
  input  logic code_last,
  output logic word_valid,
  input  logic word_ready,
  output logic [127:0] word,
  output logic record_valid,
  input  logic record_ready,
  output logic [5:0] record_size
);

  // Bit collector

  logic [30:0] pending_bits;
  logic [4:0] pending_count;
  logic flush_pending;

  logic [30:0] base_bits;
  logic [4:0] base_count;
  logic [61:0] merged;
  logic [5:0] total;
  logic chunk_full;
  logic chunk_exact;

  // A segment's remaining bits leave as a chunk in the cycle after its
  // last code. The next segment's first code, never 32 bits long, starts
  // at bit 0 in that cycle.
  assign base_bits = flush_pending ? 31'd0 : pending_bits;
  assign base_count = flush_pending ? 5'd0 : pending_count;

  // place the code above the pending bits
  assign merged = {31'd0, base_bits} | ({31'd0, code} << base_count);
  assign total = {1'b0, base_count} + {1'b0, code_length};
  assign chunk_full = code_valid && total[5];
  assign chunk_exact = total[4:0] == 5'd0;

  // keep the bits above a full chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_bits <= '0;
      pending_count <= '0;
      flush_pending <= 1'b0;
    end else if (run) begin
      if (advance) begin
        if (code_valid) begin
          pending_bits <= total[5] ? {1'b0, merged[61:32]} : merged[30:0];
          pending_count <= total[4:0];
        end else begin
          pending_bits <= base_bits;
          pending_count <= base_count;
        end
        flush_pending <= code_valid && code_last && !(total[5] && chunk_exact);
      end
    end
  end

  // Chunk queue

  logic chunk_push;
  logic chunk_take;
  logic [32:0] chunk_in;
  logic [32:0] chunk_entry [4];
  logic [1:0] chunk_write;
  logic [1:0] chunk_read;
  logic [2:0] chunk_count;
  logic [31:0] chunk;
  logic chunk_last;

  // mark the segment's last chunk, which holds at least one bit
  assign chunk_push = advance && (flush_pending || chunk_full);
  assign chunk_in = flush_pending ? {1'b1, 1'b0, pending_bits} : {code_last && chunk_exact, merged[31:0]};

  // Stall on the registered chunk count only, so that word_ready drives
  // no more than the word register and this queue. Four entries ride out
  // a few cycles of word_ready low while escapes fill a chunk every cycle.
  assign advance = chunk_count != 3'd4;

  assign {chunk_last, chunk} = chunk_entry[chunk_read];

  // queue chunks in order
  always_ff @(posedge clk) begin
    if (run) begin
      if (chunk_push) begin
        chunk_entry[chunk_write] <= chunk_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_write <= '0;
      chunk_read <= '0;
      chunk_count <= '0;
    end else if (run) begin
      if (chunk_push) begin
        chunk_write <= chunk_write + 2'd1;
      end
      if (chunk_take) begin
        chunk_read <= chunk_read + 2'd1;
      end
      chunk_count <= chunk_count + 3'(chunk_push) - 3'(chunk_take);
    end
  end

  // Output word

  logic [3:0][31:0] word_chunks;
  logic [1:0] word_index;
  logic word_full;
  logic word_end;
  logic word_accept;
  logic [5:0] words_accepted;

  // Hold every word while a record waits, because the writer finds the end
  // of a segment only from its record.
  assign word_valid = word_full && !record_valid;
  assign word_accept = word_valid && word_ready;
  assign chunk_take = (chunk_count != 3'd0) && (!word_full || word_accept);
  assign word = word_chunks;

  // fill the word a chunk at a time, zeros above a segment's last chunk
  always_ff @(posedge clk) begin
    if (run) begin
      if (chunk_take) begin
        for (int index = 0; index < 4; index++) begin
          if (index == int'(word_index)) begin
            word_chunks[index] <= chunk;
          end else if (chunk_last && index > int'(word_index)) begin
            word_chunks[index] <= 32'd0;
          end
        end
      end
    end
  end

  // present the word once full or at the segment's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      word_full <= 1'b0;
      word_end <= 1'b0;
    end else if (run) begin
      if (chunk_take) begin
        word_index <= (chunk_last || word_index == 2'd3) ? 2'd0 : word_index + 2'd1;
        word_full <= chunk_last || word_index == 2'd3;
        word_end <= chunk_last;
      end else if (word_accept) begin
        word_full <= 1'b0;
      end
    end
  end

  // Segment record

  // count the words, then raise the record after the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      words_accepted <= '0;
    end else if (run) begin
      if (word_accept && word_end) begin
        record_valid <= 1'b1;
        words_accepted <= '0;
      end else begin
        if (record_ready) begin
          record_valid <= 1'b0;
        end
        if (word_accept) begin
          words_accepted <= words_accepted + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (word_accept && word_end) begin
        record_size <= words_accepted + 6'd1;
      end
    end
  end

endmodule
