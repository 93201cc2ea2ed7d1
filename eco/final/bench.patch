--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -8,8 +8,8 @@
   localparam real RING_PERIOD_NS = 40.0;
   localparam real RING_PHASE_NS = 2.9;
 
-  localparam int CORE_DEPTH = 65536;
-  localparam int OUTPUT_DEPTH = 65536;
+  localparam int CORE_DEPTH = 131072;
+  localparam int OUTPUT_DEPTH = 131072;
   localparam int RING_DEPTH = 16384;
   localparam int MAX_ERRORS = 30;
 
@@ -106,6 +106,59 @@
   int expected_words = 0;
   logic [1:0] branch_state [0:63];
 
+  // Clipping bound. The bench follows the CTRL and CLIP_T writes that it sends to this node and takes each as
+  // done when its reply leaves with OK. Until a change has passed the threshold square and the samples then in
+  // the clipper, the looser of the two bounds applies.
+  localparam logic [15:0] CTRL_ADDRESS = 16'h0001;
+  localparam logic [15:0] CLIP_T_ADDRESS = 16'h0017;
+  localparam logic [15:0] CLIP_T_RESET = 16'd32767;
+  localparam int CLIP_SETTLE_CYCLES = 24;
+  localparam int CLIP_SETTLE_SAMPLES = 6;
+
+  bit clip_on = 0;
+  logic [15:0] clip_limit = CLIP_T_RESET;
+  bit bound_on = 0;
+  logic [15:0] bound_limit = CLIP_T_RESET;
+  bit bound_lost = 0;
+  int settle_cycles = 0;
+  int settle_samples = 0;
+  bit change_pending = 0;
+  bit change_stale = 0;
+  bit change_is_ctrl = 0;
+  int change_header = 0;
+  logic [15:0] change_value = '0;
+  longint bound_checked = 0;
+
+  task automatic widen_bound(input bit on, input logic [15:0] limit);
+    if (!on) bound_on = 0;
+    else if (bound_on && limit > bound_limit) bound_limit = limit;
+  endtask
+
+  task automatic bound_write_sent(input int header_index, input logic [15:0] address, input logic [15:0] value);
+    // A second change before the first one's reply is not followed, and the run fails at its end
+    if (change_pending) bound_lost = 1;
+    change_pending = 1;
+    change_stale = 0;
+    change_header = header_index;
+    change_is_ctrl = address == CTRL_ADDRESS;
+    change_value = value;
+    if (change_is_ctrl) widen_bound(value[4], clip_limit);
+    else widen_bound(clip_on, value);
+  endtask
+
+  task automatic bound_reply(input int index, input logic [15:0] header);
+    if (!change_pending || index != change_header) return;
+    change_pending = 0;
+    if (header[13] && header[12:11] == 2'b00) begin
+      // Executed before a core reset that has since cleared it, or after: the bench cannot tell
+      if (change_stale) bound_lost = 1;
+      if (change_is_ctrl) clip_on = change_value[4];
+      else clip_limit = change_value;
+      settle_cycles = CLIP_SETTLE_CYCLES;
+      settle_samples = CLIP_SETTLE_SAMPLES;
+    end
+  endtask
+
   // Errors after the first MAX_ERRORS are counted but not printed, so that the run still goes to its end.
   task automatic report_error(input string message);
     error_count++;
@@ -170,15 +223,15 @@
     end
     core_program[0] = '0;
     ring_program[0] = '0;
-    $readmemh({"tests/cases/", test_name, "/core.hex"}, core_program);
-    $readmemh({"tests/cases/", test_name, "/output.hex"}, output_expect);
-    $readmemh({"tests/cases/", test_name, "/ring.hex"}, ring_program);
-    $readmemh({"tests/cases/", test_name, "/reply.hex"}, ring_expect);
+    $readmemh({"tests/cases/final/", test_name, "/core.hex"}, core_program);
+    $readmemh({"tests/cases/final/", test_name, "/output.hex"}, output_expect);
+    $readmemh({"tests/cases/final/", test_name, "/ring.hex"}, ring_program);
+    $readmemh({"tests/cases/final/", test_name, "/reply.hex"}, ring_expect);
     if (core_program[0][63:60] !== CORE_HEADER || core_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/", test_name, "/core.hex has no header"});
+      bench_fail({"tests/cases/final/", test_name, "/core.hex has no header"});
     end
     if (ring_program[0][63:60] !== CORE_HEADER || ring_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/", test_name, "/ring.hex has no header"});
+      bench_fail({"tests/cases/final/", test_name, "/ring.hex has no header"});
     end
     expected_words = int'(ring_program[0][31:0]);
     watchdog_cycles = longint'(core_program[0][59:32]) * 1024;
@@ -231,6 +284,8 @@
   int wait_token = 0;
   bit gap_drawn = 0;
 
+  bit core_held = 0;
+
   // Output checking state
   longint output_index = 0;
   longint epoch_outputs = 0;
@@ -249,10 +304,28 @@
   task automatic check_core_outputs();
     bit sync_reset_n;
     int delay;
+    logic signed [15:0] output_i;
+    logic signed [15:0] output_q;
+    longint power;
 
     // Synchronized reset in this cycle: rst_n as driven three cycles ago
     sync_reset_n = reset_history[2];
 
+    // Clipping bound back at the registers' values once a change has settled
+    if (settle_cycles > 0) settle_cycles--;
+    if (!sync_reset_n) begin
+      if (!core_held && change_pending) change_stale = 1;
+      clip_on = 0;
+      clip_limit = CLIP_T_RESET;
+      settle_cycles = 0;
+      settle_samples = 0;
+    end
+    core_held = !sync_reset_n;
+    if (!change_pending && settle_cycles == 0 && settle_samples == 0) begin
+      bound_on = clip_on;
+      bound_limit = clip_limit;
+    end
+
     if (core_checks_on) begin
       assert (!$isunknown({m_axis_tvalid, obs_out_valid}))
       else report_error("control output unknown on the core side");
@@ -290,6 +363,19 @@
       end
       output_index++;
       epoch_outputs++;
+
+      // Magnitude within the clipping threshold in force
+      if (bound_on && !bound_lost) begin
+        output_i = m_axis_tdata[15:0];
+        output_q = m_axis_tdata[31:16];
+        power = longint'(output_i) * longint'(output_i) + longint'(output_q) * longint'(output_q);
+        if (power > longint'(bound_limit) * longint'(bound_limit)) begin
+          report_error($sformatf("output sample %0d: %08h is over the clipping threshold %0d", output_index - 1,
+                                 m_axis_tdata, bound_limit));
+        end
+        bound_checked++;
+      end
+      if (settle_cycles == 0 && settle_samples > 0) settle_samples--;
     end
 
     // Steady-state throughput: every input of the last 60 cycles was valid
@@ -459,6 +545,10 @@
   int word_count = 0;
   int words_checked = 0;
   int words_lost = 0;
+  int frame_position = 0;
+  int frame_start = 0;
+  logic [15:0] frame_header = '0;
+  logic [15:0] frame_address = '0;
 
   // Words in flight through the node, one slot per ring cycle
   bit slot_valid [0:15];
@@ -537,6 +627,7 @@
     // A reset acting in this cycle clears every word in flight
     if (!sync_reset_n) begin
       ring_checks_on = 1;
+      if (change_pending) bound_lost = 1;
       for (int index = 0; index < 16; index++) begin
         if (slot_alive[index] && slot_valid[index]) words_lost++;
         slot_alive[index] = 0;
@@ -559,6 +650,7 @@
                                  slot_sof[slot]));
         end
         check_ring_word(slot_index[slot], ring_out_data);
+        bound_reply(slot_index[slot], ring_out_data);
       end
       words_checked++;
     end else if (ring_out_valid !== 1'b0) begin
@@ -679,6 +771,22 @@
       if (word_sof) node_framed = 1;
       slot_alive[slot] = node_framed;
     end
+    // Write frames for this node that change the clipping bound
+    if (word_driven && word_sof) begin
+      frame_position = 1;
+      frame_start = word_count;
+      frame_header = ring_in_data;
+    end else if (word_driven && frame_position > 0 && frame_position < 4) begin
+      frame_position++;
+      if (frame_position == 2) frame_address = ring_in_data;
+      if (frame_position == 4 && frame_header[15:13] == 3'b100 && frame_header[5:0] == 6'd0
+          && (frame_address == CTRL_ADDRESS || frame_address == CLIP_T_ADDRESS)) begin
+        bound_write_sent(frame_start, frame_address, ring_in_data);
+      end
+    end else begin
+      frame_position = 0;
+    end
+
     if (word_driven) begin
       if (!slot_alive[slot]) words_lost++;
       word_count++;
@@ -734,6 +842,10 @@
     end
     $display("run %s: %0d output samples and %0d ring words checked, %0d ring words lost in resets, %0d core cycles",
              test_name, output_index, words_checked, words_lost, core_cycle);
+    $display("run %s: %0d output samples held to the clipping threshold", test_name, bound_checked);
+    if (bound_lost) begin
+      report_error("the clipping bound was dropped after a CTRL or CLIP_T write that the bench cannot follow");
+    end
     if (delay_max >= 0) begin
       if (delay_min != delay_max) begin
         report_error($sformatf("sample delay not constant: %0d to %0d", delay_min, delay_max));
