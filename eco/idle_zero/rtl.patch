diff --git a/rtl/out_stage.sv b/rtl/out_stage.sv
index 3da5268..d94d9dc 100644
--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -206,10 +206,14 @@ module out_stage #(
     end
   end
 
+  // Zero the samples while idle
   always_ff @(posedge clk_ao) begin
     if (pop) begin
       dfe_i <= skid_i[0];
       dfe_q <= skid_q[0];
+    end else begin
+      dfe_i <= '0;
+      dfe_q <= '0;
     end
   end
 
