diff -ru a/rtl/psd_engine.sv b/rtl/psd_engine.sv
--- a/rtl/psd_engine.sv
+++ b/rtl/psd_engine.sv
@@ -484,6 +484,7 @@
   logic [9:0]       table_granted;
   logic [31:0]      status_word1;
   logic [31:0]      status_word2;
+  logic [3:0]       metal_revision;   // 0 for rev C, set by metal changes
 
   table_access u_table_access (
     .clk                (core_clk),
@@ -510,7 +511,12 @@
     .ram_rdata          (ram_rdata)
   );
 
-  assign status_word1 = {loop_count, 7'd0, play_half, committed, tail_written, ~seq_idle,
+  // STATUS
+  revision_code u_revision_code (
+    .code(metal_revision)
+  );
+
+  assign status_word1 = {loop_count, metal_revision, 3'd0, play_half, committed, tail_written, ~seq_idle,
                          bad_packet, overrun, abort_latched, running};
   assign status_word2 = {max_cycles, last_cycles};
 
diff -ru a/rtl/revision_code.sv b/rtl/revision_code.sv
--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -0,0 +1,29 @@
+// Metal revision code read by STATUS, one kit tie cell per bit.
+module revision_code (
+  output logic [3:0] code
+);
+
+  // Each bit takes the LO output of its own tie cell. A metal change sets a
+  // bit by moving its wire to the HI output of the same cell, so the cells
+  // must reach the layout unchanged.
+  sky130_fd_sc_hd__conb_1 u_code0 (
+    .HI(),
+    .LO(code[0])
+  );
+
+  sky130_fd_sc_hd__conb_1 u_code1 (
+    .HI(),
+    .LO(code[1])
+  );
+
+  sky130_fd_sc_hd__conb_1 u_code2 (
+    .HI(),
+    .LO(code[2])
+  );
+
+  sky130_fd_sc_hd__conb_1 u_code3 (
+    .HI(),
+    .LO(code[3])
+  );
+
+endmodule
