--- a/tb/uci_sd_tb.sv
+++ b/tb/uci_sd_tb.sv
@@ -14,10 +14,13 @@
   localparam int          ENGINE_COUNT  = 3;
   localparam logic [63:0] ENGINE_FIELD  = 64'h0000_6000_0000_0000;
   localparam logic [27:0] NO_LEAF       = 28'hFFF_FFFF;
-  localparam logic [31:0] ID_VALUE      = 32'h5344_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h5344_0101;
   localparam logic [31:0] RADIUS_RESET  = 32'h0FFF_FFFF;
   localparam logic [31:0] CAP_RESET     = 32'h0000_0400;
 
+  // Case files of the patched copy, read from the project root
+  localparam string       CASES         = "build/eco1/src/tests/cases/";
+
   localparam logic [11:0] ADDR_ID             = 12'h000;
   localparam logic [11:0] ADDR_RADIUS_INIT    = 12'h004;
   localparam logic [11:0] ADDR_CYCLE_CAP      = 12'h008;
@@ -155,9 +158,9 @@
   endfunction
 
   function automatic string result_text(input logic [63:0] word);
-    return $sformatf("tag %04h engine %0d K %0d error %0d cap %0d metric %07h bits %03h",
-                     word[63:48], word[46:45], word[44:41], word[40], word[39], word[38:11],
-                     word[10:0]);
+    return $sformatf("tag %04h no_leaf %0d engine %0d K %0d error %0d cap %0d metric %07h bits %03h",
+                     word[63:48], word[47], word[46:45], word[44:41], word[40], word[39],
+                     word[38:11], word[10:0]);
   endfunction
 
   // ===========================================================================
@@ -263,7 +266,9 @@
     return 1'b1;
   endfunction
 
-  task automatic load_table(input string path = "tests/cases/table.memh");
+  task automatic load_table(input string file = "table.memh");
+    string path;
+    path = {CASES, file};
     for (int i = 0; i < 256; i++) begin
       table_word[i] = 32'hDEAD_BEEF;
     end
@@ -282,10 +287,10 @@
     int    dropped_total;
     int    error_total;
     int    b;
-    base = {"tests/cases/", folder, name};
+    base = {CASES, folder, name};
     if (!file_present({base, ".cfg.memh"}) || !file_present({base, ".beats.memh"}) ||
         !file_present({base, ".expect.memh"}) || !file_present({base, ".cycles.memh"})) begin
-      fail({"case set ", name, " is missing or incomplete in tests/cases"});
+      fail({"case set ", name, " is missing or incomplete in ", CASES});
       finish_run();
     end
     for (int i = 0; i < 8; i++) begin
@@ -430,7 +435,7 @@
   endfunction
 
   function automatic logic [63:0] no_leaf_result(input int tag, input int k, input bit capped);
-    return {tag[15:0], 1'b0, 2'b00, k[3:0], 1'b0, capped, NO_LEAF, 11'd0};
+    return {tag[15:0], 1'b1, 2'b00, k[3:0], 1'b0, capped, NO_LEAF, 11'd0};
   endfunction
 
   function automatic void clear_engine_history();
@@ -692,10 +697,19 @@
   int          pass_sent       = 0;
   int          pass_received   = 0;
   int          pass_latency_check = 0;
+  int          pass_flag_set   = 0;
+  int          pass_flag_clear = 0;
 
+  // Bit 47 is set on every other passing word, and every other pair carries
+  // error 0 and an all-ones metric, so a flag formed again in this copy shows
   function automatic void send_passing(input int gap);
     logic [63:0] word;
     word = {1'b1, 15'(pass_sequence), 16'($urandom), 32'($urandom)};
+    word[47] = pass_sequence[0];
+    if (pass_sequence[1]) begin
+      word[40] = 1'b0;
+      word[38:11] = NO_LEAF;
+    end
     pass_sequence++;
     pass_queue.push_back(word);
     pass_gap.push_back(gap);
@@ -782,6 +796,9 @@
     if (word[40] && engine != 0) begin
       fail({"error result with a nonzero engine field: ", result_text(word)});
     end
+    if (word[47] !== (!word[40] && word[38:11] === NO_LEAF)) begin
+      fail({"no_leaf does not follow the error and metric fields: ", result_text(word)});
+    end
     exp_state[tag]  = TAG_RECEIVED;
     exp_result[tag] = cycle;
     exp_engine[tag] = engine;
@@ -816,6 +833,11 @@
     if (pass_inside.size() > 0 && pass_inside[0] === word) begin
       void'(pass_inside.pop_front());
       pass_received++;
+      if (word[47]) begin
+        pass_flag_set++;
+      end else begin
+        pass_flag_clear++;
+      end
       if (pass_latency_check > 0 && cycle - pass_taken_at[sequence_number] != 1) begin
         fail($sformatf("passing word %0d left chain_out %0d cycles after it was taken, not one",
                        sequence_number, cycle - pass_taken_at[sequence_number]));
