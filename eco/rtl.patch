# -----------------------------------------------------------------------------
# rtl.patch : release 1.2 transmit frame edge detector
# -----------------------------------------------------------------------------

diff --git a/rtl/frame_sync.sv b/rtl/frame_sync.sv
--- a/rtl/frame_sync.sv
+++ b/rtl/frame_sync.sv
@@ -1,9 +1,12 @@
 // ----------------------------------------------------------------------------
 // frame_sync.sv : frame toggle synchronizer with edge detect
 // ----------------------------------------------------------------------------
-module frame_sync (
+module frame_sync #(
+    parameter bit FIRST_EDGE_ARMS = 1'b1
+) (
     input  logic clk,
     input  logic rst_n,
+    input  logic level_rst_n,
     input  logic toggle,
     output logic level,
     output logic pulse
@@ -14,22 +17,31 @@ module frame_sync (
 
     tohp_sync u_sync (
         .clk      (clk),
-        .rst_n    (rst_n),
+        .rst_n    (level_rst_n),
         .data_in  (toggle),
         .data_out (toggle_sync)
     );
 
-    // The first edge after a reset of either end only arms the detector,
-    // because the line side may leave reset in mid-frame or with its toggle
-    // at 1.
+    // The synchronizer and the level have their own reset, so that an end
+    // which keeps following the toggle through a reset of the other logic
+    // shows no edge when that reset ends.
+    always_ff @(posedge clk or negedge level_rst_n) begin
+        if (!level_rst_n) begin
+            level <= 1'b0;
+        end else begin
+            level <= toggle_sync;
+        end
+    end
+
+    // With FIRST_EDGE_ARMS set, the first edge after a reset of either end
+    // only arms the detector, because the line side may leave reset in
+    // mid-frame or with its toggle at 1.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            level <= 1'b0;
             armed <= 1'b0;
             pulse <= 1'b0;
         end else begin
-            level <= toggle_sync;
-            pulse <= armed && (toggle_sync != level);
+            pulse <= (armed || !FIRST_EDGE_ARMS) && (toggle_sync != level);
 
             if (toggle_sync != level) begin
                 armed <= 1'b1;
diff --git a/rtl/tohp_core.sv b/rtl/tohp_core.sv
--- a/rtl/tohp_core.sv
+++ b/rtl/tohp_core.sv
@@ -842,19 +842,26 @@ module tohp_core #(
     );
 
     frame_sync u_rx_frame_sync (
-        .clk    (core_clk),
-        .rst_n  (core_rx_rst_n),
-        .toggle (rx_frame_toggle),
-        .level  (rx_frame_level),
-        .pulse  (rx_frame_pulse)
+        .clk         (core_clk),
+        .rst_n       (core_rx_rst_n),
+        .level_rst_n (core_rx_rst_n),
+        .toggle      (rx_frame_toggle),
+        .level       (rx_frame_level),
+        .pulse       (rx_frame_pulse)
     );
 
-    frame_sync u_tx_frame_sync (
-        .clk    (core_clk),
-        .rst_n  (core_add_rst_n),
-        .toggle (tx_toggle),
-        .level  (tx_frame_level),
-        .pulse  (tx_frame_pulse)
+    // A transmit reset clears tx_toggle and holds the pulse in reset until
+    // the level has followed it, and a core reset alone leaves the level at
+    // the toggle's, so every edge seen after a reset is a real flip.
+    frame_sync #(
+        .FIRST_EDGE_ARMS (1'b0)
+    ) u_tx_frame_sync (
+        .clk         (core_clk),
+        .rst_n       (core_add_rst_n),
+        .level_rst_n (core_base_rst_n),
+        .toggle      (tx_toggle),
+        .level       (tx_frame_level),
+        .pulse       (tx_frame_pulse)
     );
 
     // defect levels, one synchronizer per bit
