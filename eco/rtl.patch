diff -ru a/rtl/drive_port.sv b/rtl/drive_port.sv
--- a/rtl/drive_port.sv
+++ b/rtl/drive_port.sv
@@ -23,7 +23,8 @@
   output logic [1:0]  half_free,
   output logic [1:0]  committed,
   output logic        play_half,
-  output logic        port_waiting
+  output logic        port_waiting,
+  output logic        clamp_abort         // fourth clamped pair in a row, played now
 );
 
   // STROBE CAPTURE AND REQUEST DELAY
@@ -66,6 +67,13 @@
   logic        [15:0] product_saturated;
   logic        [31:0] pair_data;
 
+  // DRIVE LIMIT CLAMP
+  localparam logic signed [15:0] LIMIT = 16'sd28672;   // seven eighths of full scale
+  logic [31:0] pair_limited;
+  logic        pair_clamped;
+  logic        play_pair;
+  logic [1:0]  clamp_run;
+
   assign request = strobe_q & ~strobe_qq;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -96,7 +104,7 @@
       if (waiting || abort_active || !running) begin
         drv_data <= 32'h0;
       end else begin
-        drv_data  <= pair_data;
+        drv_data  <= pair_limited;
         play_half <= next_half;
       end
     end
@@ -277,4 +285,44 @@
     end
   end
 
+  // DRIVE LIMIT CLAMP
+  // The clamp and its flag are decoded from the prefetched pair in the cycle of the request that plays
+  // it, so the flag always belongs to the pair on drv_data and no half switch can separate them.
+  always_comb begin
+    pair_clamped = 1'b0;
+    for (int c = 0; c < 2; c++) begin
+      logic signed [15:0] value;
+      value = pair_data[16*c +: 16];
+      if (value > LIMIT) begin
+        pair_limited[16*c +: 16] = LIMIT;
+        pair_clamped = 1'b1;
+      end else if (value < -LIMIT) begin
+        pair_limited[16*c +: 16] = -LIMIT;
+        pair_clamped = 1'b1;
+      end else begin
+        pair_limited[16*c +: 16] = value;
+      end
+    end
+  end
+
+  // CLAMP RUN
+  // Counts the requests in a row that play a clamped pair. Any other request, a zero pair included,
+  // ends the run. The fourth raises the abort as its pair is played.
+  assign play_pair   = request_d2 & ~flush & ~waiting & running;
+  assign clamp_abort = play_pair & pair_clamped & (clamp_run == 2'd3);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_run <= 2'd0;
+    end else if (flush) begin
+      clamp_run <= 2'd0;
+    end else if (request_d2) begin
+      if (play_pair && pair_clamped) begin
+        clamp_run <= clamp_run + 2'd1;
+      end else begin
+        clamp_run <= 2'd0;
+      end
+    end
+  end
+
 endmodule
diff -ru a/rtl/loop_sequencer.sv b/rtl/loop_sequencer.sv
--- a/rtl/loop_sequencer.sv
+++ b/rtl/loop_sequencer.sv
@@ -7,6 +7,7 @@
 
   input  logic        start_request,
   input  logic        abort_pulse,
+  input  logic        clamp_abort,
   output logic        start_pulse,
 
   input  logic        frame_end,
@@ -187,9 +188,10 @@
       overrun <= 1'b0;
     end else begin
       start_pulse <= start_now;
+      // A clamp abort in the cycle in which START takes effect is kept, so the new run stops at once.
       if (start_now) begin
         running <= 1'b1;
-        abort_latched <= 1'b0;
+        abort_latched <= clamp_abort;
         overrun <= 1'b0;
       end else begin
         if (abort_pulse) begin
diff -ru a/rtl/psd_engine.sv b/rtl/psd_engine.sv
--- a/rtl/psd_engine.sv
+++ b/rtl/psd_engine.sv
@@ -61,6 +61,8 @@
   logic        start_request;
   logic        start_pulse;
   logic        abort_pulse;
+  logic        clamp_abort;
+  logic        sequencer_abort;   // ABORT request or the fourth clamped pair
   logic        bad_packet;
   logic [15:0] gain;
   logic [15:0] alpha;
@@ -410,15 +412,20 @@
     .half_free   (half_free),
     .committed   (committed),
     .play_half   (play_half),
-    .port_waiting()
+    .port_waiting(),
+    .clamp_abort (clamp_abort)
   );
 
   // LOOP SEQUENCER
+  // The fourth clamped pair in a row stops the loop exactly as an ABORT request does.
+  assign sequencer_abort = abort_pulse | clamp_abort;
+
   loop_sequencer u_loop_sequencer (
     .clk              (core_clk),
     .rst_n            (rst_core_n),
     .start_request    (start_request),
-    .abort_pulse      (abort_pulse),
+    .abort_pulse      (sequencer_abort),
+    .clamp_abort      (clamp_abort),
     .start_pulse      (start_pulse),
     .frame_end        (frame_end),
     .frame_base       (frame_base),
