diff -ruN a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -41,7 +41,7 @@
   localparam logic [15:0] ADDR_LOG_BASE      = 16'h2000;
 
   // Register reset values
-  localparam logic [31:0] ID_VALUE           = 32'h4346_5202;
+  localparam logic [31:0] ID_VALUE           = 32'h4346_5203;
   localparam logic [15:0] RESET_THRESHOLD    = 16'd16384;
   localparam logic [11:0] RESET_GAIN         = 12'd2048;
   localparam logic [15:0] RESET_T_MIN        = 16'd4096;
diff -ruN a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv
+++ b/rtl/loop_controller.sv
@@ -93,6 +93,8 @@
     localparam logic [1:0] CLIP_HELD        = 2'b10;
     localparam logic [1:0] CLIP_UNREACHABLE = 2'b11;
 
+    localparam logic [11:0] GAIN_UNITY = 12'd2048;
+
     state_t      state;
     logic        strobe_q;
     logic        started;
@@ -157,6 +159,9 @@
     logic        raise_threshold;
     logic        lower_gain;
     logic        raise_gain;
+    logic        return_gain;
+    logic        above_unity;
+    logic        under_floor;
 
     logic        decide0;
     logic        decide1;
@@ -576,6 +581,7 @@
     assign raise_threshold = aclr_over || (below && !clip_over);
     assign lower_gain      = aclr_over;
     assign raise_gain      = !aclr_over && (clip_over || above);
+    assign return_gain     = !aclr_over && raise_threshold;
     assign at_ceiling      = clip_enable && (threshold >= threshold_upper);
 
     always_comb begin
@@ -621,7 +627,14 @@
     // step and bounds
     assign threshold_sum = raise_threshold ? ({2'b00, threshold} + {2'b00, threshold_step})
                                            : ({2'b00, threshold} - {2'b00, threshold_step});
-    assign gain_sum      = lower_gain ? ({2'b00, gain} - {2'b00, g_step}) : ({2'b00, gain} + {2'b00, g_step});
+    assign gain_sum      = (lower_gain || return_gain) ? ({2'b00, gain} - {2'b00, g_step})
+                                                   : ({2'b00, gain} + {2'b00, g_step});
+
+    // A CCDF step up returns G toward unity and keeps it where the step would end under unity or G_MIN, and
+    // a count step raises G only from unity or below. Otherwise the count and the CCDF ratchet G upward.
+    assign above_unity = gain > GAIN_UNITY;
+    assign under_floor = ($signed(gain_sum) < $signed({2'b00, GAIN_UNITY}))
+                      || ($signed(gain_sum) < $signed({2'b00, g_min}));
 
     always_comb begin
         if (!step_taken) begin
@@ -632,10 +645,14 @@
         end else begin
             threshold_next = ($signed(threshold_sum) < $signed({2'b00, t_min})) ? t_min : threshold_sum[15:0];
         end
-        if (!step_taken || !(lower_gain || raise_gain)) begin
+        if (!step_taken || !(lower_gain || raise_gain || return_gain)) begin
             gain_next = gain;
         end else if (lower_gain) begin
             gain_next = ($signed(gain_sum) < $signed({2'b00, g_min})) ? g_min : gain_sum[11:0];
+        end else if (return_gain) begin
+            gain_next = under_floor ? gain : gain_sum[11:0];
+        end else if (clip_over && above_unity) begin
+            gain_next = gain;
         end else begin
             gain_next = ($signed(gain_sum) > $signed({2'b00, g_max})) ? g_max : gain_sum[11:0];
         end
