diff -ru a/rtl/drive_port.sv b/rtl/drive_port.sv
--- a/rtl/drive_port.sv
+++ b/rtl/drive_port.sv
@@ -69,7 +69,7 @@
   logic        [31:0] pair_data;
 
   // DRIVE LIMIT CLAMP
-  localparam logic signed [15:0] LIMIT = 16'sd28672;   // seven eighths of full scale
+  localparam logic signed [15:0] LIMIT = 16'sd24576;   // three quarters of full scale
   logic [31:0] pair_limited;
   logic        pair_clamped;
   logic        play_pair;
diff -ru a/rtl/revision_code.sv b/rtl/revision_code.sv
--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -7,8 +7,8 @@
   // bit by moving its wire to the HI output of the same cell, so the cells
   // must reach the layout unchanged.
   sky130_fd_sc_hd__conb_1 u_code0 (
-    .HI(),
-    .LO(code[0])
+    .HI(code[0]),
+    .LO()
   );
 
   sky130_fd_sc_hd__conb_1 u_code1 (
