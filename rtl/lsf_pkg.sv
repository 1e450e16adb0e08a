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

endpackage
