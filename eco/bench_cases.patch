diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' a/tb/pmon_tb.sv b/tb/pmon_tb.sv
--- a/tb/pmon_tb.sv	2026-12-25 10:56:49.071871110 +0000
+++ b/tb/pmon_tb.sv	2026-12-25 10:56:49.109140176 +0000
@@ -231,10 +231,15 @@
   int          case_frames = 1;
   logic [63:0] case_record = '0;
 
+  string cases_folder = "tests/cases";
+
   task automatic load_case(input string name);
     string path;
 
-    path = {"tests/cases/", name, "/"};
+    // Read the cases from the folder that +cases names, so that a patched copy reads its own
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases";
+    path = {cases_folder, "/", name, "/"};
     for (int i = 0; i < 4; i++)
       config_data[i] = 32'hDEAD_BEEF;
     for (int i = 0; i < MAX_FRAMES; i++)
