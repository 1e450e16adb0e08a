// Reset group unit test

module test_reset_group;

  // clk_isp rises at 472 + 944 k, clk_mem on every other one of those edges
  localparam longint ISP_HALF = 472;
  localparam longint ISP_PERIOD = 2 * ISP_HALF;
  localparam longint MEM_PERIOD = 2 * ISP_PERIOD;
  localparam longint FIRST_EDGE = ISP_HALF;

  logic clk_isp = 1'b0;
  logic clk_mem = 1'b0;
  logic test_mode = 1'b0;
  logic rst_isp_port_n;
  logic rst_mem_port_n;
  logic isp_rst_n;
  logic mem_rst_n;
  logic quiesce;
  logic quiesced;

  reset_group dut (
    .clk_isp(clk_isp),
    .clk_mem(clk_mem),
    .test_mode(test_mode),
    .rst_isp_port_n(rst_isp_port_n),
    .rst_mem_port_n(rst_mem_port_n),
    .isp_rst_n(isp_rst_n),
    .mem_rst_n(mem_rst_n),
    .quiesce(quiesce),
    .quiesced(quiesced)
  );

  // generate aligned clocks
  initial begin
    forever begin
      #ISP_HALF;
      clk_isp = !clk_isp;
    end
  end

  initial begin
    #FIRST_EDGE;
    forever begin
      clk_mem = 1'b1;
      #ISP_PERIOD;
      clk_mem = 1'b0;
      #ISP_PERIOD;
    end
  end

  // Model the AXI manager drain. An idle manager reports quiesced before it
  // has seen quiesce, and takes one last request on the edge that raises it.
  int drain_cycles = 6;
  int drain_count;
  int owed = 0;
  bit idle_reports = 1'b0;

  always @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      quiesced <= 1'b0;
      drain_count <= 0;
      owed <= 0;
    end else if (idle_reports) begin
      if (!quiesce && dut.state != dut.RUN) begin
        owed <= 3;
        quiesced <= 1'b0;
      end else if (owed > 0) begin
        owed <= owed - 1;
        quiesced <= (owed == 1);
      end else begin
        quiesced <= 1'b1;
      end
    end else if (quiesce) begin
      drain_count <= drain_count + 1;
      if (drain_count >= drain_cycles) begin
        quiesced <= 1'b1;
      end
    end
  end

  // check nothing is owed at a mem reset
  always @(negedge mem_rst_n) begin
    if (rst_mem_port_n && !test_mode && owed != 0) begin
      $display("FAIL test_reset_group: mem reset with %0d responses owed at %0t", owed, $time);
      $fatal(1, "test_reset_group failed");
    end
  end

  // record edges of the outputs
  longint isp_rise_time;
  longint mem_rise_time;
  longint isp_fall_time;
  longint mem_fall_time;
  longint quiesce_rise_time;
  longint quiesced_rise_time;

  always @(posedge isp_rst_n) isp_rise_time = $time;
  always @(posedge mem_rst_n) mem_rise_time = $time;
  always @(negedge isp_rst_n) isp_fall_time = $time;
  always @(negedge mem_rst_n) mem_fall_time = $time;
  always @(posedge quiesce) quiesce_rise_time = $time;
  always @(posedge quiesced) quiesced_rise_time = $time;

  // check helpers
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      $display("FAIL test_reset_group: %s at %0t", what, $time);
      $fatal(1, "test_reset_group failed");
    end
  endtask

  function automatic bit on_isp_edge(input longint at);
    return ((at - FIRST_EDGE) % ISP_PERIOD) == 0;
  endfunction

  function automatic bit on_mem_edge(input longint at);
    return ((at - FIRST_EDGE) % MEM_PERIOD) == 0;
  endfunction

  task automatic wait_isp(input int cycles);
    repeat (cycles) @(posedge clk_isp);
  endtask

  // wait for the group to leave reset and check the release edge
  task automatic expect_release(input string what);
    int limit;
    limit = 200;
    while (!(isp_rst_n && mem_rst_n) && limit > 0) begin
      @(posedge clk_isp);
      #1;
      limit--;
    end
    check(isp_rst_n && mem_rst_n, {what, ": group released"});
    check(isp_rise_time == mem_rise_time, {what, ": isp and mem release on one edge"});
    check(on_mem_edge(isp_rise_time), {what, ": release on a clk_mem edge"});
    $display("  %s: released at %0t ps", what, isp_rise_time);
  endtask

  initial begin
    #100_000_000;
    $fatal(1, "test_reset_group timed out");
  end

  initial begin
    $display("test_reset_group: start");

    // power-on with both ports low
    $display("test_reset_group: power-on");
    rst_isp_port_n = 1'b1;
    rst_mem_port_n = 1'b1;
    #10;
    rst_isp_port_n = 1'b0;
    rst_mem_port_n = 1'b0;
    #1;
    check(!isp_rst_n && !mem_rst_n, "resets asserted before any clock edge");
    wait_isp(20);
    check(quiesce === 1'b0, "no quiesce while the mem port is in reset");
    #137;
    rst_isp_port_n = 1'b1;
    rst_mem_port_n = 1'b1;
    expect_release("power-on");
    wait_isp(10);
    check(!quiesce, "quiesce low while running");

    // release from every phase of the port edge
    $display("test_reset_group: release alignment");
    for (int offset = 0; offset < 8; offset++) begin
      wait_isp(5);
      #100;
      repeat (offset) #211;
      rst_isp_port_n = 1'b0;
      rst_mem_port_n = 1'b0;
      wait_isp(18);
      repeat (offset) #97;
      rst_mem_port_n = 1'b1;
      wait_isp(offset);
      rst_isp_port_n = 1'b1;
      expect_release($sformatf("both ports, offset %0d", offset));
    end

    // isp port alone waits for the drain
    $display("test_reset_group: rst_isp_n alone");
    drain_cycles = 12;
    wait_isp(10);
    #300;
    rst_isp_port_n = 1'b0;
    #1;
    check(isp_rst_n, "isp reset not asserted between clock edges");
    check(mem_rst_n, "mem keeps running at the isp port edge");
    wait_isp(3);
    #1;
    check(!isp_rst_n, "isp reset asserted within three clk_isp edges");
    wait_isp(20);
    check(quiesce, "quiesce raised");
    check(mem_rst_n, "mem not reset before quiesced");
    rst_isp_port_n = 1'b1;
    wait_isp(4);
    check(!isp_rst_n, "isp waits for the drain");
    wait (!mem_rst_n);
    #1;
    check(quiesced_rise_time > quiesce_rise_time, "quiesced follows quiesce");
    check(mem_fall_time > quiesced_rise_time, "mem reset only after quiesced");
    check(on_mem_edge(mem_fall_time), "mem reset asserts on a clk_mem edge");
    expect_release("rst_isp_n alone");
    check(!quiesce, "quiesce dropped after release");

    // an idle manager, with the isp port edge in either clk_mem phase
    for (int phase = 0; phase < 2; phase++) begin
      $display("test_reset_group: rst_isp_n alone, idle manager, phase %0d", phase);
      idle_reports = 1'b1;
      wait_isp(10 + phase);
      #500;
      check(quiesced, "idle manager reports quiesced");
      rst_isp_port_n = 1'b0;
      wait_isp(20);
      rst_isp_port_n = 1'b1;
      wait (!mem_rst_n);
      #1;
      check(mem_fall_time - quiesce_rise_time >= MEM_PERIOD, "quiesce held a clk_mem cycle before mem reset");
      expect_release("rst_isp_n alone, idle");
      idle_reports = 1'b0;
    end

    // the group waits for the later port
    $display("test_reset_group: isp port released long after the mem port");
    wait_isp(10);
    rst_isp_port_n = 1'b0;
    rst_mem_port_n = 1'b0;
    wait_isp(20);
    rst_mem_port_n = 1'b1;
    wait_isp(40);
    check(!isp_rst_n && !mem_rst_n, "both held while the isp port is low");
    #250;
    rst_isp_port_n = 1'b1;
    expect_release("isp port last");

    // mem port alone reaches clk_isp only on an edge
    $display("test_reset_group: rst_mem_n alone");
    wait_isp(10);
    #200;
    rst_mem_port_n = 1'b0;
    #1;
    check(mem_rst_n, "mem reset not asserted between clock edges");
    check(isp_rst_n, "isp reset not asserted between clock edges");
    wait_isp(6);
    #1;
    check(!mem_rst_n, "mem reset asserted within three clk_mem edges");
    wait (!isp_rst_n);
    #1;
    check(on_isp_edge(isp_fall_time), "isp reset asserts on a clk_isp edge");
    wait_isp(20);
    #50;
    rst_mem_port_n = 1'b1;
    expect_release("rst_mem_n alone");

    // mem port during a drain cuts it short
    $display("test_reset_group: rst_mem_n during a drain");
    drain_cycles = 1000;
    wait_isp(10);
    rst_isp_port_n = 1'b0;
    wait_isp(20);
    check(quiesce && mem_rst_n, "draining");
    rst_mem_port_n = 1'b0;
    wait_isp(6);
    #1;
    check(!mem_rst_n, "mem reset by its port");
    wait_isp(20);
    rst_mem_port_n = 1'b1;
    rst_isp_port_n = 1'b1;
    expect_release("rst_mem_n during a drain");
    drain_cycles = 6;

    // test mode follows the ports directly
    $display("test_reset_group: test_mode bypass");
    wait_isp(5);
    test_mode = 1'b1;
    #333;
    rst_isp_port_n = 1'b0;
    #1;
    check(!isp_rst_n && mem_rst_n, "isp follows its port in test mode");
    wait_isp(20);
    #400;
    rst_isp_port_n = 1'b1;
    #1;
    check(isp_rst_n && mem_rst_n, "isp release follows its port in test mode");
    #300;
    rst_mem_port_n = 1'b0;
    #1;
    check(isp_rst_n && !mem_rst_n, "mem follows its port in test mode");
    wait_isp(20);
    #500;
    rst_mem_port_n = 1'b1;
    #1;
    check(isp_rst_n && mem_rst_n, "mem release follows its port in test mode");
    wait_isp(30);
    check(isp_rst_n && mem_rst_n, "test mode keeps both released");

    $display("PASS test_reset_group (%0d checks)", checks);
    $finish;
  end

endmodule
