module drive_synth_tb;

  // BENCH CONTROLS
  int unsigned seed;
  string       broken;                // reference fault for the negative runs

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sram_clear;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    sram_clear <= ~rst_n;
  end

  // DUT
  logic        start = 1'b0;
  logic        abort_active = 1'b0;
  logic        start_tail = 1'b0;
  logic        tail_half = 1'b0;
  logic        tail_done;
  logic [8:0]  tail_progress;
  logic        start_synth = 1'b0;
  logic        synth_done;
  logic        start_overlap = 1'b0;
  logic        overlap_half = 1'b0;
  logic        overlap_done;
  logic        commit;
  logic        commit_half;
  logic        tail_written;
  logic [1:0]  half_free = 2'b00;

  logic        tr0_en;
  logic        tr0_we;
  logic [8:0]  tr0_addr;
  logic [31:0] tr0_wdata;
  logic [3:0]  tr0_wmask;
  logic        tr1_en;
  logic [8:0]  tr1_addr;
  logic        coef_en;
  logic [8:0]  coef_addr;
  logic        factor_en;
  logic [8:0]  factor_addr;
  logic        out_req;
  logic        out_we;
  logic [8:0]  out_addr;
  logic [31:0] out_wdata;
  logic [3:0]  out_wmask;
  logic        out_claim;

  logic [31:0] rdata [4];             // port 0 read data: transform, coef, factor, output
  logic [31:0] tr1_rdata;

  drive_synth dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .abort_active  (abort_active),
    .start_tail    (start_tail),
    .tail_half     (tail_half),
    .tail_done     (tail_done),
    .tail_progress (tail_progress),
    .start_synth   (start_synth),
    .synth_done    (synth_done),
    .start_overlap (start_overlap),
    .overlap_half  (overlap_half),
    .overlap_done  (overlap_done),
    .commit        (commit),
    .commit_half   (commit_half),
    .tail_written  (tail_written),
    .half_free     (half_free),
    .tr0_en        (tr0_en),
    .tr0_we        (tr0_we),
    .tr0_addr      (tr0_addr),
    .tr0_wdata     (tr0_wdata),
    .tr0_wmask     (tr0_wmask),
    .tr0_rdata     (rdata[0]),
    .tr1_en        (tr1_en),
    .tr1_addr      (tr1_addr),
    .tr1_rdata     (tr1_rdata),
    .coef_en       (coef_en),
    .coef_addr     (coef_addr),
    .coef_rdata    (rdata[1]),
    .factor_en     (factor_en),
    .factor_addr   (factor_addr),
    .factor_rdata  (rdata[2]),
    .out_req       (out_req),
    .out_we        (out_we),
    .out_addr      (out_addr),
    .out_wdata     (out_wdata),
    .out_wmask     (out_wmask),
    .out_claim     (out_claim),
    .out_rdata     (rdata[3])
  );

  // MEMORIES
  // The bench owns port 0 of a RAM while it loads or reads it back, and in the tail phase it stands in
  // for stage 0 on transform port 0. Drive port reads take the output RAM first.
  localparam int TRANSFORM = 0;
  localparam int COEF      = 1;
  localparam int FACTOR    = 2;
  localparam int OUTPUT    = 3;

  logic        bench_own [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic        bench_en [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        bench_we [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [8:0]  bench_addr [4];
  logic [31:0] bench_wdata [4];
  logic        port_claim = 1'b0;
  logic        port_req = 1'b0;
  logic [8:0]  port_addr = 9'd0;

  logic        ram_en [4];
  logic        ram_we [4];
  logic [8:0]  ram_addr [4];
  logic [31:0] ram_wdata [4];
  logic [31:0] unused_p1 [3];

  always_comb begin
    ram_en[TRANSFORM]    = bench_own[TRANSFORM] ? bench_en[TRANSFORM] : tr0_en;
    ram_we[TRANSFORM]    = bench_own[TRANSFORM] ? bench_we[TRANSFORM] : tr0_we;
    ram_addr[TRANSFORM]  = bench_own[TRANSFORM] ? bench_addr[TRANSFORM] : tr0_addr;
    ram_wdata[TRANSFORM] = bench_own[TRANSFORM] ? bench_wdata[TRANSFORM] : tr0_wdata;
    ram_en[COEF]         = bench_own[COEF] ? bench_en[COEF] : coef_en;
    ram_we[COEF]         = bench_own[COEF] & bench_we[COEF];
    ram_addr[COEF]       = bench_own[COEF] ? bench_addr[COEF] : coef_addr;
    ram_wdata[COEF]      = bench_wdata[COEF];
    ram_en[FACTOR]       = bench_own[FACTOR] ? bench_en[FACTOR] : factor_en;
    ram_we[FACTOR]       = bench_own[FACTOR] & bench_we[FACTOR];
    ram_addr[FACTOR]     = bench_own[FACTOR] ? bench_addr[FACTOR] : factor_addr;
    ram_wdata[FACTOR]    = bench_wdata[FACTOR];

    out_claim = port_claim & ~bench_own[OUTPUT];
    if (port_req && !bench_own[OUTPUT]) begin
      ram_en[OUTPUT]    = 1'b1;
      ram_we[OUTPUT]    = 1'b0;
      ram_addr[OUTPUT]  = port_addr;
      ram_wdata[OUTPUT] = out_wdata;
    end else if (!bench_own[OUTPUT]) begin
      ram_en[OUTPUT]    = out_req;
      ram_we[OUTPUT]    = out_we;
      ram_addr[OUTPUT]  = out_addr;
      ram_wdata[OUTPUT] = out_wdata;
    end else begin
      ram_en[OUTPUT]    = bench_en[OUTPUT];
      ram_we[OUTPUT]    = bench_we[OUTPUT];
      ram_addr[OUTPUT]  = bench_addr[OUTPUT];
      ram_wdata[OUTPUT] = bench_wdata[OUTPUT];
    end
  end

  sram_512x32 #(.USE_PORT1(1'b1)) u_transform_ram (
    .clk      (clk),
    .clear    (sram_clear),
    .p0_en    (ram_en[TRANSFORM]),
    .p0_we    (ram_we[TRANSFORM]),
    .p0_addr  (ram_addr[TRANSFORM]),
    .p0_wdata (ram_wdata[TRANSFORM]),
    .p0_wmask (4'hf),
    .p0_rdata (rdata[TRANSFORM]),
    .p1_en    (tr1_en),
    .p1_addr  (tr1_addr),
    .p1_rdata (tr1_rdata)
  );

  for (genvar i = 1; i < 4; i++) begin : g_ram
    sram_512x32 u_ram (
      .clk      (clk),
      .clear    (sram_clear),
      .p0_en    (ram_en[i]),
      .p0_we    (ram_we[i]),
      .p0_addr  (ram_addr[i]),
      .p0_wdata (ram_wdata[i]),
      .p0_wmask (4'hf),
      .p0_rdata (rdata[i]),
      .p1_en    (1'b0),
      .p1_addr  (9'd0),
      .p1_rdata (unused_p1[i - 1])
    );
  end

  // BENCH ACCESS
  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic ram_write(input int ram, input logic [8:0] address, input logic [31:0] data);
    bench_en[ram]    = 1'b1;
    bench_we[ram]    = 1'b1;
    bench_addr[ram]  = address;
    bench_wdata[ram] = data;
    cycle();
    bench_en[ram] = 1'b0;
    bench_we[ram] = 1'b0;
  endtask

  // Reads every word of a RAM, one request a cycle, the data three cycles later.
  task automatic ram_read_all(input int ram, output logic [31:0] words [512]);
    for (int a = 0; a < 515; a++) begin
      bench_en[ram]   = (a < 512);
      bench_we[ram]   = 1'b0;
      bench_addr[ram] = 9'(a);
      @(posedge clk);
      if (a >= 3) begin
        words[a - 3] = rdata[ram];
      end
      #1;
    end
    bench_en[ram] = 1'b0;
  endtask

  // REFERENCE
  logic [31:0] coef_table [512];
  logic [31:0] factor_table [512];
  logic [31:0] transform_table [512];
  logic [31:0] output_table [512];
  logic [31:0] xorshift_state;
  int          errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL at %0t: %s", $time, text);
    end
  endtask

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [8:0] bitrev9(input int value);
    logic [8:0] v;
    logic [8:0] r;
    v = 9'(value);
    for (int i = 0; i < 9; i++) begin
      r[i] = v[8 - i];
    end
    return r;
  endfunction

  function automatic logic [31:0] xorshift_next(input logic [31:0] r);
    r = r ^ (r << 13);
    r = r ^ (r >> 17);
    r = r ^ (r << 5);
    return r;
  endfunction

  function automatic void phase(input int p, output longint c, output longint s);
    logic [31:0] word;
    word = coef_table[256 + (p % 256)];
    c = signed16(word[15:0]);
    s = signed16(word[31:16]);
    if (p >= 256) begin
      c = sat16(-c);
      s = sat16(-s);
    end
  endfunction

  function automatic logic [15:0] taper(input int n);
    logic [31:0] word;
    word = coef_table[128 + n / 2];
    return (n % 2 == 0) ? word[15:0] : word[31:16];
  endfunction

  task automatic reference_synthesis(output logic [31:0] expected [512]);
    for (int a = 0; a < 512; a++) begin
      expected[a] = 32'hx;
    end
    expected[0] = 32'h0;
    expected[1] = 32'h0;
    for (int k = 1; k < 256; k++) begin
      longint c1, s1, c2, s2, l11, l22, re21, im21;
      longint y0r, y0i, y1r, y1i;
      int     p1, p2;
      xorshift_state = xorshift_next(xorshift_state);
      p1 = int'(xorshift_state[31:23]);
      p2 = int'(xorshift_state[22:14]);
      phase(p1, c1, s1);
      phase(p2, c2, s2);
      l11  = longint'(factor_table[k][15:0]);
      l22  = longint'(factor_table[k][31:16]);
      re21 = signed16(factor_table[256 + k][15:0]);
      im21 = signed16(factor_table[256 + k][31:16]);
      y0r = sat16(rnd(l11 * c1, 15));
      y0i = sat16(rnd(l11 * s1, 15));
      y1r = sat16(rnd(re21 * c1 - im21 * s1 + l22 * c2, 15));
      y1i = sat16(rnd(re21 * s1 + im21 * c1 + l22 * s2, 15));
      expected[bitrev9(k)]       = {16'(sat16(y0i + y1r)), 16'(sat16(y0r - y1i))};
      expected[bitrev9(512 - k)] = {16'(sat16(y1r - y0i)), 16'(sat16(y0r + y1i))};
      if (broken == "synth" && k == 37) begin
        expected[bitrev9(k)][0] = ~expected[bitrev9(k)][0];
      end
    end
  endtask

  task automatic reference_overlap(input logic half, output logic [31:0] expected_output [512],
                                   output logic [31:0] expected_transform [512]);
    expected_output    = output_table;
    expected_transform = transform_table;
    for (int n = 0; n < 256; n++) begin
      longint head_t, tail_t;
      logic [31:0] head, tail, old;
      longint out0, out1;
      head_t = longint'(taper(n));
      tail_t = longint'(taper(255 - n));
      head = transform_table[n];
      tail = transform_table[256 + n];
      old  = output_table[{half, 8'(n)}];
      out0 = sat16(signed16(old[15:0]) + rnd(signed16(head[15:0]) * head_t, 16));
      out1 = sat16(signed16(old[31:16]) + rnd(signed16(head[31:16]) * head_t, 16));
      if (broken == "overlap" && n == 100) begin
        out0 = out0 + 1;
      end
      expected_output[{half, 8'(n)}] = {16'(out1), 16'(out0)};
      expected_transform[256 + n] = {16'(rnd(signed16(tail[31:16]) * tail_t, 16)),
                                     16'(rnd(signed16(tail[15:0]) * tail_t, 16))};
    end
  endtask

  task automatic compare(input string name, input logic [31:0] got [512], input logic [31:0] expected [512],
                         input int first, input int count);
    int mismatches;
    mismatches = 0;
    for (int a = first; a < first + count; a++) begin
      if (got[a] !== expected[a]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s word %0d: %h, expected %h", name, a, got[a], expected[a]));
        end
      end
    end
    $display("%s: %0d words compared, %0d differ", name, count, mismatches);
  endtask

  // MONITORS
  // Same-address read on port 1 and write on port 0 in one cycle is undefined in the macro.
  int   tail_reads;
  int   port_reads;
  logic tail_copy_active = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tr1_en && ram_en[TRANSFORM] && ram_we[TRANSFORM] && tr1_addr == ram_addr[TRANSFORM]) begin
        fail($sformatf("transform port 1 reads word %0d while port 0 writes it", tr1_addr));
      end
      if (tr1_en && tr1_addr[8]) begin
        tail_reads++;
      end
      if (port_req && !bench_own[OUTPUT]) begin
        port_reads++;
        if (out_req) begin
          fail("output request in a cycle that the drive port reads");
        end
      end
      if (tail_progress > 9'(tail_reads) && tail_copy_active) begin
        fail("tail progress ahead of the reads");
      end
    end
  end

  // Drive port stand-in: one read every 16 to 30 cycles while enabled, announced one cycle ahead.
  logic port_on = 1'b0;

  initial begin
    forever begin
      cycle();
      if (port_on) begin
        port_claim = 1'b1;
        cycle();
        port_claim = 1'b0;
        port_req   = 1'b1;
        port_addr  = 9'($urandom);
        cycle();
        port_req = 1'b0;
        repeat ($urandom_range(14, 28)) cycle();
      end
    end
  end

  // SEQUENCES
  int cycles_tail;
  int cycles_synth;
  int cycles_overlap;

  task automatic run_until(ref logic done_flag, output int cycles);
    cycles = 1;
    while (!done_flag) begin
      cycle();
      cycles++;
    end
  endtask

  task automatic load_tables();
    for (int a = 0; a < 512; a++) begin
      logic [31:0] word;
      word = $urandom;
      if (a >= 256 && a % 41 == 3) begin
        word[15:0] = 16'h8000;
      end
      if (a >= 256 && a % 43 == 7) begin
        word[31:16] = 16'h8000;
      end
      coef_table[a] = word;
      ram_write(COEF, 9'(a), word);
    end
    for (int a = 0; a < 512; a++) begin
      logic [31:0] word;
      word = $urandom;
      if (a < 256) begin
        word[15] = ($urandom_range(0, 15) == 0);
        word[31] = ($urandom_range(0, 15) == 0);
        if (a % 29 == 1) begin
          word = 32'h7fff_7fff;
        end
      end
      factor_table[a] = word;
      ram_write(FACTOR, 9'(a), word);
    end
  endtask

  task automatic fill_transform();
    for (int a = 0; a < 512; a++) begin
      logic [31:0] word;
      word = $urandom;
      if (a % 31 == 2) begin
        word = 32'h8000_7fff;
      end
      transform_table[a] = word;
      ram_write(TRANSFORM, 9'(a), word);
    end
  endtask

  task automatic fill_output_half(input logic half);
    for (int n = 0; n < 256; n++) begin
      logic [31:0] word;
      word = $urandom;
      if (n % 23 == 4) begin
        word = 32'h7fff_8000;
      end
      output_table[{half, 8'(n)}] = word;
      ram_write(OUTPUT, {half, 8'(n)}, word);
    end
  endtask

  task automatic release_rams();
    bench_own[TRANSFORM] = 1'b0;
    bench_own[COEF]      = 1'b0;
    bench_own[FACTOR]    = 1'b0;
    bench_own[OUTPUT]    = 1'b0;
  endtask

  // The unit's last request leaves its registers in the cycle of the done pulse.
  task automatic claim_rams();
    cycle();
    bench_own[TRANSFORM] = 1'b1;
    bench_own[COEF]      = 1'b1;
    bench_own[FACTOR]    = 1'b1;
    bench_own[OUTPUT]    = 1'b1;
  endtask

  task automatic check_synthesis(input string name);
    logic [31:0] expected [512];
    logic [31:0] got [512];
    reference_synthesis(expected);
    ram_read_all(TRANSFORM, got);
    compare(name, got, expected, 0, 512);
    transform_table = got;
  endtask

  task automatic synthesis(input string name);
    release_rams();
    start_synth = 1'b1;
    cycle();
    start_synth = 1'b0;
    run_until(synth_done, cycles_synth);
    claim_rams();
    $display("%s: %0d cycles from start to done", name, cycles_synth);
    check_synthesis(name);
  endtask

  task automatic overlap(input string name, input logic half, input logic abort_midway);
    logic [31:0] expected_output [512];
    logic [31:0] expected_transform [512];
    logic [31:0] got [512];
    logic        commit_seen;
    reference_overlap(half, expected_output, expected_transform);
    release_rams();
    overlap_half  = half;
    start_overlap = 1'b1;
    cycle();
    start_overlap = 1'b0;
    cycles_overlap = 1;
    commit_seen = 1'b0;
    while (!overlap_done) begin
      if (abort_midway && cycles_overlap == 200) begin
        abort_active = 1'b1;
      end
      cycle();
      cycles_overlap++;
    end
    commit_seen = commit;
    if (commit_seen !== !abort_midway) begin
      fail($sformatf("commit %b at the end of the overlap", commit_seen));
    end
    if (commit_seen && commit_half !== half) begin
      fail("commit half");
    end
    cycle();
    if (tail_written !== !abort_midway) begin
      fail($sformatf("tail_written %b after the overlap", tail_written));
    end
    claim_rams();
    $display("%s: %0d cycles from start to done", name, cycles_overlap);
    ram_read_all(OUTPUT, got);
    compare({name, " output"}, got, expected_output, 256 * half, 256);
    output_table = got;
    ram_read_all(TRANSFORM, got);
    compare({name, " tail"}, got, expected_transform, 0, 512);
    transform_table = got;
  endtask

  // The bench writes transform word 256 + j with stage 0's data as soon as tail progress allows it.
  task automatic tail_move(input string name, input logic half, input int free_delay);
    logic [31:0] expected [512];
    logic [31:0] got [512];
    logic        copy;
    int          next_stage_write;
    copy = tail_written;
    expected = output_table;
    for (int n = 0; n < 256; n++) begin
      expected[{half, 8'(n)}] = copy ? transform_table[256 + n + ((broken == "tail" && n == 5) ? 1 : 0)] : 32'h0;
    end

    half_free = 2'b00;
    bench_own[OUTPUT] = 1'b0;
    bench_own[TRANSFORM] = 1'b1;
    tail_reads = 0;
    tail_half  = half;
    start_tail = 1'b1;
    cycle();
    start_tail = 1'b0;
    tail_copy_active = copy;
    if (!copy && tail_progress != 9'd256) begin
      fail("tail progress is not 256 for a clear tail");
    end
    cycles_tail = 1;
    next_stage_write = 0;
    while (!tail_done) begin
      if (cycles_tail == free_delay) begin
        half_free[half] = 1'b1;
      end
      bench_en[TRANSFORM] = 1'b0;
      bench_we[TRANSFORM] = 1'b0;
      if (next_stage_write < 256 && (tail_progress > 9'(next_stage_write) ||
                                     (broken == "order" && tail_progress == 9'(next_stage_write) && copy))) begin
        bench_en[TRANSFORM]    = 1'b1;
        bench_we[TRANSFORM]    = 1'b1;
        bench_addr[TRANSFORM]  = 9'(256 + next_stage_write);
        bench_wdata[TRANSFORM] = 32'hdead_0000 | 32'(next_stage_write);
        next_stage_write++;
      end
      @(posedge clk);
      #1;
      cycles_tail++;
    end
    bench_en[TRANSFORM] = 1'b0;
    bench_we[TRANSFORM] = 1'b0;
    tail_copy_active = 1'b0;
    claim_rams();
    $display("%s: %0d cycles from start to done (half free after %0d), %0d tail reads",
             name, cycles_tail, free_delay, tail_reads);
    if (!copy && tail_reads != 0) begin
      fail("a clear tail read the transform");
    end
    ram_read_all(OUTPUT, got);
    compare({name, " output"}, got, expected, 256 * half, 256);
    output_table = got;
    ram_read_all(TRANSFORM, transform_table);
  endtask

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
    port_reads = 0;
    for (int i = 0; i < 4; i++) begin
      bench_addr[i]  = 9'd0;
      bench_wdata[i] = 32'h0;
    end

    repeat (5) cycle();
    rst_n = 1'b1;
    repeat (3) cycle();

    load_tables();
    fill_transform();
    fill_output_half(1'b0);
    fill_output_half(1'b1);

    start = 1'b1;
    cycle();
    start = 1'b0;
    xorshift_state = 32'h2545_f491;
    port_on = 1'b1;

    // first loop: clear tail, synthesis, overlap into half 1
    tail_move("tail 1 (clear)", 1'b1, 40);
    synthesis("synthesis 1");
    fill_transform();
    fill_output_half(1'b1);
    overlap("overlap 1", 1'b1, 1'b0);

    // second loop: tail copied into half 0, synthesis continues the random sequence
    tail_move("tail 2 (copy)", 1'b0, 300);
    synthesis("synthesis 2");
    fill_transform();
    overlap("overlap 2 (abort)", 1'b0, 1'b1);
    abort_active = 1'b0;

    // third loop: tail flag cleared by abort
    tail_move("tail 3 (after abort)", 1'b1, 1);

    // START reseeds the random phases
    start = 1'b1;
    cycle();
    start = 1'b0;
    xorshift_state = 32'h2545_f491;
    synthesis("synthesis 3 (after START)");

    $display("drive port reads %0d", port_reads);
    $display("FIGURE tail_cycles %0d", cycles_tail);
    $display("FIGURE synth_cycles %0d", cycles_synth);
    $display("FIGURE overlap_cycles %0d", cycles_overlap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
