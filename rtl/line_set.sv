// Line set

module line_set #(
  parameter int TAG_W = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic clear,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [8:0] wr_addr,
  input  logic [127:0] wr_data,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [8:0] rd_addr,
  input  logic [TAG_W-1:0] rd_tag,
  output logic rd_data_valid,
  output logic [127:0] rd_data,
  output logic [TAG_W-1:0] rd_data_tag,
  input  logic [15:0] mask_set,
  input  logic [15:0] mask_clear,
  output logic [15:0] mask,
  output logic [9:0] wr_pointer
);

  logic gated_clk;
  logic clock_enable;
  logic busy;
  logic read_accept;
  logic [1:0] write_hit;
  logic [1:0] read_hit;
  logic [1:0][7:0] macro_addr;
  logic [1:0][127:0] macro_rdata;
  logic macro_valid;
  logic macro_select;
  logic [TAG_W-1:0] macro_tag;

  // Keep the clock running through reset and until returning reads have left.
  assign clock_enable = active | clear | busy | ~rst_n;

  clock_gate u_clock_gate (
    .clk(clk),
    .en(clock_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // write wins on the same macro
  assign wr_ready = 1'b1;
  assign rd_ready = ~(wr_valid & (wr_addr[0] == rd_addr[0]));
  assign read_accept = rd_valid & rd_ready;

  // even words in macro 0, odd words in macro 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign write_hit[m] = wr_valid & (wr_addr[0] == m[0]);
    assign read_hit[m] = read_accept & (rd_addr[0] == m[0]);
    assign macro_addr[m] = write_hit[m] ? wr_addr[8:1] : rd_addr[8:1];

    sram_256x128 u_sram (
      .clk(gated_clk),
      .ce(write_hit[m] | read_hit[m]),
      .we(write_hit[m]),
      .addr(macro_addr[m]),
      .wdata(wr_data),
      .rdata(macro_rdata[m])
    );
  end

  // read pipeline valids
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      macro_valid <= read_accept;
      rd_data_valid <= macro_valid;
    end
  end

  // read pipeline tags and data
  always_ff @(posedge gated_clk) begin
    if (read_accept) begin
      macro_tag <= rd_tag;
      macro_select <= rd_addr[0];
    end
    if (macro_valid) begin
      rd_data_tag <= macro_tag;
      rd_data <= macro_select ? macro_rdata[1] : macro_rdata[0];
    end
  end

  assign busy = macro_valid | rd_data_valid;

  // segment-full mask and word write pointer
  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear) begin
      mask <= '0;
      wr_pointer <= '0;
    end else begin
      mask <= (mask & ~mask_clear) | mask_set;
      if (wr_valid) begin
        wr_pointer <= {1'b0, wr_addr} + 10'd1;
      end
    end
  end

endmodule
