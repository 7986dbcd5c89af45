diff -ruN a/tb/firenzo_sfs_tb.sv b/tb/firenzo_sfs_tb.sv
--- a/tb/firenzo_sfs_tb.sv	2026-12-24 14:56:24.322673848 +0000
+++ b/tb/firenzo_sfs_tb.sv	2026-12-24 15:09:52.441204005 +0000
@@ -93,6 +93,7 @@
 
   // Case data
   string test_name;
+  string cases;
   string folder;
   logic [31:0] meta [8];
   logic [127:0] events [MAX_EVENTS];
@@ -144,7 +145,11 @@
     tick_delay = period_ns / 5.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    if (cases.getc(cases.len() - 1) != "/")
+      cases = {cases, "/"};
+    folder = {cases, test_name, "/"};
     for (int index = 0; index < 8; index++)
       meta[index] = 32'd0;
     $readmemh({folder, "meta.hex"}, meta);
@@ -196,7 +201,7 @@
                              record[61:60], record[59:52], record[51:49], record[48:39], record[38], record[37:33],
                              record[32], $signed(record[31:16]), $signed(record[15:0]));
       2'd1: return $sformatf("cancelled c%0d beam %0d", record[61:60], record[59:52]);
-      2'd2: return $sformatf("overrun c%0d", record[61:60]);
+      2'd2: return $sformatf("overrun c%0d beam %0d no entry %0d", record[61:60], record[59:52], record[51]);
       default: return $sformatf("dropped %0d", record[15:0]);
     endcase
   endfunction
diff -ruN a/designs/firenzo_sfs.json b/designs/firenzo_sfs.json
--- a/designs/firenzo_sfs.json	2026-12-24 11:07:44.533787807 +0000
+++ b/designs/firenzo_sfs.json	2026-12-24 15:13:02.236157738 +0000
@@ -82,7 +82,8 @@
    "+test=reset_ring",
    "+test=sffi",
    "+test=ring",
-   "+test=directed"
+   "+test=directed",
+   "+test=overrun"
   ]
  },
  "spec": "doc/interface.rst",
