// Index entry shadow

module axi_writer_shadow
  import lsf_pkg::*;
#(
  parameter int LINES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic complete,
  input logic index_write,
  input logic [1:0] tail_entry,
  input logic [4:0] tail_segments,
  input logic [LINES-1:0][15:0] line_slot_kb,
  input logic [LINES-1:0] line_sof,
  input logic [LINES-1:0][9:0] line_beats_m1,
  input logic [LINES-1:0][15:0][5:0] line_size,
  input line_entry_t index_entry,
  input logic [1:0] index_tail_entry,
  input logic [2:0] table_head,
  input logic [2:0] table_end,
  input logic [2:0] table_tail,
  input logic [CODECS-1:0][2:0] region_line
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

  // rebuild the index entry register
  line_entry_t index_entry_register;

  always_ff @(posedge clk) begin
    if (complete) begin
      index_entry_register.slot_kb <= line_slot_kb[tail_entry];
      index_entry_register.sof <= line_sof[tail_entry];
      index_entry_register.beats_m1 <= line_beats_m1[tail_entry];
      for (int segment = 0; segment < 16; segment++) begin
        index_entry_register.size[segment] <= (5'(segment) < tail_segments) ? line_size[tail_entry][segment] : 6'd0;
      end
    end
  end

  always_comb begin
    if (!init && rst_n && index_write) begin
      assert (index_entry == index_entry_register);
    end
  end

  // order the table pointers, so that induction closes
  always_comb begin
    if (!init && rst_n) begin
      assert (3'(table_head - table_tail) <= 3'(LINES));
      assert (3'(table_end - table_tail) <= 3'(table_head - table_tail));
      for (int e = 0; e < CODECS; e++) begin
        assert (3'(region_line[e] - table_tail) <= 3'(table_head - table_tail));
      end
      if (index_write) begin
        assert (index_tail_entry == 2'(table_tail - 3'd1));
      end
    end
  end

endmodule

bind axi_writer axi_writer_shadow #(.LINES(LINES)) u_shadow (.*);
