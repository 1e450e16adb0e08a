// Spill index line number shadow

module spill_index_shadow (
  input logic clk,
  input logic rst_n,
  input logic fetch,
  input logic fetch_pending,
  input logic [8:0] tail,
  input logic read_valid,
  input logic [7:0] read_line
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

  // rebuild the fetch and read line registers
  logic [7:0] fetch_line_register;
  logic [7:0] read_line_register;

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_line_register <= tail[7:0];
    end
    if (fetch_pending) begin
      read_line_register <= fetch_line_register;
    end
  end

  always_comb begin
    if (!init && rst_n) begin
      if (fetch_pending) begin
        assert (fetch_line_register == tail[7:0] - 8'd1);
      end
      if (read_valid) begin
        assert (read_line == read_line_register);
      end
    end
  end

endmodule

bind spill_index spill_index_shadow u_shadow (.*);
