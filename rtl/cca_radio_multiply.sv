// Signed multiply kept in carry-save form: the two output words add up to the
// product modulo 2^WIDTH, or to zero while enable is low. The rows are plain AND
// terms, so no Booth recoding or ripple carry sits in the stage; the next stage
// resolves or merges the two words. With NEGATE the product is a * (-b), formed as
// a * ~b + a, so that -b needs no adder in front.
module cca_radio_multiply #(
  parameter int A_BITS = 8,
  parameter int B_BITS = 8,
  parameter int WIDTH = 18,
  parameter bit NEGATE = 1'b0
) (
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  input  logic                     enable,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  localparam int ROWS = B_BITS + (NEGATE ? 1 : 0);

  logic [WIDTH-1:0]      extended;
  logic [B_BITS-1:0]     factor;
  logic [ROWS*WIDTH-1:0] rows;

  assign extended = WIDTH'(a);
  assign factor = (NEGATE ? ~b : b) & {B_BITS{enable}};

  // The sign bit of the factor weighs -2^(B_BITS-1): its row is inverted, and the
  // +1 that completes the negation goes into bit 0 of row 1, which is always zero.
  for (genvar j = 0; j < B_BITS; j++) begin : g_row
    if (j == B_BITS - 1) begin : g_sign
      assign rows[j*WIDTH +: WIDTH] = factor[j] ? ~(extended << j) : '0;
    end else if (j == 1) begin : g_correction
      assign rows[j*WIDTH +: WIDTH] = (factor[j] ? (extended << j) : '0) | WIDTH'(factor[B_BITS-1]);
    end else begin : g_plain
      assign rows[j*WIDTH +: WIDTH] = factor[j] ? (extended << j) : '0;
    end
  end

  if (NEGATE) begin : g_negate
    assign rows[B_BITS*WIDTH +: WIDTH] = enable ? extended : '0;
  end

  cca_radio_compress #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
