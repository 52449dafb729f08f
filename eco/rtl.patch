--- a/rtl/uci_sd.sv
+++ b/rtl/uci_sd.sv
@@ -166,6 +166,7 @@
   logic [10:0]              cycle_cap;
   logic [ENGINES-1:0]       result_valid;
   logic [ENGINES-1:0][63:0] result_data;
+  logic [ENGINES-1:0][63:0] engine_result;
   logic [ENGINES-1:0]       result_ready;
   logic [ENGINES-1:0]       searching;
 
@@ -201,6 +202,9 @@
       .result_ready  (result_ready[e]),
       .searching     (searching[e])
     );
+
+    // No leaf inside the radius: the metric field reads 0xFFFFFFF only then
+    assign engine_result[e] = {result_data[e][63:48], &result_data[e][38:11], result_data[e][46:0]};
   end
 
   // ---------------------------------------------------------------------------
@@ -249,7 +253,7 @@
     .chain_out_valid (chain_out_valid),
     .chain_out_ready (chain_out_ready),
     .local_valid     ({error_valid, result_valid}),
-    .local_data      ({error_data, result_data}),
+    .local_data      ({error_data, engine_result}),
     .local_ready     ({error_ready, result_ready}),
     .result_sent     (result_sent),
     .result_capped   (result_capped)
--- a/rtl/sd_regs.sv
+++ b/rtl/sd_regs.sv
@@ -28,7 +28,7 @@
   output logic [10:0]             cycle_cap
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5344_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5344_0101;
   localparam logic [10:0] CAP_LIMIT    = 11'd1024;
 
   // Word offsets
