module framer_tb;

  // BENCH CONTROLS
  int unsigned seed;
  string       broken;                // reference fault for the negative runs

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sram_clear;

  always #5 clk = ~clk;

  // DUT
  logic        running = 1'b0;
  logic        start = 1'b0;
  logic        sample_valid = 1'b0;
  logic [31:0] sample_data = 32'h0;
  logic        sample_ready;
  logic        ring_req;
  logic        ring_we;
  logic [8:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic [3:0]  ring_wmask;
  logic        ring_gnt;
  logic        frame_end;
  logic [8:0]  frame_base;
  logic        loop_start = 1'b0;
  logic        frame_skip = 1'b0;
  logic [8:0]  stage1_progress = 9'd256;
  logic        stage1_done = 1'b0;
  logic [8:0]  write_pointer;
  logic        answer_pending;
  logic        guard_active;

  framer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .running         (running),
    .start           (start),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready),
    .ring_req        (ring_req),
    .ring_we         (ring_we),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_wmask      (ring_wmask),
    .ring_gnt        (ring_gnt),
    .frame_end       (frame_end),
    .frame_base      (frame_base),
    .loop_start      (loop_start),
    .frame_skip      (frame_skip),
    .stage1_progress (stage1_progress),
    .stage1_done     (stage1_done),
    .write_pointer   (write_pointer),
    .answer_pending  (answer_pending),
    .guard_active    (guard_active)
  );

  // RING RAM AND ARBITER
  logic        read_req = 1'b0;
  logic [8:0]  read_addr = 9'd0;
  logic        read_gnt;
  logic [31:0] ring_rdata;
  logic [31:0] unused_p1;

  assign ring_gnt = ring_req;
  assign read_gnt = read_req & ~ring_req;

  always_ff @(posedge clk) begin
    sram_clear <= ~rst_n;
  end

  sram_512x32 u_ring_ram (
    .clk      (clk),
    .clear    (sram_clear),
    .p0_en    (ring_req | read_req),
    .p0_we    (ring_req & ring_we),
    .p0_addr  (ring_req ? ring_addr : read_addr),
    .p0_wdata (ring_wdata),
    .p0_wmask (ring_wmask),
    .p0_rdata (ring_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (unused_p1)
  );

  // REFERENCE
  logic [31:0] accepted_log [$];      // every pair taken since reset
  int          counted;               // pairs since START while running
  int          next_frame_count;
  int          frame_ends;
  int          frame_start_index;     // log index of frame index 0 of the running frame
  int          pairs_since_frame;
  logic        guard_model;
  logic        stage_running;
  logic        stage_finished;        // stage 0 of the current loop has ended
  logic        answer_model;
  int          errors;
  int          guard_blocked_cycles;
  int          reads_checked;
  longint      edge_count;

  typedef struct {
    longint      due;
    logic [31:0] expected;
  } pending_read_t;

  pending_read_t pending_reads [$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count, text);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      logic accept;
      edge_count++;
      accept = sample_valid & sample_ready;

      if (ring_req !== (sample_valid & sample_ready)) begin
        fail("ring request differs from the transfer");
      end

      // frame end in the cycle after the last pair of a frame
      if (frame_end) begin
        frame_ends++;
        if (counted != next_frame_count) begin
          fail($sformatf("frame end after %0d pairs, expected %0d", counted, next_frame_count));
        end
        if (frame_base !== write_pointer) begin
          fail("frame base is not the next write address");
        end
        next_frame_count = next_frame_count + 256;
        frame_start_index = accepted_log.size() - 512;
        pairs_since_frame = 0;
        answer_model = 1'b1;
      end else if (running && counted == next_frame_count) begin
        fail("frame end missing");
      end

      // guard
      if (accept && answer_model) begin
        fail("pair taken while the frame end was unanswered");
      end
      if (accept && guard_model) begin
        int needed;
        needed = (broken == "guard") ? pairs_since_frame + 2 : pairs_since_frame + 1;
        if (!(stage_running && stage1_progress >= needed) && !stage_finished) begin
          fail($sformatf("pair %0d of the frame written with stage 1 progress %0d", pairs_since_frame, stage1_progress));
        end
      end
      if (sample_valid && !sample_ready && guard_model) begin
        guard_blocked_cycles++;
      end

      if (loop_start || frame_skip) begin
        answer_model = 1'b0;
      end
      if (loop_start) begin
        guard_model = 1'b1;
        stage_finished = 1'b0;
      end
      if (frame_skip || start) begin
        guard_model = 1'b0;
      end

      if (start) begin
        counted = 0;
        next_frame_count = (broken == "frame") ? 511 : 512;
      end
      if (accept) begin
        accepted_log.push_back(sample_data);
        pairs_since_frame++;
        if (running && !start) begin
          counted++;
        end
      end

      // stage 0 read data
      if (pending_reads.size() != 0 && pending_reads[0].due == $time) begin
        if (ring_rdata !== pending_reads[0].expected) begin
          fail($sformatf("stage 0 read %h, expected %h", ring_rdata, pending_reads[0].expected));
        end
        reads_checked++;
        void'(pending_reads.pop_front());
      end
    end
  end

  // SAMPLE SOURCE
  // Bursts of back-to-back pairs alternate with idle stretches so that the guard is hit.
  logic source_on = 1'b0;

  initial begin
    forever begin
      logic taken;
      @(posedge clk);
      taken = sample_valid & sample_ready;
      #1;
      if (taken) begin
        sample_valid = 1'b0;
      end
      if (source_on && !sample_valid) begin
        if ($urandom_range(0, 99) < 70) begin
          sample_valid = 1'b1;
          sample_data  = $urandom;
        end
      end
    end
  end

  // SEQUENCER AND STAGE 0
  int         loop_choice;
  logic       stage_requested = 1'b0;
  logic [8:0] stage_base;
  int         stage_base_index;

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic read_word(input logic [8:0] address, input logic [31:0] expected);
    read_req  = 1'b1;
    read_addr = address;
    forever begin
      @(posedge clk);
      if (read_gnt) begin
        break;
      end
    end
    pending_reads.push_back('{due: $time + 30, expected: expected});
    #1;
    read_req = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (frame_end) begin
        logic start_loop;
        int   delay;
        int   base_index;
        logic [8:0] base;
        base       = frame_base;
        base_index = accepted_log.size() - 512;
        start_loop = ($urandom_range(0, 99) < loop_choice);
        delay      = $urandom_range(0, 2);
        #1;
        repeat (delay) cycle();
        if (start_loop) begin
          loop_start = 1'b1;
        end else begin
          frame_skip = 1'b1;
        end
        cycle();
        loop_start = 1'b0;
        frame_skip = 1'b0;
        if (start_loop) begin
          stage_base       = base;
          stage_base_index = base_index;
          stage_requested  = 1'b1;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (stage_requested) begin
        logic [8:0] base;
        int         base_index;
        base            = stage_base;
        base_index      = stage_base_index;
        #1;
        stage_requested = 1'b0;

        begin
          // progress still shows the previous loop for up to three cycles
          repeat ($urandom_range(0, 2)) cycle();
          stage_running   = 1'b1;
          stage1_progress = 9'd0;
          stage1_done     = 1'b0;
          for (int j = 0; j < 256; j++) begin
            read_word(base + 9'(j), accepted_log[base_index + j]);
            read_word(base + 9'(j + 256), accepted_log[base_index + j + 256]);
            stage1_progress = 9'(j + 1);
            repeat ($urandom_range(0, 3)) cycle();
          end
          stage1_done    = ($urandom_range(0, 1) == 1);
          stage_running  = 1'b0;
          stage_finished = 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "none";
    end
    void'($urandom(seed));
    #1 rst_n = 1'b0;
    errors = 0;
    edge_count = 0;
    counted = 0;
    next_frame_count = 1 << 30;
    guard_model = 1'b0;
    answer_model = 1'b0;
    stage_running = 1'b0;
    stage_finished = 1'b0;
    loop_choice = 100;

    repeat (5) cycle();
    rst_n = 1'b1;

    // not running: pairs are written, no frame end
    source_on = 1'b1;
    repeat (1500) cycle();
    if (frame_ends != 0) begin
      fail("frame end while not running");
    end

    // START, loops on every frame end
    running = 1'b1;
    start = 1'b1;
    cycle();
    start = 1'b0;
    wait (frame_ends >= 8);

    // mixed loops and skips
    loop_choice = 50;
    wait (frame_ends >= 16);

    // START again in mid-frame, with the sequencer idle
    repeat ($urandom_range(1, 200)) cycle();
    while (stage_running || answer_model || frame_end) begin
      cycle();
    end
    start = 1'b1;
    cycle();
    start = 1'b0;
    loop_choice = 100;
    wait (frame_ends >= 20);
    wait (!stage_running);
    repeat (20) cycle();

    $display("frame ends %0d, stage 0 reads checked %0d, cycles held by the guard %0d",
             frame_ends, reads_checked, guard_blocked_cycles);
    if (reads_checked < 8 * 512 || guard_blocked_cycles == 0) begin
      fail("the guard was never exercised");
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
