--- a/rtl/fit.sv
+++ b/rtl/fit.sv
@@ -495,7 +495,7 @@
     shift_im <= band_im;
   end
 
-  // Weak-lane limit. A derotated sum of magnitude r counts when r 2^(exponent + shift) >= MAG_THRESHOLD.
+  // Weak-lane limit. A nonzero derotated sum of magnitude r counts when r 2^(exponent + shift) >= MAG_THRESHOLD.
   logic signed [24:0] threshold_less;
   logic [5:0]         magnitude_shift;
   logic signed [24:0] threshold [4];
@@ -543,10 +543,16 @@
   logic signed [15:0] result_angle;
   logic signed [15:0] phase_angle [4];
   logic [3:0]         over_threshold;
+  logic               result_zero;
+  logic [3:0]         delay_zero;
   logic [3:0]         active;
 
   assign result_angle = 16'((result_z + 21'sd8) >>> 4);
 
+  // A zero sum vectors to x = 0 and an angle of about 99.9 degrees, which must never reach a loop, so a zero
+  // adjacent-bin sum or a zero derotated sum makes its lane weak at every threshold.
+  assign result_zero = result_x == 22'sd0;
+
   always_ff @(posedge clk) begin
     if (!rst_n || begin_fit) begin
       delay_valid <= 4'd0;
@@ -567,15 +573,16 @@
     for (int lane = 0; lane < 4; lane++) begin
       if (result_valid && result_tag.lane == 2'(lane) && result_tag.kind == DELAY_VECTOR) begin
         delay_angle[lane] <= result_angle;
+        delay_zero[lane] <= result_zero;
       end
       if (result_valid && result_tag.lane == 2'(lane) && result_tag.kind == PHASE_VECTOR) begin
         phase_angle[lane] <= result_angle;
-        over_threshold[lane] <= 25'(result_x) > threshold[lane];
+        over_threshold[lane] <= !result_zero && 25'(result_x) > threshold[lane];
       end
     end
   end
 
-  assign active = over_threshold & ~down_held & {4{!hold_loops}};
+  assign active = over_threshold & ~delay_zero & ~down_held & {4{!hold_loops}};
 
   // LOOPS
   fit_loop u_loop (
