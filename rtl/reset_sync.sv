// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert and release on a clock edge. Every flop behind this takes its
  // reset synchronously, and an asynchronous assertion would reach their
  // D inputs untimed while neighbours keep running. Ports that must fall
  // at once are gated by the raw reset where they leave the block.
  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // follow the port directly in test mode
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
