--- a/rtl/polar_clipper.sv
+++ b/rtl/polar_clipper.sv
@@ -3,7 +3,9 @@
 // table of 1/sqrt(x) that never reads high, so the clipped magnitude stays at
 // or below C. Five stages form the squares, the sum and its normalization, the
 // table value, the scale and the products, on a clock gated by the sample
-// enable. The operands of each stage load only for a sample that can still be
+// enable. The products leave stage 5 unshifted, and their shift by the
+// threshold's leading zeros follows its register with the sign and select.
+// The operands of each stage load only for a sample that can still be
 // clipped. C^2 comes from a serial square of CLIP_T, and C and C^2 change
 // together.
 module polar_clipper
@@ -201,11 +203,12 @@
   // Stage 5, products
   logic [23:0] product_i;
   logic [23:0] product_q;
-  logic [14:0] magnitude_i;
-  logic [14:0] magnitude_q;
   logic        over5;
   logic [1:0]  signs5;
-  logic [29:0] held5;
+  logic [33:0] held5;
+  logic [3:0]  shift5;
+  logic [14:0] magnitude_i;
+  logic [14:0] magnitude_q;
   logic [15:0] clipped_i;
   logic [15:0] clipped_q;
 
@@ -303,17 +306,13 @@
   assign normalized_i = 12'((abs_i << pairs2) >> 4);
   assign normalized_q = 12'((abs_q << pairs2) >> 4);
 
-  // Scale and products. As the scale never reads high and S exceeds C^2, a
-  // clipped magnitude stays below its input component (at most 32768), so 15
-  // bits hold it.
+  // Scale and products
   assign normalized_q4 = held4[29:18];
   assign normalized_i4 = held4[17:6];
   assign shift4 = held4[5:2];
   assign scale_product = {mantissa3, held3[1:0]} * rsqrt3;
   assign product_i = normalized_i4 * scale4;
   assign product_q = normalized_q4 * scale4;
-  assign magnitude_i = 15'((product_i >> 7) >> shift4);
-  assign magnitude_q = 15'((product_q >> 7) >> shift4);
 
   // Sample clock
   clock_gate u_sample_gate (
@@ -365,7 +364,9 @@
     .gated_clk   (scale_clk)
   );
 
