diff -ruN a/rtl/cfr.sv b/rtl/cfr.sv
--- a/rtl/cfr.sv	2026-12-20 19:07:33.668925687 +0000
+++ b/rtl/cfr.sv	2026-12-20 19:09:01.481885025 +0000
@@ -1,9 +1,9 @@
 // Crest-factor reduction block. Samples pass the input register, the delay
 // line and the cancellation sum, where the scaled pulses of the generators are
-// subtracted, then the clipper slot and the output register. The loop
-// controller steps threshold and gain once per subframe from the output CCDF
-// and the adjacent-channel power, and the ring reaches the registers, pulse
-// tables and log through a bridge into the core clock.
+// subtracted, then the polar clipper and the output register. The loop
+// controller steps threshold and gain once per subframe from the output CCDF,
+// the adjacent-channel power and the clip count, and the ring reaches the
+// registers, pulse tables and log through a bridge into the core clock.
 module cfr
   import cfr_pkg::*;
 (
@@ -63,6 +63,7 @@
   logic [31:0] x_delayed;
   logic [31:0] y_cancelled;
   logic [31:0] y;
+  logic        clipped;
   logic [5:0]  warmup;
   logic        output_open;
   logic        se_y;
@@ -124,6 +125,9 @@
   logic [31:0] p_in;
   logic [7:0]  measured_bin;
   logic [15:0] subframe_number;
+  logic [15:0] clip_count;
+  logic        clip_hold;
+  logic        target_unreachable;
   logic        log_write;
   logic [5:0]  log_address;
   logic [63:0] log_write_data;
@@ -132,6 +136,7 @@
   logic        enable;
   logic        loop_enable;
   logic        meter_enable;
+  logic        clip_enable;
   logic        commit;
   logic        strobe_missed_clear;
   logic [15:0] threshold;
@@ -148,6 +153,9 @@
   logic [3:0]  aclr_margin;
   logic [3:0]  jump_shift;
   logic [15:0] nco_freq;
+  logic [15:0] clip_threshold;
+  logic [15:0] clip_limit;
+  logic [15:0] clip_step;
 
   // Log SRAM
   logic        log_ram_enable;
@@ -339,7 +347,7 @@
     .b_read_data    (delay_b_read_data)
   );
 
-  // Cancellation and clipper slot
+  // Cancellation and clipper
   cancel_sum u_cancel_sum (
     .clk       (clk),
     .se        (se),
@@ -349,14 +357,16 @@
     .y         (y_cancelled)
   );
 
