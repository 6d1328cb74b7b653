// Drive scale changes between strobes and response back-pressure on rev D's drive port and response link.
module revd_extra_tb;

  // CONSTANTS
  localparam logic [31:0] ESCAPE  = 32'h8000_8000;
  localparam logic [5:0]  PATTERN = 6'b101101;

  localparam int OP_LOAD      = 1;
  localparam int OP_READBACK  = 2;
  localparam int OP_SET_GAIN  = 3;
  localparam int OP_SET_SCALE = 4;
  localparam int OP_START     = 5;
  localparam int OP_STATUS    = 7;

  localparam int T_TRANSFORM = 1;
  localparam int T_FACTOR    = 6;
  localparam int T_OUTPUT    = 9;

  localparam int REQUEST_SPACING = 20;
  localparam int LOOP_WAIT       = 60000;
  localparam int REPLY_WAIT      = 5000;

  // PORTS
  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [31:0] in_data = 32'h0;
  logic        drv_strobe = 1'b0;
  wire  [31:0] drv_data;
  wire         rsp_valid;
  logic        rsp_ready = 1'b1;
  wire  [31:0] rsp_data;

  psd_engine dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .drv_strobe (drv_strobe),
    .drv_data   (drv_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data));

  // CLOCKS
  real period_ns = 10.0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always #20.0 scan_clk = ~scan_clk;

  // REPORTING
  string  test = "scale_switch";
  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void report(string text);
    errors++;
    $display("ERROR %s at cycle %0d: %s", test, cycle, text);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state == ESCAPE) ? 32'h8000_8001 : random_state;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("ERROR %s: watchdog at cycle %0d", test, cycle);
      $display("BENCH FAIL %s: watchdog", test);
      $finish;
    end
  end

  // RESPONSE LINK
  // Every word taken is queued. In the stall mode rsp_ready is low in long runs with short bursts high.
  logic [31:0] taken [$];
  bit          stall_mode = 1'b0;
  int          ready_hold = 0;

  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready)
      taken.push_back(rsp_data);
  end

  always @(negedge clk) begin
    if (!stall_mode)
      rsp_ready = 1'b1;
    else if (ready_hold > 0)
      ready_hold--;
    else begin
      rsp_ready = !rsp_ready;
      ready_hold = rsp_ready ? random_word() % 3 : 2 + random_word() % 12;
    end
  end

  held_word: assert property (@(posedge clk) disable iff (!rst_n)
      rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_data))
    else report("response word dropped or changed while rsp_ready was low");

  // INPUT LINK
  task automatic send(input logic [31:0] word);
    longint offered = cycle;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = word;
    forever begin
      @(posedge clk);
      if (in_ready)
        break;
      if (cycle - offered > LOOP_WAIT) begin
        report($sformatf("word %h not taken", word));
        break;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic logic [31:0] header(int op, int table_id, int address, int count);
    return {PATTERN, 3'(op), 4'(table_id), 9'(address), 10'(count)};
  endfunction

  task automatic packet(input logic [31:0] head);
    send(ESCAPE);
    send(head);
  endtask

  task automatic load(input int table_id, input int address, input logic [31:0] words [$]);
    packet(header(OP_LOAD, table_id, address, words.size()));
    foreach (words[i])
      send(words[i]);
  endtask

  task automatic set_scale(input logic [15:0] scale);
    packet(header(OP_SET_SCALE, 0, 0, 0));
    send({16'h0, scale});
  endtask

  task automatic send_pairs(input int count);
    repeat (count)
      send(random_word());
  endtask

  // REPLIES
  task automatic reply(input logic [31:0] head, input int count, output logic [31:0] words [$]);
    longint begin_cycle = cycle;
    taken.delete();
    packet(head);
    while (taken.size() < count + 1 && cycle - begin_cycle < REPLY_WAIT)
      @(negedge clk);
    words.delete();
    if (taken.size() != count + 1) begin
      report($sformatf("reply to %h: %0d words expected, %0d seen", head, count + 1, taken.size()));
      return;
    end
    if (taken[0] !== head)
      report($sformatf("reply header expected %h, seen %h", head, taken[0]));
    for (int i = 1; i <= count; i++)
      words.push_back(taken[i]);
  endtask

  task automatic wait_loops(input int loops);
    logic [31:0] words [$];
    longint begin_cycle = cycle;
    forever begin
      reply(header(OP_STATUS, 0, 0, 0), 2, words);
      if (words.size() == 2 && int'(words[0][31:16]) >= loops)
        return;
      if (cycle - begin_cycle > LOOP_WAIT) begin
        report($sformatf("loop %0d did not commit", loops));
        return;
      end
      repeat (64) @(negedge clk);
    end
  endtask

  // DRIVE PORT
  // A strobe raised at a falling edge is sampled at the next rising edge, and drv_data must change at
  // the third rising edge after that, so it still holds the old word at the third falling edge.
  int request_count = 0;

  task automatic request(output logic [31:0] played);
    logic [31:0] previous;
    @(negedge clk);
    previous = drv_data;
    drv_strobe = 1'b1;
    repeat (2) @(negedge clk);
    drv_strobe = 1'b0;
    @(negedge clk);
    if (drv_data !== previous)
      report($sformatf("request %0d: drv_data changed before the third edge", request_count));
    @(negedge clk);
    played = drv_data;
    request_count++;
    repeat (REQUEST_SPACING - 4) @(negedge clk);
  endtask

  task automatic requests(input int count);
    logic [31:0] played;
    repeat (count)
      request(played);
  endtask

  function automatic logic [31:0] scaled(logic [31:0] word, logic [15:0] scale);
    logic [31:0] pair;
    for (int c = 0; c < 2; c++) begin
      longint value = (longint'($signed(word[16 * c +: 16])) * longint'(scale) + 128) >>> 8;
      value = value > 32767 ? 32767 : value < -32768 ? -32768 : value;
      pair[16 * c +: 16] = 16'(value);
    end
    return pair;
  endfunction

  task automatic expect_play(input string what, input logic [31:0] wanted);
    logic [31:0] played;
    request(played);
    if (played !== wanted)
      report($sformatf("%s: expected %h, played %h", what, wanted, played));
  endtask

  // STAGED HALF
  // With a zero drive factor and a zero gain every loop synthesizes zeros. Loop 1 commits zeros to half 1,
  // and loop 2 moves the transform tail loaded after it into half 0 unchanged. Requests 0 to 511 then
  // play half 0 and half 1 as zeros, and request 512 plays pair 0 of the staged half.
  task automatic stage_half(output logic [31:0] staged [$]);
    logic [31:0] words [$];
    for (int i = 0; i < 512; i++)
      words.push_back(32'h0);
    load(T_FACTOR, 0, words);
    packet(header(OP_SET_GAIN, 0, 0, 0));
    send(32'h0);
    set_scale(16'h0100);
    packet(header(OP_START, 0, 0, 0));
    send_pairs(512);
    wait_loops(1);
    words.delete();
    for (int i = 0; i < 256; i++)
      words.push_back({16'(1000 - 7 * i), 16'(3 * i - 500)});
    load(T_TRANSFORM, 256, words);
    send_pairs(256);
    requests(256);
    wait_loops(2);
    reply(header(OP_READBACK, T_OUTPUT, 0, 16), 16, staged);
    if (staged.size() != 16)
      return;
    foreach (staged[i])
      if (staged[i] !== words[i])
        report($sformatf("staged pair %0d: expected %h, read back %h", i, words[i], staged[i]));
    requests(256);
  endtask

  // RUN: SCALE SWITCH
  // A new scale acts on the pairs fetched after it. The pair already prefetched keeps the old scale.
  task automatic run_scale_switch();
    logic [31:0] staged [$];
    stage_half(staged);
    if (staged.size() != 16)
      return;
    for (int i = 0; i < 4; i++)
      expect_play($sformatf("pair %0d at 1.0", i), staged[i]);

    set_scale(16'h0200);
    repeat (24) @(negedge clk);
    expect_play("pair 4, prefetched before the scale of 2.0", staged[4]);
    expect_play("pair 5, the first at 2.0", scaled(staged[5], 16'h0200));
    expect_play("pair 6 at 2.0", scaled(staged[6], 16'h0200));

    set_scale(16'h0053);
    repeat (24) @(negedge clk);
    expect_play("pair 7, prefetched before the scale of 0x0053", scaled(staged[7], 16'h0200));
    expect_play("pair 8, the first at 0x0053", scaled(staged[8], 16'h0053));

    // two changes between the same two strobes; the last one counts from the next fetch
    set_scale(16'h0400);
    set_scale(16'h0180);
    repeat (24) @(negedge clk);
    expect_play("pair 9, prefetched before two changes", scaled(staged[9], 16'h0053));
    expect_play("pair 10, the first at 0x0180", scaled(staged[10], 16'h0180));
    expect_play("pair 11 at 0x0180", scaled(staged[11], 16'h0180));
    $display("scale_switch: %0d requests, 12 pairs of the staged half checked", request_count);
  endtask

  // RUN: READY STALLS
  // Readbacks of a loaded table under long rsp_ready stalls, so that the skid register fills and empties
  // with and without words behind it.
  task automatic run_ready_stalls();
    logic [31:0] words [$];
    logic [31:0] seen [$];
    for (int i = 0; i < 64; i++)
      words.push_back(random_word());
    load(T_FACTOR, 100, words);
    stall_mode = 1'b1;
    for (int count = 1; count <= 64; count = count * 2 + 1) begin
      reply(header(OP_READBACK, T_FACTOR, 100, count), count, seen);
      for (int i = 0; i < seen.size(); i++)
        if (seen[i] !== words[i])
          report($sformatf("readback of %0d words: word %0d expected %h, seen %h", count, i, words[i], seen[i]));
    end
    for (int i = 0; i < 20; i++) begin
      reply(header(OP_STATUS, 0, 0, 0), 2, seen);
      repeat (i % 7) @(negedge clk);
    end
    stall_mode = 1'b0;
    $display("ready_stalls: readbacks of 1 to 63 words and 20 STATUS replies checked");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    case (test)
      "scale_switch": run_scale_switch();
      "ready_stalls": run_ready_stalls();
      default:        report($sformatf("unknown test %s", test));
    endcase
    repeat (100) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
