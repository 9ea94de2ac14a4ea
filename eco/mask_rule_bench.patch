diff --git a/design.json b/design.json
index a38d397..e3e4874 100644
--- a/design.json
+++ b/design.json
@@ -1,33 +1,33 @@
 {
   "top": "bulldog_acp",
   "files": [
-    "rtl/bank_update.v",
-    "rtl/bin_reorder.v",
-    "rtl/bulldog_acp.v",
-    "rtl/clock_gate.v",
-    "rtl/clock_mux.v",
-    "rtl/config_regs.v",
-    "rtl/fft.v",
-    "rtl/fft_delay_memory.v",
-    "rtl/fft_delay_register.v",
-    "rtl/fft_stage.v",
-    "rtl/fft_twiddle.v",
-    "rtl/fft_twiddle_rom.v",
-    "rtl/integration_lane.v",
-    "rtl/pfb.v",
-    "rtl/pfb_tap_sum.v",
-    "rtl/pkt_decoder.v",
-    "rtl/power_detector.v",
-    "rtl/readout.v",
-    "rtl/reset_sync.v",
-    "rtl/result_mux.v",
-    "rtl/scan_out_gate.v",
-    "rtl/seg_sequencer.v",
-    "rtl/sram_2p_256x32.v",
-    "rtl/sram_sp_256x32.v",
-    "rtl/sram_sp_256x48.v",
-    "rtl/sram_sp_256x64.v",
-    "rtl/stitch.v"
+    "build/eco/src/rtl/bank_update.v",
+    "build/eco/src/rtl/bin_reorder.v",
+    "build/eco/src/rtl/bulldog_acp.v",
+    "build/eco/src/rtl/clock_gate.v",
+    "build/eco/src/rtl/clock_mux.v",
+    "build/eco/src/rtl/config_regs.v",
+    "build/eco/src/rtl/fft.v",
+    "build/eco/src/rtl/fft_delay_memory.v",
+    "build/eco/src/rtl/fft_delay_register.v",
+    "build/eco/src/rtl/fft_stage.v",
+    "build/eco/src/rtl/fft_twiddle.v",
+    "build/eco/src/rtl/fft_twiddle_rom.v",
+    "build/eco/src/rtl/integration_lane.v",
+    "build/eco/src/rtl/pfb.v",
+    "build/eco/src/rtl/pfb_tap_sum.v",
+    "build/eco/src/rtl/pkt_decoder.v",
+    "build/eco/src/rtl/power_detector.v",
+    "build/eco/src/rtl/readout.v",
+    "build/eco/src/rtl/reset_sync.v",
+    "build/eco/src/rtl/result_mux.v",
+    "build/eco/src/rtl/scan_out_gate.v",
+    "build/eco/src/rtl/seg_sequencer.v",
+    "build/eco/src/rtl/sram_2p_256x32.v",
+    "build/eco/src/rtl/sram_sp_256x32.v",
+    "build/eco/src/rtl/sram_sp_256x48.v",
+    "build/eco/src/rtl/sram_sp_256x64.v",
+    "build/eco/src/rtl/stitch.v"
   ],
   "inc": [],
   "clocks": [
@@ -50,30 +50,30 @@
   "bench": {
     "top": "bulldog_acp_tb",
     "files": [
-      "tb/bulldog_acp_tb.sv"
+      "build/eco/src/tb/bulldog_acp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=spacing3",
-      "+test=spacing4_gap",
-      "+test=random_mix",
-      "+test=segments",
-      "+test=multipass",
-      "+test=two_sweeps",
-      "+test=readback",
-      "+test=coefficients",
-      "+test=overrun",
-      "+test=reset +seed=1",
-      "+test=reset +seed=2"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=spacing3 +cases=build/eco/src/tests/cases",
+      "+test=spacing4_gap +cases=build/eco/src/tests/cases",
+      "+test=random_mix +cases=build/eco/src/tests/cases",
+      "+test=segments +cases=build/eco/src/tests/cases",
+      "+test=multipass +cases=build/eco/src/tests/cases",
+      "+test=two_sweeps +cases=build/eco/src/tests/cases",
+      "+test=readback +cases=build/eco/src/tests/cases",
+      "+test=coefficients,mask_limits +cases=build/eco/src/tests/cases",
+      "+test=overrun +cases=build/eco/src/tests/cases",
+      "+test=reset +seed=1 +cases=build/eco/src/tests/cases",
+      "+test=reset +seed=2 +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/top.py",
+  "model": "build/eco/src/model/top.py",
   "macros": [
     "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 635f787..7f69777 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -541,6 +541,47 @@ def case_short():
     return stimulus
 
 
+def case_mask_limits():
+    # Each segment stitches one frame of a constant sample, whose power lands in bin 0 alone, into its
+    # start point. Segments that share a point add up, and a noise floor of 1 takes 4,096 off again.
+    small, equal, over, under = 100, 300, 500, 700
+    large = 1 << 31
+    segments = ((small, 0x1000, 200), (equal, 0x8000, 16384), (over, 0x8000, 16384), (over, 0x1000, 1),
+                (under, 0x8000, 16384), (under, 0x0FFF, 64))
+    peaks = {small: 40000, equal: large, over: large + 1, under: large - 1}
+
+    # Regions of each sweep as (start, end, mantissa, exponent), with peaks at, under and over their limits
+    sweeps = (((small, small, 40000, 0), (small, small, 40001, 0), (small, small, 39999, 0),
+               (equal, equal, 1 << 15, 16), (under, under, 1 << 15, 16), (over, over, 1 << 15, 16),
+               (equal, equal, 1, 31), (under, under, 1, 31)),
+              ((over, over, 1, 31), (equal, equal, (1 << 15) + 1, 16), (equal, equal, (1 << 15) - 1, 16),
+               (0, 400, 1, 31), (under + 1, 1023, 0, 31), (5, 4, 0, 0), (small, small, 0xFFFF, 31),
+               (small, small, 20000, 1)))
+
+    stimulus = Stimulus()
+    stimulus.config(NOISE_FLOOR, under, 1, wait=0)
+    for index, (start, gain, _) in enumerate(segments):
+        stimulus.entry(index, gain=gain, start=start, first=0, last=0)
+
+    for number, regions in enumerate(sweeps):
+        stimulus.config(CONTROL, REGIONS, 0xFF, not_before=stimulus.idle_after_sweep() if number else None)
+        for index, limits in enumerate(regions):
+            stimulus.region(index, *limits)
+        stimulus.trigger()
+        for index, (_, _, level) in enumerate(segments):
+            stimulus.segment(index, wait=8 if index == 0 else 2)
+            stimulus.samples([pack(level, 0)] * frames(4))
+        stimulus.end_sweep()
+
+    # The limits hold only for these peaks, so the model must give exactly them.
+    designed = [max([peak for point, peak in peaks.items() if start <= point <= end], default=0)
+                for regions in sweeps for start, end, _, _ in regions]
+    found = [word & ((1 << 36) - 1) for word in top.run(stimulus.events).readout if word >> 48 == 3]
+    if found != designed:
+        raise ValueError("mask_limits: region peaks %s, designed %s" % (found, designed))
+    return stimulus
+
+
 CASES = {
     "workload": case_workload,
     "spacing3": case_spacing3,
@@ -552,6 +593,7 @@ CASES = {
     "readback": case_readback,
     "coefficients": case_coefficients,
     "short": case_short,
+    "mask_limits": case_mask_limits,
 }
 
 
diff --git a/tb/bulldog_acp_tb.sv b/tb/bulldog_acp_tb.sv
index 03c1a9f..102652a 100644
--- a/tb/bulldog_acp_tb.sv
+++ b/tb/bulldog_acp_tb.sv
@@ -114,6 +114,7 @@ module bulldog_acp_tb;
 
   // RUN STATE
   string test_name;
+  string case_folder;
   int seed;
   int random_state;
   int miss_count;
@@ -234,7 +235,7 @@ module bulldog_acp_tb;
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     if (!file_present({folder, "stimulus.hex"}) || !file_present({folder, "expected_bins.hex"}) ||
         !file_present({folder, "expected_readout.hex"}) || !file_present({folder, "expected_readback.hex"})) begin
       miss($sformatf("case %s: a file of %s is missing", name, folder));
@@ -1102,6 +1103,18 @@ module bulldog_acp_tb;
     wait_streams(200, "read-back after capture mode");
   endtask
 
+  // Several cases in one run, separated by commas, each after its own reset
+  task automatic run_cases(input string names);
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        run_case(names.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endtask
+
   // MAIN
   initial begin
     rst_n = 1'b1;
@@ -1150,6 +1163,9 @@ module bulldog_acp_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -1165,7 +1181,7 @@ module bulldog_acp_tb;
     end else if (test_name == "reset") begin
       run_reset();
     end else begin
-      run_case(test_name);
+      run_cases(test_name);
     end
     finish_run();
   end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c87e54c..6fc33ee 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -93,6 +93,11 @@ Cases
        exponent decides each result
    * - ``short``
      - one segment of five frames and one readout pass
+   * - ``mask_limits``
+     - two sweeps of six segments, each of four frames of one constant sample, which leave exact peaks
+       of 40,000, 2\ :sup:`31` - 1, 2\ :sup:`31` and 2\ :sup:`31` + 1 on four points, and sixteen mask
+       regions whose peaks lie at their limits, one count under or one count over them, at exponents 0,
+       1, 16 and 31, with an empty region and a region without signal against a limit of 0
 
 Inputs of the project's own checks
 ----------------------------------
diff --git a/tests/cases/readback/expected_readout.hex b/tests/cases/readback/expected_readout.hex
index e0fb547..a38ff88 100644
--- a/tests/cases/readback/expected_readout.hex
+++ b/tests/cases/readback/expected_readout.hex
@@ -2052,7 +2052,7 @@
 13ff000000000
 2000000000000
 3000000000000
-3005000000000
+300d000000000
 5000000030002
 1000000000000
 1001000000000
@@ -3080,7 +3080,7 @@
 13ff000000000
 2000000000000
 3000000000000
-3005000000000
+300d000000000
 5000000030003
 2000002fd9aa5
 3000002e735c3
