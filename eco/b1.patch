diff --git a/rtl/ch_saturation.sv b/rtl/ch_saturation.sv
--- a/rtl/ch_saturation.sv
+++ b/rtl/ch_saturation.sv
@@ -11,7 +11,8 @@
   output logic [1:0] saturated
 );
 
-  logic gated_clk;
+  logic       gated_clk;
+  logic [1:0] settling;
 
   // Open on the edges at which the equalizer output registers load, and on
   // the apply and the reset, which clear the flags. Every other held edge
@@ -23,11 +24,21 @@
     .gated_clk   (gated_clk)
   );
 
+  // The first two active edges after an apply or a reset still load y from
+  // the old set's products, so a saturation on them sets no flag.
+  always_ff @(posedge gated_clk) begin
+    if (load) begin
+      settling <= 2'b11;
+    end else begin
+      settling <= {settling[0], 1'b0};
+    end
+  end
+
   // Flag k is set when reader k's output register takes a saturated value
   always_ff @(posedge gated_clk) begin
     if (load) begin
       saturated <= '0;
-    end else begin
+    end else if (!settling[1]) begin
       saturated <= saturated | saturating;
     end
   end
diff --git a/rtl/fab_ahb.sv b/rtl/fab_ahb.sv
--- a/rtl/fab_ahb.sv
+++ b/rtl/fab_ahb.sv
@@ -35,6 +35,10 @@
 
   localparam logic [31:0] IDENTITY = 32'h54444D52;
 
+  // STATUS bit 7 marks revision B1, whose flags skip the two active edges
+  // after an apply
+  localparam logic        REVISION = 1'b1;
+
   typedef enum logic [2:0] {
     RESPONSE_IDLE,
     RESPONSE_ERROR_FIRST,
@@ -211,7 +215,7 @@
   always_comb begin
     case (ahb_haddr[3:2])
       2'd0:    register_data = IDENTITY;
-      2'd1:    register_data = {19'd0, zone, 2'd0, saturated_sync, channel_reset, acknowledge, request, busy};
+      2'd1:    register_data = {19'd0, zone, REVISION, 1'b0, saturated_sync, channel_reset, acknowledge, request, busy};
       default: register_data = {27'd0, zone};
     endcase
   end
