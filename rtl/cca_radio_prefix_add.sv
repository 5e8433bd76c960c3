// Kogge-Stone adder, used where a ripple carry would not fit the core cycle
module cca_radio_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [LEVELS + 1];
  logic [WIDTH:0] propagate_bits [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;

  // Bit 0 of the prefix network carries the carry input.
  assign half_sum = a ^ b;
  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level+1][i] = generate_bits[level][i]
                                           | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
