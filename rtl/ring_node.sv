// Register ring node

module ring_node (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic [15:0] ring_in,
  input  logic ring_in_valid,
  output logic [15:0] ring_out,
  output logic ring_out_valid,
  output logic reg_wr,
  output logic reg_rd,
  output logic [7:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  // ring operations
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  // split the header
  logic [1:0] op;
  logic [5:0] hop;
  logic [7:0] address;

  assign op = ring_in[15:14];
  assign hop = ring_in[13:8];
  assign address = ring_in[7:0];

  // frame words in pairs
  logic data_next;
  logic header_in;
  logic data_in;
  logic command;
  logic command_here;

  assign header_in = ring_in_valid && !data_next;
  assign data_in = ring_in_valid && data_next;
  assign command = (op == OP_WRITE) || (op == OP_READ);
  assign command_here = command && (hop == 6'd0);

  // hold the access from the header
  logic access_write;
  logic access_read;
  logic [7:0] access_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_next <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        data_next <= !data_next;
      end
      if (header_in) begin
        access_write <= command_here && (op == OP_WRITE);
        access_read <= command_here && (op == OP_READ);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_in) begin
      access_address <= address;
    end
  end

  // Access the register with the data word. reg_rdata is combinational and
  // already holds the value left by a write, so the reply leaves at once.
  assign reg_wr = data_in && access_write;
  assign reg_rd = data_in && access_read;
  assign reg_addr = access_address;
  assign reg_wdata = ring_in;

  // choose the next ring word
  logic [15:0] word_next;

  always_comb begin
    word_next = ring_in;
    if (header_in && command_here) begin
      word_next = {OP_REPLY, 6'd0, address};
    end else if (header_in && command) begin
      word_next = {op, hop - 6'd1, address};
    end else if (reg_wr || reg_rd) begin
      word_next = reg_rdata;
    end
  end

  // register the ring
  logic out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out <= word_next;
  end

  // Gate the valid with the raw port as well, so it is low before the
  // first clock edge of a ring reset.
  assign ring_out_valid = out_valid && rst_n && rst_port_n;

endmodule
