// Ingress write data shadow

module ingress_port_shadow (
  input logic clk,
  input logic rst_n,
  input logic take,
  input logic needs_write,
  input logic [9:0] current_beat,
  input logic [63:0] head_data,
  input logic [63:0] low_half,
  input logic wr_valid,
  input logic wr_ready,
  input logic [127:0] wr_data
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

  // take every write at once, as the line set does
  always_comb begin
    if (wr_valid) begin
      assume (wr_ready);
    end
  end

  // rebuild the word register
  logic [127:0] wr_data_register;

  always_ff @(posedge clk) begin
    if (take && needs_write) begin
      wr_data_register <= current_beat[0] ? {head_data, low_half} : {64'd0, head_data};
    end
  end

  always_comb begin
    if (!init && wr_valid) begin
      assert (wr_data == wr_data_register);
    end
  end

endmodule

bind ingress_port ingress_port_shadow u_shadow (.*);
