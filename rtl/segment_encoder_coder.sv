// Segment pixel coder

module segment_encoder_coder
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic advance,
  input  logic pixel_valid,
  input  logic [15:0] pixel,
  input  logic pixel_first,
  input  logic pixel_last,
  output logic code_valid,
  output logic [30:0] code,
  output logic [4:0] code_length,
  output logic code_last
);

  // Bit length
  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int position = 0; position < 15; position++) begin
      if (value[position]) begin
        bit_length = 4'(position + 1);
      end
    end
  endfunction

  localparam logic [17:0] STATISTIC_START = 18'(RICE_START);
  localparam logic [3:0] PARAMETER_START = bit_length(15'(RICE_START >> 3));

  // Residual stage

  logic residual_valid;
  logic residual_first;
  logic residual_last;
  logic [15:0] residual_pixel;
  logic [15:0] history1;
  logic [15:0] history2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (run) begin
      if (advance) begin
        residual_valid <= pixel_valid;
      end
    end
  end

  // keep the two previous pixels for the prediction
  always_ff @(posedge clk) begin
    if (run) begin
      if (advance && pixel_valid) begin
        residual_pixel <= pixel;
        residual_first <= pixel_first;
        residual_last <= pixel_last;
        history1 <= residual_pixel;
        history2 <= history1;
      end
    end
  end

  logic [15:0] prediction;
  logic [15:0] residual;
  logic [15:0] mapped;

  // predict from two pixels back, zero for the first two
  assign prediction = residual_first ? 16'd0 : history2;
  assign residual = residual_pixel - prediction;

  // fold the signed residual onto 0, 1, 2 and so on
  assign mapped = {residual[14:0], 1'b0} ^ {16{residual[15]}};

  // Rice stage

  logic rice_valid;
  logic rice_last;
  logic [15:0] rice_mapped;
  logic [15:0] rice_pixel;

  // Take the raw pixel from the residual stage, or from its history once the next pixel
  // has moved in, because both load on the same advance as the Rice stage.
  assign rice_pixel = residual_valid ? history1 : residual_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rice_valid <= 1'b0;
    end else if (run) begin
      if (advance) begin
        rice_valid <= residual_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (advance && residual_valid) begin
        rice_mapped <= mapped;
        rice_last <= residual_last;
      end
    end
  end

  // Statistic and parameter

  // Parameter k for the next pixel comes from the statistic before this
  // update, so it is a register and the loop holds only the adder.
  logic [17:0] statistic;
  logic [3:0] parameter_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      statistic <= STATISTIC_START;
      parameter_k <= PARAMETER_START;
    end else if (run) begin
      if (advance && rice_valid) begin
        // restart after the segment's last pixel
        if (rice_last) begin
          statistic <= STATISTIC_START;
          parameter_k <= PARAMETER_START;
        end else begin
          statistic <= statistic - (statistic >> 2) + 18'(rice_mapped);
          parameter_k <= bit_length(statistic[17:3]);
        end
      end
    end
  end

  // Rice code

  logic [15:0] quotient;
  logic [14:0] remainder_mask;
  logic [14:0] remainder;
  logic escape;

  assign quotient = rice_mapped >> parameter_k;
  assign escape = quotient >= 16'(UNARY_LIMIT);
  assign remainder_mask = ~(15'h7FFF << parameter_k);
  assign remainder = rice_mapped[14:0] & remainder_mask;

  logic [29:0] unary_ones;
  logic [29:0] rice_code;
  logic [30:0] next_code;
  logic [4:0] next_length;

  // place the remainder after the unary ones and the stop bit
  assign unary_ones = ~(30'h3FFF_FFFF << quotient[3:0]);
  assign rice_code = ({14'd0, remainder, 1'b0} << quotient[3:0]) | unary_ones;

  // send the raw pixel after fifteen ones on escape
  assign next_code = escape ? {rice_pixel, 15'h7FFF} : {1'b0, rice_code};
  assign next_length = escape ? 5'd31 : 5'(quotient[3:0]) + 5'(parameter_k) + 5'd1;

  // Code register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else if (run) begin
      if (advance) begin
        code_valid <= rice_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      if (advance && rice_valid) begin
        code <= next_code;
        code_length <= next_length;
        code_last <= rice_last;
      end
    end
  end

endmodule
