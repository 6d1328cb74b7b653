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
 
--- a/rtl/drive_port.sv
+++ b/rtl/drive_port.sv
@@ -25,13 +25,13 @@
   output logic [1:0]  committed,
   output logic        play_half,
   output logic        port_waiting,
+  output logic        request,            // a strobe edge, sampled
   output logic        clamp_abort         // fourth clamped pair in a row, played now
 );
 
   // STROBE CAPTURE AND REQUEST DELAY
   logic strobe_q;
   logic strobe_qq;
-  logic request;
   logic request_d1;
   logic request_d2;
 
@@ -282,8 +282,21 @@
   end
 
   // SCALE AND SATURATE
-  // One multiplier serves both channels, channel 0 first.
-  always_ff @(posedge clk) begin
+  // One multiplier serves both channels, channel 0 first. The scale loads once per pair, with channel 0,
+  // so a SET_SCALE between the two products cannot give the channels different scales.
+  logic scale_load;
+  logic scale_clk;
+
+  assign scale_load = read_shift[2];
+
+  clock_gate u_scale_gate (
+    .clk        (clk),
+    .enable     (scale_load),
+    .test_enable(scan_en),
+    .gated_clk  (scale_clk)
+  );
+
+  always_ff @(posedge scale_clk) begin
     scale_q <= scale;
   end
 
--- a/rtl/drive_synth.sv
+++ b/rtl/drive_synth.sv
@@ -11,6 +11,7 @@
   input  logic        tail_half,
   output logic        tail_done,
   output logic [8:0]  tail_progress,
+  output logic        half_wait,      // the tail move waits for its half
   input  logic        start_synth,
   output logic        synth_done,
   input  logic        start_overlap,
@@ -168,6 +169,7 @@
   assign commit_half   = target_half;
 
   // TAIL MOVE
