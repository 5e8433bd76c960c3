// Energy detect of the 16 subchannel contexts over blocks of 128 samples.
// The block sum is updated in step with the correlation, with the same one-sample
// bypass, and restarts at every block start. The last sample of a block sets the
// subchannel's bit from the compare with the threshold.
module cca_energy_detect
  import cca_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [NUM_SUB-1:0]      sub_mask,
  input  logic [ED_BITS-1:0]      threshold,

  input  logic [3:0]              next_sub,
  input  logic                    delta_valid,
  input  logic                    next_block_start,
  input  logic [3:0]              delta_sub,
  input  logic [COUNT_BITS-1:0]   delta_index,
  input  logic [15:0]             delta_power,

  output logic [NUM_SUB-1:0]      energy_detect
);

  localparam int BLOCK_BITS = $clog2(ED_WINDOW);

  // block sums, with the same read, bypass and late write as the correlation
  logic [ED_BITS-1:0] energy_context [NUM_SUB];
  logic [ED_BITS-1:0] energy_read;
  logic [ED_BITS-1:0] energy_base;
  logic [ED_BITS-1:0] energy_next;
  logic [ED_BITS-1:0] energy_sum;
  logic               energy_bypass;
  logic               sum_valid;
  logic [3:0]         sum_sub;
  logic               sum_last;
  logic               unused_energy_carry;

  // Blocks count from the context's first sample, so a fresh context starts one.
  always_ff @(posedge clk) begin
    if (next_block_start) begin
      energy_read <= '0;
    end else if (sum_valid && sum_sub == next_sub) begin
      energy_read <= energy_sum;
    end else begin
      energy_read <= energy_context[next_sub];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy_bypass <= 1'b0;
    end else begin
      energy_bypass <= delta_valid & (delta_sub == next_sub) & ~next_block_start;
    end
  end

  assign energy_base = energy_bypass ? energy_sum : energy_read;

  cca_radio_prefix_add #(.WIDTH(ED_BITS)) u_energy_next (
    .a(energy_base),
    .b(ED_BITS'(delta_power)),
    .carry_in(1'b0),
    .sum(energy_next),
    .carry_out(unused_energy_carry)
  );

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      energy_context[sum_sub] <= energy_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_sub <= delta_sub;
    sum_last <= &delta_index[BLOCK_BITS-1:0];
    energy_sum <= energy_next;
  end

  // block result
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (!reset_n || !sub_mask[s]) begin
        energy_detect[s] <= 1'b0;
      end else if (sum_valid && sum_last && sum_sub == 4'(s)) begin
        energy_detect[s] <= energy_sum >= threshold;
      end
    end
  end

endmodule
