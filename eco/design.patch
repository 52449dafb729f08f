--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "uci_sd",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_64x256.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/sd_row_store.sv",
-    "rtl/sd_row_datapath.sv",
-    "rtl/sd_search_ctrl.sv",
-    "rtl/sd_engine.sv",
-    "rtl/gen_table.sv",
-    "rtl/occ_loader.sv",
-    "rtl/result_chain.sv",
-    "rtl/apb_bridge.sv",
-    "rtl/sd_regs.sv",
-    "rtl/uci_sd.sv"
+    "build/eco1/src/rtl/clock_gate.sv",
+    "build/eco1/src/rtl/sync_2ff.sv",
+    "build/eco1/src/rtl/reset_sync.sv",
+    "build/eco1/src/rtl/sram_64x256.sv",
+    "build/eco1/src/rtl/sram_256x32.sv",
+    "build/eco1/src/rtl/sd_row_store.sv",
+    "build/eco1/src/rtl/sd_row_datapath.sv",
+    "build/eco1/src/rtl/sd_search_ctrl.sv",
+    "build/eco1/src/rtl/sd_engine.sv",
+    "build/eco1/src/rtl/gen_table.sv",
+    "build/eco1/src/rtl/occ_loader.sv",
+    "build/eco1/src/rtl/result_chain.sv",
+    "build/eco1/src/rtl/apb_bridge.sv",
+    "build/eco1/src/rtl/sd_regs.sv",
+    "build/eco1/src/rtl/uci_sd.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,11 +45,11 @@
   "bench": {
     "top": "uci_sd_tb",
     "files": [
-      "tb/uci_sd_tb.sv"
+      "build/eco1/src/tb/uci_sd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -69,7 +69,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/uci_sd_model.py",
+  "model": "build/eco1/src/model/uci_sd_model.py",
   "macros": [
     "fakeram7_64x256",
     "fakeram7_256x32"
