diff --git a/rtl/cbs_gram_store.sv b/rtl/cbs_gram_store.sv
index bbcdcf2..b9740eb 100644
--- a/rtl/cbs_gram_store.sv
+++ b/rtl/cbs_gram_store.sv
@@ -21,10 +21,12 @@ module cbs_gram_store
   input  logic [2:0]           job_bank,
   input  logic [6:0]           job_count,
   input  logic [4*SCALE_W-1:0] job_scale,
+  input  logic [3:0]           job_exclusion,
 
   output logic [GRAM_W-1:0]    gram_rd_data,
   output logic                 sb_load,
   output logic [4*SCALE_W-1:0] sb_scale,
+  output logic [3:0]           sb_exclusion,
   input  logic [LANES-1:0]     lane_next_free,
 
   output logic                 sbi_valid,
@@ -52,6 +54,7 @@ module cbs_gram_store
   logic [2:0]           job_bank_q;
   logic [5:0]           job_last_subband_q;
   logic [4*SCALE_W-1:0] job_scale_q;
+  logic [3:0]           job_exclusion_q;
   logic [5:0]           subband_q;
   logic                 subband_last;
   logic                 sb_load_q;
@@ -78,6 +81,7 @@ module cbs_gram_store
       job_bank_q         <= job_bank;
       job_last_subband_q <= 6'(job_count - 7'd1);
       job_scale_q        <= job_scale;
+      job_exclusion_q    <= job_exclusion;
     end
   end
 
@@ -240,6 +244,7 @@ module cbs_gram_store
   assign gram_rd_data  = read_data_q;
   assign sb_load       = sb_load_q;
   assign sb_scale      = job_scale_q;
+  assign sb_exclusion  = job_exclusion_q;
   assign sc_gram_valid = sc_gram_valid_q;
 
   // --------------------------------------------------------------------------
diff --git a/rtl/cbs_ingress.sv b/rtl/cbs_ingress.sv
index de842f2..a23f013 100644
--- a/rtl/cbs_ingress.sv
+++ b/rtl/cbs_ingress.sv
@@ -27,6 +27,7 @@ module cbs_ingress
   output logic [2:0]           job_bank,
   output logic [6:0]           job_count,
   output logic [4*SCALE_W-1:0] job_scale,
+  output logic [3:0]           job_exclusion,
   input  logic                 job_retire,
   input  logic [2:0]           job_retire_bank,
 
@@ -82,6 +83,7 @@ module cbs_ingress
   logic [8:0]  table_active;
   logic [15:0] snr_field;
   logic [6:0]  commit_count;
+  logic [3:0]  exclusion_field;
 
   assign header_type  = header_q[3:0];
   assign carrier      = header_q[5:4];
@@ -92,11 +94,13 @@ module cbs_ingress
   assign table_active = header_q[40:32];
   assign snr_field    = header_q[31:16];
   assign commit_count = header_q[14:8];
+  assign exclusion_field = header_q[19:16];
 
   // --------------------------------------------------------------------------
   // Carrier and bank state
   // --------------------------------------------------------------------------
   logic [15:0] snr_q [4];
+  logic [3:0]  exclusion_q [4];
   logic [6:0]  gram_count_q [4];
   logic [3:0]  fill_select_q;
   logic [7:0]  bank_in_use_q;
@@ -162,6 +166,7 @@ module cbs_ingress
   logic       table_flush_now;
   logic       snr_write;
   logic       monitor_write;
+  logic       exclusion_write;
   logic       commit_seen;
   logic       commit_good;
 
@@ -181,6 +186,7 @@ module cbs_ingress
     table_flush_now  = 1'b0;
     snr_write        = 1'b0;
     monitor_write    = 1'b0;
+    exclusion_write  = 1'b0;
     commit_seen      = 1'b0;
     commit_good      = 1'b0;
 
@@ -267,6 +273,17 @@ module cbs_ingress
               end
             end
 
+            PKT_RANK: begin
+              if (~header_last_q) begin
+                raise_error = 1'b1;
+                error_code  = ERR_LONG;
+                state_d     = DROP;
+              end else begin
+                exclusion_write = 1'b1;
+                state_d         = IDLE;
+              end
+            end
+
             default: begin
               raise_error = 1'b1;
               error_code  = ERR_TYPE;
