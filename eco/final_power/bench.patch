Release 2.1's bench is release 1.2's, reading its cases from the folder that +cases= names, else from release
1.2's tests/cases/final_gain. Release 2.1 plays release 1.2's runs from there and the runs that it adds from
tests/cases/final_power, all at 7.5 ns.

--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -87,6 +87,7 @@
 
   // Run files
   string test_name;
+  string case_folder = "tests/cases/final_gain";
   logic [63:0] core_program [0:CORE_DEPTH-1];
   logic [31:0] output_expect [0:OUTPUT_DEPTH-1];
   logic [63:0] ring_program [0:RING_DEPTH-1];
@@ -248,6 +249,7 @@
 
   // Load the run
   initial begin
+    void'($value$plusargs("cases=%s", case_folder));
     if (!$value$plusargs("test=%s", test_name)) begin
       bench_fail("no +test=NAME given");
     end
@@ -256,15 +258,15 @@
     end
     core_program[0] = '0;
     ring_program[0] = '0;
-    $readmemh({"tests/cases/final_gain/", test_name, "/core.hex"}, core_program);
-    $readmemh({"tests/cases/final_gain/", test_name, "/output.hex"}, output_expect);
-    $readmemh({"tests/cases/final_gain/", test_name, "/ring.hex"}, ring_program);
-    $readmemh({"tests/cases/final_gain/", test_name, "/reply.hex"}, ring_expect);
+    $readmemh({case_folder, "/", test_name, "/core.hex"}, core_program);
+    $readmemh({case_folder, "/", test_name, "/output.hex"}, output_expect);
+    $readmemh({case_folder, "/", test_name, "/ring.hex"}, ring_program);
+    $readmemh({case_folder, "/", test_name, "/reply.hex"}, ring_expect);
     if (core_program[0][63:60] !== CORE_HEADER || core_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/final_gain/", test_name, "/core.hex has no header"});
+      bench_fail({case_folder, "/", test_name, "/core.hex has no header"});
     end
     if (ring_program[0][63:60] !== CORE_HEADER || ring_program[0][59:32] == 0) begin
-      bench_fail({"tests/cases/final_gain/", test_name, "/ring.hex has no header"});
+      bench_fail({case_folder, "/", test_name, "/ring.hex has no header"});
     end
     expected_words = int'(ring_program[0][31:0]);
     watchdog_cycles = longint'(core_program[0][59:32]) * 1024;
