--- a/rtl/tcs_core.sv
+++ b/rtl/tcs_core.sv
@@ -32,6 +32,7 @@
   logic [3:0]  port_reset;
   logic [1:0]  ref_port;
   logic        history_reset;
+  logic        masked_seen;
   logic        restart;
   logic        memory_clear;
   logic        clearing;
@@ -335,7 +336,8 @@
     .corr_crossing  (corr_crossing),
     .corr_cell      (corr_cell),
     .corr_adc_gain  (corr_adc_gain),
-    .corr_sample    (corr_sample)
+    .corr_sample    (corr_sample),
+    .masked_seen    (masked_seen)
   );
 
   // Linearization
@@ -456,6 +458,7 @@
     .restart           (restart),
     .memory_clear      (memory_clear),
     .clearing          (clearing),
+    .masked_seen       (masked_seen),
     .mem_request       (mem_request),
     .mem_write         (mem_write),
     .mem_select        (mem_select),
--- a/rtl/tcs_correction.sv
+++ b/rtl/tcs_correction.sv
@@ -34,7 +34,9 @@
   output logic [7:0]         corr_crossing,
   output logic [3:0]         corr_cell,
   output logic [11:0]        corr_adc_gain,
-  output logic signed [15:0] corr_sample
+  output logic signed [15:0] corr_sample,
+
+  output logic               masked_seen
 );
 
   // The write-back needs to know which of a(1) to a(7) are zero at every tap count
@@ -762,6 +764,15 @@
     end
   end
 
+  // Flag a sample that the mask leaves out, until the next start
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      masked_seen <= 1'b0;
+    end else begin
+      masked_seen <= !history_reset && (masked_seen || (cal_accumulate && static_read[2][48]));
+    end
+  end
+
   // A3: clock the data only when an entry arrives
   assign adc_linear = signed'({1'b0, adc}) - signed'({1'b0, static_read[2][9:0]});
   assign adc_gain = static_read[2][21:10];
--- a/rtl/tcs_regs.sv
+++ b/rtl/tcs_regs.sv
@@ -22,6 +22,7 @@
   output logic        restart,
   output logic        memory_clear,
   input  logic        clearing,
+  input  logic        masked_seen,
   output logic        mem_request,
   output logic        mem_write,
   output logic [2:0]  mem_select,
@@ -142,7 +143,7 @@
     case (command_address)
       ADDRESS_ID: read_value = CHIP_ID;
       ADDRESS_CONTROL: read_value = {8'd0, port_reset, 3'd0, run};
-      ADDRESS_STATUS: read_value = {4'd0, counted, locked, 1'b0, ready, clearing, run};
+      ADDRESS_STATUS: read_value = {4'd0, counted, locked, masked_seen, ready, clearing, run};
       ADDRESS_CONFIG: read_value = {14'd0, ref_port};
       ADDRESS_MEM_ADDR: read_value = {5'd0, mem_select, 2'd0, mem_word};
       ADDRESS_MEM_DATA0: read_value = staging[15:0];
