// Delayed autocorrelation C of the 16 subchannel contexts, and the history traffic.
// A beat of an enabled subchannel is requantized and issues its history requests at
// once: the first beat of a word reads the words 8 and 16 back, the second writes the
// assembled word. The samples then wait in a fixed delay line until the read data is
// in, and go one per cycle through the products and the fill-count gating. The
// changes of C and of the two power sums leave here, and C is accumulated here too.
module cca_autocorr
  import cca_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [NUM_SUB-1:0]        sub_mask,

  // beats from the FIFO
  input  logic                      beat_valid,
  input  logic                      beat_enabled,
  input  logic [63:0]               beat_data,
  output logic                      beat_taken,

  // history
  output logic                      hist_req,
  output logic                      hist_we,
  output logic [HIST_ADDR_BITS-1:0] hist_addr,
  output logic [63:0]               hist_wdata,
  input  logic [63:0]               hist_rdata,

  // sample stream to the power and energy sums
  output logic [3:0]                ahead_sub,
  output logic                      ahead_fresh,
  output logic                      ahead_block_start,
  output logic                      delta_valid,
  output logic [3:0]                delta_sub,
  output logic [COUNT_BITS-1:0]     delta_index,
  output logic [1:0][ED_BITS-1:0]   delta_power_change,
  output logic [1:0][ED_BITS-1:0]   delta_delayed_change,
  output logic [1:0][ED_BITS-1:0]   delta_power,

  // correlation, three stages after the deltas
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

  // requantization
  function automatic logic [HIST_BITS-1:0] requantize(input logic [SAMPLE_BITS-1:0] x);
    logic [SAMPLE_BITS:0] rounded;
    rounded = {x[SAMPLE_BITS-1], x} + 13'd8;
    if (!rounded[SAMPLE_BITS] && rounded[SAMPLE_BITS-1]) begin
      return 8'h7F;
    end
    return rounded[SAMPLE_BITS-1:4];
  endfunction

  // input stage
  logic [3:0]             beat_tag;
  logic                   take;
  logic [NUM_SUB-1:0]     take_select;
  logic [3:0]             tag;
  logic [SAMPLE_PAIR-1:0] early_sample;
  logic [SAMPLE_PAIR-1:0] late_sample;

  assign beat_tag = beat_data[BEAT_TAG_LSB +: 4];
  assign beat_taken = take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take <= 1'b0;
      take_select <= '0;
    end else begin
      take <= beat_valid & beat_enabled;
      for (int s = 0; s < NUM_SUB; s++) begin
        take_select[s] <= beat_valid & beat_enabled & (beat_tag == 4'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    tag <= beat_tag;
    early_sample <= {requantize(beat_data[23:12]), requantize(beat_data[11:0])};
    late_sample <= {requantize(beat_data[47:36]), requantize(beat_data[35:24])};
  end

  // beat counters of the contexts
  logic [BEAT_BITS-1:0] beat_count [NUM_SUB];
  logic [NUM_SUB-1:0]   mature;
  logic [BEAT_BITS-1:0] count;
  logic                 count_mature;
  logic                 first_half;
  logic [WORD_BITS-1:0] word;

  // The counters of a beat are looked up while it waits in the input stage. The
  // enabled beat ahead of it has updated its counter by then, because enabled beats
  // are popped at most every other cycle.
  always_ff @(posedge clk) begin
    count <= beat_count[beat_tag];
    count_mature <= mature[beat_tag];
  end

  assign first_half = ~count[0];
  assign word = count[WORD_BITS:1];

  // A disabled subchannel is held at a fresh context.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (!reset_n || !sub_mask[s]) begin
        beat_count[s] <= '0;
        mature[s] <= 1'b0;
      end else if (take_select[s]) begin
        beat_count[s] <= count + 1'b1;
        mature[s] <= count_mature | (count[5:0] == 6'd63);
      end
    end
  end

  // half word being assembled
  logic [SAMPLE_PAIR*2-1:0] assembly [NUM_SUB];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (take_select[s] && first_half) begin
        assembly[s] <= {late_sample, early_sample};
      end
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
    assembled <= assembly[beat_tag];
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
  localparam int WAIT_BITS = 4 + 1 + BEAT_BITS + 2 * SAMPLE_PAIR;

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
    waiting[0] <= {tag, count_mature, count, late_sample, early_sample};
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
  assign {arriving_sub, arriving_mature, arriving_count} = waiting[DELAY-1][WAIT_BITS-1:2*SAMPLE_PAIR];
  assign arriving_first = ~arriving_count[0];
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

  // The staging write enables are decoded a stage ahead.
  logic [NUM_SUB-1:0] staged_write;
  logic               upcoming_first;

  assign upcoming_first = ~waiting[DELAY-2][2*SAMPLE_PAIR];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      staged_write[s] <= waiting_valid[DELAY-2] & upcoming_first & (upcoming_sub == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (staged_write[s]) begin
        staged_lag[s] <= older_word[63:32];
        staged_double[s] <= read_word[63:32];
      end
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
  // unknown history words never reach a sum. The delayed samples are zeroed here
  // rather than their products gated, to keep the enables off the multiplier trees.
  logic                   lag_on;
  logic                   double_on;

  assign lag_on = entering_fill >= 7'(LAG);
  assign double_on = entering_fill >= 7'(LAG + WINDOW);

  always_ff @(posedge clk) begin
    op_fill <= entering_fill;
    if (arriving_valid) begin
      op_sub <= arriving_sub;
      op_index <= {arriving_count, 1'b0};
      op_now <= arriving_early;
      op_lag <= pair_lag[15:0] & {SAMPLE_PAIR{lag_on}};
      op_double <= pair_double[15:0] & {SAMPLE_PAIR{double_on}};
    end else begin
      op_sub <= leaving_sub;
      op_index <= {leaving_count, 1'b1};
      op_now <= leaving_late;
      op_lag <= later_pair[15:0] & {SAMPLE_PAIR{lag_on}};
      op_double <= later_pair[31:16] & {SAMPLE_PAIR{double_on}};
    end
  end

  // Products in carry-save form. The terms stay in carry-save form into the sums, so
  // they are formed at the width of the widest sum rather than resolved and
  // sign-extended.
  localparam int TERM_BITS = ED_BITS;
  localparam int PRODUCTS = 14;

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
  logic [TERM_BITS-1:0]  product_row_sum [PRODUCTS];
  logic [TERM_BITS-1:0]  product_row_carry [PRODUCTS];

  // Products 0 to 3 form the real part, 4 to 7 the imaginary part, 8 and 9 the
  // squares of the new sample, 10 and 11 those of the lagged one and 12 and 13 those
  // of the doubly lagged one. Products 2, 3, 5, 6, 12 and 13 are negated.
  localparam logic [PRODUCTS-1:0] NEGATED = 14'b11_0000_0110_1100;

  assign first_factor[0] = lag_i;
  assign second_factor[0] = now_i;
  assign first_factor[1] = lag_q;
  assign second_factor[1] = now_q;
  assign first_factor[2] = lag_i;
  assign second_factor[2] = double_i;
  assign first_factor[3] = lag_q;
  assign second_factor[3] = double_q;
  assign first_factor[4] = lag_i;
  assign second_factor[4] = now_q;
  assign first_factor[5] = lag_q;
  assign second_factor[5] = now_i;
  assign first_factor[6] = lag_q;
  assign second_factor[6] = double_i;
  assign first_factor[7] = lag_i;
  assign second_factor[7] = double_q;
  assign first_factor[8] = now_i;
  assign second_factor[8] = now_i;
  assign first_factor[9] = now_q;
  assign second_factor[9] = now_q;
  assign first_factor[10] = lag_i;
  assign second_factor[10] = lag_i;
  assign first_factor[11] = lag_q;
  assign second_factor[11] = lag_q;
  assign first_factor[12] = double_i;
  assign second_factor[12] = double_i;
  assign first_factor[13] = double_q;
  assign second_factor[13] = double_q;

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    cca_radio_multiply #(
      .A_BITS(8),
      .B_BITS(8),
      .WIDTH(TERM_BITS),
      .NEGATE(NEGATED[k])
    ) u_multiply (
      .a(first_factor[k]),
      .b(second_factor[k]),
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
  logic [TERM_BITS-1:0] delayed_sum;
  logic [TERM_BITS-1:0] delayed_carry;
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

  // P loses the lagged square, as -(sum + carry) = ~sum + ~carry + 2 for each of the
  // two products.
  cca_radio_compress #(
    .ROWS(9),
    .WIDTH(TERM_BITS)
  ) u_change_terms (
    .rows({TERM_BITS'(4), ~product_rows[11], ~product_rows[10], product_rows[9], product_rows[8]}),
    .sum(change_sum),
    .carry(change_carry)
  );

  cca_radio_compress #(
    .ROWS(8),
    .WIDTH(TERM_BITS)
  ) u_delayed_terms (
    .rows({product_rows[13], product_rows[12], product_rows[11], product_rows[10]}),
    .sum(delayed_sum),
    .carry(delayed_carry)
  );

  cca_radio_compress #(
    .ROWS(4),
    .WIDTH(TERM_BITS)
  ) u_power_terms (
    .rows({product_rows[9], product_rows[8]}),
    .sum(power_sum),
    .carry(power_carry)
  );

  // changes of the sums
  logic [FILL_BITS-1:0]        delta_fill;
  logic [1:0][TERM_BITS-1:0]   delta_re;
  logic [1:0][TERM_BITS-1:0]   delta_im;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta_sub <= product_sub;
    delta_fill <= product_fill;
    delta_index <= product_index;
    delta_re <= {re_carry, re_sum};
    delta_im <= {im_carry, im_sum};
    delta_power_change <= {change_carry, change_sum};
    delta_delayed_change <= {delayed_carry, delayed_sum};
    delta_power <= {power_carry, power_sum};
  end

  // The sums restart for a fresh context, and the block sum at each block start.
  assign ahead_sub = op_sub;
  assign ahead_fresh = op_fill == '0;
  assign ahead_block_start = op_index[$clog2(ED_WINDOW)-1:0] == '0;

  // context sums
  cca_radio_accumulate #(.WIDTH(CORR_BITS)) u_sum_re (
    .clk(clk),
    .reset_n(reset_n),
    .ahead_sub(ahead_sub),
    .ahead_restart(ahead_fresh),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta({delta_re[1][CORR_BITS-1:0], delta_re[0][CORR_BITS-1:0]}),
    .total(sum_re)
  );

  cca_radio_accumulate #(.WIDTH(CORR_BITS)) u_sum_im (
    .clk(clk),
    .reset_n(reset_n),
    .ahead_sub(ahead_sub),
    .ahead_restart(ahead_fresh),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta({delta_im[1][CORR_BITS-1:0], delta_im[0][CORR_BITS-1:0]}),
    .total(sum_im)
  );

  // sample fields beside the sums
  localparam int SUM_STAGES = 3;

  logic [SUM_STAGES-1:0]  carry_valid;
  logic [3:0]             carry_sub [SUM_STAGES];
  logic [FILL_BITS-1:0]   carry_fill [SUM_STAGES];
  logic [COUNT_BITS-1:0]  carry_index [SUM_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[SUM_STAGES-2:0], delta_valid};
    end
  end

  always_ff @(posedge clk) begin
    carry_sub[0] <= delta_sub;
    carry_fill[0] <= delta_fill;
    carry_index[0] <= delta_index;
    for (int i = 1; i < SUM_STAGES; i++) begin
      carry_sub[i] <= carry_sub[i-1];
      carry_fill[i] <= carry_fill[i-1];
      carry_index[i] <= carry_index[i-1];
    end
  end

  assign sum_valid = carry_valid[SUM_STAGES-1];
  assign sum_sub = carry_sub[SUM_STAGES-1];
  assign sum_fill = carry_fill[SUM_STAGES-1];
  assign sum_index = carry_index[SUM_STAGES-1];

endmodule
