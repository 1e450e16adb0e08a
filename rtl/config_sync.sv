// Configuration registers and crossing

module config_sync (
  input  logic clk_ring,
  input  logic ring_rst_n,
  input  logic reg_wr,
  input  logic reg_rd,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic clk_isp,
  input  logic isp_rst_n,
  output logic cfg_valid,
  output logic cfg_enable,
  output logic [29:0] cfg_base,
  output logic [15:0] cfg_region_kb,
  input  logic backlog_empty,
  input  logic [9:0] backlog_count,
  input  logic st_overlong,
  input  logic [15:0] st_spilled,
  input  logic [15:0] st_refilled,
  input  logic [15:0] axi_err_count
);

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_BASE_LO = 8'h01;
  localparam logic [7:0] ADDR_BASE_HI = 8'h02;
  localparam logic [7:0] ADDR_REGION_KB = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERR_COUNT = 8'h05;
  localparam logic [7:0] ADDR_SPILLED = 8'h06;
  localparam logic [7:0] ADDR_REFILLED = 8'h07;
  localparam logic [7:0] ADDR_ACTIVE_LO = 8'h08;
  localparam logic [7:0] ADDR_ACTIVE_HI = 8'h09;
  localparam logic [7:0] ADDR_ACTIVE_KB = 8'h0A;
  localparam logic [7:0] ADDR_PEAK_BACKLOG = 8'h0B;

  // reset values
  localparam logic [29:0] BASE_RESET = 30'd0;
  localparam logic [15:0] REGION_KB_MIN = 16'd16;

  // engine to ring snapshot, clk_isp side

  logic snap_req;
  logic snap_ack;
  logic snap_ack_isp;
  logic snap_capture;
  logic ring_rst_isp_n;
  logic snap_valid;
  logic snap_enable;
  logic cfg_committed;
  logic snap_committed;
  logic [29:0] snap_base;
  logic [15:0] snap_kb;
  logic [15:0] snap_errors;
  logic [2:0] snap_error_count;
  logic [2:0] snap_overlong;
  logic [2:0] snap_refused;
  logic [15:0] snap_spilled;
  logic [15:0] snap_refilled;
  logic [9:0] snap_backlog;
  logic [9:0] snap_backlog_max;
  logic [9:0] snap_backlog_total;
  logic snap_backlog_reset;

  sync_bit u_snap_ack (
    .clk(clk_isp),
    .d(snap_ack),
    .q(snap_ack_isp)
  );

  sync_bit u_ring_reset (
    .clk(clk_isp),
    .d(ring_rst_n),
    .q(ring_rst_isp_n)
  );

  // Follow the backlog's largest value since the last snapshot, and since
  // the group reset for a ring that has lost its own after a ring reset
  logic [9:0] backlog_max;
  logic [9:0] backlog_total;
  logic backlog_reset;

  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n) begin
      backlog_max <= 10'd0;
      backlog_total <= 10'd0;
      backlog_reset <= 1'b1;
    end else begin
      if (snap_capture) begin
        backlog_max <= 10'd0;
        backlog_reset <= 1'b0;
      end else if (backlog_count > backlog_max) begin
        backlog_max <= backlog_count;
      end
      if (backlog_count > backlog_total) begin
        backlog_total <= backlog_count;
      end
    end
  end

  // Count events 1 to 7 and then 1 again, so that zero only ever means a
  // group reset. The ring compares counts, and a snapshot it takes twice or
  // misses does not change STATUS. A count moves at most once between two
  // snapshot captures, so that two captures in a row differ whenever an
  // event fell between them, however many did.
  logic cmd_arrived;
  logic cmd_commit;
  logic commit_decided;
  logic commit_accepted;
  logic commit_refused;
  logic errors_moved;
  logic [2:0] events;
  logic [2:0] events_held;
  logic [2:0] events_lost;
  logic [2:0] events_replay;
  logic [2:0] events_counted;
  logic [2:0] counted_since;
  logic [2:0] count_step;
  logic [1:0] errors_last;
  logic [2:0] error_count;
  logic [2:0] overlong_count;
  logic [2:0] refused_count;

  function automatic logic [2:0] count_up(input logic [2:0] count);
    return (count == 3'd7) ? 3'd1 : count + 3'd1;
  endfunction

  // The error count moves by one or two, or clears
  always_ff @(posedge clk_isp) begin
    errors_last <= axi_err_count[1:0];
  end

  assign errors_moved = (axi_err_count[1:0] != errors_last) && (axi_err_count != 16'd0);

  // An event that no captured snapshot has carried yet would vanish with the
  // counts in a group reset. Hold it through the reset and count it again
  // once the first snapshot after the reset has carried the zero counts, a
  // decided COMMIT as refused. Clear only while both sides are in reset, so
  // that power-up state is never taken for an event.
  assign events = {commit_decided, st_overlong, errors_moved};
  assign events_replay = backlog_reset ? 3'd0 : events_lost;
  assign events_counted = ({commit_refused, st_overlong, errors_moved} & {3{!backlog_reset}}) | events_replay;

  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n && !ring_rst_isp_n) begin
      events_held <= 3'd0;
      events_lost <= 3'd0;
    end else if (!isp_rst_n) begin
      events_held <= 3'd0;
      events_lost <= events_lost | events_held | {cmd_arrived && cmd_commit, st_overlong, errors_moved};
    end else begin
      events_held <= (events_held & ~{3{snap_capture}}) | events | events_replay;
      events_lost <= (events_lost | ({commit_refused, st_overlong, errors_moved} & {3{backlog_reset}})) & ~events_replay;
    end
  end

  // Step a count for the first event after a capture, or for an event in
  // the cycle of a capture, which the captured value does not carry.
  assign count_step = events_counted & (~counted_since | {3{snap_capture}});

  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n) begin
      counted_since <= 3'd0;
    end else if (snap_capture) begin
      counted_since <= events_counted;
    end else begin
      counted_since <= counted_since | events_counted;
    end
  end

  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n) begin
      error_count <= 3'd0;
      overlong_count <= 3'd0;
      refused_count <= 3'd0;
    end else begin
      if (count_step[0]) begin
        error_count <= count_up(error_count);
      end
      if (count_step[1]) begin
        overlong_count <= count_up(overlong_count);
      end
      if (count_step[2]) begin
        refused_count <= count_up(refused_count);
      end
    end
  end

  // Clear the request only while both sides are in reset. A reset of one
  // side alone keeps the request and the held snapshot, so the ring never
  // samples a snapshot while it changes.
  assign snap_capture = isp_rst_n && (snap_ack_isp == snap_req);

  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n && !ring_rst_isp_n) begin
      snap_req <= 1'b0;
    end else if (snap_capture) begin
      snap_req <= !snap_req;
    end
  end

  always_ff @(posedge clk_isp) begin
    if (snap_capture) begin
      snap_valid <= cfg_valid;
      snap_enable <= cfg_enable;
      snap_committed <= cfg_committed;
      snap_base <= cfg_base;
      snap_kb <= cfg_region_kb;
      snap_errors <= axi_err_count;
      snap_error_count <= error_count;
      snap_overlong <= overlong_count;
      snap_refused <= refused_count;
      snap_spilled <= st_spilled;
      snap_refilled <= st_refilled;
      snap_backlog <= backlog_count;
      snap_backlog_max <= (backlog_count > backlog_max) ? backlog_count : backlog_max;
      snap_backlog_total <= (backlog_count > backlog_total) ? backlog_count : backlog_total;
      snap_backlog_reset <= backlog_reset;
    end
  end

  // engine to ring snapshot, clk_ring side

  logic snap_req_ring;
  logic snap_take;

  sync_bit u_snap_req (
    .clk(clk_ring),
    .d(snap_req),
    .q(snap_req_ring)
  );

  assign snap_take = (snap_req_ring != snap_ack);

  // ring registers

  logic ring_enable;
  logic [15:0] shadow_lo;
  logic [13:0] shadow_hi;
  logic [15:0] shadow_kb;
  logic [2:0] status;
  logic [15:0] errors_view;
  logic [15:0] spilled_view;
  logic [15:0] refilled_view;
  logic [15:0] active_lo;
  logic [13:0] active_hi;
  logic [15:0] active_kb;
  logic [9:0] peak_backlog;
  logic [9:0] backlog_view;
  logic [2:0] errors_seen;
  logic [2:0] overlong_seen;
  logic [2:0] refused_seen;
  logic loaded;
  logic [1:0] takes;
  logic [3:0] written;
  logic [3:0] reload;
  logic ring_committed;

  // A count that moves to a value other than zero is a new event. The
  // first snapshot after a ring reset only sets the counts seen.
  logic [2:0] events_new;

  assign events_new[0] = (snap_error_count != errors_seen) && (snap_error_count != 3'd0);
  assign events_new[1] = (snap_overlong != overlong_seen) && (snap_overlong != 3'd0);
  assign events_new[2] = (snap_refused != refused_seen) && (snap_refused != 3'd0);

  // reload registers not yet written since the ring reset
  assign loaded = (takes != 2'd0);
  assign reload = (snap_take && snap_valid && (takes != 2'd2)) ? ~written : 4'd0;

  // decode the access
  logic write_ctrl;
  logic write_lo;
  logic write_hi;
  logic write_kb;
  logic write_status;
  logic write_peak;
  logic commit_write;

  assign write_ctrl = reg_wr && (reg_addr == ADDR_CTRL);
  assign write_lo = reg_wr && (reg_addr == ADDR_BASE_LO);
  assign write_hi = reg_wr && (reg_addr == ADDR_BASE_HI);
  assign write_kb = reg_wr && (reg_addr == ADDR_REGION_KB);
  assign write_status = reg_wr && (reg_addr == ADDR_STATUS);
  assign write_peak = reg_wr && (reg_addr == ADDR_PEAK_BACKLOG);
  assign commit_write = write_ctrl && reg_wdata[1];

  // compute next register values
  logic enable_next;
  logic [15:0] lo_next;
  logic [13:0] hi_next;
  logic [15:0] kb_next;
  logic [2:0] status_next;
  logic [15:0] errors_next;
  logic [15:0] spilled_next;
  logic [15:0] refilled_next;
  logic [15:0] active_lo_next;
  logic [13:0] active_hi_next;
  logic [15:0] active_kb_next;
  logic [9:0] peak_next;
  logic [9:0] backlog_view_next;

  always_comb begin
    enable_next = ring_enable;
    lo_next = shadow_lo;
    hi_next = shadow_hi;
    kb_next = shadow_kb;
    status_next = status;
    errors_next = errors_view;
    spilled_next = spilled_view;
    refilled_next = refilled_view;
    active_lo_next = active_lo;
    active_hi_next = active_hi;
    active_kb_next = active_kb;
    peak_next = peak_backlog;
    backlog_view_next = backlog_view;

    // take the snapshot
    if (snap_take) begin
      errors_next = snap_errors;
      spilled_next = snap_spilled;
      refilled_next = snap_refilled;
      backlog_view_next = snap_backlog;
      if (!loaded || snap_backlog_reset) begin
        peak_next = snap_backlog_total;
      end else if (snap_backlog_max > peak_backlog) begin
        peak_next = snap_backlog_max;
      end
      if (snap_valid) begin
        active_lo_next = snap_base[15:0];
        active_hi_next = snap_base[29:16];
        active_kb_next = snap_kb;
      end
    end

    // After a ring reset alone, reload ENABLE and the shadows from the
    // configuration the engine uses. The first snapshot can predate a
    // command that was crossing at the reset, so reload from the second as
    // well, which the engine captures after that command has landed.
    if (reload[0]) begin
      enable_next = snap_enable;
    end
    if (reload[1]) begin
      lo_next = snap_base[15:0];
    end
    if (reload[2]) begin
      hi_next = snap_base[29:16];
    end
    if (reload[3]) begin
      kb_next = snap_kb;
    end

    // apply ring writes
    if (write_ctrl) begin
      enable_next = reg_wdata[0];
    end
    if (write_lo) begin
      lo_next = reg_wdata;
    end
    if (write_hi) begin
      hi_next = reg_wdata[13:0];
    end
    if (write_kb) begin
      kb_next = (reg_wdata < REGION_KB_MIN) ? REGION_KB_MIN : reg_wdata;
    end
    if (write_peak) begin
      peak_next = backlog_view_next;
    end

    // clear status, new events win
    if (write_status) begin
      status_next = status_next & ~reg_wdata[2:0];
    end
    if (snap_take && loaded) begin
      status_next = status_next | events_new;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_enable <= 1'b0;
      shadow_lo <= BASE_RESET[15:0];
      shadow_hi <= BASE_RESET[29:16];
      shadow_kb <= REGION_KB_MIN;
      status <= 3'd0;
      errors_view <= 16'd0;
      spilled_view <= 16'd0;
      refilled_view <= 16'd0;
      active_lo <= BASE_RESET[15:0];
      active_hi <= BASE_RESET[29:16];
      active_kb <= REGION_KB_MIN;
      peak_backlog <= 10'd0;
      backlog_view <= 10'd0;
      errors_seen <= 3'd0;
      overlong_seen <= 3'd0;
      refused_seen <= 3'd0;
      snap_ack <= 1'b0;
      takes <= 2'd0;
      written <= 4'd0;
      ring_committed <= 1'b0;
    end else begin
      ring_enable <= enable_next;
      shadow_lo <= lo_next;
      shadow_hi <= hi_next;
      shadow_kb <= kb_next;
      status <= status_next;
      errors_view <= errors_next;
      spilled_view <= spilled_next;
      refilled_view <= refilled_next;
      active_lo <= active_lo_next;
      active_hi <= active_hi_next;
      active_kb <= active_kb_next;
      peak_backlog <= peak_next;
      backlog_view <= backlog_view_next;
      if (snap_take && snap_valid && snap_committed) begin
        ring_committed <= 1'b1;
      end
      if (snap_take) begin
        errors_seen <= snap_error_count;
        overlong_seen <= snap_overlong;
        refused_seen <= snap_refused;
        snap_ack <= snap_req_ring;
        if (takes != 2'd2) begin
          takes <= takes + 2'd1;
        end
      end
      written <= written | {write_kb, write_hi, write_lo, write_ctrl};
    end
  end

  // Return the value the register holds after this access, so a write
  // reply carries the masked, clamped or cleared value.
  logic [15:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {15'd0, enable_next};
      ADDR_BASE_LO: read_value = lo_next;
      ADDR_BASE_HI: read_value = {2'd0, hi_next};
      ADDR_REGION_KB: read_value = kb_next;
      ADDR_STATUS: read_value = {13'd0, status_next};
      ADDR_ERR_COUNT: read_value = errors_next;
      ADDR_SPILLED: read_value = spilled_next;
      ADDR_REFILLED: read_value = refilled_next;
      ADDR_ACTIVE_LO: read_value = active_lo_next;
      ADDR_ACTIVE_HI: read_value = {2'd0, active_hi_next};
      ADDR_ACTIVE_KB: read_value = active_kb_next;
      ADDR_PEAK_BACKLOG: read_value = {6'd0, peak_next};
      default: read_value = 16'd0;
    endcase
  end

  assign reg_rdata = (reg_rd || reg_wr) ? read_value : 16'd0;

  // ring to engine commands, clk_ring side

  logic cmd_req;
  logic cmd_ack;
  logic cmd_ack_ring;
  logic cmd_launch;
  logic cmd_busy;
  logic cmd_image;
  logic cmd_enable;
  logic cmd_committed;
  logic [29:0] cmd_base;
  logic [15:0] cmd_kb;

  sync_bit u_cmd_ack (
    .clk(clk_ring),
    .d(cmd_ack),
    .q(cmd_ack_ring)
  );

  assign cmd_busy = cmd_launch || (cmd_req != cmd_ack_ring);

  // queued commands
  logic image_pending;
  logic commit_pending;
  logic enable_pending;
  logic [29:0] commit_base;
  logic [15:0] commit_kb;
  logic cmd_start;

  assign cmd_start = !cmd_busy && (image_pending || commit_pending || enable_pending);

  // Load the command one clk_ring cycle before its request toggles, so the
  // data has settled long before clk_isp samples it. Every command carries
  // ENABLE, and an image goes ahead of a commit. A ring reset clears the
  // request and both kind bits together, and whichever mix of old and
  // cleared bits the engine then samples is harmless.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      cmd_req <= 1'b0;
      cmd_launch <= 1'b0;
      cmd_image <= 1'b0;
      cmd_commit <= 1'b0;
      image_pending <= 1'b0;
      commit_pending <= 1'b0;
      enable_pending <= 1'b0;
    end else begin
      // toggle the request
      if (cmd_launch) begin
        cmd_req <= !cmd_req;
        cmd_launch <= 1'b0;
      end

      // load the next command
      if (cmd_start) begin
        cmd_launch <= 1'b1;
        enable_pending <= 1'b0;
        cmd_image <= image_pending;
        cmd_commit <= !image_pending && commit_pending;
        if (image_pending) begin
          image_pending <= 1'b0;
        end else if (commit_pending) begin
          commit_pending <= 1'b0;
        end
      end

      // queue new requests
      if (snap_take && !snap_valid) begin
        image_pending <= 1'b1;
      end
      if (commit_write) begin
        commit_pending <= 1'b1;
      end
      if (write_ctrl) begin
        enable_pending <= 1'b1;
      end
    end
  end

  // Capture the shadows at the COMMIT write, so a later write to them
  // cannot reach a commit that is still queued.
  always_ff @(posedge clk_ring) begin
    if (commit_write) begin
      commit_base <= {shadow_hi, shadow_lo};
      commit_kb <= shadow_kb;
    end
  end

  // load command data
  always_ff @(posedge clk_ring) begin
    if (ring_rst_n && cmd_start) begin
      cmd_enable <= ring_enable;
      cmd_committed <= ring_committed;
      if (image_pending) begin
        cmd_base <= {active_hi, active_lo};
        cmd_kb <= active_kb;
      end else begin
        cmd_base <= commit_base;
        cmd_kb <= commit_kb;
      end
    end
  end

  // ring to engine commands, clk_isp side

  logic cmd_req_isp;

  sync_bit u_cmd_req (
    .clk(clk_isp),
    .d(cmd_req),
    .q(cmd_req_isp)
  );

  assign cmd_arrived = (cmd_req_isp != cmd_ack);

  // Decide the commit here, on the backlog as it is in clk_isp. A commit
  // before the image has landed is refused as well.
  assign commit_decided = cmd_arrived && cmd_commit;
  assign commit_accepted = commit_decided && cfg_valid && backlog_empty;
  assign commit_refused = commit_decided && !commit_accepted;

  // The engine runs only on a region committed since the ring reset, so an
  // ENABLE that comes before any accepted COMMIT (also one written with a
  // refused COMMIT) waits for it rather than spilling to the reset region.
  logic committed_next;

  assign committed_next = cfg_committed || commit_accepted || (cmd_image && !cfg_valid && cmd_committed);

  // While in reset, follow the request so that a command sent before the
  // reset is dropped rather than applied afterwards.
  always_ff @(posedge clk_isp) begin
    if (!isp_rst_n) begin
      cmd_ack <= cmd_req_isp;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_committed <= 1'b0;
      cfg_base <= BASE_RESET;
      cfg_region_kb <= REGION_KB_MIN;
    end else if (cmd_arrived) begin
      cmd_ack <= cmd_req_isp;
      cfg_enable <= cmd_enable && committed_next;
      cfg_committed <= committed_next;
      // Ignore an image once valid, because a late copy could undo a commit.
      if (cmd_image && !cfg_valid) begin
        cfg_valid <= 1'b1;
        cfg_base <= cmd_base;
        cfg_region_kb <= cmd_kb;
      end
      if (commit_accepted) begin
        cfg_base <= cmd_base;
        cfg_region_kb <= cmd_kb;
      end
    end
  end

endmodule
