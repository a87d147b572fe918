diff -ru a/tb/tfu_top_checker.sv b/tb/tfu_top_checker.sv
--- a/tb/tfu_top_checker.sv
+++ b/tb/tfu_top_checker.sv
@@ -140,11 +140,16 @@
   string test_name;
 
   initial begin
+    string cases;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh($sformatf("tests/cases/tfu_top_%s.req", test_name), records);
-    $readmemh($sformatf("tests/cases/tfu_top_%s.lines", test_name), lines);
+    // A revision's own cases may stand in another folder
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    $readmemh($sformatf("%s/tfu_top_%s.req", cases, test_name), records);
+    $readmemh($sformatf("%s/tfu_top_%s.lines", cases, test_name), lines);
     cycle = 0;
     stalled = 0;
     stalled_1 = 0;
diff -ru a/tb/tfu_top_source.sv b/tb/tfu_top_source.sv
--- a/tb/tfu_top_source.sv
+++ b/tb/tfu_top_source.sv
@@ -26,10 +26,15 @@
 
   initial begin
     string name;
+    string cases;
     if (!$value$plusargs("test=%s", name)) begin
       name = "workload";
     end
-    $readmemh($sformatf("tests/cases/tfu_top_%s.req", name), records);
+    // A revision's own cases may stand in another folder
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    $readmemh($sformatf("%s/tfu_top_%s.req", cases, name), records);
     req_valid = 1'b0;
     offer_index = -1;
     queued = 0;
diff -ru a/tb/tfu_top_tb.sv b/tb/tfu_top_tb.sv
--- a/tb/tfu_top_tb.sv
+++ b/tb/tfu_top_tb.sv
@@ -764,6 +764,7 @@
 
   initial begin
     string name;
+    string cases;
     bit done;
     int pc;
     logic [71:0] word;
@@ -786,7 +787,11 @@
     if (!$value$plusargs("test=%s", name)) begin
       name = "workload";
     end
-    $readmemh($sformatf("tests/cases/tfu_top_%s.prog", name), program_words);
+    // A revision's own cases may stand in another folder
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    $readmemh($sformatf("%s/tfu_top_%s.prog", cases, name), program_words);
 
     // Both resets from the start; outputs are judged once they have acted.
     #2;
