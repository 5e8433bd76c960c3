// 32-bit event counter in core_clk that wraps, kept as two 16-bit halves.
// The carry out of the low half is registered and added to the high half on
// the next edge, so the count at any edge is {high, low} + (carry << 16). A
// reader resolves the carry from one edge's three registers. The amount is
// registered first, so a count shows one cycle after its pulse.
module cca_axi_regs_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0]            value,
  output logic                   carry
);

  logic [AMOUNT_BITS-1:0] amount_held;
  logic [16:0]            low_sum;

  assign low_sum = {1'b0, value[15:0]} + 17'(amount_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_held <= '0;
      value <= 32'd0;
      carry <= 1'b0;
    end else begin
      amount_held <= amount;
      value[15:0] <= low_sum[15:0];
      carry <= low_sum[16];
      value[31:16] <= value[31:16] + 16'(carry);
    end
  end

endmodule
