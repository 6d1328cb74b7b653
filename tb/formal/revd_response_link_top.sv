// Rev D's response link against rev C1's from reset, on the same inputs with scan off.
module revd_response_link_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [31:0] request_header,
  input  logic        seq_idle,
  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,
  input  logic        read_taken,
  input  logic        readback_data_valid,
  input  logic [31:0] readback_data,
  input  logic        rsp_ready
);

  localparam logic [2:0] REPLY_IDLE = 3'd0;   // code of the reply state in response_link

  // UNITS
  logic        revc1_request_ready;
  logic        revc1_readback_busy;
  logic        revc1_readback_start;
  logic [3:0]  revc1_readback_table;
  logic [8:0]  revc1_readback_addr;
  logic [9:0]  revc1_readback_count;
  logic        revc1_readback_room;
  logic        revc1_rsp_valid;
  logic [31:0] revc1_rsp_data;

  logic        revd_request_ready;
  logic        revd_readback_busy;
  logic        revd_readback_start;
  logic [3:0]  revd_readback_table;
  logic [8:0]  revd_readback_addr;
  logic [9:0]  revd_readback_count;
  logic        revd_readback_room;
  logic        revd_rsp_valid;
  logic [31:0] revd_rsp_data;

  response_link_revc1 u_revc1 (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .request_valid(request_valid), .request_header(request_header), .request_ready(revc1_request_ready),
    .seq_idle(seq_idle), .readback_busy(revc1_readback_busy),
    .status_word1(status_word1), .status_word2(status_word2),
    .readback_start(revc1_readback_start), .readback_table(revc1_readback_table),
    .readback_addr(revc1_readback_addr), .readback_count(revc1_readback_count),
    .readback_room(revc1_readback_room), .read_taken(read_taken),
    .readback_data_valid(readback_data_valid), .readback_data(readback_data),
    .rsp_valid(revc1_rsp_valid), .rsp_ready(rsp_ready), .rsp_data(revc1_rsp_data)
  );

  response_link_revd u_revd (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .request_valid(request_valid), .request_header(request_header), .request_ready(revd_request_ready),
    .seq_idle(seq_idle), .readback_busy(revd_readback_busy),
    .status_word1(status_word1), .status_word2(status_word2),
    .readback_start(revd_readback_start), .readback_table(revd_readback_table),
    .readback_addr(revd_readback_addr), .readback_count(revd_readback_count),
    .readback_room(revd_readback_room), .read_taken(read_taken),
    .readback_data_valid(readback_data_valid), .readback_data(readback_data),
    .rsp_valid(revd_rsp_valid), .rsp_ready(rsp_ready), .rsp_data(revd_rsp_data)
  );

  // RESET AND CREDIT
  // rst_n is low up to the first rising edge and free after it. The table engine returns a word only
  // against the credit that the room flag gave, so no readback word is pushed into a full FIFO (the
  // readback credit proof). Without this, rev C1 overwrites its oldest word while rev D still holds it in
  // the skid register.
  logic initial_cycle = 1'b1;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    reset_done <= !initial_cycle;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
    assume (!(u_revc1.push && u_revc1.fifo_full));
  end

  // COMPARED OUTPUTS
  // The fault task compares the response port alone and leaves out the lemmas, so that it fails where a
  // lost word leaves the unit. The room flag counts the skid word and would show the loss a few cycles
  // earlier.
  always_comb begin
    assert (revd_rsp_valid == revc1_rsp_valid);
    assert (revd_rsp_data == revc1_rsp_data);
`ifndef RESPONSE_ONLY
    assert (revd_request_ready == revc1_request_ready);
    assert (revd_readback_busy == revc1_readback_busy);
    assert (revd_readback_start == revc1_readback_start);
    assert (revd_readback_table == revc1_readback_table);
    assert (revd_readback_addr == revc1_readback_addr);
    assert (revd_readback_count == revc1_readback_count);
    assert (revd_readback_room == revc1_readback_room);
`endif
  end

  // INDUCTION LEMMAS
  // Rev D's FIFO count and skid flag add up to rev C1's count, its read pointer runs one ahead while the
  // skid register holds rev C1's oldest word, and the rest of the state is equal. They hold from the
  // second rising edge, once every gate's latch has opened after reset. Each is proved like the outputs.
