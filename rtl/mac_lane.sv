// Complex multiply-add lane that sums four 17x17 products in pairs or all together.
module mac_lane (
  input  logic               clk,
  input  logic signed [16:0] multiplicand [4],
  input  logic signed [16:0] multiplier [4],
  input  logic               split,          // pair sum is (first product << 16) + second product
  input  logic               quad,           // first sum takes all four products
  output logic signed [49:0] sum_first,
  output logic signed [49:0] sum_second
);

  // OPERAND REGISTERS
  logic signed [16:0] operand_a [4];
  logic signed [16:0] operand_b [4];
  logic               split_operand;
  logic               quad_operand;

  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
    split_operand <= split;
    quad_operand <= quad;
  end

  // HALF PRODUCTS
  // Each 17x17 product is taken as two 17x9 products, one per half of operand b, so the partial
  // product tree and the final carry chain fall into different cycles.
  logic signed [25:0] product_high [4];
  logic signed [25:0] product_low [4];
  logic               split_product;
  logic               quad_product;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_high[i] <= operand_a[i] * $signed(operand_b[i][16:8]);
      product_low[i] <= operand_a[i] * $signed({1'b0, operand_b[i][7:0]});
    end
    split_product <= split_operand;
    quad_product <= quad_operand;
  end

  // PAIR SUMS
  logic signed [49:0] term_high [4];
  logic signed [49:0] term_low [4];
  logic signed [49:0] pair_first;
  logic signed [49:0] pair_second;
  logic signed [49:0] pair_first_q;
  logic signed [49:0] pair_second_q;
  logic               quad_pair;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term_high[i] = 50'(product_high[i]) <<< 8;
      term_low[i] = 50'(product_low[i]);
      if (split_product && (i % 2 == 0)) begin
        term_high[i] = 50'(product_high[i]) <<< 24;
        term_low[i] = 50'(product_low[i]) <<< 16;
      end
    end
    pair_first = term_high[0] + term_low[0] + term_high[1] + term_low[1];
    pair_second = term_high[2] + term_low[2] + term_high[3] + term_low[3];
  end

  always_ff @(posedge clk) begin
    pair_first_q <= pair_first;
    pair_second_q <= pair_second;
    quad_pair <= quad_product;
  end

  // OUTPUT SUMS
  always_ff @(posedge clk) begin
    if (quad_pair) begin
      sum_first <= pair_first_q + pair_second_q;
    end else begin
      sum_first <= pair_first_q;
    end
    sum_second <= pair_second_q;
  end

endmodule
