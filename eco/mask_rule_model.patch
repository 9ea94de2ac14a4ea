diff --git a/model/readout.py b/model/readout.py
index 2d10427..f13555a 100644
--- a/model/readout.py
+++ b/model/readout.py
@@ -20,7 +20,7 @@ def channel_power(values, start, shift, rrc):
 
 def region_result(values, start, end, mantissa, exponent):
     peak = max(values[start:end + 1]) if start <= end else 0
-    return peak, int(peak > mantissa << exponent)
+    return peak, int(peak >= mantissa << exponent)
 
 
 def readout_words(accumulator, registers):
diff --git a/model/test_model.py b/model/test_model.py
index 794868f..ce0e406 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -121,7 +121,22 @@ class Readout(unittest.TestCase):
         self.assertEqual([kind for kind, _ in words], [2, 2, 3, 3, 2, 2, 2])
         self.assertEqual(words[-1][1], (4 << 44) | ((4096 * 0x8000 + 100 * 0x8000) >> 15))
         self.assertEqual(words[2][1], 4096 | (1 << 39))
-        self.assertEqual(words[3][1], 6 << 36)
+        # The empty region's peak of 0 reaches its limit of 0.
+        self.assertEqual(words[3][1], (6 << 36) | (1 << 39))
+
+    def test_mask_limit_reached(self):
+        values = [0] * 1024
+        values[10] = 40000
+        values[20] = 1 << 31
+        values[30] = (1 << 31) - 1
+        values[40] = (1 << 31) + 1
+        for point, mantissa, exponent, fail in ((10, 40000, 0, 1), (10, 40001, 0, 0), (10, 39999, 0, 1),
+                                                (20, 1 << 15, 16, 1), (30, 1 << 15, 16, 0), (40, 1 << 15, 16, 1),
+                                                (20, 1, 31, 1), (30, 1, 31, 0), (40, 1, 31, 1)):
+            self.assertEqual(readout.region_result(values, point, point, mantissa, exponent),
+                             (values[point], fail))
+        self.assertEqual(readout.region_result(values, 5, 4, 0, 0), (0, 1))
+        self.assertEqual(readout.region_result(values, 0, 1023, 0xFFFF, 31), ((1 << 31) + 1, 0))
 
 
 class SweepTimeline(unittest.TestCase):
