--- a/tb/tcs_tb_pkg.sv
+++ b/tb/tcs_tb_pkg.sv
@@ -130,6 +130,11 @@
     return int'(cal[47:44]);
   endfunction
 
+  function automatic bit cal_masked(bit [63:0] cal);
+    return cal[48];
+  endfunction
+
+  // Bit 48 is the trigger mask, which a test sets itself, so every spare pattern leaves it clear
   function automatic bit [63:0] make_cal(int pedestal, int adc_gain, int tot_gain, int threshold,
                                          int cell_number, int spare);
     bit [63:0] cal;
@@ -139,6 +144,7 @@
     cal[43:34] = threshold[9:0];
     cal[47:44] = cell_number[3:0];
     cal[63:48] = spare[15:0];
+    cal[48] = 1'b0;
     return cal;
   endfunction
 
@@ -425,6 +431,7 @@
     int energy;
     int corrected;
     int cell_number;
+    bit masked;
     int waiting;
   endclass
 
@@ -1057,6 +1064,7 @@
         granted[i].corrected = int'(corrected);
         granted[i].energy = energy_of(int'(corrected), cal);
         granted[i].cell_number = cal_cell(cal);
+        granted[i].masked = cal_masked(cal);
         hist[channel][0] = int'(corrected);
         for (int k = 1; k < 8; k++)
           hist[channel][k] = aligned[k];
@@ -1155,7 +1163,8 @@
               banks[target].marker[entry.port] = 1;
             else begin
               banks[target].count[entry.port]++;
-              banks[target].sum[entry.cell_number] += entry.energy;
+              if (!entry.masked)
+                banks[target].sum[entry.cell_number] += entry.energy;
             end
             if (entry.t_pin > banks[target].last_input) begin
               banks[target].last_input = entry.t_pin;
--- a/tb/tcs_tb_bench.sv
+++ b/tb/tcs_tb_bench.sv
@@ -971,6 +971,7 @@
         "control": return 2.0e6;
         "arith": return 2.0e6;
         "vectors": return 2.0e7;
+        "mask": return 2.0e6;
         default: return 1.0e6;
       endcase
     endfunction
@@ -986,6 +987,7 @@
         "control": test_control();
         "arith": test_arith();
         "vectors": test_vectors();
+        "mask": test_mask();
         default: fail($sformatf("unknown test '%s'", name));
       endcase
     endtask
@@ -1398,6 +1400,122 @@
                      checked));
     endtask
 
+    // Set or clear the trigger mask of some channels, keeping the rest of their cal words
+    static task write_masks(int channels[$], bit mask);
+      int memories[$];
+      int words[$];
+      bit [63:0] values[$];
+      bit [63:0] value;
+      foreach (channels[i]) begin
+        value = mem_shadow[MEM_CAL][channels[i]];
+        value[48] = mask;
+        memories.push_back(MEM_CAL);
+        words.push_back(channels[i]);
+        values.push_back(value);
+      end
+      mem_write_list(memories, words, values);
+    endtask
+
+    // Trigger mask: single channels and a whole cell left out of the sums, with a lost frame
+    static task test_mask();
+      int slots;
+      int samples[16];
+      int crossing;
+      int lost_slot;
+      int whole_cell;
+      int masked[$];
+      int cell_channels[$];
+      int zero_words;
+      int live_words;
+      bit [63:0] readback;
+      bit [31:0] expected;
+      slots = 14;
+      lost_slot = 6;
+      profile = 0;
+      configure_full();
+      set_phases(0.0, 1.7, 3.1, 0.9);
+
+      // Mask channels 5 and 42 alone, and every channel of one cell
+      whole_cell = 6 + random_below(10);
+      masked = '{5, 42};
+      for (int channel = 0; channel < CHANNELS; channel++)
+        if (mixed_cell(channel) == whole_cell) begin
+          masked.push_back(channel);
+          cell_channels.push_back(channel);
+        end
+      check(mixed_cell(5) != whole_cell && mixed_cell(42) != whole_cell && cell_channels.size() == 4,
+            "mask: bench plan, the single channels lie in the masked cell");
+      note($sformatf("mask: channels 5 and 42 and cell %0d (channels %p) masked", whole_cell, cell_channels));
+      write_masks(masked, 1);
+      foreach (masked[i]) begin
+        mem_read(MEM_CAL, masked[i], readback);
+        check(readback == mem_shadow[MEM_CAL][masked[i]] && readback[48],
+              $sformatf("mask: cal word %0d reads %016h, expected %016h", masked[i], readback,
+                        mem_shadow[MEM_CAL][masked[i]]));
+      end
+
+      // Port 2 loses one frame, so that a marker passes beside its masked channels
+      session_start("mask");
+      grid_after_start(1000.0);
+      for (int slot = 0; slot < slots; slot++)
+        for (int p = 0; p < PORTS; p++) begin
+          random_frame(p, samples);
+          if (p == 2 && slot == lost_slot)
+            continue;
+          schedule_frame(p, slot, crossing_base + slot, samples);
+        end
+      wait_traffic_done();
+      #(3.0 * crossing_ns);
+      session_halt();
+      check_clean(3, lost_slot - 1, "mask");
+      check_clean(lost_slot + 1, slots - 1, "mask");
+      check_counters("mask");
+
+      // Check the whole masked cell at the pins and in the model
+      zero_words = 0;
+      foreach (last_received[r])
+        if (!last_received[r].cut) begin
+          check(word_code(last_received[r].bits, whole_cell) == 0,
+                $sformatf("mask: cell %0d reads code %0d with all its channels masked", whole_cell,
+                          word_code(last_received[r].bits, whole_cell)));
+          zero_words++;
+        end
+      foreach (last_matched[i])
+        check(last_matched[i].sum[whole_cell] == 0,
+              $sformatf("mask: the model sums %0d into masked cell %0d", last_matched[i].sum[whole_cell],
+                        whole_cell));
+      check(zero_words >= slots - 4, $sformatf("mask: only %0d whole words to judge", zero_words));
+
+      // Read back the masked channels' history, which the correction keeps writing
+      quiet_begin();
+      foreach (masked[i]) begin
+        check(last_result.hist_known[masked[i]], $sformatf("mask: history of channel %0d is not determinate",
+                                                            masked[i]));
+        mem_read(MEM_HIST0, masked[i], readback);
+        expected = {last_result.hist_value[masked[i]][1][15:0], last_result.hist_value[masked[i]][0][15:0]};
+        check(expected != 0, $sformatf("mask: the model leaves channel %0d without history", masked[i]));
+        check(readback == {32'h0, expected},
+              $sformatf("mask: hist0 word %0d reads %016h, expected %08h", masked[i], readback, expected));
+      end
+      note($sformatf("mask: history of %0d masked channels read back", masked.size()));
+
+      // Clear the masks and see the cell count again
+      write_masks(masked, 0);
+      session_start("mask cleared");
+      grid_after_start(1000.0);
+      plan_slots(0, 8, 15);
+      wait_traffic_done();
+      #(3.0 * crossing_ns);
+      session_halt();
+      check_clean(3, 7, "mask cleared");
+      live_words = 0;
+      foreach (last_received[r])
+        if (!last_received[r].cut && word_code(last_received[r].bits, whole_cell) != 0)
+          live_words++;
+      check(live_words > 0, $sformatf("mask cleared: cell %0d stays at code 0", whole_cell));
+      note($sformatf("mask cleared: cell %0d is non-zero in %0d words", whole_cell, live_words));
+    endtask
+
     static task test_frames();
       int samples[16];
       int slots;
