diff --git a/rtl/ancona_lsq.sv b/rtl/ancona_lsq.sv
index 9826485..3f3df83 100644
--- a/rtl/ancona_lsq.sv
+++ b/rtl/ancona_lsq.sv
@@ -214,6 +214,7 @@ module ancona_lsq
   logic                              event_train;
   logic                              forward_enable;
   logic                              predictor_enable;
+  logic                              train_disable;
 
   // DRAIN
   logic                              drain_read_valid;
@@ -514,6 +515,7 @@ module ancona_lsq
     .flush_lq_index(flush_lq_index),
     .held_valid(held_valid),
     .train_allowed(train_allowed),
+    .train_disable(train_disable),
     .train_pending_next(train_pending_next),
     .train_valid(train_valid),
     .train_ready(train_ready),
@@ -682,6 +684,7 @@ module ancona_lsq
     .axi_rresp(axi_rresp),
     .forward_enable(forward_enable),
     .predictor_enable(predictor_enable),
+    .train_disable(train_disable),
     .event_flush(event_flush),
     .event_replay_count({1'b0, event_replay[0]} + {1'b0, event_replay[1]}),
     .event_forward_count({1'b0, event_forward[0]} + {1'b0, event_forward[1]}),
diff --git a/rtl/lsq_config.sv b/rtl/lsq_config.sv
index d16be71..640def1 100644
--- a/rtl/lsq_config.sv
+++ b/rtl/lsq_config.sv
@@ -30,6 +30,7 @@ module lsq_config #(
 
   output logic        forward_enable,
   output logic        predictor_enable,
+  output logic        train_disable,
 
   input  logic        event_flush,
   input  logic [1:0]  event_replay_count,
@@ -122,6 +123,15 @@ module lsq_config #(
     end
   end
 
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      train_disable <= 1'b0;
+    end
+    else if (write_fire && aw_control && w_byte0) begin
+      train_disable <= w_bits[2];
+    end
+  end
+
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
       clear_request <= '0;
@@ -222,7 +232,7 @@ module lsq_config #(
       read_value = {8'd0, 8'd128, 8'd48, 8'(LQ_DEPTH)};
     end
     if (read_word == CONTROL_WORD) begin
-      read_value = {30'd0, predictor_enable, forward_enable};
+      read_value = {29'd0, train_disable, predictor_enable, forward_enable};
     end
     for (int index = 0; index < COUNTERS; index++) begin
       if (!rst && read_word == COUNTER_WORD + 10'(index)) begin
diff --git a/rtl/lsq_violation_check.sv b/rtl/lsq_violation_check.sv
index 428ed57..8d5d879 100644
--- a/rtl/lsq_violation_check.sv
+++ b/rtl/lsq_violation_check.sv
@@ -41,6 +41,7 @@ module lsq_violation_check
   output logic                          held_valid,           // flush register holds a load, sent or not
 
   input  logic                          train_allowed,        // no dispatch lookup can meet the training
+  input  logic                          train_disable,        // CONTROL bit 2, on cfg_clk
   output logic                          train_pending_next,
   output logic                          train_valid,
   input  logic                          train_ready,
@@ -103,6 +104,7 @@ module lsq_violation_check
   // TRAINING REGISTER
   logic                     train_pending;
   logic                     train_clk;
+  logic                     train_off;               // CONTROL bit 2, carried to clk
 
   // PORT
   lsq_clock_gate port_gate (
@@ -283,9 +285,14 @@ module lsq_violation_check
   end
 
   // TRAINING REGISTER
-  // One training per sent flush. A new flush is not offered while a training waits.
+  // One training per sent flush, unless CONTROL bit 2 is set when the flush transfers. A new flush
+  // is not offered while a training waits.
+  always_ff @(posedge clk) begin
+    train_off <= train_disable;
+  end
+
   assign train_valid = train_pending & train_allowed;
-  assign train_pending_next = transfer | (train_pending & ~(train_valid & train_ready));
+  assign train_pending_next = (transfer & ~train_off) | (train_pending & ~(train_valid & train_ready));
 
   lsq_clock_gate train_gate (
     .clk(clk),
