diff --git a/model/readout.py b/model/readout.py
index f13555a..2a5a271 100644
--- a/model/readout.py
+++ b/model/readout.py
@@ -49,5 +49,9 @@ def readout_words(accumulator, registers):
     return words
 
 
-def status_data(sweep_count, overrun, channels):
-    return sweep_count | (overrun << 16) | (passes(channels) << 17)
+def mask_failed(words):
+    return int(any(kind == MASK_RESULT and (data >> 39) & 1 for kind, data in words))
+
+
+def status_data(sweep_count, overrun, channels, failed):
+    return sweep_count | (overrun << 16) | (passes(channels) << 17) | (failed << 21)
diff --git a/model/test_model.py b/model/test_model.py
index ce0e406..d81badc 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@ import unittest
 import fft
 import readout
 import top
-from generate_cases import (CASES, CASES_FOLDER, CHANNELS, CLEAR, CONTROL, NOISE_FLOOR, SEGMENT, STATUS, Stimulus,
-                            frames, pack)
+from generate_cases import (CASES, CASES_FOLDER, CHANNELS, CLEAR, CONTROL, NOISE_FLOOR, REGIONS, SEGMENT, STATUS,
+                            Stimulus, frames, pack)
 from pfb import PolyphaseFilter
 from power import bin_power
 from sequencer import AmbiguousTiming, Registers, SegmentEntry
@@ -138,6 +138,32 @@ class Readout(unittest.TestCase):
         self.assertEqual(readout.region_result(values, 5, 4, 0, 0), (0, 1))
         self.assertEqual(readout.region_result(values, 0, 1023, 0xFFFF, 31), ((1 << 31) + 1, 0))
 
+    def test_mask_failed(self):
+        registers = Registers()
+        registers.outputs = 0
+        registers.regions = 0x85
+        registers.region_end[0] = 1023
+        registers.region_mantissa[0] = 1
+        registers.region_exponent[0] = 20
+        registers.region_start[2] = 9
+        registers.region_end[2] = 1023
+        registers.region_mantissa[2] = 1
+        registers.region_start[7] = 8
+        registers.region_end[7] = 8
+        registers.region_mantissa[7] = 5
+        accumulator = [0] * 1024
+        accumulator[8] = 5
+        # Only the last region fails, at its limit.
+        words = readout.readout_words(accumulator, registers)
+        self.assertEqual([(data >> 39) & 1 for kind, data in words if kind == readout.MASK_RESULT], [0, 0, 1])
+        self.assertEqual(readout.mask_failed(words), 1)
+        registers.region_mantissa[7] = 6
+        self.assertEqual(readout.mask_failed(readout.readout_words(accumulator, registers)), 0)
+        registers.regions = 0
+        self.assertEqual(readout.mask_failed(readout.readout_words(accumulator, registers)), 0)
+        self.assertEqual(readout.status_data(3, 1, 0, 1), 3 | (1 << 16) | (1 << 17) | (1 << 21))
+        self.assertEqual(readout.status_data(3, 1, 5, 0), 3 | (1 << 16) | (3 << 17))
+
 
 class SweepTimeline(unittest.TestCase):
     def sweep(self, marker_branch_samples, second_samples):
@@ -184,6 +210,22 @@ class SweepTimeline(unittest.TestCase):
             top.run(stimulus.events)
 
 
+class StatusFlag(unittest.TestCase):
+    def test_flag_of_each_readout(self):
+        stimulus = Stimulus()
+        stimulus.region(0, 0, 1023, 0, 0)
+        stimulus.region(1, 0, 1023, 1, 0)
+        for number, regions in enumerate((0x01, 0x00, 0x02, 0x03, 0x02)):
+            stimulus.config(CONTROL, REGIONS, regions, not_before=stimulus.idle_after_sweep() if number else None)
+            stimulus.trigger()
+            stimulus.end_sweep()
+        result = top.run(stimulus.events)
+        status = [word for word in result.readout if word >> 48 == readout.STATUS]
+        self.assertEqual([word & 0xFFFF for word in status], [1, 2, 3, 4, 5])
+        self.assertEqual([(word >> 21) & 1 for word in status], [1, 0, 0, 1, 0])
+        self.assertEqual([word & ~(1 << 21) & 0xFFFFFFFFFFFF for word in status], [(1 << 17) | n for n in range(1, 6)])
+
+
 def status_reads(result):
     """(state, overrun) of every STATUS read-back word."""
     return [(word & 7, (word >> 3) & 1) for word in result.readback if (word >> 16) & 0xFFFF == 4]
diff --git a/model/top.py b/model/top.py
index aadb507..a41ad30 100644
--- a/model/top.py
+++ b/model/top.py
@@ -3,7 +3,7 @@ import sys
 import fft
 from pfb import PolyphaseFilter, split_sample
 from power import bin_power
-from readout import STATUS, readout_words, status_data
+from readout import STATUS, mask_failed, readout_words, status_data
 from sequencer import AmbiguousTiming, Event, Registers, Sequencer
 from stitch import Trace
 
@@ -26,6 +26,7 @@ class Datapath:
         self.bins = []
         self.readout = []
         self.readback = []
+        self.mask_failed = 0
 
     # Tokens and frames
     def sample(self, data):
@@ -91,13 +92,15 @@ class Datapath:
             self.token((0, 0), "pad")
         for _ in range(512):
             self.token((0, 0), "flush")
-        self.readout += readout_words(self.trace.accumulator, self.registers)
+        words = readout_words(self.trace.accumulator, self.registers)
+        self.mask_failed = mask_failed(words)
+        self.readout += words
         self.trace.clear()
         return pads
 
     # East words
     def status_word(self, sweep_count, overrun):
-        self.readout.append((STATUS, status_data(sweep_count, overrun, self.registers.channels)))
+        self.readout.append((STATUS, status_data(sweep_count, overrun, self.registers.channels, self.mask_failed)))
 
     def readback_word(self, space, address, value):
         self.readback.append(value | (address << 16) | (space << 28))
