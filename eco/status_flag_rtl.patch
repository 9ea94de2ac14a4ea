diff --git a/rtl/readout.v b/rtl/readout.v
index 29badbb..f18b90a 100644
--- a/rtl/readout.v
+++ b/rtl/readout.v
@@ -364,6 +364,22 @@ module readout #(
   wire [46:0] mask_limit = {31'd0, mask_mantissa} << mask_exponent;
   wire mask_fail = {11'd0, mask_peak} >= mask_limit;
 
+  // MASK FAIL FLAG
+  // The flag is set as a failing mask word is loaded, not from the output register, because the status
+  // word follows the last mask word by one cycle. The condition repeats the mask word's select, so that
+  // it shares the gates that drive the word's fail bit.
+  reg mask_failed;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask_failed <= 1'b0;
+    end else if (peak_clear) begin
+      mask_failed <= 1'b0;
+    end else if (!trace_word && !channel_word && mask_valid && mask_fail) begin
+      mask_failed <= 1'b1;
+    end
+  end
+
   // OUTPUT WORD
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -385,7 +401,7 @@ module readout #(
     end else if (status_word) begin
       out_valid <= 1'b1;
       out_type <= 3'd5;
-      out_data <= {27'd0, pass + 4'd1, overrun, sweep_count};
+      out_data <= {26'd0, mask_failed, pass + 4'd1, overrun, sweep_count};
     end else begin
       out_valid <= 1'b0;
       out_type <= 3'd0;