-  // Clip flags
+  // Clip flags. The stage 5 shift is an operand that loads only for a clip,
+  // but it sits here for the reset, so that the select never meets an unknown
+  // shift while no clip has reached it.
   always_ff @(posedge flag_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable1 <= 1'b0;
@@ -373,12 +374,16 @@
       over3 <= 1'b0;
       over4 <= 1'b0;
       over5 <= 1'b0;
+      shift5 <= 4'd0;
     end else begin
       enable1 <= clip_active;
       over2 <= enable1 && (power > {1'b0, square_limit1});
       over3 <= over2;
       over4 <= over3;
       over5 <= over4;
+      if (over4) begin
+        shift5 <= shift4;
+      end
     end
   end
 
@@ -424,7 +429,8 @@
   // clipped one only its signs and what is derived from it, so both share
   // held3 to held5. For a passing sample they hold its bits below the two sign
   // bits. For a clipped one held3 and held4 hold an, bn, the shift and the
-  // mantissa's low two bits, and held5 the two magnitudes.
+  // mantissa's low two bits, and held5 the two products without their seven
+  // low bits, 17 bits each.
   always_ff @(posedge sample_clk) begin
     signs3 <= {sample2[31], sample2[15]};
     if (over2) begin
@@ -438,16 +444,20 @@
 
     signs5 <= signs4;
     if (over4) begin
-      held5 <= {magnitude_q, magnitude_i};
+      held5 <= {product_q[23:7], product_i[23:7]};
     end else begin
-      held5 <= held4;
+      held5 <= {2'b00, held4[29:15], 2'b00, held4[14:0]};
     end
   end
 
-  // Sign and select
-  assign clipped_i = signs5[0] ? 16'(-{1'b0, held5[14:0]}) : {1'b0, held5[14:0]};
-  assign clipped_q = signs5[1] ? 16'(-{1'b0, held5[29:15]}) : {1'b0, held5[29:15]};
-  assign sample_out = over5 ? {clipped_q, clipped_i} : {signs5[1], held5[29:15], signs5[0], held5[14:0]};
+  // Shift, sign and select. As the scale never reads high and S exceeds C^2,
+  // a clipped magnitude stays below its input component (at most 32768), so
+  // 15 bits hold it.
+  assign magnitude_i = 15'(held5[16:0] >> shift5);
+  assign magnitude_q = 15'(held5[33:17] >> shift5);
+  assign clipped_i = signs5[0] ? 16'(-{1'b0, magnitude_i}) : {1'b0, magnitude_i};
+  assign clipped_q = signs5[1] ? 16'(-{1'b0, magnitude_q}) : {1'b0, magnitude_q};
+  assign sample_out = over5 ? {clipped_q, clipped_i} : {signs5[1], held5[31:17], signs5[0], held5[14:0]};
   assign clipped = over5;
 
 endmodule
--- a/rtl/peak_detector.sv
+++ b/rtl/peak_detector.sv
@@ -64,7 +64,7 @@
 
   // Ratio stage 6
   logic        peak6;
-  logic [12:0] ratio6;
+  logic [11:0] ratio6;
   logic [11:0] gain6;
   logic [15:0] i6;
   logic [15:0] q6;
@@ -97,7 +97,6 @@
   logic [4:0]  shift_next;
   logic [16:0] normalized;
   logic [33:0] ratio_product;
-  logic [11:0] ratio_clamped;
   logic [23:0] scale_product;
   logic signed [29:0] product_i;
   logic signed [29:0] product_q;
@@ -124,8 +123,7 @@
   // Ratio, gain and excess arithmetic. Every reciprocal lies between 2^16 and
   // 2^17, so we keep its leading one out of the register.
   assign ratio_product = excess5 * {1'b1, recip5};
-  assign ratio_clamped = ratio6[12] ? 12'hFFF : ratio6[11:0];
-  assign scale_product = ratio_clamped * gain6;
+  assign scale_product = ratio6 * gain6;
   assign product_i = $signed(i7) * $signed({1'b0, scale7});
   assign product_q = $signed(q7) * $signed({1'b0, scale7});
   assign scaled_i = 24'(product_i >>> 12);
@@ -238,7 +236,9 @@
   end
 
   always_ff @(posedge ratio_clk) begin
-    ratio6 <= 13'(ratio_product >> 21);
+    // The ratio is clamped as it is stored, since stage 7's product has less
+    // time to spare than this one
+    ratio6 <= ratio_product[33] ? 12'hFFF : ratio_product[32:21];
     gain6 <= gain5;
     i6 <= i5;
     q6 <= q5;
--- a/rtl/aclr_meter.sv
+++ b/rtl/aclr_meter.sv
@@ -53,9 +53,11 @@
     logic [12:0] cosine_minus;
 
     logic        product_valid;
-    logic [24:0] product_common;
-    logic [24:0] product_i;
-    logic [24:0] product_q;
+    logic [23:7] product_common;
+    logic [23:7] product_i;
+    logic [23:7] product_q;
+    logic        borrow_i;
+    logic        borrow_q;
 
     logic        shifted_valid;
     logic [16:0] shifted_i;
@@ -90,8 +92,8 @@
     logic signed [24:0] mix_common;
     logic signed [24:0] mix_i;
     logic signed [24:0] mix_q;
-    logic [24:0] sum_i;
-    logic [24:0] sum_q;
+    logic [16:0] sum_i;
+    logic [16:0] sum_q;
     logic [20:0] integral_i_next;
     logic [20:0] integral_q_next;
     logic signed [32:0] square_product;
@@ -358,15 +360,19 @@
     assign mix_i      = $signed(sample_i) * $signed(cosine_plus);
     assign mix_q      = $signed(sample_q) * $signed(cosine_minus);
 
+    // The sums keep bits 23 to 7 only, so the low seven bits of each product pair are reduced here to the
+    // borrow into bit 7.
     always_ff @(posedge mixer_clk) begin
-        product_common <= mix_common;
-        product_i      <= mix_i;
-        product_q      <= mix_q;
+        product_common <= mix_common[23:7];
+        product_i      <= mix_i[23:7];
+        product_q      <= mix_q[23:7];
+        borrow_i       <= mix_common[6:0] < mix_q[6:0];
+        borrow_q       <= mix_common[6:0] < mix_i[6:0];
     end
 
     // mixer sums, >> 7 on the 12-bit samples
-    assign sum_i = product_common - product_q;
-    assign sum_q = product_common - product_i;
+    assign sum_i = product_common - product_q - {16'd0, borrow_i};
+    assign sum_q = product_common - product_i - {16'd0, borrow_q};
 
     always_ff @(posedge meter_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -377,8 +383,8 @@
     end
 
     always_ff @(posedge mixer_clk) begin
-        shifted_i <= 17'(sum_i >> 7);
-        shifted_q <= 17'(sum_q >> 7);
+        shifted_i <= sum_i;
+        shifted_q <= sum_q;
     end
 
     // integrate and dump over 16 samples
@@ -426,6 +432,8 @@
     end
 
     // squares, I then Q
+    // The energy clears while dump_ready is high and then adds both squares, so no select sits ahead of its
+    // adder.
     assign square_product = $signed(dump_i) * $signed(dump_i);
 
     always_ff @(posedge meter_clk or negedge rst_n) begin
@@ -444,7 +452,7 @@
 
     always_ff @(posedge square_clk) begin
         square <= square_product;
-        energy <= square_first ? square : energy + square;
+        energy <= dump_ready ? 33'd0 : energy + square;
     end
 
     // subframe power, (I^2 + Q^2) >> 12 per dump on the 17-bit sums, saturating
