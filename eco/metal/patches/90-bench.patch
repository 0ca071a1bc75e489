--- a/tb/timewarp_tb.sv
+++ b/tb/timewarp_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [7:0] TOLERANCE = 8'h08;
   localparam logic [7:0] WEIGHT = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5457_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5457_0103;
   localparam logic [31:0] RESTART = 32'h1;
   localparam logic [31:0] COMMIT = 32'h2;
   localparam logic [31:0] OVERFLOW = 32'h100;
