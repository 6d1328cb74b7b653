`timescale 1ns / 1ps

module spectral_tb;

  parameter int MAC_LANES = 2;

  localparam int RAMS = 7;
  localparam int TRANSFORM = 0;
  localparam int SPECTRUM0 = 1;
  localparam int SPECTRUM1 = 2;
  localparam int REFERENCE = 3;
  localparam int FACTOR = 4;
  localparam int INVERSE0 = 5;
  localparam int INVERSE1 = 6;
  localparam int RUNS = 4;
  localparam int WATCHDOG_CYCLES = 8000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint unsigned cycle = 0;

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        start = 1'b0;
  logic        done;
  logic [15:0] gain = 16'd0;
  logic [15:0] alpha = 16'd0;

  logic        dut_en [RAMS];
  logic        dut_we [RAMS];
  logic [8:0]  dut_addr [RAMS];
  logic [31:0] dut_wdata [RAMS];
  logic [3:0]  dut_wmask [RAMS];
  logic [31:0] rdata [RAMS];
  logic        transform_p1_en;
  logic [8:0]  transform_p1_addr;
  logic [31:0] transform_p1_rdata;

  bin_sequencer #(.MAC_LANES(MAC_LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .done              (done),
    .gain              (gain),
    .alpha             (alpha),
    .transform_en      (dut_en[TRANSFORM]),
    .transform_we      (dut_we[TRANSFORM]),
    .transform_addr    (dut_addr[TRANSFORM]),
    .transform_wdata   (dut_wdata[TRANSFORM]),
    .transform_wmask   (dut_wmask[TRANSFORM]),
    .transform_rdata   (rdata[TRANSFORM]),
    .transform_p1_en   (transform_p1_en),
    .transform_p1_addr (transform_p1_addr),
    .transform_p1_rdata(transform_p1_rdata),
    .spectrum0_en      (dut_en[SPECTRUM0]),
    .spectrum0_we      (dut_we[SPECTRUM0]),
    .spectrum0_addr    (dut_addr[SPECTRUM0]),
    .spectrum0_wdata   (dut_wdata[SPECTRUM0]),
    .spectrum0_wmask   (dut_wmask[SPECTRUM0]),
    .spectrum0_rdata   (rdata[SPECTRUM0]),
    .spectrum1_en      (dut_en[SPECTRUM1]),
    .spectrum1_we      (dut_we[SPECTRUM1]),
    .spectrum1_addr    (dut_addr[SPECTRUM1]),
    .spectrum1_wdata   (dut_wdata[SPECTRUM1]),
    .spectrum1_wmask   (dut_wmask[SPECTRUM1]),
    .spectrum1_rdata   (rdata[SPECTRUM1]),
    .reference_en      (dut_en[REFERENCE]),
    .reference_we      (dut_we[REFERENCE]),
    .reference_addr    (dut_addr[REFERENCE]),
    .reference_wdata   (dut_wdata[REFERENCE]),
    .reference_wmask   (dut_wmask[REFERENCE]),
    .reference_rdata   (rdata[REFERENCE]),
    .factor_en         (dut_en[FACTOR]),
    .factor_we         (dut_we[FACTOR]),
    .factor_addr       (dut_addr[FACTOR]),
    .factor_wdata      (dut_wdata[FACTOR]),
    .factor_wmask      (dut_wmask[FACTOR]),
    .factor_rdata      (rdata[FACTOR]),
    .inverse0_en       (dut_en[INVERSE0]),
    .inverse0_we       (dut_we[INVERSE0]),
    .inverse0_addr     (dut_addr[INVERSE0]),
    .inverse0_wdata    (dut_wdata[INVERSE0]),
    .inverse0_wmask    (dut_wmask[INVERSE0]),
    .inverse0_rdata    (rdata[INVERSE0]),
    .inverse1_en       (dut_en[INVERSE1]),
    .inverse1_we       (dut_we[INVERSE1]),
    .inverse1_addr     (dut_addr[INVERSE1]),
    .inverse1_wdata    (dut_wdata[INVERSE1]),
    .inverse1_wmask    (dut_wmask[INVERSE1]),
    .inverse1_rdata    (rdata[INVERSE1])
  );

  // MEMORIES
  // The bench owns port 0 of every RAM while the unit is idle, to load and read back the tables.
  logic        bench_owns = 1'b1;
  logic        bench_en [RAMS];
  logic        bench_we [RAMS];
  logic [8:0]  bench_addr [RAMS];
  logic [31:0] bench_wdata [RAMS];
  logic        ram_clear;

  assign ram_clear = ~rst_n;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic        p1_en;
    logic [8:0]  p1_addr;
    logic [31:0] p1_rdata;

    assign p1_en = (ram == TRANSFORM) ? transform_p1_en : 1'b0;
    assign p1_addr = (ram == TRANSFORM) ? transform_p1_addr : 9'd0;

    sram_512x32 #(.USE_PORT1(ram == TRANSFORM)) u_ram (
      .clk     (clk),
      .clear   (ram_clear),
      .p0_en   (bench_owns ? bench_en[ram] : dut_en[ram]),
      .p0_we   (bench_owns ? bench_we[ram] : dut_we[ram]),
      .p0_addr (bench_owns ? bench_addr[ram] : dut_addr[ram]),
      .p0_wdata(bench_owns ? bench_wdata[ram] : dut_wdata[ram]),
      .p0_wmask(bench_owns ? 4'hf : dut_wmask[ram]),
      .p0_rdata(rdata[ram]),
      .p1_en   (p1_en),
      .p1_addr (p1_addr),
      .p1_rdata(p1_rdata)
    );
  end

  assign transform_p1_rdata = g_ram[TRANSFORM].p1_rdata;

  initial begin
    for (int ram = 0; ram < RAMS; ram++) begin
      bench_en[ram] = 1'b0;
      bench_we[ram] = 1'b0;
      bench_addr[ram] = 9'd0;
      bench_wdata[ram] = 32'd0;
    end
  end

  // TABLE IMAGES
  logic [31:0] image [RAMS][512];
  logic [31:0] expected [RAMS][512];
  logic [31:0] readback [RAMS][512];

  task automatic write_tables();
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      for (int ram = 0; ram < RAMS; ram++) begin
        bench_en[ram] = 1'b1;
        bench_we[ram] = 1'b1;
        bench_addr[ram] = 9'(address);
        bench_wdata[ram] = image[ram][address];
      end
    end
    @(negedge clk);
    for (int ram = 0; ram < RAMS; ram++) begin
      bench_en[ram] = 1'b0;
      bench_we[ram] = 1'b0;
    end
  endtask

  task automatic read_tables();
    for (int step = 0; step < 512 + 3; step++) begin
      @(negedge clk);
      for (int ram = 0; ram < RAMS; ram++) begin
        if (step >= 3) begin
          readback[ram][step - 3] = rdata[ram];
        end
        bench_en[ram] = (step < 512);
        bench_we[ram] = 1'b0;
        bench_addr[ram] = 9'(step);
      end
    end
  endtask

  // REFERENCE ARITHMETIC
  int seed_table [64];

  initial begin
    for (int i = 16; i < 64; i++) begin
      seed_table[i] = int'($floor(16384.0 / $sqrt((i + 0.5) / 64.0) + 0.5));
    end
  end

  function automatic longint clamp(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint low16(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint high16(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [8:0] bitrev9(input int value);
    logic [8:0] bits;
    bits = 9'(value);
    return {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6], bits[7], bits[8]};
  endfunction

  function automatic void rsqrt(input longint x, output longint y, output longint e);
    longint m;
    longint v;
    longint y2;
    longint t;
    e = 0;
    m = x;
    while (m < (64'sd1 <<< 30)) begin
      m = m <<< 2;
      e = e + 2;
    end
    v = m >>> 16;
    y = longint'(seed_table[m >>> 26]);
    for (int step = 0; step < 2; step++) begin
      y2 = (y * y) >>> 14;
      t = 3 * 16384 - ((v * y2) >>> 16);
      y = (y * t) >>> 15;
    end
    if (y > 32768) begin
      y = 32768;
    end
  endfunction

  function automatic longint sqrt32(input longint x);
    longint y;
    longint e;
    longint root;
    if (x == 0) begin
      return 0;
    end
    rsqrt(x, y, e);
    root = rnd(x * y, 30 - int'(e / 2));
    return (root > 32767) ? 32767 : root;
  endfunction

  // CORNER COUNTS
  localparam int CORNERS = 8;
  int corner_count [CORNERS];
  string corner_name [CORNERS] = '{"P capped", "E saturated", "T saturated", "C saturated",
                                   "D' saturated", "D'11 zero", "Q zero", "L' saturated"};

  function automatic void note(input int corner, input bit hit);
    if (hit) begin
      corner_count[corner]++;
    end
  endfunction

  function automatic longint sat_noted(input longint value, input int bits, input int corner);
    longint clamped;
    clamped = clamp(value, bits);
    note(corner, clamped != value);
    return clamped;
  endfunction

  function automatic longint average(input longint power, input longint old, input longint weight);
    return clamp(old + (((power - old) * weight) >>> 16), 32);
  endfunction

  // Expected words of one bin, by the Interface specification, section Arithmetic.
  function automatic void model_bin(input int k, input longint g, input longint a);
    longint ar, ai, br, bi, x0r, x0i, x1r, x1i;
    longint p11, p22, p21r, p21i, s11, s22, s21r, s21i;
    longint e11, e22, e21r, e21i;
    longint z11r, z11i, z12r, z12i, z21r, z21i, z22r, z22i;
    longint t11r, t11i, t12r, t12i, t21r, t21i, t22r, t22i;
    longint c11, c22, c21r, c21i;
    longint l11, l22, l21r, l21i;
    longint d11, d22, d21r, d21i;
    longint f11, f22, f21r, f21i, q, y, e;
    logic [31:0] word_a, word_b;

    // unpack
    word_a = image[TRANSFORM][bitrev9(k)];
    word_b = image[TRANSFORM][bitrev9((512 - k) % 512)];
    ar = low16(word_a);
    ai = high16(word_a);
    br = low16(word_b);
    bi = high16(word_b);
    x0r = (ar + br) >>> 1;
    x0i = (ai - bi) >>> 1;
    x1r = (ai + bi) >>> 1;
    x1i = (br - ar) >>> 1;

    // periodogram and average
    p11 = x0r * x0r + x0i * x0i;
    p22 = x1r * x1r + x1i * x1i;
    note(0, p11 > 64'sd2147483647 || p22 > 64'sd2147483647);
    p11 = (p11 > 64'sd2147483647) ? 64'sd2147483647 : p11;
    p22 = (p22 > 64'sd2147483647) ? 64'sd2147483647 : p22;
    p21r = clamp(x1r * x0r + x1i * x0i, 32);
    p21i = clamp(x1i * x0r - x1r * x0i, 32);
    s11 = average(p11, longint'($signed(image[SPECTRUM0][k])), a);
    s22 = average(p22, longint'($signed(image[SPECTRUM0][256 + k])), a);
    s21r = average(p21r, longint'($signed(image[SPECTRUM1][k])), a);
    s21i = average(p21i, longint'($signed(image[SPECTRUM1][256 + k])), a);
    expected[SPECTRUM0][k] = 32'(s11);
    expected[SPECTRUM0][256 + k] = 32'(s22);
    expected[SPECTRUM1][k] = 32'(s21r);
    expected[SPECTRUM1][256 + k] = 32'(s21i);

    // error
    e11 = sat_noted(longint'(image[REFERENCE][k][15:0]) - (s11 >>> 15), 16, 1);
    e22 = sat_noted(longint'(image[REFERENCE][k][31:16]) - (s22 >>> 15), 16, 1);
    e21r = sat_noted(low16(image[REFERENCE][256 + k]) - (s21r >>> 15), 16, 1);
    e21i = sat_noted(high16(image[REFERENCE][256 + k]) - (s21i >>> 15), 16, 1);

    // correction
    z11r = low16(image[INVERSE0][k]);
    z11i = high16(image[INVERSE0][k]);
    z12r = low16(image[INVERSE0][256 + k]);
    z12i = high16(image[INVERSE0][256 + k]);
    z21r = low16(image[INVERSE1][k]);
    z21i = high16(image[INVERSE1][k]);
    z22r = low16(image[INVERSE1][256 + k]);
    z22i = high16(image[INVERSE1][256 + k]);
    t11r = sat_noted(rnd(z11r * e11 + z12r * e21r - z12i * e21i, 15), 16, 2);
    t11i = sat_noted(rnd(z11i * e11 + z12r * e21i + z12i * e21r, 15), 16, 2);
    t12r = sat_noted(rnd(z11r * e21r + z11i * e21i + z12r * e22, 15), 16, 2);
    t12i = sat_noted(rnd(z11i * e21r - z11r * e21i + z12i * e22, 15), 16, 2);
    t21r = sat_noted(rnd(z21r * e11 + z22r * e21r - z22i * e21i, 15), 16, 2);
    t21i = sat_noted(rnd(z21i * e11 + z22r * e21i + z22i * e21r, 15), 16, 2);
    t22r = sat_noted(rnd(z21r * e21r + z21i * e21i + z22r * e22, 15), 16, 2);
    t22i = sat_noted(rnd(z21i * e21r - z21r * e21i + z22i * e22, 15), 16, 2);
    c11 = sat_noted(rnd(t11r * z11r + t11i * z11i + t12r * z12r + t12i * z12i, 15), 16, 3);
    c22 = sat_noted(rnd(t21r * z21r + t21i * z21i + t22r * z22r + t22i * z22i, 15), 16, 3);
    c21r = sat_noted(rnd(t21r * z11r + t21i * z11i + t22r * z12r + t22i * z12i, 15), 16, 3);
    c21i = sat_noted(rnd(t21i * z11r - t21r * z11i + t22i * z12r - t22r * z12i, 15), 16, 3);

    // drive matrix
    l11 = longint'(image[FACTOR][k][15:0]);
    l22 = longint'(image[FACTOR][k][31:16]);
    l21r = low16(image[FACTOR][256 + k]);
    l21i = high16(image[FACTOR][256 + k]);
    d11 = sat_noted(l11 * l11 + g * c11, 32, 4);
    d22 = sat_noted(l21r * l21r + l21i * l21i + l22 * l22 + g * c22, 32, 4);
    d21r = sat_noted(l21r * l11 + g * c21r, 32, 4);
    d21i = sat_noted(l21i * l11 + g * c21i, 32, 4);
    d11 = (d11 < 0) ? 0 : d11;
    d22 = (d22 < 0) ? 0 : d22;

    // factor
    f11 = sqrt32(d11);
    note(5, d11 == 0);
    if (d11 == 0) begin
      f21r = 0;
      f21i = 0;
    end else begin
      rsqrt(d11, y, e);
      f21r = sat_noted(rnd(d21r * y, 30 - int'(e / 2)), 16, 7);
      f21i = sat_noted(rnd(d21i * y, 30 - int'(e / 2)), 16, 7);
    end
    q = d22 - f21r * f21r - f21i * f21i;
    q = (q < 0) ? 0 : q;
    note(6, q == 0);
    f22 = sqrt32(q);
    note(7, f11 == 32767 || f22 == 32767);
    expected[FACTOR][k] = {16'(f22), 16'(f11)};
    expected[FACTOR][256 + k] = {16'(f21i), 16'(f21r)};
  endfunction

  // TABLE CONTENTS
  function automatic logic [15:0] corner16();
    case ($urandom_range(5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] corner32();
    case ($urandom_range(4))
      0: return 32'h8000_0000;
      1: return 32'h7fff_ffff;
      2: return 32'h0000_0000;
      3: return 32'h0000_7fff;
      default: return $urandom;
    endcase
  endfunction

  // Run 0 is uniform. Runs 1 and 2 take full-scale and zero values in every field, with full gain
  // and alpha, then with both at zero. Run 3 mixes both kinds bin by bin and zeroes whole diagonal
  // terms (Z, L11, L22, L21) in some bins to reach D'11 = 0 and Q = 0 on purpose.
  task automatic fill_tables(input int run);
    bit corners;
    for (int ram = 0; ram < RAMS; ram++) begin
      for (int address = 0; address < 512; address++) begin
        image[ram][address] = $urandom;
      end
    end
    case (run)
      0: begin
        gain = 16'($urandom);
        alpha = 16'($urandom);
      end
      1: begin
        gain = 16'hffff;
        alpha = 16'hffff;
      end
      2: begin
        gain = 16'h0000;
        alpha = 16'h0000;
      end
      default: begin
        gain = corner16();
        alpha = corner16();
      end
    endcase
    if (run == 0) begin
      return;
    end
    for (int address = 0; address < 512; address++) begin
      corners = (run != 3) || $urandom_range(1) == 1;
      if (corners) begin
        image[TRANSFORM][address] = {corner16(), corner16()};
        image[SPECTRUM0][address] = corner32();
        image[SPECTRUM1][address] = corner32();
        image[REFERENCE][address] = {corner16(), corner16()};
        image[FACTOR][address] = {corner16(), corner16()};
        image[INVERSE0][address] = {corner16(), corner16()};
        image[INVERSE1][address] = {corner16(), corner16()};
      end
    end
    if (run == 1) begin
      image[TRANSFORM][bitrev9(5)] = {16'h8000, 16'h8000};
      image[TRANSFORM][bitrev9(512 - 5)] = {16'h7fff, 16'h8000};
      image[TRANSFORM][bitrev9(6)] = {16'h8000, 16'h7fff};
      image[TRANSFORM][bitrev9(512 - 6)] = {16'h8000, 16'h8000};
    end
    if (run == 3) begin
      for (int k = 0; k < 256; k++) begin
        if ($urandom_range(3) == 0) begin
          image[INVERSE0][k] = 32'd0;
          image[INVERSE0][256 + k] = 32'd0;
          image[INVERSE1][k] = 32'd0;
          image[INVERSE1][256 + k] = 32'd0;
          image[FACTOR][k] = {corner16() & 16'h0001, 16'h0000};
          image[FACTOR][256 + k] = ($urandom_range(1) == 1) ? 32'd0 : {corner16(), corner16()};
        end
      end
    end
  endtask

  // PORT ACTIVITY
  // No RAM may see a request from the unit outside its phase.
  logic busy_window = 1'b0;
  int   stray_requests = 0;

  always @(posedge clk) begin
    if (!busy_window && !bench_owns) begin
      for (int ram = 0; ram < RAMS; ram++) begin
        if (dut_en[ram]) begin
          stray_requests++;
        end
      end
    end
  end

  // RUNS
  int errors = 0;
  int checked_bins = 0;
  longint unsigned phase_cycles [RUNS];

  task automatic compare(input int run);
    int ram_list [3] = '{SPECTRUM0, SPECTRUM1, FACTOR};
    for (int index = 0; index < 3; index++) begin
      for (int address = 0; address < 512; address++) begin
        if (readback[ram_list[index]][address] !== expected[ram_list[index]][address]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH run %0d ram %0d word %0d: got %h, expected %h", run, ram_list[index],
                     address, readback[ram_list[index]][address], expected[ram_list[index]][address]);
          end
        end
      end
    end
    for (int ram = 0; ram < RAMS; ram++) begin
      if (ram == SPECTRUM0 || ram == SPECTRUM1 || ram == FACTOR) begin
        continue;
      end
      for (int address = 0; address < 512; address++) begin
        if (readback[ram][address] !== image[ram][address]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH run %0d read-only ram %0d word %0d changed", run, ram, address);
          end
        end
      end
    end
  endtask

  initial begin
    longint unsigned started;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int run = 0; run < RUNS; run++) begin
      fill_tables(run);
      for (int k = 0; k < 256; k++) begin
        model_bin(k, longint'(gain), longint'(alpha));
      end
      write_tables();
      repeat (4) @(negedge clk);

      bench_owns = 1'b0;
      busy_window = 1'b1;
      start = 1'b1;
      started = cycle;
      @(negedge clk);
      start = 1'b0;
      while (!done) begin
        @(negedge clk);
        if (cycle - started > WATCHDOG_CYCLES) begin
          $display("BENCH FAIL: no done after %0d cycles", WATCHDOG_CYCLES);
          $finish;
        end
      end
      phase_cycles[run] = cycle - started;
      busy_window = 1'b0;
      repeat (20) @(negedge clk);
      bench_owns = 1'b1;

      read_tables();
      compare(run);
      checked_bins += 256;
      $display("run %0d: gain %0d alpha %0d, %0d cycles from start to done", run, gain, alpha,
               phase_cycles[run]);
    end

    for (int corner = 0; corner < CORNERS; corner++) begin
      $display("corner %s reached in %0d bins or terms", corner_name[corner], corner_count[corner]);
      if (corner_count[corner] == 0) begin
        errors++;
        $display("MISSING corner %s", corner_name[corner]);
      end
    end
    if (stray_requests != 0) begin
      errors++;
      $display("%0d RAM requests outside the phase", stray_requests);
    end
    $display("FIGURE spectral_cycles %0d", phase_cycles[0]);
    $display("MAC_LANES %0d: %0d bins checked, %0d errors", MAC_LANES, checked_bins, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