@@ -404,6 +421,7 @@ module cbs_ingress
     if (rst) begin
       for (int c = 0; c < 4; c++) begin
         snr_q[c]        <= '0;
+        exclusion_q[c]  <= '0;
         gram_count_q[c] <= '0;
       end
       fill_select_q <= '0;
@@ -411,6 +429,9 @@ module cbs_ingress
       if (snr_write) begin
         snr_q[carrier] <= snr_field;
       end
+      if (exclusion_write) begin
+        exclusion_q[carrier] <= exclusion_field;
+      end
       if (gram_write) begin
         gram_count_q[carrier] <= {1'b0, gram_subband} + 7'd1;
       end
@@ -586,19 +607,21 @@ module cbs_ingress
   // --------------------------------------------------------------------------
   // Job queue
   // --------------------------------------------------------------------------
+  // The exclusion takes the top four bits of the entry, so the flip-flops of
+  // the other fields keep their bit positions.
   logic        queue_valid;
   logic        queue_pop;
-  logic [27:0] queue_data;
+  logic [31:0] queue_data;
 
   cbs_fifo #(
-    .WIDTH     (28),
+    .WIDTH     (32),
     .DEPTH     (8)
   ) u_job_queue (
     .clk       (clk),
     .rst       (rst),
     .in_valid  (commit_good),
     .in_ready  (job_queue_ready),
-    .in_data   ({carrier, fill_bank, commit_count, snr_q[carrier]}),
+    .in_data   ({exclusion_q[carrier], carrier, fill_bank, commit_count, snr_q[carrier]}),
     .out_valid (queue_valid),
     .out_ready (queue_pop),
     .out_data  (queue_data)
@@ -621,6 +644,7 @@ module cbs_ingress
   logic [2:0]   job_bank_q;
   logic [6:0]   job_count_q;
   logic [15:0]  job_snr_q;
+  logic [3:0]   job_exclusion_q;
   logic [22:0]  partial_low_q;
   logic [20:0]  partial_high_q;
   logic [28:0]  rank3_product;
@@ -659,7 +683,7 @@ module cbs_ingress
 
   always_ff @(posedge clk) begin
     if (queue_pop) begin
-      {job_carrier_q, job_bank_q, job_count_q, job_snr_q} <= queue_data;
+      {job_exclusion_q, job_carrier_q, job_bank_q, job_count_q, job_snr_q} <= queue_data;
     end
     partial_low_q  <= ({7'd0, job_snr_q} + {5'd0, job_snr_q, 2'd0}) + ({3'd0, job_snr_q, 4'd0} + {1'd0, job_snr_q, 6'd0});
     partial_high_q <= {5'd0, job_snr_q} + {3'd0, job_snr_q, 2'd0} + {1'd0, job_snr_q, 4'd0};
@@ -672,6 +696,7 @@ module cbs_ingress
   assign job_carrier = job_carrier_q;
   assign job_bank    = job_bank_q;
   assign job_count   = job_count_q;
+  assign job_exclusion = job_exclusion_q;
   assign job_scale   = {2'd0, job_snr_q[15:4], 1'd0, rank3_scale_q, 1'd0, job_snr_q[15:3], job_snr_q[15:2]};
 
   // --------------------------------------------------------------------------
diff --git a/rtl/cbs_lane.sv b/rtl/cbs_lane.sv
index 7ed75e4..660a7c6 100644
--- a/rtl/cbs_lane.sv
+++ b/rtl/cbs_lane.sv
@@ -13,6 +13,7 @@ module cbs_lane
   input  logic [GRAM_W-1:0]    gram_rd_data,
   input  logic                 sb_load,
   input  logic [4*SCALE_W-1:0] sb_scale,
+  input  logic [3:0]           sb_exclusion,
   output logic                 next_free,
 
   input  logic [8:0]           active,
@@ -102,6 +103,7 @@ module cbs_lane
   logic [1:0]                       slot_load;
   logic [1:0][GRAM_W-1:0]           gram;
   logic [1:0][4*SCALE_W-1:0]        scale;
+  logic [1:0][3:0]                  exclusion;
   logic                             list_ok;
   logic                             claim;
   logic                             col_valid;
@@ -121,8 +123,10 @@ module cbs_lane
     .slot_load    (slot_load),
     .gram_rd_data (gram_rd_data),
     .sb_scale     (sb_scale),
+    .sb_exclusion (sb_exclusion),
     .gram         (gram),
-    .scale        (scale)
+    .scale        (scale),
+    .exclusion    (exclusion)
   );
 
   cbs_lane_issue u_issue (
@@ -131,6 +135,7 @@ module cbs_lane
     .sb_load     (sb_load),
     .next_free   (next_free),
     .slot_load   (slot_load),
+    .exclusion   (exclusion),
     .last_index  (last_index),
     .table_empty (table_empty),
     .head_valid  (head_valid),
diff --git a/rtl/cbs_lane_issue.sv b/rtl/cbs_lane_issue.sv
index 985b4ec..abda1c7 100644
--- a/rtl/cbs_lane_issue.sv
+++ b/rtl/cbs_lane_issue.sv
@@ -10,6 +10,7 @@ module cbs_lane_issue
   input  logic        sb_load,
   output logic        next_free,
   output logic [1:0]  slot_load,
+  input  logic [1:0][3:0] exclusion,
 
   input  logic [7:0]  last_index,
   input  logic        table_empty,
@@ -75,6 +76,7 @@ module cbs_lane_issue
   logic       last_column;
   logic       last_entry;
   logic [4:0] fields;
+  logic       excluded;
 
   assign go          = slot_valid[current] & list_ok & (table_empty | head_valid);
   assign fields      = head_entry[2 + 5*column +: 5];
@@ -83,6 +85,7 @@ module cbs_lane_issue
   assign pop         = go & ~table_empty & last_column;
   assign done        = go & (table_empty | (last_column & last_entry));
   assign claim       = go & (table_empty | last_column);
+  assign excluded    = exclusion[current][head_entry[1:0]];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -121,7 +124,7 @@ module cbs_lane_issue
     col_first   <= (column == 2'd0);
     col_last    <= table_empty | last_column;
     col_end     <= table_empty | (last_column & last_entry);
-    col_marker  <= table_empty;
+    col_marker  <= table_empty | excluded;
     col_index   <= index;
   end
 
diff --git a/rtl/cbs_lane_matrix.sv b/rtl/cbs_lane_matrix.sv
index 21d6119..3cdba9f 100644
--- a/rtl/cbs_lane_matrix.sv
+++ b/rtl/cbs_lane_matrix.sv
@@ -9,8 +9,10 @@ module cbs_lane_matrix
   input  logic [1:0]                 slot_load,
   input  logic [GRAM_W-1:0]          gram_rd_data,
   input  logic [4*SCALE_W-1:0]       sb_scale,
+  input  logic [3:0]                 sb_exclusion,
   output logic [1:0][GRAM_W-1:0]     gram,
-  output logic [1:0][4*SCALE_W-1:0]  scale
+  output logic [1:0][4*SCALE_W-1:0]  scale,
+  output logic [1:0][3:0]            exclusion
 );
 
   // The shared Gram read register drives these flip-flops directly.
@@ -18,6 +20,7 @@ module cbs_lane_matrix
     logic                 gated_clk;
     logic [GRAM_W-1:0]    gram_q;
     logic [4*SCALE_W-1:0] scale_q;
+    logic [3:0]           exclusion_q;
 
     cbs_clock_gate u_gate (
       .clk     (clk),
@@ -27,12 +30,14 @@ module cbs_lane_matrix
     );
 
     always_ff @(posedge gated_clk) begin
-      gram_q  <= gram_rd_data;
-      scale_q <= sb_scale;
+      gram_q      <= gram_rd_data;
+      scale_q     <= sb_scale;
+      exclusion_q <= sb_exclusion;
     end
 
-    assign gram[s]  = gram_q;
-    assign scale[s] = scale_q;
+    assign gram[s]      = gram_q;
+    assign scale[s]     = scale_q;
+    assign exclusion[s] = exclusion_q;
   end
 
 endmodule
diff --git a/rtl/cbs_pkg.sv b/rtl/cbs_pkg.sv
index fa5a502..8ba387a 100644
--- a/rtl/cbs_pkg.sv
+++ b/rtl/cbs_pkg.sv
@@ -33,6 +33,7 @@ package cbs_pkg;
   localparam logic [3:0] PKT_SNR     = 4'd3;
   localparam logic [3:0] PKT_MONITOR = 4'd4;
   localparam logic [3:0] PKT_COMMIT  = 4'd5;
+  localparam logic [3:0] PKT_RANK    = 4'd6;
 
   // ------------------------------------------------------------------------
   // Error codes
diff --git a/rtl/cbs_scorer.sv b/rtl/cbs_scorer.sv
index ee21c06..26fb747 100644
--- a/rtl/cbs_scorer.sv
+++ b/rtl/cbs_scorer.sv
@@ -238,7 +238,11 @@ module cbs_scorer
       case (state)
         IDLE: begin
           if (cand_valid) begin
-            state <= GRAM_REQUEST;
+            if (cand_count == 3'd0) begin
+              state <= RESULT;
+            end else begin
+              state <= GRAM_REQUEST;
+            end
             position <= '0;
           end
         end
@@ -285,11 +289,17 @@ module cbs_scorer
   // --------------------------------------------------------------------------
   // Result word
   // --------------------------------------------------------------------------
-  logic [6:0] sequence_count;
+  // A set without candidates sends zero winner fields. The winner registers
+  // still hold the previous set's values, so the fields are masked here.
+  logic [6:0]  sequence_count;
+  logic        set_empty;
+  logic [47:0] winner_fields;
+
+  assign set_empty = set_count == 3'd0;
+  assign winner_fields = {best_rank, best_precoder, best_score, runs, set_place[best_position]};
 
   assign res_valid = state == RESULT;
-  assign res_word = {1'b0, set_carrier, set_subband, best_rank, best_precoder, best_score,
-                     runs, set_place[best_position], sequence_count};
+  assign res_word = {1'b0, set_carrier, set_subband, winner_fields & {48{~set_empty}}, sequence_count};
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/cbs_top.sv b/rtl/cbs_top.sv
index f1d8b19..95aed7f 100644
--- a/rtl/cbs_top.sv
+++ b/rtl/cbs_top.sv
@@ -55,6 +55,7 @@ module cbs_top
   logic [2:0]                        job_bank;
   logic [6:0]                        job_count;
   logic [4*SCALE_W-1:0]              job_scale;
+  logic [3:0]                        job_exclusion;
 
   logic [LANES-1:0]                  tbl_wr_en;
   logic [7:0]                        tbl_wr_addr;
@@ -76,6 +77,7 @@ module cbs_top
   logic [GRAM_W-1:0]                 gram_rd_data;
   logic                              sb_load;
   logic [4*SCALE_W-1:0]              sb_scale;
+  logic [3:0]                        sb_exclusion;
   logic [LANES-1:0]                  lane_next_free;
 
   logic                              sbi_valid;
@@ -158,6 +160,7 @@ module cbs_top
     .job_bank         (job_bank),
     .job_count        (job_count),
     .job_scale        (job_scale),
+    .job_exclusion    (job_exclusion),
     .job_retire       (job_retire),
     .job_retire_bank  (job_retire_bank),
     .tbl_wr_en        (tbl_wr_en),
@@ -189,9 +192,11 @@ module cbs_top
     .job_bank         (job_bank),
     .job_count        (job_count),
     .job_scale        (job_scale),
+    .job_exclusion    (job_exclusion),
     .gram_rd_data     (gram_rd_data),
     .sb_load          (sb_load),
     .sb_scale         (sb_scale),
+    .sb_exclusion     (sb_exclusion),
     .lane_next_free   (lane_next_free),
     .sbi_valid        (sbi_valid),
     .sbi_ready        (sbi_ready),
@@ -217,6 +222,7 @@ module cbs_top
       .gram_rd_data     (gram_rd_data),
       .sb_load          (sb_load),
       .sb_scale         (sb_scale),
+    .sb_exclusion     (sb_exclusion),
       .next_free        (lane_next_free[lane]),
       .active           (tbl_active[lane*9 +: 9]),
       .tbl_wr_en        (tbl_wr_en[lane]),
