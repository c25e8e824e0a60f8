diff -ru a/tb/imb_tb.sv b/tb/imb_tb.sv
--- a/tb/imb_tb.sv	2026-12-25 02:46:41.570338845 +0000
+++ b/tb/imb_tb.sv	2026-12-25 02:46:58.297295749 +0000
@@ -23,6 +23,11 @@
   localparam int RUN_LIMIT     = 2000000;
   localparam int ERROR_LIMIT   = 20;
   localparam int PROMPT_LIMIT  = 4;
+  localparam int HELD_HISTORY  = 64;
+
+  localparam logic [16:0] CONTROL_ADDRESS = 17'h00004;
+  localparam logic [16:0] STATUS_ADDRESS  = 17'h00008;
+  localparam int          SAMPLE_HELD     = 3;
 
   // A window read returns the value of its entry at some cycle between the
   // address and the data. Messages trail the bank writes by the update
@@ -62,6 +67,7 @@
   localparam logic [7:0] OP_CHECK_MESSAGES = 8'h37;
   localparam logic [7:0] OP_CHECK_TREADY   = 8'h38;
   localparam logic [7:0] OP_WAIT_TREADY    = 8'h39;
+  localparam logic [7:0] OP_WAIT_HELD      = 8'h3A;
   localparam logic [7:0] OP_FIGURES        = 8'h40;
 
   // Command flags
@@ -71,11 +77,18 @@
   localparam int FIELD_LATENCY       = 3;
   localparam int FIELD_LATENCY_CHECK = 4;
   localparam int FIELD_CONSTANT      = 5;
+  localparam int FIELD_OPEN_FIRST    = 6;
+  localparam int FIELD_OPEN_REST     = 7;
   localparam int ACCESS_NONBLOCKING  = 0;
   localparam int ACCESS_ALLOW_ERROR  = 1;
   localparam int ACCESS_ALLOW_ABORT  = 2;
   localparam int ACCESS_PROMPT       = 3;
+  localparam int ACCESS_HELD         = 4;
+  localparam int ACCESS_CLEAR_OPEN   = 5;
+  localparam int HELD_OPEN           = 0;
+  localparam int HELD_MARKED         = 1;
   localparam int RESET_BLOCKING      = 0;
+  localparam int RESET_KEEP_ACCESS   = 1;
   localparam int SEGMENT_CUT         = 0;
 
   // ==========================================================================
@@ -216,6 +229,7 @@
     logic [15:0] pre_gap;
     logic [25:0] junk;
     logic        constant;
+    logic        open;
     logic [95:0] level;
   } beat_t;
 
@@ -286,6 +300,15 @@
   logic [33:0] r_held = '0;
   bit          prompt_waiting = 1'b0;
   int          prompt_age = 0;
+  bit          held_seen = 1'b0;
+  bit          held_open_seen = 1'b0;
+  bit          held_marked_seen = 1'b0;
+  int          held_clear_at = -1;
+  int          clear_open_until = -1;
+  bit          write_done = 1'b0;
+  logic [1:0]  held_reference [HELD_HISTORY];
+  logic [1:0]  held_read_seen = '0;
+  bit          held_read_open = 1'b0;
 
   // Owned by the falling-edge drivers
   int          pc = 0;
@@ -296,6 +319,7 @@
   int          core_reset_left = 0;
   int          core_reset_age = 1000000;
   int          cfg_reset_left = 0;
+  int          reset_access_left = 0;
   logic [31:0] random_state = 32'h1;
   beat_t       stream_queue [$];
   beat_t       current_beat = '0;
@@ -419,6 +443,9 @@
     end
     $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
 
+    for (int index = 0; index < HELD_HISTORY; index++)
+      held_reference[index] = 2'b11;
+
     // Both resets are low from time 0 for the lengths of the first command
     core_reset_left = int'(program_rom[0][111:96]);
     cfg_reset_left = int'(program_rom[0][95:64]);
@@ -446,6 +473,7 @@
     if (!core_rst_n) begin
       if (core_since_release != 0 || !core_released && core_since_fall == 0)
         core_since_fall = 0;
