// Exact counters and events of the top for model cases near its decision limits
module cca_top_unit_tb;

  import cca_pkg::*;

  // clocks
  logic clk_fast;
  logic clk_eco;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;

  cca_tb_clock #(.PERIOD_NS(0.893), .PHASE_NS(0.05)) u_clk_fast (.clk(clk_fast));
  cca_tb_clock #(.PERIOD_NS(1.786), .PHASE_NS(0.31)) u_clk_eco (.clk(clk_eco));
  cca_tb_clock #(.PERIOD_NS(3.125), .PHASE_NS(0.20)) u_rx_clk0 (.clk(rx_clk0));
  cca_tb_clock #(.PERIOD_NS(3.125), .PHASE_NS(0.97)) u_rx_clk1 (.clk(rx_clk1));
  cca_tb_clock #(.PERIOD_NS(3.125), .PHASE_NS(1.74)) u_rx_clk2 (.clk(rx_clk2));
  cca_tb_clock #(.PERIOD_NS(3.125), .PHASE_NS(2.51)) u_rx_clk3 (.clk(rx_clk3));

  // resets
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;

  // design ports
  logic core_clk_out;
  logic cfg_clk_out;
  logic [3:0] rx_valid;
  logic [3:0][63:0] rx_data;
  logic [3:0][15:0] mac_busy;
  logic [3:0][47:0] mac_event;
  logic [3:0] mac_valid;
  logic [3:0] mac_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [SCAN_CHAINS-1:0] scan_out;

  cca_top dut (
    .clk_fast(clk_fast),
    .clk_eco(clk_eco),
    .por_n(por_n),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_clk_out(core_clk_out),
    .cfg_clk_out(cfg_clk_out),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_valid0(rx_valid[0]),
    .rx_valid1(rx_valid[1]),
    .rx_valid2(rx_valid[2]),
    .rx_valid3(rx_valid[3]),
    .rx_data0(rx_data[0]),
    .rx_data1(rx_data[1]),
    .rx_data2(rx_data[2]),
    .rx_data3(rx_data[3]),
    .mac_busy0(mac_busy[0]),
    .mac_busy1(mac_busy[1]),
    .mac_busy2(mac_busy[2]),
    .mac_busy3(mac_busy[3]),
    .mac_event0(mac_event[0]),
    .mac_event1(mac_event[1]),
    .mac_event2(mac_event[2]),
    .mac_event3(mac_event[3]),
    .mac_valid0(mac_valid[0]),
    .mac_valid1(mac_valid[1]),
    .mac_valid2(mac_valid[2]),
    .mac_valid3(mac_valid[3]),
    .mac_ready0(mac_ready[0]),
    .mac_ready1(mac_ready[1]),
    .mac_ready2(mac_ready[2]),
    .mac_ready3(mac_ready[3]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  cca_tb_axi u_axi (
    .clk(cfg_clk_out),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  cca_tb_stream #(.RADIO(0), .DEPTH(32768)) u_stream0 (.clk(rx_clk0), .valid(rx_valid[0]), .data(rx_data[0]));
  cca_tb_stream #(.RADIO(1), .DEPTH(32768)) u_stream1 (.clk(rx_clk1), .valid(rx_valid[1]), .data(rx_data[1]));
  cca_tb_stream #(.RADIO(2), .DEPTH(32768)) u_stream2 (.clk(rx_clk2), .valid(rx_valid[2]), .data(rx_data[2]));
  cca_tb_stream #(.RADIO(3), .DEPTH(32768)) u_stream3 (.clk(rx_clk3), .valid(rx_valid[3]), .data(rx_data[3]));

  logic mac_in_reset;
  assign mac_in_reset = !rst_n || !por_n;

  cca_tb_mac #(.RADIO(0)) u_mac0 (.clk(core_clk_out), .in_reset(mac_in_reset), .busy(mac_busy[0]),
                                  .event_data(mac_event[0]), .event_valid(mac_valid[0]), .event_ready(mac_ready[0]));
  cca_tb_mac #(.RADIO(1)) u_mac1 (.clk(core_clk_out), .in_reset(mac_in_reset), .busy(mac_busy[1]),
                                  .event_data(mac_event[1]), .event_valid(mac_valid[1]), .event_ready(mac_ready[1]));
  cca_tb_mac #(.RADIO(2)) u_mac2 (.clk(core_clk_out), .in_reset(mac_in_reset), .busy(mac_busy[2]),
                                  .event_data(mac_event[2]), .event_valid(mac_valid[2]), .event_ready(mac_ready[2]));
  cca_tb_mac #(.RADIO(3)) u_mac3 (.clk(core_clk_out), .in_reset(mac_in_reset), .busy(mac_busy[3]),
                                  .event_data(mac_event[3]), .event_valid(mac_valid[3]), .event_ready(mac_ready[3]));

  int errors = 0;
  string test_name = "decode";

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns", what, $realtime);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic logic [11:0] radio_reg(input int radio, input logic [5:0] offset);
    return REG_RADIO_BASE + 12'(radio * RADIO_STRIDE) + 12'(offset);
  endfunction

  string case_folder = "tests/cases";

  function automatic string case_file(input string name, input string file);
    return {case_folder, "/", name, "/", file};
  endfunction

  function automatic bit given(input logic [31:0] value);
    return value != 32'hFFFF_FFFF;
  endfunction

  // per-radio access to the drivers and monitors
  task automatic stream_load(input int radio, input string file);
    int count;
    case (radio)
      0: u_stream0.load(file, count);
      1: u_stream1.load(file, count);
      2: u_stream2.load(file, count);
      default: u_stream3.load(file, count);
    endcase
  endtask

  task automatic stream_play(input int radio);
    case (radio)
      0: u_stream0.play(0);
      1: u_stream1.play(0);
      2: u_stream2.play(0);
      default: u_stream3.play(0);
    endcase
  endtask

  function automatic int event_count(input int radio);
    case (radio)
      0: return u_mac0.events.size();
      1: return u_mac1.events.size();
      2: return u_mac2.events.size();
      default: return u_mac3.events.size();
    endcase
  endfunction

  function automatic logic [47:0] event_at(input int radio, input int number);
    case (radio)
      0: return u_mac0.events[number];
      1: return u_mac1.events[number];
      2: return u_mac2.events[number];
      default: return u_mac3.events[number];
    endcase
  endfunction

  task automatic mac_clear_all();
    u_mac0.clear();
    u_mac1.clear();
    u_mac2.clear();
    u_mac3.clear();
  endtask

  // power-on: por_n first, the other resets 220 ns later
  task automatic power_up();
    logic [31:0] status;
    por_n = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #(120.0);
    por_n = 1'b1;
    #(220.0);
    rx_rst_n = 4'hF;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk_out);
    u_axi.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
    status = '0;
    while (!status[1] && $realtime < 3000.0) begin
      u_axi.read_ok(REG_CLOCK_STATUS, status);
    end
    check(status[1], "clk_fast not reported running");
  endtask

  task automatic compare(input string name, input int radio, input string counter, input logic [31:0] seen,
                         input logic [31:0] expected);
    check(seen == expected, $sformatf("case %s: radio %0d %s %0d, model %0d", name, radio, counter, seen, expected));
  endtask

  // case files of model/gen_engine_cases.py
  logic [31:0] meta [96];
  logic [43:0] config_lines [64];
  logic [67:0] event_lines [256];

  task automatic play_case(input string name, input bit partition_only);
    logic [31:0] status;
    int engines;
    int last_line;
    real run_ns;
    foreach (meta[word]) begin
      meta[word] = 32'hFFFF_FFFF;
    end
    $readmemh(case_file(name, "meta.hex"), meta);
    check(meta[0] == 32'd1, $sformatf("case %s: meta.hex not read", name));
    $readmemh(case_file(name, "config.hex"), config_lines);
    for (int line = 0; line < int'(meta[2]); line++) begin
      u_axi.write_ok(config_lines[line][43:32], config_lines[line][31:0]);
    end
    u_axi.read_ok(REG_ENGINE_STATUS, status);
    engines = int'(status[10:8]);
    check(engines >= 1 && engines <= 3, $sformatf("ENGINE_STATUS reads NUM_ENGINES %0d", engines));
    $readmemh(case_file(name, $sformatf("events_e%0d.hex", engines)), event_lines);

    mac_clear_all();
    last_line = 0;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      if (meta[32 + 16 * radio] != 0) begin
        stream_load(radio, case_file(name, $sformatf("radio%0d.hex", radio)));
        stream_play(radio);
      end
      if (int'(meta[32 + 16 * radio]) > last_line) begin
        last_line = int'(meta[32 + 16 * radio]);
      end
    end
    // A partition case needs no engine result, only its last beats through the FIFO.
    run_ns = (partition_only || !given(meta[6])) ? last_line * 3.125 : real'(meta[6]);
    #(run_ns + 1000.0);

    // counters: SAMPLES LOST REPEAT OVERFLOW DETECTIONS CONFIRMED UNCONFIRMED DROPPED ED_COUNT
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      int base;
      base = 32 + 16 * radio;
      for (int number = 0; number < 9; number++) begin
        u_axi.read_ok(radio_reg(radio, 6'(8 + 4 * number)), values[number]);
      end
      $display("case %s: radio %0d SAMPLES %0d LOST %0d DETECTIONS %0d ED_COUNT %0d CONFIRMED %0d UNCONFIRMED %0d",
               name, radio, values[0], values[1], values[4], values[8], values[5], values[6]);
      compare(name, radio, "SAMPLES", values[0], meta[base + 2]);
      compare(name, radio, "LOST", values[1], meta[base + 3]);
      compare(name, radio, "REPEAT", values[2], meta[base + 4]);
      compare(name, radio, "DETECTIONS", values[4], meta[base + 7]);
      compare(name, radio, "ED_COUNT", values[8], meta[base + 8]);
      if (!partition_only) begin
        compare(name, radio, "CONFIRMED", values[5], meta[base + 10 + engines - 1]);
        compare(name, radio, "UNCONFIRMED", values[6], meta[base + 13 + engines - 1]);
      end
    end

    // events in order per radio; the time field is not compared
    for (int radio = 0; radio < NUM_RADIOS && !partition_only; radio++) begin
      int expected;
      expected = 0;
      for (int line = 0; line < int'(meta[9 + engines - 1]); line++) begin
        if (int'(event_lines[line][67:64]) == radio) begin
          if (expected < event_count(radio)) begin
            check(event_at(radio, expected)[37:0] == event_lines[line][37:0],
                  $sformatf("case %s: radio %0d event %0d is 0x%012h, model 0x%012h", name, radio, expected,
                            event_at(radio, expected), event_lines[line][47:0]));
          end
          expected++;
        end
      end
      check(event_count(radio) == expected,
            $sformatf("case %s: radio %0d gave %0d events, model %0d", name, radio, event_count(radio), expected));
    end
    $display("case %s done, %0d errors so far", name, errors);
  endtask

  // Detections of subchannels 4 and 5 a few cycles apart, with GROUP_WINDOW 0 so
  // that the second falls before, in or after the dispatch cycle of the first's
  // group. Each of the eight jobs must hold both, whichever it reports first.
  task automatic test_join();
    int lines;
    u_axi.write_ok(REG_GROUP_WINDOW, 32'd0);
    u_axi.write_ok(REG_PD_DWELL, 32'd1);
    u_axi.write_ok(REG_JOB_DEADLINE, 32'd2);
    mac_clear_all();
    u_stream0.load(case_file("engine_join", "radio0.hex"), lines);
    u_stream0.play(0);
    #(lines * 3.125 + 1000.0);
    check(event_count(0) == 8, $sformatf("join: radio 0 gave %0d events, expected 8", event_count(0)));
    for (int number = 0; number < event_count(0); number++) begin
      logic [47:0] seen;
      seen = event_at(0, number);
      check(seen[15:0] == 16'h0030 && (seen[19:16] == 4'd4 || seen[19:16] == 4'd5)
            && (seen[21:20] == KIND_FAILED || seen[21:20] == KIND_ABORTED),
            $sformatf("join: event %0d is 0x%012h, expected subchannels 4 and 5, kind 1 or 3", number, seen));
    end
  endtask

  // clk_eco at 200 MHz (case slow_eco) gives its detector about 2.9 toggles
  // in a 64-cycle window of clk_fast, under the 4 that mark a running clock.
  logic [31:0] slow_period_ps [1];

  task automatic test_slow_eco();
    logic [31:0] status;
    logic [1:0] response;
    slow_period_ps[0] = 32'hFFFF_FFFF;
    $readmemh(case_file("slow_eco", "clock.hex"), slow_period_ps);
    check(given(slow_period_ps[0]), "case slow_eco: clock.hex not read");
    u_clk_eco.set_period(real'(slow_period_ps[0]) / 1000.0);
    #(300.0);
    for (int poll = 0; poll < 8; poll++) begin
      u_axi.read_ok(REG_CLOCK_STATUS, status);
      check(status[2:0] == 3'b011, $sformatf("clk_eco at %0d ps: CLOCK_STATUS 0x%08h, expected clk_eco absent",
                                             slow_period_ps[0], status));
    end
    u_axi.write(REG_CLOCK_MODE, 32'd0, response);
    check(response == 2'd2, $sformatf("switch to the slow clk_eco answered %0d, expected SLVERR", response));
    u_axi.read_ok(REG_CLOCK_STATUS, status);
    check(status[4] && status[0], $sformatf("refused switch: CLOCK_STATUS 0x%08h", status));

    u_clk_eco.set_period(1.786);
    #(300.0);
    u_axi.read_ok(REG_CLOCK_STATUS, status);
    check(status[2:0] == 3'b111, $sformatf("clk_eco at 560 MHz again: CLOCK_STATUS 0x%08h", status));
    u_axi.write(REG_CLOCK_MODE, 32'd0, response);
    check(response == 2'd0, $sformatf("switch to clk_eco at 560 MHz answered %0d, expected OKAY", response));
    u_axi.read_ok(REG_CLOCK_STATUS, status);
    check(status[4] == 1'b0 && status[0] == 1'b0, $sformatf("switch to E: CLOCK_STATUS 0x%08h", status));
  endtask

  // Stream resets of radio 0 at the minimum length, in mode E with 16
  // subchannels, so the FIFO overflows. Each step asserts the reset one core
  // cycle later than the last, so one reset falls in every cycle around the
  // first episodes. A beat that the reset drops takes its overflow mark with it,
  // and every episode counted in OVERFLOW must show its dropped beats in LOST.
  localparam int OVERFLOW_STEPS = 28;
  localparam real OVERFLOW_LEAD_NS = 400.0;
  localparam real ECO_PERIOD_NS = 1.786;

  task automatic read_stream_counters(output logic [31:0] values [4]);
    for (int number = 0; number < 4; number++) begin
      u_axi.read_ok(radio_reg(0, RREG_SAMPLES + 6'(4 * number)), values[number]);
    end
  endtask

  task automatic test_overflow_reset();
    logic [31:0] previous [4];
    logic [31:0] current [4];
    u_axi.write_ok(REG_CLOCK_MODE, 32'd0);
    read_stream_counters(previous);
    for (int step = 0; step < OVERFLOW_STEPS; step++) begin
      string what;
      longint settled;
      longint sent;
      longint samples;
      longint lost;
      longint again;
      longint overflow;
      logic [31:0] lost_at_release;
      logic [31:0] overflow_at_release;
      what = $sformatf("overflow_reset step %0d", step);
      u_stream0.clear_counts();
      @(posedge rx_clk0);
      u_stream0.generate_noise(16, 200);
      #(OVERFLOW_LEAD_NS + step * ECO_PERIOD_NS);
      rx_rst_n[0] = 1'b0;
      #(64.0);
      rx_rst_n[0] = 1'b1;

      // The front end starts a new sequence with its reset, at a rate that E takes.
      u_stream0.sequence_next = 12'(193 * step + 7);
      u_stream0.generate_noise(8, 200);

      // an access in the first cycle after the release
      fork
        begin
          u_axi.read_ok(radio_reg(0, RREG_LOST), lost_at_release);
          u_axi.read_ok(radio_reg(0, RREG_OVERFLOW), overflow_at_release);
        end
        #(60.0);
      join
      settled = u_stream0.beats_sent;
      #(200.0);
      u_stream0.stop();
      #(100.0);
      sent = u_stream0.beats_sent;

      read_stream_counters(current);
      samples = longint'(current[0] - previous[0]);
      lost = longint'(current[1] - previous[1]);
      again = longint'(current[2] - previous[2]);
      overflow = longint'(current[3] - previous[3]);
      $display("%s: %0d beats sent, SAMPLES +%0d, LOST +%0d, REPEAT +%0d, OVERFLOW +%0d", what, sent, samples, lost,
               again, overflow);
      check(again == 0, $sformatf("%s: REPEAT rose by %0d", what, again));
      check(current[1] == lost_at_release && current[3] == overflow_at_release,
            $sformatf("%s: LOST +%0d and OVERFLOW +%0d after the release", what, current[1] - lost_at_release,
                      current[3] - overflow_at_release));
      check((overflow == 0) == (lost == 0) && lost >= 2 * overflow,
            $sformatf("%s: OVERFLOW +%0d does not account for LOST +%0d", what, overflow, lost));
      check(samples + lost <= 2 * sent,
            $sformatf("%s: SAMPLES + LOST rose by %0d, more than the %0d samples sent", what, samples + lost, 2 * sent));
      check(samples >= 2 * (sent - settled),
            $sformatf("%s: SAMPLES rose by %0d, under the %0d sent after the FIFO left reset", what, samples,
                      2 * (sent - settled)));
      previous = current;
    end
  endtask

  // A JOB_DEADLINE that has passed when the group is handed over, and one
  // that passes while the job runs. A DC level of I = 100 on radio 0
  // subchannel 8 is detected once (no energy detect at that level), and the
  // job's kind 3 event is timed from the PD busy rise, which follows the
  // detection by at most the timer sweep.
  localparam int DEADLINE_STEPS = 3;
  localparam int DEADLINE_WINDOW [DEADLINE_STEPS] = '{16, 16, 0};
  localparam int DEADLINE_US [DEADLINE_STEPS] = '{0, 1, 3};
  localparam real DEADLINE_EARLIEST_NS [DEADLINE_STEPS] = '{1200.0, 1200.0, 1700.0};
  localparam real DEADLINE_LATEST_NS [DEADLINE_STEPS] = '{1800.0, 1800.0, 3200.0};

  task automatic test_deadline();
    logic [31:0] status;
    logic [31:0] unconfirmed_before;
    logic [31:0] unconfirmed;
    logic [31:0] confirmed;
    u_axi.write_ok(REG_PD_HOLD, 32'd1);
    for (int step = 0; step < DEADLINE_STEPS; step++) begin
      string what;
      real started;
      real delay;
      logic [47:0] seen;
      what = $sformatf("deadline: GROUP_WINDOW %0d, JOB_DEADLINE %0d", DEADLINE_WINDOW[step], DEADLINE_US[step]);
      u_stream0.generate_noise(16, 200);
      u_axi.write_ok(REG_GROUP_WINDOW, 32'(DEADLINE_WINDOW[step]));
      u_axi.write_ok(REG_JOB_DEADLINE, 32'(DEADLINE_US[step]));
      #(3000.0);
      u_axi.read_ok(radio_reg(0, RREG_UNCONFIRMED), unconfirmed_before);
      mac_clear_all();
      started = $realtime;
      u_stream0.generate_level(16, 100, 0, 16'h0100, 200);
      while (event_count(0) == 0 && $realtime < started + 8000.0) begin
        #(50.0);
      end
      check(event_count(0) == 1, $sformatf("%s: radio 0 gave %0d events, expected 1", what, event_count(0)));
      if (event_count(0) == 0) begin
        continue;
      end
      seen = event_at(0, 0);
      check(seen[37:0] == {12'd0, 4'd0, KIND_ABORTED, 4'd8, 16'h0100},
            $sformatf("%s: event 0x%012h, expected kind 3 on subchannel 8 alone", what, seen));
      delay = u_mac0.event_times[0] - u_mac0.first_rise_ns[8];
      $display("%s: event 0x%012h %0.1f ns after the busy rise", what, seen, delay);
      check(u_mac0.first_rise_ns[8] >= 0.0 && delay >= DEADLINE_EARLIEST_NS[step]
            && delay <= DEADLINE_LATEST_NS[step],
            $sformatf("%s: event %0.1f ns after the busy rise, expected %0.0f to %0.0f", what, delay,
                      DEADLINE_EARLIEST_NS[step], DEADLINE_LATEST_NS[step]));
      #(200.0);
      u_axi.read_ok(REG_ENGINE_STATUS, status);
      check(status[0] == 1'b0, $sformatf("%s: ENGINE_STATUS 0x%08h after the event", what, status));
      u_axi.read_ok(radio_reg(0, RREG_UNCONFIRMED), unconfirmed);
      check(unconfirmed == unconfirmed_before + 1,
            $sformatf("%s: UNCONFIRMED rose by %0d, expected 1", what, unconfirmed - unconfirmed_before));
    end
    u_stream0.generate_noise(16, 200);
    u_axi.read_ok(radio_reg(0, RREG_CONFIRMED), confirmed);
    u_axi.read_ok(REG_NO_ENGINE_COUNT, status);
    check(confirmed == 0 && status == 0, $sformatf("deadline: CONFIRMED %0d, NO_ENGINE_COUNT %0d", confirmed, status));
  endtask

  task automatic finish_run();
    errors += u_axi.errors + u_mac0.errors + u_mac1.errors + u_mac2.errors + u_mac3.errors;
    $display("test %s: %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    #(watchdog_ns);
    fail($sformatf("test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    power_up();
    u_axi.write_ok(REG_CLOCK_MODE, 32'd1);
    case (test_name)
      "hover": play_case("engine_hover", 1'b1);
      "decode": play_case("engine_decode", 1'b0);
      "round": play_case("engine_round", 1'b0);
      "join": test_join();
      "slow_eco": test_slow_eco();
      "overflow_reset": test_overflow_reset();
      "deadline": test_deadline();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
