// Drive port that plays one scaled pair per strobe from the two output halves.
module drive_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drv_strobe,
  output logic [31:0] drv_data,

  input  logic [15:0] scale,          // unsigned Q8.8
  input  logic        running,
  input  logic        abort_active,
  input  logic        start,
  input  logic        frame_end,
  input  logic        commit,
  input  logic        commit_half,

  output logic        out_req,
  output logic [8:0]  out_addr,
  input  logic        out_gnt,
  output logic        out_claim,          // the port may read the output RAM in the next cycle
  input  logic [31:0] out_rdata,

  output logic [1:0]  half_free,
  output logic [1:0]  committed,
  output logic        play_half,
  output logic        port_waiting
);

  // STROBE CAPTURE AND REQUEST DELAY
  logic strobe_q;
  logic strobe_qq;
  logic request;
  logic request_d1;
  logic request_d2;

  // HALF SEQUENCING
  logic       waiting;
  logic       next_half;
  logic [7:0] next_index;
  logic       zero_half;
  logic       fetch_pending;
  logic       flush;
  logic       arm;
  logic       first_pair;
  logic       fetch_zero;
  logic       fetch_step;
  logic [1:0] clear_committed;
  logic       waiting_new;
  logic       next_half_new;
  logic [7:0] next_index_new;
  logic       zero_half_new;
  logic       fetch_pending_new;
  logic       fetch_zero_new;
  logic [1:0] committed_new;

  // PREFETCH PIPELINE
  logic [2:0]         read_shift;
  logic               scale_stage;
  logic               second_stage;
  logic               pack_stage;
  logic signed [15:0] sample;
  logic        [15:0] upper_sample;
  logic        [15:0] scale_q;
  logic signed [32:0] product;
  logic        [15:0] lower_result;
  logic        [15:0] product_saturated;
  logic        [31:0] pair_data;

  assign request = strobe_q & ~strobe_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q   <= 1'b0;
      strobe_qq  <= 1'b0;
      request_d1 <= 1'b0;
      request_d2 <= 1'b0;
    end else begin
      strobe_q   <= drv_strobe;
      strobe_qq  <= strobe_q;
      request_d1 <= request;
      request_d2 <= request_d1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drv_data  <= 32'h0;
      play_half <= 1'b0;
    end else if (flush) begin
      play_half <= 1'b0;
      if (request_d2) begin
        drv_data <= 32'h0;
      end
    end else if (request_d2) begin
      if (waiting || abort_active || !running) begin
        drv_data <= 32'h0;
      end else begin
        drv_data  <= pair_data;
        play_half <= next_half;
      end
    end
  end

  // FETCH CONTROL
  assign flush      = start | abort_active;
  assign arm        = waiting & frame_end & running & ~flush;
  assign first_pair = (next_index == 8'd0);
  assign fetch_zero = first_pair ? ~committed[next_half] : zero_half;
  assign fetch_step = fetch_pending & ~waiting & ~flush & (fetch_zero | out_gnt);

  assign out_addr   = {next_half, next_index};

  // The port reads only in the cycle after request_d2 and is never refused, so another requester
  // can keep clear of that cycle one cycle ahead.
  assign out_claim = request_d2;

  always_comb begin
    clear_committed = 2'b00;
    if (fetch_step && next_index == 8'd255) begin
      clear_committed[next_half] = 1'b1;
    end
  end

  always_comb begin
    waiting_new       = waiting;
    next_half_new     = next_half;
    next_index_new    = next_index;
    zero_half_new     = zero_half;
    fetch_pending_new = fetch_pending;

    if (flush) begin
      waiting_new       = 1'b1;
      next_half_new     = 1'b0;
      next_index_new    = 8'd0;
      zero_half_new     = 1'b1;
      fetch_pending_new = 1'b0;
    end else if (arm) begin
      // The pair register already holds zero, which stands for pair 0 of the unwritten half 0.
      waiting_new    = 1'b0;
      next_half_new  = 1'b0;
      next_index_new = 8'd1;
      zero_half_new  = 1'b1;
    end else begin
      if (request_d2 && !waiting) begin
        fetch_pending_new = 1'b1;
      end else if (fetch_step) begin
        fetch_pending_new = 1'b0;
      end

      if (fetch_step) begin
        next_index_new = next_index + 8'd1;
        if (next_index == 8'd255) begin
          next_half_new = ~next_half;
        end
        if (first_pair) begin
          zero_half_new = ~committed[next_half];
        end
      end
    end
  end

  // The read request is decoded from the next state, so the output RAM select starts at a flop.
  assign fetch_zero_new = (next_index_new == 8'd0) ? ~committed_new[next_half_new] : zero_half_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b1;
      next_half     <= 1'b0;
      next_index    <= 8'd0;
      zero_half     <= 1'b1;
      fetch_pending <= 1'b0;
      out_req       <= 1'b0;
    end else begin
      waiting       <= waiting_new;
      next_half     <= next_half_new;
      next_index    <= next_index_new;
      zero_half     <= zero_half_new;
      fetch_pending <= fetch_pending_new;
      out_req       <= fetch_pending_new & ~waiting_new & ~fetch_zero_new;
    end
  end

  // COMMITTED FLAGS
  always_comb begin
    committed_new = committed;
    if (flush) begin
      committed_new = 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (clear_committed[h]) begin
          committed_new[h] = 1'b0;
        end else if (commit && commit_half == h[0]) begin
          committed_new[h] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 2'b00;
    end else begin
      committed <= committed_new;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = ~committed[h] & ~(~waiting & next_half == h[0] & next_index != 8'd0);
    end
  end

  assign port_waiting = waiting;

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift   <= 3'b000;
      scale_stage  <= 1'b0;
      second_stage <= 1'b0;
      pack_stage   <= 1'b0;
    end else if (flush) begin
      read_shift   <= 3'b000;
      scale_stage  <= 1'b0;
      second_stage <= 1'b0;
      pack_stage   <= 1'b0;
    end else begin
      read_shift   <= {read_shift[1:0], out_req & out_gnt};
      scale_stage  <= read_shift[2];
      second_stage <= scale_stage;
      pack_stage   <= second_stage;
    end
  end

  // SCALE AND SATURATE
  // One multiplier serves both channels, channel 0 first.
  always_ff @(posedge clk) begin
    scale_q <= scale;

    if (read_shift[2]) begin
      sample       <= out_rdata[15:0];
      upper_sample <= out_rdata[31:16];
    end else if (scale_stage) begin
      sample <= upper_sample;
    end

    if (scale_stage || second_stage) begin
      product <= sample * $signed({1'b0, scale_q});
    end

    if (second_stage) begin
      lower_result <= product_saturated;
    end
  end

  always_comb begin
    logic signed [32:0] rounded;
    rounded = (product + 33'sd128) >>> 8;
    if (rounded > 33'sd32767) begin
      product_saturated = 16'h7fff;
    end else if (rounded < -33'sd32768) begin
      product_saturated = 16'h8000;
    end else begin
      product_saturated = rounded[15:0];
    end
  end

  // PREFETCHED PAIR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= 32'h0;
    end else if (flush || arm || (fetch_step && fetch_zero)) begin
      pair_data <= 32'h0;
    end else if (pack_stage) begin
      pair_data <= {product_saturated, lower_result};
    end
  end

endmodule
