--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -168,6 +168,39 @@
     end
   endtask
 
+  // Identifier of release 1.2, checked in the reply to every executed ID read whatever the run files expect
+  localparam logic [15:0] ID_ADDRESS = 16'h0000;
+  localparam logic [31:0] RELEASE_ID = 32'h43465203;
+
+  int id_reads [$];
+  int id_sent = 0;
+  int id_checked = 0;
+  int id_header = -1;
+  bit id_executed = 0;
+
+  task automatic id_reply(input int index, input logic [15:0] word);
+    // A frame lost in a reset leaves no reply
+    while (id_reads.size() > 0 && index > id_reads[0] + 3) void'(id_reads.pop_front());
+    if (id_reads.size() == 0 || index < id_reads[0]) return;
+    if (index == id_reads[0]) begin
+      id_header = index;
+      id_executed = word[13] && word[12:11] == 2'b00;
+    end else if (id_header == id_reads[0] && id_executed) begin
+      if (index == id_reads[0] + 2 && word !== RELEASE_ID[31:16]) begin
+        report_error($sformatf("ring word %0d: ID bits 31:16 read %04h, release 1.2 has %04h", index, word,
+                               RELEASE_ID[31:16]));
+      end
+      if (index == id_reads[0] + 3) begin
+        if (word !== RELEASE_ID[15:0]) begin
+          report_error($sformatf("ring word %0d: ID bits 15:0 read %04h, release 1.2 has %04h", index, word,
+                                 RELEASE_ID[15:0]));
+        end
+        id_checked++;
+      end
+    end
+    if (index == id_reads[0] + 3) void'(id_reads.pop_front());
+  endtask
+
   task automatic bench_fail(input string message);
     $display("ERROR at %0.1f ns: %s", $realtime, message);
     $display("BENCH FAIL");
@@ -223,15 +256,15 @@
     end
     core_program[0] = '0;
     ring_program[0] = '0;
-    $readmemh({"tests/cases/final/", test_name, "/core.hex"}, core_program);
-    $readmemh({"tests/cases/final/", test_name, "/output.hex"}, output_expect);
-    $readmemh({"tests/cases/final/", test_name, "/ring.hex"}, ring_program);
-    $readmemh({"tests/cases/final/", test_name, "/reply.hex"}, ring_expect);
+    $readmemh({"tests/cases/final_gain/", test_name, "/core.hex"}, core_program);
+    $readmemh({"tests/cases/final_gain/", test_name, "/output.hex"}, output_expect);
+    $readmemh({"tests/cases/final_gain/", test_name, "/ring.hex"}, ring_program);
+    $readmemh({"tests/cases/final_gain/", test_name, "/reply.hex"}, ring_expect);
     if (core_program[0][63:60] !== CORE_HEADER || core_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/final/", test_name, "/core.hex has no header"});
+      bench_fail({"tests/cases/final_gain/", test_name, "/core.hex has no header"});
     end
     if (ring_program[0][63:60] !== CORE_HEADER || ring_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/final/", test_name, "/ring.hex has no header"});
+      bench_fail({"tests/cases/final_gain/", test_name, "/ring.hex has no header"});
     end
     expected_words = int'(ring_program[0][31:0]);
     watchdog_cycles = longint'(core_program[0][59:32]) * 1024;
@@ -651,6 +684,7 @@
         end
         check_ring_word(slot_index[slot], ring_out_data);
         bound_reply(slot_index[slot], ring_out_data);
+        id_reply(slot_index[slot], ring_out_data);
       end
       words_checked++;
     end else if (ring_out_valid !== 1'b0) begin
@@ -783,6 +817,11 @@
           && (frame_address == CTRL_ADDRESS || frame_address == CLIP_T_ADDRESS)) begin
         bound_write_sent(frame_start, frame_address, ring_in_data);
       end
+      if (frame_position == 4 && frame_header[15:13] == 3'b010 && frame_header[5:0] == 6'd0
+          && frame_address == ID_ADDRESS) begin
+        id_reads.push_back(frame_start);
+        id_sent++;
+      end
     end else begin
       frame_position = 0;
     end
@@ -843,6 +882,8 @@
     $display("run %s: %0d output samples and %0d ring words checked, %0d ring words lost in resets, %0d core cycles",
              test_name, output_index, words_checked, words_lost, core_cycle);
     $display("run %s: %0d output samples held to the clipping threshold", test_name, bound_checked);
+    $display("run %s: %0d of %0d ID reads executed and checked against %08h", test_name, id_checked, id_sent,
+             RELEASE_ID);
     if (bound_lost) begin
       report_error("the clipping bound was dropped after a CTRL or CLIP_T write that the bench cannot follow");
     end
