--- a/model/tcs_model.py
+++ b/model/tcs_model.py
@@ -660,6 +660,26 @@
     return summer(entries, reference_port)
 
 
+def masked_since(case):
+    # Earliest pin time of a masked channel's sample that a receiver passes, or None
+    # Every sample passed is granted and meets the mask at A2, whatever the summer does with it.
+    first = None
+    for port in range(PORTS):
+        masked = [Calibration.from_word(case.memories.get((MEMORY_CAL, CHANNELS_PER_PORT * port + index), 0)).masked
+                  for index in range(CHANNELS_PER_PORT)]
+        if not any(masked):
+            continue
+        frames = {slot: value for (p, slot), value in case.frames.items() if p == port}
+        for entry in receive(port, frames, case.phases[port]):
+            if entry.kind != "frame":
+                continue
+            times = [when for index, when in enumerate(entry.arrivals()) if masked[index]]
+            if first is None or times[0] < first:
+                first = times[0]
+            break
+    return first
+
+
 def read_case(path):
     case = Case()
     state = "setup"
@@ -718,6 +738,7 @@
     case = read_case(path)
     words = run(case, taps)
     print(f"  MARKER_COUNT {case_markers(case)} at the end")
+    print(f"  STATUS.MASKED {int(masked_since(case) is not None)} at the end")
     determinate = [(w.slot, w.value) for w in words if w.determinate]
     for word in words:
         status = "checked" if word.determinate else f"not checked ({word.reason})"
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -294,6 +294,25 @@
             self.assertEqual(word.sums, expected, f"slot {slot}")
             self.assertEqual(word.codes[3], 0)
 
+    def test_masked_status(self):
+        # Port 0 locks on slots 0 and 1 and passes slot 1 first; port 1 sends no pair to lock on
+        case = model.Case()
+        for channel in (5, 18):
+            case.memories[(model.MEMORY_CAL, channel)] = model.Calibration(cell=1, spare=1).word()
+        case.frames[(1, 3)] = (3, model.pack_frame([(101, 0)] * 16))
+        case.frames[(1, 5)] = (5, model.pack_frame([(101, 0)] * 16))
+        self.assertIsNone(model.masked_since(case))
+        for slot in range(4):
+            case.frames[(0, slot)] = (slot, model.pack_frame([(100, 0)] * 16))
+        first = model.Entry(0, 1, 1, "frame", model.SLOT_NS).arrivals()[5]
+        self.assertEqual(model.masked_since(case), first)
+
+    def test_masked_status_without_mask(self):
+        case = model.Case()
+        for slot in range(4):
+            case.frames[(0, slot)] = (slot, model.pack_frame([(100, 0)] * 16))
+        self.assertIsNone(model.masked_since(case))
+
     def test_start_words_not_checked(self):
         words = self.run_ports(set())
         self.assertFalse(words[2].determinate)
