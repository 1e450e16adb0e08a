diff -ru a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -15,6 +15,7 @@
   output logic [29:0] cfg_base,
   output logic [15:0] cfg_region_kb,
   input  logic backlog_empty,
+  input  logic [9:0] backlog_count,
   input  logic st_overlong,
   input  logic [15:0] st_spilled,
   input  logic [15:0] st_refilled,
@@ -33,6 +34,7 @@
   localparam logic [7:0] ADDR_ACTIVE_LO = 8'h08;
   localparam logic [7:0] ADDR_ACTIVE_HI = 8'h09;
   localparam logic [7:0] ADDR_ACTIVE_KB = 8'h0A;
+  localparam logic [7:0] ADDR_PEAK_BACKLOG = 8'h0B;
 
   // reset values
   localparam logic [29:0] BASE_RESET = 30'd0;
@@ -56,6 +58,10 @@
   logic [2:0] snap_refused;
   logic [15:0] snap_spilled;
   logic [15:0] snap_refilled;
+  logic [9:0] snap_backlog;
+  logic [9:0] snap_backlog_max;
+  logic [9:0] snap_backlog_total;
+  logic snap_backlog_reset;
 
   sync_bit u_snap_ack (
     .clk(clk_isp),
@@ -94,6 +100,30 @@
     end
   end
 
+  // Follow the backlog's largest value since the last snapshot, and since
+  // the group reset for a ring that has lost its own after a ring reset
+  logic [9:0] backlog_max;
+  logic [9:0] backlog_total;
+  logic backlog_reset;
+
+  always_ff @(posedge clk_isp) begin
+    if (!isp_rst_n) begin
+      backlog_max <= 10'd0;
+      backlog_total <= 10'd0;
+      backlog_reset <= 1'b1;
+    end else begin
+      if (snap_capture) begin
+        backlog_max <= 10'd0;
+        backlog_reset <= 1'b0;
+      end else if (backlog_count > backlog_max) begin
+        backlog_max <= backlog_count;
+      end
+      if (backlog_count > backlog_total) begin
+        backlog_total <= backlog_count;
+      end
+    end
+  end
+
   // Clear the request only while both sides are in reset. A reset of one
   // side alone keeps the request and the held snapshot, so the ring never
   // samples a snapshot while it changes.
@@ -119,6 +149,10 @@
       snap_refused <= refused_count;
       snap_spilled <= st_spilled;
       snap_refilled <= st_refilled;
+      snap_backlog <= backlog_count;
+      snap_backlog_max <= (backlog_count > backlog_max) ? backlog_count : backlog_max;
+      snap_backlog_total <= (backlog_count > backlog_total) ? backlog_count : backlog_total;
+      snap_backlog_reset <= backlog_reset;
     end
   end
 
@@ -148,6 +182,8 @@
   logic [15:0] active_lo;
   logic [13:0] active_hi;
   logic [15:0] active_kb;
+  logic [9:0] peak_backlog;
+  logic [9:0] backlog_view;
   logic [2:0] overlong_seen;
   logic [2:0] refused_seen;
   logic loaded;
@@ -167,6 +203,7 @@
   logic write_hi;
   logic write_kb;
   logic write_status;
+  logic write_peak;
   logic commit_write;
 
   assign write_ctrl = reg_wr && (reg_addr == ADDR_CTRL);
@@ -174,6 +211,7 @@
   assign write_hi = reg_wr && (reg_addr == ADDR_BASE_HI);
   assign write_kb = reg_wr && (reg_addr == ADDR_REGION_KB);
   assign write_status = reg_wr && (reg_addr == ADDR_STATUS);
+  assign write_peak = reg_wr && (reg_addr == ADDR_PEAK_BACKLOG);
   assign commit_write = write_ctrl && reg_wdata[1];
 
   // compute next register values
@@ -188,6 +226,8 @@
   logic [15:0] active_lo_next;
   logic [13:0] active_hi_next;
   logic [15:0] active_kb_next;
+  logic [9:0] peak_next;
+  logic [9:0] backlog_view_next;
 
   always_comb begin
     enable_next = ring_enable;
@@ -201,12 +241,20 @@
     active_lo_next = active_lo;
     active_hi_next = active_hi;
     active_kb_next = active_kb;
+    peak_next = peak_backlog;
+    backlog_view_next = backlog_view;
 
     // take the snapshot
     if (snap_take) begin
       errors_next = snap_errors;
       spilled_next = snap_spilled;
       refilled_next = snap_refilled;
+      backlog_view_next = snap_backlog;
+      if (!loaded || snap_backlog_reset) begin
+        peak_next = snap_backlog_total;
+      end else if (snap_backlog_max > peak_backlog) begin
+        peak_next = snap_backlog_max;
+      end
       if (snap_valid) begin
         active_lo_next = snap_base[15:0];
         active_hi_next = snap_base[29:16];
@@ -236,6 +284,9 @@
     if (write_kb) begin
       kb_next = (reg_wdata < REGION_KB_MIN) ? REGION_KB_MIN : reg_wdata;
     end
+    if (write_peak) begin
+      peak_next = backlog_view_next;
+    end
 
     // clear status, new events win
     if (write_status) begin
@@ -259,6 +310,8 @@
       active_lo <= BASE_RESET[15:0];
       active_hi <= BASE_RESET[29:16];
       active_kb <= REGION_KB_MIN;
+      peak_backlog <= 10'd0;
+      backlog_view <= 10'd0;
       overlong_seen <= 3'd0;
       refused_seen <= 3'd0;
       snap_ack <= 1'b0;
@@ -276,6 +329,8 @@
       active_lo <= active_lo_next;
       active_hi <= active_hi_next;
       active_kb <= active_kb_next;
+      peak_backlog <= peak_next;
+      backlog_view <= backlog_view_next;
       if (snap_take && snap_valid && snap_committed) begin
         ring_committed <= 1'b1;
       end
@@ -305,6 +360,7 @@
       ADDR_ACTIVE_LO: read_value = active_lo_next;
       ADDR_ACTIVE_HI: read_value = {2'd0, active_hi_next};
       ADDR_ACTIVE_KB: read_value = active_kb_next;
+      ADDR_PEAK_BACKLOG: read_value = {6'd0, peak_next};
       default: read_value = 16'd0;
     endcase
   end
diff -ru a/rtl/line_sequencer.sv b/rtl/line_sequencer.sv
--- a/rtl/line_sequencer.sv
+++ b/rtl/line_sequencer.sv
@@ -77,6 +77,7 @@
   input  logic [16:0] slots_freed,
   // status
   output logic backlog_empty,
+  output logic [9:0] backlog_count,
   output logic [15:0] st_spilled,
   output logic [15:0] st_refilled
 );
@@ -507,6 +508,7 @@
   end
 
   assign backlog_empty = backlog_zero;
+  assign backlog_count = backlog;
 
   // region size, at least 16 KB
   assign region = (cfg_region_kb < 16'd16) ? 17'd16 : {1'b0, cfg_region_kb};
diff -ru a/rtl/line_spill_fifo.sv b/rtl/line_spill_fifo.sv
--- a/rtl/line_spill_fifo.sv
+++ b/rtl/line_spill_fifo.sv
@@ -93,6 +93,7 @@
   logic [29:0] cfg_base;
   logic [15:0] cfg_region_kb;
   logic backlog_empty;
+  logic [9:0] backlog_count;
   logic st_overlong;
   logic [15:0] st_spilled;
   logic [15:0] st_refilled;
@@ -128,6 +129,7 @@
     .cfg_base(cfg_base),
     .cfg_region_kb(cfg_region_kb),
     .backlog_empty(backlog_empty),
+    .backlog_count(backlog_count),
     .st_overlong(st_overlong),
     .st_spilled(st_spilled),
     .st_refilled(st_refilled),
@@ -252,6 +254,7 @@
     .lines_freed(lines_freed),
     .slots_freed(slots_freed),
     .backlog_empty(backlog_empty),
+    .backlog_count(backlog_count),
     .st_overlong(st_overlong),
     .st_spilled(st_spilled),
     .st_refilled(st_refilled)
diff -ru a/rtl/line_store.sv b/rtl/line_store.sv
--- a/rtl/line_store.sv
+++ b/rtl/line_store.sv
@@ -69,6 +69,7 @@
   input  logic [16:0] slots_freed,
   // status
   output logic backlog_empty,
+  output logic [9:0] backlog_count,
   output logic st_overlong,
   output logic [15:0] st_spilled,
   output logic [15:0] st_refilled
@@ -258,6 +259,7 @@
     .lines_freed(lines_freed),
     .slots_freed(slots_freed),
     .backlog_empty(backlog_empty),
+    .backlog_count(backlog_count),
     .st_spilled(st_spilled),
     .st_refilled(st_refilled)
   );
