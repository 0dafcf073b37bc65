--- a/rtl/rcs_ingress.sv
+++ b/rtl/rcs_ingress.sv
@@ -71,6 +71,20 @@
     end
   end
 
+  // Clears in the lane's reset wait for four of its clocks. By then the core
+  // has seen rx_run fall, so it no longer reads the Gray counts, and the
+  // core's run flag seen here is not one from before a core reset that has
+  // just ended.
+  logic [3:0] reset_settle;
+
+  always_ff @(posedge rx_clk) begin
+    if (rx_rst) begin
+      reset_settle <= {reset_settle[2:0], 1'b1};
+    end else begin
+      reset_settle <= '0;
+    end
+  end
+
   rcs_sync2 u_core_run_sync (
     .clk (rx_clk),
     .d   (core_run),
@@ -156,7 +170,9 @@
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
-      framing_gray <= '0;
+      if (reset_settle[3]) begin
+        framing_gray <= '0;
+      end
     end else if (framing_error) begin
       framing_gray <= gray_step(framing_gray);
     end
@@ -164,7 +180,9 @@
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
-      dropped_gray <= '0;
+      if (reset_settle[3]) begin
+        dropped_gray <= '0;
+      end
     end else if (start_order && full) begin
       dropped_gray <= gray_step(dropped_gray);
     end
@@ -198,19 +216,6 @@
                          write_first ? low_word[19] : !capture_tag[0],
                          low_word[18:0]};
 
-  // The joint-reset clear waits for four clocks of the lane's own reset, so
-  // that the core's run flag seen here is not one from before a core reset
-  // that has just ended.
-  logic [3:0] reset_settle;
-
-  always_ff @(posedge rx_clk) begin
-    if (rx_rst) begin
-      reset_settle <= {reset_settle[2:0], 1'b1};
-    end else begin
-      reset_settle <= '0;
-    end
-  end
-
   always_ff @(posedge rx_clk) begin
     if (rx_rst && reset_settle[3] && !core_seen_run) begin
       wslot <= '0;
@@ -255,9 +260,16 @@
     .q   (dropped_sync)
   );
 
+  // The counts read 0 once the lane is seen in reset, before the rx side
+  // clears the Gray words, so the core never takes their jump to 0.
   always_ff @(posedge core_clk) begin
-    framing <= gray_to_count(framing_sync);
-    dropped <= gray_to_count(dropped_sync);
+    if (!lane_seen_run) begin
+      framing <= '0;
+      dropped <= '0;
+    end else begin
+      framing <= gray_to_count(framing_sync);
+      dropped <= gray_to_count(dropped_sync);
+    end
   end
 
   always_ff @(posedge core_clk) begin
@@ -495,6 +507,49 @@
   assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || rx_rst !== 1'b0 || !rx_checks_on || !core_checks_on)
     $onehot0(core_wptr ^ $past(core_wptr)));
 
+  // In a reset a Gray word can jump by several bits. Its reader must then
+  // have ignored it for a whole cycle already, so that no mix of old and new
+  // bits is used. The read pointer steps twice between rx samples in a flush.
+  // These checks start 31 cycles after both domains' checks, since the
+  // synchronizers have no reset and take a start state only from the clears
+  // that the resets make.
+  logic core_copies;  // assertions only
+  logic rx_reads;  // assertions only
+  logic [4:0] core_gray_wait = '0;  // assertions only
+  logic [4:0] rx_gray_wait = '0;  // assertions only
+
+  assign core_copies = core_rst & !lane_seen_run;
+  assign rx_reads    = rx_run & !rx_rst & core_seen_run;
+
+  always_ff @(posedge core_clk) begin
+    if (rx_checks_on === 1'b1 && core_checks_on === 1'b1 && core_gray_wait != 5'd31) begin
+      core_gray_wait <= core_gray_wait + 5'd1;
+    end
+  end
+
+  always_ff @(posedge rx_clk) begin
+    if (rx_checks_on === 1'b1 && core_checks_on === 1'b1 && rx_gray_wait != 5'd31) begin
+      rx_gray_wait <= rx_gray_wait + 5'd1;
+    end
+  end
+
+  assert property (@(posedge core_clk) disable iff (core_gray_wait != 5'd31)
+    $onehot0(framing_sync ^ $past(framing_sync)) || (!lane_seen_run && $past(!lane_seen_run)));
+
+  assert property (@(posedge core_clk) disable iff (core_gray_wait != 5'd31)
+    $onehot0(dropped_sync ^ $past(dropped_sync)) || (!lane_seen_run && $past(!lane_seen_run)));
+
+  assert property (@(posedge core_clk) disable iff (core_gray_wait != 5'd31)
+    $onehot0(core_wptr ^ $past(core_wptr)) || (core_copies && $past(core_copies)));
+
+  assert property (@(posedge core_clk) disable iff (core_gray_wait != 5'd31)
+    (core_copies || !$past(core_copies)) || (core_wptr == $past(core_wptr, 1) && core_wptr == $past(core_wptr, 2)
+                                              && core_wptr == $past(core_wptr, 3)));
+
+  assert property (@(posedge rx_clk) disable iff (rx_gray_wait != 5'd31)
+    $onehot0(rx_rptr ^ $past(rx_rptr)) || gray_to_slot(rx_rptr) - gray_to_slot($past(rx_rptr)) == 7'd2
+    || (!rx_reads && $past(!rx_reads)));
+
   assert property (@(posedge rx_clk) disable iff (rx_rst !== 1'b0 || !rx_checks_on)
     !(buffer_we && full));
 
