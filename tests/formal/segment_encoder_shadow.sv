// Encoder job length shadow

module segment_encoder_shadow #(
  parameter int JOB_BITS = 1
) (
  input logic clk,
  input logic rst_n,
  input logic run,
  input logic job_accept,
  input logic [JOB_BITS:0] job_write,
  input logic [JOB_BITS:0] job_fetch,
  input logic [JOB_BITS:0] job_code,
  input logic [8:0] enc_job_pixels,
  input logic [5:0] job_last_pixel [1 << JOB_BITS],
  input logic [4:0] fetch_last_word,
  input logic [7:0] pixel_index,
  input logic pixel_last
);

  localparam int JOBS = 1 << JOB_BITS;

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

  // rebuild the last pixel index of each job entry
  logic [JOBS-1:0][7:0] job_last_pixel_register;
  logic [JOBS-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (run) begin
      if (job_accept) begin
        written[job_write[JOB_BITS-1:0]] <= 1'b1;
      end
      if (job_accept) begin
        job_last_pixel_register[job_write[JOB_BITS-1:0]] <= 8'(enc_job_pixels - 9'd1);
      end
    end
  end

  always_comb begin
    if (!init && rst_n) begin
      for (int j = 0; j < JOBS; j++) begin
        if (written[j]) begin
          assert ({job_last_pixel[j], 2'b11} == job_last_pixel_register[j]);
        end
      end
      if (written[job_fetch[JOB_BITS-1:0]]) begin
        assert (fetch_last_word == job_last_pixel_register[job_fetch[JOB_BITS-1:0]][7:3]);
      end
      if (written[job_code[JOB_BITS-1:0]]) begin
        assert (pixel_last == (pixel_index == job_last_pixel_register[job_code[JOB_BITS-1:0]]));
      end
    end
  end

endmodule

bind segment_encoder segment_encoder_shadow #(.JOB_BITS(JOB_BITS)) u_shadow (.*);
