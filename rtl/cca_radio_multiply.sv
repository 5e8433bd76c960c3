// Signed multiply kept in carry-save form: the two output words add up to the
// product modulo 2^WIDTH. The rows follow
// Baugh-Wooley: every partial product that involves one sign bit is inverted, and the
// offsets that this leaves are folded into one constant row, so no row is
// sign-extended and no factor bit drives more than one bit of a row. With NEGATE the
// product is -(a b), formed from the inverted rows and a different constant, so that
// no adder sits in front. The next stage resolves or merges the two words.
module cca_radio_multiply #(
  parameter int A_BITS = 8,
  parameter int B_BITS = 8,
  parameter int WIDTH = 18,
  parameter bit NEGATE = 1'b0
) (
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  localparam int ROWS = B_BITS + 1;

  // Each inverted sign term x 2^k stands for (~x) 2^k - 2^k. The constant row holds
  // the sum of the -2^k, or for a negated product the row count less that sum, since
  // -r = ~r + 1 for every row.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < B_BITS - 1; j++) begin
      total = total - (WIDTH'(1) << (A_BITS - 1 + j));
    end
    for (int i = 0; i < A_BITS - 1; i++) begin
      total = total - (WIDTH'(1) << (i + B_BITS - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = offset();
  localparam logic [WIDTH-1:0] CONSTANT = NEGATE ? WIDTH'(B_BITS) - OFFSET : OFFSET;

  logic [ROWS*WIDTH-1:0] rows;

  for (genvar j = 0; j < B_BITS; j++) begin : g_row
    logic [A_BITS-1:0] bits;
    logic [WIDTH-1:0]  row;

    if (j == B_BITS - 1) begin : g_sign
      assign bits = {a[A_BITS-1] & b[j], ~(a[A_BITS-2:0] & {(A_BITS - 1){b[j]}})};
    end else begin : g_plain
      assign bits = {~(a[A_BITS-1] & b[j]), a[A_BITS-2:0] & {(A_BITS - 1){b[j]}}};
    end

    assign row = WIDTH'({1'b0, bits}) << j;

    if (NEGATE) begin : g_negate
      assign rows[j*WIDTH +: WIDTH] = ~row;
    end else begin : g_keep
      assign rows[j*WIDTH +: WIDTH] = row;
    end
  end

  assign rows[B_BITS*WIDTH +: WIDTH] = CONSTANT;

  cca_radio_compress #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
