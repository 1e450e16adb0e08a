// Line-spill FIFO reference model

package lsf_ref_pkg;

  typedef logic [15:0] pixel_t;
  typedef logic [63:0] beat_t;
  typedef logic [127:0] word_t;
  typedef pixel_t pixel_queue_t[$];
  typedef word_t word_queue_t[$];

  // Segment code
  localparam int UNARY_LIMIT = 15;
  localparam int ESCAPE_LENGTH = 31;
  localparam int STATISTIC_START = 16;
  localparam int STATISTIC_MASK = 18'h3FFFF;

  // Line and segment geometry
  localparam int SEGMENT_PIXELS = 256;
  localparam int SEGMENT_BEATS = 64;
  localparam int LINE_BEATS_MAX = 1024;
  localparam int SEGMENT_WORDS_MAX = 62;

  // DRAM layout
  localparam int WORD_BYTES = 16;
  localparam int SLOT_BYTES = 1024;
  localparam int REGION_KB_MIN = 16;
  localparam int WRITE_BURST_MAX = 16;
  localparam int READ_BURST_MAX = 4;

  // Segment tag, which the bench places in pixel 0 of every segment to find it in DRAM
  localparam int TAG_SERIAL_BITS = 9;
  localparam logic [15:0] TAG_BASE = 16'h2000;

  // Rice parameter from the statistic two pixels back
  function automatic int rice_parameter(int statistic);
    int shifted;
    int length;
    shifted = statistic >> 3;
    length = 0;
    while (shifted != 0) begin
      length++;
      shifted = shifted >> 1;
    end
    return (length > UNARY_LIMIT) ? UNARY_LIMIT : length;
  endfunction

  function automatic int next_statistic(int statistic, int mapped);
    return (statistic - (statistic >> 2) + mapped) & STATISTIC_MASK;
  endfunction

  // Fold a signed residual onto 0, 1, 2, ...
  function automatic int map_residual(pixel_t value, pixel_t prediction);
    logic [15:0] residual;
    logic [15:0] mapped;
    residual = value - prediction;
    mapped = {residual[14:0], 1'b0} ^ {16{residual[15]}};
    return int'(mapped);
  endfunction

  function automatic pixel_t unmap_residual(int mapped, pixel_t prediction);
    logic [15:0] residual;
    residual = 16'(mapped >> 1) ^ {16{mapped[0]}};
    return prediction + residual;
  endfunction

  function automatic int code_length(int mapped, int parameter_k);
    int quotient;
    quotient = mapped >> parameter_k;
    return (quotient >= UNARY_LIMIT) ? ESCAPE_LENGTH : quotient + 1 + parameter_k;
  endfunction

  // Encode one segment into 128-bit words, first bit in bit 0
  function automatic int encode_segment(input pixel_queue_t pixels, output word_queue_t words);
    word_t current;
    int fill;
    int older;
    int newer;
    words = {};
    current = '0;
    fill = 0;
    older = STATISTIC_START;
    newer = STATISTIC_START;
    for (int i = 0; i < pixels.size(); i++) begin
      pixel_t prediction;
      int mapped;
      int parameter_k;
      int quotient;
      longint code;
      int length;
      prediction = (i < 2) ? 16'h0 : pixels[i - 2];
      mapped = map_residual(pixels[i], prediction);
      parameter_k = rice_parameter(older);
      quotient = mapped >> parameter_k;

      // Build the code with its first bit in bit 0
      if (quotient < UNARY_LIMIT) begin
        code = (longint'(mapped & ((1 << parameter_k) - 1)) << (quotient + 1)) | ((longint'(1) << quotient) - 1);
        length = quotient + 1 + parameter_k;
      end else begin
        code = (longint'(pixels[i]) << UNARY_LIMIT) | 64'h7FFF;
        length = ESCAPE_LENGTH;
      end

      // Append it bit by bit
      for (int b = 0; b < length; b++) begin
        current[fill] = code[b];
        fill++;
        if (fill == 128) begin
          words.push_back(current);
          current = '0;
          fill = 0;
        end
      end

      older = newer;
      newer = next_statistic(newer, mapped);
    end
    if (fill > 0) begin
      words.push_back(current);
    end
    return words.size();
  endfunction

  // Decode count pixels from size words and return the bits used
  function automatic int decode_segment(input word_queue_t words, input int size, input int count, output pixel_queue_t pixels);
    int position;
    int older;
    int newer;
    pixels = {};
    position = 0;
    older = STATISTIC_START;
    newer = STATISTIC_START;
    for (int i = 0; i < count; i++) begin
      logic [255:0] pair;
      logic [30:0] window;
      int index;
      pixel_t prediction;
      pixel_t value;
      int parameter_k;
      int quotient;
      int mapped;

      // Take 31 bits at the bit pointer, zeros past the last word
      index = position / 128;
      pair[127:0] = (index < size && index < words.size()) ? words[index] : '0;
      pair[255:128] = (index + 1 < size && index + 1 < words.size()) ? words[index + 1] : '0;
      window = 31'(pair >> (position % 128));
      prediction = (i < 2) ? 16'h0 : pixels[i - 2];
      parameter_k = rice_parameter(older);

      // Count the unary ones
      quotient = 0;
      while (quotient < UNARY_LIMIT && window[quotient]) begin
        quotient++;
      end

      if (quotient == UNARY_LIMIT) begin
        value = window[30:15];
        mapped = map_residual(value, prediction);
        position += ESCAPE_LENGTH;
      end else begin
        mapped = (quotient << parameter_k) | int'((window >> (quotient + 1)) & ((1 << parameter_k) - 1));
        value = unmap_residual(mapped, prediction);
        position += quotient + 1 + parameter_k;
      end
      pixels.push_back(value);
      older = newer;
      newer = next_statistic(newer, mapped);
    end
    return position;
  endfunction

  // Index of the first word that differs, -1 where none does
  function automatic int first_difference(const ref word_queue_t written, const ref word_queue_t wanted);
    int count;
    count = (written.size() < wanted.size()) ? written.size() : wanted.size();
    for (int i = 0; i < count; i++) begin
      if (written[i] !== wanted[i]) begin
        return i;
      end
    end
    return (written.size() == wanted.size()) ? -1 : count;
  endfunction

  // Segments of a line, and the pixels in each
  function automatic int segment_count(int beats);
    return (beats + SEGMENT_BEATS - 1) / SEGMENT_BEATS;
  endfunction

  function automatic int segment_pixel_count(int beats, int segment);
    int last;
    last = segment_count(beats) - 1;
    return (segment < last) ? SEGMENT_PIXELS : 4 * beats - SEGMENT_PIXELS * last;
  endfunction

  function automatic pixel_t beat_pixel(beat_t beat, int index);
    return beat[16 * index +: 16];
  endfunction

  // Tag carried in pixel 0 of a segment
  function automatic pixel_t segment_tag(int serial, int segment);
    return TAG_BASE | pixel_t'((serial % (1 << TAG_SERIAL_BITS)) << 4) | pixel_t'(segment & 15);
  endfunction

  function automatic bit is_segment_tag(pixel_t value);
    return (value & ~16'h1FFF) == TAG_BASE;
  endfunction

  // DRAM address rules
  function automatic int region_in_use(int region_kb);
    return (region_kb < REGION_KB_MIN) ? REGION_KB_MIN : region_kb;
  endfunction

  function automatic logic [39:0] slot_address(logic [39:0] base, int region_kb, int slot_kb, int segment);
    return base + 40'((slot_kb + segment) % region_in_use(region_kb)) * SLOT_BYTES;
  endfunction

  // Empty when the burst is legal, else the rule it breaks
  function automatic string burst_fault(logic [39:0] address, int length, int beats_max, logic [39:0] base, int region_kb);
    longint offset;
    longint last;
    offset = longint'(address) - longint'(base);
    last = offset + length * WORD_BYTES - 1;
    if (length < 1 || length > beats_max) begin
      return $sformatf("length %0d beats (limit %0d)", length, beats_max);
    end
    if (address[3:0] != 4'h0) begin
      return "address not on a 16-byte beat";
    end
    if (offset < 0 || last >= longint'(region_in_use(region_kb)) * SLOT_BYTES) begin
      return "outside the spill region";
    end
    if ((address & 40'h3FF) + length * WORD_BYTES > SLOT_BYTES) begin
      return "leaves its 1 KB slot";
    end
    if ((address & 40'hFFF) + length * WORD_BYTES > 4096) begin
      return "crosses a 4 KB boundary";
    end
    return "";
  endfunction

  // One line as sent, and what became of it
  class line_record;
    int serial = 0;
    bit sof = 1'b0;
    int beats = 0;
    int sent_beats = 0;
    beat_t data[];
    bit dropped = 1'b0;

    // Spill and refill
    bit spilled = 1'b0;
    int slot_kb = -1;
    int segments_written = 0;
    int segments_refilled = 0;
    bit segment_seen[16] = '{default: 1'b0};
    bit segment_corrupt[16] = '{default: 1'b0};
    int responses_pending = 0;

    // Timing in clk_isp cycles
    longint first_in = 0;
    longint first_out = 0;
    longint spill_done = 0;
    longint refill_done = 0;
    real spill_cycle_sum = 0.0;
    int spill_beats = 0;
    real refill_cycle_sum = 0.0;
    int refill_beats = 0;

    function new(int serial_number, bit start_of_frame, int beat_count);
      serial = serial_number;
      sof = start_of_frame;
      sent_beats = beat_count;
      beats = (beat_count > LINE_BEATS_MAX) ? LINE_BEATS_MAX : beat_count;
      data = new[beat_count];
    endfunction

    function int segments();
      return segment_count(beats);
    endfunction

    function pixel_t pixel(int index);
      return beat_pixel(data[index / 4], index % 4);
    endfunction

    function void set_pixel(int index, pixel_t value);
      data[index / 4][16 * (index % 4) +: 16] = value;
    endfunction

    function pixel_queue_t segment_pixels(int segment);
      pixel_queue_t pixels;
      int first;
      first = SEGMENT_PIXELS * segment;
      for (int i = 0; i < segment_pixel_count(beats, segment); i++) begin
        pixels.push_back(pixel(first + i));
      end
      return pixels;
    endfunction

    // Put the tag into pixel 0 of every kept segment
    function void tag_segments();
      for (int s = 0; s < segments(); s++) begin
        set_pixel(SEGMENT_PIXELS * s, segment_tag(serial, s));
      end
    endfunction

    function int reference_words(int segment, output word_queue_t words);
      return encode_segment(segment_pixels(segment), words);
    endfunction
  endclass

  // One 1 KB DRAM slot and the coded segment in it
  class dram_slot;
    line_record line = null;
    int segment = 0;
    word_queue_t expected;
    int size = 0;
    word_queue_t written;
    bit complete = 1'b0;
    int responses_pending = 0;
    int read_words = 0;
    int returned_words = 0;

    function new(line_record owner, int segment_index);
      line = owner;
      segment = segment_index;
      size = owner.reference_words(segment_index, expected);
    endfunction

    // Held from its first write until every read of its refill has returned
    function bit live();
      return returned_words < size;
    endfunction
  endclass

  // One AXI burst as seen at the ports
  class dram_burst;
    logic [39:0] address = '0;
    int beats = 0;
    dram_slot target = null;

    function new(logic [39:0] burst_address, int burst_beats);
      address = burst_address;
      beats = burst_beats;
    endfunction
  endclass

  // Lines in arrival order, which is also the leaving order
  class line_order;
    line_record waiting[$];

    function void push(line_record line);
      waiting.push_back(line);
    endfunction

    function int size();
      return waiting.size();
    endfunction

    function line_record head();
      return waiting.size() > 0 ? waiting[0] : null;
    endfunction

    function void pop();
      void'(waiting.pop_front());
    endfunction

    function void clear();
      waiting.delete();
    endfunction

    // Oldest waiting line that a segment tag can belong to
    function line_record owner(pixel_t tag);
      int serial_low;
      int segment;
      serial_low = (tag >> 4) % (1 << TAG_SERIAL_BITS);
      segment = tag & 15;
      foreach (waiting[i]) begin
        if (waiting[i].serial % (1 << TAG_SERIAL_BITS) == serial_low && segment < waiting[i].segments() && !waiting[i].segment_seen[segment]) begin
          return waiting[i];
        end
      end
      return null;
    endfunction
  endclass

endpackage
