// AXI memory model with latency and error responses

module axi_memory_model (
  input  logic clk,
  input  logic rst_n,

  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic awvalid,
  output logic awready,
  input  logic [127:0] wdata,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,
  input  logic [39:0] araddr,
  input  logic [7:0] arlen,
  input  logic arvalid,
  output logic arready,
  output logic [127:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  // settings, written by the testbench before traffic starts
  int read_latency = 100;
  int write_latency = 60;
  int ready_percent = 100;
  int valid_percent = 100;
  int b_error_percent = 0;
  int r_error_percent = 0;
  int max_write_beats = 16;
  int max_read_beats = 4;
  longint region_low = 0;
  longint region_high = 64'h100_0000_0000;

  // statistics
  int violations = 0;
  int b_errors = 0;
  int r_errors = 0;
  int w_beats = 0;
  int r_beats = 0;
  int aw_count = 0;
  int ar_count = 0;
  int reads_outstanding = 0;
  int reads_outstanding_max = 0;
  longint cycle = 0;

  // storage, keyed by the 16-byte word address
  logic [127:0] dram [longint];
  bit acked [longint];
  int r_error_marks [longint];

  // queues
  longint aw_queue_addr [$];
  int aw_queue_beats [$];
  logic [127:0] w_queue_data [$];
  bit w_queue_last [$];
  longint b_queue_due [$];
  longint b_queue_addr [$];
  int b_queue_beats [$];
  longint r_queue_due [$];
  longint r_queue_addr [$];
  int r_queue_beats [$];
  int r_beat;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // report an address that breaks the burst rules
  task automatic check_burst(string channel, longint address, int beats, int max_beats);
    if (address[3:0] != 4'h0) begin
      $display("model: %s address %h not on a 16-byte beat", channel, address);
      violations++;
    end
    if (beats > max_beats) begin
      $display("model: %s burst of %0d beats, limit %0d", channel, beats, max_beats);
      violations++;
    end
    if ((address % 4096) + beats * 16 > 4096) begin
      $display("model: %s burst at %h of %0d beats crosses 4 KB", channel, address, beats);
      violations++;
    end
    if ((address % 1024) + beats * 16 > 1024) begin
      $display("model: %s burst at %h of %0d beats leaves its 1 KB slot", channel, address, beats);
      violations++;
    end
    if (address < region_low || address + beats * 16 > region_high) begin
      $display("model: %s burst at %h outside the spill region", channel, address);
      violations++;
    end
  endtask

  // empty when no transfer is owed in either direction
  function automatic bit idle();
    return aw_queue_addr.size() == 0 && w_queue_data.size() == 0 && b_queue_due.size() == 0
           && r_queue_due.size() == 0 && !bvalid && !rvalid;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      aw_queue_addr.delete();
      aw_queue_beats.delete();
      w_queue_data.delete();
      w_queue_last.delete();
      b_queue_due.delete();
      b_queue_addr.delete();
      b_queue_beats.delete();
      r_queue_due.delete();
      r_queue_addr.delete();
      r_queue_beats.delete();
      r_beat = 0;
      reads_outstanding = 0;
    end else begin
      cycle++;

      // take addresses and data
      if (awvalid && awready) begin
        check_burst("AW", longint'(awaddr), int'(awlen) + 1, max_write_beats);
        aw_queue_addr.push_back(longint'(awaddr));
        aw_queue_beats.push_back(int'(awlen) + 1);
        aw_count++;
      end
      if (wvalid && wready) begin
        w_queue_data.push_back(wdata);
        w_queue_last.push_back(wlast);
        w_beats++;
      end
      if (arvalid && arready) begin
        check_burst("AR", longint'(araddr), int'(arlen) + 1, max_read_beats);
        r_queue_due.push_back(cycle + read_latency);
        r_queue_addr.push_back(longint'(araddr));
        r_queue_beats.push_back(int'(arlen) + 1);
        ar_count++;
        reads_outstanding++;
        if (reads_outstanding > reads_outstanding_max) begin
          reads_outstanding_max = reads_outstanding;
        end
      end

      // store each burst once its address and all its beats are here
      while (aw_queue_addr.size() > 0 && w_queue_data.size() >= aw_queue_beats[0]) begin
        for (int beat = 0; beat < aw_queue_beats[0]; beat++) begin
          longint key;
          key = aw_queue_addr[0] / 16 + beat;
          if (w_queue_last[beat] != (beat == aw_queue_beats[0] - 1)) begin
            $display("model: WLAST wrong on beat %0d of the burst at %h", beat, aw_queue_addr[0]);
            violations++;
          end
          dram[key] = w_queue_data[beat];
          acked[key] = 1'b0;
        end
        for (int beat = 0; beat < aw_queue_beats[0]; beat++) begin
          w_queue_data.pop_front();
          w_queue_last.pop_front();
        end
        b_queue_due.push_back(cycle + write_latency);
        b_queue_addr.push_back(aw_queue_addr[0]);
        b_queue_beats.push_back(aw_queue_beats[0]);
        aw_queue_addr.pop_front();
        aw_queue_beats.pop_front();
      end

      // retire a write response and mark its words answered
      if (bvalid && bready) begin
        for (int beat = 0; beat < b_queue_beats[0]; beat++) begin
          acked[b_queue_addr[0] / 16 + beat] = 1'b1;
        end
        b_queue_due.pop_front();
        b_queue_addr.pop_front();
        b_queue_beats.pop_front();
      end

      // retire a read beat
      if (rvalid && rready) begin
        r_beats++;
        r_beat++;
        if (r_beat == r_queue_beats[0]) begin
          r_queue_due.pop_front();
          r_queue_addr.pop_front();
          r_queue_beats.pop_front();
          r_beat = 0;
          reads_outstanding--;
        end
      end

      // drive the next cycle
      awready <= chance(ready_percent);
      wready <= chance(ready_percent);
      arready <= chance(ready_percent);

      if (!(bvalid && !bready)) begin
        if (b_queue_due.size() > 0 && b_queue_due[0] <= cycle && chance(valid_percent)) begin
          bvalid <= 1'b1;
          if (chance(b_error_percent)) begin
            bresp <= 2'b10;
            b_errors++;
          end else begin
            bresp <= 2'b00;
          end
        end else begin
          bvalid <= 1'b0;
        end
      end

      if (!(rvalid && !rready)) begin
        if (r_queue_due.size() > 0 && r_queue_due[0] <= cycle && chance(valid_percent)) begin
          longint key;
          key = r_queue_addr[0] / 16 + r_beat;
          rvalid <= 1'b1;
          rlast <= (r_beat == r_queue_beats[0] - 1);
          if (chance(r_error_percent)) begin
            rresp <= 2'b10;
            rdata <= ~dram[key];
            if (r_error_marks.exists(key)) begin
              r_error_marks[key] = r_error_marks[key] + 1;
            end else begin
              r_error_marks[key] = 1;
            end
            r_errors++;
          end else begin
            rresp <= 2'b00;
            rdata <= dram[key];
          end
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
