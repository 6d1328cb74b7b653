// Drive synthesizer for the tail move, random-phase synthesis and overlap-add.
module drive_synth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort_active,

  input  logic        start_tail,
  input  logic        tail_half,
  output logic        tail_done,
  output logic [8:0]  tail_progress,
  input  logic        start_synth,
  output logic        synth_done,
  input  logic        start_overlap,
  input  logic        overlap_half,
  output logic        overlap_done,
  output logic        commit,
  output logic        commit_half,
  output logic        tail_written,
  input  logic [1:0]  half_free,

  output logic        tr0_en,
  output logic        tr0_we,
  output logic [8:0]  tr0_addr,
  output logic [31:0] tr0_wdata,
  output logic [3:0]  tr0_wmask,
  input  logic [31:0] tr0_rdata,
  output logic        tr1_en,
  output logic [8:0]  tr1_addr,
  input  logic [31:0] tr1_rdata,
  output logic        coef_en,
  output logic [8:0]  coef_addr,
  input  logic [31:0] coef_rdata,
  output logic        factor_en,
  output logic [8:0]  factor_addr,
  input  logic [31:0] factor_rdata,

  output logic        out_req,
  output logic        out_we,
  output logic [8:0]  out_addr,
  output logic [31:0] out_wdata,
  output logic [3:0]  out_wmask,
  input  logic        out_claim,          // the drive port may read the output RAM in the next cycle
  input  logic [31:0] out_rdata
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_TAIL,
    MODE_SYNTH,
    MODE_OVERLAP
  } mode_t;

  function automatic logic [31:0] xorshift_step(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bit_reverse[i] = value[8 - i];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7fff;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] negate16(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  function automatic logic signed [35:0] round15(input logic signed [35:0] value);
    return (value + 36'sd16384) >>> 15;
  endfunction

  function automatic logic signed [35:0] round16(input logic signed [32:0] value);
    return 36'(value + 33'sd32768) >>> 16;
  endfunction

  // FREE-CLOCK CONTROL
  logic gated_clk;
  logic clock_enable;
  logic busy;
  logic finish_tail;
  logic finish_synth;
  logic finish_overlap;

  assign clock_enable = busy | start_tail | start_synth | start_overlap | start;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      tail_done    <= 1'b0;
      synth_done   <= 1'b0;
      overlap_done <= 1'b0;
      commit       <= 1'b0;
      tail_written <= 1'b0;
    end else begin
      busy         <= start_tail | start_synth | start_overlap |
                      (busy & ~(finish_tail | finish_synth | finish_overlap));
      tail_done    <= finish_tail;
      synth_done   <= finish_synth;
      overlap_done <= finish_overlap;
      commit       <= finish_overlap & ~abort_active;

      if (start || abort_active) begin
        tail_written <= 1'b0;
      end else if (finish_overlap) begin
        tail_written <= 1'b1;
      end
    end
  end

  // MODE AND COUNTERS
  mode_t       mode;
  logic        target_half;
  logic        tail_copy;
  logic        tail_go;
  logic [8:0]  issue_count;           // tail reads, synthesis bins or overlap reads
  logic [8:0]  write_count;           // output writes or synthesis bins written
  logic [8:0]  tail_count;            // overlap tail writes into the transform
  logic        issue_phase;
  logic [2:0]  outstanding;
  logic [31:0] xorshift;

  logic        tail_read;
  logic        out_write;
  logic        overlap_read;
  logic        overlap_try;
  logic        synth_issue;
  logic        synth_write;
  logic        tail_write;

  logic [7:0]  read_shift;            // bit i: a read step was decided i + 1 cycles ago
  logic [10:0] synth_shift;           // bit i: a bin was decided i + 1 cycles ago
  logic [3:0]  negate_first_shift;
  logic [3:0]  negate_second_shift;

  logic [31:0] fifo_data [4];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [31:0] fifo_push_data;

  assign commit_half   = target_half;

  // TAIL MOVE
  assign tail_read = (mode == MODE_TAIL) & tail_go & tail_copy & ~issue_count[8] & (outstanding < 3'd4);

  // REQUEST DECISIONS
  // Every RAM request is decided one cycle before it leaves the unit from a register. The drive port
  // announces its reads one cycle ahead, so an output request is only decided for a cycle that the
  // port leaves free and is never refused.
  logic        output_free;
  logic        out_req_next;
  logic        out_we_next;
  logic [8:0]  out_addr_next;
  logic [31:0] out_wdata_next;
  logic        tr0_en_next;
  logic        tr0_we_next;
  logic [8:0]  tr0_addr_next;
  logic [31:0] tr0_wdata_next;
  logic        tr1_en_next;
  logic [8:0]  tr1_addr_next;
  logic        coef_en_next;
  logic [8:0]  coef_addr_next;
  logic        factor_en_next;
  logic [8:0]  factor_addr_next;

  assign output_free = ~out_claim;

  // OVERLAP READ STEP
  // A read step needs the output port, so it waits while a result is queued and skips the cycle after
  // another step (second taper read) and the cycle of a tail write (transform port 0).
  assign overlap_try  = (mode == MODE_OVERLAP) & ~issue_count[8] & (outstanding < 3'd4) &
                        (fifo_count == 3'd0) & ~read_shift[0] & ~read_shift[7];
  assign overlap_read = overlap_try & output_free;
  assign tail_write   = (mode == MODE_OVERLAP) & read_shift[7];

  // OUTPUT REQUESTS
  always_comb begin
    out_req_next   = 1'b0;
    out_we_next    = 1'b0;
    out_addr_next  = {target_half, write_count[7:0]};
    out_wdata_next = fifo_data[fifo_read_pointer];

    if (mode == MODE_TAIL && tail_go) begin
      if (tail_copy) begin
        out_req_next = (fifo_count != 3'd0);
      end else begin
        out_req_next   = ~write_count[8];
        out_wdata_next = 32'h0;
      end
      out_we_next = out_req_next;
    end else if (mode == MODE_OVERLAP) begin
      if (fifo_count != 3'd0) begin
        out_req_next = 1'b1;
        out_we_next  = 1'b1;
      end else if (overlap_try) begin
        out_req_next  = 1'b1;
        out_addr_next = {target_half, issue_count[7:0]};
      end
    end
  end

  assign out_write = out_req_next & out_we_next & output_free;
  assign fifo_pop  = out_write & (mode == MODE_OVERLAP || tail_copy);

  // SYNTHESIS ISSUE
  assign synth_issue = (mode == MODE_SYNTH) & ~issue_phase & (issue_count != 9'd256);
  assign synth_write = (mode == MODE_SYNTH) & synth_shift[9];

  // TRANSFORM, COEF AND FACTOR REQUESTS
  logic [15:0] synthesis_word_real_a;
  logic [15:0] synthesis_word_imag_a;
  logic [15:0] synthesis_word_real_b;
  logic [15:0] synthesis_word_imag_b;
  logic [31:0] overlap_tail_word;
  logic [6:0]  previous_pair;

  assign previous_pair = issue_count[7:1] - {6'd0, ~issue_count[0]};

  always_comb begin
    tr0_en_next      = 1'b0;
    tr0_we_next      = 1'b0;
    tr0_addr_next    = 9'd0;
    tr0_wdata_next   = 32'h0;
    tr1_en_next      = 1'b0;
    tr1_addr_next    = {1'b1, issue_count[7:0]};
    coef_en_next     = 1'b0;
    coef_addr_next   = 9'd0;
    factor_en_next   = 1'b0;
    factor_addr_next = {issue_phase, issue_count[7:0]};

    case (mode)
      MODE_TAIL: begin
        tr1_en_next = tail_read;
      end

      MODE_SYNTH: begin
        // Words 0 and 1 are cleared while the first bin is still in the pipeline.
        if (issue_count == 9'd1) begin
          tr0_en_next   = 1'b1;
          tr0_we_next   = 1'b1;
          tr0_addr_next = {8'd0, issue_phase};
        end else if (synth_write) begin
          tr0_en_next    = 1'b1;
          tr0_we_next    = 1'b1;
          tr0_addr_next  = bit_reverse(write_count);
          tr0_wdata_next = {synthesis_word_imag_a, synthesis_word_real_a};
        end else if (synth_shift[10]) begin
          tr0_en_next    = 1'b1;
          tr0_we_next    = 1'b1;
          tr0_addr_next  = bit_reverse(9'd0 - write_count);
          tr0_wdata_next = {synthesis_word_imag_b, synthesis_word_real_b};
        end

        coef_en_next     = (issue_count != 9'd256);
        coef_addr_next   = {1'b1, issue_phase ? xorshift[21:14] : xorshift[30:23]};
        factor_en_next   = coef_en_next;
      end

      MODE_OVERLAP: begin
        if (tail_write) begin
          tr0_en_next    = 1'b1;
          tr0_we_next    = 1'b1;
          tr0_addr_next  = {1'b1, tail_count[7:0]};
          tr0_wdata_next = overlap_tail_word;
        end else if (overlap_read) begin
          tr0_en_next   = 1'b1;
          tr0_addr_next = {1'b1, issue_count[7:0]};
        end

        tr1_en_next   = overlap_read;
        tr1_addr_next = {1'b0, issue_count[7:0]};

        if (overlap_read) begin
          coef_en_next   = 1'b1;
          coef_addr_next = {2'b01, issue_count[7:1]};
        end else if (read_shift[0]) begin
          coef_en_next   = 1'b1;
          coef_addr_next = {2'b01, ~previous_pair};
        end
      end

      default: begin
      end
    endcase
  end

  // TAIL PROGRESS
  // Reads leave the unit one cycle after issue_count counts them, so the progress seen by stage 0 is
  // issue_count one cycle late, and it takes its new start value in the cycle after start_tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_progress <= 9'd0;
    end else if (start_tail) begin
      tail_progress <= tail_written ? 9'd0 : 9'd256;
    end else begin
      tail_progress <= issue_count;
    end
  end

  // REQUEST REGISTERS
  // Enables sit on the free clock, so they drop after the gated clock has stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_req   <= 1'b0;
      out_we    <= 1'b0;
      tr0_en    <= 1'b0;
      tr0_we    <= 1'b0;
      tr1_en    <= 1'b0;
      coef_en   <= 1'b0;
      factor_en <= 1'b0;
    end else begin
      out_req   <= out_req_next & output_free;
      out_we    <= out_we_next & output_free;
      tr0_en    <= tr0_en_next;
      tr0_we    <= tr0_we_next;
      tr1_en    <= tr1_en_next;
      coef_en   <= coef_en_next;
      factor_en <= factor_en_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_req_next) begin
      out_addr  <= out_addr_next;
      out_wdata <= out_wdata_next;
    end
    if (tr0_en_next) begin
      tr0_addr  <= tr0_addr_next;
      tr0_wdata <= tr0_wdata_next;
    end
    if (tr1_en_next) begin
      tr1_addr <= tr1_addr_next;
    end
    if (coef_en_next) begin
      coef_addr <= coef_addr_next;
    end
    if (factor_en_next) begin
      factor_addr <= factor_addr_next;
    end
  end

  assign out_wmask = 4'hf;
  assign tr0_wmask = 4'hf;

  // FINISH CONDITIONS
  assign finish_tail    = (mode == MODE_TAIL) & out_write & (write_count == 9'd255);
  assign finish_synth   = (mode == MODE_SYNTH) & synth_shift[10] & (write_count == 9'd255);
  assign finish_overlap = (mode == MODE_OVERLAP) & out_write & (write_count == 9'd255);

  // SEQUENCING
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_IDLE;
      target_half <= 1'b0;
      tail_copy   <= 1'b0;
      tail_go     <= 1'b0;
      issue_count <= 9'd0;
      write_count <= 9'd0;
      tail_count  <= 9'd0;
      issue_phase <= 1'b0;
      outstanding <= 3'd0;
      read_shift  <= 8'd0;
      synth_shift <= 11'd0;
      xorshift    <= psd_pkg::XORSHIFT_SEED;
    end else begin
      read_shift  <= {read_shift[6:0], tail_read | overlap_read};
      synth_shift <= {synth_shift[9:0], synth_issue};

      if (start) begin
        xorshift <= psd_pkg::XORSHIFT_SEED;
      end else if (start_synth || (mode == MODE_SYNTH && issue_phase && issue_count < 9'd255)) begin
        xorshift <= xorshift_step(xorshift);
      end

      if (start_tail) begin
        mode        <= MODE_TAIL;
        target_half <= tail_half;
        tail_copy   <= tail_written;
        tail_go     <= 1'b0;
        issue_count <= tail_written ? 9'd0 : 9'd256;
        write_count <= 9'd0;
        outstanding <= 3'd0;
        read_shift  <= 8'd0;
      end else if (start_synth) begin
        mode        <= MODE_SYNTH;
        issue_count <= 9'd1;
        write_count <= 9'd1;
        issue_phase <= 1'b0;
        synth_shift <= 11'd0;
      end else if (start_overlap) begin
        mode        <= MODE_OVERLAP;
        target_half <= overlap_half;
        issue_count <= 9'd0;
        write_count <= 9'd0;
        tail_count  <= 9'd0;
        outstanding <= 3'd0;
        read_shift  <= 8'd0;
      end else begin
        if (finish_tail || finish_synth || finish_overlap) begin
          mode <= MODE_IDLE;
        end

        if (mode == MODE_TAIL && half_free[target_half]) begin
          tail_go <= 1'b1;
        end

        if (tail_read || overlap_read) begin
          issue_count <= issue_count + 9'd1;
        end

        if (mode == MODE_SYNTH && issue_count != 9'd256) begin
          issue_phase <= ~issue_phase;
          if (issue_phase) begin
            issue_count <= issue_count + 9'd1;
          end
        end

        if (out_write) begin
          write_count <= write_count + 9'd1;
        end

        if (mode == MODE_SYNTH && synth_shift[10]) begin
          write_count <= write_count + 9'd1;
        end

        if (tail_write) begin
          tail_count <= tail_count + 9'd1;
        end

        outstanding <= outstanding + {2'b00, tail_read | overlap_read} - {2'b00, out_write & (tail_copy | mode == MODE_OVERLAP)};
      end
    end
  end

  // OUTPUT WORD QUEUE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else if (start_tail || start_overlap) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_pointer] <= fifo_push_data;
    end
  end

  // READ CAPTURE
  logic [31:0]        capture_out;
  logic [31:0]        capture_head;
  logic [31:0]        capture_tail;
  logic [31:0]        capture_taper;
  logic [31:0]        operand_out;
  logic [31:0]        product_out;
  logic               operand_parity;
  logic [15:0]        first_cos;
  logic [15:0]        first_sin;
  logic [15:0]        second_cos;
  logic [15:0]        second_sin;
  logic [15:0]        factor_l11;
  logic [15:0]        factor_l22;
  logic [15:0]        factor_re21;
  logic [15:0]        factor_im21;

  always_ff @(posedge gated_clk) begin
    negate_first_shift  <= {negate_first_shift[2:0], xorshift[31]};
    negate_second_shift <= {negate_second_shift[2:0], xorshift[22]};

    if (mode == MODE_OVERLAP && read_shift[3]) begin
      capture_out   <= out_rdata;
      capture_head  <= tr1_rdata;
      capture_tail  <= tr0_rdata;
      capture_taper <= coef_rdata;
    end

    if (synth_shift[3]) begin
      first_cos  <= negate_first_shift[3] ? negate16(coef_rdata[15:0]) : coef_rdata[15:0];
      first_sin  <= negate_first_shift[3] ? negate16(coef_rdata[31:16]) : coef_rdata[31:16];
      factor_l11 <= factor_rdata[15:0];
      factor_l22 <= factor_rdata[31:16];
    end

    if (synth_shift[4]) begin
      second_cos  <= negate_second_shift[3] ? negate16(coef_rdata[15:0]) : coef_rdata[15:0];
      second_sin  <= negate_second_shift[3] ? negate16(coef_rdata[31:16]) : coef_rdata[31:16];
      factor_re21 <= factor_rdata[15:0];
      factor_im21 <= factor_rdata[31:16];
    end
  end

  // MULTIPLIERS
  // Four shared 17x16 multipliers with registered operands and products. Operand a is taken unsigned
  // for L11, L22 and the taper, signed for L21.
  logic signed [16:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic signed [32:0] product   [4];

  always_ff @(posedge gated_clk) begin
    if (synth_shift[4]) begin
      operand_a[0] <= {1'b0, factor_l11};
      operand_b[0] <= first_cos;
      operand_a[1] <= {1'b0, factor_l11};
      operand_b[1] <= first_sin;
      operand_a[2] <= {factor_rdata[15], factor_rdata[15:0]};
      operand_b[2] <= first_cos;
      operand_a[3] <= {factor_rdata[31], factor_rdata[31:16]};
      operand_b[3] <= first_sin;
    end else if (synth_shift[5]) begin
      operand_a[0] <= {factor_re21[15], factor_re21};
      operand_b[0] <= first_sin;
      operand_a[1] <= {factor_im21[15], factor_im21};
      operand_b[1] <= first_cos;
      operand_a[2] <= {1'b0, factor_l22};
      operand_b[2] <= second_cos;
      operand_a[3] <= {1'b0, factor_l22};
      operand_b[3] <= second_sin;
    end else if (mode == MODE_OVERLAP && read_shift[4]) begin
      operand_a[0] <= {1'b0, operand_parity ? capture_taper[31:16] : capture_taper[15:0]};
      operand_b[0] <= capture_head[15:0];
      operand_a[1] <= {1'b0, operand_parity ? capture_taper[31:16] : capture_taper[15:0]};
      operand_b[1] <= capture_head[31:16];
      operand_a[2] <= {1'b0, operand_parity ? coef_rdata[15:0] : coef_rdata[31:16]};
      operand_b[2] <= capture_tail[15:0];
      operand_a[3] <= {1'b0, operand_parity ? coef_rdata[15:0] : coef_rdata[31:16]};
      operand_b[3] <= capture_tail[31:16];
    end

    for (int i = 0; i < 4; i++) begin
      product[i] <= operand_a[i] * operand_b[i];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_parity <= 1'b0;
    end else if (start_overlap) begin
      operand_parity <= 1'b0;
    end else if (mode == MODE_OVERLAP && read_shift[4]) begin
      operand_parity <= ~operand_parity;
    end
  end

  // OVERLAP-ADD
  always_ff @(posedge gated_clk) begin
    if (read_shift[4]) begin
      operand_out <= capture_out;
    end
    if (read_shift[5]) begin
      product_out <= operand_out;
    end
    if (read_shift[6]) begin
      overlap_tail_word <= {round16(product[3])[15:0], round16(product[2])[15:0]};
    end
  end

  always_comb begin
    logic signed [35:0] sum_low;
    logic signed [35:0] sum_high;
    sum_low  = 36'($signed(product_out[15:0])) + round16(product[0]);
    sum_high = 36'($signed(product_out[31:16])) + round16(product[1]);

    if (mode == MODE_TAIL) begin
      fifo_push      = read_shift[3];
      fifo_push_data = tr1_rdata;
    end else begin
      fifo_push      = (mode == MODE_OVERLAP) & read_shift[6];
      fifo_push_data = {saturate16(sum_high), saturate16(sum_low)};
    end
  end

  // SYNTHESIS SUMS
  logic signed [35:0] y1_real_part;
  logic [15:0]        y0_real;
  logic [15:0]        y0_imag;
  logic [15:0]        y1_real;
  logic [15:0]        y1_imag;

  always_ff @(posedge gated_clk) begin
    if (synth_shift[6]) begin
      y0_real      <= saturate16(round15(36'(product[0])));
      y0_imag      <= saturate16(round15(36'(product[1])));
      y1_real_part <= 36'(product[2]) - 36'(product[3]);
    end

    if (synth_shift[7]) begin
      y1_real <= saturate16(round15(y1_real_part + 36'(product[2])));
      y1_imag <= saturate16(round15(36'(product[0]) + 36'(product[1]) + 36'(product[3])));
    end

    if (synth_shift[8]) begin
      synthesis_word_real_a <= saturate16(36'($signed(y0_real)) - 36'($signed(y1_imag)));
      synthesis_word_imag_a <= saturate16(36'($signed(y0_imag)) + 36'($signed(y1_real)));
      synthesis_word_real_b <= saturate16(36'($signed(y0_real)) + 36'($signed(y1_imag)));
      synthesis_word_imag_b <= saturate16(36'($signed(y1_real)) - 36'($signed(y0_imag)));
    end
  end

endmodule
