// Line-spill FIFO shared sizes

package lsf_pkg;

  // segment codecs per direction, and the decoder contexts (two a decoder)
  localparam int CODECS = 5;
  localparam int CODEC_W = $clog2(CODECS);
  localparam int CONTEXTS = 2 * CODECS;
  localparam int CONTEXT_W = $clog2(CONTEXTS);

  // scan chains, no more than 280 flops each
  localparam int SCAN_CHAINS = 82;

  // data widths
  localparam int PIX_W = 16;
  localparam int BEAT_W = 64;
  localparam int WORD_W = 128;

  // line and segment geometry
  localparam int LINE_BEATS_MAX = 1024;
  localparam int LINE_WORDS = 512;
  localparam int SEG_WORDS = 32;
  localparam int SEGS = 16;
  localparam int SEG_PIXELS = 256;

  // segment code
  localparam int SEG_SIZE_MAX = 62;
  localparam int UNARY_LIMIT = 15;
  localparam int RICE_START = 16;

  // staging regions and bursts
  localparam int SPILL_REGION_WORDS = 16;
  localparam int REFILL_REGION_WORDS = 16;
  localparam int READ_BURST = 4;
  localparam int WRITE_BURST_MAX = 8;

  // DRAM index ring
  localparam int INDEX_LINES = 256;

  // one spilled line as kept in the index; size[s] is the least significant field
  typedef struct packed {
    logic [15:0] slot_kb;
    logic sof;
    logic [9:0] beats_m1;
    logic [15:0][5:0] size;
  } line_entry_t;

  // Balance the two halves of a refilled line's positions. Bit k set
  // decodes segment k+8 before segment k, and each pair is put the way that
  // brings the words of positions 0 to 7 and 8 to 15 closer. Pairs 2 and 3
  // keep their order: swapped, segment 2 or 3 would be decoded in round 2
  // (position 10 or 11), too late for egress, which needs it 128 or 192
  // cycles into the line.
  function automatic logic [7:0] pair_order(line_entry_t entry);
    logic signed [10:0] balance;
    logic signed [10:0] difference;
    logic [7:0] swap;
    balance = '0;
    swap = '0;
    for (int k = 0; k < 8; k++) begin
      difference = 11'(entry.size[k]) - 11'(entry.size[k + 8]);
      swap[k] = (k != 2) && (k != 3) && (entry.size[k + 8] != 6'd0) && (balance != 11'sd0) && (difference != 11'sd0)
                && ((balance < 11'sd0) == (difference < 11'sd0));
      balance = swap[k] ? balance - difference : balance + difference;
    end
    return swap;
  endfunction

  // segment decoded at a position of the refill order
  function automatic logic [3:0] order_segment(logic [7:0] order, logic [3:0] position);
    return {position[3] ^ order[position[2:0]], position[2:0]};
  endfunction

endpackage
