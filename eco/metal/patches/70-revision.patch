--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -57,7 +57,7 @@
   // The minor revision is set on metal. In the layout each of its bits is
   // taken from a tie cell pair beside the ring slave, so a metal-only change
   // can raise it without new base layers.
-  localparam logic [7:0]  ID_REVISION = 8'h02;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
   localparam logic [31:0] ID_VALUE = {24'h5457_01, ID_REVISION};
 
   localparam logic [23:0]      TOLERANCE_RESET = 24'h01_0000;
