// Model case coverage in the line sequencer

// Bound into the line sequencer for the scenario runs only (tb/run_bench.sh --scenarios). Each
// count is the number of clk_isp cycles in which the RTL stands in the state of one testbench case
// from the protocol models, and the run reports them when it ends.
module scenario_cover (
  input logic clk,
  input logic rst_n,
  input logic [2:0][1:0] role,
  input logic [2:0][3:0] nseg_m1,
  input logic [2:0][3:0] next_nseg_m1,
  input logic [2:0] refill_pending,
  input logic [2:0] next_valid,
  input logic [2:0] holding,
  input logic [2:0][15:0] set_mask,
  input logic [2:0][15:0] slot_drained,
  input logic line_valid,
  input logic [1:0] line_set,
  input logic release_valid,
  input logic [1:0] release_set,
  input logic desc_valid,
  input logic refill_active,
  input logic refill_start,
  input logic refill_claim,
  input logic [1:0] claim_set,
  input logic [1:0] refill_set,
  input logic [3:0] refill_segment,
  input logic slot_ready,
  input logic [2:0] complete_next,
  input logic free_any,
  input logic push_end
);

  localparam logic [1:0] ROLE_PASS = 2'd1;
  localparam logic [1:0] ROLE_REFILL = 2'd3;

  int unsigned count [13:19];

  initial begin
    for (int m = 13; m <= 19; m++) begin
      count[m] = 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      logic desc_waits;
      logic [1:0] other;
      desc_waits = desc_valid & ~refill_active;

      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          // M13: egress in a line still decoding its last segment, a one-segment line waiting in the other set
          if (a != b && desc_waits && line_valid && line_set == 2'(a) && role[a] == ROLE_REFILL
              && refill_pending[a] && !set_mask[a][nseg_m1[a]]
              && role[b] == ROLE_REFILL && nseg_m1[b] == 4'd0 && refill_pending[b] && !set_mask[b][0]) begin
            count[13]++;
          end
        end
      end

      // M14: the next line claims a complete set before egress has read its slot 0
      if (refill_start && refill_claim && !refill_pending[claim_set] && !slot_drained[claim_set][0]) begin
        count[14]++;
      end

      // M15: egress in a slot whose next slot is complete, the next line's job waiting for it. Jobs
      // go in segment order, so the job that waits is the one for the slot egress reads.
      if (line_valid && next_valid[line_set] && refill_active && refill_set == line_set && !slot_ready
          && refill_segment != 4'd15 && set_mask[line_set][refill_segment + 4'd1]
          && (refill_segment == 4'd0 || slot_drained[line_set][refill_segment - 4'd1])) begin
        count[15]++;
      end

      // M16: a one-segment next line completes before the release
      for (int s = 0; s < 3; s++) begin
        if (complete_next[s] && next_nseg_m1[s] == 4'd0) begin
          count[16]++;
        end
      end

      // M17: a DRAM line waits to start while egress releases a pass-through set
      if (release_valid && role[release_set] == ROLE_PASS && desc_waits) begin
        count[17]++;
      end

      // M18: a DRAM line waits while egress's set has a next line and another set holds a line
      other = 2'd0;
      for (int s = 0; s < 3; s++) begin
        if (2'(s) != line_set && role[s] == ROLE_REFILL && holding[s]) begin
          other = 2'd1;
        end
      end
      if (desc_waits && line_valid && next_valid[line_set] && other != 2'd0 && !free_any) begin
        count[18]++;
      end

      // M19: a spilled line's last beat enters the spill set in the cycle a refill starts
      if (push_end && refill_start) begin
        count[19]++;
      end
    end
  end

  final begin
    for (int m = 13; m <= 19; m++) begin
      $display("SCENARIO M%0d %0d", m, count[m]);
    end
  end

endmodule

bind line_sequencer scenario_cover u_scenario_cover (
  .clk(clk),
  .rst_n(rst_n),
  .role(role),
  .nseg_m1(nseg_m1),
  .next_nseg_m1(next_nseg_m1),
  .refill_pending(refill_pending),
  .next_valid(next_valid),
  .holding(holding),
  .set_mask(set_mask),
  .slot_drained(slot_drained),
  .line_valid(line_valid),
  .line_set(line_set),
  .release_valid(release_valid),
  .release_set(release_set),
  .desc_valid(desc_valid),
  .refill_active(refill_active),
  .refill_start(refill_start),
  .refill_claim(refill_claim),
  .claim_set(claim_set),
  .refill_set(refill_set),
  .refill_segment(refill_segment),
  .slot_ready(slot_ready),
  .complete_next(complete_next),
  .free_any(free_any),
  .push_end(push_end)
);
