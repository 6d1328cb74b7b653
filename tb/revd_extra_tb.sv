// Directed runs on rev D's drive port, response link and input link order.
module revd_extra_tb;

  // CONSTANTS
  localparam logic [31:0] ESCAPE  = 32'h8000_8000;
  localparam logic [5:0]  PATTERN = 6'b101101;

  localparam int OP_LOAD      = 1;
  localparam int OP_READBACK  = 2;
  localparam int OP_SET_GAIN  = 3;
  localparam int OP_SET_SCALE = 4;
  localparam int OP_START     = 5;
  localparam int OP_ABORT     = 6;
  localparam int OP_STATUS    = 7;

  localparam int T_RING      = 0;
  localparam int T_TRANSFORM = 1;
  localparam int T_REFERENCE = 5;
  localparam int T_FACTOR    = 6;
  localparam int T_OUTPUT    = 9;

  localparam int REQUEST_SPACING = 20;
  localparam int LOOP_WAIT       = 60000;
  localparam int REPLY_WAIT      = 5000;
  localparam int WAIT_STOP       = 16384;               // shortest wait limit of a loop that waits for its half
  localparam int STOP_MARGIN     = 2048;                // stop, tail move and stage 1
  localparam int HELD_LIMIT      = WAIT_STOP + STOP_MARGIN;
  localparam int HELD_BOUND      = 40000;
  localparam int SLOW_SPACING    = 5000;
  localparam int SLOW_REQUESTS   = 4;
  localparam int MATCHED_PERIOD  = 17000;               // one pair and one request a period
  localparam int MATCHED_LATE    = 5;                   // periods by which the requests trail the pairs
  localparam int MATCHED_LEAD    = 3;                   // matched periods before frame end 1
  localparam int STOP_SPACING    = 20000;
  localparam int STOP_REQUESTS   = 4;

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
  task automatic reply(input logic [31:0] head, input int count, output logic [31:0] words [$],
                       input int limit = REPLY_WAIT);
    longint begin_cycle = cycle;
    taken.delete();
    packet(head);
    collect(head, count, begin_cycle, words, limit);
  endtask

  // The request must already be on its way and taken cleared before it was sent.
  task automatic collect(input logic [31:0] head, input int count, input longint begin_cycle,
                         output logic [31:0] words [$], input int limit = REPLY_WAIT);
    while (taken.size() < count + 1 && cycle - begin_cycle < limit)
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
  int     request_count = 0;
  longint strobe_edge = 0;   // edge at which the last request's strobe is sampled

  task automatic request(output logic [31:0] played, input int spacing = REQUEST_SPACING);
    logic [31:0] previous;
    @(negedge clk);
    previous = drv_data;
    drv_strobe = 1'b1;
    strobe_edge = cycle + 1;
    repeat (2) @(negedge clk);
    drv_strobe = 1'b0;
    @(negedge clk);
    if (drv_data !== previous)
      report($sformatf("request %0d: drv_data changed before the third edge", request_count));
    @(negedge clk);
    played = drv_data;
    request_count++;
    repeat (spacing - 4) @(negedge clk);
  endtask

  task automatic requests(input int count, input int spacing = REQUEST_SPACING);
    logic [31:0] played;
    repeat (count)
      request(played, spacing);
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

  // LOOP SET-UP
  task automatic start_loops(input logic [15:0] scale);
    logic [31:0] words [$];
    for (int i = 0; i < 512; i++)
      words.push_back(32'h0);
    load(T_FACTOR, 0, words);
    packet(header(OP_SET_GAIN, 0, 0, 0));
    send(32'h0);
    set_scale(scale);
    packet(header(OP_START, 0, 0, 0));
  endtask

  // STAGED HALF
  // With a zero drive factor and a zero gain every loop synthesizes zeros. Loop 1 commits zeros to half 1,
  // and loop 2 moves the transform tail loaded after it into half 0 unchanged. Requests 0 to 511 then
  // play half 0 and half 1 as zeros, and request 512 plays pair 0 of the staged half.
  task automatic stage_half(output logic [31:0] staged [$]);
    logic [31:0] words [$];
    start_loops(16'h0100);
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

  // STREAMED INPUT
  // Words go out back to back. in_ready comes from a flip-flop, so its value at a falling edge decides
  // the transfer at the next rising edge, whose number is kept for each word.
  longint transfer_edge [$];

  task automatic stream(input logic [31:0] words [$], input longint limit, output bit complete);
    longint begin_cycle;
    bit     moves;
    int     i = 0;
    transfer_edge.delete();
    @(negedge clk);
    begin_cycle = cycle;
    while (i < words.size() && cycle - begin_cycle < limit) begin
      in_valid = 1'b1;
      in_data = words[i];
      moves = in_ready;
      @(negedge clk);
      if (moves) begin
        transfer_edge.push_back(cycle);
        i++;
      end
    end
    in_valid = 1'b0;
    complete = i == words.size();
  endtask

  task automatic add_pairs(inout logic [31:0] words [$], input int count);
    repeat (count)
      words.push_back(random_word());
  endtask

  // STATUS
  function automatic string flags(logic [31:0] word1);
    return $sformatf("running %0d, abort %0d, overrun %0d, loop active %0d, %0d loops", word1[0], word1[1],
                     word1[2], word1[4], word1[31:16]);
  endfunction

  logic [31:0] loop_cycles = 32'h0;   // word 2 of the last STATUS reply

  task automatic status(output logic [31:0] word1);
    logic [31:0] words [$];
    reply(header(OP_STATUS, 0, 0, 0), 2, words);
    word1 = words.size() == 2 ? words[0] : 32'h0;
    loop_cycles = words.size() == 2 ? words[1] : 32'h0;
  endtask

  function automatic string edge_name(int offset);
    return offset < 0 ? $sformatf("R-%0d", -offset) : $sformatf("R+%0d", offset);
  endfunction

  task automatic wait_idle(output logic [31:0] word1);
    longint begin_cycle = cycle;
    forever begin
      status(word1);
      if (!word1[4])
        return;
      if (cycle - begin_cycle > LOOP_WAIT) begin
        report("loop still active");
        return;
      end
      repeat (32) @(negedge clk);
    end
  endtask

  // RUN: PACKET ORDER
  // Pairs 513 to 768 go in while stage 1 of loop 0 paces them, and the 768th ends frame 1 while the loop
  // runs. The packet straight behind it is acted on after that pair, so it must see the overrun.
  task automatic run_packet_order();
    logic [31:0] words [$];
    logic [31:0] seen [$];
    bit          complete;

    start_loops(16'h0100);
    add_pairs(words, 768);
    words.push_back(ESCAPE);
    words.push_back(header(OP_STATUS, 0, 0, 0));
    taken.delete();
    stream(words, LOOP_WAIT, complete);
    if (!complete) begin
      report($sformatf("%0d of %0d words taken", transfer_edge.size(), words.size()));
      return;
    end

    collect(header(OP_STATUS, 0, 0, 0), 2, cycle, seen);
    if (seen.size() != 2)
      return;
    if (seen[0][2:0] !== 3'b111)
      report($sformatf("STATUS behind the pair that ends frame 1 reads %h (%s), expected running, abort and overrun",
                       seen[0], flags(seen[0])));
    $display("packet_order: STATUS behind pair 768 reads %h", seen[0]);
  endtask

  // RUN: PACKET ORDER ABORT
  // The port enters half 1 before frame end 1 and gets no request after that, so loop 2 waits for half 1
  // and holds the first pair after frame end 2. An ABORT behind that pair is not acted on before it, and
  // requests made meanwhile play half 1 and not zeros. Loop 2 stops as at an overrun only WAIT_STOP cycles
  // after the last request, so the ABORT cannot reach it first.
  task automatic run_packet_order_abort();
    logic [31:0] half [$];
    logic [31:0] words [$];
    logic [31:0] seen [$];
    logic [31:0] word1;
    bit          complete;

    start_loops(16'h0100);
    send_pairs(512);
    wait_loops(1);
    for (int n = 0; n < 256; n++)
      half.push_back({16'(-300 - 5 * n), 16'(200 + 3 * n)});
    load(T_OUTPUT, 256, half);
    requests(256);
    send_pairs(256);
    wait_loops(2);

    add_pairs(words, 257);
    words.push_back(ESCAPE);
    words.push_back(header(OP_ABORT, 0, 0, 0));
    stream(words, LOOP_WAIT, complete);
    if (!complete) begin
      report($sformatf("%0d of %0d words taken", transfer_edge.size(), words.size()));
      return;
    end
    repeat (8) @(negedge clk);
    for (int i = 0; i < 3; i++)
      expect_play($sformatf("pair %0d of half 1, requested behind the ABORT", i), half[i]);

    // this STATUS queues behind the held pair and the ABORT
    reply(header(OP_STATUS, 0, 0, 0), 2, seen, HELD_LIMIT + REPLY_WAIT);
    wait_idle(word1);
    status(word1);
    if (word1[2:1] !== 2'b11 || word1[31:16] != 2)
      report($sformatf("after the ABORT: %s, expected abort, overrun and 2 loops", flags(word1)));
    $display("packet_order_abort: 3 requests behind the ABORT checked, then %s", flags(word1));
  endtask

  // RUN: RING LOAD ORDER
  // The ring is filled first, so that every word has a known value. A LOAD of the ring then comes
  // between two groups of pairs, and each ring word must hold the last word that the stream sent to it.
  task automatic run_ring_load_order();
    logic [31:0] fill [$];
    logic [31:0] pairs [$];
    logic [31:0] payload [$];
    logic [31:0] words [$];
    logic [31:0] expected [512];
    logic [31:0] seen [$];
    bit          complete;
    int          wrong = 0;

    add_pairs(fill, 512);
    load(T_RING, 0, fill);

    add_pairs(pairs, 113);
    add_pairs(payload, 239);
    for (int i = 0; i < 31; i++)
      words.push_back(pairs[i]);
    words.push_back(ESCAPE);
    words.push_back(header(OP_LOAD, T_RING, 333, 239));
    foreach (payload[i])
      words.push_back(payload[i]);
    for (int i = 31; i < 113; i++)
      words.push_back(pairs[i]);
    stream(words, REPLY_WAIT, complete);
    if (!complete) begin
      report($sformatf("%0d of %0d words taken", transfer_edge.size(), words.size()));
      return;
    end

    foreach (fill[i])
      expected[i] = fill[i];
    for (int i = 0; i < 31; i++)
      expected[i] = pairs[i];
    foreach (payload[i])
      expected[(333 + i) % 512] = payload[i];
    for (int i = 31; i < 113; i++)
      expected[i] = pairs[i];

    reply(header(OP_READBACK, T_RING, 0, 512), 512, seen);
    if (seen.size() != 512)
      return;
    for (int i = 0; i < 512; i++)
      if (seen[i] !== expected[i]) begin
        wrong++;
        if (wrong <= 8)
          report($sformatf("ring word %0d: expected %h, read back %h", i, expected[i], seen[i]));
      end
    if (wrong > 8)
      report($sformatf("%0d ring words wrong in all", wrong));
    $display("ring_load_order: 512 ring words checked against the stream order");
  endtask

  // RUN: RING LOAD READBACK
  // A READBACK straight behind the payload of a ring LOAD returns the words just loaded. The whole ring is
  // loaded and read back from its last loaded word, which is the one still on its way when the READBACK
  // arrives.
  task automatic run_ring_load_readback();
    logic [31:0] payload [$];
    logic [31:0] words [$];
    logic [31:0] seen [$];
    logic [31:0] head;
    bit          complete;
    int          wrong = 0;

    head = header(OP_READBACK, T_RING, 511, 512);
    add_pairs(words, 24);
    add_pairs(payload, 512);
    words.push_back(ESCAPE);
    words.push_back(header(OP_LOAD, T_RING, 0, 512));
    foreach (payload[i])
      words.push_back(payload[i]);
    words.push_back(ESCAPE);
    words.push_back(head);
    taken.delete();
    stream(words, REPLY_WAIT, complete);
    if (!complete) begin
      report($sformatf("%0d of %0d words taken", transfer_edge.size(), words.size()));
      return;
    end

    collect(head, 512, cycle, seen);
    for (int i = 0; i < seen.size(); i++)
      if (seen[i] !== payload[(511 + i) % 512]) begin
        wrong++;
        if (wrong <= 8)
          report($sformatf("ring word %0d: loaded %h, read back %h", (511 + i) % 512, payload[(511 + i) % 512],
                           seen[i]));
      end
    if (wrong > 8)
      report($sformatf("%0d ring words wrong in all", wrong));
    $display("ring_load_readback: 512 ring words read back behind their LOAD");
  endtask

  // RUN: SCALE PAIR
  // Half 1 holds small known pairs. A SET_SCALE payload is placed at each edge from two before to twelve
  // after a strobe, so the new scale lands on both sides of the next prefetch. The pair that request
  // plays may take either scale, but both of its channels must take the same one.
  localparam logic [15:0] SCALE_OLD  = 16'h0048;
  localparam logic [15:0] SCALE_NEW  = 16'h0010;
  localparam int          SCALE_LEAD = 4;

  task automatic run_scale_pair();
    logic [31:0] half [$];
    logic [31:0] played;
    longint      payload_edge;
    bit          payload_taken;
    int          pair = 0;

    start_loops(16'h0100);
    send_pairs(512);
    wait_loops(1);
    for (int n = 0; n < 256; n++)
      half.push_back({16'(-75 - n), 16'(77 + n)});
    load(T_OUTPUT, 256, half);
    set_scale(SCALE_OLD);
    for (int i = 0; i < 256; i++) begin
      request(played, 16);
      if (played !== 32'h0)
        report($sformatf("request %0d of half 0: expected zero, played %h", i, played));
    end

    for (int offset = -2; offset <= 12; offset++) begin
      logic [31:0] either_old;
      logic [31:0] either_new;

      packet(header(OP_SET_SCALE, 0, 0, 0));
      fork
        begin
          repeat (SCALE_LEAD) @(negedge clk);
          request(played, 16);
        end
        begin
          repeat (SCALE_LEAD + offset + 1) @(negedge clk);
          in_valid = 1'b1;
          in_data = {16'h0, SCALE_NEW};
          payload_taken = in_ready;
          payload_edge = cycle + 1;
          @(negedge clk);
          in_valid = 1'b0;
        end
      join
      if (!payload_taken || payload_edge - strobe_edge != offset) begin
        report($sformatf("SET_SCALE payload not taken at edge %s", edge_name(offset)));
        return;
      end
      if (played !== scaled(half[pair], SCALE_OLD))
        report($sformatf("payload at edge %s: pair %0d, fetched before it, played %h, expected %h",
                         edge_name(offset), pair, played, scaled(half[pair], SCALE_OLD)));

      request(played, 16);
      either_old = scaled(half[pair + 1], SCALE_OLD);
      either_new = scaled(half[pair + 1], SCALE_NEW);
      if (played !== either_old && played !== either_new)
        report($sformatf("payload at edge %s: pair %0d played %h, expected %h (scale %h) or %h (scale %h)",
                         edge_name(offset), pair + 1, played, either_old, SCALE_OLD, either_new, SCALE_NEW));

      expect_play($sformatf("payload at edge %s: pair %0d", edge_name(offset), pair + 2),
                  scaled(half[pair + 2], SCALE_NEW));
      set_scale(SCALE_OLD);
      repeat (24) @(negedge clk);
      expect_play($sformatf("pair %0d, fetched before the scale went back", pair + 3),
                  scaled(half[pair + 3], SCALE_NEW));
      pair += 4;
    end
    $display("scale_pair: SET_SCALE payload swept over 15 edges around a strobe, %0d pairs of half 1 checked", pair);
  endtask

  // RUN: IDLE PORT
  // Loop 1 targets half 0, which the port entered at frame end 0. Without requests it never leaves it,
  // so loop 1 waits. A waiting loop stops as at an overrun once the link has held a word that it has not
  // acted on for WAIT_STOP cycles without a drive request, so the held word and what follows it must pass
  // within HELD_LIMIT. The bench counts from the transfer of the first held word, a few cycles before it
  // is held. A drive request starts the count again, in the loop and in the in_ready watch alike.
  bit requests_on = 1'b0;
  bit ready_watch = 1'b0;
  int ready_low = 0;

  always @(negedge clk) begin
    if (!ready_watch || !rst_n || in_ready || drv_strobe)
      ready_low = 0;
    else begin
      ready_low++;
      if (ready_low == HELD_LIMIT + 1)
        report($sformatf("in_ready low for more than %0d cycles in a row", HELD_LIMIT));
    end
  end

  task automatic keep_requesting(input int shortest, input int longest);
    logic [31:0] played;
    while (requests_on)
      request(played, shortest + int'(random_word() % (longest - shortest + 1)));
  endtask

  // Requests far apart but each inside WAIT_STOP keep the waiting loop from stopping. After a few of them
  // a burst takes the port out of half 0 and into half 1, which holds known pairs.
  task automatic sparse_requests(input int first_held, input logic [31:0] half [$], output int waited);
    logic [31:0] played;

    while (transfer_edge.size() <= first_held)
      @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      request(played, i < SLOW_REQUESTS ? SLOW_SPACING : REQUEST_SPACING);
      if (played !== 32'h0)
        report($sformatf("request %0d of half 0: expected zero, played %h", i, played));
      if (i == SLOW_REQUESTS - 1) begin
        // The held pair and at most four words in the input buffer may have transferred.
        waited = int'(cycle - transfer_edge[first_held]);
        if (transfer_edge.size() > first_held + 5)
          report($sformatf("%0d words taken behind the first held pair within %0d cycles, with a request every %0d",
                           transfer_edge.size() - first_held - 1, waited, SLOW_SPACING));
      end
    end

    for (int i = 0; i < 3; i++)
      expect_play($sformatf("pair %0d of half 1, after loop 1 waited", i), half[i]);
  endtask

  task automatic run_idle_port(input string held);
    logic [31:0] words [$];
    logic [31:0] payload [$];
    logic [31:0] half [$];
    logic [31:0] seen [$];
    logic [31:0] word1;
    logic [15:0] loops;
    int          first_held;
    int          held_cycles;
    int          waited = 0;
    bit          complete;

    start_loops(16'h0100);
    ready_watch = 1'b1;
    send_pairs(512);
    // Requests 36 to 40 cycles apart take the port into half 1 about 10,000 cycles after frame end 0 and
    // keep it there past frame end 1, which comes one loop time (about 16,800 cycles) later.
    if (held == "strobes") begin
      requests_on = 1'b1;
      fork
        keep_requesting(36, 40);
      join_none
    end
    wait_loops(1);
    status(word1);
    loops = word1[31:16];
    if (held == "slow") begin
      for (int n = 0; n < 256; n++)
        half.push_back({16'(400 - 3 * n), 16'(-600 + 5 * n)});
      load(T_OUTPUT, 256, half);
    end

    add_pairs(words, 256);
    first_held = 256;
    case (held)
      "abort": begin
        add_pairs(words, 10);
        words.push_back(ESCAPE);
        words.push_back(header(OP_ABORT, 0, 0, 0));
      end
      "load": begin
        add_pairs(payload, 8);
        words.push_back(ESCAPE);
        words.push_back(header(OP_LOAD, T_REFERENCE, 40, 8));
        foreach (payload[i])
          words.push_back(payload[i]);
        first_held = 257;
      end
      default: begin
        add_pairs(words, 10);
        words.push_back(ESCAPE);
        words.push_back(header(OP_STATUS, 0, 0, 0));
      end
    endcase
    taken.delete();
    if (held == "slow")
      fork
        stream(words, HELD_BOUND, complete);
        sparse_requests(first_held, half, waited);
      join
    else
      stream(words, HELD_BOUND, complete);
    if (!complete) begin
      report($sformatf("%0d of %0d words taken, the last %0d cycles ago, with loop 1 waiting for half 0",
                       transfer_edge.size(), words.size(), cycle - transfer_edge[$]));
      return;
    end
    held_cycles = int'(transfer_edge[$] - transfer_edge[first_held]);

    if (held == "slow") begin
      collect(header(OP_STATUS, 0, 0, 0), 2, cycle, seen);
      if (seen.size() == 2 && (seen[0][2:0] !== 3'b001 || seen[0][4] !== 1'b1))
        report($sformatf("STATUS behind the held pairs reads %s, expected running and loop active only",
                         flags(seen[0])));
      wait_loops(loops + 1);
      status(word1);
      if (word1[2:0] !== 3'b001 || word1[31:16] != loops + 1)
        report($sformatf("after loop 1 with slow requests: %s, expected running only and %0d loops", flags(word1),
                         loops + 1));
      if (loop_cycles[15:0] < waited)
        report($sformatf("loop 1 took %0d cycles, less than the %0d it waited", loop_cycles[15:0], waited));
      $display("idle_port_slow: loop 1 waited %0d cycles with a request every %0d and committed in %0d cycles",
               waited, SLOW_SPACING, loop_cycles[15:0]);
      return;
    end

    if (held_cycles > HELD_LIMIT)
      report($sformatf("last word taken %0d cycles after the first held word, limit %0d", held_cycles, HELD_LIMIT));

    if (held == "strobes") begin
      collect(header(OP_STATUS, 0, 0, 0), 2, cycle, seen);
      if (seen.size() == 2 && seen[0][2:1] !== 2'b00)
        report($sformatf("STATUS behind frame end 1 with requests reads %s, expected no abort or overrun",
                         flags(seen[0])));
      wait_loops(loops + 1);
      requests_on = 1'b0;
      repeat (2 * 40) @(negedge clk);
      status(word1);
      if (word1[2:0] !== 3'b001 || word1[31:16] != loops + 1)
        report($sformatf("after loop 1 with requests: %s, expected running only and %0d loops", flags(word1),
                         loops + 1));
      $display("idle_port_strobes: loop 1 committed in %0d cycles, words taken %0d cycles after the first held pair",
               loop_cycles[15:0], held_cycles);
      return;
    end

    if (held == "status") begin
      collect(header(OP_STATUS, 0, 0, 0), 2, cycle, seen);
      if (seen.size() == 2 && seen[0][2:0] !== 3'b111)
        report($sformatf("STATUS behind the held pairs reads %s, expected running, abort and overrun",
                         flags(seen[0])));
    end

    if (held == "load") begin
      reply(header(OP_READBACK, T_REFERENCE, 40, 8), 8, seen);
      for (int i = 0; i < seen.size(); i++)
        if (seen[i] !== payload[i])
          report($sformatf("reference word %0d: loaded %h, read back %h", 40 + i, payload[i], seen[i]));
    end

    wait_idle(word1);
    status(word1);
    if (word1[2:0] !== 3'b111 || word1[31:16] != loops)
      report($sformatf("after the held %s: %s, expected running, abort and overrun and %0d loops", held,
                       flags(word1), loops));
    $display("idle_port %s: words taken %0d cycles after the first held word, then %s", held, held_cycles,
             flags(word1));
  endtask

  // PACED REQUESTS
  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Request n after frame end 0 plays pair n mod 256 of half 0 (zeros) for n below 256, then of half 1.
  int wrong_plays = 0;

  task automatic check_play(input int index, input logic [31:0] half [$], input int spacing);
    logic [31:0] played;
    logic [31:0] wanted;
    wanted = index < 256 ? 32'h0 : half[index - 256];
    request(played, spacing);
    if (played !== wanted) begin
      wrong_plays++;
      if (wrong_plays <= 8)
        report($sformatf("request %0d after frame end 0, pair %0d of half %0d: expected %h, played %h", index,
                         index % 256, index / 256, wanted, played));
    end
  endtask

  // RUN: SLOW REQUESTS
  // Pairs and drive requests come one a period, the requests MATCHED_LATE periods behind, so loop 1 waits
  // for half 0 with a held pair across several requests. Each interval is then a whole period and the wait
  // limit twice that, so the loop must commit. The pairs and requests ahead of the last MATCHED_LEAD periods
  // before frame end 1 go out fast to keep the run short, and no word is held until two slow requests have
  // set the limit.
  task automatic run_slow_requests();
    logic [31:0] half [$];
    logic [31:0] seen [$];
    logic [31:0] word1;
    longint      matched_begin;
    longint      frame_end_edge = 0;
    longint      freed_edge = 0;
    int          index = 0;
    int          waited;
    int          loop_1_cycles;

    start_loops(16'h0100);
    send_pairs(512);
    wait_loops(1);
    for (int n = 0; n < 256; n++)
      half.push_back({16'(800 - 3 * n), 16'(-900 + 7 * n)});
    load(T_OUTPUT, 256, half);

    // fast lead-in
    for (; index < 256 - MATCHED_LATE - MATCHED_LEAD; index++)
      check_play(index, half, REQUEST_SPACING);
    send_pairs(256 - MATCHED_LEAD);

    // matched periods
    matched_begin = cycle;
    taken.delete();
    fork
      for (int k = 1; k <= MATCHED_LEAD + MATCHED_LATE + 1; k++) begin
        wait_until(matched_begin + k * MATCHED_PERIOD);
        send(random_word());
        if (k == MATCHED_LEAD)
          frame_end_edge = cycle;
        if (k == MATCHED_LEAD + 1)
          packet(header(OP_STATUS, 0, 0, 0));
      end
      for (int j = 1; j <= MATCHED_LEAD + MATCHED_LATE + 2; j++) begin
        wait_until(matched_begin + j * MATCHED_PERIOD - MATCHED_PERIOD / 2);
        check_play(index, half, 16);
        if (index == 255)
          freed_edge = strobe_edge;
        index++;
      end
      begin
        collect(header(OP_STATUS, 0, 0, 0), 2, matched_begin, seen,
                (MATCHED_LEAD + MATCHED_LATE + 1) * MATCHED_PERIOD);
        if (seen.size() == 2 && (seen[0][2:0] !== 3'b001 || seen[0][4] !== 1'b1))
          report($sformatf("STATUS behind the first held pair reads %s, expected running and loop active only",
                           flags(seen[0])));
      end
    join
    waited = int'(freed_edge - frame_end_edge);

    // loop 1
    wait_loops(2);
    status(word1);
    if (word1[2:0] !== 3'b001 || word1[31:16] != 2)
      report($sformatf("after loop 1 with a request every %0d cycles: %s, expected running only and 2 loops",
                       MATCHED_PERIOD, flags(word1)));
    loop_1_cycles = loop_cycles[15:0];
    if (loop_1_cycles < (waited > 65535 ? 65535 : waited))
      report($sformatf("loop 1 took %0d cycles, less than the %0d it waited", loop_1_cycles, waited));

    // rest of half 1, then loop 2
    for (; index < 512; index++)
      check_play(index, half, REQUEST_SPACING);
    send_pairs(256 - MATCHED_LATE - 1);
    wait_loops(3);
    status(word1);
    if (word1[2:0] !== 3'b001 || word1[31:16] != 3)
      report($sformatf("after loop 2: %s, expected running only and 3 loops", flags(word1)));
    if (wrong_plays > 8)
      report($sformatf("%0d of %0d requests played wrong pairs in all", wrong_plays, index));
    $display("slow_requests: loop 1 waited %0d cycles with a pair and a request every %0d and reported %0d, %0d requests checked, then %s",
             waited, MATCHED_PERIOD, loop_1_cycles, index, flags(word1));
  endtask

  // RUN: SLOW THEN STOP
  // A few requests STOP_SPACING apart, then none, while loop 1 waits for half 0 with a held pair. The
  // wait limit is then twice the last interval. The stop is seen at the link, where the first word beyond
  // the held pair and the four in the input buffer is taken once stage 1 has read the held pair's frame
  // indices.
  task automatic run_slow_then_stop();
    logic [31:0] words [$];
    logic [31:0] empty [$];
    logic [31:0] word1;
    longint      requests_begin;
    longint      last_request = 0;
    longint      stop_gap;
    int          first_held = 256;
    bit          complete;

    start_loops(16'h0100);
    send_pairs(512);
    wait_loops(1);
    add_pairs(words, 256 + 12);

    // The pairs for frame end 1 follow the second request, so the limit set by the first, which has no
    // request before it, never decides.
    requests_begin = cycle;
    fork
      begin
        for (int i = 0; i < STOP_REQUESTS; i++) begin
          wait_until(requests_begin + i * STOP_SPACING);
          check_play(i, empty, 16);
        end
        last_request = strobe_edge;
      end
      begin
        wait_until(requests_begin + STOP_SPACING + STOP_SPACING / 4);
        stream(words, (STOP_REQUESTS + 2) * STOP_SPACING, complete);
      end
    join
    if (!complete) begin
      report($sformatf("%0d of %0d words taken, the last %0d cycles ago, with loop 1 waiting for half 0",
                       transfer_edge.size(), words.size(), cycle - transfer_edge[$]));
      return;
    end

    stop_gap = transfer_edge[first_held + 5] - last_request;
    if (stop_gap < 2 * STOP_SPACING || stop_gap > 2 * STOP_SPACING + STOP_MARGIN)
      report($sformatf("words behind the held pair taken %0d cycles after the last request, expected %0d to %0d",
                       stop_gap, 2 * STOP_SPACING, 2 * STOP_SPACING + STOP_MARGIN));

    wait_idle(word1);
    status(word1);
    if (word1[2:0] !== 3'b111 || word1[31:16] != 1)
      report($sformatf("after the stop: %s, expected running, abort and overrun and 1 loop", flags(word1)));
    $display("slow_then_stop: words behind the held pair taken %0d cycles after the last request, then %s",
             stop_gap, flags(word1));
  endtask

  // RUN: FIRST INTERVAL
  // The engine stays idle for IDLE_BEFORE_START cycles after reset, so running is 0 there. Loop 1 then
  // waits for half 0 with a held pair, and the first drive request since reset comes during that wait.
  // The interval that it closes counts only the cycles since START, so the wait limit is twice that.
  localparam int IDLE_BEFORE_START = 100000;
  localparam int FIRST_DELAY       = 1000;              // first held pair to the request
  localparam int FIRST_BOUND       = 100000;
  localparam int START_LATENCY     = 8;                 // START header to running, at most

  task automatic run_first_interval();
    logic [31:0] words [$];
    logic [31:0] seen [$];
    logic [31:0] word1;
    logic [31:0] played;
    longint      start_edge;
    longint      first_request = 0;
    longint      interval;
    longint      shortest_limit;
    longint      longest_limit;
    longint      stop_gap;
    longint      pass_gap;
    int          first_held = 256;
    bit          complete;

    // idle after reset
    repeat (IDLE_BEFORE_START) @(negedge clk);
    status(word1);
    if (word1[1:0] !== 2'b00)
      report($sformatf("before START: %s, expected not running", flags(word1)));

    start_loops(16'h0100);
    start_edge = cycle;
    send_pairs(512);
    wait_loops(1);

    // held pair and one request
    add_pairs(words, 256 + 10);
    words.push_back(ESCAPE);
    words.push_back(header(OP_STATUS, 0, 0, 0));
    taken.delete();
    fork
      stream(words, FIRST_BOUND, complete);
      begin
        while (transfer_edge.size() <= first_held)
          @(negedge clk);
        wait_until(transfer_edge[first_held] + FIRST_DELAY);
        request(played, 16);
        first_request = strobe_edge;
        if (played !== 32'h0)
          report($sformatf("first request, pair 0 of half 0: expected zero, played %h", played));
      end
    join

    // Running rises a few cycles after the START header transfers, so the bench knows the interval to
    // within START_LATENCY and takes the limit between the two bounds that gives.
    interval = first_request - start_edge;
    longest_limit = 2 * interval > WAIT_STOP ? 2 * interval : WAIT_STOP;
    shortest_limit = 2 * (interval - START_LATENCY) > WAIT_STOP ? 2 * (interval - START_LATENCY) : WAIT_STOP;
    if (2 * interval <= WAIT_STOP)
      report($sformatf("first request %0d cycles after START, too early to set a limit above %0d", interval,
                       WAIT_STOP));
    if (!complete) begin
      report($sformatf("%0d of %0d words taken %0d cycles after the first request, limit %0d", transfer_edge.size(),
                       words.size(), cycle - first_request, longest_limit));
      return;
    end

    // stop at the limit
    stop_gap = transfer_edge[first_held + 5] - first_request;
    pass_gap = transfer_edge[$] - first_request;
    if (stop_gap < shortest_limit)
      report($sformatf("words behind the held pair taken %0d cycles after the first request, before the limit of %0d",
                       stop_gap, shortest_limit));
    if (pass_gap > longest_limit + STOP_MARGIN)
      report($sformatf("last held word taken %0d cycles after the first request, limit %0d", pass_gap,
                       longest_limit + STOP_MARGIN));

    collect(header(OP_STATUS, 0, 0, 0), 2, cycle, seen);
    if (seen.size() == 2 && seen[0][2:0] !== 3'b111)
      report($sformatf("STATUS behind the held pairs reads %s, expected running, abort and overrun", flags(seen[0])));
    wait_idle(word1);
    status(word1);
    if (word1[2:0] !== 3'b111 || word1[31:16] != 1)
      report($sformatf("after the stop: %s, expected running, abort and overrun and 1 loop", flags(word1)));
    $display("first_interval: first request %0d cycles after START and %0d after reset, limit %0d to %0d, words behind the held pair taken %0d cycles after it, the last %0d, then %s",
             interval, first_request, shortest_limit, longest_limit, stop_gap, pass_gap, flags(word1));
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
      "packet_order": run_packet_order();
      "packet_order_abort": run_packet_order_abort();
      "ring_load_order": run_ring_load_order();
      "ring_load_readback": run_ring_load_readback();
      "scale_pair": run_scale_pair();
      "idle_port": run_idle_port("abort");
      "idle_port_status": run_idle_port("status");
      "idle_port_load": run_idle_port("load");
      "idle_port_strobes": run_idle_port("strobes");
      "idle_port_slow": run_idle_port("slow");
      "slow_requests": run_slow_requests();
      "slow_then_stop": run_slow_then_stop();
      "first_interval": run_first_interval();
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
