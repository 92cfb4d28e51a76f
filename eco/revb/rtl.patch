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
@@ -339,7 +340,8 @@
     .corr_crossing  (corr_crossing),
     .corr_cell      (corr_cell),
     .corr_adc_gain  (corr_adc_gain),
-    .corr_sample    (corr_sample)
+    .corr_sample    (corr_sample),
+    .masked_seen    (masked_seen)
   );
 
   // Linearization
@@ -461,6 +463,7 @@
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
@@ -172,7 +173,14 @@
   end
 
   // Clock the answer's data only for a new command
-  assign answer_next = command_read && !refuse ? read_value : '0;
+  // The masked-sample bit is set beside the frozen answer, which is kept as a net, so that the
+  // metal-only patch finds the frozen answer in the layout and adds only the bit's term.
+  (* keep *) logic [15:0] frozen_answer;
+  logic               masked_answer;
+
+  assign frozen_answer = command_read && !refuse ? read_value : '0;
+  assign masked_answer = command_read && !refuse && command_address == ADDRESS_STATUS && masked_seen;
+  assign answer_next = frozen_answer | {12'd0, masked_answer, 3'd0};
 
   for (genvar low = 0; low < 16; low += GATE_PINS) begin : g_answer_data
     logic data_clock;
