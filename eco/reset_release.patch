diff --git a/rtl/lsq_config.sv b/rtl/lsq_config.sv
index 640def1..1f15def 100644
--- a/rtl/lsq_config.sv
+++ b/rtl/lsq_config.sv
@@ -86,12 +86,12 @@ module lsq_config #(
     end
   end
 
-  // The ready flops take the reset pin itself, so no transfer is accepted
-  // while the logic behind them is in reset.
+  // The ready and valid flops take the reset pin itself, so no transfer
+  // happens while the logic behind them is in reset.
   always_ff @(posedge cfg_clk) begin
     aw_held <= aw_held_next;
     w_held <= w_held_next;
-    axi_bvalid <= bvalid_next;
+    axi_bvalid <= cfg_rst_n_raw & bvalid_next;
     axi_awready <= cfg_rst_n_raw & ~aw_held_next & ~bvalid_next;
     axi_wready <= cfg_rst_n_raw & ~w_held_next & ~bvalid_next;
   end
@@ -251,8 +251,9 @@ module lsq_config #(
     end
   end
 
+  // Like the write channel's, these flops take the reset pin itself.
   always_ff @(posedge cfg_clk) begin
-    axi_rvalid <= rvalid_next;
+    axi_rvalid <= cfg_rst_n_raw & rvalid_next;
     axi_arready <= cfg_rst_n_raw & ~rvalid_next;
   end
 
diff --git a/rtl/lsq_dispatch.sv b/rtl/lsq_dispatch.sv
index ecfcf2e..d2ea9f5 100644
--- a/rtl/lsq_dispatch.sv
+++ b/rtl/lsq_dispatch.sv
@@ -343,7 +343,7 @@ module lsq_dispatch
   end
 
   always_ff @(posedge clk) begin
-    disp_ready <= rst_n & lq_room & sq_room & room_next & ~train_pending_next & ~training_next;
+    disp_ready <= rst_n & (rst | (lq_room & sq_room & room_next & ~train_pending_next & ~training_next));
   end
 
 endmodule
diff --git a/rtl/lsq_drain.sv b/rtl/lsq_drain.sv
index 00c8684..7e14d41 100644
--- a/rtl/lsq_drain.sv
+++ b/rtl/lsq_drain.sv
@@ -81,9 +81,9 @@ module lsq_drain
 
   always_ff @(posedge clk) begin
     if (load_out)
-      drain_valid <= rst_n & stage_valid;
+      drain_valid <= rst_n & ~rst & stage_valid;
     else
-      drain_valid <= rst_n;
+      drain_valid <= rst_n & ~rst;
   end
 
   assign drain_done = drain_valid & drain_ready;
diff --git a/rtl/lsq_load_search.sv b/rtl/lsq_load_search.sv
index 47a01f3..2868037 100644
--- a/rtl/lsq_load_search.sv
+++ b/rtl/lsq_load_search.sv
@@ -79,7 +79,7 @@ module lsq_load_search
 
   // PORT
   always_ff @(posedge clk) begin
-    ld_ready <= rst_n & room_next;
+    ld_ready <= rst_n & (rst | room_next);
   end
 
   assign accept = ld_valid & ld_ready;
diff --git a/rtl/lsq_output_buffer.sv b/rtl/lsq_output_buffer.sv
index cd461c8..0fc6e70 100644
--- a/rtl/lsq_output_buffer.sv
+++ b/rtl/lsq_output_buffer.sv
@@ -151,9 +151,9 @@ module lsq_output_buffer #(
 
   always_ff @(posedge clk) begin
     if (load_out)
-      out_valid <= rst_n & source_present & source_alive;
+      out_valid <= rst_n & ~rst & source_present & source_alive;
     else
-      out_valid <= rst_n & ~out_kill;
+      out_valid <= rst_n & ~rst & ~out_kill;
   end
 
 endmodule
diff --git a/rtl/lsq_violation_check.sv b/rtl/lsq_violation_check.sv
index 8d5d879..2fa47b0 100644
--- a/rtl/lsq_violation_check.sv
+++ b/rtl/lsq_violation_check.sv
@@ -269,7 +269,7 @@ module lsq_violation_check
   end
 
   always_ff @(posedge clk) begin
-    flush_valid <= rst_n & pending_next & ~train_pending_next;
+    flush_valid <= rst_n & ~rst & pending_next & ~train_pending_next;
   end
 
   assign held_valid = held;
