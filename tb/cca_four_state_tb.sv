// Four-state run of the top from power-up: resets at their minimum lengths, then idle ports
`timescale 1ns/1ps

module cca_four_state_tb;

  // clocks at their mode F rates, in unrelated phases
  logic clk_fast = 1'b0;
  logic clk_eco = 1'b0;
  logic [3:0] rx_clk = '0;

  initial begin
    #0.05;
    forever #(0.893 / 2) clk_fast = ~clk_fast;
  end

  initial begin
    #0.31;
    forever #(1.786 / 2) clk_eco = ~clk_eco;
  end

  for (genvar radio = 0; radio < 4; radio++) begin : g_rx_clock
    initial begin
      #(0.2 + 0.77 * radio);
      forever #(3.125 / 2) rx_clk[radio] = ~rx_clk[radio];
    end
  end

  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  logic core_clk_out;
  logic cfg_clk_out;
  logic [15:0] mac_busy [4];
  logic [47:0] mac_event [4];
  logic [3:0] mac_valid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [19:0] scan_out;

  // Idle ports: no beats, no AXI4-Lite request, every response taken at once.
  cca_top dut (
    .clk_fast(clk_fast),
    .clk_eco(clk_eco),
    .por_n(por_n),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_clk_out(core_clk_out),
    .cfg_clk_out(cfg_clk_out),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_valid0(1'b0),
    .rx_valid1(1'b0),
    .rx_valid2(1'b0),
    .rx_valid3(1'b0),
    .rx_data0(64'd0),
    .rx_data1(64'd0),
    .rx_data2(64'd0),
    .rx_data3(64'd0),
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
    .mac_ready0(1'b1),
    .mac_ready1(1'b1),
    .mac_ready2(1'b1),
    .mac_ready3(1'b1),
    .s_axi_awaddr(12'd0),
    .s_axi_araddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_wdata(32'd0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_wstrb(4'd0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_rresp(s_axi_rresp),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // control outputs, by name
  localparam int CONTROLS = 23;
  string control_name [CONTROLS];
  logic [15:0] control_value [CONTROLS];
  real first_unknown [CONTROLS];
  int unknown_samples [CONTROLS];

  initial begin
    control_name[0] = "core_clk_out";
    control_name[1] = "cfg_clk_out";
    for (int radio = 0; radio < 4; radio++) begin
      control_name[2 + radio] = $sformatf("mac_busy%0d", radio);
      control_name[6 + radio] = $sformatf("mac_valid%0d", radio);
    end
    control_name[10] = "s_axi_awready";
    control_name[11] = "s_axi_wready";
    control_name[12] = "s_axi_bvalid";
    control_name[13] = "s_axi_bresp";
    control_name[14] = "s_axi_arready";
    control_name[15] = "s_axi_rvalid";
    control_name[16] = "s_axi_rresp";
    for (int radio = 0; radio < 4; radio++) begin
      control_name[17 + radio] = $sformatf("mac_event%0d", radio);
    end
    control_name[21] = "s_axi_rdata";
    control_name[22] = "scan_out";
  end

  // Outputs 17 to 22 carry data. They are reported but do not fail the run.
  localparam int DATA_FIRST = 17;

  always_comb begin
    control_value[0] = {15'd0, core_clk_out};
    control_value[1] = {15'd0, cfg_clk_out};
    for (int radio = 0; radio < 4; radio++) begin
      control_value[2 + radio] = mac_busy[radio];
      control_value[6 + radio] = {15'd0, mac_valid[radio]};
    end
    control_value[10] = {15'd0, s_axi_awready};
    control_value[11] = {15'd0, s_axi_wready};
    control_value[12] = {15'd0, s_axi_bvalid};
    control_value[13] = {14'd0, s_axi_bresp};
    control_value[14] = {15'd0, s_axi_arready};
    control_value[15] = {15'd0, s_axi_rvalid};
    control_value[16] = {14'd0, s_axi_rresp};
    for (int radio = 0; radio < 4; radio++) begin
      control_value[17 + radio] = {15'd0, ^mac_event[radio]};
    end
    control_value[21] = {15'd0, ^s_axi_rdata};
    control_value[22] = {15'd0, ^scan_out};
  end

  // Every output is sampled each 50 ps from the end of the reset sequence on,
  // finer than any clock phase, so no unknown value that lasts into a
  // phase can pass.
  bit checking = 1'b0;
  int samples = 0;
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk_out) begin
    if (checking) begin
      core_edges++;
    end
  end

  always @(posedge cfg_clk_out) begin
    if (checking) begin
      cfg_edges++;
    end
  end

  initial begin
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      first_unknown[output_index] = 0;
      unknown_samples[output_index] = 0;
    end
    wait (checking);
    forever begin
      samples++;
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        if ($isunknown(control_value[output_index])) begin
          if (unknown_samples[output_index] == 0) begin
            first_unknown[output_index] = $realtime;
          end
          unknown_samples[output_index]++;
        end
      end
      #0.05;
    end
  end

  task automatic pulse_reset(input string name, input int radio);
    $display("%s alone for 64 ns at %0.1f ns", name, $realtime);
    if (name == "rst_n") begin
      rst_n = 1'b0;
    end else if (name == "cfg_rst_n") begin
      cfg_rst_n = 1'b0;
    end else begin
      rx_rst_n[radio] = 1'b0;
    end
    #64.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
    #300.0;
  endtask

  // power-up: por_n low for 100 ns, the other resets released 200 ns later
  initial begin
    int failures;
    #100.0;
    por_n = 1'b1;
    #200.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
    checking = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    // idle, then each reset alone
    #1000.0;
    pulse_reset("rst_n", 0);
    pulse_reset("cfg_rst_n", 0);
    for (int radio = 0; radio < 4; radio++) begin
      pulse_reset($sformatf("rx_rst_n%0d", radio), radio);
    end

    failures = 0;
    $display("%0d samples, %0d core_clk_out and %0d cfg_clk_out rising edges after reset", samples, core_edges,
             cfg_edges);
    if (core_edges < 300 || cfg_edges < 150) begin
      failures++;
      $display("FOUR STATE FAIL the forwarded clocks hardly ran");
    end
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      if (unknown_samples[output_index] == 0) begin
        $display("%-14s known throughout", control_name[output_index]);
      end else if (output_index >= DATA_FIRST) begin
        $display("%-14s data, unknown in %0d samples from %0.2f ns", control_name[output_index], unknown_samples[output_index],
                 first_unknown[output_index]);
      end else begin
        failures++;
        $display("FOUR STATE FAIL %s unknown in %0d samples, first at %0.2f ns", control_name[output_index],
                 unknown_samples[output_index], first_unknown[output_index]);
      end
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d outputs", failures);
    end
    $finish;
  end

endmodule
