// Configuration capture, detection and status registers of the partition
module cca_radio_ctrl
  import cca_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // configuration ports
  input  logic                    cfg_enable,
  input  logic [NUM_SUB-1:0]      cfg_sub_mask,
  input  logic [7:0]              cfg_pd_threshold,
  input  logic [7:0]              cfg_pd_dwell,
  input  logic [POWER_BITS-1:0]   cfg_pd_min_power,
  input  logic [ED_BITS-1:0]      cfg_ed_threshold,

  // captured configuration
  output logic                    enable,
  output logic [NUM_SUB-1:0]      sub_mask,
  output logic [7:0]              threshold,
  output logic [7:0]              dwell_last,
  output logic [POWER_BITS-1:0]   min_power,
  output logic [ED_BITS-1:0]      ed_threshold,

  // events of the partition
  input  logic                    found,
  input  logic [3:0]              found_sub,
  input  logic [COUNT_BITS-1:0]   found_index,
  input  logic [CORR_BITS-1:0]    found_re,
  input  logic [CORR_BITS-1:0]    found_im,
  input  logic                    beat_taken,
  input  logic [12:0]             seq_lost,
  input  logic                    seq_repeat,
  input  logic                    seq_overflow,

  // output ports
  output logic                    det_valid,
  output logic [3:0]              det_sub,
  output logic [COUNT_BITS-1:0]   det_count,
  output logic [CORR_BITS-1:0]    det_corr_re,
  output logic [CORR_BITS-1:0]    det_corr_im,
  output logic                    det_clear,
  output logic [1:0]              stat_samples,
  output logic [12:0]             stat_lost,
  output logic                    stat_repeat,
  output logic                    stat_overflow
);

  // configuration
  logic [7:0] dwell;

  always_ff @(posedge clk) begin
    enable <= cfg_enable;
    sub_mask <= cfg_sub_mask;
    threshold <= cfg_pd_threshold;
    dwell <= cfg_pd_dwell;
    min_power <= cfg_pd_min_power;
    ed_threshold <= cfg_ed_threshold;
  end

  // A dwell of 0 acts as 1.
  always_ff @(posedge clk) begin
    dwell_last <= (dwell == '0) ? '0 : dwell - 1'b1;
  end

  // detections
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= found;
    end
  end

  // The fields follow the compare every cycle and are valid with det_valid.
  always_ff @(posedge clk) begin
    det_sub <= found_sub;
    det_count <= found_index;
    det_corr_re <= found_re;
    det_corr_im <= found_im;
  end

  // end of a reset
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= ~reset_n;
    det_clear <= reset_n & reset_seen;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_samples <= '0;
      stat_lost <= '0;
      stat_repeat <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_samples <= beat_taken ? 2'd2 : 2'd0;
      stat_lost <= seq_lost;
      stat_repeat <= seq_repeat;
      stat_overflow <= seq_overflow;
    end
  end

endmodule
