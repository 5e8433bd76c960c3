// AXI4-Lite slave on cfg_clk with the configuration registers, and the
// core_clk counters that it reads. The slave takes one write and one read at
// a time, on independent channels. A write to CLOCK_MODE is answered only when
// the clock control has finished with it. Read data is taken on the core_clk
// edge after the address and returned one cfg_clk cycle after it; core_clk
// sources are read as synchronous paths, because every cfg_clk edge is also a
// core_clk edge. Counters are read with their pending carry, which is added
// to the high half between the snapshot and rdata.
module cca_axi_regs #(
  parameter int NUM_ENGINES = 2
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_cfg_high,

  // AXI4-Lite
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  // clock control
  output logic             mode_request,
  output logic             mode_write_fast,
  input  logic             mode_done,
  input  logic             mode_error,
  input  logic             source_fast,
  input  logic             fast_running,
  input  logic             eco_running,
  input  logic             switching,
  input  logic             refused,

  // configuration, cfg_clk
  output logic             cfg_enable,
  output logic [7:0]       cfg_pd_threshold,
  output logic [7:0]       cfg_pd_dwell,
  output logic [20:0]      cfg_pd_min_power,
  output logic [22:0]      cfg_ed_threshold,
  output logic [15:0]      cfg_pd_hold,
  output logic [15:0]      cfg_job_deadline,
  output logic [7:0]       cfg_group_window,
  output logic [3:0][15:0] cfg_sub_mask,

  // core_clk sources
  input  logic [3:0][1:0]  stat_samples,
  input  logic [3:0][12:0] stat_lost,
  input  logic [3:0]       stat_repeat,
  input  logic [3:0]       stat_overflow,
  input  logic [3:0]       det_valid,
  input  logic [3:0][15:0] det_ed,
  input  logic [3:0]       event_confirmed,
  input  logic [3:0]       event_unconfirmed,
  input  logic [3:0]       event_dropped,
  input  logic             no_engine_event,
  input  logic [15:0]      decode_cycles,
  input  logic [2:0]       engine_busy,
  input  logic [3:0][15:0] mac_busy
);

  // Local reset stages. The synchronizers assert at once, so each reset
  // passes a register here and every flop of the unit enters reset on one
  // edge. The core reset also reaches several thousand flops, and a register
  // in each unit lets its tree span two cycles.
  logic core_unit_rst_n;
  logic cfg_unit_rst_n;

  always_ff @(posedge core_clk) begin
    core_unit_rst_n <= core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_unit_rst_n <= cfg_rst_n;
  end

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write channel
  logic        aw_have;
  logic        w_have;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic        write_full;
  logic        write_busy;
  logic        write_wait;
  logic        aw_take;
  logic        w_take;
  logic        b_take;
  logic        write_go;
  logic        write_apply;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign b_take = s_axi_bvalid && s_axi_bready;
  assign write_go = aw_have && w_have && !write_busy;
  assign write_apply = write_go && write_full;

  // An address or data beat is held until the response has been taken, so
  // the next write can only start after it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_unit_rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      write_busy <= 1'b0;
      write_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      aw_have <= !b_take && (aw_have || aw_take);
      w_have <= !b_take && (w_have || w_take);
      s_axi_awready <= b_take || !(aw_have || aw_take);
      s_axi_wready <= b_take || !(w_have || w_take);
      if (write_go) begin
        write_busy <= 1'b1;
        if (write_full && (write_addr[11:2] == cca_pkg::REG_CLOCK_MODE[11:2])) begin
          write_wait <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
        end
      end else if (write_wait && mode_done) begin
        write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= mode_error ? RESP_SLVERR : RESP_OKAY;
      end else if (b_take) begin
        write_busy <= 1'b0;
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_full <= (s_axi_wstrb == 4'hF);
    end
  end

  // The request is held until the switch logic answers, so that it survives
  // a por_n that resets the switch logic in mid-switch or before it is taken.
  assign mode_request = write_wait;
  assign mode_write_fast = write_data[0];

  // configuration registers
  logic       write_global;
  logic       write_radio;
  logic [3:0] write_index;
  logic [1:0] write_radio_index;

  assign write_global = (write_addr[11:6] == 6'd0);
  assign write_radio = (write_addr[11:8] == 4'd1);
  assign write_index = write_addr[5:2];
  assign write_radio_index = write_addr[7:6];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_unit_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_pd_threshold <= 8'd128;
      cfg_pd_dwell <= 8'd16;
      cfg_pd_min_power <= 21'd256;
      cfg_ed_threshold <= 23'h100000;
      cfg_pd_hold <= 16'd24;
      cfg_job_deadline <= 16'd32;
      cfg_group_window <= 8'd8;
      cfg_sub_mask <= {4{16'hFFFF}};
    end else if (write_apply) begin
      if (write_global) begin
        case (write_index)
          4'h3: cfg_enable <= write_data[0];
          4'h4: cfg_pd_threshold <= write_data[7:0];
          4'h5: cfg_pd_dwell <= write_data[7:0];
          4'h6: cfg_pd_min_power <= write_data[20:0];
          4'h7: cfg_ed_threshold <= write_data[22:0];
          4'h8: cfg_pd_hold <= write_data[15:0];
          4'h9: cfg_job_deadline <= write_data[15:0];
          4'hA: cfg_group_window <= write_data[7:0];
          default: ;
        endcase
      end
      if (write_radio && (write_index == 4'h0)) begin
        cfg_sub_mask[write_radio_index] <= write_data[15:0];
      end
    end
  end

  // counters in core_clk
  logic [3:0][15:0]      ed_last;
  logic [3:0][4:0]       ed_rises;
  logic [3:0][8:0][31:0] radio_count;
  logic [3:0][8:0]       radio_carry;
  logic [31:0]           no_engine_count;
  logic                  no_engine_carry;

  always_ff @(posedge core_clk) begin
    if (!core_unit_rst_n) begin
      ed_last <= '0;
    end else begin
      ed_last <= det_ed;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ed_rises[r] = 5'd0;
      for (int s = 0; s < 16; s++) begin
        ed_rises[r] = ed_rises[r] + 5'(det_ed[r][s] && !ed_last[r][s]);
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : gen_radio_count
    cca_axi_regs_counter #(
      .AMOUNT_BITS(2)
    ) u_samples (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(stat_samples[r]),
      .value(radio_count[r][0]),
      .carry(radio_carry[r][0])
    );

    cca_axi_regs_counter #(
      .AMOUNT_BITS(13)
    ) u_lost (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(stat_lost[r]),
      .value(radio_count[r][1]),
      .carry(radio_carry[r][1])
    );

    cca_axi_regs_counter u_repeat (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(stat_repeat[r]),
      .value(radio_count[r][2]),
      .carry(radio_carry[r][2])
    );

    cca_axi_regs_counter u_overflow (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(stat_overflow[r]),
      .value(radio_count[r][3]),
      .carry(radio_carry[r][3])
    );

    cca_axi_regs_counter u_detections (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(det_valid[r]),
      .value(radio_count[r][4]),
      .carry(radio_carry[r][4])
    );

    cca_axi_regs_counter u_confirmed (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(event_confirmed[r]),
      .value(radio_count[r][5]),
      .carry(radio_carry[r][5])
    );

    cca_axi_regs_counter u_unconfirmed (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(event_unconfirmed[r]),
      .value(radio_count[r][6]),
      .carry(radio_carry[r][6])
    );

    cca_axi_regs_counter u_dropped (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(event_dropped[r]),
      .value(radio_count[r][7]),
      .carry(radio_carry[r][7])
    );

    cca_axi_regs_counter #(
      .AMOUNT_BITS(5)
    ) u_ed_count (
      .clk(core_clk),
      .rst_n(core_unit_rst_n),
      .amount(ed_rises[r]),
      .value(radio_count[r][8]),
      .carry(radio_carry[r][8])
    );
  end

  cca_axi_regs_counter u_no_engine (
    .clk(core_clk),
    .rst_n(core_unit_rst_n),
    .amount(no_engine_event),
    .value(no_engine_count),
    .carry(no_engine_carry)
  );

  // read channel
  // The address is decoded into one-hot selects when it is taken, so that
  // the data path is a flat AND-OR of every source within one core period.
  localparam int GLOBAL_WORDS = 14;
  localparam int RADIO_WORDS = 11;

  logic                                ar_have;
  logic                                read_load;
  logic                                ar_take;
  logic                                r_take;
  logic [GLOBAL_WORDS-1:0]             global_select;
  logic [3:0][RADIO_WORDS-1:0]         radio_select;
  logic [GLOBAL_WORDS-1:0][32:0]       global_word;
  logic [3:0][RADIO_WORDS-1:0][32:0]   radio_word;
  logic [32:0]                         read_word;

  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign r_take = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_unit_rst_n) begin
      ar_have <= 1'b0;
      read_load <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      ar_have <= !r_take && (ar_have || ar_take);
      s_axi_arready <= r_take || !(ar_have || ar_take);
      read_load <= ar_take;
      if (read_load) begin
        s_axi_rvalid <= 1'b1;
      end else if (r_take) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      for (int i = 0; i < GLOBAL_WORDS; i++) begin
        global_select[i] <= (s_axi_araddr[11:6] == 6'd0) && (s_axi_araddr[5:2] == 4'(i));
      end
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < RADIO_WORDS; i++) begin
          radio_select[r][i] <= (s_axi_araddr[11:6] == {4'd1, 2'(r)}) && (s_axi_araddr[5:2] == 4'(i));
        end
      end
    end
  end

  // bit 32 is the pending carry of a counter
  assign global_word[0] = {1'b0, cca_pkg::ID_VALUE};
  assign global_word[1] = {32'd0, source_fast};
  assign global_word[2] = {28'd0, refused, switching, eco_running, fast_running, source_fast};
  assign global_word[3] = {32'd0, cfg_enable};
  assign global_word[4] = {25'd0, cfg_pd_threshold};
  assign global_word[5] = {25'd0, cfg_pd_dwell};
  assign global_word[6] = {12'd0, cfg_pd_min_power};
  assign global_word[7] = {10'd0, cfg_ed_threshold};
  assign global_word[8] = {17'd0, cfg_pd_hold};
  assign global_word[9] = {17'd0, cfg_job_deadline};
  assign global_word[10] = {25'd0, cfg_group_window};
  assign global_word[11] = {22'd0, 3'(NUM_ENGINES), 5'd0, engine_busy};
  assign global_word[12] = {no_engine_carry, no_engine_count};
  assign global_word[13] = {17'd0, decode_cycles};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      radio_word[r][0] = {17'd0, cfg_sub_mask[r]};
      radio_word[r][1] = {17'd0, mac_busy[r]};
      for (int i = 0; i < 9; i++) begin
        radio_word[r][i + 2] = {radio_carry[r][i], radio_count[r][i]};
      end
    end
  end

  always_comb begin
    read_word = 33'd0;
    for (int i = 0; i < GLOBAL_WORDS; i++) begin
      read_word = read_word | (global_word[i] & {33{global_select[i]}});
    end
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < RADIO_WORDS; i++) begin
        read_word = read_word | (radio_word[r][i] & {33{radio_select[r][i]}});
      end
    end
  end

  // The word is taken in core_clk on the edge between two cfg_clk edges
  // and moved to rdata on the next cfg_clk edge. Loaded straight from the
  // counters, rdata would race their update on the shared edge in
  // simulation and give a different cycle than the silicon.
  logic [32:0] read_snapshot;
  logic [15:0] read_high;

  always_ff @(posedge core_clk) begin
    if (core_cfg_high) begin
      read_snapshot <= read_word;
    end
  end

  assign read_high = read_snapshot[31:16] + 16'(read_snapshot[32]);

  always_ff @(posedge cfg_clk) begin
    if (read_load) begin
      s_axi_rdata <= {read_high, read_snapshot[15:0]};
    end
  end

  assign s_axi_rresp = RESP_OKAY;

endmodule
