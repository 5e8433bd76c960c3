// Delayed autocorrelation C of the 16 subchannel contexts, and the history traffic.
// A beat of an enabled subchannel is requantized and issues its history requests at
// once: the first beat of a word reads the words 8 and 16 back, the second writes the
// assembled word. The samples then wait in a fixed delay line until the read data is
// in, go one per cycle through the products and the fill-count gating, and update
// the context sums in a read-modify-write with a one-sample bypass.
module cca_autocorr
  import cca_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [NUM_SUB-1:0]        sub_mask,

  // beats from the FIFO
  input  logic                      beat_valid,
  input  logic                      beat_enabled,
  input  logic [3:0]                head_tag,
  input  logic [63:0]               beat_data,
  output logic                      beat_taken,

  // history
  output logic                      hist_req,
  output logic                      hist_we,
  output logic [HIST_ADDR_BITS-1:0] hist_addr,
  output logic [63:0]               hist_wdata,
  input  logic [63:0]               hist_rdata,

  // sample stream to the power and energy sums
  output logic [3:0]                next_sub,
  output logic                      delta_valid,
  output logic                      next_fresh,
  output logic                      next_block_start,
  output logic [3:0]                delta_sub,
  output logic [COUNT_BITS-1:0]     delta_index,
  output logic signed [17:0]        delta_power_change,
  output logic [15:0]               delta_power,

  // correlation, one stage after the deltas
  output logic                      sum_valid,
  output logic [3:0]                sum_sub,
  output logic [FILL_BITS-1:0]      sum_fill,
  output logic [COUNT_BITS-1:0]     sum_index,
  output logic signed [CORR_BITS-1:0] sum_re,
  output logic signed [CORR_BITS-1:0] sum_im
);

  localparam int BEAT_BITS = COUNT_BITS - 1;
  localparam int WORD_BITS = 5;
  localparam int SAMPLE_PAIR = 2 * HIST_BITS;
  // beats from the request register to the read data of the second word, plus one
  localparam int DELAY = HIST_LATENCY + 2;

  // beat fields
  logic [3:0]              tag;
  logic                    take;

  assign tag = beat_data[BEAT_TAG_LSB +: 4];
  assign take = beat_valid & beat_enabled;
  assign beat_taken = take;

  // requantization
  function automatic logic [HIST_BITS-1:0] requantize(input logic [SAMPLE_BITS-1:0] x);
    logic [SAMPLE_BITS:0] rounded;
    rounded = {x[SAMPLE_BITS-1], x} + 13'd8;
    if (!rounded[SAMPLE_BITS] && rounded[SAMPLE_BITS-1]) begin
      return 8'h7F;
    end
    return rounded[SAMPLE_BITS-1:4];
  endfunction

  logic [SAMPLE_PAIR-1:0] early_sample;
  logic [SAMPLE_PAIR-1:0] late_sample;

  assign early_sample = {requantize(beat_data[23:12]), requantize(beat_data[11:0])};
  assign late_sample = {requantize(beat_data[47:36]), requantize(beat_data[35:24])};

  // beat counters of the contexts
  logic [BEAT_BITS-1:0] beat_count [NUM_SUB];
  logic [NUM_SUB-1:0]   mature;
  logic [BEAT_BITS-1:0] count;
  logic                 count_mature;
  logic                 first_half;
  logic [WORD_BITS-1:0] word;

  // The counters of the FIFO head are looked up as it is popped. The beat ahead of
  // it, if enabled, has updated its counter by then, because enabled beats are
  // popped at most every other cycle.
  always_ff @(posedge clk) begin
    count <= beat_count[head_tag];
    count_mature <= mature[head_tag];
  end

  assign first_half = ~count[0];
  assign word = count[WORD_BITS:1];

  // A disabled subchannel is held at a fresh context.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (!reset_n || !sub_mask[s]) begin
        beat_count[s] <= '0;
        mature[s] <= 1'b0;
      end else if (take && tag == 4'(s)) begin
        beat_count[s] <= count + 1'b1;
        mature[s] <= count_mature | (count[5:0] == 6'd63);
      end
    end
  end

  // half word being assembled
  logic [SAMPLE_PAIR*2-1:0] assembly [NUM_SUB];

  always_ff @(posedge clk) begin
    if (take && first_half) begin
      assembly[tag] <= {late_sample, early_sample};
    end
  end

  // history requests
  logic                      second_read;
  logic [HIST_ADDR_BITS-1:0] second_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_read <= 1'b0;
    end else begin
      second_read <= take & first_half;
    end
  end

  always_ff @(posedge clk) begin
    second_addr <= {tag, word - 5'd16};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_req <= 1'b0;
      hist_we <= 1'b0;
    end else begin
      hist_req <= take | second_read;
      hist_we <= take & ~first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (take && first_half) begin
      hist_addr <= {tag, word - 5'd8};
    end else if (take) begin
      hist_addr <= {tag, word};
    end else begin
      hist_addr <= second_addr;
    end
  end

  logic [SAMPLE_PAIR*2-1:0] assembled;

  always_ff @(posedge clk) begin
    assembled <= assembly[head_tag];
  end

  always_ff @(posedge clk) begin
    hist_wdata <= {late_sample, early_sample, assembled};
  end

  // read data
  logic [63:0] read_word;
  logic [63:0] older_word;

  always_ff @(posedge clk) begin
    read_word <= hist_rdata;
    older_word <= read_word;
  end

  // delay line
  localparam int WAIT_BITS = 4 + 1 + 1 + BEAT_BITS + 2 * SAMPLE_PAIR;

  logic [DELAY:0]         waiting_valid;
  logic [WAIT_BITS-1:0]   waiting [DELAY + 1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_valid <= '0;
    end else begin
      waiting_valid <= {waiting_valid[DELAY-1:0], take};
    end
  end

  always_ff @(posedge clk) begin
    waiting[0] <= {tag, first_half, count_mature, count, late_sample, early_sample};
    for (int i = 1; i <= DELAY; i++) begin
      waiting[i] <= waiting[i-1];
    end
  end

  // staged halves of the words read
  logic                     arriving_valid;
  logic [3:0]               arriving_sub;
  logic                     arriving_first;
  logic                     arriving_mature;
  logic [BEAT_BITS-1:0]     arriving_count;
  logic [SAMPLE_PAIR-1:0]   arriving_early;
  logic                     leaving_valid;
  logic [3:0]               leaving_sub;
  logic                     leaving_mature;
  logic [BEAT_BITS-1:0]     leaving_count;
  logic [SAMPLE_PAIR-1:0]   leaving_late;
  logic [SAMPLE_PAIR*2-1:0] staged_lag [NUM_SUB];
  logic [SAMPLE_PAIR*2-1:0] staged_double [NUM_SUB];
  logic [SAMPLE_PAIR*2-1:0] pair_lag;
  logic [SAMPLE_PAIR*2-1:0] pair_double;
  logic [SAMPLE_PAIR*2-1:0] later_pair;

  assign arriving_valid = waiting_valid[DELAY-1];
  assign {arriving_sub, arriving_first, arriving_mature, arriving_count} = waiting[DELAY-1][WAIT_BITS-1:2*SAMPLE_PAIR];
  assign arriving_early = waiting[DELAY-1][SAMPLE_PAIR-1:0];
  assign leaving_valid = waiting_valid[DELAY];
  assign leaving_sub = waiting[DELAY][WAIT_BITS-1 -: 4];
  assign leaving_mature = waiting[DELAY][2*SAMPLE_PAIR+BEAT_BITS];
  assign leaving_count = waiting[DELAY][2*SAMPLE_PAIR +: BEAT_BITS];
  assign leaving_late = waiting[DELAY][SAMPLE_PAIR +: SAMPLE_PAIR];

  // The staged halves are read a cycle ahead, off the operand path. A beat's own
  // halves are staged at least two cycles before the second beat reads them.
  logic [3:0]               upcoming_sub;
  logic [SAMPLE_PAIR*2-1:0] early_lag;
  logic [SAMPLE_PAIR*2-1:0] early_double;

  assign upcoming_sub = waiting[DELAY-2][WAIT_BITS-1 -: 4];

  always_ff @(posedge clk) begin
    early_lag <= staged_lag[upcoming_sub];
    early_double <= staged_double[upcoming_sub];
  end

  always_comb begin
    if (arriving_first) begin
      pair_lag = older_word[31:0];
      pair_double = read_word[31:0];
    end else begin
      pair_lag = early_lag;
      pair_double = early_double;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving_valid && arriving_first) begin
      staged_lag[arriving_sub] <= older_word[63:32];
      staged_double[arriving_sub] <= read_word[63:32];
    end
  end

  always_ff @(posedge clk) begin
    later_pair <= {pair_double[31:16], pair_lag[31:16]};
  end

  // one sample per cycle
  logic                   op_valid;
  logic [3:0]             op_sub;
  logic [FILL_BITS-1:0]   op_fill;
  logic [COUNT_BITS-1:0]  op_index;
  logic [SAMPLE_PAIR-1:0] op_now;
  logic [SAMPLE_PAIR-1:0] op_lag;
  logic [SAMPLE_PAIR-1:0] op_double;
  logic                   op_add;
  logic                   op_subtract;
  logic [FILL_BITS-1:0]   entering_fill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= arriving_valid | leaving_valid;
    end
  end

  assign entering_fill = arriving_valid ? (arriving_mature ? 7'd127 : {arriving_count[5:0], 1'b0})
                                        : (leaving_mature ? 7'd127 : {leaving_count[5:0], 1'b1});

  // Terms of samples that the context has not taken yet are zero, so stale or
  // unknown history words never reach a sum.
  always_ff @(posedge clk) begin
    op_fill <= entering_fill;
    op_add <= entering_fill >= 7'(LAG);
    op_subtract <= entering_fill >= 7'(LAG + WINDOW);
    if (arriving_valid) begin
      op_sub <= arriving_sub;
      op_index <= {arriving_count, 1'b0};
      op_now <= arriving_early;
      op_lag <= pair_lag[15:0];
      op_double <= pair_double[15:0];
    end else begin
      op_sub <= leaving_sub;
      op_index <= {leaving_count, 1'b1};
      op_now <= leaving_late;
      op_lag <= later_pair[15:0];
      op_double <= later_pair[31:16];
    end
  end

  // products in carry-save form, subtracted terms with a negated factor
  localparam int TERM_BITS = 18;
  localparam int PRODUCTS = 12;

  logic signed [7:0] now_i;
  logic signed [7:0] now_q;
  logic signed [7:0] lag_i;
  logic signed [7:0] lag_q;
  logic signed [7:0] double_i;
  logic signed [7:0] double_q;

  assign now_i = op_now[7:0];
  assign now_q = op_now[15:8];
  assign lag_i = op_lag[7:0];
  assign lag_q = op_lag[15:8];
  assign double_i = op_double[7:0];
  assign double_q = op_double[15:8];

  logic signed [7:0]     first_factor [PRODUCTS];
  logic signed [7:0]     second_factor [PRODUCTS];
  logic [PRODUCTS-1:0]   product_on;
  logic [TERM_BITS-1:0]  product_row_sum [PRODUCTS];
  logic [TERM_BITS-1:0]  product_row_carry [PRODUCTS];

  // Products 0 to 3 form the real part, 4 to 7 the imaginary part and 8 to 11 the
  // power change. Products 2, 3, 5, 6, 10 and 11 are subtracted.
  localparam logic [PRODUCTS-1:0] NEGATED = 12'b1100_0110_1100;

  assign first_factor[0] = now_i;
  assign second_factor[0] = lag_i;
  assign product_on[0] = op_add;
  assign first_factor[1] = now_q;
  assign second_factor[1] = lag_q;
  assign product_on[1] = op_add;
  assign first_factor[2] = lag_i;
  assign second_factor[2] = double_i;
  assign product_on[2] = op_subtract;
  assign first_factor[3] = lag_q;
  assign second_factor[3] = double_q;
  assign product_on[3] = op_subtract;
  assign first_factor[4] = now_q;
  assign second_factor[4] = lag_i;
  assign product_on[4] = op_add;
  assign first_factor[5] = now_i;
  assign second_factor[5] = lag_q;
  assign product_on[5] = op_add;
  assign first_factor[6] = lag_q;
  assign second_factor[6] = double_i;
  assign product_on[6] = op_subtract;
  assign first_factor[7] = lag_i;
  assign second_factor[7] = double_q;
  assign product_on[7] = op_subtract;
  assign first_factor[8] = now_i;
  assign second_factor[8] = now_i;
  assign product_on[8] = 1'b1;
  assign first_factor[9] = now_q;
  assign second_factor[9] = now_q;
  assign product_on[9] = 1'b1;
  assign first_factor[10] = lag_i;
  assign second_factor[10] = lag_i;
  assign product_on[10] = op_add;
  assign first_factor[11] = lag_q;
  assign second_factor[11] = lag_q;
  assign product_on[11] = op_add;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    cca_radio_multiply #(
      .A_BITS(8),
      .B_BITS(8),
      .WIDTH(TERM_BITS),
      .NEGATE(NEGATED[k])
    ) u_multiply (
      .a(first_factor[k]),
      .b(second_factor[k]),
      .enable(product_on[k]),
      .sum(product_row_sum[k]),
      .carry(product_row_carry[k])
    );
  end

  logic                      product_valid;
  logic [3:0]                product_sub;
  logic [FILL_BITS-1:0]      product_fill;
  logic [COUNT_BITS-1:0]     product_index;
  logic [2*TERM_BITS-1:0]    product_rows [PRODUCTS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sub <= op_sub;
    product_fill <= op_fill;
    product_index <= op_index;
    for (int k = 0; k < PRODUCTS; k++) begin
      product_rows[k] <= {product_row_carry[k], product_row_sum[k]};
    end
  end

  // carry-save sums of the products
  logic [TERM_BITS-1:0] re_sum;
  logic [TERM_BITS-1:0] re_carry;
  logic [TERM_BITS-1:0] im_sum;
  logic [TERM_BITS-1:0] im_carry;
  logic [TERM_BITS-1:0] change_sum;
  logic [TERM_BITS-1:0] change_carry;
  logic [TERM_BITS-1:0] power_sum;
  logic [TERM_BITS-1:0] power_carry;

  cca_radio_compress #(
    .ROWS(8),
    .WIDTH(TERM_BITS)
  ) u_re_terms (
    .rows({product_rows[3], product_rows[2], product_rows[1], product_rows[0]}),
    .sum(re_sum),
    .carry(re_carry)
  );

  cca_radio_compress #(
    .ROWS(8),
    .WIDTH(TERM_BITS)
  ) u_im_terms (
    .rows({product_rows[7], product_rows[6], product_rows[5], product_rows[4]}),
    .sum(im_sum),
    .carry(im_carry)
  );

  cca_radio_compress #(
    .ROWS(8),
    .WIDTH(TERM_BITS)
  ) u_change_terms (
    .rows({product_rows[11], product_rows[10], product_rows[9], product_rows[8]}),
    .sum(change_sum),
    .carry(change_carry)
  );

  cca_radio_compress #(
    .ROWS(4),
    .WIDTH(TERM_BITS)
  ) u_power_terms (
    .rows({product_rows[9], product_rows[8]}),
    .sum(power_sum),
    .carry(power_carry)
  );

  logic                  compress_valid;
  logic [FILL_BITS-1:0]  compress_fill;
  logic [COUNT_BITS-1:0] compress_index;
  logic [TERM_BITS-1:0]  re_rows [2];
  logic [TERM_BITS-1:0]  im_rows [2];
  logic [TERM_BITS-1:0]  change_rows [2];
  logic [TERM_BITS-1:0]  power_rows [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compress_valid <= 1'b0;
    end else begin
      compress_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_sub <= product_sub;
    compress_fill <= product_fill;
    compress_index <= product_index;
    re_rows[0] <= re_sum;
    re_rows[1] <= re_carry;
    im_rows[0] <= im_sum;
    im_rows[1] <= im_carry;
    change_rows[0] <= change_sum;
    change_rows[1] <= change_carry;
    power_rows[0] <= power_sum;
    power_rows[1] <= power_carry;
  end

  // changes of the sums
  logic [FILL_BITS-1:0]        delta_fill;
  logic signed [TERM_BITS-1:0] delta_re;
  logic signed [TERM_BITS-1:0] delta_im;
  logic [TERM_BITS-1:0]        re_total;
  logic [TERM_BITS-1:0]        im_total;
  logic [TERM_BITS-1:0]        change_total;
  logic [TERM_BITS-1:0]        power_total;
  logic [3:0]                  unused_carries;

  cca_radio_prefix_add #(.WIDTH(TERM_BITS)) u_re_total (
    .a(re_rows[0]),
    .b(re_rows[1]),
    .carry_in(1'b0),
    .sum(re_total),
    .carry_out(unused_carries[0])
  );

  cca_radio_prefix_add #(.WIDTH(TERM_BITS)) u_im_total (
    .a(im_rows[0]),
    .b(im_rows[1]),
    .carry_in(1'b0),
    .sum(im_total),
    .carry_out(unused_carries[1])
  );

  cca_radio_prefix_add #(.WIDTH(TERM_BITS)) u_change_total (
    .a(change_rows[0]),
    .b(change_rows[1]),
    .carry_in(1'b0),
    .sum(change_total),
    .carry_out(unused_carries[2])
  );

  cca_radio_prefix_add #(.WIDTH(TERM_BITS)) u_power_total (
    .a(power_rows[0]),
    .b(power_rows[1]),
    .carry_in(1'b0),
    .sum(power_total),
    .carry_out(unused_carries[3])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= compress_valid;
    end
  end

  // A fresh context starts from zero, and a block of the energy sum too.
  assign next_fresh = compress_fill == '0;
  assign next_block_start = compress_index[$clog2(ED_WINDOW)-1:0] == '0;

  always_ff @(posedge clk) begin
    delta_sub <= next_sub;
    delta_fill <= compress_fill;
    delta_index <= compress_index;
    delta_re <= re_total;
    delta_im <= im_total;
    delta_power_change <= change_total;
    delta_power <= power_total[15:0];
  end

  // context sums
  logic signed [CORR_BITS-1:0] context_re [NUM_SUB];
  logic signed [CORR_BITS-1:0] context_im [NUM_SUB];
  logic signed [CORR_BITS-1:0] read_re;
  logic signed [CORR_BITS-1:0] read_im;
  logic signed [CORR_BITS-1:0] base_re;
  logic signed [CORR_BITS-1:0] base_im;
  logic signed [CORR_BITS-1:0] next_re;
  logic signed [CORR_BITS-1:0] next_im;
  logic                        bypass;

  // The context is written a cycle after the update, from the sum register, to keep
  // the write fanout off the loop. So the read a stage ahead takes the sum register
  // for the sample two ahead, and the update takes it for the sample one ahead.
  always_ff @(posedge clk) begin
    if (next_fresh) begin
      read_re <= '0;
      read_im <= '0;
    end else if (sum_valid && sum_sub == next_sub) begin
      read_re <= sum_re;
      read_im <= sum_im;
    end else begin
      read_re <= context_re[next_sub];
      read_im <= context_im[next_sub];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= delta_valid & (delta_sub == next_sub) & ~next_fresh;
    end
  end

  assign base_re = bypass ? sum_re : read_re;
  assign base_im = bypass ? sum_im : read_im;

  logic [1:0] unused_sum_carries;

  cca_radio_prefix_add #(.WIDTH(CORR_BITS)) u_next_re (
    .a(base_re),
    .b(CORR_BITS'(delta_re)),
    .carry_in(1'b0),
    .sum(next_re),
    .carry_out(unused_sum_carries[0])
  );

  cca_radio_prefix_add #(.WIDTH(CORR_BITS)) u_next_im (
    .a(base_im),
    .b(CORR_BITS'(delta_im)),
    .carry_in(1'b0),
    .sum(next_im),
    .carry_out(unused_sum_carries[1])
  );

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      context_re[sum_sub] <= sum_re;
      context_im[sum_sub] <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_sub <= delta_sub;
    sum_fill <= delta_fill;
    sum_index <= delta_index;
    sum_re <= next_re;
    sum_im <= next_im;
  end

endmodule
