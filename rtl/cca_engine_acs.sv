// Add-compare-select array of the K = 7 decoder: 64 units, one trellis step a
// cycle. Path metrics are 8 bits and wrap, so a unit compares the two
// candidate sums by the sign of their 8-bit difference. That sign comes from
// a carry-save sum of the two metrics and the precomputed branch-metric
// difference, so the compare runs beside the two adds instead of after them.
module cca_engine_acs (
  input  logic                clk,
  input  logic                init,
  input  logic                step,
  input  logic [3:0][3:0]     branch_metric,
  input  logic [3:0][4:0]     branch_diff,
  output logic [63:0]         decision
);

  // coded bits of the branch from {s[4:0], 0} into state s
  function automatic logic [1:0] branch_label(input int state);
    logic [6:0] shift_reg;
    shift_reg = {state[5], state[4:0], 1'b0};
    return {^(shift_reg & 7'b1011011), ^(shift_reg & 7'b1111001)};
  endfunction

  logic [7:0] metric [64];
  logic [7:0] metric_next [64];
  logic [63:0] select_upper;

  for (genvar state = 0; state < 64; state++) begin : g_unit
    localparam logic [1:0] LABEL = branch_label(state);
    localparam int LOWER = (state % 32) * 2;
    localparam int UPPER = LOWER + 1;

    logic [7:0] diff_ext;
    logic [7:0] csa_sum;
    logic [7:0] csa_carry;
    logic [7:0] compare_sum;
    logic [7:0] sum_lower;
    logic [7:0] sum_upper;

    // sign of (metric[UPPER] + bm(~LABEL)) - (metric[LOWER] + bm(LABEL))
    assign diff_ext = {{3{branch_diff[LABEL][4]}}, branch_diff[LABEL]};
    assign csa_sum = metric[UPPER] ^ ~metric[LOWER] ^ diff_ext;
    assign csa_carry = (metric[UPPER] & ~metric[LOWER])
      | (metric[UPPER] & diff_ext)
      | (~metric[LOWER] & diff_ext);

    cca_engine_prefix_add #(.WIDTH(8)) u_compare (
      .a(csa_sum),
      .b({csa_carry[6:0], 1'b0}),
      .carry_in(1'b1),
      .sum(compare_sum)
    );

    assign select_upper[state] = compare_sum[7];

    // both candidate sums beside the compare, so that only a mux follows it
    cca_engine_prefix_add #(.WIDTH(8)) u_add_lower (
      .a(metric[LOWER]),
      .b({4'd0, branch_metric[LABEL]}),
      .carry_in(1'b0),
      .sum(sum_lower)
    );

    cca_engine_prefix_add #(.WIDTH(8)) u_add_upper (
      .a(metric[UPPER]),
      .b({4'd0, branch_metric[~LABEL]}),
      .carry_in(1'b0),
      .sum(sum_upper)
    );

    assign metric_next[state] = select_upper[state] ? sum_upper : sum_lower;

    always_ff @(posedge clk) begin
      if (init) begin
        metric[state] <= (state == 0) ? 8'd0 : 8'd32;
      end else if (step) begin
        metric[state] <= metric_next[state];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      decision <= select_upper;
    end
  end

endmodule
