--- a/tb/imb_tb.sv
+++ b/tb/imb_tb.sv
@@ -169,12 +169,32 @@
   // ==========================================================================
 
   string        test_name = "";
+  string        then_name = "";
   int           seed      = 1;
   logic [127:0] program_rom [PROGRAM_WORDS];
   logic [63:0]  expect_rom  [EXPECT_WORDS];
   logic [63:0]  history_rom [HISTORY_WORDS];
   logic [191:0] pool_rom    [POOL_BEATS];
 
+  // Cases are read from the tree that holds this file, so that a patched copy
+  // of the sources runs on its own cases from the project's root.
+  function automatic string case_folder();
+    string source;
+    int    cut;
+    source = `__FILE__;
+    cut = source.len() - 12;
+    if (cut > 0 && source.substr(cut, source.len() - 1) == "tb/imb_tb.sv")
+      return {source.substr(0, cut - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
+  task automatic load_case(string name);
+    program_rom[0] = '1;
+    $readmemh({case_folder(), name, "/program.hex"}, program_rom);
+    $readmemh({case_folder(), name, "/expect.hex"}, expect_rom);
+    $readmemh({case_folder(), name, "/history.hex"}, history_rom);
+  endtask
+
   // ==========================================================================
   // Shared state
   // ==========================================================================
@@ -206,6 +226,8 @@
 
   int errors = 0;
   bit finished = 1'b0;
+  int case_start_cycle = 0;
+  int case_start_total = 0;
 
   // Owned by the rising-edge monitor
   int          cycle = 0;
@@ -329,8 +351,8 @@
       $display("FIGURE field_updates %0d", field_updates_least);
       $display("FIGURE update_latency_cycles %0d", latency_worst);
     end
-    $display("run %s: %0d cycles, %0d messages, %0d errors", test_name, cycle, received_total,
-             errors);
+    $display("run %s: %0d cycles, %0d messages, %0d errors", test_name, cycle - case_start_cycle,
+             received_total - case_start_total, errors);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -371,18 +393,17 @@
   // ==========================================================================
 
   initial begin
-    program_rom[0] = '1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 32'(seed) * 32'h9E3779B9 ^ 32'h2545F491;
     if (random_state == 0)
       random_state = 32'h1;
-    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_rom);
-    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_rom);
-    $readmemh({"tests/cases/", test_name, "/history.hex"}, history_rom);
-    $readmemh("tests/cases/payload.hex", pool_rom);
+    load_case(test_name);
+    $readmemh({case_folder(), "payload.hex"}, pool_rom);
     if (program_rom[0][127:120] !== OP_POWERUP) begin
       $display("ERROR: no cases for run '%s' (give +test=NAME)", test_name);
       $display("BENCH FAIL");
@@ -868,6 +889,51 @@
   endfunction
 
   // ==========================================================================
+  // Second case
+  // ==========================================================================
+
+  // The case named by +then= runs after a passed case in the same simulation.
+  // It starts from its own power-up, with both resets low from this cycle and
+  // the drivers back at their defaults.
+  task automatic start_next_case();
+    $display("run %s: %0d cycles, %0d messages, %0d errors", test_name,
+             cycle - case_start_cycle, received_total - case_start_total, errors);
+    test_name = then_name;
+    then_name = "";
+    load_case(test_name);
+    if (program_rom[0][127:120] !== OP_POWERUP) begin
+      fail($sformatf("no cases for run '%s'", test_name));
+      finish_run();
+      return;
+    end
+    $display("run %s follows at cycle %0d", test_name, cycle);
+    case_start_cycle = cycle;
+    case_start_total = received_total;
+
+    // Power-up
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    core_reset_left = int'(program_rom[0][111:96]);
+    cfg_reset_left = int'(program_rom[0][95:64]);
+    core_reset_age = 0;
+    flush_stream();
+    abort_access();
+
+    // Driver defaults
+    latency_start.delete();
+    latency_checked.delete();
+    gap_probability = 0;
+    gap_longest = 1;
+    ready_mode = 0;
+    burst_left = 0;
+    axi_random = 1'b0;
+    tready_check_until = 0;
+
+    // The interpreter steps past the power-up word
+    pc = 0;
+  endtask
+
+  // ==========================================================================
   // Program interpreter
   // ==========================================================================
 
@@ -893,7 +959,10 @@
           fail($sformatf("run ended after message %0d of %0d", pointer, segment_end));
         if (!stream_idle())
           fail("run ended with beats not accepted");
-        finish_run();
+        if (then_name != "" && errors == 0)
+          start_next_case();
+        else
+          finish_run();
       end
 
       OP_POWERUP:
--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
       "+test=backpressure +seed=3",
       "+test=backpressure +seed=4",
       "+test=resets",
-      "+test=clear +seed=5",
+      "+test=clear +seed=5 +then=floor",
       "+test=readback +seed=6",
       "+test=fields",
       "+test=slots +seed=7"
