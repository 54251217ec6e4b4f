--- a/rtl/ipe_parameters.sv
+++ b/rtl/ipe_parameters.sv
@@ -363,6 +363,7 @@
   logic        spread;
   logic        gradient_valid;
   logic        clipped;
+  logic        small_image;
   logic [15:0] gradient_limited;
   logic [15:0] gradient;
 
@@ -372,6 +373,7 @@
   assign round_image    = spread && a_equals_b && c_zero;
   assign normal_image   = spread && !round_image;
   assign gradient_valid = normal_image && !lambda1_zero;
+  assign small_image    = npix_held < 11'd3;
 
   assign gradient_limited = gradient_clipped ? 16'd32767 : {1'b0, gradient_magnitude};
   assign gradient         = gradient_negative ? -gradient_limited : gradient_limited;
@@ -381,7 +383,8 @@
   assign record[26:16]   = npix_held;
   assign record[37:27]   = sat_count_held;
   assign record[41:38]   = {clipped, round_image, no_spread, empty};
-  assign record[47:42]   = '0;
+  assign record[42]      = small_image;
+  assign record[47:43]   = '0;
   assign record[63:48]   = empty ? '0 : mean_time;
 
   assign record[89:64]   = size_held;
