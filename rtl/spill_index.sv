// Spilled line index ring

module spill_index
  import lsf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // entry write at the head
  input  logic write_valid,
  input  line_entry_t write_entry,

  // entry read at the tail
  output logic read_valid,
  input  logic read_ready,
  output line_entry_t read_entry,
  output logic [7:0] read_line
);

  // ring pointers with a wrap bit
  logic [8:0] head;
  logic [8:0] tail;

  logic fetch;
  logic fetch_pending;
  logic [127:0] macro_data;

  // fetch the tail entry when the output is free and no write claims the macro
  assign fetch = !write_valid && !read_valid && !fetch_pending && (head != tail);

  sram_256x128 u_macro (
    .clk(clk),
    .ce(write_valid || fetch),
    .we(write_valid),
    .addr(write_valid ? head[7:0] : tail[7:0]),
    .wdata({5'b0, write_entry}),
    .rdata(macro_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fetch_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        head <= head + 9'd1;
      end
      if (fetch) begin
        tail <= tail + 9'd1;
      end
      fetch_pending <= fetch;
      if (fetch_pending) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // register the macro output
  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      read_entry <= macro_data[122:0];
    end
  end

  // The tail steps once per fetch and holds until the entry is read, so the
  // entry read is the one just before it.
  assign read_line = tail[7:0] - 8'd1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (read_valid) begin
        assert (!fetch && !fetch_pending);
      end
    end
  end

endmodule
