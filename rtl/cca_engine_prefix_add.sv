// Kogge-Stone adder
module cca_engine_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0] carry;

  assign half_sum = a ^ b;
  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = half_sum;

  // prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign generate_bit[level+1][bit_index] = generate_bit[level][bit_index]
          | (propagate_bit[level][bit_index] & generate_bit[level][bit_index-SPAN]);
        assign propagate_bit[level+1][bit_index] = propagate_bit[level][bit_index]
          & propagate_bit[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bit[level+1][bit_index] = generate_bit[level][bit_index];
        assign propagate_bit[level+1][bit_index] = propagate_bit[level][bit_index];
      end
    end
  end

  // carries, with the carry in folded in after the tree
  assign carry[0] = carry_in;
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_carry
    assign carry[bit_index+1] = generate_bit[LEVELS][bit_index]
      | (propagate_bit[LEVELS][bit_index] & carry_in);
  end

  assign sum = half_sum ^ carry[WIDTH-1:0];

endmodule
