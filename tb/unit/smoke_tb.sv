`timescale 1ns / 1ps

module smoke_tb;

  localparam real PERIOD_NS = 13.333;
  localparam int PAIR_SPACING = 72;
  localparam logic [31:0] ESCAPE = 32'h8000_8000;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'd0;
  logic        drv_strobe = 1'b0;
  logic [31:0] drv_data;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [31:0] rsp_data;

  logic [31:0] replies [$];
  int          errors = 0;
  int          cycle = 0;

  psd_engine dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .drv_strobe(drv_strobe),
    .drv_data  (drv_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REPLY MONITOR
  always @(negedge clk) begin
    if (rsp_valid && rsp_ready) begin
      replies.push_back(rsp_data);
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 200000);
    $display("SMOKE FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  function automatic logic [31:0] header(input logic [2:0] opcode, input logic [3:0] table_id,
                                         input logic [8:0] address, input logic [9:0] count);
    return {6'b101101, opcode, table_id, address, count};
  endfunction

  // Words are presented at the falling edge and move at the next rising
  // edge once in_ready is seen high.
  task automatic send_word(input logic [31:0] word);
    in_valid = 1'b1;
    in_data = word;
    while (!in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [31:0] head, input logic [31:0] payload [$]);
    send_word(ESCAPE);
    send_word(head);
    foreach (payload[i]) begin
      send_word(payload[i]);
    end
  endtask

  task automatic wait_replies(input int count);
    int waited;
    waited = 0;
    while (replies.size() < count && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (replies.size() < count) begin
      $display("SMOKE FAIL only %0d of %0d reply words", replies.size(), count);
      errors++;
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] expected);
    logic [31:0] actual;
    actual = replies.pop_front();
    if (actual !== expected) begin
      $display("SMOKE FAIL %s: got %08h, expected %08h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic read_status(output logic [31:0] word1, output logic [31:0] word2);
    logic [31:0] none [$];
    send_packet(header(3'd7, 4'd0, 9'd0, 10'd0), none);
    wait_replies(3);
    expect_word("status echo", header(3'd7, 4'd0, 9'd0, 10'd0));
    word1 = replies.pop_front();
    word2 = replies.pop_front();
  endtask

  // Each pair is followed by one drive strobe, so the output halves are
  // played at the sample rate.
  task automatic send_pairs(input int count, input int spacing);
    int started;
    for (int n = 0; n < count; n++) begin
      started = cycle;
      send_word({16'(n * 3), 16'(n * 5 + 1)} ^ 32'h0001_0000);
      if (spacing > 0) begin
        drv_strobe = 1'b1;
        repeat (2) @(negedge clk);
        drv_strobe = 1'b0;
        while (cycle - started < spacing) begin
          @(negedge clk);
        end
      end
    end
  endtask

  initial begin
    logic [31:0] none [$];
    logic [31:0] coef_words [$];
    logic [31:0] zero_words [$];
    logic [31:0] word1;
    logic [31:0] word2;

    // RESET
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // STATUS AFTER RESET
    read_status(word1, word2);
    if (word1 !== 32'd0 || word2 !== 32'd0) begin
      $display("SMOKE FAIL status after reset %08h %08h", word1, word2);
      errors++;
    end

    // LOAD AND READBACK
    coef_words = '{32'h1234_5678, 32'hDEAD_BEEF, 32'h0000_FFFF, 32'h8000_8000};
    zero_words = '{32'd0, 32'd0, 32'd0, 32'd0};
    send_packet(header(3'd1, 4'd2, 9'd510, 10'd4), coef_words);
    send_packet(header(3'd2, 4'd2, 9'd510, 10'd4), none);
    wait_replies(5);
    expect_word("readback echo", header(3'd2, 4'd2, 9'd510, 10'd4));
    foreach (coef_words[i]) begin
      expect_word($sformatf("coef word %0d", i), coef_words[i]);
    end
    send_packet(header(3'd1, 4'd2, 9'd510, 10'd4), zero_words);

    // TWO LOOPS
    send_packet(header(3'd5, 4'd0, 9'd0, 10'd0), none);
    send_pairs(512, 0);
    send_pairs(300, PAIR_SPACING);
    repeat (20000) @(negedge clk);

    read_status(word1, word2);
    $display("SMOKE status word1 %08h word2 %08h at cycle %0d", word1, word2, cycle);
    if (word1[31:16] != 16'd2) begin
      $display("SMOKE FAIL committed loops %0d, expected 2", word1[31:16]);
      errors++;
    end
    if (word1[3:0] != 4'b0001) begin
      $display("SMOKE FAIL flags %b, expected running only", word1[3:0]);
      errors++;
    end
    if (word2[15:0] == 16'd0 || word2[15:0] >= 16'd20000 || word2[31:16] >= 16'd20000) begin
      $display("SMOKE FAIL loop cycles last %0d max %0d", word2[15:0], word2[31:16]);
      errors++;
    end
    $display("FIGURE loop_cycles %0d", word2[31:16]);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
