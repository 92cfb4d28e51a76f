--- a/rtl/tcs_correction.sv
+++ b/rtl/tcs_correction.sv
@@ -767,10 +767,6 @@
   // Flag a sample that the mask leaves out, until the next start
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      masked_seen <= 1'b0;
-    end else begin
-      masked_seen <= !history_reset && (masked_seen || (cal_accumulate && static_read[2][48]));
-    end
+  always_ff @(posedge clk) begin
+    masked_seen <= !history_reset && (masked_seen || (cal_accumulate && static_read[2][48]));
   end
 
   // A3: clock the data only when an entry arrives
