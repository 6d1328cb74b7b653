// Framer that writes sample pairs into the ring and marks frame ends.
module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        running,
  input  logic        start,

  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,

  output logic        ring_req,
  output logic        ring_we,
  output logic [8:0]  ring_addr,
  output logic [31:0] ring_wdata,
  output logic [3:0]  ring_wmask,
  input  logic        ring_gnt,

  output logic        frame_end,
  output logic [8:0]  frame_base,
  input  logic        loop_start,
  input  logic        frame_skip,
  input  logic [8:0]  stage1_progress,
  input  logic        stage1_done,

  output logic [8:0]  write_pointer,
  output logic        answer_pending,
  output logic        guard_active
);

  logic       gated_clk;
  logic       clock_enable;
  logic       permit;
  logic       stage1_clear;
  logic       stage1_reset_seen;
  logic       progress_stale;         // progress still shows the previous loop
  logic       accept;
  logic       last_pair;
  logic [8:0] pair_count;             // pairs since START, 0..511
  logic [8:0] frame_index;            // pairs since the last frame end
  logic [8:0] frame_index_next;
  logic       answer_pending_next;
  logic       guard_active_next;
  logic       progress_stale_next;

  // CLOCK GATE
  assign clock_enable = (sample_valid & permit) | start | loop_start | frame_skip | frame_end | progress_stale;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RING GUARD
  // Progress from the previous loop may still read 256 for a few cycles after loop_start, so the guard
  // blocks until the transform engine has visibly restarted stage 1.
  // The permit is registered from the next state of the guard, so the ring request starts at a flop.
  // It sees progress one cycle late, which can only hold a pair back, because progress falls only
  // while a pending answer or progress_stale already blocks the ring.
  assign stage1_reset_seen = ~stage1_done & ~stage1_progress[8];
  assign stage1_clear      = stage1_done | stage1_progress[8] | (stage1_progress > frame_index_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit <= 1'b1;
    end else begin
      permit <= ~answer_pending_next & (~guard_active_next | (~progress_stale_next & stage1_clear));
    end
  end

  // RING WRITE
  assign ring_req     = sample_valid & permit;
  assign ring_we      = ring_req;
  assign ring_addr    = write_pointer;
  assign ring_wdata   = sample_data;
  assign ring_wmask   = 4'hf;
  assign sample_ready = permit & ring_gnt;
  assign accept       = sample_valid & sample_ready;
  assign last_pair    = running & ~start & (pair_count == 9'd511);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (accept) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // PAIR COUNT AND FRAME END
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count  <= 9'd0;
      frame_index <= 9'd0;
      frame_end   <= 1'b0;
      frame_base  <= 9'd0;
    end else begin
      frame_end <= accept & last_pair;

      if (start) begin
        pair_count <= 9'd0;
      end else if (accept && running) begin
        if (last_pair) begin
          pair_count <= 9'd256;
        end else begin
          pair_count <= pair_count + 9'd1;
        end
      end

      frame_index <= frame_index_next;

      if (accept && last_pair) begin
        frame_base <= write_pointer + 9'd1;
      end
    end
  end

  always_comb begin
    frame_index_next = frame_index;
    if (start || (accept && last_pair)) begin
      frame_index_next = 9'd0;
    end else if (accept && frame_index != 9'd256) begin
      frame_index_next = frame_index + 9'd1;
    end
  end

  // SEQUENCER ANSWER
  // A loop start in the same cycle as START keeps the guard, because losing it could overwrite the frame.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      guard_active   <= 1'b0;
      progress_stale <= 1'b0;
    end else begin
      answer_pending <= answer_pending_next;
      guard_active   <= guard_active_next;
      progress_stale <= progress_stale_next;
    end
  end

  always_comb begin
    answer_pending_next = answer_pending;
    if (accept && last_pair) begin
      answer_pending_next = 1'b1;
    end else if (start || loop_start || frame_skip) begin
      answer_pending_next = 1'b0;
    end

    guard_active_next = guard_active;
    if (loop_start) begin
      guard_active_next = 1'b1;
    end else if (start || frame_skip) begin
      guard_active_next = 1'b0;
    end

    progress_stale_next = progress_stale;
    if (loop_start) begin
      progress_stale_next = 1'b1;
    end else if (start || frame_skip || stage1_reset_seen) begin
      progress_stale_next = 1'b0;
    end
  end

endmodule
