# Rehearsal of a metal-only change (port): metal revision 0 to 1, and one
# logic change built from spare cells alone
--- a/rtl/port/port_west.sv
+++ b/rtl/port/port_west.sv
@@ -43,6 +43,17 @@
   output logic [3:0]  scan_out
 );
 
+  // The PHY sees no transmit valid while test_mode is set, registered in
+  // the transmit domain (metal-only change, rehearsal)
+  logic link_tx_valid;
+  logic test_mode_tx;
+
+  always_ff @(posedge phy_tx_clk) begin
+    test_mode_tx <= test_mode;
+  end
+
+  assign phy_tx_valid = link_tx_valid && !test_mode_tx;
+
   link_port u_link_port (
     .core_clk       (core_clk),
     .core_rst_n     (core_rst_n),
@@ -54,7 +65,7 @@
     .phy_tx_clk     (phy_tx_clk),
     .phy_tx_rst_n   (phy_tx_rst_n),
     .phy_tx_data    (phy_tx_data),
-    .phy_tx_valid   (phy_tx_valid),
+    .phy_tx_valid   (link_tx_valid),
     .phy_tx_sop     (phy_tx_sop),
     .rxw_valid      (rxw_valid),
     .rxw_ready      (rxw_ready),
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
--- a/tb/saponite_tb.sv
+++ b/tb/saponite_tb.sv
@@ -17,7 +17,7 @@
 
   // REVISION that the die must read. A metal-only fix raises bits 7:0 here
   // together with the RTL.
-  localparam logic [31:0] REVISION = 32'h0000_0100;
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   // minimum reset lengths, in cycles of each domain's own clock
   localparam int CORE_RESET_LENGTH = 46;
