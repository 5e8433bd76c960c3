// Add-compare-select array of the K = 7 decoder: 64 units, one trellis step a
// cycle. Path metrics are 8 bits and wrap, so a unit compares the two
// candidate sums by the sign of their 8-bit difference. That sign comes from
// a carry-save sum of the two metrics and the precomputed branch-metric
// difference, so the compare runs beside the two adds instead of after them.
// The array's registers sit behind clock gates, so the step enable is not in
// the loop.
module cca_engine_acs (
  input  logic                clk,
  input  logic                scan_en,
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
  logic [7:0] init_copy;
  logic [7:0] group_clk;

  // Each group of eight units has its own copy of init, a cycle apart, so that
  // no net drives all 512 metric bits, and its own clock gate, so that a group
  // holds its start values while a later copy is still high. The copies differ
  // in time, so synthesis keeps them apart.
  always_ff @(posedge clk) begin
    init_copy <= {init_copy[6:0], init};
  end

  for (genvar group = 0; group < 8; group++) begin : g_gate
    cca_clock_gate u_group_gate (
      .clk_in(clk),
      .enable(step || init_copy[group]),
      .test_enable(scan_en),
      .clk_out(group_clk[group])
    );
  end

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

    // a register of the unit's own, so that the array is not read as a
    // memory with eight clocks
    logic [7:0] metric_register;

    always_ff @(posedge group_clk[state / 8]) begin
      if (init_copy[state / 8]) begin
        metric_register <= (state == 0) ? 8'd0 : 8'd32;
      end else begin
        metric_register <= metric_next[state];
      end
    end

    assign metric[state] = metric_register;
  end

  // an init also loads the decisions, which the next step overwrites before
  // they are written
  for (genvar group = 0; group < 8; group++) begin : g_decision
    always_ff @(posedge group_clk[group]) begin
      decision[8 * group +: 8] <= select_upper[8 * group +: 8];
    end
  end

endmodule
