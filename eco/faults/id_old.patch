deliberate test bug: ID keeps the value of release 1.1, 0x53440100

--- a/rtl/sd_regs.sv
+++ b/rtl/sd_regs.sv
@@ -28,7 +28,7 @@
   output logic [10:0]             cycle_cap
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5344_0101;
+  localparam logic [31:0] ID_VALUE     = 32'h5344_0100;
   localparam logic [10:0] CAP_LIMIT    = 11'd1024;
 
   // Word offsets
