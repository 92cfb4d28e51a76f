--- a/rtl/tcs_correction.sv
+++ b/rtl/tcs_correction.sv
@@ -741,6 +741,7 @@
   assign tot_rows[1] = g_tot_level[TOT_LEVELS].rows[1];
 
   // A3: register the partial sums, the ADC range and the taps that the write-back zeroes
+  // Bit 48 of the cal word masks the channel out of its cell sum and nothing else.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s3_valid <= 1'b0;
@@ -753,7 +754,7 @@
     end else begin
       s3_valid <= s2_valid;
       s3_marker <= s2_marker;
-      s3_accumulate <= cal_accumulate;
+      s3_accumulate <= cal_accumulate && !static_read[2][48];
       s3_channel <= s2_channel;
       s3_crossing <= s2_crossing;
       s3_cell <= static_read[2][47:44];
