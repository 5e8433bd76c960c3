// Top-side registers at one partition's east edge: every partition output is
// captured here and every configuration input is driven from core_clk flops
module cca_top_radio_port (
  input  logic        clk,
  input  logic        rst_n,

  // configuration from cfg_clk, into the partition
  input  logic        cfg_enable_in,
  input  logic [15:0] cfg_sub_mask_in,
  input  logic [7:0]  cfg_pd_threshold_in,
  input  logic [7:0]  cfg_pd_dwell_in,
  input  logic [20:0] cfg_pd_min_power_in,
  input  logic [22:0] cfg_ed_threshold_in,
  output logic        cfg_enable,
  output logic [15:0] cfg_sub_mask,
  output logic [7:0]  cfg_pd_threshold,
  output logic [7:0]  cfg_pd_dwell,
  output logic [20:0] cfg_pd_min_power,
  output logic [22:0] cfg_ed_threshold,

  // partition outputs
  input  logic        det_valid_in,
  input  logic [3:0]  det_sub_in,
  input  logic [15:0] det_count_in,
  input  logic [21:0] det_corr_re_in,
  input  logic [21:0] det_corr_im_in,
  input  logic [15:0] det_ed_in,
  input  logic        det_clear_in,
  input  logic [1:0]  stat_samples_in,
  input  logic [12:0] stat_lost_in,
  input  logic        stat_repeat_in,
  input  logic        stat_overflow_in,
  output logic        det_valid,
  output logic [3:0]  det_sub,
  output logic [15:0] det_count,
  output logic [21:0] det_corr_re,
  output logic [21:0] det_corr_im,
  output logic [15:0] det_ed,
  output logic        det_clear,
  output logic [1:0]  stat_samples,
  output logic [12:0] stat_lost,
  output logic        stat_repeat,
  output logic        stat_overflow
);

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // configuration, a synchronous path from cfg_clk
  always_ff @(posedge clk) begin
    cfg_enable <= cfg_enable_in;
    cfg_sub_mask <= cfg_sub_mask_in;
    cfg_pd_threshold <= cfg_pd_threshold_in;
    cfg_pd_dwell <= cfg_pd_dwell_in;
    cfg_pd_min_power <= cfg_pd_min_power_in;
    cfg_ed_threshold <= cfg_ed_threshold_in;
  end

  // pulses and levels
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      det_valid <= 1'b0;
      det_ed <= 16'd0;
      det_clear <= 1'b0;
      stat_samples <= 2'd0;
      stat_lost <= 13'd0;
      stat_repeat <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      det_valid <= det_valid_in;
      det_ed <= det_ed_in;
      det_clear <= det_clear_in;
      stat_samples <= stat_samples_in;
      stat_lost <= stat_lost_in;
      stat_repeat <= stat_repeat_in;
      stat_overflow <= stat_overflow_in;
    end
  end

  // detection fields
  always_ff @(posedge clk) begin
    det_sub <= det_sub_in;
    det_count <= det_count_in;
    det_corr_re <= det_corr_re_in;
    det_corr_im <= det_corr_im_in;
  end

endmodule
