// Read job offset shadow

module axi_reader_shadow
  import lsf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ar_go,
  input logic [CONTEXT_W-1:0] pick_index,
  input logic [CONTEXTS-1:0][2:0] burst_words,
  input logic [CONTEXTS-1:0] promote,
  input logic [CONTEXTS-1:0] job_active,
  input logic [CONTEXTS-1:0][6:0] issued_count,
  input logic [CONTEXTS-1:0][6:0] job_start,
  input logic [5:0] pick_offset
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

  // rebuild the job offset registers
  logic [CONTEXTS-1:0][5:0] job_offset;

  always_ff @(posedge clk) begin
    if (ar_go) begin
      job_offset[pick_index] <= job_offset[pick_index] + 6'(burst_words[pick_index]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (promote[c]) begin
        job_offset[c] <= 6'd0;
      end
    end
  end

  always_comb begin
    if (!init && rst_n) begin
      if (ar_go) begin
        assert (pick_offset == job_offset[pick_index]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (job_active[c]) begin
          assert (6'(issued_count[c] - job_start[c]) == job_offset[c]);
        end
      end
    end
  end

endmodule

bind axi_reader axi_reader_shadow u_shadow (.*);