+      clear_open_until = -1;
       core_since_fall = core_since_fall + 1;
       core_since_release = 0;
     end else begin
@@ -482,6 +510,9 @@
     // Sample stream
     tready_seen = s_axis_tready === 1'b1;
     accept_seen = s_axis_tvalid && s_axis_tready === 1'b1;
+    held_seen = presenting && core_rst_n && s_axis_tready === 1'b0;
+    held_open_seen = held_seen && (current_beat.open || cycle <= clear_open_until);
+    held_marked_seen = held_seen && current_beat.mark && int'(current_beat.mark_id) == marks_pushed;
     if (accept_seen) begin
       beats_accepted = beats_accepted + 1;
       if (current_beat.mark)
@@ -556,6 +587,26 @@
     upd_held = upd_data;
     upd_idle_run = upd_valid === 1'b1 ? 0 : upd_idle_run + 1;
 
+    // SAMPLE_HELD as the rules give it, as {may be 1, may be 0} after each
+    // edge. A clear acts on the core edge after the cfg_clk edge that
+    // completes its write, and a hold on that edge wins. The core reset
+    // clears the flag within RESET_HOLD edges of the pin.
+    begin
+      int entry;
+      int previous;
+
+      entry = cycle % HELD_HISTORY;
+      previous = (cycle - 1) % HELD_HISTORY;
+      if (!core_rst_n)
+        held_reference[entry] = core_since_fall <= RESET_HOLD ? held_reference[previous] | 2'b01 : 2'b01;
+      else if (held_open_seen)
+        held_reference[entry] = 2'b10;
+      else if (held_clear_at == cycle)
+        held_reference[entry] = 2'b01;
+      else
+        held_reference[entry] = held_reference[previous];
+    end
+
     // Control interface, on the cfg_clk edges
     if (cfg_edge) begin
       if (!cfg_rst_n) begin
@@ -593,6 +644,12 @@
       if (ar_seen)
         ar_pointer = pointer;
 
+      // A register read is served in the cfg_clk cycle after its address and
+      // returns the flag as it stands after the core edge in its middle
+      if (held_read_open)
+        held_read_seen = held_reference[(cycle - 1) % HELD_HISTORY];
+      held_read_open = ar_seen;
+
       // A window read with its macro free has rvalid high PROMPT_LIMIT edges after
       // the address, which the monitor samples at the edge after that. A late one
       // ends the run, since the program may be waiting for it with upd_ready low.
@@ -614,6 +671,24 @@
       if (r_seen)
         r_pointer = pointer;
 
+      // A write takes effect in the cfg_clk cycle after its address and data
+      // are both taken. The synchronized control reset is asserted from the
+      // second edge after the pin falls, and a STATUS write that takes effect
+      // in it clears nothing.
+      write_done = (aw_seen || w_seen) && !(aw_count > b_count && w_count > b_count) &&
+                   aw_count + int'(aw_seen) > b_count && w_count + int'(w_seen) > b_count;
+      if (write_done && (cfg_rst_n ? cfg_since_release > 2 : cfg_since_fall == 1) &&
+          s_axil_wstrb[0] && s_axil_awaddr[16:2] == STATUS_ADDRESS[16:2] &&
+          s_axil_wdata[SAMPLE_HELD])
+        held_clear_at = cycle + 1;
+
+      // The core takes CONTROL.CLEAR at the core_clk edge in the middle of the
+      // next cfg_clk cycle, and the slot stays open for one more core_clk cycle
+      if (write_done && cfg_rst_n && cfg_since_release > 2 && s_axil_wstrb[0] &&
+          s_axil_awaddr[16:2] == CONTROL_ADDRESS[16:2] && s_axil_wdata[0] &&
+          access_active && access.flags[ACCESS_CLEAR_OPEN])
+        clear_open_until = cycle + 4;
+
       // Responses only for accepted requests, held until taken
       if (!cfg_rst_n) begin
         aw_count = 0;
@@ -689,6 +764,9 @@
       beat.pre_gap = index == 0 ? command[111:96] : 16'd0;
       beat.junk = draw_below(1 << 25) << 1;
       beat.constant = command[112 + FIELD_CONSTANT];
