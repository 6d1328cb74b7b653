// Loop phase control, run and abort flags, and loop cycle statistics.
module loop_sequencer
  import psd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  input  logic        abort_pulse,
  output logic        start_pulse,

  input  logic        frame_end,
  input  logic [8:0]  frame_base,
  output logic        loop_start,
  output logic        frame_skip,

  output logic        start_stage0,
  output logic        start_tail,
  output logic [8:0]  stage0_base,
  output logic        start_forward,
  output logic        start_spectral,
  output logic        start_synth,
  output logic        start_inverse,
  output logic        start_overlap,
  input  logic        stage0_done,
  input  logic        tail_done,
  input  logic        forward_done,
  input  logic        spectral_done,
  input  logic        synth_done,
  input  logic        inverse_done,
  input  logic        overlap_done,
  input  logic        commit,
  output logic        stage0_finished,

  output logic        target_half,

  output logic        running,
  output logic        abort_latched,
  output logic        overrun,
  output logic        seq_idle,
  output logic        phase_tail_stage1,
  output logic        phase_forward,
  output logic        phase_spectral,
  output logic        phase_synth,
  output logic        phase_inverse,
  output logic        phase_overlap,

  output logic [15:0] loop_count,
  output logic [15:0] last_cycles,
  output logic [15:0] max_cycles
);

  // PHASE CONTROL
  phase_t phase;
  logic   stage0_seen;     // stage 0 finished in this loop
  logic   tail_seen;
  logic   stopping;
  logic   phase_end;
  logic   start_now;
  phase_t phase_next;

  assign stopping = abort_latched | abort_pulse | (frame_end & ~seq_idle);
  assign start_now = start_request & ~start_pulse & seq_idle;
  assign stage0_finished = stage0_seen;

  always_comb begin
    phase_end = 1'b0;
    phase_next = phase;
    case (phase)
      PHASE_TAIL_STAGE1: begin
        phase_end = (stage0_seen | stage0_done) & (tail_seen | tail_done);
        phase_next = PHASE_FORWARD;
      end
      PHASE_FORWARD: begin
        phase_end = forward_done;
        phase_next = PHASE_SPECTRAL;
      end
      PHASE_SPECTRAL: begin
        phase_end = spectral_done;
        phase_next = PHASE_SYNTH;
      end
      PHASE_SYNTH: begin
        phase_end = synth_done;
        phase_next = PHASE_INVERSE;
      end
      PHASE_INVERSE: begin
        phase_end = inverse_done;
        phase_next = PHASE_OVERLAP;
      end
      PHASE_OVERLAP: begin
        phase_end = overlap_done;
        phase_next = PHASE_IDLE;
      end
      default: begin
        phase_end = 1'b0;
        phase_next = PHASE_IDLE;
      end
    endcase
    if (stopping) begin
      phase_next = PHASE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      seq_idle <= 1'b1;
      phase_tail_stage1 <= 1'b0;
      phase_forward <= 1'b0;
      phase_spectral <= 1'b0;
      phase_synth <= 1'b0;
      phase_inverse <= 1'b0;
      phase_overlap <= 1'b0;
      stage0_seen <= 1'b0;
      tail_seen <= 1'b0;
      stage0_base <= 9'd0;
      start_stage0 <= 1'b0;
      start_tail <= 1'b0;
      start_forward <= 1'b0;
      start_spectral <= 1'b0;
      start_synth <= 1'b0;
      start_inverse <= 1'b0;
      start_overlap <= 1'b0;
      loop_start <= 1'b0;
      frame_skip <= 1'b0;
    end else begin
      start_stage0 <= 1'b0;
      start_tail <= 1'b0;
      start_forward <= 1'b0;
      start_spectral <= 1'b0;
      start_synth <= 1'b0;
      start_inverse <= 1'b0;
      start_overlap <= 1'b0;
      loop_start <= 1'b0;
      frame_skip <= 1'b0;

      if (stage0_done) begin
        stage0_seen <= 1'b1;
      end
      if (tail_done) begin
        tail_seen <= 1'b1;
      end

      // A frame end in the cycle of the start pulse counts pairs from before
      // START, so it is skipped.
      if (frame_end) begin
        if (seq_idle && running && !abort_latched && !abort_pulse && !start_now && !start_pulse) begin
          loop_start <= 1'b1;
          start_stage0 <= 1'b1;
          start_tail <= 1'b1;
          stage0_base <= frame_base;
          stage0_seen <= 1'b0;
          tail_seen <= 1'b0;
          phase <= PHASE_TAIL_STAGE1;
          seq_idle <= 1'b0;
          phase_tail_stage1 <= 1'b1;
        end else begin
          frame_skip <= 1'b1;
        end
      end

      // Phase boundary
      if (!seq_idle && phase_end) begin
        phase <= phase_next;
        seq_idle <= phase_next == PHASE_IDLE;
        phase_tail_stage1 <= 1'b0;
        phase_forward <= phase_next == PHASE_FORWARD;
        phase_spectral <= phase_next == PHASE_SPECTRAL;
        phase_synth <= phase_next == PHASE_SYNTH;
        phase_inverse <= phase_next == PHASE_INVERSE;
        phase_overlap <= phase_next == PHASE_OVERLAP;
        start_forward <= phase_next == PHASE_FORWARD;
        start_spectral <= phase_next == PHASE_SPECTRAL;
        start_synth <= phase_next == PHASE_SYNTH;
        start_inverse <= phase_next == PHASE_INVERSE;
        start_overlap <= phase_next == PHASE_OVERLAP;
      end
    end
  end

  // RUN AND ABORT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      running <= 1'b0;
      abort_latched <= 1'b0;
      overrun <= 1'b0;
    end else begin
      start_pulse <= start_now;
      if (start_now) begin
        running <= 1'b1;
        abort_latched <= 1'b0;
        overrun <= 1'b0;
      end else begin
        if (abort_pulse) begin
          abort_latched <= 1'b1;
        end
        if (frame_end && !seq_idle) begin
          overrun <= 1'b1;
          abort_latched <= 1'b1;
        end
      end
    end
  end

  // TARGET HALF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_half <= 1'b1;
      loop_count <= 16'd0;
    end else begin
      if (start_now) begin
        target_half <= 1'b1;
      end else if (commit) begin
        target_half <= ~target_half;
      end
      if (commit) begin
        loop_count <= loop_count + 16'd1;
      end
    end
  end

  // LOOP CYCLES
  logic [15:0] cycle_count;
  logic [15:0] cycles_at_commit;

  assign cycles_at_commit = (cycle_count == 16'hFFFF) ? 16'hFFFF : cycle_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      last_cycles <= 16'd0;
      max_cycles <= 16'd0;
    end else begin
      if (loop_start) begin
        cycle_count <= 16'd2;
      end else if (!seq_idle && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (start_now) begin
        max_cycles <= 16'd0;
      end else if (commit) begin
        last_cycles <= cycles_at_commit;
        if (cycles_at_commit > max_cycles) begin
          max_cycles <= cycles_at_commit;
        end
      end
    end
  end

endmodule
