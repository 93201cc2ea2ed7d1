diff -ruN a/rtl/aclr_meter.sv b/rtl/aclr_meter.sv
--- a/rtl/aclr_meter.sv
+++ b/rtl/aclr_meter.sv
@@ -4,7 +4,8 @@
 // dump over 16 samples, and add the power of each dump to a saturating sum for the subframe. The mixer takes the
 // top 12 bits of each sample and forms the complex product with three multipliers. An accepted strobe stores
 // the sum for the channel just measured and switches to the other channel, the lower one first after reset. The
-// meter runs on a gated clock that stops while it is disabled and opens for the strobe.
+// meter runs on a gated clock that stops while it is disabled and opens for the strobe. Within it the mixer
+// loads only for a valid sample and the squarer and its sum only around a dump.
 module aclr_meter (
     input  logic        clk,
     input  logic        rst_n,
@@ -31,6 +32,11 @@
     logic        phase_clk;
     logic        integral_clk;
     logic        power_clk;
+    logic        strobe_clk;
+    logic        mixer_clk;
+    logic        dump_clk;
+    logic        square_clk;
+    logic        dump;
     logic [7:1]  strobe_delay;
     logic [7:1]  store_delay;
     logic        upper_channel;
@@ -166,8 +172,16 @@
 
     // strobe along the pipeline
     // Blocks already in the pipeline at a strobe belong to the finished channel, so the integrator restarts
-    // when the strobe reaches its stage, and the sum is stored once the last such block has been added.
-    always_ff @(posedge clk or negedge rst_n) begin
+    // when the strobe reaches its stage, and the sum is stored once the last such block has been added. Both
+    // delay lines are zero and stay so while no strobe is in them, so their clock stops then.
+    clock_gate u_strobe_gate (
+        .clk         (clk),
+        .enable      (strobe || (|strobe_delay) || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (strobe_clk)
+    );
+
+    always_ff @(posedge strobe_clk or negedge rst_n) begin
         if (!rst_n) begin
             strobe_delay <= '0;
             store_delay  <= '0;
@@ -225,6 +239,31 @@
         .gated_clk   (power_clk)
     );
 
+    // The mixer's products and shifted sums load for a valid sample only, and the dump, square and energy
+    // registers only in the cycles of a dump that feed the next power sum.
+    assign dump = shifted_valid && (dump_count == 4'd15);
+
+    clock_gate u_mixer_gate (
+        .clk         (clk),
+        .enable      (meter_active && (sample_valid || product_valid)),
+        .test_enable (scan_en),
+        .gated_clk   (mixer_clk)
+    );
+
+    clock_gate u_dump_gate (
+        .clk         (clk),
+        .enable      (meter_active && (dump || dump_ready)),
+        .test_enable (scan_en),
+        .gated_clk   (dump_clk)
+    );
+
+    clock_gate u_square_gate (
+        .clk         (clk),
+        .enable      (meter_active && (dump_ready || square_valid)),
+        .test_enable (scan_en),
+        .gated_clk   (square_clk)
+    );
+
     // channel and stored powers
     // A disabled meter stores nothing, so that a channel it did not measure is never taken as valid. The
     // channel still alternates with every strobe. The store comes seven cycles after the strobe, when the
@@ -295,7 +334,8 @@
         end
     end
 
-    always_ff @(posedge meter_clk) begin
+    // Sample and table registers load with the phase
+    always_ff @(posedge phase_clk) begin
         sample_i     <= truncated_i;
         sample_q     <= truncated_q;
         sample_sum   <= {truncated_i[11], truncated_i} + {truncated_q[11], truncated_q};
@@ -318,7 +358,7 @@
     assign mix_i      = $signed(sample_i) * $signed(cosine_plus);
     assign mix_q      = $signed(sample_q) * $signed(cosine_minus);
 
-    always_ff @(posedge meter_clk) begin
+    always_ff @(posedge mixer_clk) begin
         product_common <= mix_common;
         product_i      <= mix_i;
         product_q      <= mix_q;
@@ -336,7 +376,7 @@
         end
     end
 
-    always_ff @(posedge meter_clk) begin
+    always_ff @(posedge mixer_clk) begin
         shifted_i <= 17'(sum_i >> 7);
         shifted_q <= 17'(sum_q >> 7);
     end
@@ -349,7 +389,7 @@
         if (!rst_n) begin
             dump_ready <= 1'b0;
         end else begin
-            dump_ready <= shifted_valid && (dump_count == 4'd15);
+            dump_ready <= dump;
         end
     end
 
@@ -376,9 +416,9 @@
 
     // The squarer reads dump_i only, and the Q sum moves into it one cycle after the dump. We keep the top 17
     // bits of each sum, which moves a dump's power by less than 0.01% of full scale and makes the squarer smaller.
-    always_ff @(posedge meter_clk) begin
+    always_ff @(posedge dump_clk) begin
         dump_q <= 17'(integral_q_next >> 4);
-        if (shifted_valid && (dump_count == 4'd15)) begin
+        if (dump) begin
             dump_i <= 17'(integral_i_next >> 4);
         end else begin
             dump_i <= dump_q;
@@ -402,7 +442,7 @@
         end
     end
 
-    always_ff @(posedge meter_clk) begin
+    always_ff @(posedge square_clk) begin
         square <= square_product;
         energy <= square_first ? square : energy + square;
     end
diff -ruN a/rtl/ccdf_histogram.sv b/rtl/ccdf_histogram.sv
--- a/rtl/ccdf_histogram.sv
+++ b/rtl/ccdf_histogram.sv
@@ -10,6 +10,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        reset_pending_n,
+    input  logic        scan_en,
 
     input  logic        se_y,
     input  logic [31:0] y,
@@ -94,8 +95,32 @@
     logic        sweep_clear0;
     logic        sweep_clear1;
 
-    // bank select and clear pass
-    always_ff @(posedge clk or negedge rst_n) begin
+    logic        in_load;
+    logic        read_pending0;
+    logic        read_pending1;
+    logic        bank_clk;
+    logic        input_clk;
+    logic        abs_clk;
+    logic        hilo_clk;
+    logic        bin_clk;
+    logic        capture_clk;
+    logic        increment_clk;
+    logic        read0_clk;
+    logic        read1_clk;
+    logic        write1_clk;
+    logic        write2_clk;
+
+    // bank select, clear pass and sweep clear
+    // The reset sets clear_busy, which holds this gate open until the clear pass is done. The gates of cleared
+    // registers also open while the reset is held, since a simulator applies the clear only on an edge.
+    clock_gate u_bank_gate (
+        .clk         (clk),
+        .enable      (clear_busy || swap || sweep_read || sweep_clear_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (bank_clk)
+    );
+
+    always_ff @(posedge bank_clk or negedge rst_n) begin
         if (!rst_n) begin
             active_bank <= 1'b0;
         end else if (swap) begin
@@ -103,7 +128,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge bank_clk or negedge rst_n) begin
         if (!rst_n) begin
             clear_busy    <= 1'b1;
             clear_address <= 8'd0;
@@ -116,17 +141,32 @@
     end
 
     // input register
+    assign in_load = se_y && !clear_busy;
+
+    clock_gate u_input_gate (
+        .clk         (clk),
+        .enable      (in_load || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (input_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             in_valid <= 1'b0;
-            in_bank  <= 1'b0;
         end else begin
-            in_valid <= se_y && !clear_busy;
-            in_bank  <= active_bank ^ swap;
+            in_valid <= in_load;
+        end
+    end
+
+    always_ff @(posedge input_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            in_bank <= 1'b0;
+        end else begin
+            in_bank <= active_bank ^ swap;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge input_clk) begin
         in_i <= y[15:0];
         in_q <= y[31:16];
     end
@@ -136,33 +176,59 @@
     assign i_negated = -in_i;
     assign q_negated = -in_q;
 
+    clock_gate u_abs_gate (
+        .clk         (clk),
+        .enable      (in_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (abs_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             abs_valid <= 1'b0;
-            abs_bank  <= 1'b0;
         end else begin
             abs_valid <= in_valid;
-            abs_bank  <= in_bank;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge abs_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            abs_bank <= 1'b0;
+        end else begin
+            abs_bank <= in_bank;
+        end
+    end
+
+    always_ff @(posedge abs_clk) begin
         abs_i <= in_i[15] ? i_negated : in_i;
         abs_q <= in_q[15] ? q_negated : in_q;
     end
 
     // magnitude, larger and smaller part
+    clock_gate u_hilo_gate (
+        .clk         (clk),
+        .enable      (abs_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (hilo_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             hilo_valid <= 1'b0;
-            hilo_bank  <= 1'b0;
         end else begin
             hilo_valid <= abs_valid;
-            hilo_bank  <= abs_bank;
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge hilo_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hilo_bank <= 1'b0;
+        end else begin
+            hilo_bank <= abs_bank;
+        end
+    end
+
+    always_ff @(posedge hilo_clk) begin
         if (abs_i >= abs_q) begin
             hilo_hi <= abs_i;
             hilo_lo <= abs_q;
@@ -178,15 +244,28 @@
     assign magnitude        = ((hilo_lo >> 1) >= (hilo_hi >> 3)) ? magnitude_sum : hilo_hi;
     assign magnitude_coarse = 9'(magnitude >> 7);
 
+    clock_gate u_bin_gate (
+        .clk         (clk),
+        .enable      (hilo_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (bin_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             rd_valid <= 1'b0;
-            rd_bank  <= 1'b0;
-            rd_bin   <= 8'd0;
         end else begin
             rd_valid <= hilo_valid;
-            rd_bank  <= hilo_bank;
-            rd_bin   <= magnitude_coarse[8] ? 8'd255 : magnitude_coarse[7:0];
+        end
+    end
+
+    always_ff @(posedge bin_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rd_bank <= 1'b0;
+            rd_bin  <= 8'd0;
+        end else begin
+            rd_bank <= hilo_bank;
+            rd_bin  <= magnitude_coarse[8] ? 8'd255 : magnitude_coarse[7:0];
         end
     end
 
@@ -198,15 +277,28 @@
     assign rmw_read  = rd_valid && !match_cap && !match_inc;
 
     // read data capture
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (rd_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (capture_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            cap_valid    <= 1'b0;
+            cap_valid <= 1'b0;
+        end else begin
+            cap_valid <= rd_valid;
+        end
+    end
+
+    always_ff @(posedge capture_clk or negedge rst_n) begin
+        if (!rst_n) begin
             cap_bank     <= 1'b0;
             cap_bin      <= 8'd0;
             cap_forward1 <= 1'b0;
             cap_forward2 <= 1'b0;
         end else begin
-            cap_valid    <= rd_valid;
             cap_bank     <= rd_bank;
             cap_bin      <= rd_bin;
             cap_forward1 <= match_cap;
@@ -214,15 +306,28 @@
         end
     end
 
+    clock_gate u_increment_gate (
+        .clk         (clk),
+        .enable      (cap_valid || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (increment_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            inc_valid    <= 1'b0;
+            inc_valid <= 1'b0;
+        end else begin
+            inc_valid <= cap_valid;
+        end
+    end
+
+    always_ff @(posedge increment_clk or negedge rst_n) begin
+        if (!rst_n) begin
             inc_bank     <= 1'b0;
             inc_bin      <= 8'd0;
             inc_forward1 <= 1'b0;
             inc_forward2 <= 1'b0;
         end else begin
-            inc_valid    <= cap_valid;
             inc_bank     <= cap_bank;
             inc_bin      <= cap_bin;
             inc_forward1 <= cap_forward1;
@@ -230,8 +335,37 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Each bank's capture loads in the cycle after a read of that bank, sample or sweep. The macro keeps its
+    // read data until the next read, so the register holds what a capture in every cycle would take.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_pending0 <= 1'b0;
+            read_pending1 <= 1'b0;
+        end else begin
+            read_pending0 <= hist0_a_enable;
+            read_pending1 <= hist1_a_enable;
+        end
+    end
+
+    clock_gate u_read0_gate (
+        .clk         (clk),
+        .enable      (read_pending0),
+        .test_enable (scan_en),
+        .gated_clk   (read0_clk)
+    );
+
+    clock_gate u_read1_gate (
+        .clk         (clk),
+        .enable      (read_pending1),
+        .test_enable (scan_en),
+        .gated_clk   (read1_clk)
+    );
+
+    always_ff @(posedge read0_clk) begin
         read_data0 <= hist0_a_read_data;
+    end
+
+    always_ff @(posedge read1_clk) begin
         read_data1 <= hist1_a_read_data;
     end
 
@@ -250,13 +384,33 @@
 
     assign count_next = (count_base == 32'hFFFF_FFFF) ? count_base : count_base + 32'd1;
 
-    always_ff @(posedge clk) begin
+    // write history
+    // The sample one behind takes write1_data in the next cycle, and the sample two behind takes the same count
+    // from write2_data a cycle later. Each register loads only for a count that such a sample will take.
+    clock_gate u_write1_gate (
+        .clk         (clk),
+        .enable      ((cap_valid && cap_forward1) || (rd_valid && match_inc)),
+        .test_enable (scan_en),
+        .gated_clk   (write1_clk)
+    );
+
+    clock_gate u_write2_gate (
+        .clk         (clk),
+        .enable      (cap_valid && cap_forward2),
+        .test_enable (scan_en),
+        .gated_clk   (write2_clk)
+    );
+
+    always_ff @(posedge write1_clk) begin
         write1_data <= count_next;
+    end
+
+    always_ff @(posedge write2_clk) begin
         write2_data <= write1_data;
     end
 
     // sweep clear, one cycle behind its read
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge bank_clk or negedge rst_n) begin
         if (!rst_n) begin
             sweep_clear_valid   <= 1'b0;
             sweep_clear_address <= 8'd0;
diff -ruN a/rtl/cfr.sv b/rtl/cfr.sv
--- a/rtl/cfr.sv
+++ b/rtl/cfr.sv
@@ -68,6 +68,7 @@
   logic        output_open;
   logic        se_y;
   logic        output_clk;
+  logic        warmup_clk;
 
   // Delay SRAM
   logic        delay_a_enable;
@@ -395,13 +396,25 @@
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      warmup <= '0;
       m_axis_tvalid <= 1'b0;
     end else begin
       m_axis_tvalid <= se_y;
-      if (se && !output_open) begin
-        warmup <= warmup + 6'd1;
-      end
+    end
+  end
+
+  // Warm-up count, clocked only until the output opens
+  clock_gate u_warmup_gate (
+    .clk         (clk),
+    .enable      ((se && !output_open) || !core_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (warmup_clk)
+  );
+
+  always_ff @(posedge warmup_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      warmup <= '0;
+    end else if (se && !output_open) begin
+      warmup <= warmup + 6'd1;
     end
   end
 
@@ -410,6 +423,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .reset_pending_n    (core_reset_pending_n),
+    .scan_en            (scan_en),
     .se_y               (se_y),
     .y                  (y),
     .swap               (strobe_accepted),
diff -ruN a/rtl/cfr_regs.sv b/rtl/cfr_regs.sv
--- a/rtl/cfr_regs.sv
+++ b/rtl/cfr_regs.sv
@@ -109,6 +109,8 @@
   // Clocks of the decode and response registers
   logic                         request_clk;
   logic                         response_clk;
+  logic                         access_busy;
+  logic                         access_clk;
 
   // Register writes
   logic                         threshold_clk;
@@ -140,6 +142,8 @@
   logic                         log_issue;
   logic                         log_reading;
   logic                         log_captured;
+  logic                         log_accessed;
+  logic                         log_word_clk;
   logic [63:0]                  log_word;
 
   // Request decode
@@ -165,7 +169,21 @@
 
   assign bad = !(register_hit || pulse_hit || log_hit) || (request_write && read_only);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Access sequencing, control fields and done
+  // Every register on this clock loads only from a request or while one is served, from the request's first
+  // cycle to the cycle after its done. The core's own values (status flags, counts, CLIP_COUNT) are not held
+  // here but read through the read multiplexer when the response loads.
+  assign access_busy = request || register_phase || (|pulse_pending) || refusing || log_pending || log_reading
+                    || log_captured || done;
+
+  clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (access_busy || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (access_clk)
+  );
+
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       register_phase <= 1'b0;
       register_bad <= 1'b0;
@@ -199,7 +217,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
       loop_enable <= 1'b0;
@@ -437,9 +455,9 @@
     end
   end
 
-  // The narrow fields keep their load enables. A gate would cost more than their selects, and the tree builder
-  // may leave a clock of ten registers or fewer without a tree.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The narrow fields keep their load enables on the access clock. A gate of their own would cost more than
+  // their selects, and the tree builder may leave a clock of ten registers or fewer without a tree.
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       m_target <= RESET_M_TARGET;
       jump_shift <= RESET_JUMP_SHIFT;
@@ -500,7 +518,7 @@
   end
 
   // Pulse-table access
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       pulse_pending <= '0;
       refusing <= 1'b0;
@@ -555,7 +573,7 @@
   assign log_ram_write_data = log_write_data;
   assign log_ram_write_mask = {64{1'b1}};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       log_pending <= 1'b0;
       log_reading <= 1'b0;
@@ -571,9 +589,24 @@
     end
   end
 
-  // Read capture at the macro pins
+  // Read capture at the macro pins, in the cycle after each access of the log, a log write or a ring read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      log_accessed <= 1'b0;
+    end else begin
+      log_accessed <= log_ram_enable;
+    end
+  end
+
+  clock_gate u_log_word_gate (
+    .clk         (clk),
+    .enable      (log_accessed || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (log_word_clk)
+  );
+
+  always_ff @(posedge log_word_clk or negedge rst_n) begin
+    if (!rst_n) begin
       log_word <= 64'd0;
     end else begin
       log_word <= log_ram_read_data;
@@ -581,7 +614,7 @@
   end
 
   // Response, status and read data loaded only with done
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
       done <= 1'b0;
     end else begin
diff -ruN a/rtl/delay_line.sv b/rtl/delay_line.sv
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -27,6 +27,7 @@
 
   logic [7:0] write_address;
   logic       sample_clk;
+  logic       address_clk;
 
   assign ram_a_enable = se && reset_pending_n;
   assign ram_a_address = write_address;
@@ -35,7 +36,16 @@
   assign ram_b_address = write_address + READ_OFFSET;
 
   // Write address, advancing once per sample
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Its gate is apart from the capture's because it also opens while the reset is held, since a simulator
+  // applies the asynchronous clear only on an edge.
+  clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (se || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (address_clk)
+  );
+
+  always_ff @(posedge address_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_address <= '0;
     end else if (se) begin
diff -ruN a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv
+++ b/rtl/loop_controller.sv
@@ -175,6 +175,8 @@
     logic        decide0_clk;
     logic        decide1_clk;
     logic        log_clk;
+    logic        sequence_enable;
+    logic        sequence_clk;
 
     // strobe acceptance
     always_ff @(posedge clk or negedge rst_n) begin
@@ -190,7 +192,20 @@
     assign power_clear     = strobe_accepted;
     assign dropped_clear   = strobe_accepted;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // sequence, sweep and status flags
+    // The clock runs with a strobe, the sequence, a commit, a clear of the missed flag or a stored channel, and
+    // through the histogram's clear pass, whose clear_busy the reset sets.
+    assign sequence_enable = strobe_q || sweep_busy || clear_busy || commit || strobe_missed_clear
+                          || lower_stored || upper_stored;
+
+    clock_gate u_sequence_gate (
+        .clk         (clk),
+        .enable      (sequence_enable || !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (sequence_clk)
+    );
+
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             strobe_missed <= 1'b0;
         end else if (strobe_q && (sweep_busy || clear_busy)) begin
@@ -201,7 +216,7 @@
     end
 
     // pulse bank commit
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             commit_pending <= 1'b0;
             bank_sel       <= 1'b0;
@@ -292,7 +307,7 @@
     end
 
     // sequence
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             state         <= IDLE;
             multiply_bit  <= 4'd0;
@@ -406,7 +421,7 @@
     assign sweep_read  = (state == SWEEP) && !drain_busy;
     assign sweep_clear = sweep_read;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             read_delay <= 1'b0;
             data_valid <= 1'b0;
@@ -419,7 +434,7 @@
     // running sum, saturating
     assign cumulative_sum = {1'b0, cumulative} + {1'b0, sweep_data};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             cumulative_valid <= 1'b0;
         end else begin
@@ -450,7 +465,7 @@
     end
 
     // first bin above the bound, bin 0 if none
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             found     <= 1'b0;
             sweep_bin <= 8'd0;
@@ -467,7 +482,7 @@
     // place. Otherwise each measurement drives two steps, one on a stale value, and the loop jumps across the
     // margin below the limit and cycles. With the meter off no channel is measured again, so the rule then
     // stands aside.
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge sequence_clk or negedge rst_n) begin
         if (!rst_n) begin
             lower_fresh <= 1'b0;
             upper_fresh <= 1'b0;
diff -ruN a/rtl/peak_detector.sv b/rtl/peak_detector.sv
--- a/rtl/peak_detector.sv
+++ b/rtl/peak_detector.sv
@@ -2,7 +2,8 @@
 // against the threshold and both neighbours in two, and scale the sample by
 // the excess ratio 1 - T/m and the pulse gain in three more, with one multiply
 // per stage. Threshold, gain and enable are sampled as the magnitude leaves
-// stage 3, and the input power accumulates from that stage too.
+// stage 3, and the input power accumulates from that stage too. From stage 5
+// on the excess pipeline loads only for a sample that can still be a peak.
 module peak_detector
   import cfr_pkg::*;
 (
@@ -82,6 +83,10 @@
   logic        magnitude_clk;
   logic        sample_clk;
   logic        power_clk;
+  logic        candidate_clk;
+  logic        ratio_clk;
+  logic        scale_clk;
+  logic        excess_clk;
 
   // Combinational terms
   logic [16:0] hi_next;
@@ -143,6 +148,37 @@
     .gated_clk   (sample_clk)
   );
 
+  // Excess clocks. A sample in stage 4 that is enabled, above the threshold
+  // and rising is the only one that can become a peak, and from stage 5 on
+  // only a peak goes on, so each stage loads for that sample alone.
+  clock_gate u_candidate_gate (
+    .clk         (clk),
+    .enable      (se && enable4 && above4 && rising4),
+    .test_enable (scan_en),
+    .gated_clk   (candidate_clk)
+  );
+
+  clock_gate u_ratio_gate (
+    .clk         (clk),
+    .enable      (se && peak5),
+    .test_enable (scan_en),
+    .gated_clk   (ratio_clk)
+  );
+
+  clock_gate u_scale_gate (
+    .clk         (clk),
+    .enable      (se && peak6),
+    .test_enable (scan_en),
+    .gated_clk   (scale_clk)
+  );
+
+  clock_gate u_excess_gate (
+    .clk         (clk),
+    .enable      (se && peak7),
+    .test_enable (scan_en),
+    .gated_clk   (excess_clk)
+  );
+
   // Magnitude pipeline, reset so that samples before the first one count as zero
   always_ff @(posedge magnitude_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -176,7 +212,7 @@
     end
   end
 
-  // Sample and excess pipeline, written by every sample before a peak reads it
+  // Sample and excess pipeline up to stage 4, written by every sample
   always_ff @(posedge sample_clk) begin
     i1 <= x_i;
     q1 <= x_q;
@@ -190,18 +226,32 @@
     gain4 <= gain;
     i4 <= i3;
     q4 <= q3;
+  end
+
+  // Stages 5 to 7 and the excess output hold between peaks. The allocator
+  // passes the excess on only with the peak flag.
+  always_ff @(posedge candidate_clk) begin
     recip5 <= RECIP_TABLE[17*index4 +: 16];
     excess5 <= excess4 << shift4;
     gain5 <= gain4;
     i5 <= i4;
     q5 <= q4;
+  end
+
+  always_ff @(posedge ratio_clk) begin
     ratio6 <= 13'(ratio_product >> 21);
     gain6 <= gain5;
     i6 <= i5;
     q6 <= q5;
+  end
+
+  always_ff @(posedge scale_clk) begin
     scale7 <= 13'(scale_product >> 11);
     i7 <= i6;
     q7 <= q6;
+  end
+
+  always_ff @(posedge excess_clk) begin
     exc_i <= sat16(scaled_i);
     exc_q <= sat16(scaled_q);
   end
diff -ruN a/rtl/polar_clipper.sv b/rtl/polar_clipper.sv
--- a/rtl/polar_clipper.sv
+++ b/rtl/polar_clipper.sv
@@ -3,7 +3,8 @@
 // table of 1/sqrt(x) that never reads high, so the clipped magnitude stays at
 // or below C. Five stages form the squares, the sum and its normalization, the
 // table value, the scale and the products, on a clock gated by the sample
-// enable. C^2 comes from a serial square of CLIP_T, and C and C^2 change
+// enable. The operands of each stage load only for a sample that can still be
+// clipped. C^2 comes from a serial square of CLIP_T, and C and C^2 change
 // together.
 module polar_clipper
   import cfr_pkg::*;
@@ -139,8 +140,14 @@
   logic [3:0]  threshold_shift;
   logic [15:0] threshold_normalized;
 
-  // Sample clock
+  // Sample, flag and operand clocks
   logic        sample_clk;
+  logic        flag_clk;
+  logic        clip_active;
+  logic        compare_clk;
+  logic        normalize_clk;
+  logic        table_clk;
+  logic        scale_clk;
 
   // Stage 1, squares
   logic [30:0] square_i;
@@ -316,36 +323,109 @@
     .gated_clk   (sample_clk)
   );
 
-  // The pipeline has no reset, as the output register stays invalid until
-  // y[0]. A square of 2^31 or more is never exceeded, since S is at most 2^31,
-  // so its top bit goes into the enable and stage 1 keeps the other 31.
-  always_ff @(posedge sample_clk) begin
+  // A square of 2^31 or more is never exceeded, since S is at most 2^31, so
+  // its top bit goes into the enable and stage 1 keeps the other 31.
+  assign clip_active = clip_enable && !working_square[31];
+
+  // Flag and operand clocks. Each stage's operands load only with the flag
+  // that lets a clip use them, so they hold while the clipper is off, and the
+  // reciprocal and the scale also hold between clips.
+  clock_gate u_flag_gate (
+    .clk         (clk),
+    .enable      (se || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (flag_clk)
+  );
+
+  clock_gate u_compare_gate (
+    .clk         (clk),
+    .enable      (se && clip_active),
+    .test_enable (scan_en),
+    .gated_clk   (compare_clk)
+  );
+
+  clock_gate u_normalize_gate (
+    .clk         (clk),
+    .enable      (se && enable1),
+    .test_enable (scan_en),
+    .gated_clk   (normalize_clk)
+  );
+
+  clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (se && over2),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
+  clock_gate u_scale_gate (
+    .clk         (clk),
+    .enable      ((se && over3) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (scale_clk)
+  );
+
+  // Clip flags
+  always_ff @(posedge flag_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable1 <= 1'b0;
+      over2 <= 1'b0;
+      over3 <= 1'b0;
+      over4 <= 1'b0;
+      over5 <= 1'b0;
+    end else begin
+      enable1 <= clip_active;
+      over2 <= enable1 && (power > {1'b0, square_limit1});
+      over3 <= over2;
+      over4 <= over3;
+      over5 <= over4;
+    end
+  end
+
+  // Operand and sample registers have no reset, as the output register stays
+  // invalid until y[0].
+  always_ff @(posedge compare_clk) begin
     square_i1 <= square_i;
     square_q1 <= square_q;
-    enable1 <= clip_enable && !working_square[31];
     square_limit1 <= working_square[30:0];
     mantissa1 <= 12'(threshold_normalized >> 4);
     shift1 <= threshold_shift;
-    sample1 <= sample_in;
+  end
 
-    over2 <= enable1 && (power > {1'b0, square_limit1});
+  always_ff @(posedge normalize_clk) begin
     pairs2 <= pairs;
     index2 <= power_top[12] ? {1'b1, power_top[11:7]} : {1'b0, power_top[10:6]};
     frac2 <= power_top[12] ? power_top[6:1] : power_top[5:0];
     mantissa2 <= mantissa1;
     shift2 <= shift1;
+  end
+
+  always_ff @(posedge sample_clk) begin
+    sample1 <= sample_in;
     sample2 <= sample1;
   end
 
+  always_ff @(posedge table_clk) begin
+    rsqrt3 <= base - {6'd0, slope_drop};
+    mantissa3 <= mantissa2[11:2];
+  end
+
+  // The scale starts at zero, so the stage 5 products stay quiet until the
+  // first clip after a reset.
+  always_ff @(posedge scale_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scale4 <= 12'd0;
+    end else begin
+      scale4 <= 12'(scale_product >> 12);
+    end
+  end
+
   // From stage 3 on, a sample that passes needs only its own bits and a
   // clipped one only its signs and what is derived from it, so both share
   // held3 to held5. For a passing sample they hold its bits below the two sign
   // bits. For a clipped one held3 and held4 hold an, bn, the shift and the
   // mantissa's low two bits, and held5 the two magnitudes.
   always_ff @(posedge sample_clk) begin
-    over3 <= over2;
-    rsqrt3 <= base - {6'd0, slope_drop};
-    mantissa3 <= mantissa2[11:2];
     signs3 <= {sample2[31], sample2[15]};
     if (over2) begin
       held3 <= {normalized_q, normalized_i, shift2, mantissa2[1:0]};
@@ -353,12 +433,9 @@
       held3 <= {sample2[30:16], sample2[14:0]};
     end
 
-    over4 <= over3;
-    scale4 <= 12'(scale_product >> 12);
     signs4 <= signs3;
     held4 <= held3;
 
-    over5 <= over4;
     signs5 <= signs4;
     if (over4) begin
       held5 <= {magnitude_q, magnitude_i};
diff -ruN a/rtl/pulse_allocator.sv b/rtl/pulse_allocator.sv
--- a/rtl/pulse_allocator.sv
+++ b/rtl/pulse_allocator.sv
@@ -28,6 +28,7 @@
   logic                  sample_clk;
   logic                  peaks_clk;
   logic                  dropped_clk;
+  logic                  subframe_clk;
 
   // Lowest idle generator
   always_comb begin
@@ -98,7 +99,15 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Peaks dropped in the subframe, cleared at the strobe
+  clock_gate u_subframe_gate (
+    .clk         (clk),
+    .enable      (dropped_clear || dropped || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (subframe_clk)
+  );
+
+  always_ff @(posedge subframe_clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_in_subframe <= '0;
     end else begin
diff -ruN a/rtl/pulse_generator.sv b/rtl/pulse_generator.sv
--- a/rtl/pulse_generator.sv
+++ b/rtl/pulse_generator.sv
@@ -68,6 +68,7 @@
 
   // Gated datapath
   logic        datapath_enable;
+  logic        control_clk;
   logic        excess_clk;
   logic        excess_hold_clk;
   logic        capture_clk;
@@ -118,8 +119,19 @@
   assign idle = !reading && !start;
   assign bank_held = start ? bank_sel : bank_latched;
 
+  // Sequence and access flags, clocked from a start until the last contribution has cleared, and from a ring
+  // request until its done
+  assign datapath_enable = start || reading || read_pending || tap_active || product_valid || contrib_valid;
+
+  clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (datapath_enable || access_request || access_pending || access_done || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (control_clk)
+  );
+
   // Read sequence, one word at offsets 0, 2, .., 62 after the start
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       reading <= 1'b0;
       position <= '0;
@@ -144,7 +156,7 @@
   assign tap_take = se && (start11 || tap_active);
   assign tap_odd = tap_active && tap_index[0];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       start10 <= 1'b0;
       start11 <= 1'b0;
@@ -170,7 +182,7 @@
   end
 
   // Ring access, done two cycles after the grant
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       access_pending <= 1'b0;
       access_read_pending <= 1'b0;
@@ -196,8 +208,6 @@
   // Datapath clocks. Each register group is clocked only in the cycles in which it loads, within the span
   // from the start until the last contribution has cleared. The contribution's gate also opens while the reset
   // is held, since a simulator applies the asynchronous clear only on an edge.
-  assign datapath_enable = start || reading || read_pending || tap_active || product_valid || contrib_valid;
-
   clock_gate u_excess_gate (
     .clk         (clk),
     .enable      (se && start),
