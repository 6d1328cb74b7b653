`timescale 1ns/1ps

module fft_engine_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // ENGINE PORTS
  logic        start_stage0 = 1'b0;
  logic [8:0]  frame_base = 9'd0;
  logic        start_forward = 1'b0;
  logic        start_inverse = 1'b0;
  logic        done;
  logic        busy;
  logic [8:0]  stage1_progress;
  logic [8:0]  tail_progress;
  logic        ring_req;
  logic [8:0]  ring_addr;
  logic        ring_gnt;
  logic [31:0] ring_rdata;
  logic        t0_en;
  logic        t0_we;
  logic [8:0]  t0_addr;
  logic [31:0] t0_wdata;
  logic [3:0]  t0_wmask;
  logic [31:0] t0_rdata;
  logic        t1_en;
  logic [8:0]  t1_addr;
  logic [31:0] t1_rdata;
  logic        c_en;
  logic [8:0]  c_addr;
  logic [31:0] c_rdata;

  fft_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start_stage0   (start_stage0),
    .frame_base     (frame_base),
    .start_forward  (start_forward),
    .start_inverse  (start_inverse),
    .done           (done),
    .busy           (busy),
    .stage1_progress(stage1_progress),
    .tail_progress  (tail_progress),
    .ring_req       (ring_req),
    .ring_addr      (ring_addr),
    .ring_gnt       (ring_gnt),
    .ring_rdata     (ring_rdata),
    .t0_en          (t0_en),
    .t0_we          (t0_we),
    .t0_addr        (t0_addr),
    .t0_wdata       (t0_wdata),
    .t0_wmask       (t0_wmask),
    .t0_rdata       (t0_rdata),
    .t1_en          (t1_en),
    .t1_addr        (t1_addr),
    .t1_rdata       (t1_rdata),
    .c_en           (c_en),
    .c_addr         (c_addr),
    .c_rdata        (c_rdata)
  );

  // BENCH ACCESS
  // The bench owns port 0 of every RAM while bench_mode is set, to load tables and read results.
  logic        bench_mode = 1'b1;
  logic        bench_en = 1'b0;
  logic        bench_we = 1'b0;
  logic [8:0]  bench_addr = 9'd0;
  logic [31:0] bench_ring_data = 32'd0;
  logic [31:0] bench_transform_data = 32'd0;
  logic [31:0] bench_coef_data = 32'd0;

  // FRAMER STAND-IN
  // Refuses ring reads at random. A refused cycle writes the next new pair when the guard allows it. The
  // guard is only trusted once stage 0 has started, because stage1_progress still holds 256 from the last
  // frame until then.
  logic        refuse = 1'b0;
  logic        stage0_running = 1'b0;
  logic [8:0]  ring_base = 9'd0;
  logic        sample_write;
  logic [8:0]  new_pairs = 9'd0;
  logic [31:0] new_pair_data = 32'd0;

  assign sample_write = refuse && stage0_running && new_pairs < stage1_progress && new_pairs < 9'd256;
  assign ring_gnt = ring_req && !refuse;

  // TAIL MOVE STAND-IN
  logic        tail_active = 1'b0;
  logic        tail_read = 1'b0;
  logic [8:0]  tail_count = 9'd0;

  assign tail_progress = tail_count;

  // RAMS
  logic        ring_p0_en;
  logic        ring_p0_we;
  logic [8:0]  ring_p0_addr;
  logic [31:0] ring_p0_wdata;
  logic [31:0] ring_p0_rdata;
  logic [31:0] ring_p1_rdata;
  logic        transform_p0_en;
  logic        transform_p0_we;
  logic [8:0]  transform_p0_addr;
  logic [31:0] transform_p0_wdata;
  logic        transform_p1_en;
  logic [8:0]  transform_p1_addr;
  logic        coef_p0_en;
  logic        coef_p0_we;
  logic [8:0]  coef_p0_addr;
  logic [31:0] coef_p0_wdata;
  logic [31:0] coef_p1_rdata;

  always_comb begin
    if (bench_mode) begin
      ring_p0_en = bench_en;
      ring_p0_we = bench_we;
      ring_p0_addr = bench_addr;
      ring_p0_wdata = bench_ring_data;
    end else if (sample_write) begin
      ring_p0_en = 1'b1;
      ring_p0_we = 1'b1;
      ring_p0_addr = ring_base + new_pairs;
      ring_p0_wdata = new_pair_data;
    end else begin
      ring_p0_en = ring_req && ring_gnt;
      ring_p0_we = 1'b0;
      ring_p0_addr = ring_addr;
      ring_p0_wdata = 32'd0;
    end
  end

  always_comb begin
    if (bench_mode) begin
      transform_p0_en = bench_en;
      transform_p0_we = bench_we;
      transform_p0_addr = bench_addr;
      transform_p0_wdata = bench_transform_data;
      coef_p0_en = bench_en;
      coef_p0_we = bench_we;
      coef_p0_addr = bench_addr;
      coef_p0_wdata = bench_coef_data;
    end else begin
      transform_p0_en = t0_en;
      transform_p0_we = t0_we;
      transform_p0_addr = t0_addr;
      transform_p0_wdata = t0_wdata;
      coef_p0_en = c_en;
      coef_p0_we = 1'b0;
      coef_p0_addr = c_addr;
      coef_p0_wdata = 32'd0;
    end
  end

  assign transform_p1_en = tail_active ? tail_read : t1_en;
  assign transform_p1_addr = tail_active ? 9'd256 + tail_count : t1_addr;
  assign ring_rdata = ring_p0_rdata;

  sram_512x32 #(.USE_PORT1(1'b0)) u_ring_ram (
    .clk     (clk),
    .clear   (!rst_n),
    .p0_en   (ring_p0_en),
    .p0_we   (ring_p0_we),
    .p0_addr (ring_p0_addr),
    .p0_wdata(ring_p0_wdata),
    .p0_wmask(4'b1111),
    .p0_rdata(ring_p0_rdata),
    .p1_en   (1'b0),
    .p1_addr (9'd0),
    .p1_rdata(ring_p1_rdata)
  );

  sram_512x32 #(.USE_PORT1(1'b1)) u_transform_ram (
    .clk     (clk),
    .clear   (!rst_n),
    .p0_en   (transform_p0_en),
    .p0_we   (transform_p0_we),
    .p0_addr (transform_p0_addr),
    .p0_wdata(transform_p0_wdata),
    .p0_wmask(bench_mode ? 4'b1111 : t0_wmask),
    .p0_rdata(t0_rdata),
    .p1_en   (transform_p1_en),
    .p1_addr (transform_p1_addr),
    .p1_rdata(t1_rdata)
  );

  sram_512x32 #(.USE_PORT1(1'b0)) u_coef_ram (
    .clk     (clk),
    .clear   (!rst_n),
    .p0_en   (coef_p0_en),
    .p0_we   (coef_p0_we),
    .p0_addr (coef_p0_addr),
    .p0_wdata(coef_p0_wdata),
    .p0_wmask(4'b1111),
    .p0_rdata(c_rdata),
    .p1_en   (1'b0),
    .p1_addr (9'd0),
    .p1_rdata(coef_p1_rdata)
  );

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // TABLES AND REFERENCE
  logic [31:0] ring_image [512];
  logic [31:0] coef_image [512];
  logic [31:0] transform_image [512];
  logic [31:0] expected [512];
  logic [31:0] readback [512];
  longint      work_re [512];
  longint      work_im [512];

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint low_half(logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic longint high_half(logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    logic [15:0] re_bits;
    logic [15:0] im_bits;
    re_bits = 16'(re);
    im_bits = 16'(im);
    return {im_bits, re_bits};
  endfunction

  function automatic longint window_value(int n);
    int index;
    logic [31:0] word;
    index = n < 256 ? n : 511 - n;
    word = coef_image[index / 2];
    return longint'((index % 2 == 0) ? word[15:0] : word[31:16]);
  endfunction

  task automatic load_work_from_image();
    for (int i = 0; i < 512; i++) begin
      work_re[i] = low_half(transform_image[i]);
      work_im[i] = high_half(transform_image[i]);
    end
  endtask

  task automatic forward_stage(int stage);
    int span;
    span = 256 >> stage;
    for (int group = 0; group < 512; group += 2 * span) begin
      for (int j = 0; j < span; j++) begin
        int upper_index;
        int lower_index;
        longint c;
        longint s;
        longint ar;
        longint ai;
        longint br;
        longint bi;
        longint dr;
        longint di;
        lower_index = group + j;
        upper_index = lower_index + span;
        c = low_half(coef_image[256 + (j << stage)]);
        s = high_half(coef_image[256 + (j << stage)]);
        ar = work_re[lower_index];
        ai = work_im[lower_index];
        br = work_re[upper_index];
        bi = work_im[upper_index];
        dr = ar - br;
        di = ai - bi;
        work_re[lower_index] = rnd(ar + br, 1);
        work_im[lower_index] = rnd(ai + bi, 1);
        work_re[upper_index] = sat16(rnd(dr * c + di * s, 16));
        work_im[upper_index] = sat16(rnd(di * c - dr * s, 16));
      end
    end
  endtask

  task automatic inverse_stage(int stage);
    int span;
    span = 1 << stage;
    for (int group = 0; group < 512; group += 2 * span) begin
      for (int j = 0; j < span; j++) begin
        int upper_index;
        int lower_index;
        longint c;
        longint s;
        longint ar;
        longint ai;
        longint br;
        longint bi;
        longint tr;
        longint ti;
        lower_index = group + j;
        upper_index = lower_index + span;
        c = low_half(coef_image[256 + (j << (8 - stage))]);
        s = high_half(coef_image[256 + (j << (8 - stage))]);
        ar = work_re[lower_index];
        ai = work_im[lower_index];
        br = work_re[upper_index];
        bi = work_im[upper_index];
        tr = rnd(br * c - bi * s, 15);
        ti = rnd(bi * c + br * s, 15);
        work_re[lower_index] = sat16(rnd(ar + tr, 1));
        work_im[lower_index] = sat16(rnd(ai + ti, 1));
        work_re[upper_index] = sat16(rnd(ar - tr, 1));
        work_im[upper_index] = sat16(rnd(ai - ti, 1));
      end
    end
  endtask

  task automatic windowed_frame(logic [8:0] base);
    for (int n = 0; n < 512; n++) begin
      logic [31:0] pair;
      pair = ring_image[(int'(base) + n) % 512];
      work_re[n] = rnd(low_half(pair) * window_value(n), 16);
      work_im[n] = rnd(high_half(pair) * window_value(n), 16);
    end
  endtask

  task automatic store_expected();
    for (int i = 0; i < 512; i++) begin
      expected[i] = pack(work_re[i], work_im[i]);
    end
  endtask

  // TABLE CONTENTS
  task automatic fill_coef(bit exact_twiddles);
    for (int m = 0; m < 256; m++) begin
      coef_image[m] = next_random();
    end
    coef_image[0][15:0] = 16'hffff;
    coef_image[127][31:16] = 16'h0000;
    for (int k = 0; k < 256; k++) begin
      if (exact_twiddles) begin
        real angle;
        logic [15:0] cos_bits;
        logic [15:0] sin_bits;
        angle = 2.0 * 3.14159265358979 * k / 512.0;
        cos_bits = 16'(longint'($rtoi($floor(32767.0 * $cos(angle) + 0.5))));
        sin_bits = 16'(longint'($rtoi($floor(32767.0 * $sin(angle) + 0.5))));
        coef_image[256 + k] = {sin_bits, cos_bits};
      end else begin
        coef_image[256 + k] = next_random();
      end
    end
    if (!exact_twiddles) begin
      coef_image[256] = 32'h8000_8000;
      coef_image[257] = 32'h7fff_8000;
    end
  endtask

  task automatic fill_random(ref logic [31:0] image [512]);
    for (int i = 0; i < 512; i++) begin
      image[i] = next_random();
    end
    image[3] = 32'h8000_8000;
    image[4] = 32'h7fff_7fff;
  endtask

  task automatic fill_signal(ref logic [31:0] image [512]);
    for (int i = 0; i < 512; i++) begin
      logic [15:0] re_bits;
      logic [15:0] im_bits;
      re_bits = 16'(longint'($rtoi(20000.0 * $sin(2.0 * 3.14159265358979 * 37.0 * i / 512.0))) + longint'(next_random() % 2001) - 1000);
      im_bits = 16'(longint'($rtoi(12000.0 * $cos(2.0 * 3.14159265358979 * 5.0 * i / 512.0))) + longint'(next_random() % 2001) - 1000);
      image[i] = {im_bits, re_bits};
    end
  endtask

  // BENCH TRANSFERS
  task automatic load_rams();
    bench_mode = 1'b1;
    for (int i = 0; i < 512; i++) begin
      @(negedge clk);
      bench_en = 1'b1;
      bench_we = 1'b1;
      bench_addr = 9'(i);
      bench_ring_data = ring_image[i];
      bench_transform_data = transform_image[i];
      bench_coef_data = coef_image[i];
    end
    @(negedge clk);
    bench_en = 1'b0;
    bench_we = 1'b0;
    @(negedge clk);
  endtask

  task automatic read_transform();
    bench_mode = 1'b1;
    for (int i = 0; i < 512 + 3; i++) begin
      @(negedge clk);
      bench_en = i < 512;
      bench_we = 1'b0;
      bench_addr = 9'(i);
      if (i >= 3) begin
        readback[i - 3] = t0_rdata;
      end
    end
    @(negedge clk);
    bench_en = 1'b0;
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;
  int check_errors = 0;

  task automatic compare(string name, int cycles);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 512; i++) begin
      if (readback[i] !== expected[i]) begin
        if (mismatches < 5) begin
          $display("  %s word %0d: got %08h, expected %08h", name, i, readback[i], expected[i]);
        end
        mismatches++;
      end
    end
    if (mismatches == 0 && check_errors == 0) begin
      passed++;
      $display("PASS %s (%0d cycles)", name, cycles);
    end else begin
      failed++;
      $display("FAIL %s: %0d words differ, %0d protocol errors", name, mismatches, check_errors);
    end
    check_errors = 0;
  endtask

  // COMMANDS
  int  done_count = 0;
  int  command_cycles = 0;
  int  cycle = 0;
  int  start_cycle = 0;
  int  done_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((start_stage0 || start_forward || start_inverse) && (!busy || done)) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
  end

  task automatic wait_done(output int cycles);
    int count;
    count = 0;
    while (!done && count < 20000) begin
      @(posedge clk);
      #1;
      count++;
    end
    if (!done) begin
      $display("  no done pulse after %0d cycles", count);
      check_errors++;
    end
    @(posedge clk);
    #1;
    cycles = done_cycle - start_cycle;
    if (done || busy) begin
      $display("  done or busy still high after the done cycle");
      check_errors++;
    end
  endtask

  task automatic pulse(ref logic start);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_stage0(logic [8:0] base, int tail_delay);
    @(negedge clk);
    bench_mode = 1'b0;
    frame_base = base;
    ring_base = base;
    tail_count = 9'd0;
    new_pairs = 9'd0;
    start_stage0 = 1'b1;
    @(negedge clk);
    start_stage0 = 1'b0;
    frame_base = 9'(next_random());
    fork
      begin
        repeat (tail_delay) @(negedge clk);
        tail_active = 1'b1;
      end
    join_none
    @(posedge clk);
    #1;
    wait_done(command_cycles);
    if (stage1_progress !== 9'd256) begin
      $display("  stage1_progress is %0d after stage 0", stage1_progress);
      check_errors++;
    end
    while (tail_count < 9'd256) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    tail_active = 1'b0;
  endtask

  task automatic run_pass(bit inverse);
    @(negedge clk);
    bench_mode = 1'b0;
    if (inverse) begin
      start_inverse = 1'b1;
    end else begin
      start_forward = 1'b1;
    end
    @(negedge clk);
    start_inverse = 1'b0;
    start_forward = 1'b0;
    @(posedge clk);
    #1;
    wait_done(command_cycles);
  endtask

  // STAND-IN BEHAVIOUR
  int refuse_percent = 0;
  int tail_percent = 100;

  always @(negedge clk) begin
    refuse <= !bench_mode && (next_random() % 100) < refuse_percent;
    new_pair_data <= next_random();
    tail_read <= tail_active && tail_count < 9'd256 && (next_random() % 100) < tail_percent;
  end

  always @(posedge clk) begin
    if (sample_write) begin
      new_pairs <= new_pairs + 9'd1;
    end
    if (tail_active && tail_read) begin
      tail_count <= tail_count + 9'd1;
    end
  end

  // TAIL DATA CHECK
  logic [2:0] tail_pending = 3'd0;
  logic [8:0] tail_address [3];

  always @(posedge clk) begin
    tail_pending <= {tail_pending[1:0], tail_active && tail_read};
    tail_address[0] <= 9'd256 + tail_count;
    tail_address[1] <= tail_address[0];
    tail_address[2] <= tail_address[1];
    if (tail_pending[2] && t1_rdata !== transform_image[tail_address[2]]) begin
      $display("  tail word %0d overwritten before the tail move read it", tail_address[2]);
      check_errors++;
    end
  end

  // PROTOCOL CHECKS

  always @(posedge clk) begin
    if (start_stage0 && (!busy || done)) begin
      stage0_running <= 1'b1;
    end else if (done) begin
      stage0_running <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !bench_mode) begin
      if (t0_en && t1_en && t0_addr == t1_addr) begin
        $display("  port 1 reads word %0d while port 0 writes it", t0_addr);
        check_errors++;
      end
      if (t0_en && !t0_we) begin
        $display("  port 0 read request");
        check_errors++;
      end
      if (stage0_running && t1_en) begin
        $display("  port 1 used during stage 0");
        check_errors++;
      end
      if (!stage0_running && ring_req) begin
        $display("  ring request outside stage 0");
        check_errors++;
      end
      if (stage0_running && t0_en && t0_addr[8] && {1'b0, t0_addr[7:0]} >= tail_progress) begin
        $display("  word %0d written before the tail move read it", t0_addr);
        check_errors++;
      end
      if (c_en && !stage0_running && !c_addr[8]) begin
        $display("  window word read outside stage 0");
        check_errors++;
      end
      if (c_en && stage0_running && c_addr[8:7] == 2'b01) begin
        $display("  taper word read in stage 0");
        check_errors++;
      end
    end
  end

  // TESTS
  task automatic test_stage0(string name, logic [8:0] base, bit exact_twiddles, int refusals, int tail_rate, int tail_delay);
    fill_coef(exact_twiddles);
    fill_random(ring_image);
    fill_random(transform_image);
    load_rams();
    windowed_frame(base);
    forward_stage(0);
    store_expected();
    refuse_percent = refusals;
    tail_percent = tail_rate;
    run_stage0(base, tail_delay);
    refuse_percent = 0;
    read_transform();
    compare(name, command_cycles);
  endtask

  task automatic test_pass(string name, bit inverse, bit exact_twiddles, bit signal);
    fill_coef(exact_twiddles);
    if (signal) begin
      fill_signal(transform_image);
    end else begin
      fill_random(transform_image);
    end
    fill_random(ring_image);
    load_rams();
    load_work_from_image();
    for (int stage = inverse ? 0 : 1; stage <= 8; stage++) begin
      if (inverse) begin
        inverse_stage(stage);
      end else begin
        forward_stage(stage);
      end
    end
    store_expected();
    run_pass(inverse);
    read_transform();
    compare(name, command_cycles);
  endtask

  // Stage 0, forward and inverse back to back, each start given in the done cycle of the previous one.
  task automatic test_chain(string name, logic [8:0] base);
    int start_count;
    int first_start;
    fill_coef(1'b1);
    fill_signal(ring_image);
    fill_random(transform_image);
    load_rams();
    windowed_frame(base);
    for (int stage = 0; stage <= 8; stage++) begin
      forward_stage(stage);
    end
    for (int stage = 0; stage <= 8; stage++) begin
      inverse_stage(stage);
    end
    store_expected();
    start_count = done_count;
    @(negedge clk);
    bench_mode = 1'b0;
    tail_count = 9'd256;
    frame_base = base;
    start_stage0 = 1'b1;
    @(negedge clk);
    start_stage0 = 1'b0;
    first_start = start_cycle;
    while (!done) begin
      @(negedge clk);
    end
    start_forward = 1'b1;
    @(negedge clk);
    start_forward = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    start_inverse = 1'b1;
    @(negedge clk);
    start_inverse = 1'b0;
    @(posedge clk);
    #1;
    wait_done(command_cycles);
    if (done_count - start_count != 3) begin
      $display("  %0d done pulses for three commands", done_count - start_count);
      check_errors++;
    end
    read_transform();
    compare(name, done_cycle - first_start);
  endtask

  // A start while busy is ignored, and the running command finishes as if it had not come.
  task automatic test_busy_start(string name);
    int start_count;
    fill_coef(1'b1);
    fill_random(transform_image);
    load_rams();
    load_work_from_image();
    for (int stage = 1; stage <= 8; stage++) begin
      forward_stage(stage);
    end
    store_expected();
    start_count = done_count;
    @(negedge clk);
    bench_mode = 1'b0;
    start_forward = 1'b1;
    @(negedge clk);
    start_forward = 1'b0;
    repeat (700) @(negedge clk);
    start_inverse = 1'b1;
    @(negedge clk);
    start_inverse = 1'b0;
    repeat (300) @(negedge clk);
    start_stage0 = 1'b1;
    @(negedge clk);
    start_stage0 = 1'b0;
    @(posedge clk);
    #1;
    wait_done(command_cycles);
    repeat (20) @(posedge clk);
    if (done_count - start_count != 1) begin
      $display("  %0d done pulses for one accepted command", done_count - start_count);
      check_errors++;
    end
    read_transform();
    compare(name, command_cycles);
  endtask

  // A reset in the middle of a pass leaves the engine idle and ready for the next command.
  task automatic test_reset(string name);
    @(negedge clk);
    bench_mode = 1'b0;
    start_inverse = 1'b1;
    @(negedge clk);
    start_inverse = 1'b0;
    repeat (1234) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (busy || done || t0_en || t1_en || c_en || ring_req) begin
      $display("  engine not idle in reset");
      check_errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    test_pass(name, 1'b0, 1'b1, 1'b1);
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545_f491;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    test_stage0("stage 0, base 0x1a7, random tables, ring refusals", 9'h1a7, 1'b0, 30, 100, 0);
    test_stage0("stage 0, base 0x0ff, slow tail move", 9'h0ff, 1'b1, 10, 20, 40);
    test_stage0("stage 0, base 0, no refusals", 9'h000, 1'b1, 0, 100, 0);
    test_pass("forward, random data and twiddles", 1'b0, 1'b0, 1'b0);
    test_pass("forward, signal, exact twiddles", 1'b0, 1'b1, 1'b1);
    test_pass("inverse, random data and twiddles", 1'b1, 1'b0, 1'b0);
    test_pass("inverse, random data, exact twiddles", 1'b1, 1'b1, 1'b0);
    test_chain("stage 0, forward and inverse back to back", 9'h0c3);
    test_busy_start("start while busy ignored");
    test_reset("forward after a reset mid-inverse");

    $display("fft_engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog expired");
  end

endmodule
