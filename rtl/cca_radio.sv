// One radio's preamble detector, hardened once and placed four times.
// Beats cross from rx_clk in the stream FIFO, are requantized and correlated with
// the samples 32 back from the radio's history. The correlation normalized by the
// power of both windows that it joins, and the block energy of every subchannel, give
// the detections and energy-detect bits.
module cca_radio
  import cca_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rx_clk,
  input  logic                      core_rst_n,
  input  logic                      rx_rst_n,
  input  logic                      rx_valid,
  input  logic [63:0]               rx_data,
  output logic                      hist_req,
  output logic                      hist_we,
  output logic [HIST_ADDR_BITS-1:0] hist_addr,
  output logic [63:0]               hist_wdata,
  input  logic [63:0]               hist_rdata,
  input  logic                      cfg_enable,
  input  logic [NUM_SUB-1:0]        cfg_sub_mask,
  input  logic [7:0]                cfg_pd_threshold,
  input  logic [7:0]                cfg_pd_dwell,
  input  logic [POWER_BITS-1:0]     cfg_pd_min_power,
  input  logic [ED_BITS-1:0]        cfg_ed_threshold,
  output logic                      det_valid,
  output logic [3:0]                det_sub,
  output logic [COUNT_BITS-1:0]     det_count,
  output logic [CORR_BITS-1:0]      det_corr_re,
  output logic [CORR_BITS-1:0]      det_corr_im,
  output logic [NUM_SUB-1:0]        det_ed,
  output logic                      det_clear,
  output logic [1:0]                stat_samples,
  output logic [12:0]               stat_lost,
  output logic                      stat_repeat,
  output logic                      stat_overflow,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [RADIO_CHAINS-1:0]   scan_in,
  output logic [RADIO_CHAINS-1:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // sample clock, core_clk in scan mode
  logic stream_clk;

  cca_scan_clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .scan_clk(core_clk),
    .scan_mode(scan_mode),
    .clk_out(stream_clk)
  );

  // captured configuration
  logic                    enable;
  logic [NUM_SUB-1:0]      sub_mask;
  logic [7:0]              threshold;
  logic [7:0]              dwell_last;
  logic [POWER_BITS-1:0]   min_power;
  logic [ED_BITS-1:0]      ed_threshold;

  // stream FIFO
  logic        reset_n;
  logic        beat_valid;
  logic        beat_enabled;
  logic [63:0] beat_data;
  logic [12:0] seq_lost;
  logic        seq_repeat;
  logic        seq_overflow;

  cca_rx_fifo u_fifo (
    .core_clk(core_clk),
    .rx_clk(stream_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .core_reset_n(reset_n),
    .sub_mask(sub_mask),
    .beat_valid(beat_valid),
    .beat_enabled(beat_enabled),
    .beat_data(beat_data),
    .seq_lost(seq_lost),
    .seq_repeat(seq_repeat),
    .seq_overflow(seq_overflow)
  );

  // configuration and outputs
  logic                    found;
  logic [3:0]              found_sub;
  logic [COUNT_BITS-1:0]   found_index;
  logic [CORR_BITS-1:0]    found_re;
  logic [CORR_BITS-1:0]    found_im;
  logic                    beat_taken;

  cca_radio_ctrl u_ctrl (
    .clk(core_clk),
    .reset_n(reset_n),
    .cfg_enable(cfg_enable),
    .cfg_sub_mask(cfg_sub_mask),
    .cfg_pd_threshold(cfg_pd_threshold),
    .cfg_pd_dwell(cfg_pd_dwell),
    .cfg_pd_min_power(cfg_pd_min_power),
    .cfg_ed_threshold(cfg_ed_threshold),
    .enable(enable),
    .sub_mask(sub_mask),
    .threshold(threshold),
    .dwell_last(dwell_last),
    .min_power(min_power),
    .ed_threshold(ed_threshold),
    .found(found),
    .found_sub(found_sub),
    .found_index(found_index),
    .found_re(found_re),
    .found_im(found_im),
    .beat_taken(beat_taken),
    .seq_lost(seq_lost),
    .seq_repeat(seq_repeat),
    .seq_overflow(seq_overflow),
    .det_valid(det_valid),
    .det_sub(det_sub),
    .det_count(det_count),
    .det_corr_re(det_corr_re),
    .det_corr_im(det_corr_im),
    .det_clear(det_clear),
    .stat_samples(stat_samples),
    .stat_lost(stat_lost),
    .stat_repeat(stat_repeat),
    .stat_overflow(stat_overflow)
  );

  // correlation and history traffic
  logic [3:0]                  ahead_sub;
  logic                        ahead_fresh;
  logic                        ahead_block_start;
  logic                        delta_valid;
  logic [3:0]                  delta_sub;
  logic [COUNT_BITS-1:0]       delta_index;
  logic [1:0][ED_BITS-1:0]     delta_power_change;
  logic [1:0][ED_BITS-1:0]     delta_delayed_change;
  logic [1:0][ED_BITS-1:0]     delta_power;
  logic                        sum_valid;
  logic [3:0]                  sum_sub;
  logic [FILL_BITS-1:0]        sum_fill;
  logic [COUNT_BITS-1:0]       sum_index;
  logic signed [CORR_BITS-1:0] sum_re;
  logic signed [CORR_BITS-1:0] sum_im;

  cca_autocorr u_autocorr (
    .clk(core_clk),
    .reset_n(reset_n),
    .sub_mask(sub_mask),
    .beat_valid(beat_valid),
    .beat_enabled(beat_enabled),
    .beat_data(beat_data),
    .beat_taken(beat_taken),
    .hist_req(hist_req),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .ahead_sub(ahead_sub),
    .ahead_fresh(ahead_fresh),
    .ahead_block_start(ahead_block_start),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta_index(delta_index),
    .delta_power_change(delta_power_change),
    .delta_delayed_change(delta_delayed_change),
    .delta_power(delta_power),
    .sum_valid(sum_valid),
    .sum_sub(sum_sub),
    .sum_fill(sum_fill),
    .sum_index(sum_index),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  // power, compare and dwell
  cca_normalize u_normalize (
    .clk(core_clk),
    .reset_n(reset_n),
    .sub_mask(sub_mask),
    .enable(enable),
    .threshold(threshold),
    .dwell_last(dwell_last),
    .min_power(min_power),
    .ahead_sub(ahead_sub),
    .ahead_fresh(ahead_fresh),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta_power_change(delta_power_change),
    .delta_delayed_change(delta_delayed_change),
    .sum_valid(sum_valid),
    .sum_sub(sum_sub),
    .sum_fill(sum_fill),
    .sum_index(sum_index),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .found(found),
    .found_sub(found_sub),
    .found_index(found_index),
    .found_re(found_re),
    .found_im(found_im)
  );

  // energy detect
  cca_energy_detect u_energy_detect (
    .clk(core_clk),
    .reset_n(reset_n),
    .sub_mask(sub_mask),
    .threshold(ed_threshold),
    .ahead_sub(ahead_sub),
    .ahead_block_start(ahead_block_start),
    .delta_valid(delta_valid),
    .delta_sub(delta_sub),
    .delta_index(delta_index),
    .delta_power(delta_power),
    .energy_detect(det_ed)
  );

endmodule
