// Radix-2 butterfly with two shared multipliers, taking one word pair every second cycle.
module butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inverse,   // 0 forward, 1 inverse
  input  logic        load_a,
  input  logic        load_b,    // at most every second cycle
  input  logic [31:0] operand,   // [15:0] real, [31:16] imaginary
  input  logic [31:0] twiddle,   // [15:0] cos, [31:16] sin, taken with load_b
  output logic        store_a,   // result takes a' at the next edge
  output logic        store_b,   // result takes b' at the next edge
  output logic [31:0] result
);

  // LAUNCH PIPELINE
  logic [4:0] launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
    end else begin
      launch <= {launch[3:0], load_b};
    end
  end

  assign store_a = launch[3];
  assign store_b = launch[4];

  // OPERAND A
  logic [31:0] a_word;

  always_ff @(posedge clk) begin
    if (load_a) begin
      a_word <= operand;
    end
  end

  // SUM AND DIFFERENCE
  logic [16:0] a_re;
  logic [16:0] a_im;
  logic [16:0] b_re;
  logic [16:0] b_im;
  logic [16:0] diff_re;
  logic [16:0] diff_im;
  logic [15:0] half_sum_re;
  logic [15:0] half_sum_im;
  logic [16:0] mul_in_re;
  logic [16:0] mul_in_im;
  logic [31:0] keep_next;

  assign a_re = {a_word[15], a_word[15:0]};
  assign a_im = {a_word[31], a_word[31:16]};
  assign b_re = {operand[15], operand[15:0]};
  assign b_im = {operand[31], operand[31:16]};

  assign diff_re = a_re - b_re;
  assign diff_im = a_im - b_im;
  assign half_sum_re = 16'((a_re + b_re + 17'd1) >> 1);
  assign half_sum_im = 16'((a_im + b_im + 17'd1) >> 1);

  // The forward pass multiplies a - b, the inverse pass multiplies b alone.
  assign mul_in_re = inverse ? b_re : diff_re;
  assign mul_in_im = inverse ? b_im : diff_im;
  assign keep_next = inverse ? a_word : {half_sum_im, half_sum_re};

  // MULTIPLIER INPUTS
  logic signed [16:0] mul_x0;
  logic signed [16:0] mul_x1;
  logic [15:0]        cos_q;
  logic [15:0]        sin_q;
  logic [31:0]        keep_first;
  logic [31:0]        keep_last;

  // The operands swap after the first cycle, so each multiplier keeps its twiddle part for both products.
  always_ff @(posedge clk) begin
    if (load_b) begin
      mul_x0 <= mul_in_re;
      mul_x1 <= mul_in_im;
    end else if (launch[0]) begin
      mul_x0 <= mul_x1;
      mul_x1 <= mul_x0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_b) begin
      cos_q <= twiddle[15:0];
      sin_q <= twiddle[31:16];
      keep_first <= keep_next;
    end
  end

  always_ff @(posedge clk) begin
    if (launch[1]) begin
      keep_last <= keep_first;
    end
  end

  // HALF PRODUCTS
  logic signed [8:0]  cos_low;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  sin_low;
  logic signed [7:0]  sin_high;
  logic signed [24:0] cos_low_product;
  logic signed [24:0] cos_high_product;
  logic signed [24:0] sin_low_product;
  logic signed [24:0] sin_high_product;

  assign cos_low = {1'b0, cos_q[7:0]};
  assign cos_high = cos_q[15:8];
  assign sin_low = {1'b0, sin_q[7:0]};
  assign sin_high = sin_q[15:8];

  always_ff @(posedge clk) begin
    cos_low_product <= mul_x0 * cos_low;
    cos_high_product <= mul_x0 * cos_high;
    sin_low_product <= mul_x1 * sin_low;
    sin_high_product <= mul_x1 * sin_high;
  end

  // PRODUCT SUM
  logic [33:0] cos_full;
  logic [33:0] sin_full;
  logic [33:0] sin_term;
  logic [33:0] round_bias;
  logic        subtract;
  logic [18:0] sum_q;       // bits 33:15 of the rounded sum
  logic [18:0] sum_first;

  assign cos_full = {{1{cos_high_product[24]}}, cos_high_product, 8'd0} + {{9{cos_low_product[24]}}, cos_low_product};
  assign sin_full = {{1{sin_high_product[24]}}, sin_high_product, 8'd0} + {{9{sin_low_product[24]}}, sin_low_product};

  // Forward: real = c dr + s di, imaginary = c di - s dr. Inverse: real = c br - s bi, imaginary = c bi + s br.
  assign subtract = inverse ^ launch[2];
  assign sin_term = subtract ? ~sin_full : sin_full;
  assign round_bias = inverse ? 34'h0_0000_4000 : 34'h0_0000_8000;

  always_ff @(posedge clk) begin
    sum_q <= 19'((cos_full + sin_term + round_bias + {33'd0, subtract}) >> 15);
    sum_first <= sum_q;
  end

  // FORWARD RESULT
  logic [15:0] forward_re;
  logic [15:0] forward_im;

  assign forward_re = saturate_high(sum_first[18:1]);
  assign forward_im = saturate_high(sum_q[18:1]);

  // INVERSE RESULT
  logic [19:0] keep_re;
  logic [19:0] keep_im;
  logic [19:0] twist_re;
  logic [19:0] twist_im;
  logic [18:0] upper_re;
  logic [18:0] upper_im;
  logic [18:0] lower_re;
  logic [18:0] lower_im;

  assign keep_re = {{4{keep_last[15]}}, keep_last[15:0]};
  assign keep_im = {{4{keep_last[31]}}, keep_last[31:16]};
  assign twist_re = {sum_first[18], sum_first};
  assign twist_im = {sum_q[18], sum_q};

  assign upper_re = 19'((keep_re + twist_re + 20'd1) >> 1);
  assign upper_im = 19'((keep_im + twist_im + 20'd1) >> 1);
  assign lower_re = 19'((keep_re - twist_re + 20'd1) >> 1);
  assign lower_im = 19'((keep_im - twist_im + 20'd1) >> 1);

  // OUTPUT WORDS
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [31:0] second_hold;

  assign first_word = inverse ? {saturate_low(upper_im), saturate_low(upper_re)} : keep_last;
  assign second_word = inverse ? {saturate_low(lower_im), saturate_low(lower_re)} : {forward_im, forward_re};

  always_ff @(posedge clk) begin
    if (store_a) begin
      result <= first_word;
      second_hold <= second_word;
    end else if (store_b) begin
      result <= second_hold;
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate_high(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] saturate_low(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
