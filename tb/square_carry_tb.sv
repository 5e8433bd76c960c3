// Top mutant 2 over every square that the normalizer's product 0 can take
module square_carry_tb #(
  parameter int LEVEL = 3,
  parameter int BIT = 11
);


  logic signed [11:0] value;
  logic [23:0] row_sum;
  logic [23:0] row_carry;
  logic [23:0] exact;
  logic [23:0] forced;
  logic unused_exact;
  int differences;

  cca_radio_multiply #(.A_BITS(12), .B_BITS(12), .WIDTH(24)) u_multiply (
    .a(value),
    .b(value),
    .sum(row_sum),
    .carry(row_carry)
  );

  cca_radio_prefix_add #(.WIDTH(24)) u_exact (
    .a(row_sum),
    .b(row_carry),
    .carry_in(1'b0),
    .sum(exact),
    .carry_out(unused_exact)
  );

  forced_prefix_add #(.WIDTH(24), .LEVEL(LEVEL), .BIT(BIT)) u_forced (
    .a(row_sum),
    .b(row_carry),
    .sum(forced)
  );

  // re_high is bits 21:11 of a 22-bit C, sign-extended
  initial begin
    differences = 0;
    for (int number = -1024; number < 1024; number++) begin
      value = 12'(number);
      #1;
      if (exact != 24'(number * number)) begin
        $display("BENCH FAIL square of %0d reads %h", number, exact);
        $finish;
      end
      if (forced != exact) begin
        differences++;
      end
    end
    $display("level %0d bit %0d: %0d of 2048 squares differ", LEVEL, BIT, differences);
    if (differences == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// cca_radio_prefix_add with the propagate bit of one combine term held at 1.
// A copy, since Icarus does not force one element of an unpacked array.
module forced_prefix_add #(
  parameter int WIDTH = 24,
  parameter int LEVEL = 3,
  parameter int BIT = 11
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [LEVELS + 1];
  logic [WIDTH:0] propagate_bits [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bits[0] = {a & b, 1'b0};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        logic propagate;
        assign propagate = (level == LEVEL && i == BIT) ? 1'b1 : propagate_bits[level][i];
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
