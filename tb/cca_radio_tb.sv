// Partition testbench: plays the radio streams of the cases into one cca_radio
module cca_radio_tb;
  import cca_pkg::*;

  localparam int DEPTH = 16384;
  localparam int ACTIVITY_CYCLES = 8192;

  // clocks
  real core_half_ns = 0.4465;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  bit core_clock_run = 1'b1;
  bit rx_clock_run = 1'b1;

  always begin
    #(core_half_ns);
    if (core_clock_run) begin
      core_clk = ~core_clk;
    end
  end

  always begin
    #1.5625;
    if (rx_clock_run) begin
      rx_clk = ~rx_clk;
    end
  end

  // partition
  logic                      core_rst_n = 1'b0;
  logic                      rx_rst_n = 1'b0;
  logic                      rx_valid = 1'b0;
  logic [63:0]               rx_data = '0;
  logic                      hist_req;
  logic                      hist_we;
  logic [HIST_ADDR_BITS-1:0] hist_addr;
  logic [63:0]               hist_wdata;
  logic [63:0]               hist_rdata;
  logic                      cfg_enable = 1'b1;
  logic [NUM_SUB-1:0]        cfg_sub_mask = '1;
  logic [7:0]                cfg_pd_threshold = 8'd128;
  logic [7:0]                cfg_pd_dwell = 8'd16;
  logic [POWER_BITS-1:0]     cfg_pd_min_power = 21'd256;
  logic [ED_BITS-1:0]        cfg_ed_threshold = 23'h100000;
  logic                      det_valid;
  logic [3:0]                det_sub;
  logic [COUNT_BITS-1:0]     det_count;
  logic [CORR_BITS-1:0]      det_corr_re;
  logic [CORR_BITS-1:0]      det_corr_im;
  logic [NUM_SUB-1:0]        det_ed;
  logic                      det_clear;
  logic [1:0]                stat_samples;
  logic [12:0]               stat_lost;
  logic                      stat_repeat;
  logic                      stat_overflow;
  logic [RADIO_CHAINS-1:0]   scan_out;

  cca_radio dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .hist_req(hist_req),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .cfg_enable(cfg_enable),
    .cfg_sub_mask(cfg_sub_mask),
    .cfg_pd_threshold(cfg_pd_threshold),
    .cfg_pd_dwell(cfg_pd_dwell),
    .cfg_pd_min_power(cfg_pd_min_power),
    .cfg_ed_threshold(cfg_ed_threshold),
    .det_valid(det_valid),
    .det_sub(det_sub),
    .det_count(det_count),
    .det_corr_re(det_corr_re),
    .det_corr_im(det_corr_im),
    .det_ed(det_ed),
    .det_clear(det_clear),
    .stat_samples(stat_samples),
    .stat_lost(stat_lost),
    .stat_repeat(stat_repeat),
    .stat_overflow(stat_overflow),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // History of the radio: two banks, address bit 0 selects the bank. The bank
  // reads at the third edge after the partition's request register and the data
  // reaches the partition's input register at the fifth.
  logic [63:0] bank0 [256];
  logic [63:0] bank1 [256];
  logic [63:0] read_stage [4];

  initial begin
    for (int row = 0; row < 256; row++) begin
      bank0[row] = {$urandom(), $urandom()};
      bank1[row] = {$urandom(), $urandom()};
    end
    foreach (read_stage[stage]) begin
      read_stage[stage] = '0;
    end
  end

  always @(posedge core_clk) begin
    logic [63:0] word;
    word = hist_addr[0] ? bank1[hist_addr[8:1]] : bank0[hist_addr[8:1]];
    if (hist_req && hist_we) begin
      if (hist_addr[0]) begin
        bank1[hist_addr[8:1]] <= hist_wdata;
      end else begin
        bank0[hist_addr[8:1]] <= hist_wdata;
      end
    end
    // Idle slots return noise, so data that no request asked for cannot pass as history.
    read_stage[0] <= (hist_req && !hist_we) ? word : {$urandom(), $urandom()};
    for (int stage = 1; stage < 4; stage++) begin
      read_stage[stage] <= read_stage[stage - 1];
    end
  end

  assign hist_rdata = read_stage[3];

  // bookkeeping
  int errors = 0;
  string test_name = "";
  string case_folder = "tests/cases";

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // case files
  logic [64:0] lines [DEPTH];
  logic [31:0] meta [96];
  logic [43:0] config_lines [64];
  logic [23:0] detect_lines [1024];
  logic [43:0] corr_lines [1024];
  logic [23:0] ed_lines [1024];

  // expected outputs of the radio being played
  int expect_sub [$];
  int expect_index [$];
  logic [CORR_BITS-1:0] expect_re [$];
  logic [CORR_BITS-1:0] expect_im [$];
  int ed_sub [$];
  int ed_level [$];
  int ed_index [$];

  // state of the play
  string case_name = "";
  int radio = 0;
  bit playing = 1'b0;
  bit resetting = 1'b0;
  bit overflowing = 1'b0;
  bit clear_expected = 1'b0;
  bit loose = 1'b0;
  int clear_count = 0;
  int driven [NUM_SUB];
  real last_beat_ns [NUM_SUB];

  // counts from the partition's outputs
  longint samples = 0;
  longint lost = 0;
  longint repeats = 0;
  longint overflows = 0;
  longint detections = 0;
  longint ed_rises = 0;

  // Checks every detection against the model, with its place in the stream:
  // the beat that carries the detecting sample was sent, and at most four
  // later beats of that subchannel.
  always @(posedge core_clk) begin
    if (playing && core_rst_n && det_valid) begin
      detections++;
      if (expect_sub.size() == 0) begin
        fail($sformatf("%s radio %0d: detection on subchannel %0d at index %0d that the model does not make",
                       case_name, radio, det_sub, det_count));
      end else begin
        int sub;
        int index;
        sub = expect_sub.pop_front();
        index = expect_index.pop_front();
        if (loose) begin
          check(det_sub == 4'(sub), $sformatf("%s radio %0d: detection on subchannel %0d, model %0d", case_name,
                                               radio, det_sub, sub));
        end else begin
          check(det_sub == 4'(sub) && det_count == 16'(index),
                $sformatf("%s radio %0d: detection on subchannel %0d at index %0d, model %0d at %0d", case_name,
                          radio, det_sub, det_count, sub, index));
          check(det_corr_re == expect_re.pop_front() && det_corr_im == expect_im.pop_front(),
                $sformatf("%s radio %0d: C of subchannel %0d at index %0d differs from the model (%0d, %0d)",
                          case_name, radio, det_sub, det_count, $signed(det_corr_re), $signed(det_corr_im)));
        end
        if (!overflowing && !loose) begin
          check(driven[sub] > index && driven[sub] <= index + 10,
                $sformatf("%s radio %0d: detection of index %0d on subchannel %0d after %0d samples were sent",
                          case_name, radio, index, sub, driven[sub]));
        end
      end
    end
  end

  // Energy-detect changes in order. A change at a block's last sample has an odd
  // index; a clear by the activity rule carries the sample count, which is even.
  logic [NUM_SUB-1:0] ed_seen = '0;

  always @(posedge core_clk) begin
    if (!playing) begin
      ed_seen <= det_ed;
    end else if (resetting) begin
      check((det_ed & ~ed_seen) == '0, $sformatf("%s radio %0d: energy detect rises during a reset", case_name,
                                                 radio));
      ed_seen <= det_ed;
    end else begin
      for (int sub = 0; sub < NUM_SUB; sub++) begin
        if (det_ed[sub] != ed_seen[sub]) begin
          if (det_ed[sub]) begin
            ed_rises++;
          end
          if (ed_sub.size() == 0) begin
            fail($sformatf("%s radio %0d: energy detect of subchannel %0d changes to %0d, not in the model",
                           case_name, radio, sub, det_ed[sub]));
          end else begin
            int want_sub;
            int level;
            int index;
            real idle_ns;
            want_sub = ed_sub.pop_front();
            level = ed_level.pop_front();
            index = ed_index.pop_front();
            check(want_sub == sub && level == int'(det_ed[sub]),
                  $sformatf("%s radio %0d: energy detect of subchannel %0d changes to %0d, model %0d to %0d",
                            case_name, radio, sub, det_ed[sub], want_sub, level));
            if (!overflowing && index % 2 == 1) begin
              check(driven[sub] > index && driven[sub] <= index + 10,
                    $sformatf("%s radio %0d: energy detect change of index %0d on subchannel %0d after %0d samples",
                              case_name, radio, index, sub, driven[sub]));
            end else if (!overflowing) begin
              idle_ns = $realtime - last_beat_ns[sub];
              check(driven[sub] == index && idle_ns >= ACTIVITY_CYCLES * 2.0 * core_half_ns - 20.0
                    && idle_ns <= 2 * ACTIVITY_CYCLES * 2.0 * core_half_ns + 300.0,
                    $sformatf("%s radio %0d: activity clear of subchannel %0d %0.1f ns after its last beat",
                              case_name, radio, sub, idle_ns));
            end
          end
        end
      end
      ed_seen <= det_ed;
    end
  end

  // counter pulses, and det_clear once after each reset
  logic clear_last = 1'b0;
  bit started = 1'b0;

  always @(posedge core_clk) begin
    clear_last <= det_clear;
    if (playing && core_rst_n) begin
      samples += longint'(stat_samples);
      lost += longint'(stat_lost);
      repeats += longint'(stat_repeat);
      overflows += longint'(stat_overflow);
    end
    // outputs are judged only once a reset has acted
    if (det_clear && started) begin
      check(!clear_last, "det_clear is longer than one cycle");
      check(clear_expected, "det_clear without a reset");
      clear_count++;
    end
  end

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    foreach (meta[word]) begin
      meta[word] = 32'hFFFF_FFFF;
    end
    for (int line = 0; line < 64; line++) begin
      config_lines[line] = '0;
    end
    for (int line = 0; line < 1024; line++) begin
      detect_lines[line] = '0;
      corr_lines[line] = '0;
      ed_lines[line] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "detect.hex"}, detect_lines);
    $readmemh({folder, "detect_corr.hex"}, corr_lines);
    $readmemh({folder, "ed.hex"}, ed_lines);
    check(meta[0] == 32'd1, $sformatf("case %s: meta.hex format %0d", name, meta[0]));
    case_name = name;
  endtask

  task automatic load_radio(input int number);
    for (int line = 0; line < DEPTH; line++) begin
      lines[line] = '0;
    end
    $readmemh($sformatf("%s/%s/radio%0d.hex", case_folder, case_name, number), lines);
    expect_sub.delete();
    expect_index.delete();
    expect_re.delete();
    expect_im.delete();
    ed_sub.delete();
    ed_level.delete();
    ed_index.delete();
    for (int line = 0; line < 1024 && detect_lines[line][23]; line++) begin
      if (int'(detect_lines[line][21:20]) == number) begin
        expect_sub.push_back(int'(detect_lines[line][19:16]));
        expect_index.push_back(int'(detect_lines[line][15:0]));
        expect_re.push_back(corr_lines[line][43:22]);
        expect_im.push_back(corr_lines[line][21:0]);
      end
    end
    for (int line = 0; line < 1024 && ed_lines[line][23]; line++) begin
      if (int'(ed_lines[line][21:20]) == number) begin
        ed_level.push_back(int'(ed_lines[line][22]));
        ed_sub.push_back(int'(ed_lines[line][19:16]));
        ed_index.push_back(int'(ed_lines[line][15:0]));
      end
    end
    radio = number;
  endtask

  // the registers that config.hex leaves, as the top passes them on
  task automatic apply_config();
    cfg_enable = 1'b1;
    cfg_sub_mask = '1;
    cfg_pd_threshold = 8'd128;
    cfg_pd_dwell = 8'd16;
    cfg_pd_min_power = 21'd256;
    cfg_ed_threshold = 23'h100000;
    for (int line = 0; line < int'(meta[2]); line++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = config_lines[line][43:32];
      data = config_lines[line][31:0];
      case (address)
        12'h00C: cfg_enable = data[0];
        12'h010: cfg_pd_threshold = data[7:0];
        12'h014: cfg_pd_dwell = data[7:0];
        12'h018: cfg_pd_min_power = data[20:0];
        12'h01C: cfg_ed_threshold = data[22:0];
        default: begin
          if (address == 12'(12'h100 + 12'h040 * radio)) begin
            cfg_sub_mask = data[15:0];
          end
        end
      endcase
    end
    check(cfg_sub_mask == meta[32 + 16 * radio + 1][15:0],
          $sformatf("case %s: SUB_MASK of radio %0d differs from meta.hex", case_name, radio));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic clear_counts();
    samples = 0;
    lost = 0;
    repeats = 0;
    overflows = 0;
    detections = 0;
    ed_rises = 0;
    foreach (driven[sub]) begin
      driven[sub] = 0;
      last_beat_ns[sub] = 0.0;
    end
  endtask

  // Both resets from the start of a radio; the streams start well after the
  // 16 rx_clk cycles in which beats may be dropped.
  task automatic start_radio();
    playing = 1'b0;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    rx_rst_n <= 1'b0;
    core_half_ns = meta[1] == 32'd0 ? 0.893 : 0.4465;
    core_cycles(24);
    started = 1'b1;
    apply_config();
    clear_expected = 1'b1;
    clear_count = 0;
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    core_cycles(64);
    check(clear_count == 1, $sformatf("%s radio %0d: %0d det_clear pulses after the reset", case_name, radio,
                                      clear_count));
    clear_expected = 1'b0;
    repeat (48) @(posedge rx_clk);
    clear_counts();
    overflowing = meta[32 + 16 * radio + 5] != 32'd0;
  endtask

  // The case's mid-stream reset, by the kind that the run selects. Either one
  // clears the contexts and restarts the sequence, so the model's files hold.
  string reset_kind = "core";

  task automatic pulse_reset();
    int cycles;
    resetting = 1'b1;
    clear_expected = 1'b1;
    clear_count = 0;
    if (reset_kind != "rx") begin
      core_rst_n <= 1'b0;
    end
    if (reset_kind != "core") begin
      rx_rst_n <= 1'b0;
    end
    foreach (driven[sub]) begin
      driven[sub] = 0;
    end
    cycles = int'($ceil(real'(meta[5]) / (2.0 * core_half_ns)));
    if (reset_kind == "rx") begin
      #(real'(meta[5]));
    end else begin
      core_cycles(cycles);
    end
    samples = 0;
    lost = 0;
    repeats = 0;
    overflows = 0;
    detections = 0;
    ed_rises = 0;
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    core_cycles(64);
    check(clear_count == 1, $sformatf("%s radio %0d: %0d det_clear pulses after the %s reset", case_name, radio,
                                      clear_count, reset_kind));
    clear_expected = 1'b0;
    resetting = 1'b0;
  endtask

  task automatic play_radio(input int number);
    int count;
    int reset_line;
    real end_ns;
    real limit_ns;
    real start_ns;
    load_radio(number);
    count = int'(meta[32 + 16 * number]);
    if (count == 0) begin
      return;
    end
    start_radio();
    reset_line = meta[4] == 32'hFFFF_FFFF ? -1 : int'(meta[4]);
    playing = 1'b1;
    @(posedge rx_clk);
    start_ns = $realtime;
    for (int line = 0; line < count; line++) begin
      if (line == reset_line) begin
        fork
          pulse_reset();
        join_none
      end
      rx_valid <= lines[line][64];
      rx_data <= lines[line][63:0];
      if (lines[line][64] && cfg_sub_mask[lines[line][BEAT_TAG_LSB +: 4]]) begin
        driven[lines[line][BEAT_TAG_LSB +: 4]] += 2;
        last_beat_ns[lines[line][BEAT_TAG_LSB +: 4]] = $realtime;
      end
      @(posedge rx_clk);
    end
    rx_valid <= 1'b0;
    rx_data <= '0;

    // run to the case's end, and on while an activity clear is still due
    end_ns = start_ns + real'(meta[6]);
    limit_ns = $realtime + 2.0 * ACTIVITY_CYCLES * 2.0 * core_half_ns + 1000.0;
    while ($realtime < end_ns || (ed_sub.size() != 0 && $realtime < limit_ns)) begin
      core_cycles(64);
    end
    core_cycles(64);
    check_counts();
    playing = 1'b0;
  endtask

  // A reset while one FIFO clock is stopped. The FIFO stays in reset until that
  // clock runs again and then restarts clean: no stale beat is replayed and
  // det_clear waits for the restart.
  longint beats_since = 0;

  task automatic disturb(input bit stop_rx);
    if (stop_rx) begin
      rx_clock_run = 1'b0;
      core_cycles(16);
      clear_expected = 1'b1;
      clear_count = 0;
      core_rst_n <= 1'b0;
      core_cycles(72);
      core_rst_n <= 1'b1;
      core_cycles(200);
      check(clear_count == 0, "det_clear while rx_clk is stopped");
      clear_counts();
      beats_since = 0;
      rx_clock_run = 1'b1;
    end else begin
      core_clock_run = 1'b0;
      #10;
      clear_expected = 1'b1;
      clear_count = 0;
      rx_rst_n <= 1'b0;
      #70;
      rx_rst_n <= 1'b1;
      #200;
      check(clear_count == 0, "det_clear while core_clk is stopped");
      clear_counts();
      beats_since = 0;
      core_clock_run = 1'b1;
    end
    #400;
    check(clear_count == 1, $sformatf("%0d det_clear pulses after the restart", clear_count));
    clear_expected = 1'b0;
  endtask

  task automatic play_with_stop(input int number, input bit stop_rx);
    int count;
    load_radio(number);
    count = int'(meta[32 + 16 * number]);
    start_radio();
    loose = 1'b1;
    playing = 1'b1;
    @(posedge rx_clk);
    for (int line = 0; line < count; line++) begin
      if (line == 320) begin
        fork
          disturb(stop_rx);
        join_none
      end
      rx_valid <= lines[line][64];
      rx_data <= lines[line][63:0];
      if (lines[line][64]) begin
        beats_since++;
        driven[lines[line][BEAT_TAG_LSB +: 4]] += 2;
      end
      @(posedge rx_clk);
    end
    rx_valid <= 1'b0;
    core_cycles(256);
    check(expect_sub.size() == 0 && detections == longint'(meta[32 + 16 * number + 7]),
          $sformatf("%s radio %0d: %0d detections after the restart", case_name, number, detections));
    check(lost == 0 && repeats == 0 && overflows == 0,
          $sformatf("%s radio %0d: %0d lost, %0d repeats, %0d overflows after the restart", case_name, number, lost,
                    repeats, overflows));
    check(samples <= 2 * beats_since && samples >= 2 * (beats_since - 40),
          $sformatf("%s radio %0d: %0d samples after the restart, %0d beats sent", case_name, number, samples,
                    beats_since));
    $display("%s radio %0d after the restart: %0d detections, %0d samples of %0d beats", case_name, number,
             detections, samples, beats_since);
    loose = 1'b0;
    playing = 1'b0;
  endtask

  task automatic check_counts();
    int base;
    base = 32 + 16 * radio;
    check(expect_sub.size() == 0, $sformatf("%s radio %0d: %0d detections of the model missing", case_name, radio,
                                            expect_sub.size()));
    check(ed_sub.size() == 0, $sformatf("%s radio %0d: %0d energy-detect changes of the model missing", case_name,
                                        radio, ed_sub.size()));
    if (meta[base + 2] != 32'hFFFF_FFFF) begin
      check(samples == longint'(meta[base + 2]), $sformatf("%s radio %0d: %0d samples, model %0d", case_name, radio,
                                                           samples, meta[base + 2]));
    end
    if (meta[base + 3] != 32'hFFFF_FFFF) begin
      check(lost == longint'(meta[base + 3]), $sformatf("%s radio %0d: %0d lost, model %0d", case_name, radio, lost,
                                                        meta[base + 3]));
    end
    check(repeats == longint'(meta[base + 4]), $sformatf("%s radio %0d: %0d repeats, model %0d", case_name, radio,
                                                         repeats, meta[base + 4]));
    check(overflows >= longint'(meta[base + 5]) && overflows <= longint'(meta[base + 6]),
          $sformatf("%s radio %0d: %0d overflows, model %0d to %0d", case_name, radio, overflows, meta[base + 5],
                    meta[base + 6]));
    check(detections == longint'(meta[base + 7]), $sformatf("%s radio %0d: %0d detections, model %0d", case_name,
                                                            radio, detections, meta[base + 7]));
    check(ed_rises == longint'(meta[base + 8]), $sformatf("%s radio %0d: %0d energy-detect rises, model %0d",
                                                          case_name, radio, ed_rises, meta[base + 8]));
    check(samples + lost == longint'(meta[base + 9]), $sformatf("%s radio %0d: samples and lost %0d, model %0d",
                                                                case_name, radio, samples + lost, meta[base + 9]));
    $display("%s radio %0d: %0d detections, %0d samples, %0d lost, %0d repeats, %0d overflows, %0d ED rises",
             case_name, radio, detections, samples, lost, repeats, overflows, ed_rises);
  endtask

  task automatic play_case(input string name);
    load_case(name);
    for (int number = 0; number < NUM_RADIOS; number++) begin
      play_radio(number);
    end
  endtask

  // verdict
  task automatic finish_run();
    $display("test %s: %0d errors at %0.1f ns", test_name, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #2_000_000;
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  string plan [$];

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half_ns = period / 2.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    case (test_name)
      "workload": plan = '{"workload"};
      "mode_e": plan = '{"mode_e", "overflow"};
      "energy": plan = '{"energy", "silence", "energy_stop", "silence_preamble"};
      "power_start": plan = '{"power_start"};
      "rx_reset": begin
        reset_kind = "rx";
        plan = '{"power_start"};
      end
      "both_resets": begin
        reset_kind = "both";
        plan = '{"power_start"};
      end
      "cfo": plan = '{"cfo_p40", "cfo_m40", "confirm", "cfo_pair"};
      "r1": plan = '{"r1"};
      "clock_stop": begin
        load_case("workload");
        play_with_stop(1, 1'b1);
        play_with_stop(3, 1'b0);
      end
      "sequence": plan = '{"sequence"};
      "dwell": plan = '{"dwell", "threshold", "low_levels"};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (plan[number]) begin
      play_case(plan[number]);
    end
    finish_run();
  end

endmodule
