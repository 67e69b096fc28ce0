--- a/rtl/dfe_regs.sv
+++ b/rtl/dfe_regs.sv
@@ -17,6 +17,7 @@
     input  logic        overrun_pulse,
     input  logic        frame_error_pulse,
     input  logic        list_too_long_pulse,
+    input  logic        cancel_saturated,
     output logic        enable,
     output logic        soft_mode,
     output logic        qam16,
@@ -55,6 +56,8 @@
     logic [3:0]    status_flags;
     logic [3:0]    status_set;
     logic [3:0]    status_clear;
+    logic          saturated;
+    logic          saturated_clear;
     logic [1:0]    frames_open;
     logic [1:0]    frames_open_next;
     logic          busy;
@@ -187,6 +190,17 @@
         end
     end
 
+    // hold the cancellation saturation flag, a set beats a clear
+    assign saturated_clear = register_write && address == 10'd3 && wdata[8];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else begin
+            saturated <= (saturated & ~saturated_clear) | cancel_saturated;
+        end
+    end
+
     // The next frame can start while the previous one still streams out, and
     // with a large guard up to three frames are open at once.
     always_comb begin
@@ -250,7 +264,7 @@
             10'd0: read_value = {29'd0, qam16, soft_mode, enable};
             10'd1: read_value = {26'd0, guard};
             10'd2: read_value = {28'd0, two_sweep_max};
-            10'd3: read_value = {27'd0, status_flags, busy};
+            10'd3: read_value = {23'd0, saturated, 3'd0, status_flags, busy};
             10'd4: read_value = {16'd0, frame_count};
             10'd5: read_value = {16'd0, frame_cycles};
             10'd6: read_value = {INFO_ID, 12'd0, 4'(LANES)};
--- a/rtl/iapetus_dfe.sv
+++ b/rtl/iapetus_dfe.sv
@@ -118,6 +118,7 @@
     logic        list_too_long_pulse;
     logic        frame_error_pulse;
     logic        overrun_pulse;
+    logic        cancel_saturated;
 
     dfe_regs #(
         .LANES (LANES)
@@ -136,6 +137,7 @@
         .overrun_pulse       (overrun_pulse),
         .frame_error_pulse   (frame_error_pulse),
         .list_too_long_pulse (list_too_long_pulse),
+        .cancel_saturated    (cancel_saturated),
         .enable              (enable),
         .soft_mode           (soft_mode),
         .qam16               (qam16),
@@ -474,11 +476,7 @@
         );
     end
 
-    // Saturation of any cancel write, reserved for the STATUS saturation bit.
-    /* verilator lint_off UNUSEDSIGNAL */
-    logic cancel_saturated;
-    /* verilator lint_on UNUSEDSIGNAL */
-
+    // saturation of any cancel write
     assign cancel_saturated = |lane_saturated;
 
     // soft output
