--- a/tb/tcs_tb_bench.sv
+++ b/tb/tcs_tb_bench.sv
@@ -98,6 +98,13 @@
   int vec_expect_slot[$];
   bit [119:0] vec_expect_word[$];
 
+  // STATUS.MASKED: the value known between sessions (-1 unknown), and the reads of a session
+  int masked_state = 0;
+  real status_times[$];
+  int status_masked[$];
+  int masked_zero_checks = 0;
+  int masked_one_checks = 0;
+
   function automatic void init_settings();
     dig_period[0] = 10.000;
     dig_period[1] = 10.013;
@@ -156,6 +163,10 @@
           if ((data & 1) && !run_state) begin
             t_clear_from = t_last_edge;
             refused_expected = 0;
+            masked_state = 0;
+            for (int c = 0; c < CHANNELS; c++)
+              if (cal_masked(mem_shadow[MEM_CAL][c]))
+                masked_state = -1;
             for (int m = 0; m < 4; m++)
               for (int w = 0; w < CHANNELS; w++) begin
                 mem_shadow[m][w] = '0;
@@ -257,9 +268,20 @@
         REG_MEM_CMD: expected_data = 0;
         REG_STATUS: begin
           data_known = 0;
-          assert ((read_data & 'hF008) == 0 && (read_data & 1) == running_before && (read_data & 4) != 0)
+          assert ((read_data & 'hF000) == 0 && (read_data & 1) == running_before && (read_data & 4) != 0)
             else fail($sformatf("spi: STATUS %04h, expected RUNNING %0d, READY 1 and unused bits 0",
                                 read_data, running_before));
+          if (logging && session != null && session.t_start > 0.0) begin
+            status_times.push_back(t_command);
+            status_masked.push_back((read_data >> 3) & 1);
+          end else if (masked_state >= 0) begin
+            if (masked_state == 1)
+              masked_one_checks++;
+            else
+              masked_zero_checks++;
+            assert (((read_data >> 3) & 1) == masked_state)
+              else fail($sformatf("spi: STATUS %04h, expected MASKED %0d", read_data, masked_state));
+          end
           assert ((read_data & 2) == 0)
             else fail($sformatf("spi: STATUS %04h shows CLEARING over 1 us after the last clear began", read_data));
         end
@@ -417,6 +439,8 @@
         session.coef1[c] = mem_shadow[MEM_COEF1][c];
       end
       clear_logs();
+      status_times.delete();
+      status_masked.delete();
       logging = 1;
       session.t_begin = $realtime;
     endtask
@@ -487,6 +511,7 @@
       result = evaluate_session(session);
       last_result = result;
       sessions_run++;
+      check_masked_reads(result);
       while (consumed_words < link_words.size()) begin
         if (link_words[consumed_words].t_first >= session.t_start - 1.0 &&
             link_words[consumed_words].t_first <= session.t_end + 100.0 * tc)
@@ -615,6 +640,39 @@
         dump_last_session();
     endfunction
 
+    // STATUS.MASKED of the session's reads, against the first masked grant of every reading
+    // The answer is taken two to four cycles after the command's last edge, so a read within a
+    // few cycles of the set is not judged.
+    static function void check_masked_reads(session_result_c result);
+      real t_set_min;
+      real t_set_max;
+      int expected;
+      t_set_min = 1.0e12;
+      t_set_max = 1.0e12;
+      if (result.masked_runs > 0)
+        t_set_min = session.clk_start + tc / 2.0 + tc * real'(result.masked_first_min + 3);
+      if (result.masked_runs == VARIANTS)
+        t_set_max = session.clk_start + tc / 2.0 + tc * real'(result.masked_first_max + 3);
+      foreach (status_times[i]) begin
+        if (status_times[i] + 6.0 * tc < t_set_min)
+          expected = 0;
+        else if (status_times[i] - 2.0 * tc > t_set_max)
+          expected = 1;
+        else
+          continue;
+        if (expected == 1)
+          masked_one_checks++;
+        else
+          masked_zero_checks++;
+        judge(status_masked[i] == expected,
+              $sformatf("session '%s': STATUS read at %.1f ns shows MASKED %0d, expected %0d", session.name,
+                        status_times[i], status_masked[i], expected));
+      end
+      status_times.delete();
+      status_masked.delete();
+      masked_state = result.masked_runs == VARIANTS ? 1 : (result.masked_runs == 0 ? 0 : -1);
+    endfunction
+
     // Print the words of the last session beside the model
     static function void dump_last_session();
       foreach (last_received[r])
@@ -839,6 +897,7 @@
         session_evaluate();
       end
       session = null;
+      masked_state = 0;
       if (wait_ready)
         wait_until(t_rst_rise + 1000.0);
     endtask
@@ -972,6 +1031,7 @@
         "arith": return 2.0e6;
         "vectors": return 2.0e7;
         "mask": return 2.0e6;
+        "masked": return 2.0e6;
         default: return 1.0e6;
       endcase
     endfunction
@@ -988,6 +1048,7 @@
         "arith": test_arith();
         "vectors": test_vectors();
         "mask": test_mask();
+        "masked": test_masked();
         default: fail($sformatf("unknown test '%s'", name));
       endcase
     endtask
@@ -1516,6 +1577,94 @@
       note($sformatf("mask cleared: cell %0d is non-zero in %0d words", whole_cell, live_words));
     endtask
 
+    // Read STATUS back to back until a time, while the sequence's traffic runs
+    static task read_status_until(real t_end);
+      int value;
+      while ($realtime < t_end)
+        reg_read(REG_STATUS, value);
+    endtask
+
+    // One session of the masked-status test, port 'late' sending from slot 'late_slot' on
+    // With halt at 0 the session is left running after the reads, which end at slot 'slots' / 2.
+    static task masked_session(string name, int slots, int late, int late_slot, int port_reset_bits,
+                               bit halt = 1);
+      int samples[16];
+      session_start(name, port_reset_bits);
+      grid_after_start(1000.0);
+      for (int slot = 0; slot < slots; slot++)
+        for (int p = 0; p < PORTS; p++) begin
+          random_frame(p, samples);
+          if (p == late && slot < late_slot)
+            continue;
+          schedule_frame(p, slot, crossing_base + slot, samples);
+        end
+      if (!halt) begin
+        read_status_until(slot_time(slots / 2, 0));
+        return;
+      end
+      read_status_until(slot_time(slots, 0));
+      wait_traffic_done();
+      #(3.0 * crossing_ns);
+      session_halt();
+    endtask
+
+    // Check that a part of the test judged enough STATUS reads of each value
+    static function void masked_reads_seen(string label, int zeros, int ones, int zero_base, int one_base);
+      check(masked_zero_checks - zero_base >= zeros && masked_one_checks - one_base >= ones,
+            $sformatf("%s: %0d reads of MASKED 0 and %0d of MASKED 1 judged, expected at least %0d and %0d",
+                      label, masked_zero_checks - zero_base, masked_one_checks - one_base, zeros, ones));
+      note($sformatf("%s: %0d reads of MASKED 0 and %0d of MASKED 1 judged", label, masked_zero_checks - zero_base,
+                     masked_one_checks - one_base));
+    endfunction
+
+    // Masked-sample status: unmasked, one masked channel, its port held in reset, start and rst_n
+    static task test_masked();
+      int masked[$];
+      int value;
+      int zero_base;
+      int one_base;
+      profile = 1;
+      configure_light();
+      set_phases(0.0, 1.7, 3.1, 0.9);
+
+      // Keep the bit at 0 over a sustained run without masks
+      zero_base = masked_zero_checks;
+      one_base = masked_one_checks;
+      masked_session("masked none", 12, 0, 0, 0);
+      check_clean(3, 11, "masked none");
+      reg_read(REG_STATUS, value);
+      masked_reads_seen("masked none", 3, 0, zero_base, one_base);
+
+      // Mask one channel of port 2, which joins late, so that reads fall before and after its first sample
+      masked = '{16 * 2 + light_index[1]};
+      note($sformatf("masked: channel %0d masked, port 2 sends from slot 10", masked[0]));
+      write_masks(masked, 1);
+      zero_base = masked_zero_checks;
+      one_base = masked_one_checks;
+      masked_session("masked late port", 24, 2, 10, 0);
+      check_counters("masked late port");
+      reg_read(REG_STATUS, value);
+      masked_reads_seen("masked late port", 2, 3, zero_base, one_base);
+
+      // Hold the masked channel's port in reset for a whole run; the start clears the bit
+      zero_base = masked_zero_checks;
+      one_base = masked_one_checks;
+      masked_session("masked port held", 10, 2, 0, 4);
+      reg_read(REG_STATUS, value);
+      masked_reads_seen("masked port held", 3, 0, zero_base, one_base);
+
+      // Set the bit again, then reset the chip in mid-traffic and read in the first transfer allowed
+      zero_base = masked_zero_checks;
+      one_base = masked_one_checks;
+      masked_session("masked reset", 32, 2, 3, 0, 0);
+      chip_reset(200.0, 0);
+      wait_until(t_rst_rise + 1000.0);
+      note("masked: first transfer 1 us after rst_n rises");
+      reg_read(REG_STATUS, value);
+      masked_reads_seen("masked reset", 2, 2, zero_base, one_base);
+      check_after_reset("masked reset", 0);
+    endtask
+
     static task test_frames();
       int samples[16];
       int slots;
--- a/tb/tcs_tb_pkg.sv
+++ b/tb/tcs_tb_pkg.sv
@@ -1384,6 +1384,9 @@
     bit hist_known[CHANNELS];
     int hist_value[CHANNELS][8];
     int hist_grant_max[CHANNELS];
+    int masked_first_min;
+    int masked_first_max;
+    int masked_runs;
   endclass
 
   function automatic session_result_c evaluate_session(session_c s);
@@ -1406,6 +1409,9 @@
     end
     result.eligible_and = 15;
     result.eligible_or = 0;
+    result.masked_first_min = 1 << 30;
+    result.masked_first_max = -1;
+    result.masked_runs = 0;
     for (int c = 0; c < CHANNELS; c++) begin
       result.hist_known[c] = 1;
       result.hist_grant_max[c] = -1000000;
@@ -1437,6 +1443,17 @@
       end
       result.eligible_and &= run.eligible_final;
       result.eligible_or |= run.eligible_final;
+
+      // First grant of a masked sample, which sets STATUS.MASKED three cycles later
+      foreach (run.granted[g])
+        if (!run.granted[g].marker && run.granted[g].masked) begin
+          result.masked_runs++;
+          if (run.granted[g].grant < result.masked_first_min)
+            result.masked_first_min = run.granted[g].grant;
+          if (run.granted[g].grant > result.masked_first_max)
+            result.masked_first_max = run.granted[g].grant;
+          break;
+        end
       for (int c = 0; c < CHANNELS; c++) begin
         if (i == 0) begin
           for (int k = 0; k < 8; k++)