-  sample_delay #(
-    .WIDTH  (32),
-    .STAGES (5)
-  ) u_clipper_slot (
-    .clk (clk),
-    .se  (se),
-    .d   (y_cancelled),
-    .q   (y)
+  polar_clipper u_clipper (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .se             (se),
+    .scan_en        (scan_en),
+    .clip_enable    (clip_enable),
+    .clip_threshold (clip_threshold),
+    .sample_in      (y_cancelled),
+    .sample_out     (y),
+    .clipped        (clipped)
   );
 
   // Output register
@@ -458,6 +468,7 @@
     .rst_n               (core_rst_n),
     .sf_strobe           (sf_strobe),
     .se_y                (se_y),
+    .clipped             (clipped),
     .strobe_accepted     (strobe_accepted),
     .power_sum           (power_sum),
     .power_clear         (power_clear),
@@ -489,6 +500,10 @@
     .aclr_limit          (aclr_limit),
     .aclr_margin         (aclr_margin),
     .jump_shift          (jump_shift),
+    .clip_enable         (clip_enable),
+    .clip_threshold      (clip_threshold),
+    .clip_limit          (clip_limit),
+    .clip_step           (clip_step),
     .commit              (commit),
     .strobe_missed_clear (strobe_missed_clear),
     .step_valid          (step_valid),
@@ -502,6 +517,9 @@
     .p_in                (p_in),
     .measured_bin        (measured_bin),
     .subframe_number     (subframe_number),
+    .clip_count          (clip_count),
+    .clip_hold           (clip_hold),
+    .target_unreachable  (target_unreachable),
     .log_write           (log_write),
     .log_address         (log_address),
     .log_write_data      (log_write_data)
@@ -522,6 +540,7 @@
     .enable              (enable),
     .loop_enable         (loop_enable),
     .meter_enable        (meter_enable),
+    .clip_enable         (clip_enable),
     .commit              (commit),
     .strobe_missed_clear (strobe_missed_clear),
     .threshold           (threshold),
@@ -538,6 +557,9 @@
     .jump_shift          (jump_shift),
     .aclr_margin         (aclr_margin),
     .nco_freq            (nco_freq),
+    .clip_threshold      (clip_threshold),
+    .clip_limit          (clip_limit),
+    .clip_step           (clip_step),
     .step_valid          (step_valid),
     .threshold_next      (threshold_next),
     .gain_next           (gain_next),
@@ -554,6 +576,9 @@
     .peaks_dropped       (peaks_dropped),
     .p_lower             (p_lower),
     .p_upper             (p_upper),
+    .clip_count          (clip_count),
+    .clip_hold           (clip_hold),
+    .target_unreachable  (target_unreachable),
     .log_write           (log_write),
     .log_address         (log_address),
     .log_write_data      (log_write_data),
diff -ruN a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv	2026-12-20 19:07:33.668998914 +0000
+++ b/rtl/cfr_pkg.sv	2026-12-20 19:07:33.677912486 +0000
@@ -32,12 +32,16 @@
   localparam logic [15:0] ADDR_P_UPPER       = 16'h0014;
   localparam logic [15:0] ADDR_MEASURED      = 16'h0015;
   localparam logic [15:0] ADDR_ACLR_MARGIN   = 16'h0016;
+  localparam logic [15:0] ADDR_CLIP_T        = 16'h0017;
+  localparam logic [15:0] ADDR_CLIP_LIMIT    = 16'h0018;
+  localparam logic [15:0] ADDR_CLIP_STEP     = 16'h0019;
+  localparam logic [15:0] ADDR_CLIP_COUNT    = 16'h001A;
   localparam logic [15:0] ADDR_PULSE_BASE    = 16'h1000;
   localparam logic [15:0] ADDR_PULSE_STRIDE  = 16'h0080;
   localparam logic [15:0] ADDR_LOG_BASE      = 16'h2000;
 
   // Register reset values
-  localparam logic [31:0] ID_VALUE           = 32'h4346_5201;
+  localparam logic [31:0] ID_VALUE           = 32'h4346_5202;
   localparam logic [15:0] RESET_THRESHOLD    = 16'd16384;
   localparam logic [11:0] RESET_GAIN         = 12'd2048;
   localparam logic [15:0] RESET_T_MIN        = 16'd4096;
@@ -52,6 +56,9 @@
   localparam logic [3:0]  RESET_JUMP_SHIFT   = 4'd2;
   localparam logic [15:0] RESET_NCO_FREQ     = 16'h29AB;
   localparam logic [3:0]  RESET_ACLR_MARGIN  = 4'd2;
+  localparam logic [15:0] RESET_CLIP_T       = 16'd32767;
+  localparam logic [15:0] RESET_CLIP_LIMIT   = 16'd65535;
+  localparam logic [15:0] RESET_CLIP_STEP    = 16'd64;
 
   // Ring status codes
   localparam logic [1:0] STATUS_OK      = 2'b00;
diff -ruN a/rtl/cfr_regs.sv b/rtl/cfr_regs.sv
--- a/rtl/cfr_regs.sv	2026-12-20 19:07:33.669057384 +0000
+++ b/rtl/cfr_regs.sv	2026-12-20 19:07:33.678191819 +0000
@@ -20,6 +20,7 @@
   output logic                          enable,
   output logic                          loop_enable,
   output logic                          meter_enable,
+  output logic                          clip_enable,
   output logic                          commit,
   output logic                          strobe_missed_clear,
   output logic [15:0]                   threshold,
@@ -36,6 +37,9 @@
   output logic [3:0]                    jump_shift,
   output logic [3:0]                    aclr_margin,
   output logic [15:0]                   nco_freq,
+  output logic [15:0]                   clip_threshold,
+  output logic [15:0]                   clip_limit,
+  output logic [15:0]                   clip_step,
 
   input  logic                          step_valid,
   input  logic [15:0]                   threshold_next,
@@ -53,6 +57,9 @@
   input  logic [31:0]                   peaks_dropped,
   input  logic [31:0]                   p_lower,
   input  logic [31:0]                   p_upper,
+  input  logic [15:0]                   clip_count,
+  input  logic                          clip_hold,
+  input  logic                          target_unreachable,
 
   input  logic                          log_write,
   input  logic [5:0]                    log_address,
@@ -77,7 +84,7 @@
   output logic                          write_landed
 );
 
