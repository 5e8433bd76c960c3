// Energy detect of the 16 subchannel contexts over blocks of 128 samples.
// The block sum is accumulated in step with the correlation and restarts at every
// block start. The last sample of a block sets the subchannel's bit from the compare
// with the threshold. A subchannel that takes no sample for a whole activity period
// of 8,192 cycles has its bit cleared, so a stream that stops leaves no stale bit.
module cca_energy_detect
  import cca_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [NUM_SUB-1:0]      sub_mask,
  input  logic [ED_BITS-1:0]      threshold,

  input  logic [3:0]              ahead_sub,
  input  logic                    ahead_block_start,
  input  logic                    delta_valid,
  input  logic [3:0]              delta_sub,
  input  logic [COUNT_BITS-1:0]   delta_index,
  input  logic [1:0][ED_BITS-1:0] delta_power,

  output logic [NUM_SUB-1:0]      energy_detect
);

  localparam int BLOCK_BITS = $clog2(ED_WINDOW);
  localparam int PERIOD_BITS = 13;

  // block sums
  logic [ED_BITS-1:0] energy_sum;

  cca_radio_accumulate #(.WIDTH(ED_BITS)) u_energy (
    .clk(clk),
    .reset_n(reset_n),
    .ahead_sub(ahead_sub),
    .ahead_restart(ahead_block_start),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta(delta_power),
    .total(energy_sum)
  );

  // last sample of a block, beside the sum
  logic                 carry_last [2];
  logic [NUM_SUB-1:0]   carry_select [2];
  logic [NUM_SUB-1:0]   block_end;
  logic [NUM_SUB-1:0]   sample_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_select[0] <= '0;
      carry_select[1] <= '0;
      sample_seen <= '0;
    end else begin
      for (int s = 0; s < NUM_SUB; s++) begin
        carry_select[0][s] <= delta_valid & (delta_sub == 4'(s));
      end
      carry_select[1] <= carry_select[0];
      sample_seen <= carry_select[1];
    end
  end

  always_ff @(posedge clk) begin
    carry_last[0] <= &delta_index[BLOCK_BITS-1:0];
    carry_last[1] <= carry_last[0];
  end

  // The compare takes a stage of its own after the sum.
  logic [NUM_SUB-1:0] block_last;
  logic               over_threshold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_last <= '0;
      block_end <= '0;
    end else begin
      block_last <= carry_select[1] & {NUM_SUB{carry_last[1]}};
      block_end <= block_last;
    end
  end

  always_ff @(posedge clk) begin
    over_threshold <= energy_sum >= threshold;
  end

  // activity period
  logic [PERIOD_BITS-1:0] period;
  logic                   period_end;
  logic [NUM_SUB-1:0]     active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period <= '0;
      period_end <= 1'b0;
    end else begin
      period <= period + 1'b1;
      period_end <= &period;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || period_end) begin
      active <= '0;
    end else begin
      active <= active | sample_seen;
    end
  end

  // block result, or the end of a period without a sample
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SUB; s++) begin
      if (!reset_n || !sub_mask[s]) begin
        energy_detect[s] <= 1'b0;
      end else if (block_end[s]) begin
        energy_detect[s] <= over_threshold;
      end else if (period_end && !active[s] && !sample_seen[s]) begin
        energy_detect[s] <= 1'b0;
      end
    end
  end

endmodule
