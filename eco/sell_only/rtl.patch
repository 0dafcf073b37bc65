diff -ruN a/rtl/rcs.sv b/rtl/rcs.sv
--- a/rtl/rcs.sv
+++ b/rtl/rcs.sv
@@ -176,6 +176,7 @@
   logic [9:0]         start_account;
   logic [4:0]         start_age;
   logic [3:0]         start_win_idx;
+  logic               start_side;
   logic               rob_space;
   logic               rob_wr_valid;
   logic [6:0]         rob_wr_idx;
@@ -220,6 +221,7 @@
     .start_account  (start_account),
     .start_age      (start_age),
     .start_win_idx  (start_win_idx),
+    .start_side     (start_side),
     .rob_space      (rob_space),
     .rob_wr_valid   (rob_wr_valid),
     .rob_wr_idx     (rob_wr_idx),
@@ -269,6 +271,7 @@
       .start_account (start_account),
       .start_age     (start_age),
       .start_win_idx (start_win_idx),
+      .start_side    (start_side),
       .idle          (lane_idle[lane]),
       .rd_req        (rd_req[lane]),
       .rd_account    (rd_account[lane]),
diff -ruN a/rtl/rcs_dispatch.sv b/rtl/rcs_dispatch.sv
--- a/rtl/rcs_dispatch.sv
+++ b/rtl/rcs_dispatch.sv
@@ -29,6 +29,7 @@
   output logic [9:0]         start_account,
   output logic [4:0]         start_age,
   output logic [3:0]         start_win_idx,
+  output logic               start_side,
 
   // REORDER BUFFER
   input  logic               rob_space,
@@ -228,6 +229,7 @@
   assign start_account = rob_wr_order[81:72];
   assign start_age = seq_low[4:0];
   assign start_win_idx = seq_low[3:0];
+  assign start_side = rob_wr_order[82];
   assign rob_wr_valid = alloc_valid;
   assign rob_wr_idx = seq_low;
 
diff -ruN a/rtl/rcs_lane.sv b/rtl/rcs_lane.sv
--- a/rtl/rcs_lane.sv
+++ b/rtl/rcs_lane.sv
@@ -11,6 +11,7 @@
   input  logic [9:0]   start_account,
   input  logic [4:0]   start_age,
   input  logic [3:0]   start_win_idx,
+  input  logic         start_side,      // order bit 82, 1 for a sell
   output logic         idle,
 
   // TABLE READ
@@ -96,6 +97,7 @@
   // OPERANDS
   logic [15:0] qty;
   logic [23:0] price;
+  logic        side;
 
   always_ff @(posedge operand_clk) begin
     qty <= start_qty;
@@ -103,6 +105,7 @@
     rd_account <= start_account;
     rd_age <= start_age;
     res_win_idx <= start_win_idx;
+    side <= start_side;
   end
 
   // RECORD
@@ -128,6 +131,8 @@
       reason = 3'd2;
     end else if (price > res_record[119:96]) begin
       reason = 3'd3;
+    end else if (!side && res_record[121]) begin
+      reason = 3'd5;
     end else begin
       reason = 3'd0;
     end
diff -ruN a/rtl/rcs_window.sv b/rtl/rcs_window.sv
--- a/rtl/rcs_window.sv
+++ b/rtl/rcs_window.sv
@@ -54,7 +54,7 @@
   logic [87:0]        entry_upper     [ENTRIES]; // record bits 127:40
   logic [39:0]        entry_notional  [ENTRIES];
   logic [40:0]        entry_slack     [ENTRIES]; // limit - notional, two's complement
-  logic [1:0]         entry_reason    [ENTRIES];
+  logic [2:0]         entry_reason    [ENTRIES];
   logic [ENTRIES-1:0] entry_credit_ok;
   logic [39:0]        entry_base      [ENTRIES]; // forwarded exposure, else the one read
   logic [ENTRIES-1:0] entry_fwd_valid;
@@ -67,7 +67,7 @@
   logic [9:0]         cur_account_q;
   logic [39:0]        cur_notional_q;
   logic [40:0]        cur_slack_q;
-  logic [1:0]         cur_reason_q;
+  logic [2:0]         cur_reason_q;
   logic               cur_credit_ok_q;
   logic               cur_fwd_valid_q;
   logic [39:0]        cur_base_q;
@@ -121,20 +121,20 @@
 
   // LANE RESULT ROUTING
   logic [N_LANES-1:0][40:0] lane_slack;
-  logic [N_LANES-1:0][1:0]  lane_reason;
+  logic [N_LANES-1:0][2:0]  lane_reason;
   logic [N_LANES-1:0][39:0] lane_exposure;
   logic [N_LANES-1:0]       result_sel [ENTRIES];
   logic [ENTRIES-1:0]       result_hit;
   logic [127:0]             result_record   [ENTRIES];
   logic [39:0]              result_notional [ENTRIES];
   logic [40:0]              result_slack    [ENTRIES];
-  logic [1:0]               result_reason   [ENTRIES];
+  logic [2:0]               result_reason   [ENTRIES];
   logic [ENTRIES-1:0]       result_credit_ok;
 
   for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_fields
     logic [39:0] carries;
 
-    assign lane_reason[lane]   = res_reason[lane][1:0];
+    assign lane_reason[lane]   = res_reason[lane];
     assign lane_exposure[lane] = res_record[lane][39:0];
 
     // limit + ~notional + 1, negative when it does not carry out
@@ -194,12 +194,12 @@
                      || (!bypass_q && cur_fwd_valid_q && within_cur)
                      || (!bypass_q && !cur_fwd_valid_q && cur_credit_ok_q);
 
-  assign accept         = (cur_reason_q == 2'd0) && credit_ok;
+  assign accept         = (cur_reason_q == 3'd0) && credit_ok;
   assign final_exposure = accept ? sum : base;
 
   always_comb begin
-    if (cur_reason_q != 2'd0) begin
-      reason = {1'b0, cur_reason_q};
+    if (cur_reason_q != 3'd0) begin
+      reason = cur_reason_q;
     end else if (!credit_ok) begin
       reason = 3'd4;
     end else begin
@@ -251,7 +251,7 @@
   logic [9:0]         plus_account;
   logic [39:0]        plus_notional;
   logic [40:0]        plus_slack;
-  logic [1:0]         plus_reason;
+  logic [2:0]         plus_reason;
   logic               plus_credit_ok;
   logic [39:0]        plus_base;
   logic [39:0]        plus_exposure;
@@ -323,7 +323,7 @@
   logic [9:0]         hold_account_next;
   logic [39:0]        hold_notional;
   logic [40:0]        hold_slack;
-  logic [1:0]         hold_reason;
+  logic [2:0]         hold_reason;
   logic               hold_credit_ok;
   logic [39:0]        hold_base;
   logic [39:0]        hold_exposure;
@@ -422,7 +422,7 @@
     logic [87:0]   upper_q;
     logic [39:0]   notional_q;
     logic [40:0]   slack_q;
-    logic [1:0]    reason_q;
+    logic [2:0]    reason_q;
     logic          credit_ok_q;
     logic [39:0]   base_q;
     logic          fwd_valid_q;
@@ -608,7 +608,7 @@
   // checked here.
   for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_check
     a_lane_result: assert property (@(posedge clk) disable iff (rst || !checks_on)
-      res_valid[lane] |-> (!res_reason[lane][2]
+      res_valid[lane] |-> ((res_reason[lane] <= 3'd3 || res_reason[lane] == 3'd5)
                            && (res_sum[lane] == {1'b0, res_record[lane][39:0]} + {1'b0, res_notional[lane]})));
   end
 `endif
