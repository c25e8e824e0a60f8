--- a/rtl/imb_update.sv
+++ b/rtl/imb_update.sv
@@ -179,6 +179,8 @@
   // Stage arithmetic
   logic [POWER_W-1:0]             read_entry_any;
   logic signed [POWER_W:0]        s4_difference;
+  logic                           s3_floor;
+  logic                           s4_floor;
   logic signed [POWER_W:0]        s5_shifted;
   logic [POWER_W-1:0]             s6_new_power;
   logic [CHAIN_W-1:0]             s5_chain;
@@ -720,13 +722,18 @@
     end
     else begin : g_follow
       always_ff @(posedge stage_clk[stage]) begin
-        energy_q <= energy[stage-1];
+        energy_q <= (stage == 4) ? energy[stage-1] | ENERGY_W'(s3_floor) : energy[stage-1];
       end
     end
 
     assign energy[stage] = energy_q;
   end
 
+  // Average floor with k = 0: P' is then x itself, so a silent pair's
+  // energy goes on as 1. k holds for the whole slot, so stage 4 sees the
+  // same k.
+  assign s3_floor = (energy[3] == '0) & (ema_shift_q == '0);
+
   // --------------------------------------------------------------------------
   // Stages 1 to 3: power bank read, entry returned from the bank
   // --------------------------------------------------------------------------
@@ -756,9 +763,14 @@
   assign s4_share = (stage_read[4] | stage_read[5] | stage_read[6]) ? share_held_word[POWER_W*s4_code +: POWER_W]
                                                                     : work_word[POWER_W*s4_code +: POWER_W];
 
+  // Average floor with P <= 1 and x = 0: the shifted difference is then -P,
+  // so P + 1 in both stage 6 sums gives P' = 1 and an aggregate change of
+  // 1 - share. P + 1 touches only the two low bits.
+  assign s4_floor = (energy[4] == '0) & (s4_power[POWER_W-1:1] == '0);
+
   // An empty entry takes x: with P = 0 the difference is x, shifted by zero.
   always_ff @(posedge stage_clk[5]) begin
-    s5_power      <= s4_power;
+    s5_power      <= {s4_power[POWER_W-1:2], s4_power[1] | (s4_floor & s4_power[0]), s4_power[0] ^ s4_floor};
     s5_difference <= s4_difference;
     s5_shift      <= (s4_power == '0) ? '0 : ema_shift_q;
     s5_share      <= s4_share;
