diff -ru a/rtl/psd_engine.sv b/rtl/psd_engine.sv
--- a/rtl/psd_engine.sv
+++ b/rtl/psd_engine.sv
@@ -687,6 +687,7 @@
   // MEMORIES
   sram_512x32 u_ring_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_RING]),
     .p0_we(ram_we[TABLE_RING]),
@@ -703,6 +704,7 @@
     .USE_PORT1(1'b1)
   ) u_transform_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_TRANSFORM]),
     .p0_we(ram_we[TABLE_TRANSFORM]),
@@ -717,6 +719,7 @@
 
   sram_512x32 u_coef_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_COEF]),
     .p0_we(ram_we[TABLE_COEF]),
@@ -731,6 +734,7 @@
 
   sram_512x32 u_spectrum_ram0 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_SPECTRUM0]),
     .p0_we(ram_we[TABLE_SPECTRUM0]),
@@ -745,6 +749,7 @@
 
   sram_512x32 u_spectrum_ram1 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_SPECTRUM1]),
     .p0_we(ram_we[TABLE_SPECTRUM1]),
@@ -759,6 +764,7 @@
 
   sram_512x32 u_reference_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_REFERENCE]),
     .p0_we(ram_we[TABLE_REFERENCE]),
@@ -773,6 +779,7 @@
 
   sram_512x32 u_factor_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_FACTOR]),
     .p0_we(ram_we[TABLE_FACTOR]),
@@ -787,6 +794,7 @@
 
   sram_512x32 u_inverse_ram0 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_INVERSE0]),
     .p0_we(ram_we[TABLE_INVERSE0]),
@@ -801,6 +809,7 @@
 
   sram_512x32 u_inverse_ram1 (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_INVERSE1]),
     .p0_we(ram_we[TABLE_INVERSE1]),
@@ -815,6 +824,7 @@
 
   sram_512x32 u_output_ram (
     .clk(core_clk),
+    .scan_en(scan_en),
     .clear(sram_clear),
     .p0_en(ram_en[TABLE_OUTPUT]),
     .p0_we(ram_we[TABLE_OUTPUT]),
diff -ru a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,8 +1,9 @@
-// One 512x32 SRAM macro with registered inputs and registered read data.
+// One 512x32 SRAM macro with registered inputs, registered read data and gated port clocks.
 module sram_512x32 #(
   parameter bit USE_PORT1 = 1'b0
 ) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        clear,
   input  logic        p0_en,
   input  logic        p0_we,
@@ -15,13 +16,14 @@
   output logic [31:0] p1_rdata
 );
 
-  // PORT 0 INPUT REGISTERS
+  // PORT 0 CONTROL
+  // Chip select and read flag stay on the free clock, so the clear reaches them in every cycle.
   logic        p0_csb_q;
   logic        p0_web_q;
+  logic        p0_read_q;     // macro reads this cycle, data valid at the next edge
   logic [8:0]  p0_addr_q;
   logic [31:0] p0_wdata_q;
   logic [3:0]  p0_wmask_q;
-  logic        p0_read_q;     // macro reads this cycle, data valid at the next edge
   logic [31:0] p0_dout;
 
   always_ff @(posedge clk) begin
@@ -35,13 +37,6 @@
   end
 
   always_ff @(posedge clk) begin
-    p0_addr_q <= p0_addr;
-    p0_wdata_q <= p0_wdata;
-    p0_wmask_q <= p0_wmask;
-  end
-
-  // PORT 0 READ CAPTURE
-  always_ff @(posedge clk) begin
     if (clear) begin
       p0_read_q <= 1'b0;
     end else begin
@@ -49,10 +44,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (p0_read_q) begin
-      p0_rdata <= p0_dout;
-    end
+  // PORT 0 CLOCK GATES
+  // An access requested in cycle N-1 loads the input registers at edge N, clocks the macro at edge N+1
+  // and, for a read, loads the capture register at edge N+2.
+  logic p0_input_clk;
+  logic p0_macro_clk;
+  logic p0_capture_clk;
+
+  clock_gate u_p0_input_gate (
+    .clk        (clk),
+    .enable     (p0_en),
+    .test_enable(scan_en),
+    .gated_clk  (p0_input_clk)
+  );
+
+  clock_gate u_p0_macro_gate (
+    .clk        (clk),
+    .enable     (~p0_csb_q),
+    .test_enable(scan_en),
+    .gated_clk  (p0_macro_clk)
+  );
+
+  clock_gate u_p0_capture_gate (
+    .clk        (clk),
+    .enable     (p0_read_q),
+    .test_enable(scan_en),
+    .gated_clk  (p0_capture_clk)
+  );
+
+  // PORT 0 INPUT REGISTERS
+  always_ff @(posedge p0_input_clk) begin
+    p0_addr_q <= p0_addr;
+    p0_wdata_q <= p0_wdata;
+    p0_wmask_q <= p0_wmask;
+  end
+
+  // PORT 0 READ CAPTURE
+  always_ff @(posedge p0_capture_clk) begin
+    p0_rdata <= p0_dout;
   end
 
   // PORT 1
@@ -65,6 +94,9 @@
     logic       p1_csb_q;
     logic [8:0] p1_addr_q;
     logic       p1_read_q;
+    logic       p1_input_clk;
+    logic       p1_macro_clk;
+    logic       p1_capture_clk;
 
     always_ff @(posedge clk) begin
       if (clear) begin
@@ -76,17 +108,36 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_p1_input_gate (
+      .clk        (clk),
+      .enable     (p1_en),
+      .test_enable(scan_en),
+      .gated_clk  (p1_input_clk)
+    );
+
+    clock_gate u_p1_macro_gate (
+      .clk        (clk),
+      .enable     (~p1_csb_q),
+      .test_enable(scan_en),
+      .gated_clk  (p1_macro_clk)
+    );
+
+    clock_gate u_p1_capture_gate (
+      .clk        (clk),
+      .enable     (p1_read_q),
+      .test_enable(scan_en),
+      .gated_clk  (p1_capture_clk)
+    );
+
+    always_ff @(posedge p1_input_clk) begin
       p1_addr_q <= p1_addr;
     end
 
-    always_ff @(posedge clk) begin
-      if (p1_read_q) begin
-        p1_rdata <= p1_dout;
-      end
+    always_ff @(posedge p1_capture_clk) begin
+      p1_rdata <= p1_dout;
     end
 
-    assign macro_clk1 = clk;
+    assign macro_clk1 = p1_macro_clk;
     assign macro_csb1 = p1_csb_q;
     assign macro_addr1 = p1_addr_q;
   end else begin : g_no_port1
@@ -98,7 +149,7 @@
 
   // MACRO
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0  (clk),
+    .clk0  (p0_macro_clk),
     .csb0  (p0_csb_q),
     .web0  (p0_web_q),
     .wmask0(p0_wmask_q),
