// Power sums P and D, threshold compare and dwell of the 16 subchannel contexts.
// P (the newest 32 samples) and D (the 32 before them) are accumulated in step with
// the correlation. Each sample then goes through products of 11-bit halves, the
// squares and the product P D, the rows of T P D, and the compare
// 256 |C|^2 >= T P D as the sign of their difference. A per-subchannel run count
// reports the sample at which the run of passing samples reaches the dwell.
module cca_normalize
  import cca_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [NUM_SUB-1:0]          sub_mask,
  input  logic                        enable,
  input  logic [7:0]                  threshold,
  input  logic [7:0]                  dwell_last,
  input  logic [POWER_BITS-1:0]       min_power,

  // from the correlation
  input  logic [3:0]                  ahead_sub,
  input  logic                        ahead_fresh,
  input  logic                        delta_valid,
  input  logic [3:0]                  delta_sub,
  input  logic [1:0][ED_BITS-1:0]     delta_power_change,
  input  logic [1:0][ED_BITS-1:0]     delta_delayed_change,
  input  logic                        sum_valid,
  input  logic [3:0]                  sum_sub,
  input  logic [FILL_BITS-1:0]        sum_fill,
  input  logic [COUNT_BITS-1:0]       sum_index,
  input  logic signed [CORR_BITS-1:0] sum_re,
  input  logic signed [CORR_BITS-1:0] sum_im,

  // detection
  output logic                        found,
  output logic [3:0]                  found_sub,
  output logic [COUNT_BITS-1:0]       found_index,
  output logic [CORR_BITS-1:0]        found_re,
  output logic [CORR_BITS-1:0]        found_im
);

  localparam int HALF = 11;
  localparam int SQUARE_BITS = 2 * CORR_BITS;
  localparam int PART_LOW = 14;
  localparam int PART_MIDDLE = 15;

  // power sums
  logic [POWER_BITS-1:0] power_sum;
  logic [POWER_BITS-1:0] delayed_sum;

  cca_radio_accumulate #(.WIDTH(POWER_BITS)) u_power (
    .clk(clk),
    .reset_n(reset_n),
    .ahead_sub(ahead_sub),
    .ahead_restart(ahead_fresh),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta({delta_power_change[1][POWER_BITS-1:0], delta_power_change[0][POWER_BITS-1:0]}),
    .total(power_sum)
  );

  cca_radio_accumulate #(.WIDTH(POWER_BITS)) u_delayed_power (
    .clk(clk),
    .reset_n(reset_n),
    .ahead_sub(ahead_sub),
    .ahead_restart(ahead_fresh),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta({delta_delayed_change[1][POWER_BITS-1:0], delta_delayed_change[0][POWER_BITS-1:0]}),
    .total(delayed_sum)
  );

  // sample fields carried down the compare
  localparam int STAGES = 9;
  localparam int CARRIED_BITS = 4 + COUNT_BITS + 2 * CORR_BITS + 1;

  logic [STAGES-1:0]       carried_valid;
  logic [CARRIED_BITS-1:0] carried [STAGES];
  logic                    ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carried_valid <= '0;
    end else begin
      carried_valid <= {carried_valid[STAGES-2:0], sum_valid};
    end
  end

  // Both windows are full and hold enough power. A delayed window of silence
  // gives D = 0 and C = 0, which would pass the compare for every threshold.
  assign ready = (sum_fill >= 7'(LAG + WINDOW - 1)) & (power_sum >= min_power) & (delayed_sum >= min_power);

  always_ff @(posedge clk) begin
    carried[0] <= {sum_sub, sum_index, sum_re, sum_im, ready};
    for (int i = 1; i < STAGES; i++) begin
      carried[i] <= carried[i-1];
    end
  end

  // products of the 11-bit halves, in carry-save form
  localparam int FACTOR = 12;
  localparam int PRODUCT_BITS = 2 * FACTOR;
  localparam int PRODUCTS = 10;

  logic signed [FACTOR-1:0] re_high;
  logic signed [FACTOR-1:0] re_low;
  logic signed [FACTOR-1:0] im_high;
  logic signed [FACTOR-1:0] im_low;
  logic signed [FACTOR-1:0] power_high;
  logic signed [FACTOR-1:0] power_low;
  logic signed [FACTOR-1:0] delayed_high;
  logic signed [FACTOR-1:0] delayed_low;

  // The sums are registered once more here, away from their context write fanout.
  logic [CORR_BITS-1:0]  operand_re;
  logic [CORR_BITS-1:0]  operand_im;
  logic [POWER_BITS-1:0] operand_power;
  logic [POWER_BITS-1:0] operand_delayed;

  always_ff @(posedge clk) begin
    operand_re <= sum_re;
    operand_im <= sum_im;
    operand_power <= power_sum;
    operand_delayed <= delayed_sum;
  end

  assign re_high = FACTOR'($signed(operand_re[CORR_BITS-1:HALF]));
  assign re_low = {1'b0, operand_re[HALF-1:0]};
  assign im_high = FACTOR'($signed(operand_im[CORR_BITS-1:HALF]));
  assign im_low = {1'b0, operand_im[HALF-1:0]};
  assign power_high = {2'b0, operand_power[POWER_BITS-1:HALF]};
  assign power_low = {1'b0, operand_power[HALF-1:0]};
  assign delayed_high = {2'b0, operand_delayed[POWER_BITS-1:HALF]};
  assign delayed_low = {1'b0, operand_delayed[HALF-1:0]};

  logic signed [FACTOR-1:0] first_factor [PRODUCTS];
  logic signed [FACTOR-1:0] second_factor [PRODUCTS];
  logic [PRODUCT_BITS-1:0]  row_sum [PRODUCTS];
  logic [PRODUCT_BITS-1:0]  row_carry [PRODUCTS];
  logic [PRODUCT_BITS-1:0]  product_rows [PRODUCTS][2];

  // high times high, high times low, low times low
  assign first_factor[0] = re_high;
  assign second_factor[0] = re_high;
  assign first_factor[1] = re_high;
  assign second_factor[1] = re_low;
  assign first_factor[2] = re_low;
  assign second_factor[2] = re_low;
  assign first_factor[3] = im_high;
  assign second_factor[3] = im_high;
  assign first_factor[4] = im_high;
  assign second_factor[4] = im_low;
  assign first_factor[5] = im_low;
  assign second_factor[5] = im_low;
  assign first_factor[6] = power_high;
  assign second_factor[6] = delayed_high;
  assign first_factor[7] = power_high;
  assign second_factor[7] = delayed_low;
  assign first_factor[8] = power_low;
  assign second_factor[8] = delayed_high;
  assign first_factor[9] = power_low;
  assign second_factor[9] = delayed_low;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    cca_radio_multiply #(
      .A_BITS(FACTOR),
      .B_BITS(FACTOR),
      .WIDTH(PRODUCT_BITS)
    ) u_multiply (
      .a(first_factor[k]),
      .b(second_factor[k]),
      .sum(row_sum[k]),
      .carry(row_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PRODUCTS; k++) begin
      product_rows[k][0] <= row_sum[k];
      product_rows[k][1] <= row_carry[k];
    end
  end

  // Every product fits 24 signed bits, so the words resolve exactly.
  logic [PRODUCT_BITS-1:0] product_next [PRODUCTS];
  logic [PRODUCT_BITS-1:0] product [PRODUCTS];
  logic [PRODUCTS-1:0]     unused_product_carries;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_resolve
    cca_radio_prefix_add #(.WIDTH(PRODUCT_BITS)) u_add (
      .a(product_rows[k][0]),
      .b(product_rows[k][1]),
      .carry_in(1'b0),
      .sum(product_next[k]),
      .carry_out(unused_product_carries[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PRODUCTS; k++) begin
      product[k] <= product_next[k];
    end
  end

  // The square of h 2^11 + l is h^2 2^22 + h l 2^12 + l^2, and the product of two
  // such numbers has its two cross terms at 2^11.
  function automatic logic [SQUARE_BITS-1:0] square_term(input logic [PRODUCT_BITS-1:0] value, input int weight);
    return SQUARE_BITS'($signed(value)) << weight;
  endfunction

  logic [SQUARE_BITS-1:0] magnitude_row_sum;
  logic [SQUARE_BITS-1:0] magnitude_row_carry;
  logic [SQUARE_BITS-1:0] power_row_sum;
  logic [SQUARE_BITS-1:0] power_row_carry;
  logic [SQUARE_BITS-1:0] magnitude_rows [2];

  cca_radio_compress #(
    .ROWS(6),
    .WIDTH(SQUARE_BITS)
  ) u_magnitude_terms (
    .rows({
      square_term(product[5], 0),
      square_term(product[4], HALF + 1),
      square_term(product[3], 2 * HALF),
      square_term(product[2], 0),
      square_term(product[1], HALF + 1),
      square_term(product[0], 2 * HALF)
    }),
    .sum(magnitude_row_sum),
    .carry(magnitude_row_carry)
  );

  cca_radio_compress #(
    .ROWS(4),
    .WIDTH(SQUARE_BITS)
  ) u_power_terms (
    .rows({
      square_term(product[9], 0),
      square_term(product[8], HALF),
      square_term(product[7], HALF),
      square_term(product[6], 2 * HALF)
    }),
    .sum(power_row_sum),
    .carry(power_row_carry)
  );

  // P D is resolved in three parts over three stages, the first behind its compress.
  // The magnitude stays in carry-save form until the compare.
  logic [PART_LOW-1:0]              part_low_next;
  logic                             part_low_carry;
  logic [PART_LOW-1:0]              product_low [2];
  logic                             product_low_carry;
  logic [SQUARE_BITS-PART_LOW-1:0]  upper_rows [2];
  logic [SQUARE_BITS-1:0]           magnitude_wait [2];

  cca_radio_prefix_add #(.WIDTH(PART_LOW)) u_power_low (
    .a(power_row_sum[PART_LOW-1:0]),
    .b(power_row_carry[PART_LOW-1:0]),
    .carry_in(1'b0),
    .sum(part_low_next),
    .carry_out(part_low_carry)
  );

  always_ff @(posedge clk) begin
    magnitude_rows[0] <= magnitude_row_sum;
    magnitude_rows[1] <= magnitude_row_carry;
    product_low[0] <= part_low_next;
    product_low_carry <= part_low_carry;
    upper_rows[0] <= power_row_sum[SQUARE_BITS-1:PART_LOW];
    upper_rows[1] <= power_row_carry[SQUARE_BITS-1:PART_LOW];
  end

  logic [PART_MIDDLE-1:0]                       part_middle_next;
  logic                                         part_middle_carry;
  logic [PART_MIDDLE-1:0]                       product_middle;
  logic                                         product_middle_carry;
  logic [SQUARE_BITS-PART_LOW-PART_MIDDLE-1:0]  part_high_rows [2];

  cca_radio_prefix_add #(.WIDTH(PART_MIDDLE)) u_power_middle (
    .a(upper_rows[0][PART_MIDDLE-1:0]),
    .b(upper_rows[1][PART_MIDDLE-1:0]),
    .carry_in(product_low_carry),
    .sum(part_middle_next),
    .carry_out(part_middle_carry)
  );

  always_ff @(posedge clk) begin
    magnitude_wait[0] <= magnitude_rows[0];
    magnitude_wait[1] <= magnitude_rows[1];
    product_low[1] <= product_low[0];
    product_middle <= part_middle_next;
    product_middle_carry <= part_middle_carry;
    part_high_rows[0] <= upper_rows[0][SQUARE_BITS-PART_LOW-1:PART_MIDDLE];
    part_high_rows[1] <= upper_rows[1][SQUARE_BITS-PART_LOW-1:PART_MIDDLE];
  end

  logic [SQUARE_BITS-PART_LOW-PART_MIDDLE-1:0] part_high_next;
  logic                                        unused_power_carry;
  logic [SQUARE_BITS-1:0]                      power_product;
  logic [SQUARE_BITS-1:0]                      magnitude_held [2];

  cca_radio_prefix_add #(.WIDTH(SQUARE_BITS - PART_LOW - PART_MIDDLE)) u_power_high (
    .a(part_high_rows[0]),
    .b(part_high_rows[1]),
    .carry_in(product_middle_carry),
    .sum(part_high_next),
    .carry_out(unused_power_carry)
  );

  always_ff @(posedge clk) begin
    power_product <= {part_high_next, product_middle, product_low[1]};
    magnitude_held[0] <= magnitude_wait[0];
    magnitude_held[1] <= magnitude_wait[1];
  end

  // The difference 256 |C|^2 - T P D lies between -2^48 and 2^49 and is formed
  // modulo 2^52. T P D is subtracted as T (~P D) + T, one row for each bit of T, so
  // the difference is a single carry-save tree of eleven rows.
  localparam int COMPARE_BITS = SQUARE_BITS + 8;

  logic [COMPARE_BITS-1:0] inverted_product;

  assign inverted_product = ~COMPARE_BITS'(power_product);

  function automatic logic [COMPARE_BITS-1:0] threshold_row(
    input logic [7:0]              factor,
    input logic [COMPARE_BITS-1:0] value,
    input int                      k
  );
    return factor[k] ? value << k : '0;
  endfunction

  logic [COMPARE_BITS-1:0] difference_sum;
  logic [COMPARE_BITS-1:0] difference_carry;
  logic [COMPARE_BITS-1:0] difference_rows [2];

  cca_radio_compress #(
    .ROWS(11),
    .WIDTH(COMPARE_BITS)
  ) u_difference_rows (
    .rows({
      {magnitude_held[0], 8'd0},
      {magnitude_held[1], 8'd0},
      COMPARE_BITS'(threshold),
      threshold_row(threshold, inverted_product, 7),
      threshold_row(threshold, inverted_product, 6),
      threshold_row(threshold, inverted_product, 5),
      threshold_row(threshold, inverted_product, 4),
      threshold_row(threshold, inverted_product, 3),
      threshold_row(threshold, inverted_product, 2),
      threshold_row(threshold, inverted_product, 1),
      threshold_row(threshold, inverted_product, 0)
    }),
    .sum(difference_sum),
    .carry(difference_carry)
  );

  always_ff @(posedge clk) begin
    difference_rows[0] <= difference_sum;
    difference_rows[1] <= difference_carry;
  end

  // sign of the difference, its carry resolved in two halves
  localparam int SIGN_LOW = COMPARE_BITS / 2;
  localparam int SIGN_HIGH = COMPARE_BITS - SIGN_LOW;

  logic [SIGN_LOW-1:0]  unused_low_sum;
  logic                 low_carry_next;
  logic                 low_carry;
  logic [SIGN_HIGH-1:0] high_rows [2];
  logic [SIGN_HIGH-1:0] high_sum;
  logic                 unused_high_carry;
  logic                 pass;

  cca_radio_prefix_add #(.WIDTH(SIGN_LOW)) u_sign_low (
    .a(difference_rows[0][SIGN_LOW-1:0]),
    .b(difference_rows[1][SIGN_LOW-1:0]),
    .carry_in(1'b0),
    .sum(unused_low_sum),
    .carry_out(low_carry_next)
  );

  always_ff @(posedge clk) begin
    low_carry <= low_carry_next;
    high_rows[0] <= difference_rows[0][COMPARE_BITS-1:SIGN_LOW];
    high_rows[1] <= difference_rows[1][COMPARE_BITS-1:SIGN_LOW];
  end

  cca_radio_prefix_add #(.WIDTH(SIGN_HIGH)) u_sign_high (
    .a(high_rows[0]),
    .b(high_rows[1]),
    .carry_in(low_carry),
    .sum(high_sum),
    .carry_out(unused_high_carry)
  );

  always_ff @(posedge clk) begin
    pass <= carried[STAGES-2][0] & ~high_sum[SIGN_HIGH-1];
  end

  // dwell
  logic                  compared_valid;
  logic [3:0]            compared_sub;
  logic [COUNT_BITS-1:0] compared_index;
  logic [CORR_BITS-1:0]  compared_re;
  logic [CORR_BITS-1:0]  compared_im;
  logic [7:0]            run [NUM_SUB];
  logic [7:0]            run_now;
  logic [7:0]            run_next;

  assign compared_valid = carried_valid[STAGES-1];
  assign {compared_sub, compared_index, compared_re, compared_im} = carried[STAGES-1][CARRIED_BITS-1:1];

  // The run and the mask bit are read a stage ahead. The sample being compared
  // meanwhile writes its own run, which is taken instead for the same subchannel.
  logic [3:0] upcoming_sub;
  logic       compared_enabled;

  assign upcoming_sub = carried[STAGES-2][CARRIED_BITS-1 -: 4];

  always_ff @(posedge clk) begin
    if (compared_valid && compared_sub == upcoming_sub) begin
      run_now <= run_next;
    end else begin
      run_now <= run[upcoming_sub];
    end
    compared_enabled <= sub_mask[upcoming_sub];
  end

  always_comb begin
    if (!pass) begin
      run_next = '0;
    end else if (run_now == 8'hFF) begin
      run_next = run_now;
    end else begin
      run_next = run_now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (!reset_n) begin
        run[s] <= '0;
      end else if (compared_valid && compared_sub == 4'(s)) begin
        run[s] <= run_next;
      end
    end
  end

  assign found = compared_valid & pass & (run_now == dwell_last) & enable & compared_enabled;
  assign found_sub = compared_sub;
  assign found_index = compared_index;
  assign found_re = compared_re;
  assign found_im = compared_im;

endmodule
