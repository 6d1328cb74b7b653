module drive_port_tb;

  // BENCH CONTROLS
  int unsigned seed;
  string       broken;                // reference fault for the negative runs

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sram_clear;

  always #5 clk = ~clk;

  // DUT
  logic        drv_strobe = 1'b0;
  logic [31:0] drv_data;
  logic [15:0] scale = 16'h0100;
  logic        running = 1'b0;
  logic        abort_active = 1'b0;
  logic        start = 1'b0;
  logic        frame_end = 1'b0;
  logic        commit = 1'b0;
  logic        commit_half = 1'b0;
  logic        out_req;
  logic [8:0]  out_addr;
  logic        out_gnt;
  logic [31:0] out_rdata;
  logic [1:0]  half_free;
  logic [1:0]  committed;
  logic        play_half;
  logic        port_waiting;

  drive_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .drv_strobe   (drv_strobe),
    .drv_data     (drv_data),
    .scale        (scale),
    .running      (running),
    .abort_active (abort_active),
    .start        (start),
    .frame_end    (frame_end),
    .commit       (commit),
    .commit_half  (commit_half),
    .out_req      (out_req),
    .out_addr     (out_addr),
    .out_gnt      (out_gnt),
    .out_rdata    (out_rdata),
    .half_free    (half_free),
    .committed    (committed),
    .play_half    (play_half),
    .port_waiting (port_waiting)
  );

  // OUTPUT RAM AND ARBITER
  // The bench requester stands for the drive synthesizer: lower priority, writes and stray reads.
  logic        other_req = 1'b0;
  logic        other_we = 1'b0;
  logic [8:0]  other_addr = 9'd0;
  logic [31:0] other_wdata = 32'h0;
  logic        other_gnt;
  logic        ram_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] unused_p1;

  assign out_gnt   = out_req;
  assign other_gnt = other_req & ~out_req;
  assign ram_en    = out_req | other_req;
  assign ram_we    = ~out_req & other_we;
  assign ram_addr  = out_req ? out_addr : other_addr;

  always_ff @(posedge clk) begin
    sram_clear <= ~rst_n;
  end

  sram_512x32 u_output_ram (
    .clk      (clk),
    .clear    (sram_clear),
    .p0_en    (ram_en),
    .p0_we    (ram_we),
    .p0_addr  (ram_addr),
    .p0_wdata (other_wdata),
    .p0_wmask (4'hf),
    .p0_rdata (out_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (unused_p1)
  );

  // REFERENCE
  function automatic logic [15:0] scale_channel(input logic [15:0] x, input logic [15:0] s, input int rounding);
    longint value;
    value = (longint'($signed(x)) * longint'(s) + rounding) >>> 8;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] scale_pair(input logic [31:0] word, input logic [15:0] s);
    int rounding;
    rounding = (broken == "scale") ? 127 : 128;
    return {scale_channel(word[31:16], s, rounding), scale_channel(word[15:0], s, rounding)};
  endfunction

  logic [31:0] shadow [512];
  logic        m_waiting;
  logic        m_next_half;
  logic [7:0]  m_next_index;
  logic        m_zero_half;
  logic [1:0]  m_committed;
  logic        m_fetch_pending;
  logic [31:0] m_pair;
  logic [7:0]  m_pair_index;
  logic [31:0] m_drv;
  logic        m_play_half;
  logic        m_previous_strobe;
  longint      edge_count;
  longint      data_edges[$];

  int          errors;
  int          requests;
  int          observable;
  int          switch_observable;
  int          zero_half_requests;
  int          fetches_since_switch;
  int          latency;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count, text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n && drv_data !== 32'h0) begin
      fail("drv_data not zero in reset");
    end
  end

  // The model advances at every rising edge from the inputs and outputs of the cycle before it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_waiting         = 1'b1;
      m_next_half       = 1'b0;
      m_next_index      = 8'd0;
      m_zero_half       = 1'b1;
      m_committed       = 2'b00;
      m_fetch_pending   = 1'b0;
      m_pair            = 32'h0;
      m_pair_index      = 8'd0;
      m_drv             = 32'h0;
      m_play_half       = 1'b0;
      m_previous_strobe = 1'b0;
      data_edges.delete();
    end else begin
      logic flush;
      logic arm;
      logic clear_half;
      logic clear_valid;
      logic data_edge;
      logic [1:0] expected_free;

      edge_count++;

      // checks on the cycle that ends here
      if (drv_data !== m_drv) begin
        fail($sformatf("drv_data %h, expected %h", drv_data, m_drv));
      end
      if (committed !== m_committed) begin
        fail($sformatf("committed %b, expected %b", committed, m_committed));
      end
      for (int h = 0; h < 2; h++) begin
        expected_free[h] = ~m_committed[h] & ~(~m_waiting & m_next_half == h[0] & m_next_index != 8'd0);
      end
      if (half_free !== expected_free) begin
        fail($sformatf("half_free %b, expected %b", half_free, expected_free));
      end
      if (port_waiting !== m_waiting) begin
        fail("port_waiting differs");
      end
      if (play_half !== m_play_half) begin
        fail("play_half differs");
      end

      flush = start | abort_active;
      arm   = m_waiting & frame_end & running & ~flush;

      // request detection and data edge
      if (drv_strobe && !m_previous_strobe) begin
        data_edges.push_back(edge_count + latency);
      end
      m_previous_strobe = drv_strobe;
      data_edge = (data_edges.size() != 0 && data_edges[0] == edge_count);
      if (data_edge) begin
        void'(data_edges.pop_front());
      end

      // fetch in the cycle that ends here
      clear_valid = 1'b0;
      clear_half  = 1'b0;
      if (m_fetch_pending && !m_waiting && !flush) begin
        logic zero;
        zero = (m_next_index == 8'd0) ? ~m_committed[m_next_half] : m_zero_half;
        if (broken == "playzero") begin
          zero = 1'b0;
        end
        if (m_next_index == 8'd0) begin
          m_zero_half = zero;
        end
        m_pair = zero ? 32'h0 : scale_pair(shadow[{m_next_half, m_next_index}], scale);
        m_pair_index = m_next_index;
        if (m_next_index == 8'd255) begin
          clear_valid = 1'b1;
          clear_half  = m_next_half;
          m_next_half = ~m_next_half;
        end
        m_next_index    = m_next_index + 8'd1;
        m_fetch_pending = 1'b0;
      end

      // output register
      if (data_edge) begin
        if (flush || m_waiting || !running) begin
          m_drv = 32'h0;
        end else begin
          if (m_drv !== m_pair) begin
            observable++;
            if (m_pair_index == 8'd0) begin
              switch_observable++;
            end
          end
          if (m_zero_half) begin
            zero_half_requests++;
          end
          m_drv = m_pair;
          m_play_half = m_next_half;
          m_fetch_pending = 1'b1;
        end
        requests++;
      end

      // committed flags
      if (flush) begin
        m_committed = 2'b00;
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (clear_valid && clear_half == h[0]) begin
            m_committed[h] = 1'b0;
          end else if (commit && commit_half == h[0]) begin
            m_committed[h] = 1'b1;
          end
        end
      end

      // waiting and arming
      if (flush) begin
        m_play_half     = 1'b0;
        m_waiting       = 1'b1;
        m_next_half     = 1'b0;
        m_next_index    = 8'd0;
        m_zero_half     = 1'b1;
        m_fetch_pending = 1'b0;
        m_pair          = 32'h0;
        m_pair_index    = 8'd0;
      end else if (arm) begin
        m_waiting       = 1'b0;
        m_next_half     = 1'b0;
        m_next_index    = 8'd1;
        m_zero_half     = 1'b1;
        m_fetch_pending = 1'b0;
        m_pair          = 32'h0;
        m_pair_index    = 8'd0;
      end

      // bench writes land after the fetch of this cycle
      if (other_req && other_we && other_gnt) begin
        shadow[other_addr] = other_wdata;
      end
    end
  end

  // STROBES
  // Rising samples are 16 to 40 cycles apart; the strobe stays high 1 to 4 cycles.
  logic strobes_on = 1'b0;

  initial begin
    forever begin
      int gap;
      int high;
      @(posedge clk);
      if (strobes_on) begin
        gap  = 16 + $urandom_range(0, 24);
        high = 1 + $urandom_range(0, 3);
        #1 drv_strobe = 1'b1;
        repeat (high) @(posedge clk);
        #1 drv_strobe = 1'b0;
        repeat (gap - high - 1) @(posedge clk);
      end
    end
  end

  // BENCH REQUESTER
  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    cycle();
    signal = 1'b0;
  endtask

  task automatic write_word(input logic [8:0] address, input logic [31:0] data);
    other_req   = 1'b1;
    other_we    = 1'b1;
    other_addr  = address;
    other_wdata = data;
    forever begin
      @(posedge clk);
      if (other_gnt) begin
        break;
      end
    end
    #1;
    other_req = 1'b0;
    other_we  = 1'b0;
  endtask

  task automatic stray_read();
    other_req  = 1'b1;
    other_we   = 1'b0;
    other_addr = 9'($urandom);
    cycle();
    other_req = 1'b0;
  endtask

  task automatic fill_half(input logic half);
    while (!half_free[half]) begin
      cycle();
    end
    for (int n = 0; n < 256; n++) begin
      logic [31:0] word;
      word = $urandom;
      if (n % 17 == 5) begin
        word = {16'h8000, 16'h7fff};
      end
      write_word({half, 8'(n)}, word);
      if ($urandom_range(0, 3) == 0) begin
        stray_read();
      end
    end
  endtask

  task automatic commit_pulse(input logic half);
    commit_half = half;
    pulse(commit);
  endtask

  task automatic wait_requests(input int count);
    int target;
    target = requests + count;
    while (requests < target) begin
      if ($urandom_range(0, 5) == 0) begin
        stray_read();
      end else begin
        cycle();
      end
    end
  endtask

  task automatic frame_end_pulse();
    pulse(frame_end);
  endtask

  // Plays one loop per half: fill the target half while it is free, commit, then wait for the next frame end.
  task automatic play_loops(input int loops, input logic first_target, input int skip_commit_loop);
    logic target;
    target = first_target;
    for (int loop = 0; loop < loops; loop++) begin
      fill_half(target);
      if (loop == skip_commit_loop) begin
        wait_requests(300);
        commit_pulse(target);
      end else begin
        commit_pulse(target);
      end
      wait_requests(200 + $urandom_range(0, 40));
      frame_end_pulse();
      target = ~target;
    end
  endtask

  // SEQUENCE
  logic [15:0] scale_values [5] = '{16'hffff, 16'h0000, 16'h0080, 16'h7fff, 16'h0101};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "none";
    end
    void'($urandom(seed));
    #1 rst_n = 1'b0;
    latency = (broken == "latency") ? 4 : 3;
    errors = 0;
    edge_count = 0;

    repeat (5) cycle();
    rst_n = 1'b1;
    strobes_on = 1'b1;

    // not running: zeros
    fill_half(1'b0);
    fill_half(1'b1);
    wait_requests(4);

    // START, waiting until the first frame end
    running = 1'b1;
    pulse(start);
    wait_requests(5);
    frame_end_pulse();

    // normal loops with a late commit on the third
    play_loops(6, 1'b1, 2);

    // scale changes, full range
    foreach (scale_values[i]) begin
      wait_requests(1);
      repeat (14) cycle();
      scale = scale_values[i];
      wait_requests(20);
    end
    scale = 16'h0100;

    // abort in mid-half, then START and a new first frame end
    wait_requests(37);
    abort_active = 1'b1;
    wait_requests(10);
    frame_end_pulse();
    wait_requests(5);
    pulse(start);
    abort_active = 1'b0;
    wait_requests(3);
    frame_end_pulse();
    play_loops(3, 1'b1, -1);

    // reset in mid-half
    wait_requests(50);
    rst_n = 1'b0;
    repeat (4) cycle();
    rst_n = 1'b1;
    wait_requests(3);
    pulse(start);
    frame_end_pulse();
    play_loops(2, 1'b1, -1);

    $display("requests %0d, value changes seen at the data edge %0d, at half switches %0d, zero-half requests %0d",
             requests, observable, switch_observable, zero_half_requests);
    if (switch_observable < 8 || zero_half_requests < 256) begin
      fail("too few observable half switches or zero-half requests");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
