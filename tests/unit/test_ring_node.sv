// Ring node unit test

module test_ring_node;

  localparam int NODES = 3;
  localparam int RING_HALF = 5000;

  // ring operations
  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_port_n = 1'b0;

  // chain three nodes
  logic [15:0] ring_word [0:NODES];
  logic ring_valid [0:NODES];
  logic reg_wr [0:NODES-1];
  logic reg_rd [0:NODES-1];
  logic [7:0] reg_addr [0:NODES-1];
  logic [15:0] reg_wdata [0:NODES-1];
  logic [15:0] reg_rdata [0:NODES-1];

  // model four registers per node, register 3 keeps its low byte only
  logic [15:0] registers [0:NODES-1][0:3];

  for (genvar node = 0; node < NODES; node++) begin : g_node
    ring_node u_node (
      .clk(clk),
      .rst_n(rst_n),
      .rst_port_n(rst_port_n),
      .ring_in(ring_word[node]),
      .ring_in_valid(ring_valid[node]),
      .ring_out(ring_word[node+1]),
      .ring_out_valid(ring_valid[node+1]),
      .reg_wr(reg_wr[node]),
      .reg_rd(reg_rd[node]),
      .reg_addr(reg_addr[node]),
      .reg_wdata(reg_wdata[node]),
      .reg_rdata(reg_rdata[node])
    );

    always_comb begin
      reg_rdata[node] = 16'd0;
      if (reg_addr[node] < 8'd4) begin
        reg_rdata[node] = registers[node][reg_addr[node][1:0]];
        if (reg_wr[node]) begin
          reg_rdata[node] = (reg_addr[node] == 8'd3) ? {8'd0, reg_wdata[node][7:0]} : reg_wdata[node];
        end
      end
    end

    always @(posedge clk) begin
      if (reg_wr[node] && reg_addr[node] < 8'd4) begin
        registers[node][reg_addr[node][1:0]] <= reg_rdata[node];
      end
    end
  end

  // generate the ring clock
  initial begin
    forever begin
      #RING_HALF;
      clk = !clk;
    end
  end

  // check helpers
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      $display("FAIL test_ring_node: %s at %0t", what, $time);
      $fatal(1, "test_ring_node failed");
    end
  endtask

  function automatic logic [15:0] header(input logic [1:0] op, input int hop, input logic [7:0] address);
    logic [5:0] hop_field;
    hop_field = hop[5:0];
    return {op, hop_field, address};
  endfunction

  // drive the ring input and collect the ring output
  logic [15:0] received [$];
  int received_at [$];
  int cycle = 0;
  int sent_at;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ring_valid[NODES]) begin
      received.push_back(ring_word[NODES]);
      received_at.push_back(cycle);
    end
  end

  // drive on the falling edge, one word a cycle
  task automatic send(input logic [15:0] words [$]);
    foreach (words[i]) begin
      @(negedge clk);
      ring_word[0] = words[i];
      ring_valid[0] = 1'b1;
      if (i == 0) begin
        sent_at = cycle;
      end
    end
    @(negedge clk);
    ring_valid[0] = 1'b0;
    ring_word[0] = 16'hDEAD;
  endtask

  task automatic drain();
    repeat (NODES + 3) @(posedge clk);
  endtask

  task automatic expect_words(input logic [15:0] expected [$], input string what);
    check(received.size() == expected.size(), $sformatf("%s: %0d words out, %0d expected", what, received.size(), expected.size()));
    foreach (expected[i]) begin
      check(received[i] === expected[i], $sformatf("%s: word %0d is %h, expected %h", what, i, received[i], expected[i]));
    end
    received.delete();
    received_at.delete();
  endtask

  initial begin
    #100_000_000;
    $fatal(1, "test_ring_node timed out");
  end


  initial begin
    $display("test_ring_node: start");
    ring_valid[0] = 1'b0;
    ring_word[0] = 16'h0000;
    for (int node = 0; node < NODES; node++) begin
      for (int index = 0; index < 4; index++) begin
        registers[node][index] = 16'(node * 16'h100 + index);
      end
    end

    // ring reset
    #1;
    check(ring_valid[NODES] !== 1'b1, "no valid before the first edge");
    repeat (4) @(negedge clk);
    rst_port_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    received.delete();

    // latency of one cycle per node
    $display("test_ring_node: forwarding and latency");
    send('{header(OP_NONE, 0, 8'h12), header(OP_WRITE, 0, 8'h01)});
    drain();
    check(received_at.size() == 2 && received_at[0] == sent_at + NODES, "one cycle per node");
    expect_words('{header(OP_NONE, 0, 8'h12), header(OP_WRITE, 0, 8'h01)}, "op none forwarded as is");

    send('{header(OP_REPLY, 5, 8'h21), 16'hBEEF});
    drain();
    expect_words('{header(OP_REPLY, 5, 8'h21), 16'hBEEF}, "reply forwarded unchanged");

    // write at hop 0
    $display("test_ring_node: write and read at hop 0");
    send('{header(OP_WRITE, 0, 8'h01), 16'hABCD});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h01), 16'hABCD}, "write hop 0 reply");
    check(registers[0][1] == 16'hABCD, "node 0 written");
    check(registers[1][1] == 16'h0101 && registers[2][1] == 16'h0201, "other nodes untouched");

    send('{header(OP_READ, 0, 8'h02), 16'h0000});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h02), 16'h0002}, "read hop 0");

    // the reply carries the value the register now holds
    send('{header(OP_WRITE, 0, 8'h03), 16'h7788});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h03), 16'h0088}, "write reply holds the stored value");

    // hop 2 reaches the last node
    $display("test_ring_node: write and read at hop 2");
    send('{header(OP_WRITE, 2, 8'h00), 16'h5A5A});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h00), 16'h5A5A}, "write hop 2 reply");
    check(registers[2][0] == 16'h5A5A, "node 2 written");
    check(registers[0][0] == 16'h0000 && registers[1][0] == 16'h0100, "nodes 0 and 1 untouched");

    send('{header(OP_READ, 2, 8'h02), 16'h1111});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h02), 16'h0202}, "read hop 2");

    send('{header(OP_READ, 1, 8'h01), 16'h0000});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h01), 16'h0101}, "read hop 1");

    // a hop past the ring comes back decremented
    $display("test_ring_node: hop past the last node");
    send('{header(OP_WRITE, 7, 8'h01), 16'h9999});
    drain();
    expect_words('{header(OP_WRITE, 4, 8'h01), 16'h9999}, "hop 7 leaves as hop 4");
    check(registers[0][1] == 16'hABCD && registers[1][1] == 16'h0101 && registers[2][1] == 16'h0201, "no node written");

    // unknown address
    send('{header(OP_READ, 1, 8'h40), 16'h0000});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h40), 16'h0000}, "unknown address reads 0");

    // back to back commands and a gap inside one
    $display("test_ring_node: back to back and gapped commands");
    send('{header(OP_WRITE, 1, 8'h02), 16'h1234, header(OP_READ, 0, 8'h01), 16'h0000, header(OP_READ, 1, 8'h02), 16'h0000});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h02), 16'h1234, header(OP_REPLY, 0, 8'h01), 16'hABCD, header(OP_REPLY, 0, 8'h02), 16'h1234}, "back to back");

    send('{header(OP_WRITE, 2, 8'h01)});
    repeat (3) @(posedge clk);
    send('{16'h4321});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h01), 16'h4321}, "data word after a gap");
    check(registers[2][1] == 16'h4321, "gapped write lands");

    // the raw port gates the valid without a clock edge
    $display("test_ring_node: reset gating");
    @(negedge clk);
    ring_word[0] = header(OP_NONE, 0, 0);
    ring_valid[0] = 1'b1;
    repeat (NODES) @(posedge clk);
    #(RING_HALF / 2);
    check(ring_valid[NODES] === 1'b1, "valid streaming");
    rst_port_n = 1'b0;
    #1;
    check(ring_valid[NODES] === 1'b0, "raw port gates valid at once");
    rst_n = 1'b0;
    ring_valid[0] = 1'b0;
    repeat (3) @(negedge clk);
    rst_port_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (NODES + 2) @(negedge clk);
    received.delete();
    received_at.delete();

    // framing restarts on a header after the reset
    send('{header(OP_READ, 0, 8'h01), 16'h0000});
    drain();
    expect_words('{header(OP_REPLY, 0, 8'h01), 16'hABCD}, "header first after reset");

    $display("PASS test_ring_node (%0d checks)", checks);
    $finish;
  end

endmodule
