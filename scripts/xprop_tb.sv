// Four-state reset testbench

module xprop_tb;
  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime ISP_HALF_PERIOD = 471.5ps;
  localparam realtime RING_HALF_PERIOD = 5000ps;
  localparam realtime RING_OFFSET = 1300ps;
  localparam int MEM_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int STALLED_CYCLES = 300;
  localparam int READY_CYCLES = 300;
  localparam int OUTPUTS = 11;

  logic clk_isp;
  logic clk_mem;
  logic clk_ring;
  logic rst_isp_n;
  logic rst_mem_n;
  logic rst_ring_n;
  logic ready;

  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic m_axi_wlast;
  logic m_axi_bready;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic ring_out_valid;

  // clk_mem toggles with every clk_isp rise in the same step, so the edges
  // align without a race between the two trees
  initial begin
    clk_isp = 1'b0;
    clk_mem = 1'b0;
    forever begin
      #(ISP_HALF_PERIOD);
      clk_isp = 1'b1;
      clk_mem = ~clk_mem;
      #(ISP_HALF_PERIOD);
      clk_isp = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // Idle inputs: no valid, data unknown
  line_spill_fifo dut (
    .clk_isp(clk_isp),
    .clk_mem(clk_mem),
    .clk_ring(clk_ring),
    .rst_isp_n(rst_isp_n),
    .rst_mem_n(rst_mem_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata('x),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'bx),
    .s_axis_tuser(1'bx),
    .m_axis_tdata(),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(ready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(ready),
    .m_axi_wdata(),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(ready),
    .m_axi_bresp('x),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(ready),
    .m_axi_rdata('x),
    .m_axi_rresp('x),
    .m_axi_rlast(1'bx),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .ring_in('x),
    .ring_in_valid(1'b0),
    .ring_out(),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Resets at their shortest, with the clocks running
  logic isp_released;
  logic ring_released;

  initial begin
    rst_isp_n = 1'b0;
    rst_mem_n = 1'b0;
    isp_released = 1'b0;
    #(2 * ISP_HALF_PERIOD * 2 * MEM_RESET_CYCLES);
    rst_isp_n = 1'b1;
    rst_mem_n = 1'b1;
    isp_released = 1'b1;
    $display("xprop: rst_isp_n and rst_mem_n released at %0.1f ps", $realtime);
  end

  initial begin
    rst_ring_n = 1'b0;
    ring_released = 1'b0;
    #(2 * RING_HALF_PERIOD * RING_RESET_CYCLES);
    rst_ring_n = 1'b1;
    ring_released = 1'b1;
    $display("xprop: rst_ring_n released at %0.1f ps", $realtime);
  end

  // Sample every control output at each clk_isp fall once its reset ends
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                             "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                             "m_axi_arvalid", "m_axi_rready", "ring_out_valid"};
  logic [OUTPUTS-1:0] values;
  logic [OUTPUTS-1:0] released;
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int passed;
  int failed;

  assign values = {ring_out_valid, m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast,
                   m_axi_wvalid, m_axi_awvalid, m_axis_tuser, m_axis_tlast, m_axis_tvalid,
                   s_axis_tready};
  assign released = {ring_released, {(OUTPUTS - 1){isp_released}}};

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
      samples[output_index] = 0;
    end
    ready = 1'b0;
    wait (isp_released);

    // Hold the readies low first, so that a state that only a ready clears
    // stays visible, then raise them
    repeat (STALLED_CYCLES) begin
      @(negedge clk_isp);
      sample();
    end
    ready = 1'b1;
    $display("xprop: readies raised at %0.1f ps", $realtime);
    repeat (READY_CYCLES) begin
      @(negedge clk_isp);
      sample();
    end

    // Report each output
    passed = 0;
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0 && samples[output_index] > 0) begin
        passed++;
        $display("xprop: %s known in %0d of %0d samples PASS", names[output_index],
                 samples[output_index], samples[output_index]);
      end else begin
        failed++;
        $display("xprop: %s unknown in %0d of %0d samples, first at %0.1f ps FAIL",
                 names[output_index], unknown[output_index], samples[output_index],
                 first_unknown[output_index]);
      end
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic void sample();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (released[output_index]) begin
        samples[output_index]++;
        if ($isunknown(values[output_index])) begin
          if (unknown[output_index] == 0) begin
            first_unknown[output_index] = $realtime;
          end
          unknown[output_index]++;
        end
      end
    end
  endfunction

endmodule
