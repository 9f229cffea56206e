--- a/rtl/lpbk_log.sv
+++ b/rtl/lpbk_log.sv
@@ -19,6 +19,7 @@
   output logic [11:0]                 log_count,
   output logic                        log_full,
   output logic [31:0]                 drop_log,
+  output logic                        drop_event,
   input  logic                        bist_ce,
   input  logic                        bist_we,
   input  logic [7:0]                  bist_addr,
@@ -120,6 +121,7 @@
   end
 
   assign drop_log = {drop_high, drop_low};
+  assign drop_event = refused;
 
   // row register
   lpbk_clock_gate u_row_gate (
--- a/rtl/lpbk_rec_merge.sv
+++ b/rtl/lpbk_rec_merge.sv
@@ -12,7 +12,8 @@
   output logic [REC_BITS-1:0]           rec_record,
   output logic [AGE_BITS-1:0]           rec_age,
   output logic [31:0]                   drop_quad,
-  output logic [31:0]                   drop_top
+  output logic [31:0]                   drop_top,
+  output logic                          drop_event
 );
 
   // The log adds two stages, so a record leaves here at age 10 at most and
@@ -230,6 +231,9 @@
   assign quad_drop_low_sum = {1'b0, drop_quad[15:0]} + 17'(quad_drop_step);
   assign top_drop_low_sum = {1'b0, drop_top[15:0]} + 17'(top_drop_step);
 
+  // a record counted at the next edge
+  assign drop_event = (|quad_drop_step) | (|top_drop_step);
+
   // Drops still on their way at a run start belong to the new run, like the
   // records in flight, so the counters restart from them.
   always_ff @(posedge clk) begin
--- a/rtl/lpbk_regs.sv
+++ b/rtl/lpbk_regs.sv
@@ -36,6 +36,7 @@
   input  logic [31:0]                 drop_quad,
   input  logic [31:0]                 drop_top,
   input  logic [31:0]                 drop_log,
+  input  logic                        drop_event,
   output logic                        log_read_valid,
   output logic [11:0]                 log_read_record,
   output logic                        log_read_cancel,
@@ -96,6 +97,7 @@
   logic [11:0]           log_addr;
   logic [REC_BITS-1:0]   log_data;
   logic                  ring_fail;
+  logic                  dropped;
 
   // configuration, behind its own clock gate
   logic        cfg_clk;
@@ -207,7 +209,7 @@
       local_value = local_value | {30'h0, capture, run};
     end
     if (read_status) begin
-      local_value = local_value | {26'h0, log_full, mbist_done & (ring_fail | (|log_mbist_fail)), mbist_done, mbist_busy, capture, run};
+      local_value = local_value | {25'h0, dropped, log_full, mbist_done & (ring_fail | (|log_mbist_fail)), mbist_done, mbist_busy, capture, run};
     end
     if (read_index_low) begin
       local_value = local_value | index_snapshot[31:0];
@@ -437,6 +439,16 @@
     end
   end
 
+  // Set at the edge at which a drop counter counts a record, and cleared with the counters, so a
+  // record that is counted at a run start sets it in the new run.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= (dropped & ~run_start) | drop_event;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == S_LOG_WAIT && log_read_done) begin
       log_data <= log_read_data;
--- a/rtl/lpbk_top.sv
+++ b/rtl/lpbk_top.sv
@@ -291,6 +291,8 @@
   logic [31:0]               drop_quad;
   logic [31:0]               drop_top;
   logic [31:0]               drop_log;
+  logic                      merge_drop_event;
+  logic                      log_drop_event;
   logic [11:0]               log_count;
   logic                      log_full;
   logic                      log_read_valid;
@@ -317,7 +319,8 @@
     .rec_record      (merge_record),
     .rec_age         (merge_age),
     .drop_quad       (drop_quad),
-    .drop_top        (drop_top)
+    .drop_top        (drop_top),
+    .drop_event      (merge_drop_event)
   );
 
   lpbk_log u_log (
@@ -339,6 +342,7 @@
     .log_count    (log_count),
     .log_full     (log_full),
     .drop_log     (drop_log),
+    .drop_event   (log_drop_event),
     .bist_ce      (march_ce),
     .bist_we      (march_we),
     .bist_addr    (march_addr),
@@ -415,6 +419,7 @@
     .drop_quad           (drop_quad),
     .drop_top            (drop_top),
     .drop_log            (drop_log),
+    .drop_event          (merge_drop_event | log_drop_event),
     .log_read_valid      (log_read_valid),
     .log_read_record     (log_read_record),
     .log_read_cancel     (log_read_cancel),