`ifndef RESPONSE_ONLY
  logic [2:0] revc1_read_pointer;
  logic [3:0] revc1_count;

  assign revc1_read_pointer = u_revc1.read_pointer;
  assign revc1_count = u_revc1.fifo_count;

  always_comb begin
    if (initial_cycle) begin
      assert (!reset_done);
    end
    if (!initial_cycle && !reset_done) begin
      assert (u_revc1.state == REPLY_IDLE && u_revd.state == REPLY_IDLE);
      assert (u_revc1.fifo_count == 4'd0 && u_revd.fifo_count == 4'd0 && !u_revd.skid_valid);
      assert (u_revc1.write_pointer == 3'd0 && u_revd.write_pointer == 3'd0);
      assert (u_revc1.read_pointer == 3'd0 && u_revd.read_pointer == 3'd0);
      assert (u_revc1.outstanding == 4'd0 && u_revd.outstanding == 4'd0);
      assert (u_revc1.remaining == 10'd0 && u_revd.remaining == 10'd0);
      assert (u_revc1.header == 32'd0 && u_revd.header == 32'd0);
      assert (u_revc1.word1 == 32'd0 && u_revd.word1 == 32'd0);
      assert (u_revc1.word2 == 32'd0 && u_revd.word2 == 32'd0);
    end
  end

  always_comb begin
    if (reset_done) begin
      assert (revc1_count <= 4'd8);
      assert (u_revc1.write_pointer == revc1_read_pointer + revc1_count[2:0]);
      assert ({1'b0, revc1_count} == {1'b0, u_revd.fifo_count} + {4'd0, u_revd.skid_valid});
      assert (revc1_read_pointer + {2'd0, u_revd.skid_valid} == u_revd.read_pointer);
      assert (u_revd.write_pointer == u_revc1.write_pointer);
      if (u_revd.skid_valid) begin
        assert (u_revd.rsp_valid);
        assert (u_revd.skid_data == u_revc1.fifo_word[revc1_read_pointer]);
      end

      assert (u_revd.state == u_revc1.state);
      assert (u_revd.header == u_revc1.header);
      assert (u_revd.word1 == u_revc1.word1);
      assert (u_revd.word2 == u_revc1.word2);
      assert (u_revd.remaining == u_revc1.remaining);
      assert (u_revd.outstanding == u_revc1.outstanding);

      assert (u_revd.u_response_data_gate.u_gate.enable_latched
              == u_revc1.u_response_data_gate.u_gate.enable_latched);
      assert (u_revd.u_reply_gate.u_gate.enable_latched == u_revc1.u_reply_gate.u_gate.enable_latched);
      assert (u_revd.u_remaining_gate.u_gate.enable_latched == u_revc1.u_remaining_gate.u_gate.enable_latched);
      assert (u_revd.u_readback_gate.u_gate.enable_latched == u_revc1.u_readback_gate.u_gate.enable_latched);
    end
  end

  // Words that rev C1 still holds, from its oldest on, are equal on both sides.
  // FREE_WORD_LOAD proves a mutant of rev D in which word 3 loads whenever the write pointer stands on it,
  // with or without a push. Word 3's gate enable is then not compared, and rev D's words are compared from
  // the first that its read pointer has not passed, since the word that the skid register holds may be
  // overwritten in its FIFO slot. Every output comparison stays.
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic [2:0] age;
    logic [2:0] first_age;

    assign age = 3'(i) - revc1_read_pointer;
`ifdef FREE_WORD_LOAD
    assign first_age = {2'd0, u_revd.skid_valid};
    localparam bit COMPARE_ENABLE = i != 3;
`else
    assign first_age = 3'd0;
    localparam bit COMPARE_ENABLE = 1'b1;
`endif

    always_comb begin
      if (reset_done) begin
        if (COMPARE_ENABLE) begin
          assert (u_revd.g_fifo_word[i].u_fifo_word_gate.u_gate.enable_latched
                  == u_revc1.g_fifo_word[i].u_fifo_word_gate.u_gate.enable_latched);
        end
        if ({1'b0, age} < revc1_count && age >= first_age) begin
          assert (u_revd.fifo_word[i] == u_revc1.fifo_word[i]);
        end
      end
    end
  end

  // REACHED STATES
  always_comb begin
    if (reset_done) begin
      cover (u_revd.skid_valid && rsp_ready && u_revd.fifo_count == 4'd2);
      cover (u_revd.skid_valid && u_revd.fifo_count == 4'd7);
    end
  end
`endif

endmodule
