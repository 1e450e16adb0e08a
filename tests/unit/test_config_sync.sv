// Configuration crossing unit test

module test_config_sync;

  localparam int ISP_HALF = 472;
  localparam int RING_HALF = 5000;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] BASE_LO = 8'h01;
  localparam logic [7:0] BASE_HI = 8'h02;
  localparam logic [7:0] REGION_KB = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ERR_COUNT = 8'h05;
  localparam logic [7:0] SPILLED = 8'h06;
  localparam logic [7:0] REFILLED = 8'h07;
  localparam logic [7:0] ACTIVE_LO = 8'h08;
  localparam logic [7:0] ACTIVE_HI = 8'h09;
  localparam logic [7:0] ACTIVE_KB = 8'h0A;

  // ring operations
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  logic clk_ring = 1'b0;
  logic clk_isp = 1'b0;
  logic ring_port_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic isp_rst_n = 1'b0;

  logic [15:0] ring_in = 16'd0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out;
  logic ring_out_valid;
  logic reg_wr;
  logic reg_rd;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic cfg_valid;
  logic cfg_enable;
  logic [29:0] cfg_base;
  logic [15:0] cfg_region_kb;
  logic backlog_empty = 1'b1;
  logic [9:0] backlog_count = '0;
  logic st_overlong = 1'b0;
  logic [15:0] st_spilled = 16'd0;
  logic [15:0] st_refilled = 16'd0;
  logic [15:0] axi_err_count = 16'd0;

  ring_node u_node (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .rst_port_n(ring_port_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  config_sync dut (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk_isp(clk_isp),
    .isp_rst_n(isp_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_base(cfg_base),
    .cfg_region_kb(cfg_region_kb),
    .backlog_empty(backlog_empty),
    .backlog_count(backlog_count),
    .st_overlong(st_overlong),
    .st_spilled(st_spilled),
    .st_refilled(st_refilled),
    .axi_err_count(axi_err_count)
  );

  // generate unrelated clocks
  initial begin
    forever begin
      #ISP_HALF;
      clk_isp = !clk_isp;
    end
  end

  initial begin
    #1234;
    forever begin
      #RING_HALF;
      clk_ring = !clk_ring;
    end
  end

  // check helpers
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      $display("FAIL test_config_sync: %s at %0t", what, $time);
      $fatal(1, "test_config_sync failed");
    end
  endtask

  task automatic check_value(input logic [15:0] value, input logic [15:0] expected, input string what);
    check(value === expected, $sformatf("%s: %h, expected %h", what, value, expected));
  endtask

  // collect replies
  logic [15:0] replies [$];

  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      replies.push_back(ring_out);
    end
  end

  // send words back to back on the falling edge
  task automatic ring_send(input logic [15:0] words [$]);
    foreach (words[i]) begin
      @(negedge clk_ring);
      ring_in = words[i];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  // take one reply and check its header
  task automatic ring_reply(input logic [7:0] address, output logic [15:0] data);
    int limit;
    limit = 20;
    while (replies.size() < 2 && limit > 0) begin
      @(posedge clk_ring);
      limit--;
    end
    check(replies.size() >= 2, "reply arrived");
    check_value(replies.pop_front(), {OP_REPLY, 6'd0, address}, "reply header");
    data = replies.pop_front();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, output logic [15:0] now);
    ring_send('{{OP_WRITE, 6'd0, address}, value});
    ring_reply(address, now);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_send('{{OP_READ, 6'd0, address}, 16'h0000});
    ring_reply(address, value);
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] value, input logic [15:0] expected);
    logic [15:0] now;
    ring_write(address, value, now);
    check_value(now, expected, $sformatf("write reply of register %h", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    check_value(value, expected, $sformatf("read of register %h", address));
  endtask

  task automatic settle();
    repeat (12) @(posedge clk_ring);
  endtask

  task automatic expect_engine(input bit enable, input logic [29:0] base, input logic [15:0] kb, input string what);
    check(cfg_valid === 1'b1, {what, ": cfg_valid"});
    check(cfg_enable === enable, {what, ": cfg_enable"});
    check(cfg_base === base, $sformatf("%s: cfg_base %h, expected %h", what, cfg_base, base));
    check(cfg_region_kb === kb, $sformatf("%s: cfg_region_kb %h, expected %h", what, cfg_region_kb, kb));
  endtask

  task automatic expect_active(input logic [29:0] base, input logic [15:0] kb);
    expect_read(ACTIVE_LO, base[15:0]);
    expect_read(ACTIVE_HI, {2'd0, base[29:16]});
    expect_read(ACTIVE_KB, kb);
  endtask

  task automatic pulse_overlong();
    @(negedge clk_isp);
    st_overlong = 1'b1;
    @(negedge clk_isp);
    st_overlong = 1'b0;
  endtask

  // Hold both sides in reset, then release the ring alone
  task automatic reset_all_release_ring();
    @(negedge clk_ring);
    ring_port_n = 1'b0;
    ring_rst_n = 1'b0;
    isp_rst_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_port_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk_ring);
  endtask

  // Pulse the ring reset a number of cycles after the reply of a command
  // whose header goes out on the next falling edge. Offset 0 is the falling
  // edge just after the reply's data word reached the master.
  task automatic ring_reset_after(input int offset);
    repeat (4 + offset) @(negedge clk_ring);
    ring_port_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_port_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    check_value(value, expected, $sformatf("%s, register %h", what, address));
  endtask

  // compare the ring registers with the engine copies
  task automatic expect_ring_follows_engine(input string what);
    check(cfg_valid === 1'b1, {what, ": cfg_valid"});
    expect_register(ACTIVE_LO, cfg_base[15:0], {what, ": ACTIVE against the engine"});
    expect_register(ACTIVE_HI, {2'd0, cfg_base[29:16]}, {what, ": ACTIVE against the engine"});
    expect_register(ACTIVE_KB, cfg_region_kb, {what, ": ACTIVE against the engine"});
    expect_register(BASE_LO, cfg_base[15:0], {what, ": shadow against the engine"});
    expect_register(BASE_HI, {2'd0, cfg_base[29:16]}, {what, ": shadow against the engine"});
    expect_register(REGION_KB, cfg_region_kb, {what, ": shadow against the engine"});
    expect_register(CTRL, {15'd0, cfg_enable}, {what, ": ENABLE against the engine"});
  endtask

  // Watch the engine copies. Base and size may change only while the
  // backlog is empty, and not at all while frozen.
  logic [29:0] seen_base;
  logic [15:0] seen_kb;
  logic seen_enable;
  logic seen_valid = 1'b0;
  logic frozen = 1'b0;
  int valid_falls = 0;
  int valid_rises = 0;
  int base_changes = 0;

  always @(negedge clk_isp) begin
    if (seen_valid && cfg_valid && (cfg_base !== seen_base || cfg_region_kb !== seen_kb)) begin
      base_changes++;
      check(backlog_empty, "base and size change only with an empty backlog");
    end
    if (frozen) begin
      check(cfg_valid && cfg_enable === seen_enable && cfg_base === seen_base && cfg_region_kb === seen_kb,
            "engine copies kept through a ring reset");
    end
    if (seen_valid && !cfg_valid) begin
      valid_falls++;
    end
    if (!seen_valid && cfg_valid) begin
      valid_rises++;
    end
    seen_base = cfg_base;
    seen_kb = cfg_region_kb;
    seen_enable = cfg_enable;
    seen_valid = cfg_valid;
  end

  initial begin
    #4ms;
    $fatal(1, "test_config_sync timed out");
  end

  logic [7:0] unknown [4] = '{8'h0B, 8'h10, 8'h80, 8'hFF};
  logic [15:0] value;
  int refused_runs = 0;
  logic [29:0] active_base;
  logic [15:0] active_kb;
  int falls_before;
  int rises_before;
  int changes_before;
  int applied_runs = 0;
  int lost_runs = 0;

  // regions of the ring reset sweep
  localparam logic [29:0] REGION_A = {14'h203E, 16'hBAC0};
  localparam logic [15:0] REGION_A_KB = 16'd979;
  localparam logic [29:0] REGION_B = {14'h001C, 16'h0155};
  localparam logic [15:0] REGION_B_KB = 16'd100;

  // regions of the group reset sweeps
  localparam logic [29:0] REGION_C = {14'h0310, 16'h0000};
  localparam logic [15:0] REGION_C_KB = 16'd512;
  localparam logic [29:0] REGION_D = {14'h0310, 16'h0160};
  localparam logic [15:0] REGION_D_KB = 16'd124;

  typedef enum {APPLIED, REFUSED, NEITHER, MISMATCH} outcome_t;

  int wrong_runs = 0;
  int missed_events = 0;

  // Count the cycles in which the engine runs on a region other than
  // region D, while only region D can have been committed.
  bit guard_uncommitted = 1'b0;
  int uncommitted_cycles = 0;

  always @(negedge clk_isp) begin
    if (guard_uncommitted && cfg_valid && cfg_enable
        && (cfg_base !== REGION_D || cfg_region_kb !== REGION_D_KB)) begin
      uncommitted_cycles++;
    end
  end

  // commit region C and clear STATUS
  task automatic set_up_region_c(input bit enable);
    expect_write(BASE_LO, REGION_C[15:0], REGION_C[15:0]);
    expect_write(BASE_HI, {2'd0, REGION_C[29:16]}, {2'd0, REGION_C[29:16]});
    expect_write(REGION_KB, REGION_C_KB, REGION_C_KB);
    expect_write(CTRL, 16'h0002, 16'h0000);
    settle();
    expect_write(CTRL, {15'd0, enable}, {15'd0, enable});
    settle();
    expect_engine(enable, REGION_C, REGION_C_KB, "engine on region C");
    expect_active(REGION_C, REGION_C_KB);
    expect_write(STATUS, 16'h0007, 16'h0000);
  endtask

  // stop the engine and write the shadows of region D
  task automatic write_region_d();
    expect_write(CTRL, 16'h0000, 16'h0000);
    expect_write(BASE_LO, REGION_D[15:0], REGION_D[15:0]);
    expect_write(REGION_KB, REGION_D_KB, REGION_D_KB);
  endtask

  // hold the group in reset from the current falling clk_isp edge
  task automatic group_reset(input int length);
    isp_rst_n = 1'b0;
    repeat (length) @(negedge clk_isp);
    isp_rst_n = 1'b1;
  endtask

  // Start the group reset offset cycles after the clk_isp edge that puts
  // region D into the engine. Offset 1 takes the reset on the next edge.
  task automatic group_reset_after_accept(input int offset, input int length, output bit accepted);
    int limit;
    limit = 400;
    @(negedge clk_isp);
    while (cfg_region_kb !== REGION_D_KB && limit > 0) begin
      @(negedge clk_isp);
      limit--;
    end
    accepted = (cfg_region_kb === REGION_D_KB);
    repeat (offset - 1) @(negedge clk_isp);
    group_reset(length);
  endtask

  // Poll ACTIVE_KB and STATUS as the set-up does, then sort the COMMIT
  // from region C or the reset region to region D by what the ring and the
  // engine show once both have settled.
  task automatic commit_outcome(input string where, input logic [29:0] old_base, input logic [15:0] old_kb,
                                input bit enable_applied, input bit enable_refused, output outcome_t outcome);
    logic [15:0] kb;
    logic [15:0] status_value;
    logic [15:0] low;
    logic [15:0] high;
    logic [29:0] active;
    string seen;

    for (int poll = 0; poll < 60; poll++) begin
      ring_read(ACTIVE_KB, kb);
      ring_read(STATUS, status_value);
      if (status_value[2] || kb != old_kb) begin
        break;
      end
    end
    settle();
    ring_read(STATUS, status_value);
    ring_read(ACTIVE_LO, low);
    ring_read(ACTIVE_HI, high);
    ring_read(ACTIVE_KB, kb);
    active = {high[13:0], low};

    // sort by the ring
    if (status_value == 16'h0004 && active == old_base && kb == old_kb) begin
      outcome = REFUSED;
    end else if (status_value == 16'h0000 && active == REGION_D && kb == REGION_D_KB) begin
      outcome = APPLIED;
    end else if (status_value == 16'h0000 && active == old_base && kb == old_kb) begin
      outcome = NEITHER;
    end else begin
      outcome = MISMATCH;
    end

    // the engine must agree
    if (outcome == REFUSED && (cfg_base !== old_base || cfg_region_kb !== old_kb || cfg_enable !== enable_refused)) begin
      outcome = MISMATCH;
    end
    if (outcome == APPLIED && (cfg_base !== REGION_D || cfg_region_kb !== REGION_D_KB || cfg_enable !== enable_applied)) begin
      outcome = MISMATCH;
    end
    if (cfg_valid !== 1'b1) begin
      outcome = MISMATCH;
    end

    seen = $sformatf("STATUS %h, ACTIVE %h/%0d KB, engine %h/%0d KB enable %b", status_value, active, kb,
                     cfg_base, cfg_region_kb, cfg_enable);
    if (outcome == NEITHER) begin
      $display("test_config_sync: %s: COMMIT neither applied nor refused, %s", where, seen);
    end else if (outcome == MISMATCH) begin
      $display("test_config_sync: %s: ring and engine disagree, %s", where, seen);
    end
  endtask

  // tally an outcome
  task automatic count_outcome(input outcome_t outcome);
    applied_runs += int'(outcome == APPLIED);
    refused_runs += int'(outcome == REFUSED);
    lost_runs += int'(outcome == NEITHER);
    wrong_runs += int'(outcome == MISMATCH);
  endtask

  // Clear a refusal and send the COMMIT again, which must now apply
  task automatic commit_again(input logic [15:0] ctrl, input string where);
    expect_write(STATUS, 16'h0004, 16'h0000);
    expect_write(CTRL, ctrl, {15'd0, ctrl[0]});
    settle();
    expect_engine(ctrl[0], REGION_D, REGION_D_KB, {where, ": COMMIT sent again"});
    expect_active(REGION_D, REGION_D_KB);
    expect_read(STATUS, 16'h0000);
  endtask

  // Read STATUS about 300 clk_isp cycles after a group reset and clear it
  task automatic expect_status_after_reset(input logic [15:0] expected, input string where);
    logic [15:0] status_value;
    repeat (300) @(negedge clk_isp);
    ring_read(STATUS, status_value);
    if (status_value !== expected) begin
      missed_events++;
      $display("test_config_sync: %s: STATUS %h, expected %h", where, status_value, expected);
    end
    expect_write(STATUS, 16'h0007, 16'h0000);
    expect_read(ERR_COUNT, 16'd0);
    expect_engine(1'b1, REGION_C, REGION_C_KB, {where, ": image after the group reset"});
  endtask

  // Raise an event and hold the group in reset, counted in falling clk_isp
  // edges from now. The event is at cycle moment, the reset runs from cycle
  // start for length cycles, and the error count is cleared at cycle clear.
  task automatic group_reset_around(input int moment, input int start, input int length, input int clear,
                                    input bit error, input bit overlong);
    for (int cycle = 0; cycle < start + length; cycle++) begin
      if (cycle == moment) begin
        axi_err_count = axi_err_count + 16'(error);
        st_overlong = overlong;
      end
      if (cycle == moment + 1) begin
        st_overlong = 1'b0;
      end
      if (cycle == start) begin
        isp_rst_n = 1'b0;
      end
      if (cycle == clear) begin
        axi_err_count = 16'd0;
      end
      @(negedge clk_isp);
    end
    isp_rst_n = 1'b1;
  endtask

  // Count one case of a sweep without stopping, so that the sweep can
  // report how many cases failed before its own check stops the test.
  task automatic tally(input bit condition, input string what, inout int failures);
    checks++;
    if (!condition) begin
      failures++;
      $display("test_config_sync: %s", what);
    end
  endtask

  // Wait for the clk_isp edge of a snapshot capture, then offset more edges.
  // Return just after a rising edge, so that the caller drives its inputs as
  // a flop on that edge would.
  task automatic after_capture(input int offset);
    do begin
      @(negedge clk_isp);
    end while (dut.snap_capture !== 1'b1);
    @(posedge clk_isp);
    repeat (offset) @(posedge clk_isp);
  endtask

  // Raise the error count by one on each of the next beats clk_mem edges.
  // clk_mem rises with every other clk_isp rising edge, the first one being
  // the edge the caller has just waited for. Each change comes a clock to
  // output delay after the edge, as from the clk_mem flop.
  localparam int CLOCK_TO_OUTPUT = 50;

  task automatic error_burst(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) begin
        repeat (2) @(posedge clk_isp);
      end
      #CLOCK_TO_OUTPUT;
      axi_err_count = axi_err_count + 16'd1;
    end
  endtask

  // pulse st_overlong for one clk_isp cycle every spacing cycles
  task automatic overlong_burst(input int pulses, input int spacing);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      #CLOCK_TO_OUTPUT;
      st_overlong = 1'b1;
      @(posedge clk_isp);
      if (spacing > 1 || pulse == pulses - 1) begin
        #CLOCK_TO_OUTPUT;
        st_overlong = 1'b0;
      end
      repeat (spacing - 1) @(posedge clk_isp);
    end
  endtask

  int burst_cases;
  int lost_errors;
  int wrong_counts;
  int lost_lines;
  int lost_before;

  initial begin
    $display("test_config_sync: start");

    // power-on, ring released first
    $display("test_config_sync: power-on image");
    repeat (4) @(negedge clk_ring);
    ring_port_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk_isp);
    check(!cfg_valid, "no image while the engine is in reset");
    isp_rst_n = 1'b1;
    settle();
    expect_engine(1'b0, 30'd0, 16'd16, "reset image");
    expect_read(CTRL, 16'h0000);
    expect_read(BASE_LO, 16'h0000);
    expect_read(BASE_HI, 16'h0000);
    expect_read(REGION_KB, 16'd16);
    expect_read(STATUS, 16'h0000);
    expect_read(ERR_COUNT, 16'h0000);
    expect_read(SPILLED, 16'h0000);
    expect_read(REFILLED, 16'h0000);
    expect_active(30'd0, 16'd16);

    // write and read back every register
    $display("test_config_sync: registers");
    expect_write(CTRL, 16'h0001, 16'h0001);
    expect_read(CTRL, 16'h0001);
    settle();
    check(cfg_enable === 1'b0, "ENABLE waits for a committed region");
    expect_write(CTRL, 16'hFFFC, 16'h0000);
    settle();
    check(cfg_enable === 1'b0, "ENABLE cleared in the engine");
    expect_write(CTRL, 16'h0001, 16'h0001);
    expect_write(BASE_LO, 16'h1357, 16'h1357);
    expect_read(BASE_LO, 16'h1357);
    expect_write(BASE_HI, 16'hFFFF, 16'h3FFF);
    expect_read(BASE_HI, 16'h3FFF);
    expect_write(REGION_KB, 16'd5, 16'd16);
    expect_read(REGION_KB, 16'd16);
    expect_write(REGION_KB, 16'h0800, 16'h0800);
    expect_read(REGION_KB, 16'h0800);
    expect_write(STATUS, 16'hFFFF, 16'h0000);
    expect_read(STATUS, 16'h0000);
    for (int address = 32'(ERR_COUNT); address <= 32'(ACTIVE_KB); address++) begin
      logic [15:0] current;
      ring_read(8'(address), current);
      expect_write(8'(address), 16'hFFFF, current);
      expect_read(8'(address), current);
    end
    foreach (unknown[i]) begin
      expect_write(unknown[i], 16'hFFFF, 16'h0000);
      expect_read(unknown[i], 16'h0000);
    end
    expect_read(BASE_LO, 16'h1357);

    // the shadows wait for COMMIT
    $display("test_config_sync: base written in two halves, then committed");
    settle();
    expect_engine(1'b0, 30'd0, 16'd16, "shadows not applied, ENABLE waits for the commit");
    expect_active(30'd0, 16'd16);
    changes_before = base_changes;
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    expect_engine(1'b1, {14'h3FFF, 16'h1357}, 16'h0800, "commit accepted");
    check(base_changes == changes_before + 1, "one change for the whole commit");
    expect_active({14'h3FFF, 16'h1357}, 16'h0800);
    expect_read(STATUS, 16'h0000);

    expect_write(BASE_LO, 16'h2468, 16'h2468);
    settle();
    expect_engine(1'b1, {14'h3FFF, 16'h1357}, 16'h0800, "low half alone not applied");
    expect_write(BASE_HI, 16'h0011, 16'h0011);
    settle();
    expect_engine(1'b1, {14'h3FFF, 16'h1357}, 16'h0800, "high half alone not applied");
    expect_write(REGION_KB, 16'h0100, 16'h0100);
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    expect_engine(1'b1, {14'h0011, 16'h2468}, 16'h0100, "both halves and size applied");
    expect_active({14'h0011, 16'h2468}, 16'h0100);

    // commit refused with lines in DRAM
    $display("test_config_sync: commit refused");
    backlog_empty = 1'b0;
    expect_write(BASE_LO, 16'hAAAA, 16'hAAAA);
    expect_write(BASE_HI, 16'h0BBB, 16'h0BBB);
    expect_write(REGION_KB, 16'h0CCC, 16'h0CCC);
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    expect_engine(1'b1, {14'h0011, 16'h2468}, 16'h0100, "refused commit keeps the engine");
    expect_read(STATUS, 16'h0004);
    expect_active({14'h0011, 16'h2468}, 16'h0100);
    expect_read(BASE_LO, 16'hAAAA);
    expect_read(BASE_HI, 16'h0BBB);
    expect_read(REGION_KB, 16'h0CCC);
    expect_write(STATUS, 16'h0004, 16'h0000);
    expect_read(STATUS, 16'h0000);
    backlog_empty = 1'b1;

    // the commit takes the shadows of its own write
    $display("test_config_sync: commit queued behind another command");
    ring_send('{{OP_WRITE, 6'd0, CTRL}, 16'h0000,
                {OP_WRITE, 6'd0, CTRL}, 16'h0003,
                {OP_WRITE, 6'd0, BASE_LO}, 16'h5555});
    ring_reply(CTRL, value);
    check_value(value, 16'h0000, "ENABLE off reply");
    ring_reply(CTRL, value);
    check_value(value, 16'h0001, "commit reply");
    ring_reply(BASE_LO, value);
    check_value(value, 16'h5555, "late shadow write reply");
    settle();
    expect_engine(1'b1, {14'h0BBB, 16'hAAAA}, 16'h0CCC, "commit used the shadows at its write");
    expect_read(BASE_LO, 16'h5555);

    // status events and counters
    $display("test_config_sync: status and counters");
    @(negedge clk_isp);
    axi_err_count = 16'd3;
    st_spilled = 16'h1111;
    st_refilled = 16'h2222;
    settle();
    expect_read(STATUS, 16'h0001);
    expect_read(ERR_COUNT, 16'd3);
    expect_read(SPILLED, 16'h1111);
    expect_read(REFILLED, 16'h2222);
    pulse_overlong();
    settle();
    expect_read(STATUS, 16'h0003);
    expect_write(STATUS, 16'h0001, 16'h0002);
    settle();
    expect_read(STATUS, 16'h0002);
    expect_write(STATUS, 16'h0002, 16'h0000);
    settle();
    expect_read(STATUS, 16'h0000);
    @(negedge clk_isp);
    axi_err_count = 16'd0;
    settle();
    expect_read(STATUS, 16'h0000);
    expect_read(ERR_COUNT, 16'd0);
    @(negedge clk_isp);
    axi_err_count = 16'd1;
    settle();
    expect_read(STATUS, 16'h0001);
    expect_write(STATUS, 16'h0001, 16'h0000);

    // ring reset alone keeps the engine and reloads the ring side
    $display("test_config_sync: ring reset alone");
    active_base = {14'h0BBB, 16'hAAAA};
    active_kb = 16'h0CCC;
    frozen = 1'b1;
    @(negedge clk_ring);
    ring_port_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_port_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge clk_ring);
    expect_read(CTRL, 16'h0001);
    expect_read(BASE_LO, active_base[15:0]);
    expect_read(BASE_HI, {2'd0, active_base[29:16]});
    expect_read(REGION_KB, active_kb);
    expect_active(active_base, active_kb);
    expect_read(ERR_COUNT, 16'd1);
    expect_read(SPILLED, 16'h1111);
    expect_read(STATUS, 16'h0000);
    settle();
    frozen = 1'b0;
    expect_engine(1'b1, active_base, active_kb, "engine after a ring reset");

    // Leave a refused COMMIT as the command last sent, so that a replay
    // after the group reset would show in STATUS.
    $display("test_config_sync: group reset");
    backlog_empty = 1'b0;
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    if (dut.cmd_req !== 1'b1) begin
      expect_write(CTRL, 16'h0003, 16'h0001);
      settle();
    end
    check(dut.cmd_req === 1'b1 && dut.cmd_commit === 1'b1, "commit held on the channel");
    expect_write(STATUS, 16'h0004, 16'h0000);
    backlog_empty = 1'b1;
    expect_write(BASE_LO, 16'h7777, 16'h7777);
    falls_before = valid_falls;
    rises_before = valid_rises;
    @(negedge clk_isp);
    isp_rst_n = 1'b0;
    axi_err_count = 16'd0;
    st_spilled = 16'd0;
    st_refilled = 16'd0;
    repeat (20) @(negedge clk_isp);
    check(!cfg_valid && !cfg_enable && cfg_base == 30'd0 && cfg_region_kb == 16'd16, "engine copies reset");
    isp_rst_n = 1'b1;
    settle();
    check(valid_falls == falls_before + 1 && valid_rises == rises_before + 1, "cfg_valid low, then high once");
    expect_engine(1'b1, active_base, active_kb, "image resent");
    expect_active(active_base, active_kb);
    expect_read(BASE_LO, 16'h7777);
    expect_read(STATUS, 16'h0000);
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    expect_engine(1'b1, {14'h0BBB, 16'h7777}, 16'h0CCC, "commit after a group reset");

    // commit at each delay after the image lands
    $display("test_config_sync: commit right after the image");
    for (int delay = 0; delay < 10; delay++) begin
      logic [15:0] low;
      low = 16'(16'h1000 + delay);
      expect_write(BASE_LO, low, low);
      @(negedge clk_isp);
      isp_rst_n = 1'b0;
      repeat (20) @(negedge clk_isp);
      isp_rst_n = 1'b1;
      wait (cfg_valid);
      repeat (delay) @(negedge clk_ring);
      expect_write(CTRL, 16'h0003, 16'h0001);
      settle();
      settle();
      expect_engine(1'b1, {14'h0BBB, low}, 16'h0CCC, $sformatf("commit %0d cycles after the image", delay));
    end

    // Commit at each delay after the group reset ends. A commit that
    // reaches the engine before the image is refused, and any other is applied.
    $display("test_config_sync: commit racing the image");
    for (int delay = 0; delay < 12; delay++) begin
      logic [15:0] low;
      logic [29:0] previous;
      previous = cfg_base;
      low = 16'(16'h2000 + delay);
      expect_write(BASE_LO, low, low);
      @(negedge clk_isp);
      isp_rst_n = 1'b0;
      repeat (20) @(negedge clk_isp);
      isp_rst_n = 1'b1;
      repeat (delay) @(negedge clk_ring);
      expect_write(CTRL, 16'h0003, 16'h0001);
      settle();
      settle();
      ring_read(STATUS, value);
      if (value[2]) begin
        expect_engine(1'b1, previous, 16'h0CCC, $sformatf("commit refused %0d cycles after reset", delay));
        expect_write(STATUS, 16'h0004, 16'h0000);
      end else begin
        expect_engine(1'b1, {14'h0BBB, low}, 16'h0CCC, $sformatf("commit applied %0d cycles after reset", delay));
      end
      expect_read(ACTIVE_LO, cfg_base[15:0]);
    end

    // both resets together return to the reset values
    $display("test_config_sync: ring and group reset together");
    @(negedge clk_ring);
    ring_port_n = 1'b0;
    ring_rst_n = 1'b0;
    isp_rst_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    ring_port_n = 1'b1;
    ring_rst_n = 1'b1;
    isp_rst_n = 1'b1;
    settle();
    expect_engine(1'b0, 30'd0, 16'd16, "reset image after both resets");
    expect_read(CTRL, 16'h0000);
    expect_active(30'd0, 16'd16);

    // ENABLE with a COMMIT that races the power-on image at each delay: a
    // refused COMMIT leaves no committed region, so the engine stays off
    $display("test_config_sync: ENABLE with a refused COMMIT after power-on");
    for (int delay = 0; delay < 12; delay++) begin
      logic [15:0] low;
      low = 16'(16'h3000 + delay);
      @(negedge clk_ring);
      ring_port_n = 1'b0;
      ring_rst_n = 1'b0;
      isp_rst_n = 1'b0;
      repeat (4) @(negedge clk_ring);
      ring_port_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (2) @(negedge clk_ring);
      expect_write(BASE_LO, low, low);
      isp_rst_n = 1'b1;
      repeat (delay) @(negedge clk_ring);
      expect_write(CTRL, 16'h0003, 16'h0001);
      settle();
      settle();
      ring_read(STATUS, value);
      if (value[2]) begin
        expect_engine(1'b0, 30'd0, 16'd16, $sformatf("ENABLE held off by a refused COMMIT %0d cycles after reset", delay));
        expect_write(CTRL, 16'h0003, 16'h0001);
        settle();
        expect_engine(1'b1, {14'h0000, low}, 16'd16, $sformatf("ENABLE applied with the next COMMIT after delay %0d", delay));
      end else begin
        expect_engine(1'b1, {14'h0000, low}, 16'd16, $sformatf("ENABLE and COMMIT applied %0d cycles after reset", delay));
      end
      refused_runs += value[2];
    end
    check(refused_runs > 0, "a COMMIT was refused at some delay");

    // Leave a COMMIT as the last command on the channel and reset both
    // sides. No COMMIT is written afterwards, so STATUS bit 2 must stay
    // clear. The extra CTRL write flips the request level that the ring
    // reset clears, so both levels are covered.
    $display("test_config_sync: both resets with a COMMIT last on the channel");
    for (int extra = 0; extra < 2; extra++) begin
      reset_all_release_ring();
      isp_rst_n = 1'b1;
      settle();
      if (extra == 1) begin
        expect_write(CTRL, 16'h0000, 16'h0000);
        settle();
      end
      expect_write(CTRL, 16'h0002, 16'h0000);
      settle();
      expect_engine(1'b0, 30'd0, 16'd16, "COMMIT before both resets");
      reset_all_release_ring();
      isp_rst_n = 1'b1;
      repeat (4) begin
        settle();
        expect_register(STATUS, 16'h0000, $sformatf("both resets after %0d extra writes", extra));
      end
      expect_engine(1'b0, 30'd0, 16'd16, "image after both resets");
    end

    // Write a COMMIT while the group is held in reset, and release the
    // group at each delay from the CTRL header entering the node. Released
    // before the header, the COMMIT may be applied or refused. Released from
    // the header on, it reaches the engine before the image and must be
    // refused.
    $display("test_config_sync: COMMIT written during a group reset");
    refused_runs = 0;
    applied_runs = 0;
    for (int delay = -4; delay <= 8; delay++) begin
      for (int phase = 0; phase < 4; phase++) begin
        string where;
        logic [15:0] kb;
        logic [15:0] status_value;
        where = $sformatf("group released %0d and %0d/4 cycles after the COMMIT header", delay, phase);
        reset_all_release_ring();
        expect_write(BASE_LO, 16'h0100, 16'h0100);
        expect_write(REGION_KB, 16'd20, 16'd20);

        // count from a rising edge, 5 cycles before the header enters
        @(posedge clk_ring);
        fork
          begin
            repeat (4) @(negedge clk_ring);
            ring_send('{{OP_WRITE, 6'd0, CTRL}, 16'h0002});
          end
          begin
            repeat (5 + delay) @(posedge clk_ring);
            repeat (phase) #(RING_HALF / 2);
            isp_rst_n = 1'b1;
          end
        join
        ring_reply(CTRL, value);
        check_value(value, 16'h0000, {where, ": CTRL reply"});

        // poll as the set-up does
        for (int poll = 0; poll < 60; poll++) begin
          ring_read(ACTIVE_KB, kb);
          ring_read(STATUS, status_value);
          if (status_value[2] || kb != 16'd16) begin
            break;
          end
        end
        check(status_value[2] || kb != 16'd16,
              $sformatf("%s: COMMIT neither applied nor refused after 60 polls, ACTIVE_KB %0d, STATUS %h",
                        where, kb, status_value));
        if (delay >= 0) begin
          check(status_value[2] && kb == 16'd16,
                $sformatf("%s: COMMIT not refused, ACTIVE_KB %0d, STATUS %h", where, kb, status_value));
        end

        // clear the refusal and commit again
        applied_runs += int'(kb != 16'd16);
        if (status_value[2]) begin
          refused_runs++;
          expect_engine(1'b0, 30'd0, 16'd16, {where, ": refused COMMIT keeps the reset region"});
          expect_write(STATUS, 16'h0004, 16'h0000);
          expect_write(CTRL, 16'h0002, 16'h0000);
          settle();
        end
        expect_engine(1'b0, {14'd0, 16'h0100}, 16'd20, {where, ": region applied"});
        expect_active({14'd0, 16'h0100}, 16'd20);
        expect_read(STATUS, 16'h0000);
      end
    end
    $display("test_config_sync: %0d COMMITs refused, %0d applied", refused_runs, applied_runs);

    // release the group before the COMMIT
    $display("test_config_sync: COMMIT after the image, both resets");
    reset_all_release_ring();
    isp_rst_n = 1'b1;
    expect_write(BASE_LO, 16'h0100, 16'h0100);
    expect_write(REGION_KB, 16'd20, 16'd20);
    wait (cfg_valid);
    expect_write(CTRL, 16'h0002, 16'h0000);
    settle();
    expect_active({14'd0, 16'h0100}, 16'd20);
    expect_read(STATUS, 16'h0000);

    // Move a running engine between regions A and B, and reset the ring as
    // the COMMIT reply returns. Whether or not the COMMIT landed, the ring
    // must read the configuration the engine uses. The skew moves the
    // clk_isp phase and the snapshot cadence against the write.
    $display("test_config_sync: ring reset just after a COMMIT");
    applied_runs = 0;
    lost_runs = 0;
    expect_write(BASE_LO, REGION_A[15:0], REGION_A[15:0]);
    expect_write(BASE_HI, {2'd0, REGION_A[29:16]}, {2'd0, REGION_A[29:16]});
    expect_write(REGION_KB, REGION_A_KB, REGION_A_KB);
    expect_write(CTRL, 16'h0003, 16'h0001);
    settle();
    expect_engine(1'b1, REGION_A, REGION_A_KB, "engine on region A");
    for (int skew = 0; skew < 6; skew++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        string where;
        logic [29:0] base;
        logic [15:0] kb;
        where = $sformatf("ring reset %0d cycles after the COMMIT reply, skew %0d", offset, skew);
        base = (cfg_base === REGION_A) ? REGION_B : REGION_A;
        kb = (cfg_base === REGION_A) ? REGION_B_KB : REGION_A_KB;
        repeat (skew) @(negedge clk_ring);
        expect_write(BASE_LO, base[15:0], base[15:0]);
        expect_write(BASE_HI, {2'd0, base[29:16]}, {2'd0, base[29:16]});
        expect_write(REGION_KB, kb, kb);
        fork
          ring_send('{{OP_WRITE, 6'd0, CTRL}, 16'h0003});
          ring_reset_after(offset);
        join
        repeat (20) @(negedge clk_ring);
        replies.delete();
        expect_ring_follows_engine(where);
        check(cfg_enable === 1'b1, {where, ": ENABLE kept"});
        applied_runs += int'(cfg_base === base);
        lost_runs += int'(cfg_base !== base);
      end
    end
    $display("test_config_sync: %0d COMMITs landed across the ring reset, %0d lost", applied_runs, lost_runs);
    check(applied_runs > 0, "a COMMIT landed across a ring reset");

    // repeat with a CTRL write that only flips ENABLE
    $display("test_config_sync: ring reset just after an ENABLE change");
    applied_runs = 0;
    lost_runs = 0;
    for (int skew = 0; skew < 6; skew++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        string where;
        logic enable;
        enable = !cfg_enable;
        where = $sformatf("ring reset %0d cycles after the ENABLE %0d reply, skew %0d", offset, enable, skew);
        repeat (skew) @(negedge clk_ring);
        fork
          ring_send('{{OP_WRITE, 6'd0, CTRL}, {15'd0, enable}});
          ring_reset_after(offset);
        join
        repeat (20) @(negedge clk_ring);
        replies.delete();
        expect_ring_follows_engine(where);
        applied_runs += int'(cfg_enable === enable);
        lost_runs += int'(cfg_enable !== enable);
      end
    end
    $display("test_config_sync: %0d ENABLE writes landed across the ring reset, %0d lost", applied_runs, lost_runs);
    check(applied_runs > 0, "an ENABLE write landed across a ring reset");

    // Move the engine from region C to region D and start a group reset 1
    // to 40 clk_isp cycles after the engine has taken the COMMIT. The skew
    // moves the snapshot cadence against the COMMIT.
    $display("test_config_sync: group reset just after an applied COMMIT");
    reset_all_release_ring();
    isp_rst_n = 1'b1;
    settle();
    applied_runs = 0;
    refused_runs = 0;
    lost_runs = 0;
    wrong_runs = 0;
    for (int skew = 0; skew < 3; skew++) begin
      for (int offset = 1; offset <= 40; offset++) begin
        string where;
        bit accepted;
        outcome_t outcome;
        where = $sformatf("group reset %0d cycles after the COMMIT was taken, skew %0d", offset, skew);
        set_up_region_c(1'b1);
        write_region_d();
        repeat (skew) @(negedge clk_ring);
        fork
          expect_write(CTRL, 16'h0002, 16'h0000);
          group_reset_after_accept(offset, 16 + offset % 9, accepted);
        join
        check(accepted, {where, ": COMMIT taken by the engine"});

        // the group reset leaves CTRL and the shadows
        expect_read(CTRL, 16'h0000);
        expect_read(BASE_LO, REGION_D[15:0]);
        expect_read(REGION_KB, REGION_D_KB);

        commit_outcome(where, REGION_C, REGION_C_KB, 1'b0, 1'b0, outcome);
        count_outcome(outcome);
        if (outcome == REFUSED) begin
          commit_again(16'h0002, where);
        end
      end
    end
    $display("test_config_sync: %0d COMMITs applied, %0d refused, %0d neither, %0d inconsistent",
             applied_runs, refused_runs, lost_runs, wrong_runs);
    check(lost_runs + wrong_runs == 0,
          $sformatf("%0d of 120 group resets after an applied COMMIT lost it", lost_runs + wrong_runs));

    // Same with lines in DRAM, so the engine refuses the COMMIT and the
    // group reset then empties the backlog. The reset starts at offset
    // falling clk_isp edges after the first one that follows the reply.
    $display("test_config_sync: group reset just after a refused COMMIT");
    applied_runs = 0;
    refused_runs = 0;
    lost_runs = 0;
    wrong_runs = 0;
    for (int offset = 0; offset < 128; offset++) begin
      string where;
      outcome_t outcome;
      where = $sformatf("group reset %0d cycles after the reply of a refused COMMIT", offset);
      set_up_region_c(1'b1);
      write_region_d();
      backlog_empty = 1'b0;
      backlog_count = 10'd37;
      expect_write(CTRL, 16'h0002, 16'h0000);
      repeat (offset + 1) @(negedge clk_isp);

      // the backlog empties on the first edge in reset
      isp_rst_n = 1'b0;
      @(negedge clk_isp);
      backlog_empty = 1'b1;
      backlog_count = 10'd0;
      repeat (15 + offset % 9) @(negedge clk_isp);
      isp_rst_n = 1'b1;

      expect_read(CTRL, 16'h0000);
      expect_read(BASE_LO, REGION_D[15:0]);
      expect_read(REGION_KB, REGION_D_KB);
      commit_outcome(where, REGION_C, REGION_C_KB, 1'b0, 1'b0, outcome);
      if (outcome == APPLIED) begin
        $display("test_config_sync: %s: COMMIT applied with lines in DRAM", where);
        outcome = MISMATCH;
      end
      count_outcome(outcome);
      if (outcome == REFUSED) begin
        commit_again(16'h0002, where);
      end
    end
    $display("test_config_sync: %0d COMMITs refused, %0d applied or inconsistent, %0d neither",
             refused_runs, wrong_runs, lost_runs);
    check(lost_runs + wrong_runs == 0,
          $sformatf("%0d of 128 group resets after a refused COMMIT lost the refusal", lost_runs + wrong_runs));

    // First COMMIT after a reset of all three domains, written with ENABLE,
    // and a group reset 1 to 40 cycles after the engine has taken it.
    // Region D is the only region that can have been committed.
    $display("test_config_sync: group reset just after the first COMMIT");
    applied_runs = 0;
    refused_runs = 0;
    lost_runs = 0;
    wrong_runs = 0;
    uncommitted_cycles = 0;
    guard_uncommitted = 1'b1;
    for (int skew = 0; skew < 3; skew++) begin
      for (int offset = 1; offset <= 40; offset++) begin
        string where;
        bit accepted;
        outcome_t outcome;
        where = $sformatf("group reset %0d cycles after the first COMMIT was taken, skew %0d", offset, skew);
        reset_all_release_ring();
        isp_rst_n = 1'b1;
        settle();
        expect_engine(1'b0, 30'd0, 16'd16, {where, ": reset image"});
        expect_write(BASE_LO, REGION_D[15:0], REGION_D[15:0]);
        expect_write(BASE_HI, {2'd0, REGION_D[29:16]}, {2'd0, REGION_D[29:16]});
        expect_write(REGION_KB, REGION_D_KB, REGION_D_KB);
        repeat (skew) @(negedge clk_ring);
        fork
          expect_write(CTRL, 16'h0003, 16'h0001);
          group_reset_after_accept(offset, 16 + offset % 9, accepted);
        join
        check(accepted, {where, ": COMMIT taken by the engine"});
        expect_read(CTRL, 16'h0001);

        commit_outcome(where, 30'd0, 16'd16, 1'b1, 1'b0, outcome);
        count_outcome(outcome);
        if (outcome == REFUSED) begin
          commit_again(16'h0003, where);
        end
      end
    end
    guard_uncommitted = 1'b0;
    $display("test_config_sync: %0d first COMMITs applied, %0d refused, %0d neither, %0d inconsistent",
             applied_runs, refused_runs, lost_runs, wrong_runs);
    check(uncommitted_cycles == 0,
          $sformatf("engine enabled on a region never committed for %0d cycles", uncommitted_cycles));
    check(lost_runs + wrong_runs == 0,
          $sformatf("%0d of 120 group resets after the first COMMIT lost it", lost_runs + wrong_runs));

    // A group reset with no event leaves STATUS as it is. The error count
    // that the ring has seen is cleared up to two cycles before or after
    // isp_rst_n falls, because either reset port can start the group reset.
    $display("test_config_sync: group reset without an event");
    reset_all_release_ring();
    isp_rst_n = 1'b1;
    settle();
    set_up_region_c(1'b1);
    missed_events = 0;
    pulse_overlong();
    settle();
    expect_read(STATUS, 16'h0002);
    @(negedge clk_isp);
    group_reset_around(-1, 0, 16, -1, 1'b0, 1'b0);
    expect_status_after_reset(16'h0002, "group reset with STATUS bit 1 set");
    for (int clear = 0; clear < 5; clear++) begin
      string where;
      where = $sformatf("group reset clearing a seen error count at cycle %0d", clear);
      @(negedge clk_isp);
      axi_err_count = 16'(clear + 2);
      settle();
      expect_write(STATUS, 16'h0001, 16'h0000);
      @(negedge clk_isp);
      group_reset_around(-1, 2, 16 + clear, clear, 1'b0, 1'b0);
      expect_status_after_reset(16'h0000, where);
    end
    check(missed_events == 0, "group resets without an event leave STATUS as it was");

    // Move the error count and start a group reset offset cycles later.
    // A negative offset counts the error after isp_rst_n has fallen, as the
    // mem side runs on for a few clk_mem cycles when rst_isp_n starts the
    // reset. Odd offsets move the count from one the ring has already seen.
    $display("test_config_sync: group reset just after an AXI error");
    missed_events = 0;
    for (int offset = -4; offset < 48; offset++) begin
      string where;
      int moment;
      int start;
      int clear;
      moment = (offset < 0) ? -offset : 0;
      start = (offset < 0) ? 0 : offset;
      clear = start + (offset + 4) / 2 % 5 - 2;
      if (clear < moment + 2) begin
        clear = moment + 2;
      end
      where = $sformatf("group reset %0d cycles after an AXI error, count cleared at cycle %0d", offset, clear - moment);
      if (offset % 2 != 0) begin
        @(negedge clk_isp);
        axi_err_count = 16'd6;
        settle();
        expect_write(STATUS, 16'h0001, 16'h0000);
      end
      @(negedge clk_isp);
      group_reset_around(moment, start, 16 + (offset + 4) % 5, clear, 1'b1, 1'b0);
      expect_status_after_reset(16'h0001, where);
    end
    $display("test_config_sync: %0d of 52 group resets lost the AXI error", missed_events);
    check(missed_events == 0, "every AXI error before a group reset sets STATUS bit 0");

    // same for a line closed at 1,024 beats
    $display("test_config_sync: group reset just after a line over 1,024 beats");
    missed_events = 0;
    for (int offset = 0; offset <= 48; offset++) begin
      @(negedge clk_isp);
      group_reset_around(0, offset, 16 + offset % 5, -1, 1'b0, 1'b1);
      expect_status_after_reset(16'h0002, $sformatf("group reset %0d cycles after a line over 1,024 beats", offset));
    end
    $display("test_config_sync: %0d of 49 group resets lost the long line", missed_events);
    check(missed_events == 0, "every line over 1,024 beats before a group reset sets STATUS bit 1");

    // Raise the AXI error count by 1 to 21 on back to back clk_mem edges,
    // starting 0 to 40 clk_isp cycles after a snapshot capture. A capture
    // comes every 31 or 32 clk_isp cycles, so bursts of 7 and 14 beats fit
    // between two captures at some offsets, and 21 beats split into 7 and 14
    // at others.
    $display("test_config_sync: AXI error bursts between snapshot captures");
    @(negedge clk_isp);
    axi_err_count = 16'd1;
    settle();
    expect_read(STATUS, 16'h0001);
    expect_read(ERR_COUNT, 16'd1);
    burst_cases = 0;
    lost_errors = 0;
    wrong_counts = 0;
    for (int beats = 1; beats <= 21; beats++) begin
      lost_before = lost_errors;
      for (int offset = 0; offset <= 40; offset++) begin
        string where;
        logic [15:0] expected;
        logic [15:0] status_value;
        logic [15:0] errors;
        where = $sformatf("%0d AXI error beats from %0d cycles after a capture", beats, offset);
        expect_write(STATUS, 16'h0007, 16'h0000);
        expected = axi_err_count + 16'(beats);
        after_capture(offset);
        error_burst(beats);
        repeat (240) @(negedge clk_isp);
        ring_read(STATUS, status_value);
        ring_read(ERR_COUNT, errors);
        burst_cases++;
        tally(status_value === 16'h0001, $sformatf("%s: STATUS %h, expected 0001", where, status_value), lost_errors);
        tally(errors === expected, $sformatf("%s: ERR_COUNT %0d, expected %0d", where, errors, expected), wrong_counts);
      end
      if (lost_errors != lost_before) begin
        $display("test_config_sync: bursts of %0d beats lost at %0d of 41 offsets", beats, lost_errors - lost_before);
      end
    end
    $display("test_config_sync: %0d of %0d AXI error bursts lost STATUS bit 0, %0d read a wrong ERR_COUNT",
             lost_errors, burst_cases, wrong_counts);

    // Same for 7 and 14 lines closed at 1,024 beats, pulsed on every clk_isp
    // cycle or every other one, faster than the engine can close lines.
    $display("test_config_sync: long-line bursts between snapshot captures");
    expect_write(STATUS, 16'h0007, 16'h0000);
    pulse_overlong();
    settle();
    expect_read(STATUS, 16'h0002);
    lost_lines = 0;
    burst_cases = 0;
    for (int pulses = 7; pulses <= 14; pulses += 7) begin
      for (int spacing = 1; spacing <= 2; spacing++) begin
        lost_before = lost_lines;
        for (int offset = 0; offset <= 40; offset++) begin
          logic [15:0] status_value;
          expect_write(STATUS, 16'h0007, 16'h0000);
          after_capture(offset);
          overlong_burst(pulses, spacing);
          repeat (240) @(negedge clk_isp);
          ring_read(STATUS, status_value);
          burst_cases++;
          tally(status_value === 16'h0002,
                $sformatf("%0d long lines at spacing %0d from %0d cycles after a capture: STATUS %h, expected 0002",
                          pulses, spacing, offset, status_value), lost_lines);
        end
        if (lost_lines != lost_before) begin
          $display("test_config_sync: bursts of %0d long lines at spacing %0d lost at %0d of 41 offsets",
                   pulses, spacing, lost_lines - lost_before);
        end
      end
    end
    $display("test_config_sync: %0d of %0d long-line bursts lost STATUS bit 1", lost_lines, burst_cases);

    // Skip refused COMMITs, because a command takes four clk_ring cycles to cross and a capture three.

    // check both sweeps after both have reported
    check(lost_errors == 0, "every AXI error burst between two captures sets STATUS bit 0");
    check(wrong_counts == 0, "ERR_COUNT follows every AXI error burst");
    check(lost_lines == 0, "every long-line burst between two captures sets STATUS bit 1");

    $display("PASS test_config_sync (%0d checks)", checks);
    $finish;
  end

endmodule
