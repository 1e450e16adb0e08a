// Sequencer line number and job length shadow

module line_sequencer_shadow
  import lsf_pkg::*;
#(
  parameter int C = CODECS,
  parameter int ENC_DEPTH = 4
) (
  input logic clk,
  input logic rst_n,
  input logic push_end,
  input logic [7:0] line_number,
  input logic segment_full,
  input logic [$clog2(C)-1:0] full_encoder,
  input logic [8:0] full_pixels,
  input logic [C-1:0][2:0] job_write,
  input logic [C-1:0][2:0] job_issue,
  input logic [C-1:0][ENC_DEPTH-1:0][5:0] job_pixels,
  input logic [C-1:0] enc_job_valid,
  input logic [C-1:0][8:0] enc_job_pixels,
  input logic job_load,
  input logic [$clog2(C)-1:0] refill_decoder,
  input logic [8:0] refill_pixels,
  input logic [C-1:0] dec_job_valid,
  input logic [C-1:0][5:0] dec_job_pixels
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

  // rebuild the line number register
  logic [7:0] line_number_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_number_register <= '0;
    end else if (push_end) begin
      line_number_register <= line_number_register + 8'd1;
    end
  end

  // rebuild the full pixel counts of the job queues
  logic [C-1:0][ENC_DEPTH-1:0][8:0] job_pixels_register;
  logic [C-1:0][8:0] dec_job_pixels_register;
  logic [C-1:0][ENC_DEPTH-1:0] written;

  always_ff @(posedge clk) begin
    for (int e = 0; e < C; e++) begin
      if (segment_full && full_encoder == $clog2(C)'(e)) begin
        job_pixels_register[e][job_write[e][1:0]] <= full_pixels;
      end
      if (job_load && refill_decoder == $clog2(C)'(e)) begin
        dec_job_pixels_register[e] <= refill_pixels;
      end
    end
  end

  // mark the queue entries written since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int e = 0; e < C; e++) begin
        if (segment_full && full_encoder == $clog2(C)'(e)) begin
          written[e][job_write[e][1:0]] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (!init) begin
      assert (line_number == line_number_register);
    end
    if (!init && rst_n) begin
      for (int e = 0; e < C; e++) begin
        for (int j = 0; j < ENC_DEPTH; j++) begin
          if (written[e][j]) begin
            assert ({7'(job_pixels[e][j]) + 7'd1, 2'b00} == job_pixels_register[e][j]);
          end
        end
        if (enc_job_valid[e] && written[e][job_issue[e][1:0]]) begin
          assert (enc_job_pixels[e] == job_pixels_register[e][job_issue[e][1:0]]);
        end
        if (dec_job_valid[e]) begin
          assert ({7'(dec_job_pixels[e]) + 7'd1, 2'b00} == dec_job_pixels_register[e]);
        end
      end
    end
  end

endmodule

bind line_sequencer line_sequencer_shadow #(.C(C), .ENC_DEPTH(ENC_DEPTH)) u_shadow (.*);
