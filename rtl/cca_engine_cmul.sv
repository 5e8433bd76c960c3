// Product unit: re = d0 c0 - d1 c1 and im = d2 c2 + d3 c3 (15 x 11 signed),
// with the rounding half of a 9-bit shift added, four cycles from operands to
// sums. The operands are registered, the second cycle forms each product in
// carry-save form, the third reduces the pairs of products to two words and
// the fourth ends in a prefix adder, so no cycle holds more than one carry
// chain.
module cca_engine_cmul (
  input  logic                     clk,
  input  logic [3:0][14:0]         data,
  input  logic [3:0][10:0]         coef,
  output logic signed [26:0]       re_sum,
  output logic signed [26:0]       im_sum
);

  logic [14:0] data_value [4];
  logic [10:0] coef_value [4];
  logic [26:0] product_save_comb [4];
  logic [26:0] product_carry_comb [4];
  logic [26:0] product_save [4];
  logic [26:0] product_carry [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      data_value[i] <= data[i];
      coef_value[i] <= coef[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_product
    cca_engine_mul_csa u_product (
      .data(data_value[i]),
      .coef(coef_value[i]),
      .save(product_save_comb[i]),
      .carry(product_carry_comb[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_save[i] <= product_save_comb[i];
      product_carry[i] <= product_carry_comb[i];
    end
  end

  // re: the subtracted product enters inverted, its two +1 join the rounding constant
  logic [26:0] re_save;
  logic [26:0] re_carry;
  logic [26:0] im_save;
  logic [26:0] im_carry;
  logic [26:0] re_save_comb;
  logic [26:0] re_carry_comb;
  logic [26:0] im_save_comb;
  logic [26:0] im_carry_comb;
  logic [26:0] re_sum_comb;
  logic [26:0] im_sum_comb;

  cca_engine_csa_add4 u_re (
    .a(product_save[0]),
    .b(product_carry[0]),
    .c(~product_save[1]),
    .d(~product_carry[1]),
    .constant(27'd258),
    .save(re_save_comb),
    .carry(re_carry_comb)
  );

  cca_engine_csa_add4 u_im (
    .a(product_save[2]),
    .b(product_carry[2]),
    .c(product_save[3]),
    .d(product_carry[3]),
    .constant(27'd256),
    .save(im_save_comb),
    .carry(im_carry_comb)
  );

  always_ff @(posedge clk) begin
    re_save <= re_save_comb;
    re_carry <= re_carry_comb;
    im_save <= im_save_comb;
    im_carry <= im_carry_comb;
  end

  cca_engine_prefix_add #(.WIDTH(27)) u_re_add (
    .a(re_save),
    .b(re_carry),
    .carry_in(1'b0),
    .sum(re_sum_comb)
  );

  cca_engine_prefix_add #(.WIDTH(27)) u_im_add (
    .a(im_save),
    .b(im_carry),
    .carry_in(1'b0),
    .sum(im_sum_comb)
  );

  always_ff @(posedge clk) begin
    re_sum <= re_sum_comb;
    im_sum <= im_sum_comb;
  end

endmodule
