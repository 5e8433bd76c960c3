// L-LTF timing search: the sign bits of the last 32 samples against the signs
// of the first 32 samples of the L-LTF symbol, two taps a cycle, for lags 10
// to 69. The first lag with the largest metric is kept.
module cca_engine_corr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       shift,
  input  logic       sign_re,
  input  logic       sign_im,
  input  logic [8:0] sample_index,
  output logic       busy,
  output logic       decided,
  output logic [6:0] lag
);

  // signs of the L-LTF time samples 0 to 31, bit n for sample n
  localparam logic [31:0] REFERENCE_RE = 32'h37CC_48C2;
  localparam logic [31:0] REFERENCE_IM = 32'h0F81_BDE6;
  localparam int FIRST_LAG = 10;
  localparam int LAST_LAG = 69;

  logic [31:0] history_re;
  logic [31:0] history_im;
  logic evaluating;
  logic have_best;
  logic [3:0] tap_pair;
  logic [6:0] evaluated_lag;
  logic [6:0] match_count;
  logic signed [6:0] cross_count;
  logic [6:0] best_metric;
  logic [6:0] metric;
  logic [6:0] match_offset;
  logic [6:0] match_abs;
  logic [6:0] cross_abs;
  logic last_lag;
  logic [1:0] pair_re;
  logic [1:0] pair_im;
  logic [1:0] ref_re;
  logic [1:0] ref_im;
  logic [2:0] pair_match;
  logic signed [2:0] pair_cross;

  assign pair_re = history_re[{tap_pair, 1'b0} +: 2];
  assign pair_im = history_im[{tap_pair, 1'b0} +: 2];
  assign ref_re = REFERENCE_RE[{tap_pair, 1'b0} +: 2];
  assign ref_im = REFERENCE_IM[{tap_pair, 1'b0} +: 2];

  // a counts agreements of I with I and Q with Q; b is Q against I less I against Q
  always_comb begin
    pair_match = 3'd0;
    pair_cross = 3'sd0;
    for (int i = 0; i < 2; i++) begin
      pair_match = pair_match + {2'b00, pair_re[i] == ref_re[i]} + {2'b00, pair_im[i] == ref_im[i]};
      pair_cross = pair_cross + signed'({2'b00, pair_im[i] == ref_re[i]}) - signed'({2'b00, pair_re[i] == ref_im[i]});
    end
  end

  assign match_offset = match_count - 7'd32;
  assign match_abs = match_offset[6] ? -match_offset : match_offset;
  assign cross_abs = cross_count[6] ? 7'(-cross_count) : 7'(cross_count);
  assign metric = match_abs + cross_abs;

  assign busy = evaluating || (evaluated_lag != 7'd0);

  always_ff @(posedge clk) begin
    if (shift) begin
      history_re <= {sign_re, history_re[31:1]};
      history_im <= {sign_im, history_im[31:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      evaluating <= 1'b0;
      have_best <= 1'b0;
      decided <= 1'b0;
      tap_pair <= 4'd0;
      evaluated_lag <= 7'd0;
      match_count <= 7'd0;
      cross_count <= 7'sd0;
      best_metric <= 7'd0;
      lag <= 7'd0;
      last_lag <= 1'b0;
    end else if (shift && (sample_index >= 9'(FIRST_LAG + 31)) && (sample_index <= 9'(LAST_LAG + 31))) begin
      evaluating <= 1'b1;
      tap_pair <= 4'd0;
      evaluated_lag <= 7'(sample_index - 9'd31);
      last_lag <= (sample_index == 9'(LAST_LAG + 31));
      match_count <= 7'd0;
      cross_count <= 7'sd0;
    end else if (evaluating) begin
      match_count <= match_count + {4'd0, pair_match};
      cross_count <= cross_count + 7'(pair_cross);
      tap_pair <= tap_pair + 4'd1;
      if (tap_pair == 4'd15) begin
        evaluating <= 1'b0;
      end
    end else if (evaluated_lag != 7'd0) begin
      if (metric > best_metric || !have_best) begin
        have_best <= 1'b1;
        best_metric <= metric;
        lag <= evaluated_lag;
      end
      evaluated_lag <= 7'd0;
      decided <= last_lag;
    end
  end

endmodule
