// Reciprocal square root by table seed and two Newton steps on one shared multiplier.
module rsqrt_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [31:0] operand,         // must be nonzero for a meaningful result
  output logic [14:0] root,            // y, valid 15 cycles after the request
  output logic [3:0]  half_exponent    // e / 2
);

  // Two requests may be in flight, one on even and one on odd cycles. The multiplier serves them
  // in turn, so a request must follow the previous one of the same cycle parity by 12 cycles or more.

  // OPERAND REGISTER
  logic [31:0] operand_q;
  logic        request_q;

  always_ff @(posedge clk) begin
    operand_q <= operand;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  // NORMALIZATION SHIFT
  logic [3:0]  pair_shift;
  logic [3:0]  pair_shift_q;
  logic [31:0] normalize_q;
  logic        normalize_valid;

  always_comb begin
    pair_shift = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (operand_q[2*pair +: 2] != 2'b00) begin
        pair_shift = 4'(15 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_shift_q <= pair_shift;
    normalize_q <= operand_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= request_q;
    end
  end

  // SEED TABLE
  logic [15:0] mantissa_top;
  logic [14:0] seed;

  assign mantissa_top = 16'((normalize_q << {pair_shift_q, 1'b0}) >> 16);

  always_comb begin
    case (mantissa_top[15:10])
      6'd16: seed = 15'd32268;
      6'd17: seed = 15'd31332;
      6'd18: seed = 15'd30474;
      6'd19: seed = 15'd29682;
      6'd20: seed = 15'd28949;
      6'd21: seed = 15'd28268;
      6'd22: seed = 15'd27632;
      6'd23: seed = 15'd27038;
      6'd24: seed = 15'd26481;
      6'd25: seed = 15'd25956;
      6'd26: seed = 15'd25462;
      6'd27: seed = 15'd24994;
      6'd28: seed = 15'd24552;
      6'd29: seed = 15'd24132;
      6'd30: seed = 15'd23733;
      6'd31: seed = 15'd23354;
      6'd32: seed = 15'd22992;
      6'd33: seed = 15'd22646;
      6'd34: seed = 15'd22315;
      6'd35: seed = 15'd21999;
      6'd36: seed = 15'd21695;
      6'd37: seed = 15'd21404;
      6'd38: seed = 15'd21124;
      6'd39: seed = 15'd20855;
      6'd40: seed = 15'd20596;
      6'd41: seed = 15'd20346;
      6'd42: seed = 15'd20106;
      6'd43: seed = 15'd19873;
      6'd44: seed = 15'd19649;
      6'd45: seed = 15'd19431;
      6'd46: seed = 15'd19221;
      6'd47: seed = 15'd19018;
      6'd48: seed = 15'd18821;
      6'd49: seed = 15'd18630;
      6'd50: seed = 15'd18444;
      6'd51: seed = 15'd18264;
      6'd52: seed = 15'd18090;
      6'd53: seed = 15'd17920;
      6'd54: seed = 15'd17755;
      6'd55: seed = 15'd17594;
      6'd56: seed = 15'd17438;
      6'd57: seed = 15'd17285;
      6'd58: seed = 15'd17137;
      6'd59: seed = 15'd16992;
      6'd60: seed = 15'd16851;
      6'd61: seed = 15'd16714;
      6'd62: seed = 15'd16579;
      6'd63: seed = 15'd16448;
      default: seed = 15'd0;
    endcase
  end

  // NEWTON THREADS
  localparam logic [2:0] STEP_IDLE = 3'd6;

  logic        slot;                     // thread that issues this cycle
  logic [14:0] thread_y [2];
  logic [15:0] thread_mantissa [2];
  logic [3:0]  thread_shift [2];
  logic [2:0]  thread_step [2];
  logic [15:0] step_result;              // result of the issuing thread's previous step

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      thread_step[0] <= STEP_IDLE;
      thread_step[1] <= STEP_IDLE;
    end else begin
      slot <= ~slot;
      if (thread_step[slot] != STEP_IDLE) begin
        thread_step[slot] <= thread_step[slot] + 3'd1;
      end
      if (normalize_valid) begin
        thread_step[~slot] <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (normalize_valid) begin
      thread_y[~slot] <= seed;
      thread_mantissa[~slot] <= mantissa_top;
      thread_shift[~slot] <= pair_shift_q;
    end
    if (thread_step[slot] == 3'd3) begin
      thread_y[slot] <= step_result[14:0];
    end
  end

  // MULTIPLIER OPERANDS
  // Steps 0 and 3 square y, steps 1 and 4 scale y^2 by the mantissa, steps 2 and 5 update y.
  localparam logic [1:0] OP_SQUARE = 2'd0;
  localparam logic [1:0] OP_SCALE = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [1:0]  operation;

  always_comb begin
    factor_a = {1'b0, thread_y[slot]};
    factor_b = step_result;
    operation = OP_UPDATE;
    case (thread_step[slot])
      3'd0: begin
        factor_b = {1'b0, thread_y[slot]};
        operation = OP_SQUARE;
      end
      3'd1,
      3'd4: begin
        factor_a = thread_mantissa[slot];
        operation = OP_SCALE;
      end
      3'd3: begin
        factor_a = step_result;
        operation = OP_SQUARE;
      end
      default: begin
      end
    endcase
  end

  // MULTIPLIER
  logic [23:0] product_high;
  logic [23:0] product_low;
  logic [1:0]  operation_q;
  logic        last_q;
  logic [3:0]  shift_q;
  logic [17:0] product_top;               // product bits 31:14
  logic [15:0] result;

  always_ff @(posedge clk) begin
    if (thread_step[slot] != STEP_IDLE) begin
      product_high <= factor_a * factor_b[15:8];
      product_low <= factor_a * factor_b[7:0];
      operation_q <= operation;
      shift_q <= thread_shift[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 1'b0;
    end else begin
      last_q <= (thread_step[slot] == 3'd5);
    end
  end

  assign product_top = 18'((({8'd0, product_high} << 8) + {8'd0, product_low}) >> 14);

  always_comb begin
    case (operation_q)
      OP_SQUARE: result = product_top[15:0];
      OP_SCALE: result = 16'd49152 - product_top[17:2];
      default: result = product_top[16:1];
    endcase
  end

  always_ff @(posedge clk) begin
    step_result <= result;
  end

  // RESULT
  // Over every normalized input the second update gives at most 32767, so the clamp to 32768 never
  // acts and is not built.
  always_ff @(posedge clk) begin
    if (last_q) begin
      root <= result[14:0];
      half_exponent <= shift_q;
    end
  end

endmodule
