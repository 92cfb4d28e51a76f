--- a/model/tcs_model.py
+++ b/model/tcs_model.py
@@ -112,6 +112,11 @@
             spare=(word >> 48) & 0xFFFF,
         )
 
+    # The trigger mask is the lowest spare bit, bit 48 of the word
+    @property
+    def masked(self):
+        return bool(self.spare & 1)
+
     def word(self):
         fields = ((self.pedestal, 0, 10), (self.adc_gain, 10, 12), (self.tot_gain, 22, 12),
                   (self.threshold, 34, 10), (self.cell, 44, 4), (self.spare, 48, 16))
@@ -230,6 +235,7 @@
     fresh: bool = False
     energies: list = dataclasses.field(default_factory=list)
     cells: list = dataclasses.field(default_factory=list)
+    masked: list = dataclasses.field(default_factory=list)
     windows: list = dataclasses.field(default_factory=list)
 
     def arrivals(self):
@@ -468,7 +474,8 @@
                 if when[1] >= close[0]:
                     reasons.append(f"port {port} races the close")
             if entry.kind == "frame":
-                sums[entry.cells[index]] += entry.energies[index]
+                if not entry.masked[index]:
+                    sums[entry.cells[index]] += entry.energies[index]
                 delivered[port] += 1
 
     # Drop counted ports that missed the deadline
@@ -646,6 +653,7 @@
                     corrected = channel.process(entry.crossing, adc, tot, entry.fresh, taps)
                     entry.energies.append(energy(corrected, channel.calibration.adc_gain))
                     entry.cells.append(channel.calibration.cell)
+                    entry.masked.append(channel.calibration.masked)
             entries.append(entry)
 
     reference_port = case.registers.get(REGISTER_CONFIG, 0) & 3
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -489,7 +489,42 @@
     return builder
 
 
-CASES = [workload_case, tot_undershoot_case, cell_sums_case, lost_frames_case, late_losses_case]
+def mask_case():
+    builder = Builder("mask", 5, [
+        "Workload traffic with the trigger mask (cal bit 48) set on channels 5 and 42 and on",
+        "the four channels of cell 9, which must read 0 in every word. Channel 30 has every",
+        "other spare bit set and stays counted. Port 1 loses the frame of slot 7, so its",
+        "marker closes crossing 7 INCOMPLETE beside the masked channels.",
+    ])
+    rng = builder.rng
+    whole_cell = 9
+    whole_channels = (9, 20, 47, 58)
+    builder.calibrations = [random_calibration(rng) for _ in range(model.CHANNELS)]
+    for channel, calibration in enumerate(builder.calibrations):
+        if channel in whole_channels:
+            builder.calibrations[channel] = dataclasses.replace(calibration, cell=whole_cell, spare=1)
+        elif calibration.cell == whole_cell:
+            builder.calibrations[channel] = dataclasses.replace(calibration, cell=whole_cell + 1)
+    builder.calibrations[5] = dataclasses.replace(builder.calibrations[5], cell=5, spare=0x0001)
+    builder.calibrations[42] = dataclasses.replace(builder.calibrations[42], cell=4, spare=0xA5A5)
+    builder.calibrations[30] = dataclasses.replace(builder.calibrations[30], cell=4, spare=0xFFFE)
+    for channel in (5, 30, 47):
+        builder.coefficients[channel] = random_coefficients(rng)
+
+    base = 100
+    lost = {(1, 7)}
+    builder.add_start(base, 0)
+    for slot in range(1, 14):
+        for port in range(model.PORTS):
+            if (port, slot) in lost or not builder.sends(port, slot):
+                continue
+            samples = [workload_sample(rng, builder.calibrations[channel_of(port, index)])
+                       for index in range(model.CHANNELS_PER_PORT)]
+            builder.add_frame(port, slot, base + slot, samples)
+    return builder
+
+
+CASES = [workload_case, tot_undershoot_case, cell_sums_case, lost_frames_case, late_losses_case, mask_case]
 
 
 def generate(folder, taps=model.TAPS):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -44,6 +44,10 @@
         self.assertEqual(calibration.word(), 0xBEEFDAA848EAF155)
         self.assertEqual(model.Calibration.from_word(0xBEEFDAA848EAF155), calibration)
 
+    def test_mask_bit(self):
+        self.assertTrue(model.Calibration.from_word(1 << 48).masked)
+        self.assertFalse(model.Calibration.from_word(0xFFFE << 48).masked)
+
     def test_coefficient_layout(self):
         words = model.coefficient_words([1, -1, 32767, -32768, 0, 0, 0, 2])
         self.assertEqual(words, [0x80007FFFFFFF0001, 0x0002000000000000])
@@ -252,11 +256,12 @@
 
 
 class SummerTest(unittest.TestCase):
-    def run_ports(self, lost):
+    def run_ports(self, lost, masked=()):
         # Port p sends p + 1 counts on every channel, one channel of each port per cell.
         case = model.Case()
         for channel in range(model.CHANNELS):
-            calibration = model.Calibration(pedestal=100, adc_gain=256, threshold=1000, cell=channel % 16)
+            calibration = model.Calibration(pedestal=100, adc_gain=256, threshold=1000, cell=channel % 16,
+                                            spare=int(channel in masked))
             case.memories[(model.MEMORY_CAL, channel)] = calibration.word()
         for port in range(model.PORTS):
             first = 0 if port == 0 else 1
@@ -275,6 +280,20 @@
             self.assertEqual((word.incomplete, word.deadline), (incomplete, deadline), f"slot {slot}")
             self.assertEqual(word.sums, [total] * 16, f"slot {slot}")
 
+    def test_masked_channels(self):
+        # Cell 3 loses all four channels and cell 5 its port-0 channel, with flags unchanged
+        words = self.run_ports({(1, 5)}, masked={3, 19, 35, 51, 5})
+        full = self.run_ports({(1, 5)})
+        for slot in (4, 5, 6):
+            word = words[slot]
+            self.assertTrue(word.determinate, f"slot {slot}: {word.reason}")
+            self.assertEqual((word.incomplete, word.deadline), (full[slot].incomplete, full[slot].deadline))
+            expected = list(full[slot].sums)
+            expected[3] = 0
+            expected[5] -= 1
+            self.assertEqual(word.sums, expected, f"slot {slot}")
+            self.assertEqual(word.codes[3], 0)
+
     def test_start_words_not_checked(self):
         words = self.run_ports(set())
         self.assertFalse(words[2].determinate)
