# Rehearsal of a metal-only change (top): metal revision 0 to 1, and one
# logic change built from spare cells alone
--- a/rtl/saponite.sv
+++ b/rtl/saponite.sv
@@ -5,7 +5,7 @@
 module saponite #(
   parameter int          SOURCE_QUEUE_DEPTH = 6,
   parameter logic [7:0]  BASE_REVISION      = 8'd1,
-  parameter logic [7:0]  METAL_REVISION     = 8'd0
+  parameter logic [7:0]  METAL_REVISION     = 8'd1
 ) (
   input  logic         core_clk,
   input  logic         core_rst_n,
@@ -1012,6 +1012,14 @@
     .reg_error       (reg_error)
   );
 
+  // STATUS reads the window flag a cycle late, from a flop in the south
+  // spine (metal-only change, rehearsal)
+  logic window_open_late;
+
+  always_ff @(posedge core_clk) begin
+    window_open_late <= window_open;
+  end
+
   core_registers #(
     .BASE_REVISION  (BASE_REVISION),
     .METAL_REVISION (METAL_REVISION)
@@ -1031,7 +1039,7 @@
     .clear_issued   (clear_issued),
     .clear_played   (clear_played),
     .sweep_done     (sweep_done),
-    .window_open    (window_open),
+    .window_open    (window_open_late),
     .play_pointer   (play_pointer)
   );
 
--- a/tb/saponite_tb.sv
+++ b/tb/saponite_tb.sv
@@ -17,7 +17,7 @@
 
   // REVISION that the die must read. A metal-only fix raises bits 7:0 here
   // together with the RTL.
-  localparam logic [31:0] REVISION = 32'h0000_0100;
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   // minimum reset lengths, in cycles of each domain's own clock
   localparam int CORE_RESET_LENGTH = 46;
