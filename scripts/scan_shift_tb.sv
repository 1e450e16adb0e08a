// Scan shift testbench

module scan_shift_tb;
  import scan_shift_map::*;

  localparam int HALF_PERIOD_PS = 2500;
  localparam int CYCLES = LONGEST + CHECK_CYCLES;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock
  initial begin
    clock = 1'b0;
    forever #(HALF_PERIOD_PS) clock = ~clock;
  end

  // Design in shift: one clock on all three trees, resets high, inputs low
  line_spill_fifo dut (
    .clk_isp(clock),
    .clk_mem(clock),
    .clk_ring(clock),
    .rst_isp_n(1'b1),
    .rst_mem_n(1'b1),
    .rst_ring_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_wdata(),
    .m_axi_wlast(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_bresp('0),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_rdata('0),
    .m_axi_rresp('0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .ring_in('0),
    .ring_in_valid(1'b0),
    .ring_out(),
    .ring_out_valid(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] history [CYCLES];
  logic [30:0] lfsr [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_mismatch [CHAINS];
  int passed;
  int failed;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h2A5F_0C3D ^ 31'(chain * 32'h9E37_79B9);
      if (lfsr[chain] == '0) begin
        lfsr[chain] = 31'h1;
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      #1;

      // Compare each output with the bit shifted in LENGTH cycles before.
      // Every flop has only QN, so a chain of odd inversion count inverts.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end

      // Shift in the next bit of each chain's sequence
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      history[cycle] = scan_in;
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("scan shift: chain %0d flops %0d checked %0d mismatches 0 PASS",
                 chain, LENGTH[chain], checked[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d flops %0d checked %0d mismatches %0d first at cycle %0d FAIL",
                 chain, LENGTH[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