@@ -993,6 +1015,11 @@
     end
   endtask
 
+  // ID, read as the first access after a reset
+  task automatic check_id(input string where);
+    check_register(ADDR_ID, ID_VALUE, {"ID, first access after ", where});
+  endtask
+
   // Protocol of the responses, checked after the master has driven the cycle
   always @(negedge pclk) begin
     #1;
@@ -1130,6 +1157,7 @@
     #(width);
     rst_core_n = 1'b1;
     core_cycles(6);
+    check_id("a core reset");
   endtask
 
   // ===========================================================================
@@ -2567,6 +2595,85 @@
     check_idle_status("after the capped load");
   endtask
 
+  // Results without a leaf among results with one and error results, sent
+  // back to back so that each engine sends both kinds. The set is sent again
+  // with CYCLE_CAP 0 and with RADIUS_INIT 0, where every search ends without a
+  // leaf and the error results stay as they are.
+  task automatic no_leaf_results();
+    string name;
+    int    tags [$];
+    int    flagged [ENGINE_COUNT];
+    int    found [ENGINE_COUNT];
+    int    errors;
+    int    tag;
+    name = "no_leaf";
+    load_set(name);
+    load_table_for(name);
+    configure_for(name);
+    source_gap_max = 0;
+    out_ready_mode = 0;
+
+    // Beats dropped after a missing occ_tlast may wait, so the stall check is off as in errors
+    stall_check = 1'b0;
+    for (int i = 0; i < set_size[name]; i++) begin
+      tags.push_back(send_tracked(set_first[name] + i));
+    end
+    wait_results(20000, 20);
+    check_assignment(name);
+
+    // Both kinds from every engine
+    for (int e = 0; e < ENGINE_COUNT; e++) begin
+      flagged[e] = 0;
+      found[e] = 0;
+    end
+    errors = 0;
+    foreach (tags[i]) begin
+      if (exp_state[tags[i]] != TAG_RECEIVED) begin
+        continue;
+      end
+      if (exp_word[tags[i]][40]) begin
+        errors++;
+      end else if (exp_word[tags[i]][47]) begin
+        flagged[engine_of(tags[i])]++;
+      end else begin
+        found[engine_of(tags[i])]++;
+      end
+    end
+    for (int e = 0; e < ENGINE_COUNT; e++) begin
+      note($sformatf("%s: engine %0d sent %0d result(s) without a leaf and %0d with one", name, e,
+                     flagged[e], found[e]));
+      if (flagged[e] == 0 || found[e] == 0) begin
+        fail($sformatf("%s: engine %0d did not send results both with and without a leaf", name, e));
+      end
+    end
+    if (errors == 0) begin
+      fail($sformatf("%s: no error result among the results", name));
+    end
+
+    // No decision with CYCLE_CAP 0
+    configure(set_radius[name], 32'd0);
+    for (int i = 0; i < set_size[name]; i++) begin
+      tag = send_tracked(set_first[name] + i);
+      if (!lib_expect[set_first[name] + i][40]) begin
+        expect_no_leaf(tag, 1'b1);
+      end
+    end
+    wait_results(20000, 20);
+
+    // Root pruned with RADIUS_INIT 0
+    configure(32'h0, set_cap[name]);
+    for (int i = 0; i < set_size[name]; i++) begin
+      tag = send_tracked(set_first[name] + i);
+      if (!lib_expect[set_first[name] + i][40]) begin
+        expect_no_leaf(tag, 1'b0);
+      end
+    end
+    wait_results(20000, 20);
+    check_assignment({name, " with CYCLE_CAP 0 and RADIUS_INIT 0"});
+    stall_check = 1'b1;
+    check_counters({"after the ", name, " set"});
+  endtask
+
   task automatic run_special();
     string names [4];
     int    tag;
@@ -2591,10 +2698,13 @@
     end
     wait_results(20000);
 
+    // Results without a leaf among others
+    no_leaf_results();
+
     // Table with an empty last level at K = 11, in bursts of three that fill
     // slot 0 of every engine
     load_set("empty_leaf", "empty_leaf/");
-    load_table("tests/cases/empty_leaf/table.memh");
+    load_table("empty_leaf/table.memh");
     loaded_k = 0;
     load_table_for("empty_leaf");
     configure_for("empty_leaf");
@@ -2821,6 +2931,13 @@
     held_search();
     check_counters("after the held search");
     check_idle_status("after the held search");
+
+    // Passing words left with bit 47 as they came, set and clear
+    note($sformatf("passing words: %0d with bit 47 set and %0d with it clear left unchanged", pass_flag_set,
+                   pass_flag_clear));
+    if (pass_flag_set == 0 || pass_flag_clear == 0) begin
+      fail("passing words did not carry bit 47 both set and clear");
+    end
   endtask
 
   task automatic run_apb();
@@ -2991,6 +3108,7 @@
     read_data = value;
     response = outcome;
     core_cycles(6);
+    check_id($sformatf("a core reset %0.1f ns into an access", offset));
   endtask
 
   function automatic void forget_dropped();
@@ -3029,6 +3147,7 @@
     core_cycles(87);
     pulse_core_reset(0.37, 3.3);
     core_cycles(8);
+    check_id("a core reset in the stream");
     resend_dropped();
     wait_results(50000);
     check_assignment("after a reset in the stream");
@@ -3043,6 +3162,7 @@
     core_cycles(25);
     pulse_core_reset(0.61, 2.4);
     core_cycles(8);
+    check_id("a core reset during searches");
     forget_dropped();
 
     // First occasion after the reset on every engine
@@ -3069,6 +3189,7 @@
     core_cycles(45);
     pulse_core_reset(0.23, 2.7);
     core_cycles(8);
+    check_id("a core reset in chain traffic");
     out_ready_mode = 0;
     resend_dropped();
     wait_results(50000);
@@ -3163,6 +3284,7 @@
     #0.53;
     rst_core_n = 1'b1;
     core_cycles(6);
+    check_id("a long core reset");
     check_register(ADDR_TABLE + 12'h3F8, 32'h2468_ACE0, "table word 254 after writes in reset");
     check_register(ADDR_RADIUS_INIT, RADIUS_RESET, "RADIUS_INIT after a write in reset");
     check_register(ADDR_TABLE + 12'((8 * 24) * 4), table_word[8 * 24],
@@ -3210,6 +3332,24 @@
       fail("chain word offered during a core reset not taken within 8 cycles after it");
     end
 
+    // The same long reset with an ID read as the access
+    @(negedge clk_core);
+    #0.41;
+    rst_core_n = 1'b0;
+    core_cycles(30);
+    fork
+      apb_access(1'b0, ADDR_ID, '0, value, response);
+      begin
+        @(negedge pclk);
+        #12.0;
+        rst_core_n = 1'b1;
+      end
+    join
+    if (response != RESP_OKAY || value !== ID_VALUE) begin
+      fail($sformatf("ID read in the first pclk cycle after a core reset returned %08h with response %0d, expected %08h",
+                     value, response, ID_VALUE));
+    end
+
     // Normal traffic afterwards
     send_set("sparse");
     wait_results(50000);
@@ -3246,6 +3386,7 @@
     if (response != RESP_ABORTED) begin
       fail($sformatf("read across an APB reset ended with response %0d", response));
     end
+    check_id("an APB reset in a read");
     apb_write(ADDR_RADIUS_INIT, 32'h0FFF_FFFD);
     check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFD, "RADIUS_INIT written after an APB reset");
     check_register(ADDR_CYCLE_CAP, 32'h0000_03FF, "CYCLE_CAP across an APB reset");
@@ -3285,6 +3426,7 @@
     if (response != RESP_ABORTED) begin
       fail($sformatf("write across an APB reset ended with response %0d", response));
     end
+    check_id("an APB reset in a write");
     apb_read(ADDR_RADIUS_INIT, value);
     if (value != 32'h0FFF_FFFB && value != 32'h0FFF_FFFC) begin
       fail($sformatf("RADIUS_INIT reads %08h after a write cut by an APB reset", value));
@@ -3300,6 +3442,7 @@
         pulse_apb_reset(25.4, 4.0);
       end
     join
+    check_id("an APB reset in a table write");
     apb_read(ADDR_TABLE + 12'h3FC, value);
     if (value != 32'h1111_2222 && value != 32'h3333_4444) begin
       fail($sformatf("table word 255 reads %08h after a write cut by an APB reset", value));
@@ -3314,6 +3457,7 @@
     if (response != RESP_ABORTED) begin
       fail($sformatf("table read across an APB reset ended with response %0d", response));
     end
+    check_id("an APB reset in a table read");
 
     // Longer pulse across pclk edges
     fork
@@ -3326,7 +3470,7 @@
     if (response != RESP_ABORTED) begin
       fail($sformatf("read across a long APB reset ended with response %0d", response));
     end
-    check_register(ADDR_ID, ID_VALUE, "ID after a long APB reset");
+    check_id("a long APB reset");
     check_register(ADDR_RADIUS_INIT, 32'h0FFF_FFFE, "RADIUS_INIT after a long APB reset");
     check_register(ADDR_TABLE, table_word[0], "table word 0 after APB resets");
 
@@ -3709,6 +3853,7 @@
     presetn = 1'b1;
     pclk_cycles(4);
     load_table();
+    check_id("the power-up reset");
 
     case (test_name)
       "k_all":       run_k_all();
