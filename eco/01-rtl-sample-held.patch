diff -ru a/rtl/imb.sv b/rtl/imb.sv
--- a/rtl/imb.sv	2026-12-25 01:52:45.483310632 +0000
+++ b/rtl/imb.sv	2026-12-25 01:52:45.676541035 +0000
@@ -101,6 +101,8 @@
   logic                            clear_active;
   logic                            slot_drained;
   logic                            slot_active;
+  logic                            sample_held;
+  logic                            held_clear;
   logic [15:0]                     framing_errors;
 
   // Ingress to lanes and update engine
@@ -144,6 +146,7 @@
     .clear_active   (clear_active),
     .slot_drained   (slot_drained),
     .snapshot_hold  (snapshot_hold),
+    .held_clear     (held_clear),
     .group_enable   (group_enable),
     .sample_valid   (sample_valid),
     .sample_beat    (sample_beat),
@@ -156,6 +159,7 @@
     .rx_beam        (rx_beam),
     .field_close    (field_close),
     .slot_active    (slot_active),
+    .sample_held    (sample_held),
     .framing_errors (framing_errors)
   );
 
@@ -308,7 +312,9 @@
     .core_in_reset   (core_in_reset),
     .clear_busy      (clear_busy),
     .slot_active     (slot_active),
-    .framing_errors  (framing_errors)
+    .sample_held     (sample_held),
+    .framing_errors  (framing_errors),
+    .held_clear      (held_clear)
   );
 
 endmodule
diff -ru a/rtl/imb_ingress.sv b/rtl/imb_ingress.sv
--- a/rtl/imb_ingress.sv	2026-12-25 01:52:45.483469901 +0000
+++ b/rtl/imb_ingress.sv	2026-12-25 01:52:45.676317476 +0000
@@ -22,6 +22,7 @@
   input  logic                        clear_active,
   input  logic                        slot_drained,
   input  logic                        snapshot_hold,
+  input  logic                        held_clear,
 
   // Lane groups with an enabled lane, four lanes of one chain each
   input  logic [FEED_GROUPS-1:0]      group_enable,
@@ -40,6 +41,7 @@
   output logic [CHAINS*BEAM_W-1:0]    rx_beam,
   output logic                        field_close,
   output logic                        slot_active,
+  output logic                        sample_held,
   output logic [15:0]                 framing_errors
 );
 
@@ -313,6 +315,35 @@
   end
 
   // --------------------------------------------------------------------------
+  // Sample held (STATUS bit 3)
+  // --------------------------------------------------------------------------
+
+  // Set in each cycle in which a beat of an open slot is held back. An open
+  // slot is never draining, and its ready is low only after the snapshot
+  // hold lowered it, so the held beat is held for unread snapshots. The clear
+  // comes from a write of STATUS in cfg_clk and spans two core_clk cycles: it
+  // acts in the first, and a set in the same cycle wins.
+  logic held_set;
+  logic held_clear_seen;
+  logic held_clear_now;
+
+  assign held_set       = s_axis_tvalid & ~s_axis_tready & slot_open;
+  assign held_clear_now = held_clear & ~held_clear_seen;
+
+  always_ff @(posedge clk) begin
+    held_clear_seen <= held_clear;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sample_held <= 1'b0;
+    end
+    else begin
+      sample_held <= held_set | (sample_held & ~held_clear_now);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Framing errors
   // --------------------------------------------------------------------------
 
diff -ru a/rtl/imb_regs.sv b/rtl/imb_regs.sv
--- a/rtl/imb_regs.sv	2026-12-25 01:52:45.483391985 +0000
+++ b/rtl/imb_regs.sv	2026-12-25 01:52:45.676013495 +0000
@@ -52,10 +52,14 @@
   input  logic                            core_in_reset,
   input  logic                            clear_busy,
   input  logic                            slot_active,
-  input  logic [15:0]                     framing_errors
+  input  logic                            sample_held,
+  input  logic [15:0]                     framing_errors,
+
+  // SAMPLE_HELD clear, a write of 1 to STATUS bit 3
+  output logic                            held_clear
 );
 
-  localparam logic [AXIL_DATA_W-1:0] ID_VALUE = 32'h494D_4201;
+  localparam logic [AXIL_DATA_W-1:0] ID_VALUE = 32'h494D_4202;
   localparam int                     STRB_W   = AXIL_DATA_W / 8;
 
   // --------------------------------------------------------------------------
@@ -389,6 +393,10 @@
     end
   end
 
+  // SAMPLE_HELD clear, write-one-to-clear. The write value is forced to zero
+  // during reset, so a write in a control reset clears nothing.
+  assign held_clear = write_now & (write_region == REGION_STATUS) & w_strb[0] & write_value[3];
+
   // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
@@ -460,7 +468,7 @@
   always_comb begin
     case (read_region)
       REGION_ID:          register_value = ID_VALUE;
-      REGION_STATUS:      register_value = {framing_errors, 13'd0, core_in_reset, clear_busy, slot_active};
+      REGION_STATUS:      register_value = {framing_errors, 12'd0, sample_held, core_in_reset, clear_busy, slot_active};
       REGION_LANE_ENABLE: register_value = lane_enable;
       REGION_EMA_SHIFT:   register_value = AXIL_DATA_W'(ema_shift);
       REGION_NOISE_FLOOR: register_value = noise_floor[ar_addr[3:2]];
