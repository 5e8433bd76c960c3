// One running sum of the 16 subchannel contexts, updated once a sample.
// The update adds the sample's term, itself two carry-save words, to the sum in
// carry-save form, so the loop through the bypass is two full-adder levels. The words
// are resolved over the next two stages, low half first, and the resolved sum is
// written back to the context. The read a stage ahead of the update takes the words of
// a sample still in flight where there is one, with every select decoded a stage
// earlier.
module cca_radio_accumulate #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             reset_n,

  // sample two stages ahead of the update
  input  logic [3:0]       ahead_sub,
  input  logic             ahead_restart,

  // sample at the update, its term in carry-save form
  input  logic             delta_valid,
  input  logic [3:0]       delta_sub,
  input  logic [1:0][WIDTH-1:0] delta,

  // resolved sum, three stages after the update
  output logic [WIDTH-1:0] total
);

  localparam int CONTEXTS = 16;
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // samples in flight
  logic                 sum_valid;
  logic [3:0]           sum_sub;
  logic [WIDTH-1:0]     sum_word;
  logic [WIDTH-1:0]     carry_word;
  logic                 half_valid;
  logic [3:0]           half_sub;
  logic [WIDTH-1:0]     half_sum;
  logic [WIDTH-1:0]     half_carry;
  logic [CONTEXTS-1:0]  write_select;

  // Read selects, decoded from the sample ahead. Exactly one source is selected, or
  // none for a restart, so the read is a plain AND-OR.
  logic [3:0]           next_sub;
  logic                 next_restart;
  logic [CONTEXTS-1:0]  stored_select;
  logic                 sum_select;
  logic                 half_select;
  logic                 total_select;
  logic                 sum_ahead;
  logic                 half_ahead;
  logic                 total_ahead;

  assign sum_ahead = delta_valid & (delta_sub == ahead_sub);
  assign half_ahead = sum_valid & (sum_sub == ahead_sub);
  assign total_ahead = half_valid & (half_sub == ahead_sub);

  always_ff @(posedge clk) begin
    next_sub <= ahead_sub;
    next_restart <= ahead_restart;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_select <= 1'b0;
      half_select <= 1'b0;
      total_select <= 1'b0;
      stored_select <= '0;
    end else begin
      sum_select <= ~ahead_restart & sum_ahead;
      half_select <= ~ahead_restart & ~sum_ahead & half_ahead;
      total_select <= ~ahead_restart & ~sum_ahead & ~half_ahead & total_ahead;
      for (int s = 0; s < CONTEXTS; s++) begin
        stored_select[s] <= ~ahead_restart & ~sum_ahead & ~half_ahead & ~total_ahead & (ahead_sub == 4'(s));
      end
    end
  end

  // context read
  logic [WIDTH-1:0] context_sum [CONTEXTS];
  logic [WIDTH-1:0] read_next;
  logic [WIDTH-1:0] read_sum;
  logic [WIDTH-1:0] read_carry;
  logic             update_hit;

  always_comb begin
    read_next = ({WIDTH{sum_select}} & sum_word) | ({WIDTH{half_select}} & half_sum) | ({WIDTH{total_select}} & total);
    for (int s = 0; s < CONTEXTS; s++) begin
      read_next = read_next | ({WIDTH{stored_select[s]}} & context_sum[s]);
    end
  end

  always_ff @(posedge clk) begin
    read_sum <= read_next;
    read_carry <= ({WIDTH{sum_select}} & carry_word) | ({WIDTH{half_select}} & half_carry);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_hit <= 1'b0;
    end else begin
      update_hit <= delta_valid & (delta_sub == next_sub) & ~next_restart;
    end
  end

  // update
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  assign base_sum = update_hit ? sum_word : read_sum;
  assign base_carry = update_hit ? carry_word : read_carry;

  cca_radio_csa #(.WIDTH(WIDTH)) u_update (
    .a(base_sum),
    .b(base_carry),
    .c(delta[0]),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  cca_radio_csa #(.WIDTH(WIDTH)) u_update_carry (
    .a(partial_sum),
    .b(partial_carry),
    .c(delta[1]),
    .sum(next_sum),
    .carry(next_carry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      sum_valid <= delta_valid;
      half_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_sub <= delta_sub;
    sum_word <= next_sum;
    carry_word <= next_carry;
  end

  // Low half resolved. Its carry joins the high half through one more carry-save
  // level, so the pair is still an exact carry-save form of the sum.
  logic [LOW-1:0]  low_next;
  logic            low_carry;
  logic [HIGH-1:0] high_sum;
  logic [HIGH-1:0] high_carry;

  cca_radio_prefix_add #(.WIDTH(LOW)) u_resolve_low (
    .a(sum_word[LOW-1:0]),
    .b(carry_word[LOW-1:0]),
    .carry_in(1'b0),
    .sum(low_next),
    .carry_out(low_carry)
  );

  cca_radio_csa #(.WIDTH(HIGH)) u_carry_in (
    .a(sum_word[WIDTH-1:LOW]),
    .b(carry_word[WIDTH-1:LOW]),
    .c(HIGH'(low_carry)),
    .sum(high_sum),
    .carry(high_carry)
  );

  always_ff @(posedge clk) begin
    half_sub <= sum_sub;
    half_sum <= {high_sum, low_next};
    half_carry <= {high_carry, LOW'(0)};
  end

  // high half resolved
  logic [HIGH-1:0] high_next;
  logic            unused_carry;

  cca_radio_prefix_add #(.WIDTH(HIGH)) u_resolve_high (
    .a(half_sum[WIDTH-1:LOW]),
    .b(half_carry[WIDTH-1:LOW]),
    .carry_in(1'b0),
    .sum(high_next),
    .carry_out(unused_carry)
  );

  always_ff @(posedge clk) begin
    total <= {high_next, half_sum[LOW-1:0]};
    for (int s = 0; s < CONTEXTS; s++) begin
      write_select[s] <= half_valid & (half_sub == 4'(s));
    end
  end

  // write back
  always_ff @(posedge clk) begin
    for (int s = 0; s < CONTEXTS; s++) begin
      if (write_select[s]) begin
        context_sum[s] <= total;
      end
    end
  end

endmodule