+  assign half_wait = (mode == MODE_TAIL) & ~tail_go;
   assign tail_read = (mode == MODE_TAIL) & tail_go & tail_copy & ~issue_count[8] & (outstanding < 3'd4);
 
   // REQUEST DECISIONS
--- a/rtl/link_receiver.sv
+++ b/rtl/link_receiver.sv
@@ -19,6 +19,7 @@
   output logic [8:0]  load_addr,
   output logic [31:0] load_data,
   input  logic        load_ready,
+  input  logic        load_pending,    // a LOAD word waits for its RAM
 
   output logic        request_valid,   // READBACK or STATUS held
   output logic [31:0] request_header,
@@ -26,6 +27,7 @@
   input  logic        readback_busy,
 
   input  logic        seq_idle,
+  output logic        link_waiting,    // a word has transferred and is not acted on yet
   output logic        start_request,
   input  logic        start_pulse,
   output logic        abort_pulse,
@@ -155,6 +157,7 @@
   // DECODER
   logic        sample_slot_free;
   logic        load_slot_free;
+  logic        next_word_free;
   logic [3:0]  payload_table;
   logic [8:0]  payload_addr;
   logic [9:0]  remaining;
@@ -163,11 +166,19 @@
   assign sample_slot_free = ~sample_valid | sample_ready;
   assign load_slot_free = ~load_valid | load_ready;
 
+  // The word after a pair or a LOAD leaves the buffer only once that pair is in the ring and the LOAD's
+  // last word is in its RAM. The ring and output RAMs serve the framer and the drive port first, so
+  // neither a later pair nor a later packet can overtake them.
+  assign next_word_free = sample_slot_free & ~load_valid & ~load_pending;
+
+  assign link_waiting = head_valid | (sample_valid & ~sample_ready) | (state == ST_DECODE)
+                      | (state == ST_GAIN_APPLY);
+
   always_comb begin
     pop = 1'b0;
     case (state)
       ST_SAMPLE: begin
-        pop = head_valid & ((head == ESCAPE_WORD) | sample_slot_free);
+        pop = head_valid & next_word_free;
       end
       ST_HEADER, ST_GAIN_WORD, ST_SCALE_WORD: begin
         pop = head_valid;
@@ -206,10 +217,10 @@
 
       case (state)
         ST_SAMPLE: begin
-          if (head_valid) begin
+          if (head_valid && next_word_free) begin
             if (head == ESCAPE_WORD) begin
               state <= ST_HEADER;
-            end else if (sample_slot_free) begin
+            end else begin
               sample_valid <= 1'b1;
             end
           end
@@ -339,7 +350,7 @@
   logic sample_clk;
 
   assign sample_load = !rst_n
-                    || (state == ST_SAMPLE && head_valid && head != ESCAPE_WORD && sample_slot_free)
+                    || (state == ST_SAMPLE && head_valid && head != ESCAPE_WORD && next_word_free)
                     || (state == ST_DECODE && !header_bad && opcode == OP_LITERAL && sample_slot_free);
 
   clock_gate u_sample_gate (
--- a/rtl/loop_sequencer.sv
+++ b/rtl/loop_sequencer.sv
@@ -33,6 +33,9 @@
   input  logic        overlap_done,
   input  logic        commit,
   output logic        stage0_finished,
+  input  logic        half_wait,
+  input  logic        link_waiting,
+  input  logic        drive_request,
 
   output logic        target_half,
 
@@ -202,6 +205,89 @@
     end
   end
 
+  // HALF WAIT LIMIT
+  // A loop that waits for its output half while the input link holds a word stops as at an overrun once no
+  // drive request has come for 16,384 cycles in a row, or for twice the last interval between requests if
+  // that is longer. A drive port without requests would otherwise hold the input link for good, and a port
+  // that requests slowly must not be taken for one that has stopped.
+  logic        wait_counting;
+  logic        wait_expired;
+  logic [21:0] wait_count;
+  logic [21:0] wait_limit;
+  logic [20:0] since_request;          // cycles since the last drive request, saturating
+
+  assign wait_counting = half_wait & link_waiting & ~drive_request & ~seq_idle & ~abort_latched;
+  assign wait_expired  = wait_counting & (wait_count >= wait_limit - 22'd1);
+
+  // REQUEST INTERVAL BANK
+  logic since_request_load;
+  logic since_request_clk;
+
+  assign since_request_load = !rst_n || drive_request || (running && since_request != '1);
+
+  clock_gate u_since_request_gate (
+    .clk        (clk),
+    .enable     (since_request_load),
+    .test_enable(scan_en),
+    .gated_clk  (since_request_clk)
+  );
+
+  always_ff @(posedge since_request_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      since_request <= 21'd0;
+    end else if (drive_request) begin
+      since_request <= 21'd0;
+    end else begin
+      since_request <= since_request + 21'd1;
+    end
+  end
+
+  // WAIT LIMIT BANK
+  logic wait_limit_load;
+  logic wait_limit_clk;
+
+  assign wait_limit_load = !rst_n || drive_request;
+
+  clock_gate u_wait_limit_gate (
+    .clk        (clk),
+    .enable     (wait_limit_load),
+    .test_enable(scan_en),
+    .gated_clk  (wait_limit_clk)
+  );
+
+  always_ff @(posedge wait_limit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_limit <= 22'd16384;
+    end else if (since_request < 21'd8192) begin
+      wait_limit <= 22'd16384;
+    end else begin
+      wait_limit <= {since_request, 1'b0};
+    end
+  end
+
+  // WAIT COUNT BANK
+  logic wait_count_load;
+  logic wait_count_clk;
+
+  assign wait_count_load = !rst_n || wait_counting || (wait_count != 22'd0);
+
+  clock_gate u_wait_count_gate (
+    .clk        (clk),
+    .enable     (wait_count_load),
+    .test_enable(scan_en),
+    .gated_clk  (wait_count_clk)
+  );
+
+  always_ff @(posedge wait_count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= 22'd0;
+    end else if (wait_counting) begin
+      wait_count <= wait_count + 22'd1;
+    end else begin
+      wait_count <= 22'd0;
+    end
+  end
+
   // RUN AND ABORT FLAGS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -220,7 +306,7 @@
         if (abort_pulse) begin
           abort_latched <= 1'b1;
         end
-        if (frame_end && !seq_idle) begin
+        if ((frame_end && !seq_idle) || wait_expired) begin
           overrun <= 1'b1;
           abort_latched <= 1'b1;
         end
--- a/rtl/psd_engine.sv
+++ b/rtl/psd_engine.sv
@@ -92,6 +92,9 @@
   logic [8:0]  stage1_progress;
   logic [8:0]  tail_progress;
   logic [1:0]  half_free;
+  logic        half_wait;          // the tail move waits for its output half
+  logic        link_waiting;       // the input link holds a word not yet acted on
+  logic        drive_request;
   logic [1:0]  committed;
   logic        play_half;
   logic [15:0] loop_count;
@@ -118,6 +121,7 @@
   logic [8:0]  load_addr;
   logic [31:0] load_data;
   logic        load_ready;
+  logic        load_pending;
   logic        request_valid;
   logic [31:0] request_header;
   logic        request_ready;
@@ -138,11 +142,13 @@
     .load_addr     (load_addr),
     .load_data     (load_data),
     .load_ready    (load_ready),
+    .load_pending  (load_pending),
     .request_valid (request_valid),
     .request_header(request_header),
     .request_ready (request_ready),
     .readback_busy (readback_busy),
     .seq_idle      (seq_idle),
+    .link_waiting  (link_waiting),
     .start_request (start_request),
     .start_pulse   (start_pulse),
     .abort_pulse   (abort_pulse),
@@ -356,6 +362,7 @@
     .tail_half    (target_half),
     .tail_done    (tail_done),
     .tail_progress(tail_progress),
+    .half_wait    (half_wait),
     .start_synth  (start_synth),
     .synth_done   (synth_done),
     .start_overlap(start_overlap),
@@ -415,6 +422,7 @@
     .committed   (committed),
     .play_half   (play_half),
     .port_waiting(),
+    .request     (drive_request),
     .clamp_abort (clamp_abort)
   );
 
@@ -451,6 +459,9 @@
     .overlap_done     (overlap_done),
     .commit           (commit),
     .stage0_finished  (stage0_finished),
+    .half_wait        (half_wait),
+    .link_waiting     (link_waiting),
+    .drive_request    (drive_request),
     .target_half      (target_half),
     .running          (running),
     .abort_latched    (abort_latched),
@@ -495,6 +506,7 @@
     .load_addr          (load_addr),
     .load_data          (load_data),
     .load_ready         (load_ready),
+    .load_pending       (load_pending),
     .readback_start     (readback_start),
     .readback_table     (readback_table),
     .readback_addr      (readback_addr),
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -9,6 +9,7 @@
   input  logic [8:0]       load_addr,
   input  logic [31:0]      load_data,
   output logic             load_ready,
+  output logic             load_pending,
 
   input  logic             readback_start,
   input  logic [3:0]       readback_table,
@@ -40,6 +41,7 @@
   assign take_read = ~(|ram_request) & readback_active & readback_room;
   assign take_load = ~(|ram_request) & ~take_read & load_valid;
   assign load_ready = take_load;
+  assign load_pending = (|ram_request) & ram_we;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
