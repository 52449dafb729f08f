deliberate test bug: the chain stage forces bit 47 of passing words to 0

--- a/rtl/result_chain.sv
+++ b/rtl/result_chain.sv
@@ -109,7 +109,7 @@
   assign local_ready = local_turn ? local_grant : '0;
 
   assign stage_fire = passing_fire | local_fire;
-  assign stage_data = passing_turn ? chain_in_data : local_selected;
+  assign stage_data = passing_turn ? {chain_in_data[63:48], 1'b0, chain_in_data[46:0]} : local_selected;
 
   always_ff @(posedge clk) begin
     if (rst) begin