+      beat.open = index == 0 ? command[112 + FIELD_OPEN_FIRST]
+                             : command[112 + FIELD_OPEN_REST] &&
+                               (command[63:58] == 0 || index < int'(command[63:58]));
       beat.level = program_rom[pc + 1][95:0];
       if (beat.mark) begin
         marks_pushed = marks_pushed + 1;
@@ -830,6 +908,13 @@
       fail($sformatf("read 0x%05x (command %0d): got 0x%08x resp %0d, expected 0x%08x resp %0d",
                      item.op == OP_WRITE_READ ? item.extension[80:64] : item.b[16:0], item.pc,
                      data, response, item.c, item.op == OP_READ ? item.a[1:0] : OKAY));
+
+    // SAMPLE_HELD against the bench's own account of holds and clears
+    if (item.flags[ACCESS_HELD] && response === OKAY &&
+        (item.op == OP_WRITE_READ ? item.extension[80:64] : item.b[16:0]) == STATUS_ADDRESS &&
+        !(data[SAMPLE_HELD] === 1'b1 ? held_read_seen[1] : data[SAMPLE_HELD] === 1'b0 && held_read_seen[0]))
+      fail($sformatf("read STATUS (command %0d): SAMPLE_HELD %b, not a value that the holds and clears allow",
+                     item.pc, data[SAMPLE_HELD]));
   endtask
 
   task automatic consume_handshakes();
@@ -887,8 +972,14 @@
   // Runs half a core cycle before each rising edge of cfg_clk
   task automatic drive_axi();
     consume_handshakes();
-    if (!cfg_rst_n)
-      return;
+    if (!cfg_rst_n) begin
+      if (reset_access_left == 0) begin
+        if (access_active)
+          abort_access();
+        return;
+      end
+      reset_access_left = reset_access_left - 1;
+    end
 
     if (!access_active && access_queue.size() != 0) begin
       access = access_queue.pop_front();
@@ -967,6 +1058,7 @@
     core_reset_left = int'(program_rom[0][111:96]);
     cfg_reset_left = int'(program_rom[0][95:64]);
     core_reset_age = 0;
+    reset_access_left = 0;
     flush_stream();
     abort_access();
 
@@ -1088,12 +1180,18 @@
         end
         done = !flags[RESET_BLOCKING] || core_rst_n;
       end
+      // With RESET_KEEP_ACCESS the master goes on for the two edges before the
+      // synchronized reset asserts, so that a write can take effect in its
+      // first cycle
       OP_CFG_RESET: begin
         if (!command_started) begin
           command_started = 1'b1;
           cfg_rst_n = 1'b0;
           cfg_reset_left = int'(a);
-          abort_access();
+          if (flags[RESET_KEEP_ACCESS])
+            reset_access_left = 2;
+          else
+            abort_access();
         end
         done = !flags[RESET_BLOCKING] || cfg_rst_n;
       end
@@ -1134,6 +1232,16 @@
       OP_WAIT_TREADY:
         done = core_rst_n && core_since_release > RESET_HOLD && tready_seen;
 
+      // A beat held back by s_axis_tready, in an open slot or the marked one
+      OP_WAIT_HELD: begin
+        done = held_seen && (!flags[HELD_OPEN] || held_open_seen) &&
+               (!flags[HELD_MARKED] || held_marked_seen);
+        if (!done && flags[HELD_MARKED] && marks_accepted == marks_pushed) begin
+          fail($sformatf("marked beat %0d accepted without being held", marks_pushed));
+          done = 1'b1;
+        end
+      end
+
       // Figures of the sustained workload
       OP_FIGURES: begin
         figures_on = flags[0];
--- a/design.json	2026-12-25 02:46:41.572984849 +0000
+++ b/design.json	2026-12-25 02:46:41.584333297 +0000
@@ -35,7 +35,7 @@
     "plusargs": [
       "+test=workload",
       "+test=idle",
-      "+test=quarter",
+      "+test=quarter +then=held",
       "+test=random +seed=1",
       "+test=random +seed=2 +then=top",
       "+test=backpressure +seed=3",
