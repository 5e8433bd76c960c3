// Self-checking testbench of cca_top
module cca_tb;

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

  // Resets. Each one starts high and falls at time zero, because from a random
  // start state a two-state simulator clears a flop asynchronously only on an
  // edge of its reset.
  logic por_n = 1'b1;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rx_rst_n0 = 1'b1;
  logic rx_rst_n1 = 1'b1;
  logic rx_rst_n2 = 1'b1;
  logic rx_rst_n3 = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    por_n = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;
  end

  // design ports
  logic core_clk_out;
  logic cfg_clk_out;
  logic rx_valid0;
  logic rx_valid1;
  logic rx_valid2;
  logic rx_valid3;
  logic [63:0] rx_data0;
  logic [63:0] rx_data1;
  logic [63:0] rx_data2;
  logic [63:0] rx_data3;
  logic [15:0] mac_busy0;
  logic [15:0] mac_busy1;
  logic [15:0] mac_busy2;
  logic [15:0] mac_busy3;
  logic [47:0] mac_event0;
  logic [47:0] mac_event1;
  logic [47:0] mac_event2;
  logic [47:0] mac_event3;
  logic mac_valid0;
  logic mac_valid1;
  logic mac_valid2;
  logic mac_valid3;
  logic mac_ready0;
  logic mac_ready1;
  logic mac_ready2;
  logic mac_ready3;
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
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .rx_rst_n2(rx_rst_n2),
    .rx_rst_n3(rx_rst_n3),
    .rx_valid0(rx_valid0),
    .rx_valid1(rx_valid1),
    .rx_valid2(rx_valid2),
    .rx_valid3(rx_valid3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .mac_busy0(mac_busy0),
    .mac_busy1(mac_busy1),
    .mac_busy2(mac_busy2),
    .mac_busy3(mac_busy3),
    .mac_event0(mac_event0),
    .mac_event1(mac_event1),
    .mac_event2(mac_event2),
    .mac_event3(mac_event3),
    .mac_valid0(mac_valid0),
    .mac_valid1(mac_valid1),
    .mac_valid2(mac_valid2),
    .mac_valid3(mac_valid3),
    .mac_ready0(mac_ready0),
    .mac_ready1(mac_ready1),
    .mac_ready2(mac_ready2),
    .mac_ready3(mac_ready3),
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

  // bus master, streams and MAC side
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

  cca_tb_stream #(.RADIO(0), .DEPTH(32768)) u_stream0 (.clk(rx_clk0), .valid(rx_valid0), .data(rx_data0));
  cca_tb_stream #(.RADIO(1), .DEPTH(32768)) u_stream1 (.clk(rx_clk1), .valid(rx_valid1), .data(rx_data1));
  cca_tb_stream #(.RADIO(2), .DEPTH(32768)) u_stream2 (.clk(rx_clk2), .valid(rx_valid2), .data(rx_data2));
  cca_tb_stream #(.RADIO(3), .DEPTH(32768)) u_stream3 (.clk(rx_clk3), .valid(rx_valid3), .data(rx_data3));

  logic mac_in_reset;
  assign mac_in_reset = !rst_n || !por_n;

  cca_tb_mac #(.RADIO(0)) u_mac0 (
    .clk(core_clk_out),
    .in_reset(mac_in_reset),
    .busy(mac_busy0),
    .event_data(mac_event0),
    .event_valid(mac_valid0),
    .event_ready(mac_ready0)
  );

  cca_tb_mac #(.RADIO(1)) u_mac1 (
    .clk(core_clk_out),
    .in_reset(mac_in_reset),
    .busy(mac_busy1),
    .event_data(mac_event1),
    .event_valid(mac_valid1),
    .event_ready(mac_ready1)
  );

  cca_tb_mac #(.RADIO(2)) u_mac2 (
    .clk(core_clk_out),
    .in_reset(mac_in_reset),
    .busy(mac_busy2),
    .event_data(mac_event2),
    .event_valid(mac_valid2),
    .event_ready(mac_ready2)
  );

  cca_tb_mac #(.RADIO(3)) u_mac3 (
    .clk(core_clk_out),
    .in_reset(mac_in_reset),
    .busy(mac_busy3),
    .event_data(mac_event3),
    .event_valid(mac_valid3),
    .event_ready(mac_ready3)
  );

  // Phases at the forwarded clocks. A cfg_clk phase is a whole core_clk period.
  cca_tb_phase #(.NAME("core_clk_out"), .MIN_PHASE_NS(0.4455)) u_core_phase (.clk(core_clk_out));
  cca_tb_phase #(.NAME("cfg_clk_out"), .MIN_PHASE_NS(0.8915)) u_cfg_phase (.clk(cfg_clk_out));

  // Bench state
  int errors = 0;
  string test_name = "workload";
  string case_folder = "tests/cases";
  real watchdog_ns = 60000.0;
  int engines = 0;
  logic [31:0] lfsr = 32'h0C0F_FEE1;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns", what, $realtime);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic int random_below(input int limit);
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return int'(lfsr % limit);
  endfunction

  function automatic logic [11:0] radio_reg(input int radio, input logic [5:0] offset);
    return REG_RADIO_BASE + 12'(radio * RADIO_STRIDE) + 12'(offset);
  endfunction

  // waits for core_clk_out edges, and gives up on a stopped clock
  task automatic core_cycles(input int count);
    repeat (count) begin
      fork
        @(posedge core_clk_out);
        #(20.0);
      join_any
      disable fork;
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      fork
        @(posedge cfg_clk_out);
        #(40.0);
      join_any
      disable fork;
    end
  endtask

  // per-radio dispatch to the stream drivers and MAC monitors
  `define CCA_TB_STREAM(radio, call) \
    case (radio) \
      0: u_stream0.call; \
      1: u_stream1.call; \
      2: u_stream2.call; \
      default: u_stream3.call; \
    endcase

  function automatic longint stream_beats(input int radio, input logic [15:0] mask);
    case (radio)
      0: return u_stream0.beats_in_mask(mask);
      1: return u_stream1.beats_in_mask(mask);
      2: return u_stream2.beats_in_mask(mask);
      default: return u_stream3.beats_in_mask(mask);
    endcase
  endfunction

  function automatic real stream_line_time(input int radio, input int line);
    case (radio)
      0: return u_stream0.line_time(line);
      1: return u_stream1.line_time(line);
      2: return u_stream2.line_time(line);
      default: return u_stream3.line_time(line);
    endcase
  endfunction

  task automatic stream_sequence(input int radio, input logic [11:0] value);
    case (radio)
      0: u_stream0.sequence_next = value;
      1: u_stream1.sequence_next = value;
      2: u_stream2.sequence_next = value;
      default: u_stream3.sequence_next = value;
    endcase
  endtask

  task automatic stream_inject(input int radio, input int skip, input int again);
    case (radio)
      0: begin u_stream0.skip_beats = skip; u_stream0.repeat_beats = again; end
      1: begin u_stream1.skip_beats = skip; u_stream1.repeat_beats = again; end
      2: begin u_stream2.skip_beats = skip; u_stream2.repeat_beats = again; end
      default: begin u_stream3.skip_beats = skip; u_stream3.repeat_beats = again; end
    endcase
  endtask

  task automatic set_rx_reset(input int radio, input logic value);
    case (radio)
      0: rx_rst_n0 = value;
      1: rx_rst_n1 = value;
      2: rx_rst_n2 = value;
      default: rx_rst_n3 = value;
    endcase
  endtask

  function automatic logic [15:0] mac_busy(input int radio);
    case (radio)
      0: return mac_busy0;
      1: return mac_busy1;
      2: return mac_busy2;
      default: return mac_busy3;
    endcase
  endfunction

  function automatic logic mac_valid(input int radio);
    case (radio)
      0: return mac_valid0;
      1: return mac_valid1;
      2: return mac_valid2;
      default: return mac_valid3;
    endcase
  endfunction

  function automatic int mac_event_count(input int radio);
    case (radio)
      0: return u_mac0.events.size();
      1: return u_mac1.events.size();
      2: return u_mac2.events.size();
      default: return u_mac3.events.size();
    endcase
  endfunction

  function automatic logic [47:0] mac_event(input int radio, input int number);
    case (radio)
      0: return u_mac0.events[number];
      1: return u_mac1.events[number];
      2: return u_mac2.events[number];
      default: return u_mac3.events[number];
    endcase
  endfunction

  function automatic real mac_event_time(input int radio, input int number);
    case (radio)
      0: return u_mac0.event_times[number];
      1: return u_mac1.event_times[number];
      2: return u_mac2.event_times[number];
      default: return u_mac3.event_times[number];
    endcase
  endfunction

  function automatic int mac_edge_count(input int radio);
    case (radio)
      0: return u_mac0.edge_times.size();
      1: return u_mac1.edge_times.size();
      2: return u_mac2.edge_times.size();
      default: return u_mac3.edge_times.size();
    endcase
  endfunction

  function automatic real mac_edge_time(input int radio, input int number);
    case (radio)
      0: return u_mac0.edge_times[number];
      1: return u_mac1.edge_times[number];
      2: return u_mac2.edge_times[number];
      default: return u_mac3.edge_times[number];
    endcase
  endfunction

  function automatic int mac_edge_code(input int radio, input int number);
    case (radio)
      0: return u_mac0.edge_codes[number];
      1: return u_mac1.edge_codes[number];
      2: return u_mac2.edge_codes[number];
      default: return u_mac3.edge_codes[number];
    endcase
  endfunction

  function automatic logic [15:0] mac_level_at_clear(input int radio);
    case (radio)
      0: return u_mac0.level_at_clear;
      1: return u_mac1.level_at_clear;
      2: return u_mac2.level_at_clear;
      default: return u_mac3.level_at_clear;
    endcase
  endfunction

  task automatic mac_clear_all();
    u_mac0.clear();
    u_mac1.clear();
    u_mac2.clear();
    u_mac3.clear();
  endtask

  task automatic mac_ready_mode(input int radio, input int mode);
    case (radio)
      0: u_mac0.ready_mode = mode;
      1: u_mac1.ready_mode = mode;
      2: u_mac2.ready_mode = mode;
      default: u_mac3.ready_mode = mode;
    endcase
  endtask

  // first rise of a busy bit at or after a time, or -1
  function automatic real busy_rise_after(input int radio, input int sub, input real from_ns);
    for (int number = 0; number < mac_edge_count(radio); number++) begin
      if (mac_edge_code(radio, number) == 2 * sub + 1 && mac_edge_time(radio, number) >= from_ns) begin
        return mac_edge_time(radio, number);
      end
    end
    return -1.0;
  endfunction

  // cfg_clk start after por_n. The first rise of cfg_clk_out must come with
  // the fifth rise of core_clk_out after por_n ends, four cycles after the
  // first, and none while por_n is low once core_clk has stopped.
  localparam int CFG_START_RISE = 5;

  real por_fall_ns = 0.0;
  int core_rises_since_por = 0;
  bit cfg_start_due = 1'b0;
  int cfg_starts = 0;

  always @(negedge por_n) begin
    por_fall_ns = $realtime;
    cfg_start_due = 1'b0;
  end

  always @(posedge por_n) begin
    core_rises_since_por = 0;
    cfg_start_due = 1'b1;
  end

  always @(posedge core_clk_out) begin
    core_rises_since_por++;
  end

  always @(posedge cfg_clk_out) begin
    if (!por_n && $realtime > por_fall_ns + 10.0) begin
      fail($sformatf("cfg_clk_out rose %0.1f ns after por_n fell", $realtime - por_fall_ns));
    end
    if (por_n && cfg_start_due) begin
      cfg_start_due = 1'b0;
      cfg_starts++;
      check(core_rises_since_por == CFG_START_RISE,
            $sformatf("cfg_clk_out first rose with core_clk_out rise %0d after por_n, expected %0d",
                      core_rises_since_por, CFG_START_RISE));
    end
  end

  // Registers
  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    u_axi.expect_read(address, mask, expected, what);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_axi.read_ok(address, data);
  endtask

  task automatic read_counters_body(input int radio, output logic [31:0] values [9]);
    for (int number = 0; number < 9; number++) begin
      u_axi.read_ok(radio_reg(radio, 6'(8'h08 + 4 * number) ), values[number]);
    end
  endtask

  // Power-on sequence: por_n first, then the other resets 200 ns later
  task automatic power_up();
    por_n = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b0);
    end
    #(120.0);
    por_n = 1'b1;
    #(220.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b1);
    end
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_cycles(8);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
  endtask

  // waits until the clock-activity detector reports clk_fast (bit 1) or clk_eco (bit 2)
  task automatic wait_running_body(input int status_bit, input real timeout_ns);
    logic [31:0] status;
    real deadline_ns;
    deadline_ns = $realtime + timeout_ns;
    forever begin
      read_register(REG_CLOCK_STATUS, status);
      if (status[status_bit]) begin
        break;
      end
      if ($realtime > deadline_ns) begin
        fail($sformatf("CLOCK_STATUS bit %0d still 0 after %0.0f ns (0x%08h)", status_bit, timeout_ns, status));
        break;
      end
    end
  endtask

  // One write of CLOCK_MODE; an accepted switch must complete within 100 ns and show at core_clk_out
  real switch_latency_worst_ns = 0.0;

  // The microsecond timer counts core cycles from the end of rst_n, so it lags
  // by each switch's pause of core_clk, which the switch's write latency bounds.
  real rst_end_ns = 0.0;
  real switch_pause_ns = 0.0;
  int switches_since_reset = 0;

  always @(posedge rst_n) begin
    rst_end_ns = $realtime;
    switch_pause_ns = 0.0;
    switches_since_reset = 0;
  end

  task automatic switch_mode_body(input bit to_fast, input bit expect_ok);
    logic [1:0] response;
    logic [31:0] mode;
    logic [31:0] status;
    real latency_ns;
    real period_ns;
    real expected_ns;
    logic [31:0] mode_before;
    read_register(REG_CLOCK_MODE, mode_before);
    u_axi.write(REG_CLOCK_MODE, {31'd0, to_fast}, response);
    latency_ns = u_axi.write_response_ns - u_axi.write_accept_ns;
    if (mode_before[0] != to_fast) begin
      switches_since_reset++;
      switch_pause_ns += latency_ns;
    end
    u_core_phase.measure(16, 200.0, period_ns);
    if (expect_ok) begin
      check(response == 2'b00, $sformatf("CLOCK_MODE write %0d answered %0d, expected OKAY", to_fast, response));
      if (latency_ns > switch_latency_worst_ns) begin
        switch_latency_worst_ns = latency_ns;
      end
      check(latency_ns <= 100.0, $sformatf("switch to %s took %0.1f ns from the write to its response, over 100 ns",
                                           to_fast ? "F" : "E", latency_ns));
      expected_ns = to_fast ? 0.893 : 1.786;
    end else begin
      check(response == 2'b10, $sformatf("CLOCK_MODE write %0d to an absent clock answered %0d, expected SLVERR",
                                         to_fast, response));
      expected_ns = mode_before[0] ? 0.893 : 1.786;
    end
    check(period_ns > 0.99 * expected_ns && period_ns < 1.01 * expected_ns,
          $sformatf("core_clk_out period %0.4f ns after the CLOCK_MODE write, expected %0.3f ns", period_ns, expected_ns));
    read_register(REG_CLOCK_MODE, mode);
    read_register(REG_CLOCK_STATUS, status);
    if (expect_ok) begin
      check(mode[0] == to_fast, $sformatf("CLOCK_MODE reads %0d after a switch to %0d", mode[0], to_fast));
      check(status[4] == 1'b0, "CLOCK_STATUS bit 4 set after an accepted switch");
    end else begin
      check(mode[0] == mode_before[0], "CLOCK_MODE changed after a refused switch");
      check(status[4] == 1'b1, "CLOCK_STATUS bit 4 clear after a refused switch");
    end
    check(status[0] == mode[0], "CLOCK_STATUS bit 0 differs from CLOCK_MODE");
    check(status[3] == 1'b0, "CLOCK_STATUS bit 3 (switch in progress) set after the response");
  endtask

  task automatic check_period_body(input real expected_ns, input string what);
    real period_ns;
    u_core_phase.measure(16, 200.0, period_ns);
    check(period_ns > 0.99 * expected_ns && period_ns < 1.01 * expected_ns,
          $sformatf("%s: core_clk_out period %0.4f ns, expected %0.3f ns", what, period_ns, expected_ns));
  endtask

  // Case files from the reference model
  logic [31:0] meta [96];
  logic [43:0] config_lines [256];
  logic [23:0] detect_lines [2048];
  logic [63:0] lsig_lines [64];
  logic [67:0] event_lines [256];
  logic [31:0] first_lines [256];
  logic [103:0] busy_lines [4096];
  real stream_start_ns [NUM_RADIOS];
  real busy_latency_worst_ns = 0.0;
  real sample_rate_min_msps = 1.0e9;
  logic [31:0] lost_total = '0;
  logic [31:0] decode_cycles = '0;

  function automatic bit given(input logic [31:0] word);
    return word != 32'hFFFF_FFFF;
  endfunction

  function automatic string case_file(input string name, input string file);
    return {case_folder, "/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    int count;
    foreach (meta[word]) begin
      meta[word] = 32'hFFFF_FFFF;
    end
    $readmemh(case_file(name, "meta.hex"), meta);
    check(meta[0] == 32'd1, $sformatf("case %s: meta.hex format %0d, expected 1", name, meta[0]));
    $readmemh(case_file(name, "config.hex"), config_lines);
    $readmemh(case_file(name, "detect.hex"), detect_lines);
    $readmemh(case_file(name, "lsig.hex"), lsig_lines);
    u_stream0.load(case_file(name, "radio0.hex"), count);
    u_stream1.load(case_file(name, "radio1.hex"), count);
    u_stream2.load(case_file(name, "radio2.hex"), count);
    u_stream3.load(case_file(name, "radio3.hex"), count);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      int lines;
      case (radio)
        0: lines = u_stream0.line_count;
        1: lines = u_stream1.line_count;
        2: lines = u_stream2.line_count;
        default: lines = u_stream3.line_count;
      endcase
      if (meta[32 + 16 * radio] == 0) begin
        lines = 0;
      end
      check(lines == int'(meta[32 + 16 * radio]),
            $sformatf("case %s: radio%0d.hex has %0d lines, meta says %0d", name, radio, lines, meta[32 + 16 * radio]));
    end
  endtask

  // Compares one radio's busy changes against the windows of the case
  task automatic check_busy_windows(input string name, input int radio, input int lines, input real end_ns);
    // Windows are whole nanoseconds and busy is sampled at core_clk edges.
    localparam real SLOP_NS = 5.0;
    for (int sub = 0; sub < NUM_SUB; sub++) begin
      real may_start [$];
      real may_end [$];
      real high_start [$];
      real high_end [$];
      real rise_ns;
      bit level;
      real base_ns;
      base_ns = stream_start_ns[radio];

      // busy intervals from the recorded changes
      level = mac_level_at_clear(radio)[sub];
      rise_ns = base_ns;
      for (int number = 0; number < mac_edge_count(radio); number++) begin
        if (mac_edge_code(radio, number) / 2 == sub) begin
          if (mac_edge_code(radio, number) % 2 == 1) begin
            rise_ns = mac_edge_time(radio, number);
            level = 1'b1;
          end else begin
            high_start.push_back(rise_ns);
            high_end.push_back(mac_edge_time(radio, number));
            level = 1'b0;
          end
        end
      end
      if (level) begin
        high_start.push_back(rise_ns);
        high_end.push_back(end_ns);
      end

      for (int line = 0; line < lines; line++) begin
        logic [103:0] window;
        window = busy_lines[line];
        if (int'(window[103:100]) == radio && int'(window[99:96]) == sub) begin
          real must_start_ns;
          real must_end_ns;
          may_start.push_back(base_ns + real'(window[95:72]));
          may_end.push_back(base_ns + real'(window[23:0]));
          must_start_ns = base_ns + real'(window[71:48]);
          must_end_ns = base_ns + real'(window[47:24]);
          if (must_end_ns > end_ns) begin
            must_end_ns = end_ns;
          end
          // busy must hold over the whole must part
          if (must_start_ns <= must_end_ns) begin
            bit covered;
            covered = 1'b0;
            foreach (high_start[interval]) begin
              if (high_start[interval] <= must_start_ns + SLOP_NS && high_end[interval] >= must_end_ns - SLOP_NS) begin
                covered = 1'b1;
              end
            end
            check(covered, $sformatf("case %s: mac_busy%0d[%0d] not held from %0.0f to %0.0f ns after the stream start",
                                     name, radio, sub, must_start_ns - base_ns, must_end_ns - base_ns));
          end
        end
      end

      // busy only inside the union of the may parts
      foreach (high_start[interval]) begin
        real reach_ns;
        bit grown;
        reach_ns = high_start[interval];
        grown = 1'b1;
        while (grown && reach_ns < high_end[interval] - SLOP_NS) begin
          grown = 1'b0;
          foreach (may_start[window]) begin
            if (may_start[window] <= reach_ns + SLOP_NS && may_end[window] > reach_ns) begin
              reach_ns = may_end[window];
              grown = 1'b1;
            end
          end
        end
        check(reach_ns >= high_end[interval] - SLOP_NS,
              $sformatf("case %s: mac_busy%0d[%0d] high from %0.0f to %0.0f ns after the stream start, outside every allowed window",
                        name, radio, sub, high_start[interval] - base_ns, high_end[interval] - base_ns));
      end
    end
  endtask

  // Time field of an event whose first detection reached the top between two
  // times. The timer starts a few cycles after rst_n and each switch moves its
  // count by a few cycles more, so a microsecond edge inside that span allows
  // both values.
  localparam real MICROSECOND_NS = 10 * 112 * 0.893;

  function automatic bit time_field_ok(input logic [9:0] field, input real earliest_ns, input real latest_ns,
                                       input real core_ns);
    real from_ns;
    real to_ns;
    longint first;
    longint last;
    from_ns = earliest_ns - rst_end_ns - switch_pause_ns - 4 * core_ns - 10.0 * switches_since_reset;
    to_ns = latest_ns - rst_end_ns + 10.0 * switches_since_reset;
    first = longint'($floor(from_ns / MICROSECOND_NS));
    last = longint'($floor(to_ns / MICROSECOND_NS));
    for (longint value = first; value <= last; value++) begin
      if (field == 10'(value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A case gives the beat of the first detection, which reaches the top within
  // 64 core cycles and two rx_clk periods of the beat's line time.
  function automatic bit time_field_from_line(input logic [9:0] field, input real line_ns, input real core_ns);
    return time_field_ok(field, line_ns, line_ns + 64 * core_ns + 2 * 3.125, core_ns);
  endfunction

  // Generated traffic gives the busy rise of the first detection, 6 cycles to
  // one sweep and 8 cycles after det_valid.
  function automatic bit time_field_from_rise(input logic [9:0] field, input real rise_ns, input real core_ns);
    return time_field_ok(field, rise_ns - 264 * core_ns, rise_ns - 6 * core_ns, core_ns);
  endfunction

  task automatic check_events(input string name, input int radio, input int lines);
    int expected;
    int taken;
    expected = 0;
    taken = mac_event_count(radio);
    for (int line = 0; line < lines; line++) begin
      logic [67:0] entry;
      entry = event_lines[line];
      if (int'(entry[67:64]) == radio) begin
        if (expected < taken) begin
          logic [47:0] seen;
          real due_ns;
          real detected_ns;
          seen = mac_event(radio, expected);
          due_ns = stream_start_ns[radio] + 1000.0 * real'(entry[63:48]);
          check(seen[37:0] == entry[37:0],
                $sformatf("case %s: radio %0d event %0d is 0x%012h, expected 0x%012h in bits 37:0",
                          name, radio, expected, seen, entry[47:0]));
          detected_ns = stream_line_time(radio, int'(first_lines[line]));
          check(time_field_from_line(seen[47:38], detected_ns, meta[1] == 0 ? 1.786 : 0.893),
                $sformatf("case %s: radio %0d event %0d time field %0d us, first detection on line %0d at %0.1f ns, %0.1f ns after rst_n",
                          name, radio, expected, seen[47:38], first_lines[line], detected_ns - stream_start_ns[radio],
                          detected_ns - rst_end_ns));
          // The model only estimates when an engine ends, so an event is held to a deadline.
          check(mac_event_time(radio, expected) <= due_ns,
                $sformatf("case %s: radio %0d event %0d taken %0.0f ns after the stream start, due by %0d us",
                          name, radio, expected, mac_event_time(radio, expected) - stream_start_ns[radio], entry[63:48]));
        end
        expected++;
      end
    end
    check(taken == expected, $sformatf("case %s: radio %0d gave %0d events, expected %0d", name, radio, taken, expected));
  endtask

  // The engine's schedule takes 321 cycles in F and 395 in E from the write of
  // the last L-SIG word to the result, and the history's arbitration up to two
  // more. DECODE_CYCLES stays 0 until a job is confirmed after rst_n.
  task automatic check_decode_cycles(input string what, input logic [31:0] cycles, input bit confirmed, input bit fast);
    int least;
    least = fast ? 321 : 395;
    if (confirmed) begin
      check(cycles >= least && cycles <= least + 2,
            $sformatf("%s: DECODE_CYCLES %0d, expected %0d to %0d", what, cycles, least, least + 2));
    end else begin
      check(cycles == 0, $sformatf("%s: DECODE_CYCLES %0d with no confirmed job", what, cycles));
    end
  endtask

  // Confirmed events against the L-SIG of the PPDUs sent, and busy latency from each preamble's start
  task automatic check_lsig(input string name, input int lines);
    for (int line = 0; line < lines; line++) begin
      logic [63:0] entry;
      int radio;
      int primary;
      bit confirmed;
      entry = lsig_lines[line];
      radio = int'(entry[63:60]);
      primary = int'(entry[59:56]);
      confirmed = 1'b0;
      for (int number = 0; number < mac_event_count(radio); number++) begin
        logic [47:0] seen;
        seen = mac_event(radio, number);
        // A job can hold more PPDUs than this one, so its bitmap need only cover the PPDU's.
        if (seen[21:20] == KIND_CONFIRMED && int'(seen[19:16]) == primary && (seen[15:0] & entry[55:40]) == entry[55:40]
            && seen[25:22] == entry[39:36] && seen[37:26] == entry[35:24]) begin
          confirmed = 1'b1;
        end
      end
      for (int sub = 0; sub < NUM_SUB; sub++) begin
        if (entry[40 + sub]) begin
          real start_ns;
          real rise_ns;
          start_ns = stream_start_ns[radio] + real'(entry[23:0]);
          rise_ns = busy_rise_after(radio, sub, start_ns);
          if (rise_ns < 0.0) begin
            fail($sformatf("case %s: mac_busy%0d[%0d] never rose after the preamble at %0d ns", name, radio, sub, entry[23:0]));
          end else begin
            if (rise_ns - start_ns > busy_latency_worst_ns) begin
              busy_latency_worst_ns = rise_ns - start_ns;
            end
            check(rise_ns - start_ns <= 4000.0,
                  $sformatf("case %s: mac_busy%0d[%0d] rose %0.0f ns after the preamble start, over 4 us",
                            name, radio, sub, rise_ns - start_ns));
          end
        end
      end
      if (!confirmed) begin
        $display("note: case %s: PPDU %0d on radio %0d has no confirmed event", name, line, radio);
      end
    end
  endtask

  task automatic check_confirmed(input string name, input int lines);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      for (int number = 0; number < mac_event_count(radio); number++) begin
        logic [47:0] seen;
        bit sent;
        seen = mac_event(radio, number);
        sent = 1'b0;
        for (int line = 0; line < lines; line++) begin
          logic [63:0] entry;
          entry = lsig_lines[line];
          if (int'(entry[63:60]) == radio && entry[59:56] == seen[19:16] && (entry[55:40] & seen[15:0]) == entry[55:40]
              && entry[39:36] == seen[25:22] && entry[35:24] == seen[37:26]) begin
            sent = 1'b1;
          end
        end
        check(seen[21:20] != KIND_CONFIRMED || sent,
              $sformatf("case %s: radio %0d confirmed event 0x%012h matches no L-SIG that was sent", name, radio, seen));
      end
    end
  endtask

  // Counters at the end of a case against meta.hex
  int confirmed_total = 0;

  task automatic check_counters(input string name, input bit partition_only);
    confirmed_total = 0;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      int base;
      int detections;
      base = 32 + 16 * radio;
      read_counters(radio, values);
      // values: SAMPLES LOST REPEAT OVERFLOW DETECTIONS CONFIRMED UNCONFIRMED DROPPED ED_COUNT
      if (given(meta[base + 2])) check(values[0] == meta[base + 2],
          $sformatf("case %s: radio %0d SAMPLES %0d, expected %0d", name, radio, values[0], meta[base + 2]));
      if (given(meta[base + 3])) check(values[1] == meta[base + 3],
          $sformatf("case %s: radio %0d LOST %0d, expected %0d", name, radio, values[1], meta[base + 3]));
      if (given(meta[base + 4])) check(values[2] == meta[base + 4],
          $sformatf("case %s: radio %0d REPEAT %0d, expected %0d", name, radio, values[2], meta[base + 4]));
      // The cycle in which a FIFO fills depends on the free phase of rx_clkN
      // against core_clk, so an overflowing case bounds OVERFLOW.
      if (given(meta[base + 5])) check(values[3] >= meta[base + 5],
          $sformatf("case %s: radio %0d OVERFLOW %0d, expected at least %0d", name, radio, values[3], meta[base + 5]));
      if (given(meta[base + 6])) check(values[3] <= meta[base + 6],
          $sformatf("case %s: radio %0d OVERFLOW %0d, expected at most %0d", name, radio, values[3], meta[base + 6]));
      if (given(meta[base + 7])) check(values[4] == meta[base + 7],
          $sformatf("case %s: radio %0d DETECTIONS %0d, expected %0d", name, radio, values[4], meta[base + 7]));
      if (given(meta[base + 8])) check(values[8] == meta[base + 8],
          $sformatf("case %s: radio %0d ED_COUNT %0d, expected %0d", name, radio, values[8], meta[base + 8]));
      if (given(meta[base + 9])) check(values[0] + values[1] == meta[base + 9],
          $sformatf("case %s: radio %0d SAMPLES + LOST %0d, expected %0d", name, radio, values[0] + values[1], meta[base + 9]));
      if (!partition_only && engines >= 1 && engines <= 3) begin
        if (given(meta[base + 10 + engines - 1])) check(values[5] == meta[base + 10 + engines - 1],
            $sformatf("case %s: radio %0d CONFIRMED %0d, expected %0d", name, radio, values[5], meta[base + 10 + engines - 1]));
        if (given(meta[base + 13 + engines - 1])) check(values[6] == meta[base + 13 + engines - 1],
            $sformatf("case %s: radio %0d UNCONFIRMED %0d, expected %0d", name, radio, values[6], meta[base + 13 + engines - 1]));
      end
      check(values[7] == 0, $sformatf("case %s: radio %0d EVENTS_DROPPED %0d with mac_ready high", name, radio, values[7]));
      confirmed_total += int'(values[5]);
      detections = 0;
      for (int line = 0; line < int'(meta[3]); line++) begin
        if (int'(detect_lines[line][21:20]) == radio) begin
          detections++;
        end
      end
      if (!given(meta[4])) begin
        check(values[4] == detections, $sformatf("case %s: radio %0d DETECTIONS %0d, detect.hex holds %0d",
                                                 name, radio, values[4], detections));
      end
      lost_total += values[1];
    end
  endtask

  // Plays one case: configuration, streams, an optional rst_n pulse, then every comparison.
  // A partition case's jobs are timed too near the top's decisions to be compared,
  // so only its counters are.
  task automatic run_case_body(input string name, input bit measure_rate, input bit partition_only);
    logic [31:0] status;
    logic [31:0] first_samples [NUM_RADIOS];
    real first_ns [NUM_RADIOS];
    int last_line;
    real run_ns;
    real end_ns;
    string suffix;
    int reference;

    load_case(name);
    wait_running(1, 2000.0);
    for (int line = 0; line < int'(meta[2]); line++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = config_lines[line][43:32];
      data = config_lines[line][31:0];
      if (address == REG_CLOCK_MODE) begin
        switch_mode(data[0], 1'b1);
      end else begin
        u_axi.write_ok(address, data);
      end
    end
    read_register(REG_ENGINE_STATUS, status);
    engines = int'(status[10:8]);
    check(engines >= 1 && engines <= 3, $sformatf("ENGINE_STATUS reads NUM_ENGINES %0d", engines));
    suffix = $sformatf("_e%0d.hex", engines);
    $readmemh(case_file(name, {"events", suffix}), event_lines);
    $readmemh(case_file(name, {"first", suffix}), first_lines);
    $readmemh(case_file(name, {"busy", suffix}), busy_lines);

    // streams start together
    mac_clear_all();
    last_line = 0;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      if (meta[32 + 16 * radio] != 0) begin
        `CCA_TB_STREAM(radio, play(0))
      end
      if (int'(meta[32 + 16 * radio]) > last_line) begin
        last_line = int'(meta[32 + 16 * radio]);
      end
    end
    #(4.0);
    // An idle radio takes its times from the first radio that plays.
    reference = 0;
    while (reference < NUM_RADIOS - 1 && meta[32 + 16 * reference] == 0) begin
      reference++;
    end
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      stream_start_ns[radio] = meta[32 + 16 * radio] != 0 ? stream_line_time(radio, 0)
                                                          : stream_line_time(reference, 0);
    end

    run_ns = given(meta[6]) ? real'(meta[6]) : last_line * 3.125;
    if (partition_only) begin
      run_ns = last_line * 3.125 + 800.0;
    end
    fork
      if (given(meta[4])) begin
        wait (u_stream0.index >= int'(meta[4]));
        rst_n = 1'b0;
        #(real'(meta[5]));
        rst_n = 1'b1;
      end
      if (measure_rate) begin
        #(1000.0);
        for (int radio = 0; radio < NUM_RADIOS; radio++) begin
          read_register(radio_reg(radio, RREG_SAMPLES), first_samples[radio]);
          first_ns[radio] = u_axi.read_address_ns;
        end
        #(last_line * 3.125 - 2500.0);
        for (int radio = 0; radio < NUM_RADIOS; radio++) begin
          logic [31:0] samples;
          real rate;
          read_register(radio_reg(radio, RREG_SAMPLES), samples);
          rate = 1000.0 * real'(samples - first_samples[radio]) / (u_axi.read_address_ns - first_ns[radio]);
          $display("radio %0d: %0d samples in %0.1f ns, %0.2f Msps", radio, samples - first_samples[radio],
                   u_axi.read_address_ns - first_ns[radio], rate);
          if (rate < sample_rate_min_msps) begin
            sample_rate_min_msps = rate;
          end
        end
      end
    join
    end_ns = stream_start_ns[reference] + run_ns;
    if ($realtime < end_ns) begin
      #(end_ns - $realtime);
    end
    #(200.0);
    end_ns = $realtime;

    check_counters(name, partition_only);
    for (int radio = 0; radio < NUM_RADIOS && !partition_only; radio++) begin
      check_events(name, radio, engines >= 1 && engines <= 3 ? int'(meta[9 + engines - 1]) : 0);
      check_busy_windows(name, radio, engines >= 1 && engines <= 3 ? int'(meta[12 + engines - 1]) : 0, end_ns);
    end
    check_lsig(name, int'(meta[8]));
    check_confirmed(name, int'(meta[8]));
    if (!partition_only && engines >= 1 && engines <= 3 && given(meta[15 + engines - 1])) begin
      expect_register(REG_NO_ENGINE_COUNT, 32'hFFFF_FFFF, meta[15 + engines - 1], $sformatf("case %s: NO_ENGINE_COUNT", name));
    end
    read_register(REG_DECODE_CYCLES, decode_cycles);
    check_decode_cycles(name, decode_cycles, confirmed_total > 0, meta[1] != 0);
    $display("case %s done: %0d events, %0d busy changes and %0d busy windows compared, %0d errors so far", name,
             mac_event_count(0) + mac_event_count(1) + mac_event_count(2) + mac_event_count(3),
             mac_edge_count(0) + mac_edge_count(1) + mac_edge_count(2) + mac_edge_count(3),
             engines >= 1 && engines <= 3 ? meta[12 + engines - 1] : 0, errors);
  endtask

  // Generated traffic and counter snapshots
  logic [31:0] snap [NUM_RADIOS][9];

  task automatic streams_noise(input int subs, input int rms);
    u_stream0.clear_counts();
    u_stream1.clear_counts();
    u_stream2.clear_counts();
    u_stream3.clear_counts();
    u_stream0.generate_noise(subs, rms);
    u_stream1.generate_noise(subs, rms);
    u_stream2.generate_noise(subs, rms);
    u_stream3.generate_noise(subs, rms);
  endtask

  task automatic streams_stop();
    u_stream0.stop();
    u_stream1.stop();
    u_stream2.stop();
    u_stream3.stop();
    #(300.0);
  endtask

  task automatic snapshot();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      read_counters(radio, values);
      snap[radio] = values;
    end
  endtask

  // Counter changes since the snapshot: samples within bounds, the rest exact
  task automatic check_delta_body(input string what, input int radio, input longint samples_low, input longint samples_high,
                             input longint lost, input longint again, input bit overflow_allowed);
    logic [31:0] values [9];
    longint samples;
    read_counters(radio, values);
    samples = longint'(values[0] - snap[radio][0]);
    $display("%s: radio %0d took %0d samples (%0d to %0d allowed), LOST +%0d, REPEAT +%0d, OVERFLOW +%0d", what, radio,
             samples, samples_low, samples_high, values[1] - snap[radio][1], values[2] - snap[radio][2],
             values[3] - snap[radio][3]);
    check(samples >= samples_low && samples <= samples_high,
          $sformatf("%s: radio %0d took %0d samples, expected %0d to %0d", what, radio, samples, samples_low, samples_high));
    if (lost >= 0) begin
      check(longint'(values[1] - snap[radio][1]) == lost,
            $sformatf("%s: radio %0d LOST rose by %0d, expected %0d", what, radio, values[1] - snap[radio][1], lost));
    end
    check(longint'(values[2] - snap[radio][2]) == again,
          $sformatf("%s: radio %0d REPEAT rose by %0d, expected %0d", what, radio, values[2] - snap[radio][2], again));
    if (!overflow_allowed) begin
      check(values[3] == snap[radio][3], $sformatf("%s: radio %0d OVERFLOW rose by %0d", what, radio, values[3] - snap[radio][3]));
    end
    check(values[4] == snap[radio][4], $sformatf("%s: radio %0d DETECTIONS rose by %0d on noise", what, radio,
                                                 values[4] - snap[radio][4]));
    snap[radio] = values;
  endtask

  task automatic check_exact(input string what, input logic [15:0] mask, input int radios = NUM_RADIOS);
    for (int radio = 0; radio < radios; radio++) begin
      longint samples;
      samples = 2 * stream_beats(radio, mask);
      check_delta(what, radio, samples, samples, 0, 0, 1'b0);
    end
  endtask

  // every register at its reset value; counters are compared by the caller
  task automatic check_reset_values(input string what, input bit clock_too);
    if (clock_too) begin
      expect_register(REG_CLOCK_MODE, 32'hFFFF_FFFF, 32'h0, {what, ": CLOCK_MODE"});
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, {what, ": CTRL"});
    expect_register(REG_PD_THRESHOLD, 32'hFFFF_FFFF, 32'd128, {what, ": PD_THRESHOLD"});
    expect_register(REG_PD_DWELL, 32'hFFFF_FFFF, 32'd16, {what, ": PD_DWELL"});
    expect_register(REG_PD_MIN_POWER, 32'hFFFF_FFFF, 32'd256, {what, ": PD_MIN_POWER"});
    expect_register(REG_ED_THRESHOLD, 32'hFFFF_FFFF, 32'h0010_0000, {what, ": ED_THRESHOLD"});
    expect_register(REG_PD_HOLD, 32'hFFFF_FFFF, 32'd24, {what, ": PD_HOLD"});
    expect_register(REG_JOB_DEADLINE, 32'hFFFF_FFFF, 32'd32, {what, ": JOB_DEADLINE"});
    expect_register(REG_GROUP_WINDOW, 32'hFFFF_FFFF, 32'd8, {what, ": GROUP_WINDOW"});
    expect_register(12'h03C, 32'hFFFF_FFFF, 32'h0, {what, ": unused address 0x03C"});
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      expect_register(radio_reg(radio, RREG_SUB_MASK), 32'hFFFF_FFFF, 32'h0000_FFFF, $sformatf("%s: SUB_MASK%0d", what, radio));
    end
  endtask

  task automatic check_counters_zero(input string what);
    expect_register(REG_NO_ENGINE_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": NO_ENGINE_COUNT"});
    expect_register(REG_DECODE_CYCLES, 32'hFFFF_FFFF, 32'h0, {what, ": DECODE_CYCLES"});
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      for (int number = 0; number < 9; number++) begin
        expect_register(radio_reg(radio, 6'(8 + 4 * number)), 32'hFFFF_FFFF, 32'h0,
                        $sformatf("%s: radio %0d counter at 0x%02h", what, radio, 8 + 4 * number));
      end
      expect_register(radio_reg(radio, RREG_BUSY), 32'hFFFF_FFFF, 32'h0, $sformatf("%s: BUSY%0d", what, radio));
    end
  endtask

  // MAC side while rst_n holds the core in reset
  task automatic check_mac_quiet(input string what);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      check(mac_valid(radio) == 1'b0, $sformatf("%s: mac_valid%0d high in reset", what, radio));
      check(mac_busy(radio) == 16'h0, $sformatf("%s: mac_busy%0d 0x%04h in reset", what, radio, mac_busy(radio)));
    end
  endtask

  task automatic check_axi_quiet(input string what);
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          $sformatf("%s: AXI4-Lite ready or valid high in reset (aw %0d w %0d ar %0d b %0d r %0d)", what, s_axi_awready,
                    s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endtask

  // Reset tests
  task automatic reset_core_alone(input string what, input real low_ns);
    longint at_release [NUM_RADIOS];
    longint settled [NUM_RADIOS];
    logic [31:0] samples;
    #(real'(random_below(3125)) / 1000.0);
    rst_n = 1'b0;
    core_cycles(12);
    check_mac_quiet(what);
    #(low_ns - 12 * 0.893);
    rst_n = 1'b1;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      at_release[radio] = stream_beats(radio, 16'hFFFF);
    end
    fork
      begin
        // An access in the first cycle after the release. It is accepted within
        // two cfg_clk cycles, before the FIFO can leave reset, so SAMPLES is 0.
        read_register(radio_reg(0, RREG_SAMPLES), samples);
        check(samples == 0, $sformatf("%s: SAMPLES0 %0d just after the release", what, samples));
      end
      begin
        #(100.0);
        for (int radio = 0; radio < NUM_RADIOS; radio++) begin
          settled[radio] = stream_beats(radio, 16'hFFFF);
        end
      end
    join
    expect_register(REG_CLOCK_MODE, 32'h1, 32'h1, {what, ": CLOCK_MODE"});
    expect_register(REG_PD_HOLD, 32'hFFFF, 32'h33, {what, ": PD_HOLD kept"});
    check_period(0.893, what);
    #(400.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      longint total;
      total = stream_beats(radio, 16'hFFFF);
      snap[radio] = '{default: 32'h0};
      // Beats of the first 16 rx_clk cycles after a release may be dropped uncounted.
      check_delta(what, radio, 2 * (total - settled[radio]), 2 * (total - at_release[radio]), 0, 0, 1'b0);
    end
  endtask

  task automatic reset_rx_alone(input string what, input int radio, input real low_ns, input int lead_beats);
    longint at_start;
    longint dropped_from;
    longint dropped_to;
    longint settled;
    logic [31:0] values [9];
    snapshot();
    streams_noise(16, 200);
    #(lead_beats * 3.125);
    at_start = stream_beats(radio, 16'hFFFF);
    #(60.0);
    set_rx_reset(radio, 1'b0);
    #(40.0);
    dropped_from = stream_beats(radio, 16'hFFFF);
    #(low_ns - 40.0);
    set_rx_reset(radio, 1'b1);
    dropped_to = stream_beats(radio, 16'hFFFF);
    // the front end starts a new sequence with its own reset
    stream_sequence(radio, 12'h5A0 + 12'(radio));
    #(100.0);
    settled = stream_beats(radio, 16'hFFFF);
    #(300.0);
    streams_stop();
    for (int other = 0; other < NUM_RADIOS; other++) begin
      longint total;
      total = stream_beats(other, 16'hFFFF);
      if (other == radio) begin
        // Beats of the first 16 rx_clk cycles after a release may be dropped uncounted.
        check_delta(what, other, 2 * (total - (settled - at_start)), 2 * (total - (dropped_to - dropped_from)), 0, 0, 1'b0);
      end else begin
        check_delta({what, " (other radio)"}, other, 2 * total, 2 * total, 0, 0, 1'b0);
      end
    end
  endtask

  task automatic reset_cfg_alone(input string what, input real low_ns);
    real reset_end_ns;
    real released_ns;
    snapshot();
    streams_noise(16, 200);
    #(200.0);
    @(posedge cfg_clk_out);
    #(0.3);
    cfg_rst_n = 1'b0;
    reset_end_ns = $realtime + low_ns;
    cfg_cycles(10);
    while ($realtime < reset_end_ns - 2.0) begin
      check_axi_quiet(what);
      cfg_cycles(1);
    end
    #(reset_end_ns - $realtime);
    cfg_rst_n = 1'b1;
    released_ns = $realtime;
    // A write in the first cycle after the release. The readies rise within 8
    // cfg_clk cycles, so the beats are taken by the ninth edge.
    u_axi.write_ok(REG_PD_HOLD, 32'h44);
    check(u_axi.write_accept_ns - released_ns <= 9 * 1.786 + 0.5,
          $sformatf("%s: write taken %0.1f ns after the release", what, u_axi.write_accept_ns - released_ns));
    expect_register(REG_PD_HOLD, 32'hFFFF_FFFF, 32'h44, {what, ": PD_HOLD written right after the release"});
    expect_register(REG_GROUP_WINDOW, 32'hFFFF_FFFF, 32'd8, {what, ": GROUP_WINDOW"});
    expect_register(REG_PD_THRESHOLD, 32'hFFFF_FFFF, 32'd128, {what, ": PD_THRESHOLD"});
    expect_register(REG_CLOCK_MODE, 32'h1, 32'h1, {what, ": CLOCK_MODE kept"});
    check_period(0.893, what);
    #(300.0);
    streams_stop();
    check_exact(what, 16'hFFFF);
  endtask

  task automatic reset_por_alone(input string what, input real low_ns);
    longint rises;
    logic [31:0] data;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      u_axi.write_ok(radio_reg(radio, RREG_SUB_MASK), 32'h00FF);
    end
    snapshot();
    streams_noise(8, 200);
    #(300.0);
    por_n = 1'b0;
    #(50.0);
    rises = u_core_phase.rises;
    #(low_ns - 50.0);
    check(u_core_phase.rises == rises, $sformatf("%s: core_clk_out ran while por_n was low", what));
    por_n = 1'b1;
    // an access as soon as cfg_clk runs again
    read_register(REG_ID, data);
    check(data == ID_VALUE, $sformatf("%s: ID reads 0x%08h right after the release", what, data));
    expect_register(REG_CLOCK_MODE, 32'h1, 32'h0, {what, ": CLOCK_MODE after por_n"});
    expect_register(REG_PD_HOLD, 32'hFFFF_FFFF, 32'h44, {what, ": PD_HOLD kept"});
    check_period(1.786, what);
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    #(300.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      longint total;
      total = 2 * stream_beats(radio, 16'h00FF);
      read_counters(radio, values);
      check(longint'((values[0] - snap[radio][0]) + (values[1] - snap[radio][1])) == total,
            $sformatf("%s: radio %0d SAMPLES + LOST rose by %0d, expected %0d", what, radio,
                      (values[0] - snap[radio][0]) + (values[1] - snap[radio][1]), total));
      check(values[2] == snap[radio][2], $sformatf("%s: radio %0d REPEAT rose", what, radio));
      snap[radio] = values;
    end
  endtask

  task automatic test_resets();
    power_up();
    check_reset_values("power-on", 1'b1);
    check_counters_zero("power-on");
    begin
      logic [31:0] data;
      logic [1:0] response;
      u_axi.read_write(REG_PD_HOLD, 32'h33, data, response);
      check(response == 2'b00 && data == 32'd24, $sformatf("read and write of PD_HOLD in one cycle: read 0x%08h, write %0d",
                                                            data, response));
    end
    u_axi.write_ok(REG_PD_HOLD, 32'h33);
    u_axi.write_ok(REG_GROUP_WINDOW, 32'd9);
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    streams_noise(16, 200);
    #(600.0);
    reset_core_alone("rst_n alone", 64.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      reset_rx_alone($sformatf("rx_rst_n%0d alone", radio), radio, 64.0, 7 + 13 * radio);
    end
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      reset_rx_stopped($sformatf("rst_n with rx_clk%0d stopped", radio), radio);
    end
    reset_cfg_alone("cfg_rst_n alone", 64.0);
    reset_por_alone("por_n alone", 100.0);
    reset_rx_strong("rx_rst_n in a strong signal");
    streams_stop();
  endtask

  task automatic rx_clock_run(input int radio, input bit run);
    case (radio)
      0: if (run) u_rx_clk0.start(); else u_rx_clk0.stop();
      1: if (run) u_rx_clk1.start(); else u_rx_clk1.stop();
      2: if (run) u_rx_clk2.start(); else u_rx_clk2.stop();
      default: if (run) u_rx_clk3.start(); else u_rx_clk3.stop();
    endcase
  endtask

  // rst_n while one rx clock is stopped. That FIFO must stay in reset until its
  // clock runs again and then restart clean, with no stale beat replayed.
  task automatic reset_rx_stopped(input string what, input int radio);
    longint restart;
    longint total;
    streams_noise(16, 200);
    #(400.0);
    rx_clock_run(radio, 1'b0);
    rst_n = 1'b0;
    #(64.0);
    rst_n = 1'b1;
    #(300.0);
    snapshot();
    restart = stream_beats(radio, 16'hFFFF);
    rx_clock_run(radio, 1'b1);
    #(500.0);
    streams_stop();
    total = stream_beats(radio, 16'hFFFF);
    // The stopped side holds the FIFO in reset for about eight cycles of its
    // clock, and 16 rx_clk cycles after that may be dropped uncounted.
    check_delta(what, radio, 2 * (total - restart - 32), 2 * (total - restart), 0, 0, 1'b0);
  endtask

  // A stream reset inside a strong periodic signal must leave no offset in the
  // sums: a weak one that follows is still detected, on every radio.
  task automatic reset_rx_strong(input string what);
    logic [31:0] values [9];
    logic [31:0] detections [NUM_RADIOS];
    u_stream0.generate_tone(8, 1800, 16'h0008, 100);
    u_stream1.generate_tone(8, 1800, 16'h0008, 100);
    u_stream2.generate_tone(8, 1800, 16'h0008, 100);
    u_stream3.generate_tone(8, 1800, 16'h0008, 100);
    #(1000.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b0);
    end
    #(64.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b1);
    end
    #(300.0);
    streams_noise(8, 200);
    #(2000.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      read_counters(radio, values);
      detections[radio] = values[4];
    end
    u_stream0.generate_tone(8, 300, 16'h0008, 100);
    u_stream1.generate_tone(8, 300, 16'h0008, 100);
    u_stream2.generate_tone(8, 300, 16'h0008, 100);
    u_stream3.generate_tone(8, 300, 16'h0008, 100);
    #(4000.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      read_counters(radio, values);
      check(values[4] > detections[radio], $sformatf("%s: radio %0d missed the weak signal after the reset", what, radio));
      $display("%s: radio %0d DETECTIONS %0d after the weak signal, %0d before", what, radio, values[4], detections[radio]);
    end
    streams_noise(8, 200);
  endtask

  // All resets at once from a random state, then releases swept over the cycles of each crossing
  task automatic test_reset_sweep();
    logic [31:0] data;
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    u_axi.write_ok(REG_PD_THRESHOLD, 32'(random_below(256)));
    u_axi.write_ok(REG_PD_HOLD, 32'(1 + random_below(1000)));
    u_axi.write_ok(REG_GROUP_WINDOW, 32'(1 + random_below(200)));
    u_axi.write_ok(REG_JOB_DEADLINE, 32'(1 + random_below(100)));
    u_axi.write_ok(radio_reg(2, RREG_SUB_MASK), 32'(random_below(65536)));
    streams_noise(16, 200);
    #(200.0 + real'(random_below(1000000)) / 1000.0);

    // together, each at its minimum length
    por_n = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b0);
    end
    u_stream0.stop();
    u_stream1.stop();
    u_stream2.stop();
    u_stream3.stop();
    #(100.0);
    por_n = 1'b1;
    #(200.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      set_rx_reset(radio, 1'b1);
    end
    check_reset_values("resets together", 1'b1);
    check_counters_zero("resets together");
    snap = '{default: '{default: 32'h0}};
    streams_noise(8, 200);
    #(400.0);
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    #(200.0);
    streams_stop();
    check_exact("resets together", 16'hFFFF);

    // rx_rst_n0 released in successive core cycles of one beat
    for (int step = 0; step < 8; step++) begin
      string what;
      longint dropped_from;
      longint dropped_to;
      longint at_start;
      longint settled;
      what = $sformatf("rx_rst_n0 release step %0d", step);
      streams_noise(16, 200);
      #(100.0);
      @(posedge rx_clk0);
      at_start = stream_beats(0, 16'hFFFF);
      #(60.1);
      rx_rst_n0 = 1'b0;
      #(40.0);
      dropped_from = stream_beats(0, 16'hFFFF);
      #(24.0 + step * 0.893);
      rx_rst_n0 = 1'b1;
      dropped_to = stream_beats(0, 16'hFFFF);
      stream_sequence(0, 12'(random_below(4096)));
      #(100.0);
      settled = stream_beats(0, 16'hFFFF);
      #(60.0);
      streams_stop();
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        longint total;
        total = stream_beats(radio, 16'hFFFF);
        if (radio == 0) begin
          // Beats of the first 16 rx_clk cycles after a release may be dropped uncounted.
          check_delta(what, 0, 2 * (total - (settled - at_start)), 2 * (total - (dropped_to - dropped_from)), 0, 0, 1'b0);
        end else begin
          check_delta(what, radio, 2 * total, 2 * total, 0, 0, 1'b0);
        end
      end
    end

    // rst_n released in successive core cycles of an rx_clk0 period
    for (int step = 0; step < 4; step++) begin
      string what;
      longint settled [NUM_RADIOS];
      longint at_release [NUM_RADIOS];
      what = $sformatf("rst_n release step %0d", step);
      streams_noise(16, 200);
      #(100.0);
      @(posedge rx_clk0);
      #(0.1);
      rst_n = 1'b0;
      #(64.0 + step * 0.893);
      rst_n = 1'b1;
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        at_release[radio] = stream_beats(radio, 16'hFFFF);
      end
      #(100.0);
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        settled[radio] = stream_beats(radio, 16'hFFFF);
      end
      #(60.0);
      streams_stop();
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        longint total;
        total = stream_beats(radio, 16'hFFFF);
        snap[radio] = '{default: 32'h0};
        // Beats of the first 16 rx_clk cycles after a release may be dropped uncounted.
        check_delta(what, radio, 2 * (total - settled[radio]), 2 * (total - at_release[radio]), 0, 0, 1'b0);
      end
    end

    // cfg_rst_n released on either core_clk edge of a cfg_clk cycle, with a counter read right after
    for (int step = 0; step < 2; step++) begin
      @(posedge cfg_clk_out);
      #(0.2 + step * 0.893);
      cfg_rst_n = 1'b0;
      #(64.0);
      cfg_rst_n = 1'b1;
      read_register(radio_reg(0, RREG_SAMPLES), data);
      check(data == snap[0][0], $sformatf("cfg_rst_n release step %0d: SAMPLES0 0x%08h, expected 0x%08h", step, data,
                                          snap[0][0]));
      expect_register(REG_PD_HOLD, 32'hFFFF_FFFF, 32'd24, $sformatf("cfg_rst_n release step %0d: PD_HOLD", step));
    end
  endtask

  // clk_fast stops in mode E just before a write of F, too late for its
  // detector, so the switch starts and is refused after the handover wait.
  // core_clk pauses meanwhile, which 8 subchannels ride out and 12 may not.
  task automatic switch_timeout(input int subs);
    string what;
    logic [15:0] mask;
    real latency_ns;
    what = $sformatf("switch to a clk_fast stopped 10 ns before, %0d subchannels in E", subs);
    mask = 16'((32'h1 << subs) - 1);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      u_axi.write_ok(radio_reg(radio, RREG_SUB_MASK), {16'h0, mask});
    end
    wait_running(1, 2000.0);
    switch_mode(1'b0, 1'b1);
    snapshot();
    streams_noise(subs, 200);
    #(1000.0);
    u_clk_fast.stop();
    #(10.0);
    u_core_phase.longest_ns = 0.0;
    switch_mode(1'b1, 1'b0);
    latency_ns = u_axi.write_response_ns - u_axi.write_accept_ns;
    $display("%s: refused %0.1f ns after the write, longest core_clk_out phase %0.1f ns", what, latency_ns,
             u_core_phase.longest_ns);
    check(u_core_phase.longest_ns > 30.0,
          $sformatf("%s: core_clk_out never paused (longest phase %0.1f ns), so the switch did not start", what,
                    u_core_phase.longest_ns));
    #(1000.0);
    u_clk_fast.start();
    wait_running(1, 1000.0);
    switch_mode(1'b1, 1'b1);
    #(300.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      longint sent;
      longint lost;
      longint overflow;
      sent = 2 * stream_beats(radio, mask);
      read_counters(radio, values);
      lost = longint'(values[1] - snap[radio][1]);
      overflow = longint'(values[3] - snap[radio][3]);
      $display("%s: radio %0d SAMPLES +%0d, LOST +%0d, OVERFLOW +%0d of %0d samples sent", what, radio,
               values[0] - snap[radio][0], lost, overflow, sent);
      check(longint'(values[0] - snap[radio][0]) + lost == sent,
            $sformatf("%s: radio %0d SAMPLES + LOST rose by %0d, expected %0d", what, radio,
                      longint'(values[0] - snap[radio][0]) + lost, sent));
      check(values[2] == snap[radio][2], $sformatf("%s: radio %0d REPEAT rose", what, radio));
      check(values[4] == snap[radio][4], $sformatf("%s: radio %0d DETECTIONS rose on noise", what, radio));
      check((overflow == 0) == (lost == 0) && lost >= 2 * overflow,
            $sformatf("%s: radio %0d OVERFLOW +%0d does not account for LOST +%0d", what, radio, overflow, lost));
      if (subs <= 8) begin
        check(lost == 0, $sformatf("%s: radio %0d lost %0d samples", what, radio, lost));
      end
      snap[radio] = values;
    end
  endtask

  // Mode switches under traffic, and a switch to a stopped clk_fast
  task automatic test_switch();
    power_up();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      u_axi.write_ok(radio_reg(radio, RREG_SUB_MASK), 32'h00FF);
    end
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    snap = '{default: '{default: 32'h0}};
    streams_noise(8, 200);
    #(1000.0);
    switch_mode(1'b0, 1'b1);
    #(1000.0);
    switch_mode(1'b1, 1'b1);
    #(500.0);
    // the source in use: OKAY with no switch
    switch_mode(1'b1, 1'b1);
    switch_mode(1'b0, 1'b1);

    // clk_fast stops in mode E
    u_clk_fast.stop();
    #(400.0);
    begin
      logic [31:0] status;
      read_register(REG_CLOCK_STATUS, status);
      check(status[1] == 1'b0, $sformatf("CLOCK_STATUS 0x%08h shows clk_fast running while it is stopped", status));
      check(status[2] == 1'b1, $sformatf("CLOCK_STATUS 0x%08h shows clk_eco absent", status));
    end
    switch_mode(1'b1, 1'b0);
    #(500.0);
    u_clk_fast.start();
    wait_running(1, 1000.0);
    switch_mode(1'b1, 1'b1);
    #(1000.0);
    streams_stop();
    check_exact("switches under traffic", 16'h00FF);

    // every other subchannel enabled, a different pattern on each radio
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      u_axi.write_ok(radio_reg(radio, RREG_SUB_MASK), radio % 2 == 0 ? 32'h5555 : 32'hAAAA);
    end
    streams_noise(16, 200);
    #(600.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      longint samples;
      samples = 2 * stream_beats(radio, radio % 2 == 0 ? 16'h5555 : 16'hAAAA);
      check_delta($sformatf("SUB_MASK 0x%04h", radio % 2 == 0 ? 16'h5555 : 16'hAAAA), radio, samples, samples, 0, 0, 1'b0);
    end

    switch_timeout(8);
    switch_timeout(12);
    $display("worst switch %0.1f ns from the write to its response", switch_latency_worst_ns);
  endtask

  // clk_eco detector with a ppm offset and its phase stepped against clk_fast
  task automatic test_clock_detect();
    logic [31:0] status;
    logic [31:0] values [9];
    longint total;
    power_up();
    for (int radio = 0; radio < 3; radio++) begin
      u_axi.write_ok(radio_reg(radio, RREG_SUB_MASK), 32'h00FF);
    end
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    snap = '{default: '{default: 32'h0}};
    u_stream0.clear_counts();
    u_stream1.clear_counts();
    u_stream2.clear_counts();
    u_stream3.clear_counts();
    u_stream0.generate_noise(8, 200);
    u_stream1.generate_noise(8, 200);
    u_stream2.generate_noise(8, 200);
    // radio 3 keeps 16 subchannels, so mode E overflows its FIFO
    u_stream3.generate_noise(16, 200);
    for (int offset = 0; offset < 2; offset++) begin
      u_clk_eco.set_ppm(offset == 0 ? 5.0 : -5.0);
      for (int step = 0; step < 6; step++) begin
        u_clk_eco.shift(0.893 / 6.0);
        for (int poll = 0; poll < 6; poll++) begin
          read_register(REG_CLOCK_STATUS, status);
          check(status[2:1] == 2'b11, $sformatf("clock detect %0d ppm step %0d: CLOCK_STATUS 0x%08h, both clocks run",
                                                 offset == 0 ? 5 : -5, step, status));
        end
        switch_mode(1'b0, 1'b1);
        read_register(REG_CLOCK_STATUS, status);
        check(status[2:1] == 2'b11, $sformatf("clock detect in E step %0d: CLOCK_STATUS 0x%08h", step, status));
        switch_mode(1'b1, 1'b1);
      end
    end
    u_clk_eco.set_ppm(0.0);
    switch_mode(1'b0, 1'b1);
    #(1500.0);
    switch_mode(1'b1, 1'b1);
    #(300.0);
    streams_stop();
    check_exact("clock detect", 16'h00FF, 3);
    total = 2 * stream_beats(3, 16'hFFFF);
    read_counters(3, values);
    check(longint'(values[0] + values[1]) == total,
          $sformatf("radio 3 in E with 16 subchannels: SAMPLES + LOST %0d, expected %0d", values[0] + values[1], total));
    check(values[3] > 0, "radio 3 in E with 16 subchannels: no OVERFLOW counted");
    check(values[2] == 0, "radio 3 in E with 16 subchannels: REPEAT counted");
  endtask

  task automatic poll_at_least_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] least,
                               input real timeout_ns, input string what);
    logic [31:0] data;
    real deadline_ns;
    deadline_ns = $realtime + timeout_ns;
    forever begin
      read_register(address, data);
      if ((data & mask) >= least) begin
        break;
      end
      if ($realtime > deadline_ns) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h after %0.0f ns", what, address, data, timeout_ns));
        break;
      end
      #(50.0);
    end
  endtask

  task automatic poll_equal_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input real timeout_ns, input string what);
    logic [31:0] data;
    real deadline_ns;
    deadline_ns = $realtime + timeout_ns;
    forever begin
      read_register(address, data);
      if ((data & mask) == value) begin
        break;
      end
      if ($realtime > deadline_ns) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h after %0.0f ns, expected 0x%08h", what, address, data, timeout_ns, value));
        break;
      end
      #(50.0);
    end
  endtask

  // waits for the radio's next event and checks its kind and primary subchannel
  task automatic expect_event_body(input int radio, input int count_before, input logic [1:0] kind_a, input logic [1:0] kind_b,
                              input int primary, input real timeout_ns, input string what);
    real deadline_ns;
    logic [47:0] seen;
    deadline_ns = $realtime + timeout_ns;
    while (mac_event_count(radio) <= count_before && $realtime < deadline_ns) begin
      #(20.0);
    end
    if (mac_event_count(radio) <= count_before) begin
      fail($sformatf("%s: no event on radio %0d within %0.0f ns", what, radio, timeout_ns));
    end else begin
      seen = mac_event(radio, count_before);
      $display("%s: radio %0d event 0x%012h (kind %0d, primary %0d) at %0.1f ns", what, radio, seen, seen[21:20],
               seen[19:16], mac_event_time(radio, count_before));
      check((seen[21:20] == kind_a || seen[21:20] == kind_b) && int'(seen[19:16]) == primary && seen[primary],
            $sformatf("%s: radio %0d event 0x%012h, expected kind %0d or %0d with primary %0d", what, radio, seen,
                      kind_a, kind_b, primary));
      check(seen[37:22] == 16'h0, $sformatf("%s: unconfirmed event 0x%012h carries rate or length", what, seen));
    end
  endtask

  // Engine release on a channel change, a stream reset and the deadline, then rst_n near an edge of a draining queue
  task automatic test_engine_release();
    int count;
    real detected_ns;
    power_up();
    u_axi.write_ok(REG_JOB_DEADLINE, 32'd4);
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    mac_clear_all();
    u_stream1.generate_noise(16, 200);
    u_stream2.generate_noise(16, 200);
    u_stream3.generate_noise(16, 200);

    // channel change
    u_stream0.generate_tone(16, 600, 16'h2000, 100);
    poll_at_least(radio_reg(0, RREG_DETECTIONS), 32'hFFFF_FFFF, 32'd1, 4000.0, "tone on subchannel 13");
    poll_at_least(REG_ENGINE_STATUS, 32'h7, 32'd1, 2000.0, "job for subchannel 13");
    count = mac_event_count(0);
    u_axi.write_ok(radio_reg(0, RREG_SUB_MASK), 32'h0000_DFFF);
    expect_event(0, count, KIND_ABORTED, KIND_ABORTED, 13, 2000.0, "primary subchannel disabled");
    poll_equal(REG_ENGINE_STATUS, 32'h7, 32'h0, 1000.0, "engine after the channel change");

    // stream reset
    u_axi.write_ok(radio_reg(0, RREG_SUB_MASK), 32'h0000_FFFF);
    poll_at_least(radio_reg(0, RREG_DETECTIONS), 32'hFFFF_FFFF, 32'd2, 4000.0, "tone after the channel change");
    poll_at_least(REG_ENGINE_STATUS, 32'h7, 32'd1, 2000.0, "job before the stream reset");
    count = mac_event_count(0);
    rx_rst_n0 = 1'b0;
    #(64.0);
    rx_rst_n0 = 1'b1;
    u_stream0.generate_noise(16, 200);
    expect_event(0, count, KIND_ABORTED, KIND_ABORTED, 13, 2000.0, "stream reset");
    poll_equal(REG_ENGINE_STATUS, 32'h7, 32'h0, 1000.0, "engine after the stream reset");

    // deadline on radio 3, with a second detection on the held subchannel that starts no job
    u_stream3.generate_tone(16, 600, 16'h0800, 100);
    poll_at_least(radio_reg(3, RREG_DETECTIONS), 32'hFFFF_FFFF, 32'd1, 4000.0, "tone on radio 3");
    detected_ns = $realtime;
    count = mac_event_count(3);
    u_stream3.generate_noise(16, 100);
    #(300.0);
    u_stream3.generate_tone(16, 600, 16'h0800, 100);
    poll_at_least(radio_reg(3, RREG_DETECTIONS), 32'hFFFF_FFFF, 32'd2, 3000.0, "second detection on radio 3");
    // The L-SIG's last word lies at least 10 us after any detection, so a
    // JOB_DEADLINE of 4 us aborts every job before its engine can end it.
    expect_event(3, count, KIND_ABORTED, KIND_ABORTED, 11, 7000.0, "job deadline");
    check(time_field_from_rise(mac_event(3, count)[47:38], u_mac3.first_rise_ns[11], 0.893),
          $sformatf("job deadline: radio 3 event time field %0d us, busy rose %0.1f ns after rst_n",
                    mac_event(3, count)[47:38], u_mac3.first_rise_ns[11] - rst_end_ns));
    poll_equal(REG_ENGINE_STATUS, 32'h7, 32'h0, 1000.0, "engine after the deadline");
    u_stream3.generate_noise(16, 200);
    #(500.0);
    check(mac_event_count(3) == count + 1, $sformatf("radio 3 gave %0d events, expected %0d", mac_event_count(3), count + 1));

    // A draining event queue with rst_n asserted just before a core_clk edge
    u_axi.write_ok(REG_JOB_DEADLINE, 32'd40);
    mac_ready_mode(1, 1);
    engines = 0;
    begin
      logic [31:0] status;
      read_register(REG_ENGINE_STATUS, status);
      engines = int'(status[10:8]);
    end
    // hold every engine, then start four jobs on radio 1 with none free
    u_stream2.generate_tone(16, 600, 16'h0001, 100);
    if (engines > 1) u_stream3.generate_tone(16, 600, 16'h0001, 100);
    if (engines > 2) u_stream0.generate_tone(16, 600, 16'h0001, 100);
    #(3500.0);
    u_stream1.generate_tone(16, 600, 16'h0008, 100);
    #(1200.0);
    u_stream1.generate_tone(16, 600, 16'h0028, 100);
    #(1200.0);
    u_stream1.generate_tone(16, 600, 16'h0228, 100);
    #(1200.0);
    u_stream1.generate_tone(16, 600, 16'h0628, 100);
    #(1200.0);
    // a fifth event finds the queue full and is dropped
    u_stream1.generate_tone(16, 600, 16'h1628, 100);
    #(3000.0);
    expect_register(radio_reg(1, RREG_EVENTS_DROPPED), 32'hFFFF_FFFF, 32'd1, "radio 1 EVENTS_DROPPED with a full queue");
    streams_noise(16, 200);
    check(mac_valid1 == 1'b1, "radio 1 has no event queued for the reset test");
    count = mac_event_count(1);
    @(posedge core_clk_out);
    mac_ready_mode(1, 0);
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    #(0.893 - 0.02);
    // time fields first, while the timer's base is still the power-up's
    for (int number = count; number < mac_event_count(1); number++) begin
      logic [47:0] seen;
      seen = mac_event(1, number);
      check(time_field_from_rise(seen[47:38], u_mac1.first_rise_ns[seen[19:16]], 0.893),
            $sformatf("rst_n near an edge: radio 1 event time field %0d us, busy rose %0.1f ns after rst_n",
                      seen[47:38], u_mac1.first_rise_ns[seen[19:16]] - rst_end_ns));
    end
    rst_n = 1'b0;
    #(64.0);
    rst_n = 1'b1;
    #(200.0);
    begin
      int taken;
      taken = mac_event_count(1) - count;
      $display("rst_n near an edge: radio 1 gave %0d events from its queue", taken);
      // The monitor takes nothing while rst_n is low, so exactly the two queued
      // events at the edges before the assertion, oldest first.
      check(taken == 2, $sformatf("rst_n near an edge: radio 1 gave %0d events from a full queue, expected 2", taken));
      for (int number = count; number < mac_event_count(1) && number < count + 2; number++) begin
        logic [47:0] seen;
        int primary;
        seen = mac_event(1, number);
        primary = number == count ? 3 : 5;
        check(seen[37:0] == {16'h0, KIND_NO_ENGINE, 4'(primary), 16'h1 << primary},
              $sformatf("rst_n near an edge: radio 1 took event 0x%012h, expected no engine on subchannel %0d", seen,
                        primary));
      end
    end
    check(mac_valid1 == 1'b0, "rst_n near an edge: mac_valid1 high after the reset with no new job");
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      queue_wrap(radio);
    end
  endtask

  // Event ring wrap. Two batches of three no-engine events queue behind a held
  // head, so the second batch writes the ring past its last entry and reads it
  // back from the start. Each event carries the subchannel that opened its job.
  task automatic queue_wrap(input int radio);
    int count;
    logic [15:0] mask;
    int order [6];
    order = '{2, 5, 7, 10, 12, 15};
    power_up();
    u_axi.write_ok(REG_JOB_DEADLINE, 32'd40);
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    mac_clear_all();
    for (int other = 0; other < NUM_RADIOS; other++) begin
      if (other != radio) begin
        `CCA_TB_STREAM(other, generate_tone(16, 600, 16'h0001, 100))
      end
    end
    `CCA_TB_STREAM(radio, generate_noise(16, 200))
    #(3500.0);
    count = mac_event_count(radio);
    mask = '0;
    for (int batch = 0; batch < 2; batch++) begin
      mac_ready_mode(radio, 1);
      for (int number = 3 * batch; number < 3 * batch + 3; number++) begin
        mask = mask | (16'h1 << order[number]);
        `CCA_TB_STREAM(radio, generate_tone(16, 600, mask, 100))
        #(1200.0);
      end
      #(2500.0);
      check(mac_event_count(radio) == count + 3 * batch,
            $sformatf("queue wrap on radio %0d: %0d events taken while mac_ready was low", radio,
                      mac_event_count(radio) - count));
      mac_ready_mode(radio, 0);
      #(100.0);
    end
    check(mac_event_count(radio) == count + 6, $sformatf("queue wrap on radio %0d: %0d events, expected 6", radio,
                                                        mac_event_count(radio) - count));
    for (int number = 0; number < 6 && count + number < mac_event_count(radio); number++) begin
      logic [47:0] seen;
      seen = mac_event(radio, count + number);
      check(seen[21:20] == KIND_NO_ENGINE && int'(seen[19:16]) == order[number]
            && seen[15:0] == (16'h1 << order[number]) && seen[37:22] == 16'h0,
            $sformatf("queue wrap on radio %0d: event %0d is 0x%012h, expected no engine on subchannel %0d", radio,
                      number, seen, order[number]));
      check(time_field_from_rise(seen[47:38], busy_rise_after(radio, order[number], 0.0), 0.893),
            $sformatf("queue wrap on radio %0d: event %0d time field %0d us, busy rose %0.1f ns after rst_n", radio,
                      number, seen[47:38], busy_rise_after(radio, order[number], 0.0) - rst_end_ns));
    end
    begin
      logic [31:0] values [9];
      read_counters(radio, values);
      check(values[4] == 6 && values[5] == 0 && values[6] == 6 && values[7] == 0,
            $sformatf("queue wrap on radio %0d: DETECTIONS %0d, CONFIRMED %0d, UNCONFIRMED %0d, EVENTS_DROPPED %0d, expected 6, 0, 6, 0",
                      radio, values[4], values[5], values[6], values[7]));
    end
    streams_noise(16, 200);
  endtask

  // Lost, repeated and overflowing beats, one at a time and back to back
  task automatic test_counters();
    longint skipped [NUM_RADIOS];
    longint repeated [NUM_RADIOS];
    power_up();
    run_case("sequence", 1'b0);
    power_up();
    run_case("overflow", 1'b0);
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    snap = '{default: '{default: 32'h0}};
    streams_noise(16, 200);
    for (int round = 0; round < 6; round++) begin
      #(40.0 + round * 3.125);
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        case ((round + radio) % 6)
          0: stream_inject(radio, 1, 0);
          1: stream_inject(radio, 2, 0);
          2: stream_inject(radio, 0, 1);
          3: stream_inject(radio, 0, 2);
          4: stream_inject(radio, 5, 0);
          default: stream_inject(radio, 1, 0);
        endcase
      end
    end
    #(100.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      longint total;
      total = 2 * stream_beats(radio, 16'hFFFF);
      case (radio)
        0: begin skipped[radio] = u_stream0.beats_skipped; repeated[radio] = u_stream0.beats_repeated; end
        1: begin skipped[radio] = u_stream1.beats_skipped; repeated[radio] = u_stream1.beats_repeated; end
        2: begin skipped[radio] = u_stream2.beats_skipped; repeated[radio] = u_stream2.beats_repeated; end
        default: begin skipped[radio] = u_stream3.beats_skipped; repeated[radio] = u_stream3.beats_repeated; end
      endcase
      check_delta("injected faults", radio, total, total, 2 * skipped[radio], repeated[radio], 1'b0);
    end

    // overflow: mode E cannot take 16 subchannels
    streams_noise(16, 200);
    #(100.0);
    switch_mode(1'b0, 1'b1);
    #(300.0);
    switch_mode(1'b1, 1'b1);
    #(200.0);
    streams_stop();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      longint total;
      total = 2 * stream_beats(radio, 16'hFFFF);
      read_counters(radio, values);
      check(longint'((values[0] - snap[radio][0]) + (values[1] - snap[radio][1])) == total,
            $sformatf("overflow: radio %0d SAMPLES + LOST rose by %0d, expected %0d", radio,
                      (values[0] - snap[radio][0]) + (values[1] - snap[radio][1]), total));
      check(values[3] > snap[radio][3], $sformatf("overflow: radio %0d OVERFLOW did not rise", radio));
      check(values[2] == snap[radio][2], $sformatf("overflow: radio %0d REPEAT rose", radio));
    end
  endtask

  task automatic test_workload();
    power_up();
    run_case("workload", 1'b1);
    $display("FIGURE sample_rate_msps %0d", int'(sample_rate_min_msps));
    $display("FIGURE busy_latency_ns %0d", int'(busy_latency_worst_ns));
    $display("FIGURE lost_samples %0d", lost_total);
    $display("FIGURE decode_cycles %0d", decode_cycles[15:0]);
  endtask

  // Energy detect on every subchannel of every radio, then CTRL bit 0 low under a periodic signal
  task automatic test_energy_all();
    logic [31:0] values [9];
    logic [31:0] ed_before [NUM_RADIOS];
    logic [31:0] detections_before;
    int events_before;
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      read_counters(radio, values);
      ed_before[radio] = values[8];
    end
    mac_clear_all();
    streams_noise(16, 1600);
    #(4500.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      check(mac_busy(radio) == 16'hFFFF, $sformatf("strong noise: mac_busy%0d 0x%04h, expected 0xFFFF", radio, mac_busy(radio)));
      read_counters(radio, values);
      check(values[8] - ed_before[radio] == 16, $sformatf("strong noise: radio %0d ED_COUNT rose by %0d, expected 16",
                                                          radio, values[8] - ed_before[radio]));
      check(values[4] == 0, $sformatf("strong noise: radio %0d DETECTIONS %0d", radio, values[4]));
    end
    streams_noise(16, 200);
    #(7000.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      check(mac_busy(radio) == 16'h0, $sformatf("after strong noise: mac_busy%0d 0x%04h, expected 0", radio, mac_busy(radio)));
    end

    // nothing is reported while detection is disabled
    u_axi.write_ok(REG_CTRL, 32'h0);
    u_stream0.generate_tone(16, 600, 16'hFFFF, 100);
    u_stream1.generate_tone(16, 600, 16'hFFFF, 100);
    u_stream2.generate_tone(16, 600, 16'hFFFF, 100);
    u_stream3.generate_tone(16, 600, 16'hFFFF, 100);
    #(4000.0);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      read_counters(radio, values);
      check(values[4] == 0, $sformatf("CTRL bit 0 low: radio %0d DETECTIONS %0d", radio, values[4]));
      check(mac_busy(radio) == 16'h0, $sformatf("CTRL bit 0 low: mac_busy%0d 0x%04h", radio, mac_busy(radio)));
      check(mac_event_count(radio) == 0, $sformatf("CTRL bit 0 low: radio %0d gave %0d events", radio,
                                                   mac_event_count(radio)));
    end
    streams_noise(16, 200);

    // A full-scale DC level (C = 2^20) is detected once and its job ends
    // unconfirmed, while energy detect keeps the subchannel busy.
    #(2000.0);
    u_axi.write_ok(REG_CTRL, 32'h1);
    u_axi.write_ok(REG_JOB_DEADLINE, 32'd4);
    read_counters(2, values);
    detections_before = values[4];
    events_before = mac_event_count(2);
    u_stream2.generate_level(16, -2048, -2048, 16'h0100, 200);
    expect_event(2, events_before, KIND_ABORTED, KIND_ABORTED, 8, 9000.0, "full-scale DC level on radio 2 subchannel 8");
    check(mac_busy(2) == 16'h0100, $sformatf("full-scale DC level: mac_busy2 0x%04h, expected 0x0100", mac_busy(2)));
    read_counters(2, values);
    check(values[4] == detections_before + 1, $sformatf("full-scale DC level: radio 2 DETECTIONS rose by %0d, expected 1",
                                                        values[4] - detections_before));
    check(mac_event_count(2) == events_before + 1, $sformatf("full-scale DC level: radio 2 gave %0d events, expected 1",
                                                             mac_event_count(2) - events_before));
    streams_noise(16, 200);
  endtask

  task automatic test_cases(input string first, input string second);
    power_up();
    run_case(first, 1'b0);
    if (second != "") begin
      power_up();
      run_case(second, 1'b0);
    end
  endtask

  // Model cases near the top's decision limits
  task automatic test_engine_case(input string name, input bit partition_only);
    power_up();
    run_case(name, 1'b0, partition_only);
  endtask

  // clk_eco at 200 MHz (case slow_eco) gives its detector about 2.9 toggles
  // in a 64-cycle window of clk_fast, under the 4 that mark a running clock.
  logic [31:0] slow_period_ps [1];

  task automatic test_slow_eco();
    logic [31:0] status;
    logic [1:0] response;
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    slow_period_ps[0] = 32'hFFFF_FFFF;
    $readmemh(case_file("slow_eco", "clock.hex"), slow_period_ps);
    check(given(slow_period_ps[0]), "case slow_eco: clock.hex not read");
    u_clk_eco.set_period(real'(slow_period_ps[0]) / 1000.0);
    #(300.0);
    for (int poll = 0; poll < 8; poll++) begin
      read_register(REG_CLOCK_STATUS, status);
      check(status[2:0] == 3'b011, $sformatf("clk_eco at %0d ps: CLOCK_STATUS 0x%08h, expected clk_eco absent",
                                             slow_period_ps[0], status));
    end
    u_axi.write(REG_CLOCK_MODE, 32'd0, response);
    check(response == 2'd2, $sformatf("switch to the slow clk_eco answered %0d, expected SLVERR", response));
    read_register(REG_CLOCK_STATUS, status);
    check(status[4] && status[0], $sformatf("refused switch: CLOCK_STATUS 0x%08h", status));

    u_clk_eco.set_period(1.786);
    #(300.0);
    read_register(REG_CLOCK_STATUS, status);
    check(status[2:0] == 3'b111, $sformatf("clk_eco at 560 MHz again: CLOCK_STATUS 0x%08h", status));
    u_axi.write(REG_CLOCK_MODE, 32'd0, response);
    check(response == 2'd0, $sformatf("switch to clk_eco at 560 MHz answered %0d, expected OKAY", response));
    read_register(REG_CLOCK_STATUS, status);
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
      read_register(radio_reg(0, RREG_SAMPLES + 6'(4 * number)), values[number]);
    end
  endtask

  task automatic test_overflow_reset();
    logic [31:0] previous [4];
    logic [31:0] current [4];
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b0, 1'b1);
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
      rx_rst_n0 = 1'b0;
      #(64.0);
      rx_rst_n0 = 1'b1;

      // The front end starts a new sequence with its reset, at a rate that E takes.
      u_stream0.sequence_next = 12'(193 * step + 7);
      u_stream0.generate_noise(8, 200);

      // an access in the first cycle after the release
      fork
        begin
          read_register(radio_reg(0, RREG_LOST), lost_at_release);
          read_register(radio_reg(0, RREG_OVERFLOW), overflow_at_release);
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
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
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
      read_register(radio_reg(0, RREG_UNCONFIRMED), unconfirmed_before);
      mac_clear_all();
      started = $realtime;
      u_stream0.generate_level(16, 100, 0, 16'h0100, 200);
      while (mac_event_count(0) == 0 && $realtime < started + 8000.0) begin
        #(50.0);
      end
      check(mac_event_count(0) == 1, $sformatf("%s: radio 0 gave %0d events, expected 1", what, mac_event_count(0)));
      if (mac_event_count(0) == 0) begin
        continue;
      end
      seen = mac_event(0, 0);
      check(seen[37:0] == {12'd0, 4'd0, KIND_ABORTED, 4'd8, 16'h0100},
            $sformatf("%s: event 0x%012h, expected kind 3 on subchannel 8 alone", what, seen));
      check(time_field_from_rise(seen[47:38], u_mac0.first_rise_ns[8], 0.893),
            $sformatf("%s: event time field %0d us, busy rose %0.1f ns after rst_n", what, seen[47:38],
                      u_mac0.first_rise_ns[8] - rst_end_ns));
      delay = mac_event_time(0, 0) - u_mac0.first_rise_ns[8];
      $display("%s: event 0x%012h %0.1f ns after the busy rise", what, seen, delay);
      check(u_mac0.first_rise_ns[8] >= 0.0 && delay >= DEADLINE_EARLIEST_NS[step]
            && delay <= DEADLINE_LATEST_NS[step],
            $sformatf("%s: event %0.1f ns after the busy rise, expected %0.0f to %0.0f", what, delay,
                      DEADLINE_EARLIEST_NS[step], DEADLINE_LATEST_NS[step]));
      #(200.0);
      read_register(REG_ENGINE_STATUS, status);
      check(status[0] == 1'b0, $sformatf("%s: ENGINE_STATUS 0x%08h after the event", what, status));
      read_register(radio_reg(0, RREG_UNCONFIRMED), unconfirmed);
      check(unconfirmed == unconfirmed_before + 1,
            $sformatf("%s: UNCONFIRMED rose by %0d, expected 1", what, unconfirmed - unconfirmed_before));
    end
    u_stream0.generate_noise(16, 200);
    read_register(radio_reg(0, RREG_CONFIRMED), confirmed);
    read_register(REG_NO_ENGINE_COUNT, status);
    check(confirmed == 0 && status == 0, $sformatf("deadline: CONFIRMED %0d, NO_ENGINE_COUNT %0d", confirmed, status));
  endtask

  // Front ends that start their rx clocks only after the resets have ended.
  // Each clock starts 0.3 to 1 us after the release, and its beats follow 300
  // to 600 ns later, 16 subchannels at the full rate for 2 us.
  localparam real LATE_CLOCK_NS [NUM_RADIOS] = '{300.0, 530.0, 760.0, 990.0};
  localparam real LATE_BEATS_NS [NUM_RADIOS] = '{600.0, 300.0, 450.0, 380.0};
  localparam real LATE_TRAFFIC_NS = 2000.0;

  task automatic late_front_end(input int radio);
    #(rst_end_ns + LATE_CLOCK_NS[radio] - $realtime);
    rx_clock_run(radio, 1'b1);
    #(LATE_BEATS_NS[radio]);
    `CCA_TB_STREAM(radio, clear_counts())
    `CCA_TB_STREAM(radio, generate_noise(16, 200))
    #(LATE_TRAFFIC_NS);
    `CCA_TB_STREAM(radio, stop())
  endtask

  task automatic test_rx_clock_late();
    real end_ns;
    fork
      u_rx_clk0.stop();
      u_rx_clk1.stop();
      u_rx_clk2.stop();
      u_rx_clk3.stop();
    join
    power_up();
    wait_running(1, 2000.0);
    switch_mode(1'b1, 1'b1);
    fork
      late_front_end(0);
      late_front_end(1);
      late_front_end(2);
      late_front_end(3);
    join_none

    // nothing counted or reported before a beat is sent
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      logic [31:0] values [9];
      string what;
      what = $sformatf("rx_clk%0d started %0.0f ns after the resets", radio, LATE_CLOCK_NS[radio]);
      if ($realtime < rst_end_ns + LATE_CLOCK_NS[radio] - 20.0) begin
        #(rst_end_ns + LATE_CLOCK_NS[radio] - 20.0 - $realtime);
      end
      read_counters(radio, values);
      for (int number = 0; number < 9; number++) begin
        check(values[number] == 0, $sformatf("%s: counter at 0x%02h reads %0d before any beat was sent", what,
                                             8 + 4 * number, values[number]));
      end
      check(mac_busy(radio) == 16'h0 && mac_valid(radio) == 1'b0 && mac_event_count(radio) == 0,
            $sformatf("%s: mac_busy%0d 0x%04h, mac_valid%0d %0d and %0d events before any beat was sent", what, radio,
                      mac_busy(radio), radio, mac_valid(radio), mac_event_count(radio)));
    end

    // every beat taken
    end_ns = rst_end_ns + LATE_CLOCK_NS[NUM_RADIOS - 1] + LATE_BEATS_NS[NUM_RADIOS - 1] + LATE_TRAFFIC_NS + 300.0;
    #(end_ns - $realtime);
    snap = '{default: '{default: 32'h0}};
    check_exact("rx clocks started after the resets", 16'hFFFF);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      check(mac_event_count(radio) == 0, $sformatf("rx clocks started after the resets: radio %0d gave %0d events", radio,
                                                   mac_event_count(radio)));
    end
  endtask

  // por_n pulses from E and from F, at the minimum length and longer and at
  // several phases of clk_eco. The monitor of the first cfg_clk_out rise
  // judges each restart.
  task automatic test_cfg_clock_start();
    power_up();
    for (int step = 0; step < 6; step++) begin
      string what;
      int starts;
      logic [31:0] data;
      what = $sformatf("por_n pulse %0d", step);
      if (step % 2 == 1) begin
        wait_running(1, 2000.0);
        switch_mode(1'b1, 1'b1);
      end
      @(posedge clk_eco);
      #(0.3 * step);
      starts = cfg_starts;
      por_n = 1'b0;
      #(100.0 + 10.0 * step);
      por_n = 1'b1;
      cfg_cycles(4);
      check(cfg_starts == starts + 1, $sformatf("%s: cfg_clk_out did not start again", what));
      read_register(REG_ID, data);
      check(data == ID_VALUE, $sformatf("%s: ID reads 0x%08h after the restart", what, data));
    end
  endtask

  // A CLOCK_MODE write that por_n meets is taken once the switch logic leaves
  // reset, on clk_eco and with clk_fast not yet seen running. A write of 0
  // answers OKAY and one of 1 SLVERR, once, and the bus is free afterwards.
  task automatic check_mode_answer(input string what, input bit to_fast, input logic [1:0] response,
                                   input logic [31:0] hold);
    logic [31:0] mode;
    logic [31:0] status;
    read_register(REG_CLOCK_MODE, mode);
    read_register(REG_CLOCK_STATUS, status);
    check(response == (to_fast ? 2'b10 : 2'b00) && mode[0] == 1'b0,
          $sformatf("%s: answered %0d with CLOCK_MODE %0d, expected %s with 0", what, response, mode[0],
                    to_fast ? "SLVERR" : "OKAY"));
    check(status[4] == to_fast && status[3] == 1'b0,
          $sformatf("%s: CLOCK_STATUS 0x%08h after the answer", what, status));
    check(!s_axi_bvalid, $sformatf("%s: a second write response", what));
    $display("%s: answered %0d, CLOCK_MODE reads %0d", what, response, mode[0]);
    u_axi.write_ok(REG_PD_HOLD, hold);
    expect_register(REG_PD_HOLD, 32'hFFFF_FFFF, hold, {what, ": PD_HOLD written after the answer"});
  endtask

  // Switches only when the source differs. An OKAY without a switch keeps
  // CLOCK_STATUS bit 4 from an earlier refusal, which switch_mode takes as an error.
  task automatic use_source(input bit fast);
    logic [31:0] mode;
    wait_running(1, 2000.0);
    read_register(REG_CLOCK_MODE, mode);
    if (mode[0] != fast) begin
      switch_mode(fast, 1'b1);
    end
  endtask

  task automatic wait_write_taken();
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk_out);
      address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
      data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
    end
  endtask

  task automatic test_clock_mode_por();
    power_up();

    // por_n falls 0 to 6 ns after the edge that takes the write's last beat
    u_axi.timeout_ns = 5000.0;
    for (int step = 0; step < 12; step++) begin
      string what;
      bit to_fast;
      real delay_ns;
      real low_ns;
      logic [1:0] response;
      to_fast = step % 2 == 0;
      delay_ns = 0.05 + 1.19 * (step / 2);
      low_ns = 100.0 + 10.0 * (step / 2);
      what = $sformatf("CLOCK_MODE write of %0d, por_n %0.2f ns after its last beat", to_fast, delay_ns);
      use_source(!to_fast);
      fork
        u_axi.write(REG_CLOCK_MODE, {31'd0, to_fast}, response);
        begin
          wait_write_taken();
          #(delay_ns);
          por_n = 1'b0;
          #(low_ns);
          por_n = 1'b1;
        end
      join
      // unanswered, so the bus stays blocked until cfg_rst_n
      if (response == 2'b11) begin
        break;
      end
      check_mode_answer(what, to_fast, response, 32'(40 + step));
    end
    u_axi.timeout_ns = 2000.0;

    // a write presented as por_n rises, taken at the first cfg_clk edges
    power_up();
    for (int step = 0; step < 6; step++) begin
      string what;
      bit to_fast;
      real low_ns;
      logic [1:0] response;
      to_fast = step % 2 == 1;
      low_ns = 100.0 + 25.0 * (step / 2);
      what = $sformatf("CLOCK_MODE write of %0d presented as a por_n of %0.0f ns ends", to_fast, low_ns);
      if (step >= 2) begin
        use_source(step >= 4);
      end
      por_n = 1'b0;
      #(low_ns);
      u_axi.present_now = 1'b1;
      por_n = 1'b1;
      u_axi.write(REG_CLOCK_MODE, {31'd0, to_fast}, response);
      u_axi.present_now = 1'b0;
      if (response == 2'b11) begin
        break;
      end
      check_mode_answer(what, to_fast, response, 32'(60 + step));
    end
  endtask


  // Helper servers. Verilator copies a task into every place that calls it, so
  // the long helpers run in processes of their own and callers post requests.
  bit clock_go = 1'b0;
  bit clock_done = 1'b0;
  int clock_command;
  bit clock_flag [2];
  real clock_value;
  string clock_text;

  initial begin
    forever begin
      wait (clock_go);
      case (clock_command)
        0: switch_mode_body(clock_flag[0], clock_flag[1]);
        1: check_period_body(clock_value, clock_text);
        default: wait_running_body(int'(clock_flag[0]) + 1, clock_value);
      endcase
      clock_done = 1'b1;
      wait (!clock_go);
      clock_done = 1'b0;
    end
  end

  task automatic clock_request(input int command);
    clock_command = command;
    clock_go = 1'b1;
    wait (clock_done);
    clock_go = 1'b0;
    wait (!clock_done);
  endtask

  task automatic switch_mode(input bit to_fast, input bit expect_ok);
    clock_flag[0] = to_fast;
    clock_flag[1] = expect_ok;
    clock_request(0);
  endtask

  task automatic check_period(input real expected_ns, input string what);
    clock_value = expected_ns;
    clock_text = what;
    clock_request(1);
  endtask

  // status bit 1 (clk_fast) or 2 (clk_eco)
  task automatic wait_running(input int status_bit, input real timeout_ns);
    clock_flag[0] = status_bit == 2;
    clock_value = timeout_ns;
    clock_request(2);
  endtask

  bit counters_go = 1'b0;
  bit counters_done = 1'b0;
  int counters_radio;
  logic [31:0] counters_values [9];

  initial begin
    forever begin
      wait (counters_go);
      read_counters_body(counters_radio, counters_values);
      counters_done = 1'b1;
      wait (!counters_go);
      counters_done = 1'b0;
    end
  end

  task automatic read_counters(input int radio, output logic [31:0] values [9]);
    counters_radio = radio;
    counters_go = 1'b1;
    wait (counters_done);
    values = counters_values;
    counters_go = 1'b0;
    wait (!counters_done);
  endtask

  bit delta_go = 1'b0;
  bit delta_done = 1'b0;
  string delta_text;
  int delta_radio;
  longint delta_numbers [4];
  bit delta_overflow;

  initial begin
    forever begin
      wait (delta_go);
      check_delta_body(delta_text, delta_radio, delta_numbers[0], delta_numbers[1], delta_numbers[2], delta_numbers[3],
                       delta_overflow);
      delta_done = 1'b1;
      wait (!delta_go);
      delta_done = 1'b0;
    end
  end

  task automatic check_delta(input string what, input int radio, input longint samples_low, input longint samples_high,
                             input longint lost, input longint again, input bit overflow_allowed);
    delta_text = what;
    delta_radio = radio;
    delta_numbers = '{samples_low, samples_high, lost, again};
    delta_overflow = overflow_allowed;
    delta_go = 1'b1;
    wait (delta_done);
    delta_go = 1'b0;
    wait (!delta_done);
  endtask

  bit poll_go = 1'b0;
  bit poll_done = 1'b0;
  int poll_command;
  logic [11:0] poll_address;
  logic [31:0] poll_words [2];
  real poll_timeout;
  string poll_text;
  int poll_numbers [3];
  logic [1:0] poll_kinds [2];

  initial begin
    forever begin
      wait (poll_go);
      case (poll_command)
        0: poll_at_least_body(poll_address, poll_words[0], poll_words[1], poll_timeout, poll_text);
        1: poll_equal_body(poll_address, poll_words[0], poll_words[1], poll_timeout, poll_text);
        default: expect_event_body(poll_numbers[0], poll_numbers[1], poll_kinds[0], poll_kinds[1], poll_numbers[2],
                                   poll_timeout, poll_text);
      endcase
      poll_done = 1'b1;
      wait (!poll_go);
      poll_done = 1'b0;
    end
  end

  task automatic poll_request(input int command);
    poll_command = command;
    poll_go = 1'b1;
    wait (poll_done);
    poll_go = 1'b0;
    wait (!poll_done);
  endtask

  task automatic poll_at_least(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] least,
                               input real timeout_ns, input string what);
    poll_address = address;
    poll_words = '{mask, least};
    poll_timeout = timeout_ns;
    poll_text = what;
    poll_request(0);
  endtask

  task automatic poll_equal(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input real timeout_ns, input string what);
    poll_address = address;
    poll_words = '{mask, value};
    poll_timeout = timeout_ns;
    poll_text = what;
    poll_request(1);
  endtask

  task automatic expect_event(input int radio, input int count_before, input logic [1:0] kind_a, input logic [1:0] kind_b,
                              input int primary, input real timeout_ns, input string what);
    poll_numbers = '{radio, count_before, primary};
    poll_kinds = '{kind_a, kind_b};
    poll_timeout = timeout_ns;
    poll_text = what;
    poll_request(2);
  endtask

  bit case_go = 1'b0;
  bit case_done = 1'b0;
  string case_name;
  bit case_measure;
  bit case_partition;

  initial begin
    forever begin
      wait (case_go);
      run_case_body(case_name, case_measure, case_partition);
      case_done = 1'b1;
      wait (!case_go);
      case_done = 1'b0;
    end
  end

  task automatic run_case(input string name, input bit measure_rate, input bit partition_only = 1'b0);
    case_name = name;
    case_measure = measure_rate;
    case_partition = partition_only;
    case_go = 1'b1;
    wait (case_done);
    case_go = 1'b0;
    wait (!case_done);
  endtask

  // Verdict
  task automatic finish_run();
    int total;
    total = errors + u_axi.errors + u_mac0.errors + u_mac1.errors + u_mac2.errors + u_mac3.errors + u_core_phase.errors
            + u_cfg_phase.errors;
    $display("test %s: %0d errors, shortest core_clk_out phase %0.3f ns, at %0.1f ns", test_name, total,
             u_core_phase.shortest_ns, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // Watchdog, a process of its own so that no disable fork of a test can end it
  bit watchdog_armed = 1'b0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Run time allowed for each test
  function automatic real watchdog_for(input string name);
    case (name)
      "workload": return 45000.0;
      "cfo": return 160000.0;
      "energy": return 160000.0;
      "engine_release": return 150000.0;
      "resets": return 45000.0;
      "reset_sweep", "clock_detect": return 30000.0;
      "switch": return 40000.0;
      "r1": return 120000.0;
      "hover", "slow_eco", "dispatch", "floor": return 30000.0;
      "join", "deadline", "overflow_reset": return 50000.0;
      "round": return 100000.0;
      "decode": return 130000.0;
      "rx_clock_late", "cfg_clock_start": return 20000.0;
      "clock_mode_por": return 40000.0;
      "silence_preamble", "puncture": return 45000.0;
      default: return 80000.0;
    endcase
  endfunction

  // A run plays +test and then, each after a fresh power-up, the tests that
  // +then lists, separated by commas.
  initial begin
    real period;
    string names [$];
    string then_name;
    if ($value$plusargs("period_ns=%f", period)) begin
      u_clk_fast.set_period(period);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    u_axi.check_latency = 1'b1;
    names.push_back(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      int from;
      from = 0;
      for (int index = 0; index <= then_name.len(); index++) begin
        if (index == then_name.len() || then_name[index] == ",") begin
          names.push_back(then_name.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    watchdog_ns = 0.0;
    foreach (names[number]) begin
      watchdog_ns += watchdog_for(names[number]);
    end
    watchdog_armed = 1'b1;
    foreach (names[number]) begin
      test_name = names[number];
      case (test_name)
        "workload": test_workload();
        "mode_e": test_cases("mode_e", "cfo_pair");
        "energy": begin
          test_cases("energy", "silence");
          test_cases("energy_stop", "");
          test_cases("dc_level", "zero_corr");
          test_energy_all();
        end
        "switch": test_switch();
        "clock_detect": test_clock_detect();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "r1": begin
          test_cases("r1", "");
          test_cases("group_16", "group_255");
        end
        "counters": test_counters();
        "power_start": test_cases("power_start", "");
        "cfo": begin
          test_cases("cfo_p40", "cfo_m40");
          test_cases("confirm", "cfo_p80");
        end
        "engine_release": test_engine_release();
        "hover": test_engine_case("engine_hover", 1'b1);
        "decode": test_engine_case("engine_decode", 1'b0);
        "round": test_engine_case("engine_round", 1'b0);
        "join": begin
          test_engine_case("engine_join", 1'b0);
          test_engine_case("engine_join_window", 1'b0);
        end
        "dispatch": test_engine_case("engine_join_dispatch", 1'b0);
        "floor": test_cases("power_floor", "");
        "slow_eco": test_slow_eco();
        "overflow_reset": test_overflow_reset();
        "deadline": test_deadline();
        "rx_clock_late": test_rx_clock_late();
        "cfg_clock_start": test_cfg_clock_start();
        "clock_mode_por": test_clock_mode_por();
        "silence_preamble": begin
          streams_stop();
          test_cases("silence_preamble", "");
        end
        "puncture": begin
          streams_stop();
          test_cases("puncture", "");
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = names[0];
    for (int number = 1; number < names.size(); number++) begin
      test_name = {test_name, " then ", names[number]};
    end
    finish_run();
  end

endmodule