-  localparam int REGISTERS = int'(ADDR_ACLR_MARGIN) + 1;
+  localparam int REGISTERS = int'(ADDR_CLIP_COUNT) + 1;
   localparam int PULSE_SPAN = GENERATORS * int'(ADDR_PULSE_STRIDE);
   localparam int LOG_SPAN = 128;
 
@@ -130,6 +137,7 @@
       ADDR_P_LOWER: read_only = 1'b1;
       ADDR_P_UPPER: read_only = 1'b1;
       ADDR_MEASURED: read_only = 1'b1;
+      ADDR_CLIP_COUNT: read_only = 1'b1;
       default: read_only = log_hit;
     endcase
   end
@@ -164,6 +172,7 @@
       enable <= 1'b0;
       loop_enable <= 1'b0;
       meter_enable <= 1'b0;
+      clip_enable <= 1'b0;
       commit <= 1'b0;
       strobe_missed_clear <= 1'b0;
     end else begin
@@ -173,6 +182,7 @@
         enable <= request_write_data[0];
         loop_enable <= request_write_data[1];
         meter_enable <= request_write_data[3];
+        clip_enable <= request_write_data[4];
       end
     end
   end
@@ -209,6 +219,9 @@
       jump_shift <= RESET_JUMP_SHIFT;
       aclr_margin <= RESET_ACLR_MARGIN;
       nco_freq <= RESET_NCO_FREQ;
+      clip_threshold <= RESET_CLIP_T;
+      clip_limit <= RESET_CLIP_LIMIT;
+      clip_step <= RESET_CLIP_STEP;
     end else begin
       if (write_strobe[ADDR_T_MIN[4:0]]) begin
         t_min <= request_write_data[15:0];
@@ -246,6 +259,15 @@
       if (write_strobe[ADDR_ACLR_MARGIN[4:0]]) begin
         aclr_margin <= request_write_data[3:0];
       end
+      if (write_strobe[ADDR_CLIP_T[4:0]]) begin
+        clip_threshold <= request_write_data[15:0];
+      end
+      if (write_strobe[ADDR_CLIP_LIMIT[4:0]]) begin
+        clip_limit <= request_write_data[15:0];
+      end
+      if (write_strobe[ADDR_CLIP_STEP[4:0]]) begin
+        clip_step <= request_write_data[15:0];
+      end
     end
   end
 
@@ -255,8 +277,9 @@
       register_value[i] = 32'd0;
     end
     register_value[ADDR_ID[4:0]] = ID_VALUE;
