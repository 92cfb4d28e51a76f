--- a/rtl/tcs_correction.sv
+++ b/rtl/tcs_correction.sv
@@ -769,7 +769,7 @@
     if (!rst_n) begin
       masked_seen <= 1'b0;
     end else begin
-      masked_seen <= !history_reset && (masked_seen || (cal_accumulate && static_read[2][48]));
+      masked_seen <= !history_reset && cal_accumulate && static_read[2][48];
     end
   end
 
