// Radix-2 transform engine working in place in the transform RAM.
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_stage0,
  input  logic [8:0]  frame_base,
  input  logic        start_forward,
  input  logic        start_inverse,
  output logic        done,
  output logic        busy,
  output logic [8:0]  stage1_progress,
  input  logic [8:0]  tail_progress,
  output logic        ring_req,
  output logic [8:0]  ring_addr,
  input  logic        ring_gnt,
  input  logic [31:0] ring_rdata,
  output logic        t0_en,
  output logic        t0_we,
  output logic [8:0]  t0_addr,
  output logic [31:0] t0_wdata,
  output logic [3:0]  t0_wmask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] t0_rdata,       // port 0 is only written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        t1_en,
  output logic [8:0]  t1_addr,
  input  logic [31:0] t1_rdata,
  output logic        c_en,
  output logic [8:0]  c_addr,
  input  logic [31:0] c_rdata
);

  // CLOCK GATE
  logic start_any;
  logic ready;
  logic accept_stage0;
  logic accept_forward;
  logic accept_inverse;
  logic accept_any;
  logic gated_clk;

  assign start_any = start_stage0 | start_forward | start_inverse;
  assign ready = !busy || done;
  assign accept_stage0 = start_stage0 && ready;
  assign accept_forward = start_forward && !start_stage0 && ready;
  assign accept_inverse = start_inverse && !start_stage0 && !start_forward && ready;
  assign accept_any = accept_stage0 || accept_forward || accept_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept_any) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy | start_any),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // COMMAND STATE
  logic       stage0_mode;
  logic       inverse_mode;
  logic [3:0] span;            // log2 of the butterfly distance
  logic [3:0] twiddle_shift;
  logic       issuing;
  logic [7:0] issue_index;
  logic       issue_upper;
  logic [8:0] base;
  logic       final_stage;
  logic       stage_end;       // last write of the stage is loaded at this edge

  assign twiddle_shift = 4'd8 - span;
  assign final_stage = stage0_mode || (inverse_mode ? span == 4'd8 : span == 4'd0);

  // ISSUE CONDITIONS
  logic ring_free;
  logic tail_clear;
  logic ring_load;
  logic pass_load;
  logic advance;
  logic last_issue;

  assign ring_free = !ring_req || ring_gnt;
  assign tail_clear = tail_progress > {1'b0, issue_index};
  assign ring_load = stage0_mode && issuing && ring_free && (issue_upper || tail_clear);
  assign pass_load = !stage0_mode && issuing;
  assign advance = ring_load || pass_load;
  assign last_issue = issue_upper && issue_index == 8'd255;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_mode <= 1'b0;
      inverse_mode <= 1'b0;
      span <= 4'd0;
      issuing <= 1'b0;
      issue_index <= 8'd0;
      issue_upper <= 1'b0;
    end else if (accept_any) begin
      stage0_mode <= accept_stage0;
      inverse_mode <= accept_inverse;
      span <= accept_stage0 ? 4'd8 : accept_forward ? 4'd7 : 4'd0;
      issuing <= 1'b1;
      issue_index <= 8'd0;
      issue_upper <= 1'b0;
    end else if (stage_end && !final_stage) begin
      span <= inverse_mode ? span + 4'd1 : span - 4'd1;
      issuing <= 1'b1;
      issue_index <= 8'd0;
      issue_upper <= 1'b0;
    end else if (advance) begin
      issue_upper <= !issue_upper;
      if (issue_upper) begin
        issue_index <= issue_index + 8'd1;
      end
      if (last_issue) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept_stage0) begin
      base <= frame_base;
    end
  end

  // RING REQUEST
  logic       request_upper;   // tags of the request being made
  logic       request_odd;
  logic [8:0] ring_lower;

  assign ring_lower = base + {1'b0, issue_index};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req <= 1'b0;
    end else if (ring_free) begin
      ring_req <= ring_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_load) begin
      ring_addr <= {ring_lower[8] ^ issue_upper, ring_lower[7:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      request_upper <= issue_upper;
      request_odd <= issue_index[0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_progress <= 9'd0;
    end else if (accept_stage0) begin
      stage1_progress <= 9'd0;
    end else if (ring_req && ring_gnt && request_upper) begin
      stage1_progress <= stage1_progress + 9'd1;
    end
  end

  // COEFFICIENT REQUEST
  // Stage 0 reads one coefficient word with every ring request: window words for the even butterfly of a
  // pair, twiddles for the odd one. The twiddle of the first butterfly is read once ahead of the ring.
  logic       coef_prime;
  logic       coef_wanted;
  logic [8:0] stage0_coef_addr;
  logic [7:0] twiddle_index;

  assign twiddle_index = issue_index << twiddle_shift;
  assign coef_wanted = !last_issue;

  always_comb begin
    case ({issue_index[0], issue_upper})
      2'b00:   stage0_coef_addr = {2'b00, issue_index[7:1]};
      2'b01:   stage0_coef_addr = {2'b00, ~issue_index[7:1]};
      2'b10:   stage0_coef_addr = {1'b1, issue_index};
      default: stage0_coef_addr = {1'b1, issue_index + 8'd1};
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_en <= 1'b0;
      coef_prime <= 1'b0;
    end else if (accept_stage0) begin
      c_en <= 1'b1;
      coef_prime <= 1'b1;
    end else if (stage0_mode) begin
      coef_prime <= 1'b0;
      if (ring_free) begin
        c_en <= ring_load && coef_wanted;
      end
    end else begin
      coef_prime <= 1'b0;
      c_en <= pass_load && issue_upper;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept_stage0) begin
      c_addr <= 9'h100;
    end else if (ring_load) begin
      c_addr <= stage0_coef_addr;
    end else if (pass_load && issue_upper) begin
      c_addr <= {1'b1, twiddle_index};
    end
  end

  // TRANSFORM READ REQUEST
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_en <= 1'b0;
    end else begin
      t1_en <= pass_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_load) begin
      t1_addr <= pair_address(issue_index, span, issue_upper);
    end
  end

  // ARRIVAL TAGS
  logic [2:0] arrive_valid;
  logic [2:0] arrive_upper;
  logic [2:0] arrive_odd;
  logic [2:0] arrive_prime;
  logic       request_taken;

  assign request_taken = stage0_mode ? ring_req && ring_gnt : t1_en;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 3'd0;
      arrive_prime <= 3'd0;
    end else begin
      arrive_valid <= {arrive_valid[1:0], request_taken};
      arrive_prime <= {arrive_prime[1:0], c_en && coef_prime};
    end
  end

  always_ff @(posedge gated_clk) begin
    arrive_upper <= {arrive_upper[1:0], request_upper};
    arrive_odd <= {arrive_odd[1:0], request_odd};
  end

  // WINDOW COEFFICIENTS
  logic        window_load;
  logic [15:0] window_next;
  logic [15:0] spare_lower;    // w[j+1] for the odd butterfly
  logic [15:0] spare_upper;    // w[254-j] for the odd butterfly
  logic [31:0] twiddle_next;

  assign window_load = stage0_mode && arrive_valid[2];

  always_comb begin
    case ({arrive_odd[2], arrive_upper[2]})
      2'b00:   window_next = c_rdata[15:0];
      2'b01:   window_next = c_rdata[31:16];
      2'b10:   window_next = spare_lower;
      default: window_next = spare_upper;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (window_load && !arrive_odd[2] && !arrive_upper[2]) begin
      spare_lower <= c_rdata[31:16];
    end
    if (window_load && !arrive_odd[2] && arrive_upper[2]) begin
      spare_upper <= c_rdata[15:0];
    end
    if (arrive_prime[2] || (window_load && arrive_odd[2])) begin
      twiddle_next <= c_rdata;
    end
  end

  // STAGE 0 TWIDDLES
  // A butterfly's twiddle is parked at its b arrival and taken three cycles later. The next b arrival can
  // come two cycles after, so two slots are used in turn.
  logic [31:0] twiddle_slot0;
  logic [31:0] twiddle_slot1;
  logic        slot_write;
  logic        slot_read;
  logic        window_upper_out;
  logic        window_valid_out;

  always_ff @(posedge gated_clk) begin
    if (window_load && arrive_upper[2] && !slot_write) begin
      twiddle_slot0 <= twiddle_next;
    end
    if (window_load && arrive_upper[2] && slot_write) begin
      twiddle_slot1 <= twiddle_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else if (accept_stage0) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (window_load && arrive_upper[2]) begin
        slot_write <= !slot_write;
      end
      if (window_valid_out && window_upper_out) begin
        slot_read <= !slot_read;
      end
    end
  end

  // WINDOW MULTIPLY
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [15:0]        window_q;
  logic signed [8:0]  window_low;
  logic signed [8:0]  window_high;
  logic signed [23:0] re_low_product;
  logic signed [23:0] re_high_product;
  logic signed [23:0] im_low_product;
  logic signed [23:0] im_high_product;
  logic [31:0]        windowed;
  logic [1:0]         window_valid;
  logic [1:0]         window_upper;

  always_ff @(posedge gated_clk) begin
    if (window_load) begin
      sample_re <= ring_rdata[15:0];
      sample_im <= ring_rdata[31:16];
      window_q <= window_next;
    end
  end

  assign window_low = {1'b0, window_q[7:0]};
  assign window_high = {1'b0, window_q[15:8]};

  always_ff @(posedge gated_clk) begin
    re_low_product <= sample_re * window_low;
    re_high_product <= sample_re * window_high;
    im_low_product <= sample_im * window_low;
    im_high_product <= sample_im * window_high;
  end

  always_ff @(posedge gated_clk) begin
    windowed[15:0] <= round_window(re_high_product, re_low_product);
    windowed[31:16] <= round_window(im_high_product, im_low_product);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 2'd0;
      window_valid_out <= 1'b0;
    end else begin
      window_valid <= {window_valid[0], window_load};
      window_valid_out <= window_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    window_upper <= {window_upper[0], arrive_upper[2]};
    window_upper_out <= window_upper[1];
  end

  // BUTTERFLY
  logic        load_a;
  logic        load_b;
  logic [31:0] operand;
  logic [31:0] twiddle;
  logic        store_a;
  logic        store_b;

  always_comb begin
    if (stage0_mode) begin
      load_a = window_valid_out && !window_upper_out;
      load_b = window_valid_out && window_upper_out;
      operand = windowed;
      twiddle = slot_read ? twiddle_slot1 : twiddle_slot0;
    end else begin
      load_a = arrive_valid[2] && !arrive_upper[2];
      load_b = arrive_valid[2] && arrive_upper[2];
      operand = t1_rdata;
      twiddle = c_rdata;
    end
  end

  butterfly u_butterfly (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .inverse(inverse_mode),
    .load_a (load_a),
    .load_b (load_b),
    .operand(operand),
    .twiddle(twiddle),
    .store_a(store_a),
    .store_b(store_b),
    .result (t0_wdata)
  );

  // TRANSFORM WRITE REQUEST
  logic [7:0] write_index;

  assign t0_we = t0_en;
  assign t0_wmask = 4'b1111;

  assign stage_end = store_b && write_index == 8'd255;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_en <= 1'b0;
      write_index <= 8'd0;
      done <= 1'b0;
    end else begin
      t0_en <= store_a || store_b;
      done <= stage_end && final_stage;
      if (accept_any) begin
        write_index <= 8'd0;
      end else if (store_b) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_a || store_b) begin
      t0_addr <= pair_address(write_index, span, store_b);
    end
  end

  // ADDRESSING
  // Inserts the upper flag at bit position span of the butterfly index.
  function automatic logic [8:0] pair_address(input logic [7:0] index, input logic [3:0] shift, input logic upper);
    logic [8:0] low_mask;
    logic [8:0] wide;
    low_mask = (9'd1 << shift) - 9'd1;
    wide = {1'b0, index};
    return (wide & low_mask) | ((wide & ~low_mask) << 1) | (upper ? low_mask + 9'd1 : 9'd0);
  endfunction

  function automatic logic [15:0] round_window(input logic [23:0] high, input logic [23:0] low);
    return 16'(({high, 8'd0} + {{8{low[23]}}, low} + 32'h0000_8000) >> 16);
  endfunction

endmodule
