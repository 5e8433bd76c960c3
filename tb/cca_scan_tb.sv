// Scan shift through every chain of a netlist, the top's with SCAN_TOP defined
`timescale 1ns/1ps

module cca_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The PLL and sample clocks are held low and every reset is held, as on the tester.
`ifdef SCAN_TOP
  cca_top dut (
    .clk_fast(1'b0),
    .clk_eco(1'b0),
    .por_n(1'b0),
    .rst_n(1'b0),
    .cfg_rst_n(1'b0),
    .core_clk_out(),
    .cfg_clk_out(),
    .rx_clk0(1'b0),
    .rx_clk1(1'b0),
    .rx_clk2(1'b0),
    .rx_clk3(1'b0),
    .rx_rst_n0(1'b0),
    .rx_rst_n1(1'b0),
    .rx_rst_n2(1'b0),
    .rx_rst_n3(1'b0),
    .rx_valid0(1'b0),
    .rx_valid1(1'b0),
    .rx_valid2(1'b0),
    .rx_valid3(1'b0),
    .rx_data0(64'd0),
    .rx_data1(64'd0),
    .rx_data2(64'd0),
    .rx_data3(64'd0),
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
    .mac_ready0(1'b0),
    .mac_ready1(1'b0),
    .mac_ready2(1'b0),
    .mac_ready3(1'b0),
    .s_axi_awaddr(12'd0),
    .s_axi_araddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_rdata(),
    .s_axi_wstrb(4'd0),
    .s_axi_bresp(),
    .s_axi_rresp(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cca_radio dut (
    .core_clk(scan_clk),
    .rx_clk(1'b0),
    .core_rst_n(1'b0),
    .rx_rst_n(1'b0),
    .rx_valid(1'b0),
    .rx_data(64'd0),
    .hist_req(),
    .hist_we(),
    .hist_addr(),
    .hist_wdata(),
    .hist_rdata(64'd0),
    .cfg_enable(1'b0),
    .cfg_sub_mask(16'd0),
    .cfg_pd_threshold(8'd0),
    .cfg_pd_dwell(8'd0),
    .cfg_pd_min_power(21'd0),
    .cfg_ed_threshold(23'd0),
    .det_valid(),
    .det_sub(),
    .det_count(),
    .det_corr_re(),
    .det_corr_im(),
    .det_ed(),
    .det_clear(),
    .stat_samples(),
    .stat_lost(),
    .stat_repeat(),
    .stat_overflow(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain table from the netlist trace: index, flops, inversion parity
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    string table_file;
    int file;
    int index;
    int flops;
    int parity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains= table");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", table_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, parity) == 3) begin
      length[index] = flops;
      invert[index] = parity[0];
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
  end

  // Each chain gets its own LFSR stream. The longest chain gives back 256 bits,
  // each of which has passed through every flop of that chain.
  localparam int MAX_CYCLES = 8192;
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int failures = 0;

  function automatic int lag_of(int chain, int cycles);
    bit aligned;
    for (int lag = 1; lag < cycles; lag++) begin
      aligned = 1'b1;
      for (int cycle = lag - 1; cycle < cycles && aligned; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle + 1 - lag] ^ invert[chain])) begin
          aligned = 1'b0;
        end
      end
      if (aligned) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int cycles;
    int lag;
    string lag_text;
    #1;
    cycles = longest + 256;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL longest chain %0d flops, outside 1 to %0d", longest, MAX_CYCLES - 256);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (length[chain] > 0 && cycle + 1 >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknowns[chain]++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      #(PERIOD_NS * 0.1) scan_clk = 1'b0;
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failures++;
        $display("SCAN FAIL chain %0d has no length", chain);
      end else if (mismatches[chain] > 0) begin
        failures++;
        lag = lag_of(chain, cycles);
        lag_text = "the stream comes back at no shift";
        if (lag > 0) begin
          lag_text = $sformatf("the stream comes back after %0d shifts", lag);
        end
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first after shift %0d, %0s",
                 chain, length[chain], mismatches[chain], compared[chain], unknowns[chain], first_bad[chain] + 1,
                 lag_text);
      end else begin
        $display("chain %0d: %0d flops, %0s, %0d bits back after exactly %0d shifts", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain], length[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains wrong", failures);
    end
    $finish;
  end

endmodule
