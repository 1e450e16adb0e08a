// AXI4 memory model

module axi_memory (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] seed,
  input  int read_latency,
  input  int write_latency,
  input  int ready_gap_pct,
  input  int write_error_period,
  input  int read_error_period,
  input  bit read_error_every_beat,
  input  int error_pair_at,
  input  bit read_hold,
  input  logic [39:0] read_hold_address,
  input  logic [39:0] region_base,
  input  int region_kb,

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
  input  logic rready,

  output int faults,
  output int write_errors,
  output int read_errors,
  output int open_transactions,
  output bit error_paired,
  output bit read_holding
);

  import lsf_ref_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int READ_BURSTS_IN_FLIGHT = 32;

  // Storage, one 16-byte beat per entry
  word_t storage [longint];

  // Accepted requests
  logic [39:0] write_address [$];
  int write_length [$];
  bit write_failing [$];
  word_t write_beats [$];
  bit write_lasts [$];
  int write_beat = 0;
  logic [1:0] response_code [$];
  longint response_due [$];
  logic [39:0] read_address [$];
  int read_length [$];
  longint read_due [$];
  int read_failing_beat [$];
  int read_beat = 0;

  // Manager requests held from the last edge
  bit aw_held = 1'b0;
  logic [39:0] aw_held_address;
  logic [7:0] aw_held_length;
  bit w_held = 1'b0;
  word_t w_held_data;
  bit w_held_last;
  bit ar_held = 1'b0;
  logic [39:0] ar_held_address;
  logic [7:0] ar_held_length;

  longint cycle = 0;
  longint random_state = 1;
  int write_bursts = 0;
  int read_bursts = 0;
  int errors_given = 0;

  initial begin
    faults = 0;
    write_errors = 0;
    read_errors = 0;
    open_transactions = 0;
    error_paired = 1'b0;
    read_holding = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic bit gap();
    return (next_random() % 100) < ready_gap_pct;
  endfunction

  function automatic void fault(string message);
    faults++;
    if (faults <= 20) begin
      $display("BENCH ERROR %0.3f ns: AXI %s", $realtime, message);
    end
  endfunction

  // Data returned where nothing was written
  function automatic word_t unwritten(longint beat_address);
    return {32'hDEAD_0000 | 32'(beat_address & 16'hFFFF), 96'h0BAD_0BAD_0BAD_0BAD_0BAD_0BAD};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_address.delete();
      write_length.delete();
      write_failing.delete();
      write_beats.delete();
      write_lasts.delete();
      response_code.delete();
      response_due.delete();
      read_address.delete();
      read_length.delete();
      read_due.delete();
      read_failing_beat.delete();
      write_beat <= 0;
      read_beat <= 0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      cycle = 0;
      random_state = {seed, ~seed} | 64'h1;
      open_transactions = 0;
      errors_given = 0;
      error_paired = 1'b0;
      read_holding = 1'b0;
    end else begin
      int current_write_beat;
      int current_read_beat;
      bit response_taken;
      bit read_taken;
      bit response_offered;
      bit beat_offered;
      bit response_failing;
      bit beat_failing;
      current_write_beat = write_beat;
      current_read_beat = read_beat;
      cycle++;

      // Check that held requests stay put
      if (aw_held && (awvalid !== 1'b1 || awaddr !== aw_held_address || awlen !== aw_held_length)) begin
        fault("AW request changed or withdrawn before it was accepted");
      end
      if (w_held && (wvalid !== 1'b1 || wdata !== w_held_data || wlast !== w_held_last)) begin
        fault("W beat changed or withdrawn before it was accepted");
      end
      if (ar_held && (arvalid !== 1'b1 || araddr !== ar_held_address || arlen !== ar_held_length)) begin
        fault("AR request changed or withdrawn before it was accepted");
      end
      aw_held <= awvalid === 1'b1 && awready !== 1'b1;
      aw_held_address <= awaddr;
      aw_held_length <= awlen;
      w_held <= wvalid === 1'b1 && wready !== 1'b1;
      w_held_data <= wdata;
      w_held_last <= wlast;
      ar_held <= arvalid === 1'b1 && arready !== 1'b1;
      ar_held_address <= araddr;
      ar_held_length <= arlen;

      // Accept a write address
      if (awvalid === 1'b1 && awready === 1'b1) begin
        string reason;
        reason = burst_fault(awaddr, int'(awlen) + 1, WRITE_BURST_MAX, region_base, region_kb);
        if (reason != "") begin
          fault($sformatf("write burst at %010h, %0d beats: %s", awaddr, int'(awlen) + 1, reason));
        end
        write_bursts++;
        write_address.push_back(awaddr);
        write_length.push_back(int'(awlen) + 1);
        write_failing.push_back(write_error_period > 0 && write_bursts % write_error_period == 0);
      end

      // Accept a write beat
      if (wvalid === 1'b1 && wready === 1'b1) begin
        write_beats.push_back(wdata);
        write_lasts.push_back(wlast);
      end

      // Store beats against their bursts in order, inverted for a failing burst so that its refill goes wrong
      while (write_address.size() > 0 && write_beats.size() > 0) begin
        word_t data;
        bit last;
        longint beat_address;
        data = write_beats.pop_front();
        last = write_lasts.pop_front();
        beat_address = longint'(write_address[0] >> 4) + current_write_beat;
        storage[beat_address] = write_failing[0] ? ~data : data;
        if (last !== (current_write_beat == write_length[0] - 1)) begin
          fault($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %010h", last, current_write_beat, write_length[0], write_address[0]));
        end
        current_write_beat++;
        if (current_write_beat == write_length[0]) begin
          // Draw the response delay only where it is not fixed, so that runs without a fixed one keep their gaps
          response_code.push_back(write_failing[0] ? RESP_SLVERR : RESP_OKAY);
          response_due.push_back(cycle + ((write_latency > 0) ? write_latency : 2 + next_random() % 4));
          if (write_failing[0]) begin
            write_errors++;
          end
          void'(write_address.pop_front());
          void'(write_length.pop_front());
          void'(write_failing.pop_front());
          current_write_beat = 0;
        end
      end
      write_beat <= current_write_beat;

      // Retire a write response
      response_taken = bvalid && bready === 1'b1;
      if (response_taken) begin
        void'(response_code.pop_front());
        void'(response_due.pop_front());
      end

      // Accept a read address
      if (arvalid === 1'b1 && arready === 1'b1) begin
        string reason;
        int length;
        length = int'(arlen) + 1;
        reason = burst_fault(araddr, length, READ_BURST_MAX, region_base, region_kb);
        if (reason != "") begin
          fault($sformatf("read burst at %010h, %0d beats: %s", araddr, length, reason));
        end
        read_bursts++;
        read_address.push_back(araddr);
        read_length.push_back(length);
        read_due.push_back(cycle + read_latency);
        read_failing_beat.push_back((read_error_period > 0 && read_bursts % read_error_period == 0) ? int'(next_random() % length) : -1);
      end

      // Retire a read beat
      read_taken = rvalid && rready === 1'b1;
      if (read_taken) begin
        current_read_beat++;
        if (current_read_beat == read_length[0]) begin
          void'(read_address.pop_front());
          void'(read_length.pop_front());
          void'(read_due.pop_front());
          void'(read_failing_beat.pop_front());
          current_read_beat = 0;
        end
      end
      read_beat <= current_read_beat;

      // Check the read bursts in flight after this edge's accept and retire
      if (read_address.size() > READ_BURSTS_IN_FLIGHT) begin
        fault($sformatf("%0d read bursts in flight (limit %0d)", read_address.size(), READ_BURSTS_IN_FLIGHT));
      end

      // Offer the next write response and read beat
      response_offered = !(bvalid && bready !== 1'b1) && response_code.size() > 0 && response_due[0] <= cycle && !gap();
      beat_offered = !(rvalid && rready !== 1'b1) && read_address.size() > 0 && read_due[0] <= cycle && !gap();

      // Withhold the burst at read_hold_address, and every beat behind it, while read_hold is set
      read_holding = read_hold && read_address.size() > 0 && read_address[0] == read_hold_address && current_read_beat == 0 && read_due[0] <= cycle;
      if (read_holding) begin
        beat_offered = 1'b0;
      end

      response_failing = response_offered && response_code[0] != RESP_OKAY;
      beat_failing = beat_offered && read_failing_beat[0] >= 0 && (read_error_every_beat || read_failing_beat[0] == current_read_beat);

      // Hold back responses so that error number error_pair_at + 1 and + 2 go out together on B and R
      if (error_pair_at > 0 && !error_paired) begin
        if (errors_given == error_pair_at) begin
          if (!(response_failing && beat_failing)) begin
            response_offered = 1'b0;
            beat_offered = 1'b0;
          end
        end else if (response_failing && beat_failing && errors_given + 2 > error_pair_at) begin
          response_offered = 1'b0;
          response_failing = 1'b0;
        end
      end
      if (error_pair_at > 0 && errors_given == error_pair_at && response_offered && beat_offered) begin
        error_paired = 1'b1;
      end
      errors_given += int'(response_offered && response_failing) + int'(beat_offered && beat_failing);

      // Present the write response
      if (bvalid && bready !== 1'b1) begin
        bvalid <= 1'b1;
      end else if (response_offered) begin
        bvalid <= 1'b1;
        bresp <= response_code[0];
      end else begin
        bvalid <= 1'b0;
      end

      // Present the read beat, all ones where it carries an error
      if (rvalid && rready !== 1'b1) begin
        rvalid <= 1'b1;
      end else if (beat_offered) begin
        longint beat_address;
        beat_address = longint'(read_address[0] >> 4) + current_read_beat;
        rvalid <= 1'b1;
        rdata <= storage.exists(beat_address) ? storage[beat_address] : unwritten(beat_address);
        if (beat_failing) begin
          rdata <= {128{1'b1}};
          read_errors++;
        end
        rresp <= beat_failing ? RESP_SLVERR : RESP_OKAY;
        rlast <= current_read_beat == read_length[0] - 1;
      end else begin
        rvalid <= 1'b0;
      end

      // Randomize the ready outputs
      awready <= !gap();
      wready <= !gap();
      arready <= !gap();

      open_transactions = write_address.size() + write_beats.size() + response_code.size() + read_address.size();
    end
  end

endmodule
