diff --git a/design.json b/design.json
index e3e4874..9e5befc 100644
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "bulldog_acp",
   "files": [
-    "build/eco/src/rtl/bank_update.v",
-    "build/eco/src/rtl/bin_reorder.v",
-    "build/eco/src/rtl/bulldog_acp.v",
-    "build/eco/src/rtl/clock_gate.v",
-    "build/eco/src/rtl/clock_mux.v",
-    "build/eco/src/rtl/config_regs.v",
-    "build/eco/src/rtl/fft.v",
-    "build/eco/src/rtl/fft_delay_memory.v",
-    "build/eco/src/rtl/fft_delay_register.v",
-    "build/eco/src/rtl/fft_stage.v",
-    "build/eco/src/rtl/fft_twiddle.v",
-    "build/eco/src/rtl/fft_twiddle_rom.v",
-    "build/eco/src/rtl/integration_lane.v",
-    "build/eco/src/rtl/pfb.v",
-    "build/eco/src/rtl/pfb_tap_sum.v",
-    "build/eco/src/rtl/pkt_decoder.v",
-    "build/eco/src/rtl/power_detector.v",
-    "build/eco/src/rtl/readout.v",
-    "build/eco/src/rtl/reset_sync.v",
-    "build/eco/src/rtl/result_mux.v",
-    "build/eco/src/rtl/scan_out_gate.v",
-    "build/eco/src/rtl/seg_sequencer.v",
-    "build/eco/src/rtl/sram_2p_256x32.v",
-    "build/eco/src/rtl/sram_sp_256x32.v",
-    "build/eco/src/rtl/sram_sp_256x48.v",
-    "build/eco/src/rtl/sram_sp_256x64.v",
-    "build/eco/src/rtl/stitch.v"
+    "build/metal/src/rtl/bank_update.v",
+    "build/metal/src/rtl/bin_reorder.v",
+    "build/metal/src/rtl/bulldog_acp.v",
+    "build/metal/src/rtl/clock_gate.v",
+    "build/metal/src/rtl/clock_mux.v",
+    "build/metal/src/rtl/config_regs.v",
+    "build/metal/src/rtl/fft.v",
+    "build/metal/src/rtl/fft_delay_memory.v",
+    "build/metal/src/rtl/fft_delay_register.v",
+    "build/metal/src/rtl/fft_stage.v",
+    "build/metal/src/rtl/fft_twiddle.v",
+    "build/metal/src/rtl/fft_twiddle_rom.v",
+    "build/metal/src/rtl/integration_lane.v",
+    "build/metal/src/rtl/pfb.v",
+    "build/metal/src/rtl/pfb_tap_sum.v",
+    "build/metal/src/rtl/pkt_decoder.v",
+    "build/metal/src/rtl/power_detector.v",
+    "build/metal/src/rtl/readout.v",
+    "build/metal/src/rtl/reset_sync.v",
+    "build/metal/src/rtl/result_mux.v",
+    "build/metal/src/rtl/scan_out_gate.v",
+    "build/metal/src/rtl/seg_sequencer.v",
+    "build/metal/src/rtl/sram_2p_256x32.v",
+    "build/metal/src/rtl/sram_sp_256x32.v",
+    "build/metal/src/rtl/sram_sp_256x48.v",
+    "build/metal/src/rtl/sram_sp_256x64.v",
+    "build/metal/src/rtl/stitch.v"
   ],
   "inc": [],
   "clocks": [
@@ -50,30 +50,30 @@
   "bench": {
     "top": "bulldog_acp_tb",
     "files": [
-      "build/eco/src/tb/bulldog_acp_tb.sv"
+      "build/metal/src/tb/bulldog_acp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/metal/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +cases=build/eco/src/tests/cases",
-      "+test=spacing3 +cases=build/eco/src/tests/cases",
-      "+test=spacing4_gap +cases=build/eco/src/tests/cases",
-      "+test=random_mix +cases=build/eco/src/tests/cases",
-      "+test=segments +cases=build/eco/src/tests/cases",
-      "+test=multipass +cases=build/eco/src/tests/cases",
-      "+test=two_sweeps +cases=build/eco/src/tests/cases",
-      "+test=readback +cases=build/eco/src/tests/cases",
-      "+test=coefficients,mask_limits +cases=build/eco/src/tests/cases",
-      "+test=overrun +cases=build/eco/src/tests/cases",
-      "+test=reset +seed=1 +cases=build/eco/src/tests/cases",
-      "+test=reset +seed=2 +cases=build/eco/src/tests/cases"
+      "+test=workload +cases=build/metal/src/tests/cases",
+      "+test=spacing3 +cases=build/metal/src/tests/cases",
+      "+test=spacing4_gap +cases=build/metal/src/tests/cases",
+      "+test=random_mix +cases=build/metal/src/tests/cases",
+      "+test=segments +cases=build/metal/src/tests/cases",
+      "+test=multipass +cases=build/metal/src/tests/cases",
+      "+test=two_sweeps +cases=build/metal/src/tests/cases",
+      "+test=readback +cases=build/metal/src/tests/cases",
+      "+test=coefficients,mask_limits,mask_flag +cases=build/metal/src/tests/cases",
+      "+test=overrun +cases=build/metal/src/tests/cases",
+      "+test=reset +seed=1 +cases=build/metal/src/tests/cases",
+      "+test=reset +seed=2 +cases=build/metal/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/eco/src/model/top.py",
+  "model": "build/metal/src/model/top.py",
   "macros": [
     "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 7f69777..742647d 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -582,6 +582,50 @@ def case_mask_limits():
     return stimulus
 
 
+def case_mask_flag():
+    # One segment of four frames of a constant sample leaves a peak of 40,000 on point 100 and 0 elsewhere.
+    point, peak = 100, 40000
+
+    # Channel count and regions of each sweep, by region index as (start, end, mantissa, exponent).
+    # The third sweep's region 0 fails at its limit. In the last only the last enabled region fails.
+    sweeps = ((3, {0: (0, point - 1, 1, 0), 1: (point, point, 30000, 0), 2: (point + 1, 1023, 1, 0),
+                   3: (0, 1023, peak + 1, 0)}),
+              (0, {}),
+              (0, {0: (0, 1023, 625, 6), 1: (point, point, peak + 1, 0), 2: (200, 300, 1, 0)}),
+              (0, {0: (0, 1023, 0xFFFF, 0), 1: (point, point, 20001, 1), 2: (point, point, peak + 1, 0),
+                   3: (0, point - 1, 1, 0), 4: (point + 1, 1023, 1, 0), 5: (point, point, 1, 16),
+                   6: (90, 110, 10001, 2), 7: (5, 4, 1, 0)}),
+              (0, {0: (point, point, peak + 1, 0), 2: (0, 1023, 0xFFFF, 0), 5: (point + 1, 1023, 1, 0),
+                   7: (90, 110, peak - 1, 0)}))
+
+    stimulus = Stimulus()
+    stimulus.entry(0, start=point, first=0, last=0, wait=0)
+    for number, (channels, regions) in enumerate(sweeps):
+        not_before = stimulus.idle_after_sweep() if number else None
+        stimulus.config(CONTROL, CHANNELS, channels, not_before=not_before)
+        stimulus.config(CONTROL, REGIONS, sum(1 << index for index in regions))
+        for index, limits in regions.items():
+            stimulus.region(index, *limits)
+        stimulus.trigger()
+        stimulus.segment(0, wait=8)
+        stimulus.samples([pack(200, 0)] * frames(4))
+        stimulus.end_sweep()
+
+    # The flag of each sweep holds only for these results, so the model must give exactly them.
+    designed = [[0, 1, 0, 0], [], [1, 0, 0], [0] * 8, [0, 0, 0, 1]]
+    found = [[]]
+    for word in top.run(stimulus.events).readout:
+        if word >> 48 == 3:
+            found[-1].append((word >> 39) & 1)
+        elif word >> 48 == 5:
+            if (word >> 21) & 1 != int(any(found[-1])):
+                raise ValueError("mask_flag: status word %x after fail bits %s" % (word, found[-1]))
+            found.append([])
+    if found[:-1] != designed:
+        raise ValueError("mask_flag: fail bits %s, designed %s" % (found[:-1], designed))
+    return stimulus
+
+
 CASES = {
     "workload": case_workload,
     "spacing3": case_spacing3,
@@ -594,6 +638,7 @@ CASES = {
     "coefficients": case_coefficients,
     "short": case_short,
     "mask_limits": case_mask_limits,
+    "mask_flag": case_mask_flag,
 }
 
 
diff --git a/tb/bulldog_acp_tb.sv b/tb/bulldog_acp_tb.sv
index 102652a..7e8d8b2 100644
--- a/tb/bulldog_acp_tb.sv
+++ b/tb/bulldog_acp_tb.sv
@@ -212,7 +212,8 @@ module bulldog_acp_tb;
       CHANNEL_POWER: return $sformatf("channel power c=%0d power=%0d", data[47:44], data[43:0]);
       MASK_RESULT: return $sformatf("mask result r=%0d fail=%0d peak=%0d", data[38:36], data[39], data[35:0]);
       READ_BACK: return $sformatf("read-back space=%0d address=%0h value=%0h", data[31:28], data[27:16], data[15:0]);
-      STATUS_WORD: return $sformatf("status count=%0d overrun=%0d passes=%0d", data[15:0], data[16], data[20:17]);
+      STATUS_WORD: return $sformatf("status count=%0d overrun=%0d passes=%0d mask failed=%0d", data[15:0], data[16],
+                                    data[20:17], data[21]);
       default: return $sformatf("type %0d", kind);
     endcase
   endfunction
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0c264a2..a2a5ebe 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -98,6 +98,11 @@ Cases
        of 40,000, 2\ :sup:`31` - 1, 2\ :sup:`31` and 2\ :sup:`31` + 1 on four points, and sixteen mask
        regions whose peaks lie at their limits, one count under or one count over them, at exponents 0,
        1, 16 and 31, with an empty region and a region without signal against a limit of 0
+   * - ``mask_flag``
+     - five sweeps of one segment of four frames of one constant sample, which leaves a peak of 40,000
+       on one point, for the mask flag of the status word: one failing region of four in a readout of
+       two passes, no region enabled, a region that fails at its limit, eight passing regions, and
+       four enabled regions of which only the last fails
 
 Inputs of the project's own checks
 ----------------------------------
diff --git a/tests/cases/multipass/expected_readout.hex b/tests/cases/multipass/expected_readout.hex
index 944f867..8c5c31d 100644
--- a/tests/cases/multipass/expected_readout.hex
+++ b/tests/cases/multipass/expected_readout.hex
@@ -1042,5 +1042,5 @@
 29000002a3ae4
 2a0000009bd2c
 2b0000009087c
-50000000c0001
+50000002c0001
 fffffffffffff
diff --git a/tests/cases/random_mix/expected_readout.hex b/tests/cases/random_mix/expected_readout.hex
index f99bed3..17b7ec9 100644
--- a/tests/cases/random_mix/expected_readout.hex
+++ b/tests/cases/random_mix/expected_readout.hex
@@ -1027,7 +1027,7 @@
 3008009b5d789
 3001000000000
 2200000000000
-5000000040001
+5000000240001
 10000000025bb
 10010000085d8
 1002000004222
@@ -2057,5 +2057,5 @@
 3000000a5fce6
 300901f8321a6
 2200038472cb0
-5000000040002
+5000000240002
 fffffffffffff
diff --git a/tests/cases/readback/expected_readout.hex b/tests/cases/readback/expected_readout.hex
index a38ff88..fe2045e 100644
--- a/tests/cases/readback/expected_readout.hex
+++ b/tests/cases/readback/expected_readout.hex
@@ -1025,7 +1025,7 @@
 2000000000000
 3000004f9a0e4
 300d000024ee4
-5000000030001
+5000000230001
 1000000000000
 1001000000000
 1002000000000
@@ -2053,7 +2053,7 @@
 2000000000000
 3000000000000
 300d000000000
-5000000030002
+5000000230002
 1000000000000
 1001000000000
 1002000000000
@@ -3081,9 +3081,9 @@
 2000000000000
 3000000000000
 300d000000000
-5000000030003
+5000000230003
 2000002fd9aa5
 3000002e735c3
 300d002e735c3
-5000000020004
+5000000220004
 fffffffffffff
diff --git a/tests/cases/segments/expected_readout.hex b/tests/cases/segments/expected_readout.hex
index 062f149..4224f0e 100644
--- a/tests/cases/segments/expected_readout.hex
+++ b/tests/cases/segments/expected_readout.hex
@@ -1026,5 +1026,5 @@
 2100050aac446
 30000000013c2
 3009002753565
-5000000020001
+5000000220001
 fffffffffffff
diff --git a/tests/cases/short/expected_readout.hex b/tests/cases/short/expected_readout.hex
index 0c54d9b..0edae77 100644
--- a/tests/cases/short/expected_readout.hex
+++ b/tests/cases/short/expected_readout.hex
@@ -1024,5 +1024,5 @@
 13ff000000000
 20000079d90ca
 30080078e35ac
-5000000020001
+5000000220001
 fffffffffffff
diff --git a/tests/cases/spacing3/expected_readout.hex b/tests/cases/spacing3/expected_readout.hex
index 0924f69..5acb1e9 100644
--- a/tests/cases/spacing3/expected_readout.hex
+++ b/tests/cases/spacing3/expected_readout.hex
@@ -1026,5 +1026,5 @@
 210000c9af75b
 3008008bb3f9f
 300100bfa5a6a
-5000000020001
+5000000220001
 fffffffffffff
diff --git a/tests/cases/spacing4_gap/expected_readout.hex b/tests/cases/spacing4_gap/expected_readout.hex
index 89289b1..781afde 100644
--- a/tests/cases/spacing4_gap/expected_readout.hex
+++ b/tests/cases/spacing4_gap/expected_readout.hex
@@ -1024,5 +1024,5 @@
 13ff000000000
 200000487f3f1
 3008007ae7d78
-5000000020001
+5000000220001
 fffffffffffff
diff --git a/tests/cases/two_sweeps/expected_readout.hex b/tests/cases/two_sweeps/expected_readout.hex
index 3fc619b..4363d73 100644
--- a/tests/cases/two_sweeps/expected_readout.hex
+++ b/tests/cases/two_sweeps/expected_readout.hex
@@ -1024,7 +1024,7 @@
 13ff000000000
 200000143f532
 300800449a277
-5000000020001
+5000000220001
 100000000ae33
 1001000006c36
 100200000504d
@@ -2051,5 +2051,5 @@
 13ff000000000
 20000015837c7
 3008004485e0c
-5000000020002
+5000000220002
 fffffffffffff
diff --git a/tests/cases/workload/expected_readout.hex b/tests/cases/workload/expected_readout.hex
index 359990a..821e207 100644
--- a/tests/cases/workload/expected_readout.hex
+++ b/tests/cases/workload/expected_readout.hex
@@ -1030,5 +1030,5 @@
 300b00b53e742
 2200007ac7989
 2300001cb51a0
-5000000040001
+5000000240001
 fffffffffffff
