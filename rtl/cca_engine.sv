// Confirmation engine: follows one subchannel of one radio through its
// history from a detection, removes the carrier offset that C shows, finds the
// L-LTF timing, builds the channel estimate and decodes the L-SIG. Words are
// read in order as their writes show on wr_valid; each gives two 20 Msps
// samples that go to the timing search, the LTF capture or the L-SIG
// transform by their index.
module cca_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [1:0]        job_radio,
  input  logic [3:0]        job_sub,
  input  logic [15:0]       job_count,
  input  logic [21:0]       job_corr_re,
  input  logic [21:0]       job_corr_im,
  input  logic              job_abort,
  output logic              hist_req,
  output logic [1:0]        hist_radio,
  output logic [8:0]        hist_addr,
  input  logic              hist_grant,
  input  logic              hist_rvalid,
  input  logic [63:0]       hist_rdata,
  input  logic [3:0]        wr_valid,
  input  logic [3:0][8:0]   wr_addr,
  output logic              res_valid,
  output logic              res_ok,
  output logic [3:0]        res_rate,
  output logic [11:0]       res_length,
  output logic [15:0]       res_duration,
  output logic [15:0]       res_decode_cycles
);

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam logic [13:0] START_WORDS = 14'd56;
  localparam logic [13:0] LOST_WORDS = 14'd28;

  typedef enum logic [3:0] {
    IDLE,
    OFFSET,
    RUN,
    DEMAP,
    DRAIN,
    TRACE,
    CHECK,
    FINISH
  } state_t;

  state_t state;
  logic [1:0] offset_step;
  logic clear;
  logic fail;

  // job
  logic [1:0] radio;
  logic [3:0] sub;
  logic [13:0] base_word;
  logic [2:0] gain;
  logic [15:0] phase_step;

  assign job_ready = (state == IDLE);

  // Clear is registered to keep the state decode out of its wide fan-out. It
  // follows IDLE by a cycle, so a new job's first cycle still clears.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= (state == IDLE);
    end
  end

  // normalization to 14 bits for the vectoring CORDIC, and the gain from C.
  // The bit length and the shifted vector are registered, so a vector is
  // loaded three cycles before its CORDIC start.
  logic [21:0] vector_re;
  logic [21:0] vector_im;
  logic [21:0] vector_magnitude;
  logic [4:0] vector_bits;
  logic [4:0] vector_shift;
  logic signed [21:0] normalized_re;
  logic signed [21:0] normalized_im;
  logic signed [15:0] start_re;
  logic signed [15:0] start_im;
  logic vector_load;
  logic [21:0] vector_load_re;
  logic [21:0] vector_load_im;

  function automatic logic [4:0] bit_length(input logic [21:0] value);
    logic [4:0] length_value;
    length_value = 5'd0;
    for (int i = 0; i < 22; i++) begin
      if (value[i]) begin
        length_value = 5'(i + 1);
      end
    end
    return length_value;
  endfunction

  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;

  always_ff @(posedge clk) begin
    if (vector_load) begin
      vector_re <= vector_load_re;
      vector_im <= vector_load_im;
    end
    vector_bits <= bit_length(vector_magnitude);
    start_re <= 16'(normalized_re);
    start_im <= 16'(normalized_im);
  end

  assign vector_magnitude = (vector_re ^ {22{vector_re[21]}}) | (vector_im ^ {22{vector_im[21]}});
  assign vector_shift = (vector_bits > 5'd13) ? vector_bits - 5'd13 : 5'd0;
  assign normalized_re = signed'(vector_re) >>> vector_shift;
  assign normalized_im = signed'(vector_im) >>> vector_shift;

  // CORDIC for the offset angle, the samples and the pilot phase
  logic cordic_start;
  logic cordic_rotate;
  logic signed [15:0] cordic_x_in;
  logic signed [15:0] cordic_y_in;
  logic [15:0] cordic_z_in;
  logic cordic_ready;
  logic cordic_done;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic [15:0] cordic_z;

  cca_engine_cordic u_cordic (
    .clk(clk),
    .rst_n(unit_rst_n),
    .flush(clear),
    .start(cordic_start),
    .rotate(cordic_rotate),
    .x_in(cordic_x_in),
    .y_in(cordic_y_in),
    .z_in(cordic_z_in),
    .ready(cordic_ready),
    .done(cordic_done),
    .x_out(cordic_x),
    .y_out(cordic_y),
    .z_out(cordic_z)
  );

  // write tracking: absolute index of the subchannel's newest word
  logic [8:0] write_addr;
  logic own_write;
  logic tracking;
  logic [13:0] newest_word;

  assign write_addr = wr_addr[radio];
  assign own_write = wr_valid[radio] && (write_addr[8:5] == sub) && (state != IDLE);

  // The history index wraps every 32 words, so the first write is placed 0 to
  // 31 words after the detection word. The allocator hands a job over within
  // 16 words, so a first write 24 or more words on shows a late hand-over and
  // the job ends without a read.
  logic [4:0] first_offset;
  logic late;

  assign first_offset = write_addr[4:0] - base_word[4:0];

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      late <= 1'b0;
    end else if (own_write && !tracking && first_offset >= 5'd24) begin
      late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      tracking <= 1'b0;
      newest_word <= 14'd0;
    end else if (own_write) begin
      tracking <= 1'b1;
      if (tracking) begin
        newest_word <= newest_word + 14'd1;
      end else begin
        newest_word <= base_word + {9'd0, first_offset};
      end
    end
  end

  // timing search
  logic timing_decided;
  logic [6:0] lag;
  logic [8:0] sample_index;
  logic [13:0] sample_re;
  logic [13:0] sample_im;
  logic corr_busy;
  logic corr_decided;
  logic [6:0] corr_lag;
  logic corr_shift;

  cca_engine_corr u_corr (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(clear),
    .shift(corr_shift),
    .sign_re(sample_re[13]),
    .sign_im(sample_im[13]),
    .sample_index(sample_index),
    .busy(corr_busy),
    .decided(corr_decided),
    .lag(corr_lag)
  );

  assign lag = corr_lag;

  // window positions, registered a cycle after the timing decision
  logic [8:0] window_start;
  logic [8:0] capture_last_index;
  logic [8:0] capture_end;
  logic [8:0] signal_first;
  logic [8:0] signal_last;
  logic [13:0] last_word;
  logic [13:0] last_word_before;
  logic [8:0] window_start_comb;
  logic [8:0] signal_last_comb;

  assign window_start_comb = {2'b00, lag} - 9'd8 - {8'd0, !lag[0]};
  assign signal_last_comb = window_start + 9'd207;

  logic window_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      window_ready <= 1'b0;
      timing_decided <= 1'b0;
    end else begin
      if (corr_decided) begin
        window_ready <= 1'b1;
      end
      if (window_ready) begin
        timing_decided <= 1'b1;
      end
    end
    if (corr_decided && !window_ready) begin
      window_start <= window_start_comb;
    end
    if (window_ready && !timing_decided) begin
      capture_last_index <= window_start + 9'd127;
      capture_end <= window_start + 9'd128;
      signal_first <= window_start + 9'd144;
      signal_last <= signal_last_comb;
      last_word <= base_word + START_WORDS + {6'd0, signal_last_comb[8:1]};
      last_word_before <= base_word + START_WORDS - 14'd1 + {6'd0, signal_last_comb[8:1]};
    end
  end

  // history reader, one read in flight
  logic [13:0] next_word;
  logic [13:0] unread_words;
  logic reading_done;
  logic in_flight;
  logic awaiting;
  logic word_full;
  logic word_half;
  logic signed [1:0][8:0] word_pair_re;
  logic signed [1:0][8:0] word_pair_im;
  logic stream_done;

  logic word_written;
  logic word_lost;

  // availability of the next word, a cycle behind the counters
  assign unread_words = newest_word - next_word;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      word_written <= 1'b0;
      word_lost <= 1'b0;
    end else begin
      word_written <= tracking && !unread_words[13];
      word_lost <= tracking && !unread_words[13] && (unread_words >= LOST_WORDS);
    end
  end

  assign reading_done = timing_decided && (next_word > last_word);
  assign hist_req = (state == RUN) && word_written && !word_full && !in_flight
    && !awaiting && !reading_done && !stream_done && !late;
  assign hist_radio = radio;
  assign hist_addr = {sub, next_word[4:0]};
  assign fail = (state == RUN) && ((word_lost && !reading_done && !awaiting) || late);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_flight <= 1'b0;
    end else if (hist_req && hist_grant) begin
      in_flight <= 1'b1;
    end else if (hist_rvalid) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      awaiting <= 1'b0;
      next_word <= 14'd0;
    end else if (state == OFFSET) begin
      next_word <= base_word + START_WORDS;
    end else if (hist_req && hist_grant) begin
      awaiting <= 1'b1;
      next_word <= next_word + 14'd1;
    end else if (hist_rvalid) begin
      awaiting <= 1'b0;
    end
  end

  // stream: pair sums, gain, derotation
  logic [19:0] phase;
  logic sample_full;
  logic [8:0] produced;
  logic sample_take;
  logic stream_start;
  logic [1:0] stream_pending;
  logic stream_result;
  logic spare_full;
  logic [13:0] spare_re;
  logic [13:0] spare_im;
  logic [8:0] spare_index;
  logic signed [8:0] pair_re;
  logic signed [8:0] pair_im;
  logic signed [11:0] gained_re;
  logic signed [11:0] gained_im;

  function automatic logic signed [11:0] gain_saturate(input logic signed [8:0] value, input logic [2:0] shift);
    logic signed [15:0] wide;
    wide = 16'(value) <<< shift;
    if (wide > 16'sd2047) begin
      return 12'sd2047;
    end else if (wide < -16'sd2048) begin
      return -12'sd2048;
    end
    return wide[11:0];
  endfunction

  // the CORDIC output stays below 2^15, so the shifted value fits 14 bits
  function automatic logic [13:0] output_shift(input logic signed [15:0] value);
    logic signed [15:0] shifted;
    shifted = value >>> 3;
    return shifted[13:0];
  endfunction

  // the pair sums are formed as the word arrives, so only a select and the
  // gain are left before the CORDIC
  function automatic logic signed [8:0] pair_sum(input logic [7:0] first, input logic [7:0] second);
    return 9'(signed'(first)) + 9'(signed'(second));
  endfunction

  assign pair_re = word_pair_re[word_half];
  assign pair_im = word_pair_im[word_half];
  assign gained_re = gain_saturate(pair_re, gain);
  assign gained_im = gain_saturate(pair_im, gain);
  logic prep_valid;
  logic prep_take;
  logic signed [11:0] prep_re;
  logic signed [11:0] prep_im;
  logic [19:0] phase_next;

  // At most two samples are in the CORDIC or waiting to be taken, so a
  // result always finds room.
  assign prep_take = word_full && (!prep_valid || stream_start) && !stream_done;
  assign stream_start = (state == RUN) && prep_valid && cordic_ready && !stream_done
    && (3'(stream_pending) + 3'(sample_full) + 3'(spare_full) < 3'd2);
  assign stream_result = cordic_done && (stream_pending != 2'd0);

  cca_engine_prefix_add #(.WIDTH(20)) u_phase_add (
    .a(phase),
    .b({{4{phase_step[15]}}, phase_step}),
    .carry_in(1'b0),
    .sum(phase_next)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      word_full <= 1'b0;
      word_half <= 1'b0;
      prep_valid <= 1'b0;
      stream_pending <= 2'd0;
      sample_full <= 1'b0;
      spare_full <= 1'b0;
      produced <= 9'd0;
      sample_index <= 9'd0;
      phase <= 20'd0;
      stream_done <= 1'b0;
    end else begin
      if (hist_rvalid && awaiting) begin
        word_pair_re[0] <= pair_sum(hist_rdata[7:0], hist_rdata[23:16]);
        word_pair_im[0] <= pair_sum(hist_rdata[15:8], hist_rdata[31:24]);
        word_pair_re[1] <= pair_sum(hist_rdata[39:32], hist_rdata[55:48]);
        word_pair_im[1] <= pair_sum(hist_rdata[47:40], hist_rdata[63:56]);
        word_full <= 1'b1;
        word_half <= 1'b0;
      end else if (prep_take) begin
        word_half <= !word_half;
        if (word_half) begin
          word_full <= 1'b0;
        end
      end
      if (prep_take) begin
        prep_valid <= 1'b1;
        prep_re <= gained_re;
        prep_im <= gained_im;
      end else if (stream_start) begin
        prep_valid <= 1'b0;
      end
      if (stream_start) begin
        phase <= phase_next;
      end
      if (stream_start && !stream_result) begin
        stream_pending <= stream_pending + 2'd1;
      end else if (!stream_start && stream_result) begin
        stream_pending <= stream_pending - 2'd1;
      end

      // two-entry sample queue; results after the last window sample are dropped
      if (stream_result && !stream_done) begin
        produced <= produced + 9'd1;
        if (timing_decided && produced == signal_last) begin
          stream_done <= 1'b1;
          word_full <= 1'b0;
          prep_valid <= 1'b0;
        end
      end
      if (sample_take) begin
        if (spare_full) begin
          sample_re <= spare_re;
          sample_im <= spare_im;
          sample_index <= spare_index;
        end else if (stream_result && !stream_done) begin
          sample_re <= output_shift(cordic_x);
          sample_im <= output_shift(cordic_y);
          sample_index <= produced;
        end else begin
          sample_full <= 1'b0;
        end
      end else if (stream_result && !stream_done && !sample_full) begin
        sample_full <= 1'b1;
        sample_re <= output_shift(cordic_x);
        sample_im <= output_shift(cordic_y);
        sample_index <= produced;
      end
      if (stream_result && !stream_done && sample_full && (spare_full || !sample_take)) begin
        spare_full <= 1'b1;
        spare_re <= output_shift(cordic_x);
        spare_im <= output_shift(cordic_y);
        spare_index <= produced;
      end else if (sample_take && spare_full) begin
        spare_full <= 1'b0;
      end
    end
  end

  // CORDIC requests: offset angle, stream samples, pilot angle
  logic pilot_start;
  logic pilot_load;

  assign vector_load = (state == IDLE && job_valid) || pilot_load;
  assign vector_load_re = pilot_load ? 22'(pilot_re) : job_corr_re;
  assign vector_load_im = pilot_load ? 22'(pilot_im) : job_corr_im;

  always_comb begin
    cordic_start = 1'b0;
    cordic_rotate = 1'b0;
    cordic_x_in = start_re;
    cordic_y_in = start_im;
    cordic_z_in = 16'd0;
    if (state == OFFSET) begin
      cordic_start = (offset_step == 2'd2);
    end else if (stream_start) begin
      cordic_start = 1'b1;
      cordic_rotate = 1'b1;
      cordic_x_in = 16'(signed'({prep_re, 2'b00}));
      cordic_y_in = 16'(signed'({prep_im, 2'b00}));
      cordic_z_in = phase[19:4];
    end else if (pilot_start) begin
      cordic_start = 1'b1;
    end
  end

  // sample routing
  logic capture_read;
  logic capture_write;
  logic [13:0] capture_re;
  logic [13:0] capture_im;
  logic [5:0] capture_addr;
  logic capture_sum;
  logic capture_last;
  logic in_capture;
  logic in_signal;
  logic [5:0] signal_index;
  logic sequencer_idle;
  logic signal_write;
  logic fft_start;
  logic fft_busy;
  logic fft_ready;
  logic fft_drained;
  logic fft_pilots;
  logic ltf_start;
  logic [1:0] fft_stage;
  logic [3:0] fft_index;
  logic fft_signal;
  logic fft_stream;
  logic ltf_done;
  logic ltf_running;

  assign in_capture = !timing_decided || (sample_index < capture_end);
  assign in_signal = timing_decided && (sample_index >= signal_first);
  assign signal_index = 6'(sample_index - signal_first);
  assign sample_take = sample_full && !corr_busy && !capture_read && !capture_write
    && (!in_signal || (sequencer_idle && ltf_done));
  assign corr_shift = sample_take && (sample_index <= 9'd100);
  assign signal_write = sample_take && in_signal && (signal_index < 6'd48);

  function automatic logic [13:0] sum_saturate(input logic [13:0] a, input logic [13:0] b);
    logic signed [14:0] sum;
    sum = 15'(signed'(a)) + 15'(signed'(b));
    if (sum > 15'sd8191) begin
      return 14'h1FFF;
    end else if (sum < -15'sd8192) begin
      return 14'h2000;
    end
    return sum[13:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      capture_read <= 1'b0;
      capture_write <= 1'b0;
    end else begin
      capture_read <= sample_take && in_capture;
      capture_write <= capture_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take && in_capture) begin
      capture_re <= sample_re;
      capture_im <= sample_im;
      capture_addr <= sample_index[5:0];
      capture_sum <= (sample_index >= 9'd64);
      capture_last <= timing_decided && (sample_index == capture_last_index);
    end
  end

  // transform sequencing: LTF in 48 butterflies once its capture ends, the
  // L-SIG as its samples arrive
  logic [5:0] ltf_op;
  logic ltf_armed;
  logic [2:0] stage2_left;
  logic [1:0] stage2_block;
  logic [1:0] stage2_element;
  logic [4:0] stage3_left;
  logic [3:0] stage3_count;
  logic [3:0] stage3_index;
  logic signal_op;
  logic pilots_written;
  logic pilot_pending;
  logic pilot_done;
  logic stage3_done;

  // pilot butterflies first
  always_comb begin
    case (stage3_count)
      4'd0: stage3_index = 4'd5;
      4'd1: stage3_index = 4'd6;
      4'd2: stage3_index = 4'd13;
      4'd3: stage3_index = 4'd14;
      4'd4: stage3_index = 4'd0;
      4'd5: stage3_index = 4'd1;
      4'd6: stage3_index = 4'd2;
      4'd7: stage3_index = 4'd3;
      4'd8: stage3_index = 4'd4;
      4'd9: stage3_index = 4'd7;
      4'd10: stage3_index = 4'd8;
      4'd11: stage3_index = 4'd9;
      4'd12: stage3_index = 4'd10;
      4'd13: stage3_index = 4'd11;
      4'd14: stage3_index = 4'd12;
      default: stage3_index = 4'd15;
    endcase
  end

  assign ltf_running = ltf_armed && !ltf_done;
  assign ltf_start = ltf_running && ((ltf_op[3:0] == 4'd0) ? fft_drained : fft_ready);
  assign sequencer_idle = !fft_busy && (stage2_left == 3'd0) && (stage3_left == 5'd0);
  assign signal_op = sample_take && in_signal && (signal_index >= 6'd48);

  always_comb begin
    fft_start = 1'b0;
    fft_stage = 2'd1;
    fft_index = 4'd0;
    fft_signal = 1'b0;
    fft_stream = 1'b0;
    if (ltf_start) begin
      fft_start = 1'b1;
      fft_stage = 2'(ltf_op[5:4] + 2'd1);
      fft_index = ltf_op[3:0];
    end else if (signal_op) begin
      fft_start = 1'b1;
      fft_index = 4'(signal_index - 6'd48);
      fft_signal = 1'b1;
      fft_stream = 1'b1;
    end else if (stage2_left != 3'd0 && ((stage2_left == 3'd4) ? fft_drained : fft_ready)) begin
      fft_start = 1'b1;
      fft_stage = 2'd2;
      fft_index = {stage2_block, stage2_element};
      fft_signal = 1'b1;
    end else if (stage3_left != 5'd0 && ((stage3_count == 4'd0) ? fft_drained : fft_ready)) begin
      fft_start = 1'b1;
      fft_stage = 2'd3;
      fft_index = stage3_index;
      fft_signal = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      ltf_armed <= 1'b0;
      ltf_done <= 1'b0;
      ltf_op <= 6'd0;
      stage2_left <= 3'd0;
      stage2_block <= 2'd0;
      stage2_element <= 2'd0;
      stage3_left <= 5'd0;
      stage3_count <= 4'd0;
    end else begin
      if (capture_write && capture_last) begin
        ltf_armed <= 1'b1;
      end
      if (ltf_start) begin
        ltf_op <= ltf_op + 6'd1;
        if (ltf_op == 6'd47) begin
          ltf_done <= 1'b1;
        end
      end
      if (signal_op && signal_index >= 6'd60) begin
        stage2_left <= 3'd4;
        stage2_block <= 2'd0;
        stage2_element <= 2'(signal_index - 6'd60);
      end else if (fft_start && fft_stage == 2'd2 && fft_signal) begin
        stage2_left <= stage2_left - 3'd1;
        stage2_block <= stage2_block + 2'd1;
        if (stage2_left == 3'd1 && stage2_element == 2'd3) begin
          stage3_left <= 5'd16;
        end
      end else if (fft_start && fft_stage == 2'd3 && fft_signal) begin
        stage3_left <= stage3_left - 5'd1;
        stage3_count <= stage3_count + 4'd1;
      end
    end
  end

  // pilot phase once the four pilot butterflies are written
  assign stage3_done = (stage3_count == 4'd0) && (stage3_left == 5'd0) && pilot_done;

  logic [10:0] residual_re;
  logic [10:0] residual_im;
  logic pilot_started;
  logic [5:0] residual_exp;
  logic residual_select;
  logic [10:0] twiddle_re;
  logic [10:0] twiddle_im;

  logic [2:0] pilot_wait;

  assign pilot_load = (state == RUN) && pilots_written && !pilot_started && (stream_pending == 2'd0);
  assign pilot_start = pilot_wait[2];

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      pilots_written <= 1'b0;
      pilot_started <= 1'b0;
      pilot_done <= 1'b0;
      pilot_pending <= 1'b0;
      pilot_wait <= 3'd0;
    end else begin
      pilot_wait <= {pilot_wait[1:0], pilot_load};
      if (fft_pilots) begin
        pilots_written <= 1'b1;
      end
      if (pilot_load) begin
        pilot_started <= 1'b1;
      end
      if (pilot_start) begin
        pilot_pending <= 1'b1;
      end
      if (cordic_done && pilot_pending) begin
        pilot_pending <= 1'b0;
        pilot_done <= 1'b1;
      end
    end
  end

  assign residual_exp = 6'((cordic_z + 16'd512) >> 10);

  assign residual_select = cordic_done && pilot_pending;

  always_ff @(posedge clk) begin
    if (residual_select) begin
      residual_re <= twiddle_re;
      residual_im <= twiddle_im;
    end
  end

  // butterfly unit
  logic fft_mem0_ce;
  logic fft_mem0_we;
  logic [5:0] fft_mem0_addr;
  logic [27:0] fft_mem0_wdata;
  logic fft_mem1_ce;
  logic fft_mem1_we;
  logic [5:0] fft_mem1_addr;
  logic [27:0] fft_mem1_wdata;
  logic [27:0] mem0_rdata;
  logic [27:0] mem1_rdata;
  logic [3:0][14:0] fft_mul_data;
  logic [3:0][10:0] fft_mul_coef;
  logic [3:0][14:0] mul_data;
  logic [3:0][10:0] mul_coef;
  logic signed [26:0] mul_re;
  logic signed [26:0] mul_im;

  cca_engine_fft u_fft (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(clear),
    .start(fft_start),
    .stage(fft_stage),
    .index(fft_index),
    .signal_field(fft_signal),
    .stream_input(fft_stream),
    .sample({sample_re, sample_im}),
    .offset(window_start[5:0]),
    .ready(fft_ready),
    .drained(fft_drained),
    .busy(fft_busy),
    .mem0_ce(fft_mem0_ce),
    .mem0_we(fft_mem0_we),
    .mem0_addr(fft_mem0_addr),
    .mem0_wdata(fft_mem0_wdata),
    .mem0_rdata(mem0_rdata),
    .mem1_ce(fft_mem1_ce),
    .mem1_we(fft_mem1_we),
    .mem1_addr(fft_mem1_addr),
    .mem1_wdata(fft_mem1_wdata),
    .mem1_rdata(mem1_rdata),
    .mul_data(fft_mul_data),
    .mul_coef(fft_mul_coef),
    .mul_re(mul_re),
    .mul_im(mul_im),
    .pilot_re(pilot_re),
    .pilot_im(pilot_im),
    .pilots_ready(fft_pilots),
    .residual_select(residual_select),
    .residual_exponent(residual_exp),
    .residual_re(twiddle_re),
    .residual_im(twiddle_im)
  );

  // demap: one coded bit a cycle in decoder order, paired for the decoder
  logic [5:0] demap_step;
  logic demap_read;
  logic [4:0] demap_valid;
  logic [5:0] demap_addr;
  logic soft_odd;
  logic signed [3:0] soft_even;
  logic signed [3:0] soft_value;
  logic soft_pair;
  logic traceback_start;
  logic viterbi_done;
  logic [23:0] decoded_bits;

  cca_engine_deinterleave u_deinterleave (
    .coded_bit(demap_step),
    .address(demap_addr)
  );

  assign demap_read = (state == DEMAP);

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      demap_step <= 6'd0;
      demap_valid <= 5'd0;
      soft_odd <= 1'b0;
    end else begin
      demap_valid <= {demap_valid[3:0], demap_read};
      if (demap_read) begin
        demap_step <= demap_step + 6'd1;
      end
      if (demap_valid[4]) begin
        soft_odd <= !soft_odd;
      end
    end
  end

  function automatic logic signed [3:0] quantize(input logic signed [26:0] value);
    logic signed [13:0] shifted;
    shifted = value[26:13];
    if (shifted > 14'sd7) begin
      return 4'sd7;
    end else if (shifted < -14'sd7) begin
      return -4'sd7;
    end
    return shifted[3:0];
  endfunction

  assign soft_value = quantize(mul_re);
  assign soft_pair = demap_valid[4] && soft_odd;

  always_ff @(posedge clk) begin
    if (demap_valid[4] && !soft_odd) begin
      soft_even <= soft_value;
    end
  end

  // product operands: the butterfly unit, or the demap product Re(A c)
  always_comb begin
    mul_data = fft_mul_data;
    mul_coef = fft_mul_coef;
    if (demap_valid[0]) begin
      mul_data[0] = 15'(signed'(mem1_rdata[27:14]));
      mul_data[1] = 15'(signed'(mem1_rdata[13:0]));
      mul_coef[0] = residual_re;
      mul_coef[1] = residual_im;
    end
  end

  cca_engine_cmul u_cmul (
    .clk(clk),
    .data(mul_data),
    .coef(mul_coef),
    .re_sum(mul_re),
    .im_sum(mul_im)
  );

  // decoder and survivor memory
  logic survivor_write_enable;
  logic [5:0] survivor_write_addr;
  logic [63:0] survivor_write_data;
  logic survivor_read_enable;
  logic [5:0] survivor_read_addr;
  logic [63:0] survivor_read_data;
  logic [2:0] drain_count;

  cca_engine_viterbi u_viterbi (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .soft_valid(soft_pair),
    .soft0(soft_even),
    .soft1(soft_value),
    .traceback_start(traceback_start),
    .survivor_write_enable(survivor_write_enable),
    .survivor_write_addr(survivor_write_addr),
    .survivor_write_data(survivor_write_data),
    .survivor_read_enable(survivor_read_enable),
    .survivor_read_addr(survivor_read_addr),
    .survivor_read_data(survivor_read_data),
    .bits(decoded_bits),
    .done(viterbi_done)
  );

  cca_rf_64x64 u_survivor_mem (
    .clk(clk),
    .write_enable(survivor_write_enable),
    .write_addr(survivor_write_addr),
    .write_data(survivor_write_data),
    .read_enable(survivor_read_enable),
    .read_addr(survivor_read_addr),
    .read_data(survivor_read_data)
  );

  assign traceback_start = (state == DRAIN) && (drain_count == 3'd6);

  // checks and duration
  logic check_done;
  logic check_ok;
  logic [3:0] check_rate;
  logic [11:0] check_length;
  logic [15:0] check_duration;

  cca_engine_check u_check (
    .clk(clk),
    .rst_n(unit_rst_n),
    .clear(clear),
    .start(viterbi_done),
    .bits(decoded_bits),
    .done(check_done),
    .ok(check_ok),
    .rate(check_rate),
    .length(check_length),
    .duration(check_duration)
  );

  // transform memories
  logic mem0_ce;
  logic mem0_we;
  logic [5:0] mem0_addr;
  logic [27:0] mem0_wdata;
  logic mem1_ce;
  logic mem1_we;
  logic [5:0] mem1_addr;
  logic [27:0] mem1_wdata;

  always_comb begin
    mem0_ce = fft_mem0_ce;
    mem0_we = fft_mem0_we;
    mem0_addr = fft_mem0_addr;
    mem0_wdata = fft_mem0_wdata;
    mem1_ce = fft_mem1_ce;
    mem1_we = fft_mem1_we;
    mem1_addr = fft_mem1_addr;
    mem1_wdata = fft_mem1_wdata;
    if (demap_read) begin
      mem1_ce = 1'b1;
      mem1_we = 1'b0;
      mem1_addr = demap_addr;
    end else if (capture_read) begin
      mem0_ce = 1'b1;
      mem0_we = 1'b0;
      mem0_addr = capture_addr;
    end else if (capture_write) begin
      mem0_ce = 1'b1;
      mem0_we = 1'b1;
      mem0_addr = capture_addr;
      mem0_wdata = {capture_re, capture_im};
      mem1_ce = 1'b1;
      mem1_we = 1'b1;
      mem1_addr = capture_addr;
      if (capture_sum) begin
        mem1_wdata = {sum_saturate(capture_re, mem0_rdata[27:14]), sum_saturate(capture_im, mem0_rdata[13:0])};
      end else begin
        mem1_wdata = {capture_re, capture_im};
      end
    end else if (signal_write) begin
      mem1_ce = 1'b1;
      mem1_we = 1'b1;
      mem1_addr = signal_index;
      mem1_wdata = {sample_re, sample_im};
    end
  end

  cca_sram_64x28 u_fft_mem0 (
    .clk(clk),
    .ce(mem0_ce),
    .we(mem0_we),
    .addr(mem0_addr),
    .wdata(mem0_wdata),
    .rdata(mem0_rdata)
  );

  cca_sram_64x28 u_fft_mem1 (
    .clk(clk),
    .ce(mem1_ce),
    .we(mem1_we),
    .addr(mem1_addr),
    .wdata(mem1_wdata),
    .rdata(mem1_rdata)
  );

  // decode latency from the write of the last L-SIG word
  logic counting;
  logic [15:0] decode_count;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || clear) begin
      counting <= 1'b0;
      decode_count <= 16'd0;
    end else if (own_write && tracking && timing_decided && (newest_word == last_word_before)) begin
      counting <= 1'b1;
      decode_count <= 16'd0;
    end else if (counting && decode_count != 16'hFFFF) begin
      decode_count <= decode_count + 16'd1;
    end
  end

  // job control
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      offset_step <= 2'd0;
      drain_count <= 3'd0;
      res_valid <= 1'b0;
      res_ok <= 1'b0;
      res_rate <= 4'd0;
      res_length <= 12'd0;
      res_duration <= 16'd0;
      res_decode_cycles <= 16'd0;
    end else begin
      res_valid <= 1'b0;
      if (job_abort && state != IDLE) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            offset_step <= 2'd0;
            if (job_valid) begin
              state <= OFFSET;
            end
          end
          OFFSET: begin
            if (offset_step != 2'd3) begin
              offset_step <= offset_step + 2'd1;
            end
            if (offset_step == 2'd1 && vector_bits == 5'd0) begin
              state <= FINISH;
            end else if (cordic_done && offset_step == 2'd3) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (fail) begin
              state <= FINISH;
            end else if (stream_done && stage3_done && !fft_busy) begin
              state <= DEMAP;
            end
          end
          DEMAP: begin
            if (demap_step == 6'd47) begin
              state <= DRAIN;
              drain_count <= 3'd0;
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 3'd1;
            if (traceback_start) begin
              state <= TRACE;
            end
          end
          TRACE: begin
            if (viterbi_done) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (check_done) begin
              state <= IDLE;
              res_valid <= 1'b1;
              res_ok <= check_ok;
              res_rate <= check_rate;
              res_length <= check_length;
              res_duration <= check_duration;
              res_decode_cycles <= counting ? decode_count + 16'd2 : 16'd0;
            end
          end
          default: begin
            state <= IDLE;
            res_valid <= 1'b1;
            res_ok <= 1'b0;
            res_decode_cycles <= counting ? decode_count + 16'd2 : 16'd0;
          end
        endcase
      end
    end
  end

  // job registers; radio and subchannel are reset because they drive hist_addr
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      radio <= 2'd0;
      sub <= 4'd0;
    end else if (state == IDLE && job_valid) begin
      radio <= job_radio;
      sub <= job_sub;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid) begin
      base_word <= job_count[15:2];
    end
    if (state == OFFSET && offset_step == 2'd1) begin
      gain <= (vector_bits >= 5'd21) ? 3'd0 : (5'd21 - vector_bits > 5'd15) ? 3'd7 : 3'((5'd21 - vector_bits) >> 1);
    end
    if (state == OFFSET && cordic_done && offset_step == 2'd3) begin
      phase_step <= cordic_z;
    end
  end

endmodule
