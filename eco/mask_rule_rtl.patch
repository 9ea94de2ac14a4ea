diff --git a/rtl/readout.v b/rtl/readout.v
index 2256b1d..29badbb 100644
--- a/rtl/readout.v
+++ b/rtl/readout.v
@@ -362,7 +362,7 @@ module readout #(
   end
 
   wire [46:0] mask_limit = {31'd0, mask_mantissa} << mask_exponent;
-  wire mask_fail = {11'd0, mask_peak} > mask_limit;
+  wire mask_fail = {11'd0, mask_peak} >= mask_limit;
 
   // OUTPUT WORD
   always @(posedge clk or negedge rst_n) begin
