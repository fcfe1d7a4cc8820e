diff --git a/tb/lsq_scoreboard_pkg.sv b/tb/lsq_scoreboard_pkg.sv
index 80a6a8a..87fea48 100644
--- a/tb/lsq_scoreboard_pkg.sv
+++ b/tb/lsq_scoreboard_pkg.sv
@@ -162,6 +162,7 @@ package lsq_scoreboard_pkg;
     int unsigned flush_store;
     longint flush_s0;
     longint last_flush_edge = -100;
+    longint last_training_edge = -100;
 
     // PREDICTOR
 
@@ -176,7 +177,13 @@ package lsq_scoreboard_pkg;
 
     // CONTROL changes at a cfg_clk edge, which trails its clk edge, so at a
     // clk edge this holds the value that stood just before it.
-    logic [1:0] control_register = 2'b11;
+    logic [2:0] control_register = 3'b011;
+
+    // The core registers bit 2 once on clk, so a flush that transfers at edge
+    // E takes the bit as CONTROL held it after edge E-2. A write at the
+    // cfg_clk edge on E-2 counts for it, one on E-1 does not.
+    bit train_off = 0;                     // bit 2 as the core's register holds it
+    bit flush_train_off;                   // bit 2 as a flush at this edge sees it
 
     // EXPECTED READIES AND LIMIT
 
@@ -262,6 +269,7 @@ package lsq_scoreboard_pkg;
       clears.delete();
       flush_state = FLUSH_EMPTY;
       last_flush_edge = -100;
+      last_training_edge = -100;
       for (int entry = 0; entry < 2048; entry++)
         table_valid[entry] = 0;
       for (int set = 0; set < STORE_SETS; set++)
@@ -606,8 +614,11 @@ package lsq_scoreboard_pkg;
         max_flush_latency = latency;
       count_low[0]++;
       count_high[0]++;
-      count_high[4]++;
-      train(load.pred_index, sq[flush_store % RING].pred_index);
+      if (!flush_train_off) begin
+        last_training_edge = now;
+        count_high[4]++;
+        train(load.pred_index, sq[flush_store % RING].pred_index);
+      end
     endfunction
 
     // PREDICTOR
@@ -640,7 +651,7 @@ package lsq_scoreboard_pkg;
       bit table_known;
       int waits;
       table_known = 1;
-      if (group.d0 >= last_flush_edge - 3 && group.d0 <= last_flush_edge)
+      if (group.d0 >= last_training_edge - 3 && group.d0 <= last_training_edge)
         table_known = 0;
       if (group.d0 >= squash_applied - 4 && group.d0 <= squash_applied - 1)
         table_known = 0;
@@ -1120,6 +1131,8 @@ package lsq_scoreboard_pkg;
       now++;
       lsq_report::edge_count = now;
       in_reset = !reset_previous;
+      flush_train_off = train_off;
+      train_off = control_register[2];
 
       // the first edge has no sampled reset behind it
       if (now == 1) begin
@@ -1286,9 +1299,9 @@ package lsq_scoreboard_pkg;
       sq_free = SQ_DEPTH - int'(sq_tail - sq_head) - 4 * pending;
       expect_disp_ready = reset_pin && lq_free >= 4 && sq_free >= 4 && groups_in_flight() < 6;
       expect_disp_known = 1;
-      if (now == last_flush_edge)
+      if (now == last_training_edge)
         expect_disp_ready = 0;
-      else if (now > last_flush_edge && now <= last_flush_edge + 16)
+      else if (now > last_training_edge && now <= last_training_edge + 16)
         expect_disp_known = !expect_disp_ready;
 
       limit_known[1] = limit_known[0];
@@ -1393,7 +1406,7 @@ package lsq_scoreboard_pkg;
           read_high = {8'd0, 8'd128, 8'd48, lq_depth_known ? 8'(lq_depth) : 8'd64};
         end
         REG_CONTROL: begin
-          read_low = {30'd0, control_register};
+          read_low = {29'd0, control_register};
           read_high = read_low;
         end
         default: begin
@@ -1427,7 +1440,7 @@ package lsq_scoreboard_pkg;
         if (cfg_reset_seen && (sense.bvalid || sense.rvalid))
           lsq_report::fail("an AXI response is valid after the first edge of the configuration reset");
         if (!cfg_reset_seen)
-          control_register = 2'b11;
+          control_register = 3'b011;
         cfg_reset_seen = 1;
         address_held = 0;
         data_held = 0;
@@ -1499,7 +1512,7 @@ package lsq_scoreboard_pkg;
         write_applied = 1;
         write_applied_edge = cfg_now;
         if (write_strobe[0] && {write_address[11:2], 2'b00} == REG_CONTROL)
-          control_register = write_data[1:0];
+          control_register = write_data[2:0];
         if (write_strobe[0] && {write_address[11:2], 2'b00} == REG_COUNTER_CLEAR)
           counters_clear(write_data[4:0], clk_edge + 1);
       end
