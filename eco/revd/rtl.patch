--- a/rtl/response_link.sv
+++ b/rtl/response_link.sv
@@ -48,8 +48,12 @@
   logic [31:0] push_word;
   logic        pop;
   logic        fifo_full;
+  logic [3:0]  queued;        // FIFO and skid words
+  logic        skid_valid;
+  logic [31:0] skid_data;
 
-  assign fifo_full = fifo_count == 4'(DEPTH);
+  assign queued    = fifo_count + {3'd0, skid_valid};
+  assign fifo_full = queued == 4'(DEPTH);
 
   // FIFO WORD BANKS
   logic [DEPTH-1:0] fifo_word_load;
@@ -90,24 +94,53 @@
     end
   end
 
-  // OUTPUT REGISTER
-  assign pop = (~rsp_valid | rsp_ready) & (fifo_count != 4'd0);
+  // OUTPUT AND SKID REGISTERS
+  // The FIFO pops on registered state alone, so rsp_ready reaches only these two registers. The skid
+  // word counts against the FIFO depth, so replies are pushed and readback room is given as if the FIFO
+  // held it.
+  logic has_word;
+  logic advance;
+
+  assign pop      = ~skid_valid & (fifo_count != 4'd0);
+  assign has_word = skid_valid | (fifo_count != 4'd0);
+  assign advance  = ~rsp_valid | rsp_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      rsp_valid <= 1'b0;
-    end else if (~rsp_valid | rsp_ready) begin
-      rsp_valid <= fifo_count != 4'd0;
+      rsp_valid  <= 1'b0;
+      skid_valid <= 1'b0;
+    end else begin
+      if (advance) begin
+        rsp_valid <= has_word;
+      end
+      skid_valid <= ~advance & has_word;
     end
   end
 
+  // SKID DATA BANK
+  logic skid_data_load;
+  logic skid_data_clk;
+
+  assign skid_data_load = pop & ~advance;
+
+  clock_gate u_skid_data_gate (
+    .clk        (clk),
+    .enable     (skid_data_load),
+    .test_enable(scan_en),
+    .gated_clk  (skid_data_clk)
+  );
+
+  always_ff @(posedge skid_data_clk) begin
+    skid_data <= fifo_word[read_pointer];
+  end
+
   // RESPONSE DATA BANK
   // Reset opens the gates of the banks that have a reset, so the reset value loads at every clock edge
   // while rst_n is low, as it did on the free clock.
   logic response_data_load;
   logic response_data_clk;
 
-  assign response_data_load = !rst_n || pop;
+  assign response_data_load = !rst_n || (has_word && advance);
 
   clock_gate u_response_data_gate (
     .clk        (clk),
@@ -119,6 +152,8 @@
   always_ff @(posedge response_data_clk or negedge rst_n) begin
     if (!rst_n) begin
       rsp_data <= 32'd0;
+    end else if (skid_valid) begin
+      rsp_data <= skid_data;
     end else begin
       rsp_data <= fifo_word[read_pointer];
     end
@@ -296,7 +331,7 @@
       readback_room <= 1'b0;
     end else begin
       outstanding <= outstanding + {3'd0, read_taken} - {3'd0, readback_data_valid & (state == R_READ)};
-      readback_room <= ({1'b0, fifo_count} + {1'b0, outstanding} + {4'd0, read_taken} + 5'd1) < 5'(DEPTH);
+      readback_room <= ({1'b0, queued} + {1'b0, outstanding} + {4'd0, read_taken} + 5'd1) < 5'(DEPTH);
     end
   end
 
