diff --git a/tb/nizwa_tx_tb.sv b/tb/nizwa_tx_tb.sv
index 4645f0e..baf12f1 100644
--- a/tb/nizwa_tx_tb.sv
+++ b/tb/nizwa_tx_tb.sv
@@ -55,6 +55,12 @@ module nizwa_tx_tb;
   int          loaded_depth;
   int          next_id;
   logic [167:0] records [RECORDS];
+  realtime     last_rise;
+  realtime     last_reset;
+  bit          reset_seen;
+  int          idle_faults;
+  longint      idle_first_cycle;
+  realtime     idle_first_time;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
@@ -76,6 +82,8 @@ module nizwa_tx_tb;
     held_config = '0;
     loaded_depth = 1024;
     next_id = 1;
+    reset_seen = 1'b0;
+    idle_faults = 0;
     tx_rst_n = 1'b1;
   end
 
@@ -188,6 +196,37 @@ module nizwa_tx_tb;
     end
   end
 
+  // Zero samples while dfe_valid is low
+  // The sample registers have no reset, so from the fall of tx_rst_n to the next rising edge they may still
+  // hold the last sample. That interval is skipped, and every other fault is counted to the end of the run.
+  always @(posedge tx_clk) begin
+    last_rise = $realtime;
+  end
+
+  always @(negedge tx_rst_n) begin
+    last_reset = $realtime;
+    reset_seen = 1'b1;
+  end
+
+  always @(negedge tx_clk) begin
+    if (reset_seen && last_rise > last_reset && dfe_valid !== 1'b1 && (dfe_i !== 12'd0 || dfe_q !== 12'd0)) begin
+      idle_faults++;
+      if (idle_faults == 1) begin
+        idle_first_cycle = cycle;
+        idle_first_time = $realtime;
+        $display("ERROR: cycle %0d: dfe_i %h dfe_q %h with dfe_valid %b at %0.3f ns", cycle, dfe_i, dfe_q,
+                 dfe_valid, $realtime);
+      end
+    end
+  end
+
+  final begin
+    if (idle_faults > 0) begin
+      $display("idle samples: %0d faults, the first at cycle %0d (%0.3f ns)", idle_faults, idle_first_cycle,
+               idle_first_time);
+    end
+  end
+
   // Record fields
   function automatic logic [63:0] record_config(input int record);
     return records[record][167:104];
@@ -439,6 +478,9 @@ module nizwa_tx_tb;
 
   // Finish a run
   task automatic pass();
+    if (idle_faults > 0) begin
+      fail("dfe_i or dfe_q not zero while dfe_valid was low");
+    end
     for (int c = 0; c < 8; c++) begin
       if (u_dfe.pending(c) > 0) begin
         fail($sformatf("channel %0d still expects %0d frames", c, u_dfe.pending(c)));
