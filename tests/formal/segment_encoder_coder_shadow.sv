// Rice stage pixel shadow

module segment_encoder_coder_shadow (
  input logic clk,
  input logic rst_n,
  input logic run,
  input logic advance,
  input logic residual_valid,
  input logic [15:0] residual_pixel,
  input logic rice_valid,
  input logic [15:0] rice_pixel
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

  // rebuild the Rice stage pixel register
  logic [15:0] rice_pixel_register;

  always_ff @(posedge clk) begin
    if (run) begin
      if (advance && residual_valid) begin
        rice_pixel_register <= residual_pixel;
      end
    end
  end

  always_comb begin
    if (!init && rice_valid) begin
      assert (rice_pixel == rice_pixel_register);
    end
  end

endmodule

bind segment_encoder_coder segment_encoder_coder_shadow u_shadow (.*);
