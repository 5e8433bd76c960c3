// 32-bit event counter in core_clk that wraps. The amount is registered
// first, so a count shows one cycle after its pulse and the adder starts
// from flops.
module cca_axi_regs_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            value
);

  logic [AMOUNT_BITS-1:0] amount_held;
  logic [15:0]            amount_wide;
  logic [8:0]             low_sum;
  logic [8:0]             middle_sum;
  logic [8:0]             middle_sum_carry;
  logic [8:0]             middle_next;
  logic [15:0]            high_carry;
  logic [15:0]            high_next;

  assign amount_wide = 16'(amount_held);

  // Carry select in three parts. Both middle sums and the upper increment
  // are formed from the flops while the low carry settles, so that no carry
  // ripples through more than eight bits in the cycle.
  assign low_sum = {1'b0, value[7:0]} + {1'b0, amount_wide[7:0]};
  assign middle_sum = {1'b0, value[15:8]} + {1'b0, amount_wide[15:8]};
  assign middle_sum_carry = {1'b0, value[15:8]} + {1'b0, amount_wide[15:8]} + 9'd1;
  assign middle_next = low_sum[8] ? middle_sum_carry : middle_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_carry[i] = &(value[31:16] | ~((16'd1 << i) - 16'd1));
    end
  end

  assign high_next = middle_next[8] ? (value[31:16] ^ high_carry) : value[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_held <= '0;
      value <= 32'd0;
    end else begin
      amount_held <= amount;
      value <= {high_next, middle_next[7:0], low_sum[7:0]};
    end
  end

endmodule
