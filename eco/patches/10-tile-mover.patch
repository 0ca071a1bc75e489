--- a/rtl/tile_mover.sv
+++ b/rtl/tile_mover.sv
@@ -1,9 +1,11 @@
 // The tile mover takes the history stream into a two-word queue and hands
 // each word, with its age raised by one, to resolve, which writes it into the
-// free buffer behind its own reads. The input ready is a flop and is raised
-// only while the current load still needs beats. In the halted state every
-// beat is taken and dropped, and after a restart beats are dropped until one
-// with tuser, which becomes the first beat of the load.
+// free buffer behind its own reads. A word whose raised age is 63 is handed
+// on with confidence 0, so the first splat on it replaces the stale history.
+// The input ready is a flop and is raised only while the current load still
+// needs beats. In the halted state every beat is taken and dropped, and after
+// a restart beats are dropped until one with tuser, which becomes the first
+// beat of the load.
 
 module tile_mover (
   input  logic         clk,
@@ -156,14 +158,34 @@
   logic [127:0] head;
   logic [5:0]   age_left;
   logic [5:0]   age_right;
+  logic [5:0]   stored_age_left;
+  logic [5:0]   stored_age_right;
+
+  assign head             = read_slot ? word_1 : word_0;
+  assign age_left         = head[63:58];
+  assign age_right        = head[127:122];
+  assign stored_age_left  = (&age_left) ? age_left : age_left + 6'd1;
+  assign stored_age_right = (&age_right) ? age_right : age_right + 6'd1;
+
+  // Stale history
+  logic       stale_left;
+  logic       stale_right;
+  logic [3:0] confidence_left;
+  logic [3:0] confidence_right;
+
+  assign stale_left       = &stored_age_left;
+  assign stale_right      = &stored_age_right;
+  assign confidence_left  = stale_left ? 4'd0 : head[33:30];
+  assign confidence_right = stale_right ? 4'd0 : head[97:94];
 
-  assign head       = read_slot ? word_1 : word_0;
-  assign age_left   = head[63:58];
-  assign age_right  = head[127:122];
   assign load_valid = fill != 2'd0;
-  assign load_data  = {(&age_right) ? age_right : age_right + 6'd1,
-                       head[121:64],
-                       (&age_left) ? age_left : age_left + 6'd1,
-                       head[57:0]};
+  assign load_data  = {stored_age_right,
+                       head[121:98],
+                       confidence_right,
+                       head[93:64],
+                       stored_age_left,
+                       head[57:34],
+                       confidence_left,
+                       head[29:0]};
 
 endmodule
