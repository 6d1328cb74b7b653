// Spectral phase sequencer that averages, corrects and refactors every bin over the MAC lanes.
module bin_sequencer #(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic [15:0] gain,
  input  logic [15:0] alpha,

  output logic        transform_en,
  output logic        transform_we,
  output logic [8:0]  transform_addr,
  output logic [31:0] transform_wdata,
  output logic [3:0]  transform_wmask,
  input  logic [31:0] transform_rdata,
  output logic        transform_p1_en,
  output logic [8:0]  transform_p1_addr,
  input  logic [31:0] transform_p1_rdata,

  output logic        spectrum0_en,
  output logic        spectrum0_we,
  output logic [8:0]  spectrum0_addr,
  output logic [31:0] spectrum0_wdata,
  output logic [3:0]  spectrum0_wmask,
  input  logic [31:0] spectrum0_rdata,

  output logic        spectrum1_en,
  output logic        spectrum1_we,
  output logic [8:0]  spectrum1_addr,
  output logic [31:0] spectrum1_wdata,
  output logic [3:0]  spectrum1_wmask,
  input  logic [31:0] spectrum1_rdata,

  output logic        reference_en,
  output logic        reference_we,
  output logic [8:0]  reference_addr,
  output logic [31:0] reference_wdata,
  output logic [3:0]  reference_wmask,
  input  logic [31:0] reference_rdata,

  output logic        factor_en,
  output logic        factor_we,
  output logic [8:0]  factor_addr,
  output logic [31:0] factor_wdata,
  output logic [3:0]  factor_wmask,
  input  logic [31:0] factor_rdata,

  output logic        inverse0_en,
  output logic        inverse0_we,
  output logic [8:0]  inverse0_addr,
  output logic [31:0] inverse0_wdata,
  output logic [3:0]  inverse0_wmask,
  input  logic [31:0] inverse0_rdata,

  output logic        inverse1_en,
  output logic        inverse1_we,
  output logic [8:0]  inverse1_addr,
  output logic [31:0] inverse1_wdata,
  output logic [3:0]  inverse1_wmask,
  input  logic [31:0] inverse1_rdata
);

  // Each lane starts a bin every PERIOD cycles and keeps up to AGES bins in flight, each step at a fixed
  // cycle after its bin's start. A value register is written once per period, so a step must read it
  // within PERIOD cycles of that write. Lane operations must fall on distinct cycles modulo PERIOD, and
  // the requests of one bin to one RAM on distinct cycles modulo PERIOD / 2, or the lanes collide.
  localparam int PERIOD = 24;
  localparam int AGES = 5;
  localparam int LANE_OFFSET = PERIOD / MAC_LANES;

  // SCHEDULE
  // A RAM request decided at time T is registered here, reaches the wrapper at T+1 and returns its
  // data at T+4. Lower is word k, upper is word 256+k.
  localparam int DATA_DELAY = 4;
  localparam int TIME_TRANSFORM_READ = 0;
  localparam int TIME_UNPACK = TIME_TRANSFORM_READ + DATA_DELAY + 1;
  localparam int TIME_SPECTRUM_LOWER_READ = 5;
  localparam int TIME_SPECTRUM_UPPER_READ = 6;
  localparam int TIME_SPECTRUM_LOWER_REREAD = 10;
  localparam int TIME_SPECTRUM_UPPER_REREAD = 11;
  localparam int TIME_SPECTRUM_LOWER_WRITE = 15;
  localparam int TIME_SPECTRUM_UPPER_WRITE = 16;
  localparam int TIME_REFERENCE_LOWER_READ = 10;
  localparam int TIME_REFERENCE_UPPER_READ = 11;
  localparam int TIME_INVERSE_LOWER_READ = 12;
  localparam int TIME_INVERSE_UPPER_READ = 13;
  localparam int TIME_FACTOR_LOWER_READ = 32;
  localparam int TIME_FACTOR_UPPER_READ = 33;
  localparam int TIME_FACTOR_DIAG11_WRITE = 67;
  localparam int TIME_FACTOR_UPPER_WRITE = 70;
  localparam int TIME_FACTOR_DIAG22_WRITE = 107;
  localparam int TIME_ROOT_DIAG11 = 43;
  localparam int TIME_ROOT_REMAINDER = 80;
  localparam int ROOT_LATENCY = 15;

  // LANE OPERATIONS
  typedef enum logic [4:0] {
    OP_IDLE,
    OP_POWER_A,      // P11 and Re P21
    OP_POWER_B,      // P22 and Im P21
    OP_AVERAGE_A,    // (P - S) alpha for S11 and Re S21
    OP_AVERAGE_B,    // (P - S) alpha for S22 and Im S21
    OP_T11_RE,
    OP_T11_IM,
    OP_T12_RE,
    OP_T12_IM,
    OP_T21_RE,
    OP_T21_IM,
    OP_T22_RE,
    OP_T22_IM,
    OP_C11,
    OP_C22,
    OP_C21_RE,
    OP_C21_IM,
    OP_DRIVE_A,      // D'11 and Re D'21
    OP_DRIVE_B,      // Im D'21
    OP_DRIVE_C,      // D'22
    OP_ROOT_A,       // L'11 and Re L'21
    OP_ROOT_B,       // Im L'21
    OP_REMAINDER,    // Re L'21^2 + Im L'21^2
    OP_ROOT_C        // L'22
  } operation_t;

  function automatic operation_t operation_at(input logic [4:0] phase);
    case (phase)
      5'd6: operation_at = OP_POWER_A;
      5'd7: operation_at = OP_POWER_B;
      5'd11: operation_at = OP_AVERAGE_A;
      5'd12: operation_at = OP_AVERAGE_B;
      5'd18: operation_at = OP_T11_RE;
      5'd19: operation_at = OP_T11_IM;
      5'd20: operation_at = OP_T12_RE;
      5'd21: operation_at = OP_T12_IM;
      5'd22: operation_at = OP_T21_RE;
      5'd23: operation_at = OP_T21_IM;
      5'd0: operation_at = OP_T22_RE;
      5'd1: operation_at = OP_T22_IM;
      5'd2: operation_at = OP_C11;
      5'd8: operation_at = OP_C22;
      5'd9: operation_at = OP_C21_RE;
      5'd10: operation_at = OP_C21_IM;
      5'd14: operation_at = OP_DRIVE_A;
      5'd15: operation_at = OP_DRIVE_B;
      5'd5: operation_at = OP_DRIVE_C;
      5'd13: operation_at = OP_ROOT_A;
      5'd16: operation_at = OP_ROOT_B;
      5'd3: operation_at = OP_REMAINDER;
      5'd4: operation_at = OP_ROOT_C;
      default: operation_at = OP_IDLE;
    endcase
  endfunction

  // ARITHMETIC HELPERS
  function automatic logic signed [31:0] sat32(input logic signed [49:0] value);
    if (value > 50'sd2147483647) begin
      sat32 = 32'sh7fff_ffff;
    end else if (value < -50'sd2147483648) begin
      sat32 = 32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [49:0] value);
    if (value > 50'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -50'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bitrev9[i] = value[8 - i];
    end
  endfunction

  function automatic logic due(input int time_offset, input logic [4:0] phase,
                               input logic [AGES-1:0] live);
    due = live[time_offset / PERIOD] && (phase == 5'(time_offset % PERIOD));
  endfunction

  function automatic logic [4:0] phase_of(input int time_offset);
    phase_of = 5'(time_offset % PERIOD);
  endfunction

  // PHASE CONTROL
  logic       busy;
  logic [8:0] next_bin;
  logic       finishing;
  logic       bin_taken [MAC_LANES];
  logic       lane_finished [MAC_LANES];
  logic       any_taken;
  logic       any_finished;

  always_comb begin
    any_taken = 1'b0;
    any_finished = 1'b0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      any_taken = any_taken | bin_taken[lane];
      any_finished = any_finished | lane_finished[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_bin <= 9'd0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= any_finished;
      done <= finishing;
      if (start && !busy) begin
        busy <= 1'b1;
        next_bin <= 9'd0;
      end else if (finishing) begin
        busy <= 1'b0;
      end else if (any_taken) begin
        next_bin <= next_bin + 9'd1;
      end
    end
  end

  // RAM REQUESTS FROM THE LANES
  typedef struct packed {
    logic        request;
    logic [8:0]  address;
  } ram_read_t;

  typedef struct packed {
    logic        request;
    logic        write;
    logic [8:0]  address;
    logic [31:0] data;
  } ram_access_t;

  logic        transform_read [MAC_LANES];
  logic [7:0]  transform_bin [MAC_LANES];
  ram_access_t spectrum0_request [MAC_LANES];
  ram_access_t spectrum1_request [MAC_LANES];
  ram_read_t   reference_request [MAC_LANES];
  ram_read_t   inverse0_request [MAC_LANES];
  ram_read_t   inverse1_request [MAC_LANES];
  ram_access_t factor_request [MAC_LANES];
  logic [3:0]  factor_mask [MAC_LANES];
  logic        root_request [MAC_LANES];
  logic [31:0] root_operand [MAC_LANES];

  // SPECTRUM WORDS
  // Spectrum data are registered as they arrive and meet the lane result one cycle later, so the
  // wires from the spectrum RAMs end at flops. Their reads are scheduled one cycle early for this.
  logic [31:0] spectrum0_word;
  logic [31:0] spectrum1_word;

  always_ff @(posedge clk) begin
    spectrum0_word <= spectrum0_rdata;
    spectrum1_word <= spectrum1_rdata;
  end

  // RECIPROCAL SQUARE ROOT
  logic        root_start;
  logic [31:0] root_input;
  logic [14:0] root;
  logic [3:0]  half_exponent;

  always_comb begin
    root_start = 1'b0;
    root_input = 32'd0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      if (root_request[lane]) begin
        root_start = 1'b1;
        root_input = root_operand[lane];
      end
    end
  end

  rsqrt_unit u_rsqrt_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (root_start),
    .operand      (root_input),
    .root         (root),
    .half_exponent(half_exponent)
  );

  // LANES
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    logic [4:0]       phase;
    logic [AGES-1:0]  live;
    logic [7:0]       lane_bin [AGES];
    logic             take;

    // BIN PIPELINE
    assign take = busy && (phase == 5'(PERIOD - 1)) && !next_bin[8];
    assign bin_taken[lane] = take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 5'd0;
        live <= '0;
      end else if (start && !busy) begin
        phase <= 5'((PERIOD - 1 + lane * LANE_OFFSET) % PERIOD);
        live <= '0;
      end else if (finishing) begin
        live <= '0;
      end else if (busy) begin
        if (phase == 5'(PERIOD - 1)) begin
          phase <= 5'd0;
          live <= {live[AGES-2:0], take};
        end else begin
          phase <= phase + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (busy && phase == 5'(PERIOD - 1)) begin
        lane_bin[0] <= next_bin[7:0];
        for (int age = 1; age < AGES; age++) begin
          lane_bin[age] <= lane_bin[age - 1];
        end
      end
    end

    assign lane_finished[lane] = due(TIME_FACTOR_DIAG22_WRITE, phase, live)
                                 && (lane_bin[TIME_FACTOR_DIAG22_WRITE / PERIOD] == 8'd255);

    // OPERATION PIPELINE
    operation_t issue;
    operation_t stage [1:5];         // stage 4 is at the lane output, stage 5 one cycle later

    assign issue = operation_at(phase);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 1; i <= 5; i++) begin
          stage[i] <= OP_IDLE;
        end
      end else begin
        stage[1] <= issue;
        for (int i = 2; i <= 5; i++) begin
          stage[i] <= stage[i - 1];
        end
      end
    end

    // VALUE REGISTERS
    logic signed [15:0] x0_re;
    logic signed [15:0] x0_im;
    logic signed [15:0] x1_re;
    logic signed [15:0] x1_im;
    logic signed [32:0] difference_a;  // P - S, first of a pair
    logic signed [32:0] difference_b;  // P - S, cross term
    logic signed [31:0] average_a;     // S'11, then S'22
    logic signed [31:0] average_b;     // Re S'21, then Im S'21
    logic [31:0]        reference_diag;
    logic [31:0]        reference_cross;
    logic signed [15:0] e11;
    logic signed [15:0] e22;
    logic signed [15:0] e21_re;
    logic signed [15:0] e21_im;
    logic signed [15:0] z11_re;
    logic signed [15:0] z11_im;
    logic signed [15:0] z12_re;
    logic signed [15:0] z12_im;
    logic signed [15:0] z21_re;
    logic signed [15:0] z21_im;
    logic signed [15:0] z22_re;
    logic signed [15:0] z22_im;
    logic signed [15:0] t11_re;
    logic signed [15:0] t11_im;
    logic signed [15:0] t12_re;
    logic signed [15:0] t12_im;
    logic signed [15:0] t21_re;
    logic signed [15:0] t21_im;
    logic signed [15:0] t22_re;
    logic signed [15:0] t22_im;
    logic signed [15:0] c11;
    logic signed [15:0] c22;
    logic signed [15:0] c21_re;
    logic signed [15:0] c21_im;
    logic [15:0]        l11;
    logic [15:0]        l22;
    logic signed [15:0] l21_re;
    logic signed [15:0] l21_im;
    logic [30:0]        d11;
    logic [30:0]        d22;
    logic signed [31:0] d21_re;
    logic signed [31:0] d21_im;
    logic [14:0]        root_y;
    logic [3:0]         root_shift;
    logic               root_zero;
    logic signed [35:0] shifted_first;
    logic signed [35:0] shifted_second;
    logic signed [15:0] f11;
    logic signed [15:0] f22;
    logic signed [15:0] f21_re;
    logic signed [15:0] f21_im;
    logic [30:0]        remainder;

    // OPERAND SELECT
    logic signed [16:0] operand_a [4];
    logic signed [16:0] operand_b [4];
    logic               split;
    logic               quad;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        operand_a[i] = 17'sd0;
        operand_b[i] = 17'sd0;
      end
      split = 1'b0;
      quad = 1'b0;
      case (issue)
        OP_POWER_A: begin
          operand_a = '{17'(x0_re), 17'(x0_im), 17'(x1_re), 17'(x1_im)};
          operand_b = '{17'(x0_re), 17'(x0_im), 17'(x0_re), 17'(x0_im)};
        end
        OP_POWER_B: begin
          operand_a = '{17'(x1_re), 17'(x1_im), 17'(x1_im), -17'(x1_re)};
          operand_b = '{17'(x1_re), 17'(x1_im), 17'(x0_re), 17'(x0_im)};
        end
        OP_AVERAGE_A,
        OP_AVERAGE_B: begin
          operand_a = '{difference_a[32:16], 17'(difference_a[15:0]),
                        difference_b[32:16], 17'(difference_b[15:0])};
          operand_b = '{17'(alpha), 17'(alpha), 17'(alpha), 17'(alpha)};
          split = 1'b1;
        end
        OP_T11_RE: begin
          operand_a[0:2] = '{17'(z11_re), 17'(z12_re), -17'(z12_im)};
          operand_b[0:2] = '{17'(e11), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T11_IM: begin
          operand_a[0:2] = '{17'(z11_im), 17'(z12_im), 17'(z12_re)};
          operand_b[0:2] = '{17'(e11), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T12_RE: begin
          operand_a[0:2] = '{17'(z12_re), 17'(z11_re), 17'(z11_im)};
          operand_b[0:2] = '{17'(e22), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T12_IM: begin
          operand_a[0:2] = '{17'(z12_im), 17'(z11_im), -17'(z11_re)};
          operand_b[0:2] = '{17'(e22), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T21_RE: begin
          operand_a[0:2] = '{17'(z21_re), 17'(z22_re), -17'(z22_im)};
          operand_b[0:2] = '{17'(e11), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T21_IM: begin
          operand_a[0:2] = '{17'(z21_im), 17'(z22_im), 17'(z22_re)};
          operand_b[0:2] = '{17'(e11), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T22_RE: begin
          operand_a[0:2] = '{17'(z22_re), 17'(z21_re), 17'(z21_im)};
          operand_b[0:2] = '{17'(e22), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_T22_IM: begin
          operand_a[0:2] = '{17'(z22_im), 17'(z21_im), -17'(z21_re)};
          operand_b[0:2] = '{17'(e22), 17'(e21_re), 17'(e21_im)};
          quad = 1'b1;
        end
        OP_C11: begin
          operand_a = '{17'(z11_re), 17'(z11_im), 17'(z12_re), 17'(z12_im)};
          operand_b = '{17'(t11_re), 17'(t11_im), 17'(t12_re), 17'(t12_im)};
          quad = 1'b1;
        end
        OP_C22: begin
          operand_a = '{17'(z21_re), 17'(z21_im), 17'(z22_re), 17'(z22_im)};
          operand_b = '{17'(t21_re), 17'(t21_im), 17'(t22_re), 17'(t22_im)};
          quad = 1'b1;
        end
        OP_C21_RE: begin
          operand_a = '{17'(z11_re), 17'(z11_im), 17'(z12_re), 17'(z12_im)};
          operand_b = '{17'(t21_re), 17'(t21_im), 17'(t22_re), 17'(t22_im)};
          quad = 1'b1;
        end
        OP_C21_IM: begin
          operand_a = '{17'(z11_re), -17'(z11_im), 17'(z12_re), -17'(z12_im)};
          operand_b = '{17'(t21_im), 17'(t21_re), 17'(t22_im), 17'(t22_re)};
          quad = 1'b1;
        end
        OP_DRIVE_A: begin
          operand_a = '{17'(l11), 17'(gain), 17'(l21_re), 17'(gain)};
          operand_b = '{17'(l11), 17'(c11), 17'(l11), 17'(c21_re)};
        end
        OP_DRIVE_B: begin
          operand_a[0:1] = '{17'(l21_im), 17'(gain)};
          operand_b[0:1] = '{17'(l11), 17'(c21_im)};
        end
        OP_DRIVE_C: begin
          operand_a = '{17'(l22), 17'(gain), 17'(l21_re), 17'(l21_im)};
          operand_b = '{17'(l22), 17'(c22), 17'(l21_re), 17'(l21_im)};
          quad = 1'b1;
        end
        OP_ROOT_A: begin
          operand_a = '{17'(d11[30:16]), 17'(d11[15:0]),
                        17'($signed(d21_re[31:16])), 17'(d21_re[15:0])};
          operand_b = '{17'(root_y), 17'(root_y),
                        17'(root_y), 17'(root_y)};
          split = 1'b1;
        end
        OP_ROOT_B: begin
          operand_a[0:1] = '{17'($signed(d21_im[31:16])), 17'(d21_im[15:0])};
          operand_b[0:1] = '{17'(root_y), 17'(root_y)};
          split = 1'b1;
        end
        OP_REMAINDER: begin
          operand_a[0:1] = '{17'(f21_re), 17'(f21_im)};
          operand_b[0:1] = '{17'(f21_re), 17'(f21_im)};
        end
        OP_ROOT_C: begin
          operand_a[0:1] = '{17'(remainder[30:16]), 17'(remainder[15:0])};
          operand_b[0:1] = '{17'(root_y), 17'(root_y)};
          split = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // MAC LANE
    logic               lane_clk;
    logic signed [49:0] sum_first;
    logic signed [49:0] sum_second;

    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (busy),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    mac_lane u_mac_lane (
      .clk         (lane_clk),
      .multiplicand(operand_a),
      .multiplier  (operand_b),
      .split       (split),
      .quad        (quad),
      .sum_first   (sum_first),
      .sum_second  (sum_second)
    );

    // UNPACK
    // The two transform words are registered as they arrive and unpacked in the next cycle, so the
    // wire from the transform RAM ends at a flop.
    logic [31:0]        word_a;
    logic [31:0]        word_b;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;

    assign a_re = word_a[15:0];
    assign a_im = word_a[31:16];
    assign b_re = word_b[15:0];
    assign b_im = word_b[31:16];

    always_ff @(posedge clk) begin
      if (phase == phase_of(TIME_TRANSFORM_READ + DATA_DELAY)) begin
        word_a <= transform_rdata;
        word_b <= transform_p1_rdata;
      end
      if (phase == phase_of(TIME_UNPACK)) begin
        x0_re <= 16'((17'(a_re) + 17'(b_re)) >>> 1);
        x0_im <= 16'((17'(a_im) - 17'(b_im)) >>> 1);
        x1_re <= 16'((17'(a_im) + 17'(b_im)) >>> 1);
        x1_im <= 16'((17'(b_re) - 17'(a_re)) >>> 1);
      end
    end

    // TABLE CAPTURE
    always_ff @(posedge clk) begin
      if (phase == phase_of(TIME_REFERENCE_LOWER_READ + DATA_DELAY)) begin
        reference_diag <= reference_rdata;
      end
      if (phase == phase_of(TIME_REFERENCE_UPPER_READ + DATA_DELAY)) begin
        reference_cross <= reference_rdata;
      end
      if (phase == phase_of(TIME_INVERSE_LOWER_READ + DATA_DELAY)) begin
        z11_re <= inverse0_rdata[15:0];
        z11_im <= inverse0_rdata[31:16];
        z21_re <= inverse1_rdata[15:0];
        z21_im <= inverse1_rdata[31:16];
      end
      if (phase == phase_of(TIME_INVERSE_UPPER_READ + DATA_DELAY)) begin
        z12_re <= inverse0_rdata[15:0];
        z12_im <= inverse0_rdata[31:16];
        z22_re <= inverse1_rdata[15:0];
        z22_im <= inverse1_rdata[31:16];
      end
      if (phase == phase_of(TIME_FACTOR_LOWER_READ + DATA_DELAY)) begin
        l11 <= factor_rdata[15:0];
        l22 <= factor_rdata[31:16];
      end
      if (phase == phase_of(TIME_FACTOR_UPPER_READ + DATA_DELAY)) begin
        l21_re <= factor_rdata[15:0];
        l21_im <= factor_rdata[31:16];
      end
    end

    // PERIODOGRAM AND AVERAGE
    logic signed [31:0] average_a_next;
    logic signed [31:0] average_b_next;

    // S' always lies between S and P because alpha is below 1, so the sum is taken without saturation.
    assign average_a_next = $signed(spectrum0_word) + 32'(sum_first >>> 16);
    assign average_b_next = $signed(spectrum1_word) + 32'(sum_second >>> 16);

    always_ff @(posedge clk) begin
      if (stage[4] == OP_POWER_A || stage[4] == OP_POWER_B) begin
        difference_a <= 33'(sat32(sum_first)) - 33'($signed(spectrum0_word));
        difference_b <= 33'(sat32(sum_second)) - 33'($signed(spectrum1_word));
      end
      if (stage[4] == OP_AVERAGE_A || stage[4] == OP_AVERAGE_B) begin
        average_a <= average_a_next;
        average_b <= average_b_next;
      end
    end

    // ERROR
    logic signed [15:0] error_diag;
    logic signed [15:0] error_cross_re;
    logic signed [15:0] error_cross_im;

    always_comb begin
      if (stage[5] == OP_AVERAGE_A) begin
        error_diag = sat16(50'(reference_diag[15:0]) - 50'(average_a >>> 15));
      end else begin
        error_diag = sat16(50'(reference_diag[31:16]) - 50'(average_a >>> 15));
      end
      error_cross_re = sat16(50'($signed(reference_cross[15:0])) - 50'(average_b >>> 15));
      error_cross_im = sat16(50'($signed(reference_cross[31:16])) - 50'(average_b >>> 15));
    end

    always_ff @(posedge clk) begin
      if (stage[5] == OP_AVERAGE_A) begin
        e11 <= error_diag;
        e21_re <= error_cross_re;
      end
      if (stage[5] == OP_AVERAGE_B) begin
        e22 <= error_diag;
        e21_im <= error_cross_im;
      end
    end

    // CORRECTION
    logic signed [15:0] rounded;

    assign rounded = sat16((sum_first + 50'sd16384) >>> 15);

    always_ff @(posedge clk) begin
      case (stage[4])
        OP_T11_RE: t11_re <= rounded;
        OP_T11_IM: t11_im <= rounded;
        OP_T12_RE: t12_re <= rounded;
        OP_T12_IM: t12_im <= rounded;
        OP_T21_RE: t21_re <= rounded;
        OP_T21_IM: t21_im <= rounded;
        OP_T22_RE: t22_re <= rounded;
        OP_T22_IM: t22_im <= rounded;
        OP_C11: c11 <= rounded;
        OP_C22: c22 <= rounded;
        OP_C21_RE: c21_re <= rounded;
        OP_C21_IM: c21_im <= rounded;
        default: begin
        end
      endcase
    end

    // DRIVE MATRIX
    logic signed [31:0] drive_first;
    logic signed [31:0] drive_second;

    assign drive_first = sat32(sum_first);
    assign drive_second = sat32(sum_second);

    always_ff @(posedge clk) begin
      case (stage[4])
        OP_DRIVE_A: begin
          d11 <= drive_first[31] ? 31'd0 : drive_first[30:0];
          d21_re <= drive_second;
        end
        OP_DRIVE_B: d21_im <= drive_first;
        OP_DRIVE_C: d22 <= drive_first[31] ? 31'd0 : drive_first[30:0];
        default: begin
        end
      endcase
    end

    // FACTOR
    // rnd(p, 30 - e/2) is taken as ((p >>> (29 - e/2)) + 1) >>> 1, with the variable shift in the
    // lane output cycle and the increment and saturation in the next.
    logic signed [31:0] remainder_wide;
    logic signed [15:0] factor_first;
    logic signed [15:0] factor_second;

    // D'22 is below 2^31 and the sum of squares at most 2^31, so the difference wraps into 32 bits exactly.
    assign remainder_wide = $signed({1'b0, d22}) - sum_first[31:0];

    always_ff @(posedge clk) begin
      if (phase == phase_of(TIME_ROOT_DIAG11 + ROOT_LATENCY)) begin
        root_y <= root;
        root_shift <= half_exponent;
        root_zero <= (d11 == 31'd0);
      end
      if (phase == phase_of(TIME_ROOT_REMAINDER + ROOT_LATENCY)) begin
        root_y <= root;
        root_shift <= half_exponent;
        root_zero <= (remainder == 31'd0);
      end
      if (stage[4] == OP_ROOT_A || stage[4] == OP_ROOT_B || stage[4] == OP_ROOT_C) begin
        shifted_first <= $signed(sum_first[49:14]) >>> (4'd15 - root_shift);
        shifted_second <= $signed(sum_second[49:14]) >>> (4'd15 - root_shift);
      end
      if (stage[4] == OP_REMAINDER) begin
        remainder <= remainder_wide[31] ? 31'd0 : remainder_wide[30:0];
      end
    end

    always_comb begin
      factor_first = sat16((50'(shifted_first) + 50'sd1) >>> 1);
      factor_second = sat16((50'(shifted_second) + 50'sd1) >>> 1);
      if (root_zero) begin
        factor_first = 16'sd0;
        factor_second = 16'sd0;
      end
    end

    always_ff @(posedge clk) begin
      case (stage[5])
        OP_ROOT_A: begin
          f11 <= factor_first;
          f21_re <= factor_second;
        end
        OP_ROOT_B: f21_im <= factor_first;
        OP_ROOT_C: f22 <= factor_first;
        default: begin
        end
      endcase
    end

    // REQUESTS
    logic [7:0] k;

    assign k = lane_bin[0];

    assign transform_read[lane] = due(TIME_TRANSFORM_READ, phase, live);
    assign transform_bin[lane] = lane_bin[TIME_TRANSFORM_READ / PERIOD];

    assign root_request[lane] = due(TIME_ROOT_DIAG11, phase, live)
                                || due(TIME_ROOT_REMAINDER, phase, live);
    assign root_operand[lane] = due(TIME_ROOT_DIAG11, phase, live) ? {1'b0, d11} : {1'b0, remainder};

    always_comb begin
      spectrum0_request[lane] = '0;
      spectrum1_request[lane] = '0;
      if (due(TIME_SPECTRUM_LOWER_READ, phase, live) || due(TIME_SPECTRUM_LOWER_REREAD, phase, live)) begin
        spectrum0_request[lane] = '{1'b1, 1'b0, {1'b0, k}, 32'd0};
        spectrum1_request[lane] = '{1'b1, 1'b0, {1'b0, k}, 32'd0};
      end
      if (due(TIME_SPECTRUM_UPPER_READ, phase, live) || due(TIME_SPECTRUM_UPPER_REREAD, phase, live)) begin
        spectrum0_request[lane] = '{1'b1, 1'b0, {1'b1, k}, 32'd0};
        spectrum1_request[lane] = '{1'b1, 1'b0, {1'b1, k}, 32'd0};
      end
      if (due(TIME_SPECTRUM_LOWER_WRITE, phase, live)) begin
        spectrum0_request[lane] = '{1'b1, 1'b1, {1'b0, k}, average_a_next};
        spectrum1_request[lane] = '{1'b1, 1'b1, {1'b0, k}, average_b_next};
      end
      if (due(TIME_SPECTRUM_UPPER_WRITE, phase, live)) begin
        spectrum0_request[lane] = '{1'b1, 1'b1, {1'b1, k}, average_a_next};
        spectrum1_request[lane] = '{1'b1, 1'b1, {1'b1, k}, average_b_next};
      end
    end

    always_comb begin
      reference_request[lane] = '0;
      inverse0_request[lane] = '0;
      inverse1_request[lane] = '0;
      if (due(TIME_REFERENCE_LOWER_READ, phase, live)) begin
        reference_request[lane] = '{1'b1, {1'b0, k}};
      end
      if (due(TIME_REFERENCE_UPPER_READ, phase, live)) begin
        reference_request[lane] = '{1'b1, {1'b1, k}};
      end
      if (due(TIME_INVERSE_LOWER_READ, phase, live)) begin
        inverse0_request[lane] = '{1'b1, {1'b0, k}};
        inverse1_request[lane] = '{1'b1, {1'b0, k}};
      end
      if (due(TIME_INVERSE_UPPER_READ, phase, live)) begin
        inverse0_request[lane] = '{1'b1, {1'b1, k}};
        inverse1_request[lane] = '{1'b1, {1'b1, k}};
      end
    end

    // The factor word k is written in two halves because L'22 is known 40 cycles after L'11.
    always_comb begin
      factor_request[lane] = '0;
      factor_mask[lane] = 4'h0;
      if (due(TIME_FACTOR_LOWER_READ, phase, live)) begin
        factor_request[lane] = '{1'b1, 1'b0, {1'b0, lane_bin[TIME_FACTOR_LOWER_READ / PERIOD]}, 32'd0};
      end
      if (due(TIME_FACTOR_UPPER_READ, phase, live)) begin
        factor_request[lane] = '{1'b1, 1'b0, {1'b1, lane_bin[TIME_FACTOR_UPPER_READ / PERIOD]}, 32'd0};
      end
      if (due(TIME_FACTOR_DIAG11_WRITE, phase, live)) begin
        factor_request[lane] = '{1'b1, 1'b1, {1'b0, lane_bin[TIME_FACTOR_DIAG11_WRITE / PERIOD]}, {16'd0, f11}};
        factor_mask[lane] = 4'h3;
      end
      if (due(TIME_FACTOR_UPPER_WRITE, phase, live)) begin
        factor_request[lane] = '{1'b1, 1'b1, {1'b1, lane_bin[TIME_FACTOR_UPPER_WRITE / PERIOD]}, {f21_im, f21_re}};
        factor_mask[lane] = 4'hf;
      end
      if (due(TIME_FACTOR_DIAG22_WRITE, phase, live)) begin
        factor_request[lane] = '{1'b1, 1'b1, {1'b0, lane_bin[TIME_FACTOR_DIAG22_WRITE / PERIOD]}, {f22, 16'd0}};
        factor_mask[lane] = 4'hc;
      end
    end
  end

  // RAM PORT REGISTERS
  ram_access_t spectrum0_next;
  ram_access_t spectrum1_next;
  ram_access_t factor_next;
  ram_read_t   reference_next;
  ram_read_t   inverse0_next;
  ram_read_t   inverse1_next;
  logic [3:0]  factor_mask_next;
  logic        transform_next;
  logic [7:0]  transform_next_bin;

  always_comb begin
    spectrum0_next = '0;
    spectrum1_next = '0;
    factor_next = '0;
    factor_mask_next = 4'h0;
    reference_next = '0;
    inverse0_next = '0;
    inverse1_next = '0;
    transform_next = 1'b0;
    transform_next_bin = 8'd0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      if (spectrum0_request[lane].request) begin
        spectrum0_next = spectrum0_request[lane];
      end
      if (spectrum1_request[lane].request) begin
        spectrum1_next = spectrum1_request[lane];
      end
      if (factor_request[lane].request) begin
        factor_next = factor_request[lane];
        factor_mask_next = factor_mask[lane];
      end
      if (reference_request[lane].request) begin
        reference_next = reference_request[lane];
      end
      if (inverse0_request[lane].request) begin
        inverse0_next = inverse0_request[lane];
      end
      if (inverse1_request[lane].request) begin
        inverse1_next = inverse1_request[lane];
      end
      if (transform_read[lane]) begin
        transform_next = 1'b1;
        transform_next_bin = transform_bin[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_en <= 1'b0;
      transform_p1_en <= 1'b0;
      spectrum0_en <= 1'b0;
      spectrum0_we <= 1'b0;
      spectrum1_en <= 1'b0;
      spectrum1_we <= 1'b0;
      factor_en <= 1'b0;
      factor_we <= 1'b0;
      reference_en <= 1'b0;
      inverse0_en <= 1'b0;
      inverse1_en <= 1'b0;
    end else begin
      transform_en <= transform_next;
      transform_p1_en <= transform_next;
      spectrum0_en <= spectrum0_next.request;
      spectrum0_we <= spectrum0_next.write;
      spectrum1_en <= spectrum1_next.request;
      spectrum1_we <= spectrum1_next.write;
      factor_en <= factor_next.request;
      factor_we <= factor_next.write;
      reference_en <= reference_next.request;
      inverse0_en <= inverse0_next.request;
      inverse1_en <= inverse1_next.request;
    end
  end

  always_ff @(posedge clk) begin
    if (transform_next) begin
      transform_addr <= bitrev9({1'b0, transform_next_bin});
      transform_p1_addr <= bitrev9(9'd0 - {1'b0, transform_next_bin});
    end
    if (spectrum0_next.request) begin
      spectrum0_addr <= spectrum0_next.address;
      spectrum0_wdata <= spectrum0_next.data;
    end
    if (spectrum1_next.request) begin
      spectrum1_addr <= spectrum1_next.address;
      spectrum1_wdata <= spectrum1_next.data;
    end
    if (factor_next.request) begin
      factor_addr <= factor_next.address;
      factor_wdata <= factor_next.data;
      factor_wmask <= factor_mask_next;
    end
    if (reference_next.request) begin
      reference_addr <= reference_next.address;
    end
    if (inverse0_next.request) begin
      inverse0_addr <= inverse0_next.address;
    end
    if (inverse1_next.request) begin
      inverse1_addr <= inverse1_next.address;
    end
  end

  // READ-ONLY PORTS
  assign transform_we = 1'b0;
  assign transform_wdata = 32'd0;
  assign transform_wmask = 4'h0;
  assign spectrum0_wmask = 4'hf;
  assign spectrum1_wmask = 4'hf;
  assign reference_we = 1'b0;
  assign reference_wdata = 32'd0;
  assign reference_wmask = 4'h0;
  assign inverse0_we = 1'b0;
  assign inverse0_wdata = 32'd0;
  assign inverse0_wmask = 4'h0;
  assign inverse1_we = 1'b0;
  assign inverse1_wdata = 32'd0;
  assign inverse1_wmask = 4'h0;

endmodule
