// Decoder second stage and job length shadow

module segment_decoder_shadow (
  input logic clk,
  input logic rst_n,
  input logic run,
  input logic phase,
  input logic s2_valid,
  input logic [7:0] launch_index,
  input logic [1:0][1:0] active_set,
  input logic [1:0][3:0] active_slot,
  input logic [1:0] words_some,
  input logic [7:0] s2_index,
  input logic [1:0] s2_set,
  input logic [3:0] s2_slot,
  input logic s2_last,
  input logic job_accept,
  input logic job_target,
  input logic [5:0] dec_job_pixels,
  input logic [1:0] start,
  input logic [1:0] pending_valid,
  input logic [1:0] active_valid,
  input logic [1:0][5:0] pending_last,
  input logic [1:0][5:0] active_last
);

  // start in reset
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // rebuild the second stage registers
  logic [7:0] s2_index_register;
  logic [1:0] s2_set_register;
  logic [3:0] s2_slot_register;
  logic s2_words_some_register;

  always_ff @(posedge clk) begin
    if (run) begin
      s2_index_register <= launch_index;
      s2_set_register <= active_set[phase];
      s2_slot_register <= active_slot[phase];
      s2_words_some_register <= words_some[phase];
    end
  end

  // rebuild the last pixel index from the full pixel count
  logic [8:0] job_pixels;
  logic [1:0][7:0] pending_last_register;
  logic [1:0][7:0] active_last_register;
  logic s2_last_register;

  assign job_pixels = {7'(dec_job_pixels) + 7'd1, 2'b00};

  always_ff @(posedge clk) begin
    if (run) begin
      for (int x = 0; x < 2; x++) begin
        if (job_accept && job_target == x) begin
          pending_last_register[x] <= 8'(job_pixels - 9'd1);
        end
        if (start[x]) begin
          active_last_register[x] <= pending_last_register[x];
        end
      end
      s2_last_register <= (launch_index == active_last_register[phase]);
    end
  end

  always_comb begin
    if (!init && rst_n && s2_valid) begin
      assert (s2_index == s2_index_register);
      assert (s2_set == s2_set_register);
      assert (s2_slot == s2_slot_register);
      assert (words_some[!phase] == s2_words_some_register);
      assert (s2_last == s2_last_register);
    end
    for (int x = 0; x < 2; x++) begin
      if (!init && rst_n && pending_valid[x]) begin
        assert ({pending_last[x], 2'b11} == pending_last_register[x]);
      end
      if (!init && rst_n && active_valid[x]) begin
        assert ({active_last[x], 2'b11} == active_last_register[x]);
      end
    end
  end

endmodule

bind segment_decoder segment_decoder_shadow u_shadow (.*, .start({g_context[1].start, g_context[0].start}));
