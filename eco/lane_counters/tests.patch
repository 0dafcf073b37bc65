diff -ruN a/tb/rcs_tb.sv b/tb/rcs_tb.sv
--- a/tb/rcs_tb.sv
+++ b/tb/rcs_tb.sv
@@ -2973,6 +2973,116 @@
     if (framing_model[lane] != 3) fail($sformatf("bench: the probe after lane %0d's reset gave %0d framing errors", lane, framing_model[lane]));
   endtask
 
+  function automatic int gray_weight(logic [15:0] count);
+    return $countones(count ^ (count >> 1));
+  endfunction
+
+  // A lane reset of minimum length while both of the lane's counters hold
+  // counts whose Gray codes have several bits set, with reads of both running
+  // through it. The other lane is silent, so the merge waits for it and the
+  // lane's buffer fills until orders are dropped.
+  task automatic counter_reset(int lane);
+    localparam int ORDERS = 70;    // 66 taken, then 4 to 6 dropped
+    logic [1:0]    tags [$];
+    logic [31:0]   words [$];
+    logic [11:0]   address [2];
+    logic [15:0]   held [2];
+    bit            cleared [2];
+    string         names [2];
+    string         expected;
+    ahb_response_t response;
+    real           fall_ns;
+    real           release_ns;
+    int            reads;
+    int            kept;
+    int            other;
+    other = 1 - lane;
+    address = '{lane == 0 ? REG_A_FRAMING : REG_B_FRAMING, lane == 0 ? REG_A_DROPPED : REG_B_DROPPED};
+    names = '{"framing", "dropped"};
+    note($sformatf("lane %0d counters across its reset", lane));
+    traffic_pause[0] = 1'b1;
+    traffic_pause[1] = 1'b1;
+    wait_quiet(40);
+    heartbeat_interval[lane] = 0;
+    repeat (20) @(posedge core_clk);
+    heartbeat_interval[other] = 0;
+    repeat (40) @(posedge core_clk);
+
+    // Stray beats, then orders until some are dropped
+    tags = '{TAG_MIDDLE, TAG_MIDDLE};
+    while (gray_weight(framing_model[lane] + 16'(tags.size())) < 2) tags.push_back(TAG_MIDDLE);
+    foreach (tags[index]) words.push_back(32'd0);
+    push_raw(lane, tags, words, 0, 1'b0);
+    for (int count = 0; count < ORDERS; count++) push_order(lane, new_order(lane, pick_traffic_account(), 16'd2, 24'd2), 0, 0);
+    wait_lanes_idle_lane(lane);
+    repeat (20) @(posedge core_clk);
+    expect_read(address[0], 32'(framing_model[lane]), 32'hFFFF, $sformatf("lane %0d framing counter before its reset", lane));
+    reg_read(address[1], response);
+    held = '{framing_model[lane], response.rdata[15:0]};
+    if (response.error || held[1] < ORDERS - 66 || held[1] > ORDERS - 64) begin
+      fail($sformatf("lane %0d dropped counter reads %0d after %0d orders to a full lane", lane, held[1], ORDERS));
+    end
+    if (gray_weight(held[0]) < 2 || gray_weight(held[1]) < 2) fail("bench: a counter's Gray code has fewer than two bits set");
+
+    // The lane leaves reset two rx clocks after its pin rises and the core
+    // sees that a few cycles later, so reads from 20 ns after the release
+    // must give 0.
+    fall_ns = clear_of_edges($realtime + 2.0 + real'(urange(0, 0, 20)));
+    release_ns = clear_of_edges(fall_ns + LANE_RESET_CYCLES * lane_period_ns[lane]);
+    fork
+      begin
+        wait_until_ns(fall_ns);
+        lane_rst_n[lane] = 1'b0;
+        lose_pending(lane);
+        wait_until_ns(release_ns);
+        lane_rst_n[lane] = 1'b1;
+      end
+    join_none
+    cleared = '{1'b0, 1'b0};
+    kept = 0;
+    for (reads = 0; $realtime < release_ns + 60.0; reads++) begin
+      reg_read(address[reads % 2], response);
+      expected = (cleared[reads % 2] || response.accept_ps > longint'((release_ns + 20.0) * 1000.0)) ? "0" :
+                 $sformatf("%0d or 0", held[reads % 2]);
+      if (response.error || response.aborted) begin
+        fail($sformatf("read of lane %0d's %s counter in its reset: %s", lane, names[reads % 2],
+                       response.error ? "ERROR" : "cut"));
+      end else if (response.rdata[15:0] != 0 && (expected == "0" || response.rdata[15:0] != held[reads % 2])) begin
+        fail($sformatf("read of lane %0d's %s counter taken %0.1f ns after its reset fell gives %0d, expected %s", lane,
+                       names[reads % 2], real'(response.accept_ps) / 1000.0 - fall_ns, response.rdata[15:0], expected));
+      end
+      if (response.rdata[15:0] == 0) cleared[reads % 2] = 1'b1;
+      else kept++;
+    end
+    note($sformatf("lane %0d reset with counts %0d and %0d, %0d of %0d reads before the clear", lane, held[0], held[1],
+                   kept, reads));
+
+    // Counting starts again from 0, and the flushed buffer takes 64 orders
+    tags = '{TAG_LAST, TAG_MIDDLE};
+    words = '{32'd0, 32'd0};
+    push_raw(lane, tags, words, 0, 1'b0);
+    for (int count = 0; count < 64; count++) push_order(lane, new_order(lane, pick_traffic_account(), 16'd2, 24'd2), 0, 0);
+    wait_lanes_idle_lane(lane);
+    add_window(lane, now_ps(), 64'h7FFF_FFFF_FFFF_FFFF, WINDOW_DROP);
+    for (int count = 64; count < ORDERS - 2; count++) push_order(lane, new_order(lane, pick_traffic_account(), 16'd2, 24'd2), 0, 0);
+    wait_lanes_idle_lane(lane);
+    close_windows(lane, WINDOW_DROP, now_ps());
+    repeat (20) @(posedge core_clk);
+    expect_read(address[0], 32'd2, 32'hFFFF, $sformatf("lane %0d framing counter after its reset and two errors", lane));
+    reg_read(address[1], response);
+    if (response.error || response.rdata[15:0] < ORDERS - 68 || response.rdata[15:0] > ORDERS - 66) begin
+      fail($sformatf("lane %0d dropped counter reads %0d after its reset and %0d orders to a full lane", lane,
+                     response.rdata[15:0], ORDERS - 2));
+    end
+    heartbeat_interval[0] = 4;
+    heartbeat_interval[1] = 4;
+    wait_quiet(100);
+    model_advance(1'b1);
+    check_counters();
+    traffic_pause[0] = 1'b0;
+    traffic_pause[1] = 1'b0;
+  endtask
+
 
   // An AHB reset while a table write is in flight, then a transfer on the first edge after it ends.
   task automatic ahb_reset_alone();
@@ -3160,6 +3270,10 @@
     repeat (300) @(posedge core_clk);
     lane_reset_alone(1);
     repeat (300) @(posedge core_clk);
+    counter_reset(0);
+    repeat (100) @(posedge core_clk);
+    counter_reset(1);
+    repeat (300) @(posedge core_clk);
     ahb_reset_alone();
     repeat (300) @(posedge core_clk);
     core_reset_alone();
