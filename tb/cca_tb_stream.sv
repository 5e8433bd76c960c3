// Sample stream driver of one radio: plays a case file or generates beats
module cca_tb_stream #(
  parameter int RADIO = 0,
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  output logic        valid,
  output logic [63:0] data
);

  localparam real DRIVE_NS = 0.3;

  typedef enum int {
    IDLE,
    PLAY,
    NOISE,
    TONE,
    LEVEL
  } source_t;

  logic [64:0] lines [DEPTH];
  int line_count = 0;

  source_t source = IDLE;
  int index = 0;
  int first_line = 0;
  real first_drive_ns = 0.0;
  real period_ns = 3.125;

  // generated traffic
  int sub_count = 16;
  int beats_per_cycle_half = 0;
  int amplitude = 0;
  logic [23:0] level_sample = '0;
  int noise_rms = 0;
  logic [31:0] lfsr = 32'h1357_9BDF ^ RADIO;
  int phase [16];
  logic [15:0] tone_mask = '1;
  int rotation = 0;
  int tag = 0;

  // sequence numbers; the driver renumbers beats unless it plays a file as written
  bit keep_sequence = 1'b1;
  logic [11:0] sequence_next = '0;

  // fault injection: beats to skip, beats to send again
  int skip_beats = 0;
  int repeat_beats = 0;
  logic [63:0] last_beat = '0;

  // counts of sent beats by subchannel
  longint beats_sent = 0;
  longint beats_by_sub [16];
  longint beats_skipped = 0;
  longint beats_repeated = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    foreach (beats_by_sub[sub]) begin
      beats_by_sub[sub] = 0;
      phase[sub] = 0;
    end
  end

  task automatic load(input string file, output int count);
    // unwritten lines keep a marker that no case file holds
    for (int line = 0; line < DEPTH; line++) begin
      lines[line] = '1;
    end
    $readmemh(file, lines);
    count = 0;
    while (count < DEPTH && lines[count] != '1) begin
      count++;
    end
    line_count = count;
  endtask

  function automatic int rand_step();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return int'(lfsr);
  endfunction

  // approximately Gaussian component of the given rms
  function automatic logic [11:0] noise_component(input int rms);
    int sum;
    int value;
    sum = 0;
    for (int term = 0; term < 4; term++) begin
      sum += int'(rand_step() & 32'h0000_0FFF) - 2048;
    end
    // four uniform terms of +-2048 have an rms of 2365
    value = (sum * rms) / 2365;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  function automatic logic [23:0] tone_sample(input int sub);
    // A period of 32 samples makes the delayed autocorrelation full.
    int angle;
    int re;
    int im;
    angle = phase[sub];
    phase[sub] = (phase[sub] + 1) % 32;
    case (angle % 8)
      0: begin re = 1; im = 0; end
      1: begin re = 1; im = 1; end
      2: begin re = 0; im = 1; end
      3: begin re = -1; im = 1; end
      4: begin re = -1; im = 0; end
      5: begin re = -1; im = -1; end
      6: begin re = 0; im = -1; end
      default: begin re = 1; im = -1; end
    endcase
    if (angle >= 16) begin
      re = -re;
    end
    re = re * amplitude;
    im = im * amplitude;
    return {im[11:0], re[11:0]};
  endfunction

  function automatic logic [63:0] generated_beat();
    logic [23:0] early;
    logic [23:0] late;
    if (source == TONE && tone_mask[tag]) begin
      early = tone_sample(tag);
      late = tone_sample(tag);
    end else if (source == LEVEL && tone_mask[tag]) begin
      early = level_sample;
      late = level_sample;
    end else begin
      early = {noise_component(noise_rms), noise_component(noise_rms)};
      late = {noise_component(noise_rms), noise_component(noise_rms)};
    end
    return {12'h000, 4'(tag), late, early};
  endfunction

  // Radio's subchannels in round robin, each at 40 Msps: a 160 MHz channel fills
  // every other cycle and 12 subchannels three cycles in four
  always @(posedge clk) begin
    logic send;
    logic [63:0] beat;
    send = 1'b0;
    beat = '0;
    case (source)
      PLAY: begin
        if (index < line_count) begin
          if (index == first_line) begin
            first_drive_ns = $realtime + DRIVE_NS;
          end
          send = lines[index][64];
          beat = lines[index][63:0];
          index++;
        end else begin
          source = IDLE;
        end
      end
      NOISE, TONE, LEVEL: begin
        rotation++;
        if ((rotation * sub_count) % 16 < sub_count) begin
          send = 1'b1;
          beat = generated_beat();
          tag = (tag + 1) % sub_count;
        end
      end
      default: begin
      end
    endcase
    if (send && repeat_beats > 0) begin
      beat = last_beat;
      repeat_beats--;
      beats_repeated++;
      index -= (source == PLAY) ? 1 : 0;
    end else if (send) begin
      if (!keep_sequence || source != PLAY) begin
        beat[63:52] = sequence_next;
      end
      sequence_next = beat[63:52] + 12'd1;
      last_beat = beat;
      if (skip_beats > 0) begin
        skip_beats--;
        beats_skipped++;
        send = 1'b0;
      end
    end
    // An idle cycle after an idle cycle drives nothing, so it skips the wait.
    if (send || valid) begin
      #(DRIVE_NS);
      valid = send;
      data = send ? beat : data;
      if (send) begin
        beats_sent++;
        beats_by_sub[beat[51:48]]++;
      end
    end
  end

  task automatic play(input int line);
    first_line = line;
    index = line;
    source = PLAY;
  endtask

  task automatic generate_noise(input int subs, input int rms);
    sub_count = subs;
    noise_rms = rms;
    source = NOISE;
  endtask

  // tone on the subchannels of mask, noise of rms on the others
  task automatic generate_tone(input int subs, input int level, input logic [15:0] mask, input int rms);
    sub_count = subs;
    amplitude = level;
    noise_rms = rms;
    tone_mask = mask;
    source = TONE;
  endtask

  // constant I and Q on the subchannels of mask, noise of rms on the others
  task automatic generate_level(input int subs, input int i_value, input int q_value, input logic [15:0] mask,
                                input int rms);
    sub_count = subs;
    level_sample = {12'(q_value), 12'(i_value)};
    noise_rms = rms;
    tone_mask = mask;
    source = LEVEL;
  endtask

  task automatic stop();
    source = IDLE;
  endtask

  task automatic clear_counts();
    beats_sent = 0;
    beats_skipped = 0;
    beats_repeated = 0;
    foreach (beats_by_sub[sub]) begin
      beats_by_sub[sub] = 0;
    end
  endtask

  function automatic longint beats_in_mask(input logic [15:0] mask);
    longint total;
    total = 0;
    for (int sub = 0; sub < 16; sub++) begin
      if (mask[sub]) begin
        total += beats_by_sub[sub];
      end
    end
    return total;
  endfunction

  // time at which a line of the played file was driven
  function automatic real line_time(input int line);
    return first_drive_ns + (line - first_line) * period_ns;
  endfunction

endmodule
