deliberate test bug: the flag is formed again at the local select from the metric alone, so the loader's error results carry it too

--- a/rtl/result_chain.sv
+++ b/rtl/result_chain.sv
@@ -109,7 +109,8 @@
   assign local_ready = local_turn ? local_grant : '0;
 
   assign stage_fire = passing_fire | local_fire;
-  assign stage_data = passing_turn ? chain_in_data : local_selected;
+  assign stage_data = passing_turn ? chain_in_data
+                                   : {local_selected[63:48], &local_selected[38:11], local_selected[46:0]};
 
   always_ff @(posedge clk) begin
     if (rst) begin
