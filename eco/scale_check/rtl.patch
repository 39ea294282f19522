diff --git a/rtl/cbs_ingress.sv b/rtl/cbs_ingress.sv
index a23f013..7843a45 100644
--- a/rtl/cbs_ingress.sv
+++ b/rtl/cbs_ingress.sv
@@ -169,6 +169,7 @@ module cbs_ingress
   logic       exclusion_write;
   logic       commit_seen;
   logic       commit_good;
+  logic       scale_zero;
 
   always_comb begin
     state_d          = state_q;
@@ -268,8 +269,13 @@ module cbs_ingress
                 state_d     = IDLE;
               end else if (job_queue_ready) begin
                 commit_seen = 1'b1;
-                commit_good = 1'b1;
                 state_d     = IDLE;
+                if (scale_zero) begin
+                  raise_error = 1'b1;
+                  error_code  = ERR_SCALE;
+                end else begin
+                  commit_good = 1'b1;
+                end
               end
             end
 
@@ -612,6 +618,12 @@ module cbs_ingress
   logic        queue_valid;
   logic        queue_pop;
   logic [31:0] queue_data;
+  logic [15:0] queue_snr;
+
+  // Every scale of the carrier is 0 below snr = 4. The flag is taken from
+  // the queue's own snr select so that the decision adds no second mux.
+  assign queue_snr  = snr_q[carrier];
+  assign scale_zero = (queue_snr[15:2] == 14'd0);
 
   cbs_fifo #(
     .WIDTH     (32),
@@ -621,7 +633,7 @@ module cbs_ingress
     .rst       (rst),
     .in_valid  (commit_good),
     .in_ready  (job_queue_ready),
-    .in_data   ({exclusion_q[carrier], carrier, fill_bank, commit_count, snr_q[carrier]}),
+    .in_data   ({exclusion_q[carrier], carrier, fill_bank, commit_count, queue_snr}),
     .out_valid (queue_valid),
     .out_ready (queue_pop),
     .out_data  (queue_data)
diff --git a/rtl/cbs_pkg.sv b/rtl/cbs_pkg.sv
index 8ba387a..cead989 100644
--- a/rtl/cbs_pkg.sv
+++ b/rtl/cbs_pkg.sv
@@ -46,5 +46,6 @@ package cbs_pkg;
   localparam logic [3:0] ERR_ORDER    = 4'd6;  // Gram subband out of order
   localparam logic [3:0] ERR_COUNT    = 4'd7;  // commit count zero or unequal
   localparam logic [3:0] ERR_EMPTY    = 4'd8;  // commit with every lane's table empty
+  localparam logic [3:0] ERR_SCALE    = 4'd9;  // commit with every scale of the carrier zero
 
 endpackage