-    register_value[ADDR_CTRL[4:0]] = {28'd0, meter_enable, commit_pending, loop_enable, enable};
-    register_value[ADDR_STATUS[4:0]] = {26'd0, clear_busy, sweep_busy, strobe_missed, commit_pending, pulses_valid, bank_sel};
+    register_value[ADDR_CTRL[4:0]] = {27'd0, clip_enable, meter_enable, commit_pending, loop_enable, enable};
+    register_value[ADDR_STATUS[4:0]] = {24'd0, target_unreachable, clip_hold, clear_busy, sweep_busy, strobe_missed,
+                                        commit_pending, pulses_valid, bank_sel};
     register_value[ADDR_THRESHOLD[4:0]] = {16'd0, threshold};
     register_value[ADDR_GAIN[4:0]] = {20'd0, gain};
     register_value[ADDR_T_MIN[4:0]] = {16'd0, t_min};
@@ -277,6 +300,10 @@
     register_value[ADDR_P_UPPER[4:0]] = p_upper;
     register_value[ADDR_MEASURED[4:0]] = {subframe_number, 8'd0, measured_bin};
     register_value[ADDR_ACLR_MARGIN[4:0]] = {28'd0, aclr_margin};
+    register_value[ADDR_CLIP_T[4:0]] = {16'd0, clip_threshold};
+    register_value[ADDR_CLIP_LIMIT[4:0]] = {16'd0, clip_limit};
+    register_value[ADDR_CLIP_STEP[4:0]] = {16'd0, clip_step};
+    register_value[ADDR_CLIP_COUNT[4:0]] = {16'd0, clip_count};
   end
 
   always_comb begin
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-20 19:07:33.669204509 +0000
+++ b/rtl/files.f	2026-12-20 19:07:33.678460112 +0000
@@ -4,13 +4,13 @@
 rtl/clock_gate.sv
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
-rtl/sample_delay.sv
 rtl/obs_pipe.sv
 rtl/peak_detector.sv
 rtl/pulse_allocator.sv
 rtl/pulse_generator.sv
 rtl/delay_line.sv
 rtl/cancel_sum.sv
+rtl/polar_clipper.sv
 rtl/ccdf_histogram.sv
 rtl/aclr_meter.sv
 rtl/loop_controller.sv
diff -ruN a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv	2026-12-20 19:07:33.669249333 +0000
+++ b/rtl/loop_controller.sv	2026-12-20 19:07:33.678699370 +0000
@@ -1,17 +1,18 @@
 // Threshold and gain loop, run once per accepted subframe strobe.
 //
 // An accepted strobe swaps the histogram bank, closes the meter channel and latches the subframe's sample
-// count, input power and dropped peaks. We then form N * CCDF_PROB >> 16 with a serial multiplier and sweep the
-// old histogram bank from bin 255 down, taking the first bin whose running sum exceeds that bound as the
-// measured bin. A short decision pipeline steps the threshold and gain within their bounds and writes the
-// subframe's record to the log. Strobes that arrive while this runs, or during the histogram's clear pass after
-// reset, are ignored and flagged.
+// count, clip count, input power and dropped peaks. We then form N * CCDF_PROB >> 16 with a serial multiplier
+// and sweep the old histogram bank from bin 255 down, taking the first bin whose running sum exceeds that bound
+// as the measured bin. A short decision pipeline weighs the ACLR, the CCDF and the clip count, steps the
+// threshold and gain within their bounds and writes the subframe's record to the log. Strobes that arrive while
+// this runs, or during the histogram's clear pass after reset, are ignored and flagged.
 module loop_controller (
     input  logic        clk,
     input  logic        rst_n,
 
     input  logic        sf_strobe,
     input  logic        se_y,
+    input  logic        clipped,
     output logic        strobe_accepted,
 
     input  logic [31:0] power_sum,
@@ -47,6 +48,10 @@
     input  logic [31:0] aclr_limit,
     input  logic [3:0]  jump_shift,
     input  logic [3:0]  aclr_margin,
+    input  logic        clip_enable,
+    input  logic [15:0] clip_threshold,
+    input  logic [15:0] clip_limit,
+    input  logic [15:0] clip_step,
     input  logic        commit,
     input  logic        strobe_missed_clear,
 
@@ -63,6 +68,9 @@
     output logic [31:0] p_in,
     output logic [7:0]  measured_bin,
     output logic [15:0] subframe_number,
+    output logic [15:0] clip_count,
+    output logic        clip_hold,
+    output logic        target_unreachable,
 
     output logic        log_write,
     output logic [5:0]  log_address,
@@ -78,12 +86,18 @@
         LOG
     } state_t;
 
+    localparam logic [1:0] CLIP_NONE        = 2'b00;
+    localparam logic [1:0] CLIP_COUNT       = 2'b01;
+    localparam logic [1:0] CLIP_HELD        = 2'b10;
+    localparam logic [1:0] CLIP_UNREACHABLE = 2'b11;
+
     state_t      state;
     logic        strobe_q;
     logic        started;
     logic        first_subframe;
 
     logic [31:0] sample_count;
+    logic [15:0] clip_counter;
     logic [31:0] subframe_samples;
     logic [31:0] p_in_prev;
     logic [7:0]  dropped;
@@ -121,8 +135,20 @@
     logic [17:0] threshold_sum;
     logic [13:0] gain_sum;
     logic        step_taken;
+    logic        clip_over;
+    logic        clip_near;
+    logic        unreachable;
+    logic [15:0] threshold_upper;
+    logic [1:0]  clip_code;
 
     logic        counted;
+    logic        clip_counted;
+    logic [16:0] clip_sum;
+    logic [9:0]  clip_bin;
+    logic        down_wanted;
+    logic        step_wanted;
+    logic [1:0]  code_wanted;
+    logic [7:0]  clip_count_logged;
     logic [15:0] distance_step;
     logic        raise_threshold;
     logic        lower_gain;
@@ -185,10 +211,24 @@
         end
     end
 
+    // clipped output samples of the subframe, counted like the samples
+    assign clip_counted = counted && clipped;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_counter <= 16'd0;
+        end else if (strobe_accepted) begin
+            clip_counter <= {15'd0, clip_counted};
+        end else if (clip_counted && (clip_counter != 16'hFFFF)) begin
+            clip_counter <= clip_counter + 16'd1;
+        end
+    end
+
     // subframe values at the strobe
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             subframe_samples <= 32'd0;
+            clip_count       <= 16'd0;
             p_in             <= 32'd0;
             p_in_prev        <= 32'd0;
             dropped          <= 8'd0;
@@ -196,6 +236,7 @@
             first_subframe   <= 1'b0;
         end else if (strobe_accepted) begin
             subframe_samples <= sample_count;
+            clip_count       <= clip_counter;
             p_in             <= power_sum;
             p_in_prev        <= p_in;
             dropped          <= dropped_in_subframe;
@@ -365,23 +406,36 @@
     end
 
     // decision, step 0
+    // No clipped sample lands above bin (C + (C >> 7)) >> 7, since the magnitude estimate reads at most 0.8% high.
+    // With that bin below M_TARGET the CCDF cannot reach its target, and the loop takes no CCDF step.
+    assign clip_sum = {1'b0, clip_threshold} + {8'd0, clip_threshold[15:7]};
+    assign clip_bin = 10'(clip_sum >> 7);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            skipped    <= 1'b0;
-            aclr_valid <= 1'b0;
-            stale      <= 1'b0;
-            aclr_over  <= 1'b0;
-            above      <= 1'b0;
-            below      <= 1'b0;
-            distance   <= 8'd0;
+            skipped         <= 1'b0;
+            aclr_valid      <= 1'b0;
+            stale           <= 1'b0;
+            aclr_over       <= 1'b0;
+            above           <= 1'b0;
+            below           <= 1'b0;
+            distance        <= 8'd0;
+            clip_over       <= 1'b0;
+            clip_near       <= 1'b0;
+            unreachable     <= 1'b0;
+            threshold_upper <= 16'd0;
         end else if ((state == DECIDE) && (decide_step == 2'd0)) begin
-            skipped    <= first_subframe || !loop_enable;
-            aclr_valid <= lower_valid && upper_valid;
-            stale      <= lower_valid && upper_valid && ((p_lower >= p_upper) ? !lower_fresh : !upper_fresh);
-            aclr_over  <= lower_valid && upper_valid && ((p_lower > aclr_limit) || (p_upper > aclr_limit));
-            above      <= sweep_bin > m_target;
-            below      <= sweep_bin < m_target;
-            distance   <= (sweep_bin > m_target) ? (sweep_bin - m_target) : (m_target - sweep_bin);
+            skipped         <= first_subframe || !loop_enable;
+            aclr_valid      <= lower_valid && upper_valid;
+            stale           <= lower_valid && upper_valid && ((p_lower >= p_upper) ? !lower_fresh : !upper_fresh);
+            aclr_over       <= lower_valid && upper_valid && ((p_lower > aclr_limit) || (p_upper > aclr_limit));
+            above           <= sweep_bin > m_target;
+            below           <= sweep_bin < m_target;
+            distance        <= (sweep_bin > m_target) ? (sweep_bin - m_target) : (m_target - sweep_bin);
+            clip_over       <= clip_enable && (clip_count > clip_limit);
+            clip_near       <= clip_enable && (clip_count > (clip_limit >> 1));
+            unreachable     <= clip_enable && (clip_bin < {2'b00, m_target});
+            threshold_upper <= (clip_enable && (clip_threshold < t_max)) ? clip_threshold : t_max;
         end
     end
 
@@ -399,7 +453,11 @@
             aclr_near <= aclr_valid && ((p_lower > near_bound) || (p_upper > near_bound));
             hold <= (p_in_prev != 32'd0)
                  && (({1'b0, p_in} > ({1'b0, p_in_prev} + {1'b0, jump})) || (p_in < (p_in_prev - jump)));
-            if (aclr_over || (distance_step > t_step_max)) begin
+            if (aclr_over) begin
+                threshold_step <= t_step_max;
+            end else if (clip_over) begin
+                threshold_step <= clip_step;
+            end else if (distance_step > t_step_max) begin
                 threshold_step <= t_step_max;
             end else begin
                 threshold_step <= distance_step;
@@ -407,19 +465,57 @@
         end
     end
 
-    // decision, step 2
-    assign raise_threshold = aclr_over || below;
+    // decision, step 2, the first row of the table that holds
+    // Where the clip count is over its limit and the CCDF wants T up, the count wins. The CCDF raises T again
+    // only once the count is at most half the limit, and the band in between keeps the loop from alternating.
+    assign down_wanted     = clip_over || (above && !unreachable);
+    assign raise_threshold = aclr_over || (below && !clip_over);
     assign lower_gain      = aclr_over;
-    assign raise_gain      = !aclr_over && above;
+    assign raise_gain      = !aclr_over && (clip_over || above);
+
+    always_comb begin
+        if (skipped || hold) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_NONE;
+        end else if (aclr_over && clip_over) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_HELD;
+        end else if (stale && (aclr_over || down_wanted)) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_NONE;
+        end else if (aclr_over) begin
+            step_wanted = 1'b1;
+            code_wanted = CLIP_NONE;
+        end else if (aclr_near && down_wanted) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_NONE;
+        end else if (clip_over) begin
+            step_wanted = 1'b1;
+            code_wanted = CLIP_COUNT;
+        end else if (unreachable) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_UNREACHABLE;
+        end else if (above) begin
+            step_wanted = 1'b1;
+            code_wanted = CLIP_NONE;
+        end else if (below && clip_near) begin
+            step_wanted = 1'b0;
+            code_wanted = CLIP_NONE;
+        end else begin
+            step_wanted = below;
+            code_wanted = CLIP_NONE;
+        end
+    end
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             step_taken    <= 1'b0;
+            clip_code     <= CLIP_NONE;
             threshold_sum <= 18'd0;
             gain_sum      <= 14'd0;
         end else if ((state == DECIDE) && (decide_step == 2'd2)) begin
-            step_taken <= !skipped && !hold && !(stale && (aclr_over || above))
-                       && (aclr_over || (above && !aclr_near) || below);
+            step_taken <= step_wanted;
+            clip_code  <= code_wanted;
             if (raise_threshold) begin
                 threshold_sum <= {2'b00, threshold} + {2'b00, threshold_step};
             end else begin
@@ -442,7 +538,8 @@
             if (!step_taken) begin
                 threshold_next <= threshold;
             end else if (raise_threshold) begin
-                threshold_next <= ($signed(threshold_sum) > $signed({2'b00, t_max})) ? t_max : threshold_sum[15:0];
+                threshold_next <= ($signed(threshold_sum) > $signed({2'b00, threshold_upper}))
+                                ? threshold_upper : threshold_sum[15:0];
             end else begin
                 threshold_next <= ($signed(threshold_sum) < $signed({2'b00, t_min})) ? t_min : threshold_sum[15:0];
             end
@@ -460,18 +557,23 @@
     assign step_valid     = (state == LOG) && step_taken;
     assign log_write      = (state == LOG);
     assign log_address    = subframe_count[5:0];
+    assign clip_count_logged = (clip_count > 16'd255) ? 8'd255 : clip_count[7:0];
     assign log_write_data = {threshold_next, gain_next, sweep_bin, hold, aclr_over, aclr_valid, skipped,
-                             dropped, subframe_count};
+                             dropped, clip_count_logged, clip_code, subframe_count[5:0]};
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            subframe_count  <= 16'd0;
-            subframe_number <= 16'd0;
-            measured_bin    <= 8'd0;
+            subframe_count     <= 16'd0;
+            subframe_number    <= 16'd0;
+            measured_bin       <= 8'd0;
+            clip_hold          <= 1'b0;
+            target_unreachable <= 1'b0;
         end else if (state == LOG) begin
-            subframe_count  <= subframe_count + 16'd1;
-            subframe_number <= subframe_count;
-            measured_bin    <= sweep_bin;
+            subframe_count     <= subframe_count + 16'd1;
+            subframe_number    <= subframe_count;
+            measured_bin       <= sweep_bin;
+            clip_hold          <= clip_code == CLIP_HELD;
+            target_unreachable <= clip_code == CLIP_UNREACHABLE;
         end
     end
 
