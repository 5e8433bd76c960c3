// Mode switches under traffic on RTL or netlist, with rst_n and cfg_rst_n alone: phases, completion and sample counts

`ifndef PROBE_MUX
`define PROBE_MUX dut.u_clock_ctrl.u_clock_mux.clk_out
`endif
`ifndef PROBE_CORE
`define PROBE_CORE dut.core_clk
`endif
`ifndef PROBE_CFG
`define PROBE_CFG dut.cfg_clk
`endif

module cca_switch_netlist_tb;

  import cca_pkg::*;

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

  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;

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
    .rx_rst_n0(rx_rst_n),
    .rx_rst_n1(rx_rst_n),
    .rx_rst_n2(rx_rst_n),
    .rx_rst_n3(rx_rst_n),
    .rx_valid0(rx_valid0),
    .rx_valid1(rx_valid1),
    .rx_valid2(rx_valid2),
    .rx_valid3(rx_valid3),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_data2(rx_data2),
    .rx_data3(rx_data3),
    .mac_busy0(),
    .mac_busy1(),
    .mac_busy2(),
    .mac_busy3(),
    .mac_event0(),
    .mac_event1(),
    .mac_event2(),
    .mac_event3(),
    .mac_valid0(),
    .mac_valid1(),
    .mac_valid2(),
    .mac_valid3(),
    .mac_ready0(1'b1),
    .mac_ready1(1'b1),
    .mac_ready2(1'b1),
    .mac_ready3(1'b1),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  cca_tb_axi u_axi (
    .clk(cfg_clk_out),
    .awaddr(awaddr),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wvalid(wvalid),
    .wready(wready),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .araddr(araddr),
    .arvalid(arvalid),
    .arready(arready),
    .rdata(rdata),
    .rresp(rresp),
    .rvalid(rvalid),
    .rready(rready)
  );

  cca_tb_stream #(.RADIO(0)) u_stream0 (.clk(rx_clk0), .valid(rx_valid0), .data(rx_data0));
  cca_tb_stream #(.RADIO(1)) u_stream1 (.clk(rx_clk1), .valid(rx_valid1), .data(rx_data1));
  cca_tb_stream #(.RADIO(2)) u_stream2 (.clk(rx_clk2), .valid(rx_valid2), .data(rx_data2));
  cca_tb_stream #(.RADIO(3)) u_stream3 (.clk(rx_clk3), .valid(rx_valid3), .data(rx_data3));

  // SDF, when the script gives one
  bit with_delays = 1'b0;

  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      with_delays = 1'b1;
      $display("SDF %s annotated", sdf_file);
    end
  end

  // phases inside the design and at the forwarded clocks
  logic mux_out;
  logic core_clk;
  logic cfg_clk;
  assign mux_out = `PROBE_MUX ;
  assign core_clk = `PROBE_CORE ;
  assign cfg_clk = `PROBE_CFG ;

  // The monitors only record, and the phases are judged at the end. With
  // delays every phase of a running 1,120 MHz clock is already short of 446 ps
  // on one side by its duty distortion, so there a switch may shorten no phase
  // of a probe by more than 1.5 ps below that probe's shortest phase in steady F.
  cca_tb_phase #(.NAME("mux output"), .MIN_PHASE_NS(0.0)) u_mux_phase (.clk(mux_out));
  cca_tb_phase #(.NAME("core_clk"), .MIN_PHASE_NS(0.0)) u_core_phase (.clk(core_clk));
  cca_tb_phase #(.NAME("cfg_clk"), .MIN_PHASE_NS(0.0)) u_cfg_phase (.clk(cfg_clk));
  cca_tb_phase #(.NAME("core_clk_out"), .MIN_PHASE_NS(0.0)) u_out_phase (.clk(core_clk_out));

  real steady_ns [4];

  task automatic steady_phases(input real window_ns);
    real before_ns [4];
    before_ns = '{u_mux_phase.shortest_ns, u_core_phase.shortest_ns, u_cfg_phase.shortest_ns, u_out_phase.shortest_ns};
    u_mux_phase.shortest_ns = 1.0e9;
    u_core_phase.shortest_ns = 1.0e9;
    u_cfg_phase.shortest_ns = 1.0e9;
    u_out_phase.shortest_ns = 1.0e9;
    #(window_ns);
    steady_ns = '{u_mux_phase.shortest_ns, u_core_phase.shortest_ns, u_cfg_phase.shortest_ns, u_out_phase.shortest_ns};
    if (before_ns[0] < u_mux_phase.shortest_ns) u_mux_phase.shortest_ns = before_ns[0];
    if (before_ns[1] < u_core_phase.shortest_ns) u_core_phase.shortest_ns = before_ns[1];
    if (before_ns[2] < u_cfg_phase.shortest_ns) u_cfg_phase.shortest_ns = before_ns[2];
    if (before_ns[3] < u_out_phase.shortest_ns) u_out_phase.shortest_ns = before_ns[3];
  endtask

  task automatic judge_phase(input string name, input longint rises, input real shortest_ns, input real steady);
    real limit_ns;
    limit_ns = 0.4455;
    if (with_delays && steady - 0.0015 < limit_ns) begin
      limit_ns = steady - 0.0015;
    end
    $display("%s: %0d rising edges, shortest phase %0.3f ns, %0.3f ns in steady F, limit %0.4f ns", name, rises,
             shortest_ns, steady, limit_ns);
    if (shortest_ns < limit_ns) begin
      fail($sformatf("%s phase of %0.3f ns, under %0.4f ns", name, shortest_ns, limit_ns));
    end
  endtask

  int failures = 0;
  int switches = 0;
  real completion_worst_ns = 0.0;
  int steps = 8;
  int lose_radio = -1;
  real lose_at_ns = 0.0;

  task automatic fail(input string what);
    failures++;
    $display("SWITCH FAIL %s at %0.3f ns", what, $realtime);
  endtask

  function automatic logic [11:0] radio_reg(input int radio, input logic [5:0] offset);
    return REG_RADIO_BASE + 12'(radio * RADIO_STRIDE) + 12'(offset);
  endfunction

  // Streams
  task automatic streams_noise();
    u_stream0.clear_counts();
    u_stream1.clear_counts();
    u_stream2.clear_counts();
    u_stream3.clear_counts();
    u_stream0.generate_noise(8, 200);
    u_stream1.generate_noise(8, 200);
    u_stream2.generate_noise(8, 200);
    u_stream3.generate_noise(8, 200);
  endtask

  task automatic streams_stop();
    u_stream0.stop();
    u_stream1.stop();
    u_stream2.stop();
    u_stream3.stop();
    #(300.0);
  endtask

  function automatic longint beats_sent(input int radio);
    case (radio)
      0: return u_stream0.beats_sent;
      1: return u_stream1.beats_sent;
      2: return u_stream2.beats_sent;
      default: return u_stream3.beats_sent;
    endcase
  endfunction

  // A lost beat for the bad case: the stream skips one beat, so the design sees a sequence gap
  initial begin
    if ($value$plusargs("lose_radio=%d", lose_radio) && $value$plusargs("lose_at_ns=%f", lose_at_ns)) begin
      #(lose_at_ns);
      $display("losing one beat of radio %0d at %0.1f ns", lose_radio, $realtime);
      case (lose_radio)
        0: u_stream0.skip_beats = 1;
        1: u_stream1.skip_beats = 1;
        2: u_stream2.skip_beats = 1;
        default: u_stream3.skip_beats = 1;
      endcase
    end
  end

  // SAMPLES, LOST, REPEAT and OVERFLOW of each radio, at the last check and now
  logic [31:0] counters [NUM_RADIOS][4];
  logic [31:0] counters_now [NUM_RADIOS][4];
  longint samples_low [NUM_RADIOS];
  longint samples_high [NUM_RADIOS];

  task automatic read_counters();
    logic [31:0] value;
    logic [1:0] response;
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      for (int number = 0; number < 4; number++) begin
        u_axi.read(radio_reg(radio, 6'(RREG_SAMPLES + 4 * number)), value, response);
        counters_now[radio][number] = value;
      end
    end
  endtask

  // Samples taken since the last check must lie within the beats sent (two a
  // beat), and no sample may be lost, repeated or dropped at the FIFO.
  task automatic check_samples(input string what, input bit from_zero);
    read_counters();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      longint delta [4];
      for (int number = 0; number < 4; number++) begin
        delta[number] = longint'(counters_now[radio][number]) - (from_zero ? 0 : longint'(counters[radio][number]));
        counters[radio][number] = counters_now[radio][number];
      end
      $display("samples %s: radio %0d SAMPLES +%0d (%0d to %0d sent), LOST +%0d, REPEAT +%0d, OVERFLOW +%0d", what, radio,
               delta[0], 2 * samples_low[radio], 2 * samples_high[radio], delta[1], delta[2], delta[3]);
      if (delta[0] < 2 * samples_low[radio] || delta[0] > 2 * samples_high[radio]) begin
        fail($sformatf("%s: radio %0d took %0d samples, expected %0d to %0d", what, radio, delta[0],
                       2 * samples_low[radio], 2 * samples_high[radio]));
      end
      if (delta[1] != 0 || delta[2] != 0 || delta[3] != 0) begin
        fail($sformatf("%s: radio %0d lost %0d, repeated %0d, overflowed %0d", what, radio, delta[1], delta[2],
                       delta[3]));
      end
    end
    $fflush();
  endtask

  task automatic exact_samples(input string what);
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      samples_low[radio] = beats_sent(radio);
      samples_high[radio] = beats_sent(radio);
    end
    check_samples(what, 1'b0);
  endtask

  // One write of CLOCK_MODE: OKAY, a response within 100 ns of the accepted
  // write, and the new period at core_clk_out after it
  task automatic switch_mode(input bit to_fast);
    logic [1:0] response;
    logic [31:0] status;
    real completion_ns;
    real period_ns;
    real expected_ns;
    if (to_fast) begin
      // the clk_fast detector needs a window after a restart
      for (int poll = 0; poll < 100; poll++) begin
        u_axi.read(REG_CLOCK_STATUS, status, response);
        if (status[1]) begin
          break;
        end
      end
    end
    u_axi.write(REG_CLOCK_MODE, {31'd0, to_fast}, response);
    completion_ns = u_axi.write_response_ns - u_axi.write_accept_ns;
    u_out_phase.measure(16, 200.0, period_ns);
    switches++;
    if (completion_ns > completion_worst_ns) begin
      completion_worst_ns = completion_ns;
    end
    $display("switch %0d to %s answered %0d after %0.1f ns (%0.1f ns from the request) at %0.1f ns, core_clk_out %0.4f ns",
             switches, to_fast ? "F" : "E", response, completion_ns, u_axi.write_response_ns - u_axi.write_issue_ns,
             $realtime, period_ns);
    $fflush();
    expected_ns = to_fast ? 0.893 : 1.786;
    if (response != 2'b00) begin
      fail($sformatf("switch to %s answered %0d", to_fast ? "F" : "E", response));
    end
    if (completion_ns > 100.0) begin
      fail($sformatf("switch to %s took %0.1f ns, over 100 ns", to_fast ? "F" : "E", completion_ns));
    end
    if (period_ns < 0.99 * expected_ns || period_ns > 1.01 * expected_ns) begin
      fail($sformatf("core_clk_out period %0.4f ns after the switch to %s, expected %0.3f ns", period_ns,
                     to_fast ? "F" : "E", expected_ns));
    end
  endtask

  // rst_n or cfg_rst_n alone for 64 ns under traffic, then a switch to the
  // other source. The source must survive the reset. rst_n clears the counters
  // and may drop the beats of the first 16 rx_clk cycles after it ends.
  task automatic reset_then_switch(input string name, input real offset_ns);
    logic [31:0] mode_before;
    logic [31:0] mode_after;
    logic [1:0] response;
    longint at_release [NUM_RADIOS];
    string what;
    u_axi.read(REG_CLOCK_MODE, mode_before, response);
    what = $sformatf("%s alone in %s and a switch", name, mode_before[0] ? "F" : "E");
    streams_noise();
    #(200.0);
    @(posedge core_clk_out);
    #(offset_ns);
    if (name == "rst_n") begin
      rst_n = 1'b0;
      #(64.0);
      rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      #(64.0);
      cfg_rst_n = 1'b1;
    end
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      at_release[radio] = beats_sent(radio);
    end
    u_axi.read(REG_CLOCK_MODE, mode_after, response);
    $display("%s alone at +%0.3f ns: CLOCK_MODE %0d before, %0d after", name, offset_ns, mode_before[0], mode_after[0]);
    if (mode_after[0] != mode_before[0]) begin
      fail($sformatf("%s alone changed the clock source", name));
    end
    switch_mode(!mode_before[0]);
    #(200.0);
    streams_stop();
    if (name == "rst_n") begin
      for (int radio = 0; radio < NUM_RADIOS; radio++) begin
        samples_low[radio] = beats_sent(radio) - at_release[radio] - 16;
        samples_high[radio] = beats_sent(radio) - at_release[radio];
      end
      check_samples(what, 1'b1);
    end else begin
      exact_samples(what);
    end
  endtask

  initial begin
    void'($value$plusargs("steps=%d", steps));
    #(120.0);
    por_n = 1'b1;
    #(220.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(100.0);
    read_counters();
    for (int radio = 0; radio < NUM_RADIOS; radio++) begin
      for (int number = 0; number < 4; number++) begin
        counters[radio][number] = counters_now[radio][number];
      end
    end
    streams_noise();

    // switches both ways under traffic at stepped phases between the two PLL clocks
    for (int step = 0; step < steps; step++) begin
      switch_mode(1'b1);
      if (step == 0) begin
        steady_phases(150.0);
      end else begin
        #(150.0);
      end
      switch_mode(1'b0);
      #(150.0);
      u_clk_eco.shift(0.893 / steps);
    end
    switch_mode(1'b1);
    #(100.0);
    streams_stop();
    exact_samples("switches under traffic");

    // resets alone, each followed by a switch
    reset_then_switch("cfg_rst_n", 0.45);
    reset_then_switch("cfg_rst_n", 0.85);
    reset_then_switch("rst_n", 0.25);
    reset_then_switch("rst_n", 0.65);

    judge_phase("mux output", u_mux_phase.rises, u_mux_phase.shortest_ns, steady_ns[0]);
    judge_phase("core_clk", u_core_phase.rises, u_core_phase.shortest_ns, steady_ns[1]);
    judge_phase("cfg_clk", u_cfg_phase.rises, u_cfg_phase.shortest_ns, steady_ns[2]);
    judge_phase("core_clk_out", u_out_phase.rises, u_out_phase.shortest_ns, steady_ns[3]);
    $display("%0d switches, worst completion %0.1f ns", switches, completion_worst_ns);
    failures += u_axi.errors;
    if (u_mux_phase.rises < 1000 || u_core_phase.rises < 1000 || u_cfg_phase.rises < 500) begin
      fail($sformatf("a probe hardly toggled: %0d, %0d and %0d rising edges", u_mux_phase.rises, u_core_phase.rises,
                     u_cfg_phase.rises));
    end
    if (failures == 0) begin
      $display("SWITCH CHECK PASS");
    end else begin
      $display("SWITCH CHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(30000.0);
    $display("SWITCH FAIL watchdog at %0.1f ns", $realtime);
    $display("SWITCH CHECK FAIL: watchdog");
    $finish;
  end

endmodule
