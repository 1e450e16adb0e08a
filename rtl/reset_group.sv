// Isp and mem reset group

module reset_group (
  input  logic clk_isp,
  input  logic clk_mem,
  input  logic test_mode,
  input  logic rst_isp_port_n,
  input  logic rst_mem_port_n,
  output logic isp_rst_n,
  output logic mem_rst_n,
  output logic quiesce,
  input  logic quiesced
);

  typedef enum logic [1:0] {
    RUN = 2'd0,
    DRAIN = 2'd1,
    HOLD = 2'd2
  } group_state_t;

  // port synchronizers
  logic isp_port_n;
  logic mem_port_n;

  reset_sync u_isp_port (
    .clk(clk_isp),
    .arst_n(rst_isp_port_n),
    .test_mode(test_mode),
    .rst_n(isp_port_n)
  );

  reset_sync u_mem_port (
    .clk(clk_mem),
    .arst_n(rst_mem_port_n),
    .test_mode(test_mode),
    .rst_n(mem_port_n)
  );

  // The synchronized resets change only on their clock edges, so the
  // group control reads them directly. clk_mem is timed against clk_isp.
  logic isp_seen_n;
  logic mem_seen_n;

  assign isp_seen_n = isp_port_n;
  assign mem_seen_n = mem_port_n;

  // track the clk_mem phase
  logic mem_toggle;
  logic toggle_seen;
  logic mem_edge_next;

  always_ff @(posedge clk_mem) begin
    if (!mem_port_n) begin
      mem_toggle <= 1'b0;
    end else begin
      mem_toggle <= !mem_toggle;
    end
  end

  always_ff @(posedge clk_isp) begin
    toggle_seen <= mem_toggle;
  end

  // The next clk_isp edge is also a clk_mem edge when the toggle has not
  // moved since the last clk_isp edge.
  assign mem_edge_next = (mem_toggle == toggle_seen);

  // sequence the group
  group_state_t state;
  logic [2:0] hold_count;
  logic quiesce_armed;

  always_ff @(posedge clk_isp) begin
    if (!mem_seen_n) begin
      state <= HOLD;
      hold_count <= '0;
    end else begin
      case (state)
        RUN: begin
          if (!isp_seen_n) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (quiesced && quiesce_armed) begin
            state <= HOLD;
            hold_count <= '0;
          end
        end
        default: begin
          if (hold_count != '1) begin
            hold_count <= hold_count + 3'd1;
          end else if (isp_seen_n) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // release isp on a clk_mem edge
  logic isp_run;

  always_ff @(posedge clk_isp) begin
    isp_run <= (state == RUN) && (isp_run || mem_edge_next);
  end

  // Keep quiesce high whenever the group is not running. quiesced counts
  // only once quiesce has been seen for a whole clk_mem cycle, because a
  // request may still be accepted on the edge that raises quiesce.
  logic mem_run;
  logic quiesce_q;

  always_ff @(posedge clk_mem) begin
    if (!mem_port_n) begin
      mem_run <= 1'b0;
      quiesce_q <= 1'b0;
      quiesce_armed <= 1'b0;
    end else begin
      mem_run <= (state == RUN) || (state == DRAIN);
      quiesce_q <= (state != RUN);
      quiesce_armed <= quiesce_q && (state != RUN);
    end
  end

  // drive the resets
  assign isp_rst_n = isp_port_n && (test_mode || isp_run);
  assign mem_rst_n = mem_port_n && (test_mode || mem_run);
  assign quiesce = quiesce_q;

endmodule
