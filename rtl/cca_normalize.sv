// Power sum P, threshold compare and dwell of the 16 subchannel contexts.
// P is updated in step with the correlation. Each sample then goes through squares
// built from products of 11-bit halves, the product T P^2 as one row per bit of T,
// and the compare 256 |C|^2 >= T P^2 as the sign of their difference. A
// per-subchannel run count reports the sample at which the run of passing samples
// reaches the dwell.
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
  input  logic [3:0]                  next_sub,
  input  logic                        delta_valid,
  input  logic [3:0]                  delta_sub,
  input  logic                        next_fresh,
  input  logic signed [17:0]          delta_power_change,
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
  localparam int POWER_SQUARE_BITS = 2 * POWER_BITS;

  // power sums, with the same read, bypass and late write as the correlation
  logic [POWER_BITS-1:0] power_context [NUM_SUB];
  logic [POWER_BITS-1:0] power_read;
  logic [POWER_BITS-1:0] power_base;
  logic [POWER_BITS-1:0] power_next;
  logic [POWER_BITS-1:0] power_sum;
  logic                  power_bypass;
  logic                  unused_power_carry;

  always_ff @(posedge clk) begin
    if (next_fresh) begin
      power_read <= '0;
    end else if (sum_valid && sum_sub == next_sub) begin
      power_read <= power_sum;
    end else begin
      power_read <= power_context[next_sub];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_bypass <= 1'b0;
    end else begin
      power_bypass <= delta_valid & (delta_sub == next_sub) & ~next_fresh;
    end
  end

  assign power_base = power_bypass ? power_sum : power_read;

  cca_radio_prefix_add #(.WIDTH(POWER_BITS)) u_power_next (
    .a(power_base),
    .b(POWER_BITS'(delta_power_change)),
    .carry_in(1'b0),
    .sum(power_next),
    .carry_out(unused_power_carry)
  );

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      power_context[sum_sub] <= power_sum;
    end
  end

  always_ff @(posedge clk) begin
    power_sum <= power_next;
  end

  // sample fields carried down the compare
  localparam int STAGES = 6;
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

  // The window is full and holds enough power.
  assign ready = (sum_fill >= 7'(LAG + WINDOW - 1)) & (power_sum >= min_power);

  always_ff @(posedge clk) begin
    carried[0] <= {sum_sub, sum_index, sum_re, sum_im, ready};
    for (int i = 1; i < STAGES; i++) begin
      carried[i] <= carried[i-1];
    end
  end

  // products of the 11-bit halves, in carry-save form
  localparam int FACTOR = 12;
  localparam int PRODUCT_BITS = 2 * FACTOR;

  logic signed [FACTOR-1:0] re_high;
  logic signed [FACTOR-1:0] re_low;
  logic signed [FACTOR-1:0] im_high;
  logic signed [FACTOR-1:0] im_low;
  logic signed [FACTOR-1:0] power_high;
  logic signed [FACTOR-1:0] power_low;

  assign re_high = FACTOR'($signed(sum_re[CORR_BITS-1:HALF]));
  assign re_low = {1'b0, sum_re[HALF-1:0]};
  assign im_high = FACTOR'($signed(sum_im[CORR_BITS-1:HALF]));
  assign im_low = {1'b0, sum_im[HALF-1:0]};
  assign power_high = {2'b0, power_sum[POWER_BITS-1:HALF]};
  assign power_low = {1'b0, power_sum[HALF-1:0]};

  logic signed [FACTOR-1:0] first_factor [9];
  logic signed [FACTOR-1:0] second_factor [9];
  logic [PRODUCT_BITS-1:0]  row_sum [9];
  logic [PRODUCT_BITS-1:0]  row_carry [9];
  logic [PRODUCT_BITS-1:0]  product_rows [9][2];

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
  assign second_factor[6] = power_high;
  assign first_factor[7] = power_high;
  assign second_factor[7] = power_low;
  assign first_factor[8] = power_low;
  assign second_factor[8] = power_low;

  for (genvar k = 0; k < 9; k++) begin : g_product
    cca_radio_multiply #(
      .A_BITS(FACTOR),
      .B_BITS(FACTOR),
      .WIDTH(PRODUCT_BITS)
    ) u_multiply (
      .a(first_factor[k]),
      .b(second_factor[k]),
      .enable(1'b1),
      .sum(row_sum[k]),
      .carry(row_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      product_rows[k][0] <= row_sum[k];
      product_rows[k][1] <= row_carry[k];
    end
  end

  // Every product fits 24 signed bits, so the words resolve exactly.
  logic [PRODUCT_BITS-1:0] product_next [9];
  logic [PRODUCT_BITS-1:0] product [9];
  logic [8:0]              unused_product_carries;

  for (genvar k = 0; k < 9; k++) begin : g_resolve
    cca_radio_prefix_add #(.WIDTH(PRODUCT_BITS)) u_add (
      .a(product_rows[k][0]),
      .b(product_rows[k][1]),
      .carry_in(1'b0),
      .sum(product_next[k]),
      .carry_out(unused_product_carries[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      product[k] <= product_next[k];
    end
  end

  // The square of h 2^11 + l is h^2 2^22 + h l 2^12 + l^2.
  function automatic logic [SQUARE_BITS-1:0] square_term(input logic [PRODUCT_BITS-1:0] value, input int weight);
    return SQUARE_BITS'($signed(value)) << weight;
  endfunction

  logic [SQUARE_BITS-1:0] magnitude_row_sum;
  logic [SQUARE_BITS-1:0] magnitude_row_carry;
  logic [SQUARE_BITS-1:0] power_row_sum;
  logic [SQUARE_BITS-1:0] power_row_carry;
  logic [SQUARE_BITS-1:0] magnitude_rows [2];
  logic [SQUARE_BITS-1:0] power_rows [2];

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
    .ROWS(3),
    .WIDTH(SQUARE_BITS)
  ) u_power_terms (
    .rows({
      square_term(product[8], 0),
      square_term(product[7], HALF + 1),
      square_term(product[6], 2 * HALF)
    }),
    .sum(power_row_sum),
    .carry(power_row_carry)
  );

  always_ff @(posedge clk) begin
    magnitude_rows[0] <= magnitude_row_sum;
    magnitude_rows[1] <= magnitude_row_carry;
    power_rows[0] <= power_row_sum;
    power_rows[1] <= power_row_carry;
  end

  // power square; the magnitude stays in carry-save form until the compare
  logic [SQUARE_BITS-1:0]       power_square_next;
  logic [SQUARE_BITS-1:0]       magnitude_wait [2];
  logic [POWER_SQUARE_BITS-1:0] power_square;
  logic                         unused_square_carry;

  cca_radio_prefix_add #(.WIDTH(SQUARE_BITS)) u_power_square_add (
    .a(power_rows[0]),
    .b(power_rows[1]),
    .carry_in(1'b0),
    .sum(power_square_next),
    .carry_out(unused_square_carry)
  );

  always_ff @(posedge clk) begin
    magnitude_wait[0] <= magnitude_rows[0];
    magnitude_wait[1] <= magnitude_rows[1];
    power_square <= power_square_next[POWER_SQUARE_BITS-1:0];
  end

  // threshold product T P^2, one row for each bit of T
  localparam int COMPARE_BITS = SQUARE_BITS + 8;

  function automatic logic [COMPARE_BITS-1:0] threshold_row(
    input logic [7:0]                   factor,
    input logic [POWER_SQUARE_BITS-1:0] value,
    input int                           k
  );
    return factor[k] ? COMPARE_BITS'(value) << k : '0;
  endfunction

  logic [COMPARE_BITS-1:0] scaled_sum;
  logic [COMPARE_BITS-1:0] scaled_carry;
  logic [COMPARE_BITS-1:0] scaled_rows [2];
  logic [SQUARE_BITS-1:0]  magnitude_held [2];

  cca_radio_compress #(
    .ROWS(8),
    .WIDTH(COMPARE_BITS)
  ) u_scaled_rows (
    .rows({
      threshold_row(threshold, power_square, 7),
      threshold_row(threshold, power_square, 6),
      threshold_row(threshold, power_square, 5),
      threshold_row(threshold, power_square, 4),
      threshold_row(threshold, power_square, 3),
      threshold_row(threshold, power_square, 2),
      threshold_row(threshold, power_square, 1),
      threshold_row(threshold, power_square, 0)
    }),
    .sum(scaled_sum),
    .carry(scaled_carry)
  );

  always_ff @(posedge clk) begin
    magnitude_held[0] <= magnitude_wait[0];
    magnitude_held[1] <= magnitude_wait[1];
    scaled_rows[0] <= scaled_sum;
    scaled_rows[1] <= scaled_carry;
  end

  // The difference D = 256 |C|^2 - T P^2 lies between -2^50 and 2^51, and the
  // magnitude words only add up to |C|^2 modulo 2^44, so D is formed modulo 2^52
  // (as 256 |C|^2 + ~sum + ~carry + 2). D is negative exactly when its two top bits
  // are both set there.
  logic [COMPARE_BITS-1:0] difference_sum;
  logic [COMPARE_BITS-1:0] difference_carry;
  logic [COMPARE_BITS-1:0] difference;
  logic                    unused_difference_carry;
  logic                    pass;

  cca_radio_compress #(
    .ROWS(4),
    .WIDTH(COMPARE_BITS)
  ) u_difference_rows (
    .rows({
      {magnitude_held[0], 8'd0},
      {magnitude_held[1], 8'd0},
      ~scaled_rows[0],
      ~scaled_rows[1]
    }),
    .sum(difference_sum),
    .carry(difference_carry)
  );

  cca_radio_prefix_add #(.WIDTH(COMPARE_BITS)) u_difference (
    .a(difference_sum),
    .b({difference_carry[COMPARE_BITS-1:1], 1'b1}),
    .carry_in(1'b1),
    .sum(difference),
    .carry_out(unused_difference_carry)
  );

  always_ff @(posedge clk) begin
    pass <= carried[STAGES-2][0] & ~(difference[COMPARE_BITS-1] & difference[COMPARE_BITS-2]);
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
