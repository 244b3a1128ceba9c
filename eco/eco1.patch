diff --git a/rtl/ch_datapath.sv b/rtl/ch_datapath.sv
index 108a967..489b955 100644
--- a/rtl/ch_datapath.sv
+++ b/rtl/ch_datapath.sv
@@ -17,7 +17,8 @@ module ch_datapath #(
   output logic [9:0]   y1,
   output logic [31:0]  dec,
   output logic [6:0]   phase0,
-  output logic [6:0]   phase1
+  output logic [6:0]   phase1,
+  output logic [1:0]   saturated
 );
 
   logic load;
@@ -47,6 +48,7 @@ module ch_datapath #(
   logic [5:0]                tentative;
   logic [11:0]               timing_error0;
   logic [11:0]               timing_error1;
+  logic [1:0]                saturating;
 
   // Zone registers load on apply and clear on reset
   assign load = apply | rst;
@@ -148,7 +150,8 @@ module ch_datapath #(
     .cross_line  (line1[3:0]),
     .self_taps   (self_taps0),
     .cross_taps  (cross_taps0),
-    .y           (y0)
+    .y           (y0),
+    .saturating  (saturating[0])
   );
 
   ch_equalizer #(
@@ -164,7 +167,19 @@ module ch_datapath #(
     .cross_line  (line0[3:0]),
     .self_taps   (self_taps1),
     .cross_taps  (cross_taps1),
-    .y           (y1)
+    .y           (y1),
+    .saturating  (saturating[1])
+  );
+
+  // Saturation flags, on the equalizer output registers' hold gate enable
+  // and on the apply
+  ch_saturation u_saturation (
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .run        (run[2]),
+    .load       (load),
+    .saturating (saturating),
+    .saturated  (saturated)
   );
 
   // ==========================================================================
diff --git a/rtl/ch_equalizer.sv b/rtl/ch_equalizer.sv
index 5f6fc59..0ee2eb5 100644
--- a/rtl/ch_equalizer.sv
+++ b/rtl/ch_equalizer.sv
@@ -15,7 +15,8 @@ module ch_equalizer #(
   input  logic [3:0][7:0]           cross_line,
   input  logic [SELF_TAPS-1:0][7:0] self_taps,
   input  logic [3:0][7:0]           cross_taps,
-  output logic [9:0]                y
+  output logic [9:0]                y,
+  output logic                      saturating
 );
 
   localparam int TERMS = SELF_TAPS + 4;
@@ -97,12 +98,14 @@ module ch_equalizer #(
   assign rounded = ROUNDED_WIDTH'((kept + KEPT_WIDTH'(1)) >>> 1);
 
   always_comb begin
+    saturating = 1'b1;
     if (rounded > ROUNDED_WIDTH'(511)) begin
       y_next = 10'h1ff;
     end else if (rounded < -ROUNDED_WIDTH'(512)) begin
       y_next = 10'h200;
     end else begin
       y_next = rounded[9:0];
+      saturating = 1'b0;
     end
   end
 
diff --git a/rtl/ch_saturation.sv b/rtl/ch_saturation.sv
new file mode 100644
index 0000000..bd21a45
--- /dev/null
+++ b/rtl/ch_saturation.sv
@@ -0,0 +1,35 @@
+// ============================================================================
+// ch_saturation.sv : equalizer saturation flags of both readers
+// ============================================================================
+
+module ch_saturation (
+  input  logic       clk,
+  input  logic       scan_en,
+  input  logic       run,
+  input  logic       load,
+  input  logic [1:0] saturating,
+  output logic [1:0] saturated
+);
+
+  logic gated_clk;
+
+  // Open on the edges at which the equalizer output registers load, and on
+  // the apply and the reset, which clear the flags. Every other held edge
+  // keeps them.
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (run | load),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  // Flag k is set when reader k's output register takes a saturated value
+  always_ff @(posedge gated_clk) begin
+    if (load) begin
+      saturated <= '0;
+    end else begin
+      saturated <= saturated | saturating;
+    end
+  end
+
+endmodule
diff --git a/rtl/fab_ahb.sv b/rtl/fab_ahb.sv
index 96c6f38..4a0c8fd 100644
--- a/rtl/fab_ahb.sv
+++ b/rtl/fab_ahb.sv
@@ -24,6 +24,7 @@ module fab_ahb (
   input  logic        channel_reset,
   input  logic        copying,
   input  logic [4:0]  zone,
+  input  logic [1:0]  saturated,
   output logic        command,
   output logic        memory_read,
   output logic        memory_write,
@@ -61,6 +62,7 @@ module fab_ahb (
   logic        access_write;
   logic        access_upper;
   logic [31:0] holding;
+  logic [1:0]  saturated_sync;
 
   // Reset synchroniser
   sync_2ff u_reset_sync (
@@ -71,6 +73,20 @@ module fab_ahb (
 
   assign rst = ~reset_n;
 
+  // Saturation flag synchronisers, not reset, so that the first read after
+  // the fabric reset shows the channel's flags
+  sync_2ff u_saturated_sync0 (
+    .clk (clk),
+    .d   (saturated[0]),
+    .q   (saturated_sync[0])
+  );
+
+  sync_2ff u_saturated_sync1 (
+    .clk (clk),
+    .d   (saturated[1]),
+    .q   (saturated_sync[1])
+  );
+
   // ==========================================================================
   // Address phase decode
   // ==========================================================================
@@ -195,7 +211,7 @@ module fab_ahb (
   always_comb begin
     case (ahb_haddr[3:2])
       2'd0:    register_data = IDENTITY;
-      2'd1:    register_data = {19'd0, zone, 4'd0, channel_reset, acknowledge, request, busy};
+      2'd1:    register_data = {19'd0, zone, 2'd0, saturated_sync, channel_reset, acknowledge, request, busy};
       default: register_data = {27'd0, zone};
     endcase
   end
diff --git a/rtl/tdmr.sv b/rtl/tdmr.sv
index 94c1770..717a676 100644
--- a/rtl/tdmr.sv
+++ b/rtl/tdmr.sv
@@ -52,6 +52,7 @@ module tdmr #(
   logic [9:0]   y1;
   logic [31:0]  dec;
   logic         beat;
+  logic [1:0]   saturated;
 
   // Survivor memories
   logic [1:0]   survivor_write;
@@ -136,8 +137,9 @@ module tdmr #(
     .y0      (y0),
     .y1      (y1),
     .dec     (dec),
-    .phase0  (afe_phase0),
-    .phase1  (afe_phase1)
+    .phase0    (afe_phase0),
+    .phase1    (afe_phase1),
+    .saturated (saturated)
   );
 
   ch_traceback u_traceback (
@@ -232,6 +234,7 @@ module tdmr #(
     .channel_reset     (channel_reset),
     .copying           (copying),
     .zone              (zone),
+    .saturated         (saturated),
     .command           (command),
     .memory_read       (memory_read),
     .memory_write      (memory_write),
