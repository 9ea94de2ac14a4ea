diff --git a/rtl/readout.v b/rtl/readout.v
index 29badbb..143b45e 100644
--- a/rtl/readout.v
+++ b/rtl/readout.v
@@ -364,6 +364,24 @@ module readout #(
   wire [46:0] mask_limit = {31'd0, mask_mantissa} << mask_exponent;
   wire mask_fail = {11'd0, mask_peak} >= mask_limit;
 
+  // MASK FAIL FLAG
+  // Set from each failing mask word in the output register, cleared when a readout begins. The status
+  // word is loaded in the cycle after the last mask word, while the output register still holds that
+  // word, so the status bit takes the flag or that word's fail bit. Taking the word from the output
+  // register keeps the flag off the comparator, the readout engine's longest path.
+  reg mask_failed;
+  wire mask_word_failed = out_valid && (out_type == 3'd3) && out_data[39];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mask_failed <= 1'b0;
+    end else if (peak_clear) begin
+      mask_failed <= 1'b0;
+    end else if (mask_word_failed) begin
+      mask_failed <= 1'b1;
+    end
+  end
+
   // OUTPUT WORD
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -385,7 +403,7 @@ module readout #(
     end else if (status_word) begin
       out_valid <= 1'b1;
       out_type <= 3'd5;
-      out_data <= {27'd0, pass + 4'd1, overrun, sweep_count};
+      out_data <= {26'd0, mask_failed | mask_word_failed, pass + 4'd1, overrun, sweep_count};
     end else begin
       out_valid <= 1'b0;
       out_type <= 3'd0;
