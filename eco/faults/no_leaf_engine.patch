deliberate test bug: engine 1 keeps bit 47 on its tie, as if its compare were not connected

--- a/rtl/uci_sd.sv
+++ b/rtl/uci_sd.sv
@@ -204,7 +204,7 @@
     );
 
     // No leaf inside the radius: the metric field reads 0xFFFFFFF only then
-    assign engine_result[e] = {result_data[e][63:48], &result_data[e][38:11], result_data[e][46:0]};
+    assign engine_result[e] = {result_data[e][63:48], (e != 1) && (&result_data[e][38:11]), result_data[e][46:0]};
   end
 
   // ---------------------------------------------------------------------------
