// CCA engine top level: clock control, the four radio partitions with their
// histories and edge registers, the confirmation engines, allocation, busy
// timers, MAC reports and the AXI4-Lite registers. The top owns every
// partition boundary wire, so each partition input comes from a top register
// and each partition output goes into one.
module cca_top #(
  parameter int NUM_ENGINES = 1
) (
  input  logic        clk_fast,
  input  logic        clk_eco,
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  output logic        core_clk_out,
  output logic        cfg_clk_out,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        rx_valid0,
  input  logic        rx_valid1,
  input  logic        rx_valid2,
  input  logic        rx_valid3,
  input  logic [63:0] rx_data0,
  input  logic [63:0] rx_data1,
  input  logic [63:0] rx_data2,
  input  logic [63:0] rx_data3,
  output logic [15:0] mac_busy0,
  output logic [15:0] mac_busy1,
  output logic [15:0] mac_busy2,
  output logic [15:0] mac_busy3,
  output logic [47:0] mac_event0,
  output logic [47:0] mac_event1,
  output logic [47:0] mac_event2,
  output logic [47:0] mac_event3,
  output logic        mac_valid0,
  output logic        mac_valid1,
  output logic        mac_valid2,
  output logic        mac_valid3,
  input  logic        mac_ready0,
  input  logic        mac_ready1,
  input  logic        mac_ready2,
  input  logic        mac_ready3,
  input  logic [11:0] s_axi_awaddr,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [31:0] s_axi_wdata,
  output logic [31:0] s_axi_rdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic [1:0]  s_axi_bresp,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_sync_n;

  // clock control
  logic mode_request;
  logic mode_write_fast;
  logic mode_done;
  logic mode_error;
  logic source_fast;
  logic fast_running;
  logic eco_running;
  logic switching;
  logic refused;
  logic core_source_fast;
  logic core_cfg_high;

  cca_clock_ctrl u_clock_ctrl (
    .clk_fast(clk_fast),
    .clk_eco(clk_eco),
    .por_n(por_n),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_clk_out(core_clk_out),
    .cfg_clk_out(cfg_clk_out),
    .core_rst_n(core_rst_n),
    .cfg_rst_sync_n(cfg_rst_sync_n),
    .mode_request(mode_request),
    .mode_write_fast(mode_write_fast),
    .mode_done(mode_done),
    .mode_error(mode_error),
    .source_fast(source_fast),
    .fast_running(fast_running),
    .eco_running(eco_running),
    .switching(switching),
    .refused(refused),
    .core_source_fast(core_source_fast),
    .core_cfg_high(core_cfg_high)
  );

  // configuration registers, cfg_clk
  logic             cfg_enable;
  logic [7:0]       cfg_pd_threshold;
  logic [7:0]       cfg_pd_dwell;
  logic [20:0]      cfg_pd_min_power;
  logic [22:0]      cfg_ed_threshold;
  logic [15:0]      cfg_pd_hold;
  logic [15:0]      cfg_job_deadline;
  logic [7:0]       cfg_group_window;
  logic [3:0][15:0] cfg_sub_mask;

  // partition edge, core_clk
  logic [3:0]       radio_enable;
  logic [3:0][15:0] radio_sub_mask;
  logic [3:0][7:0]  radio_pd_threshold;
  logic [3:0][7:0]  radio_pd_dwell;
  logic [3:0][20:0] radio_pd_min_power;
  logic [3:0][22:0] radio_ed_threshold;

  logic [3:0]       part_det_valid;
  logic [3:0][3:0]  part_det_sub;
  logic [3:0][15:0] part_det_count;
  logic [3:0][21:0] part_det_corr_re;
  logic [3:0][21:0] part_det_corr_im;
  logic [3:0][15:0] part_det_ed;
  logic [3:0]       part_det_clear;
  logic [3:0][1:0]  part_stat_samples;
  logic [3:0][12:0] part_stat_lost;
  logic [3:0]       part_stat_repeat;
  logic [3:0]       part_stat_overflow;
  logic [3:0]       part_hist_req;
  logic [3:0]       part_hist_we;
  logic [3:0][8:0]  part_hist_addr;
  logic [3:0][63:0] part_hist_wdata;
  logic [3:0][63:0] part_hist_rdata;

  logic [3:0]       det_valid;
  logic [3:0][3:0]  det_sub;
  logic [3:0][15:0] det_count;
  logic [3:0][21:0] det_corr_re;
  logic [3:0][21:0] det_corr_im;
  logic [3:0][15:0] det_ed;
  logic [3:0]       det_clear;
  logic [3:0][1:0]  stat_samples;
  logic [3:0][12:0] stat_lost;
  logic [3:0]       stat_repeat;
  logic [3:0]       stat_overflow;

  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0]       rx_valid;
  logic [3:0][63:0] rx_data;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  // partitions
  cca_radio u_radio0 (
    .core_clk(core_clk),
    .rx_clk(rx_clk[0]),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n[0]),
    .rx_valid(rx_valid[0]),
    .rx_data(rx_data[0]),
    .hist_req(part_hist_req[0]),
    .hist_we(part_hist_we[0]),
    .hist_addr(part_hist_addr[0]),
    .hist_wdata(part_hist_wdata[0]),
    .hist_rdata(part_hist_rdata[0]),
    .cfg_enable(radio_enable[0]),
    .cfg_sub_mask(radio_sub_mask[0]),
    .cfg_pd_threshold(radio_pd_threshold[0]),
    .cfg_pd_dwell(radio_pd_dwell[0]),
    .cfg_pd_min_power(radio_pd_min_power[0]),
    .cfg_ed_threshold(radio_ed_threshold[0]),
    .det_valid(part_det_valid[0]),
    .det_sub(part_det_sub[0]),
    .det_count(part_det_count[0]),
    .det_corr_re(part_det_corr_re[0]),
    .det_corr_im(part_det_corr_im[0]),
    .det_ed(part_det_ed[0]),
    .det_clear(part_det_clear[0]),
    .stat_samples(part_stat_samples[0]),
    .stat_lost(part_stat_lost[0]),
    .stat_repeat(part_stat_repeat[0]),
    .stat_overflow(part_stat_overflow[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  cca_radio u_radio1 (
    .core_clk(core_clk),
    .rx_clk(rx_clk[1]),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n[1]),
    .rx_valid(rx_valid[1]),
    .rx_data(rx_data[1]),
    .hist_req(part_hist_req[1]),
    .hist_we(part_hist_we[1]),
    .hist_addr(part_hist_addr[1]),
    .hist_wdata(part_hist_wdata[1]),
    .hist_rdata(part_hist_rdata[1]),
    .cfg_enable(radio_enable[1]),
    .cfg_sub_mask(radio_sub_mask[1]),
    .cfg_pd_threshold(radio_pd_threshold[1]),
    .cfg_pd_dwell(radio_pd_dwell[1]),
    .cfg_pd_min_power(radio_pd_min_power[1]),
    .cfg_ed_threshold(radio_ed_threshold[1]),
    .det_valid(part_det_valid[1]),
    .det_sub(part_det_sub[1]),
    .det_count(part_det_count[1]),
    .det_corr_re(part_det_corr_re[1]),
    .det_corr_im(part_det_corr_im[1]),
    .det_ed(part_det_ed[1]),
    .det_clear(part_det_clear[1]),
    .stat_samples(part_stat_samples[1]),
    .stat_lost(part_stat_lost[1]),
    .stat_repeat(part_stat_repeat[1]),
    .stat_overflow(part_stat_overflow[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  cca_radio u_radio2 (
    .core_clk(core_clk),
    .rx_clk(rx_clk[2]),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n[2]),
    .rx_valid(rx_valid[2]),
    .rx_data(rx_data[2]),
    .hist_req(part_hist_req[2]),
    .hist_we(part_hist_we[2]),
    .hist_addr(part_hist_addr[2]),
    .hist_wdata(part_hist_wdata[2]),
    .hist_rdata(part_hist_rdata[2]),
    .cfg_enable(radio_enable[2]),
    .cfg_sub_mask(radio_sub_mask[2]),
    .cfg_pd_threshold(radio_pd_threshold[2]),
    .cfg_pd_dwell(radio_pd_dwell[2]),
    .cfg_pd_min_power(radio_pd_min_power[2]),
    .cfg_ed_threshold(radio_ed_threshold[2]),
    .det_valid(part_det_valid[2]),
    .det_sub(part_det_sub[2]),
    .det_count(part_det_count[2]),
    .det_corr_re(part_det_corr_re[2]),
    .det_corr_im(part_det_corr_im[2]),
    .det_ed(part_det_ed[2]),
    .det_clear(part_det_clear[2]),
    .stat_samples(part_stat_samples[2]),
    .stat_lost(part_stat_lost[2]),
    .stat_repeat(part_stat_repeat[2]),
    .stat_overflow(part_stat_overflow[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  cca_radio u_radio3 (
    .core_clk(core_clk),
    .rx_clk(rx_clk[3]),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n[3]),
    .rx_valid(rx_valid[3]),
    .rx_data(rx_data[3]),
    .hist_req(part_hist_req[3]),
    .hist_we(part_hist_we[3]),
    .hist_addr(part_hist_addr[3]),
    .hist_wdata(part_hist_wdata[3]),
    .hist_rdata(part_hist_rdata[3]),
    .cfg_enable(radio_enable[3]),
    .cfg_sub_mask(radio_sub_mask[3]),
    .cfg_pd_threshold(radio_pd_threshold[3]),
    .cfg_pd_dwell(radio_pd_dwell[3]),
    .cfg_pd_min_power(radio_pd_min_power[3]),
    .cfg_ed_threshold(radio_ed_threshold[3]),
    .det_valid(part_det_valid[3]),
    .det_sub(part_det_sub[3]),
    .det_count(part_det_count[3]),
    .det_corr_re(part_det_corr_re[3]),
    .det_corr_im(part_det_corr_im[3]),
    .det_ed(part_det_ed[3]),
    .det_clear(part_det_clear[3]),
    .stat_samples(part_stat_samples[3]),
    .stat_lost(part_stat_lost[3]),
    .stat_repeat(part_stat_repeat[3]),
    .stat_overflow(part_stat_overflow[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  for (genvar r = 0; r < 4; r++) begin : gen_port
    cca_top_radio_port u_port (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .cfg_enable_in(cfg_enable),
      .cfg_sub_mask_in(cfg_sub_mask[r]),
      .cfg_pd_threshold_in(cfg_pd_threshold),
      .cfg_pd_dwell_in(cfg_pd_dwell),
      .cfg_pd_min_power_in(cfg_pd_min_power),
      .cfg_ed_threshold_in(cfg_ed_threshold),
      .cfg_enable(radio_enable[r]),
      .cfg_sub_mask(radio_sub_mask[r]),
      .cfg_pd_threshold(radio_pd_threshold[r]),
      .cfg_pd_dwell(radio_pd_dwell[r]),
      .cfg_pd_min_power(radio_pd_min_power[r]),
      .cfg_ed_threshold(radio_ed_threshold[r]),
      .det_valid_in(part_det_valid[r]),
      .det_sub_in(part_det_sub[r]),
      .det_count_in(part_det_count[r]),
      .det_corr_re_in(part_det_corr_re[r]),
      .det_corr_im_in(part_det_corr_im[r]),
      .det_ed_in(part_det_ed[r]),
      .det_clear_in(part_det_clear[r]),
      .stat_samples_in(part_stat_samples[r]),
      .stat_lost_in(part_stat_lost[r]),
      .stat_repeat_in(part_stat_repeat[r]),
      .stat_overflow_in(part_stat_overflow[r]),
      .det_valid(det_valid[r]),
      .det_sub(det_sub[r]),
      .det_count(det_count[r]),
      .det_corr_re(det_corr_re[r]),
      .det_corr_im(det_corr_im[r]),
      .det_ed(det_ed[r]),
      .det_clear(det_clear[r]),
      .stat_samples(stat_samples[r]),
      .stat_lost(stat_lost[r]),
      .stat_repeat(stat_repeat[r]),
      .stat_overflow(stat_overflow[r])
    );
  end

  // engines
  logic [NUM_ENGINES-1:0]        job_valid;
  logic [NUM_ENGINES-1:0]        job_ready;
  logic [1:0]                    job_radio;
  logic [3:0]                    job_sub;
  logic [15:0]                   job_count;
  logic [21:0]                   job_corr_re;
  logic [21:0]                   job_corr_im;
  logic [NUM_ENGINES-1:0]        job_abort;
  logic [NUM_ENGINES-1:0]        eng_hist_req;
  logic [NUM_ENGINES-1:0][1:0]   eng_hist_radio;
  logic [NUM_ENGINES-1:0][8:0]   eng_hist_addr;
  logic [NUM_ENGINES-1:0]        eng_hist_grant;
  logic [NUM_ENGINES-1:0]        eng_hist_rvalid;
  logic [NUM_ENGINES-1:0][63:0]  eng_hist_rdata;
  logic [3:0]                    wr_valid;
  logic [3:0][8:0]               wr_addr;
  logic [NUM_ENGINES-1:0]        res_valid;
  logic [NUM_ENGINES-1:0]        res_ok;
  logic [NUM_ENGINES-1:0][3:0]   res_rate;
  logic [NUM_ENGINES-1:0][11:0]  res_length;
  logic [NUM_ENGINES-1:0][15:0]  res_duration;
  logic [NUM_ENGINES-1:0][15:0]  res_decode_cycles;

  if (NUM_ENGINES > 0) begin : gen_engine0
    cca_engine u_engine0 (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid[0]),
      .job_ready(job_ready[0]),
      .job_radio(job_radio),
      .job_sub(job_sub),
      .job_count(job_count),
      .job_corr_re(job_corr_re),
      .job_corr_im(job_corr_im),
      .job_abort(job_abort[0]),
      .hist_req(eng_hist_req[0]),
      .hist_radio(eng_hist_radio[0]),
      .hist_addr(eng_hist_addr[0]),
      .hist_grant(eng_hist_grant[0]),
      .hist_rvalid(eng_hist_rvalid[0]),
      .hist_rdata(eng_hist_rdata[0]),
      .wr_valid(wr_valid),
      .wr_addr(wr_addr),
      .res_valid(res_valid[0]),
      .res_ok(res_ok[0]),
      .res_rate(res_rate[0]),
      .res_length(res_length[0]),
      .res_duration(res_duration[0]),
      .res_decode_cycles(res_decode_cycles[0])
    );
  end

  if (NUM_ENGINES > 1) begin : gen_engine1
    cca_engine u_engine1 (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid[1]),
      .job_ready(job_ready[1]),
      .job_radio(job_radio),
      .job_sub(job_sub),
      .job_count(job_count),
      .job_corr_re(job_corr_re),
      .job_corr_im(job_corr_im),
      .job_abort(job_abort[1]),
      .hist_req(eng_hist_req[1]),
      .hist_radio(eng_hist_radio[1]),
      .hist_addr(eng_hist_addr[1]),
      .hist_grant(eng_hist_grant[1]),
      .hist_rvalid(eng_hist_rvalid[1]),
      .hist_rdata(eng_hist_rdata[1]),
      .wr_valid(wr_valid),
      .wr_addr(wr_addr),
      .res_valid(res_valid[1]),
      .res_ok(res_ok[1]),
      .res_rate(res_rate[1]),
      .res_length(res_length[1]),
      .res_duration(res_duration[1]),
      .res_decode_cycles(res_decode_cycles[1])
    );
  end

  if (NUM_ENGINES > 2) begin : gen_engine2
    cca_engine u_engine2 (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .job_valid(job_valid[2]),
      .job_ready(job_ready[2]),
      .job_radio(job_radio),
      .job_sub(job_sub),
      .job_count(job_count),
      .job_corr_re(job_corr_re),
      .job_corr_im(job_corr_im),
      .job_abort(job_abort[2]),
      .hist_req(eng_hist_req[2]),
      .hist_radio(eng_hist_radio[2]),
      .hist_addr(eng_hist_addr[2]),
      .hist_grant(eng_hist_grant[2]),
      .hist_rvalid(eng_hist_rvalid[2]),
      .hist_rdata(eng_hist_rdata[2]),
      .wr_valid(wr_valid),
      .wr_addr(wr_addr),
      .res_valid(res_valid[2]),
      .res_ok(res_ok[2]),
      .res_rate(res_rate[2]),
      .res_length(res_length[2]),
      .res_duration(res_duration[2]),
      .res_decode_cycles(res_decode_cycles[2])
    );
  end

  // histories
  logic [3:0][NUM_ENGINES-1:0] hist_eng_req;
  logic [3:0][NUM_ENGINES-1:0] hist_eng_grant;
  logic [3:0]                  hist_rvalid;
  logic [3:0][1:0]             hist_rindex;
  logic [3:0][63:0]            hist_rdata;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        hist_eng_req[r][e] = eng_hist_req[e] && (eng_hist_radio[e] == 2'(r));
      end
    end
  end

  cca_history #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_history0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .part_req(part_hist_req[0]),
    .part_we(part_hist_we[0]),
    .part_addr(part_hist_addr[0]),
    .part_wdata(part_hist_wdata[0]),
    .part_rdata(part_hist_rdata[0]),
    .eng_req(hist_eng_req[0]),
    .eng_addr(eng_hist_addr),
    .eng_grant(hist_eng_grant[0]),
    .eng_rvalid(hist_rvalid[0]),
    .eng_rindex(hist_rindex[0]),
    .eng_rdata(hist_rdata[0]),
    .wr_valid(wr_valid[0]),
    .wr_addr(wr_addr[0])
  );

  cca_history #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_history1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .part_req(part_hist_req[1]),
    .part_we(part_hist_we[1]),
    .part_addr(part_hist_addr[1]),
    .part_wdata(part_hist_wdata[1]),
    .part_rdata(part_hist_rdata[1]),
    .eng_req(hist_eng_req[1]),
    .eng_addr(eng_hist_addr),
    .eng_grant(hist_eng_grant[1]),
    .eng_rvalid(hist_rvalid[1]),
    .eng_rindex(hist_rindex[1]),
    .eng_rdata(hist_rdata[1]),
    .wr_valid(wr_valid[1]),
    .wr_addr(wr_addr[1])
  );

  cca_history #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_history2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .part_req(part_hist_req[2]),
    .part_we(part_hist_we[2]),
    .part_addr(part_hist_addr[2]),
    .part_wdata(part_hist_wdata[2]),
    .part_rdata(part_hist_rdata[2]),
    .eng_req(hist_eng_req[2]),
    .eng_addr(eng_hist_addr),
    .eng_grant(hist_eng_grant[2]),
    .eng_rvalid(hist_rvalid[2]),
    .eng_rindex(hist_rindex[2]),
    .eng_rdata(hist_rdata[2]),
    .wr_valid(wr_valid[2]),
    .wr_addr(wr_addr[2])
  );

  cca_history #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_history3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .part_req(part_hist_req[3]),
    .part_we(part_hist_we[3]),
    .part_addr(part_hist_addr[3]),
    .part_wdata(part_hist_wdata[3]),
    .part_rdata(part_hist_rdata[3]),
    .eng_req(hist_eng_req[3]),
    .eng_addr(eng_hist_addr),
    .eng_grant(hist_eng_grant[3]),
    .eng_rvalid(hist_rvalid[3]),
    .eng_rindex(hist_rindex[3]),
    .eng_rdata(hist_rdata[3]),
    .wr_valid(wr_valid[3]),
    .wr_addr(wr_addr[3])
  );

  // Each engine has one request, so at most one history grants it or returns
  // its data in a cycle, and the returns can be merged with an OR.
  always_comb begin
    eng_hist_grant = '0;
    eng_hist_rvalid = '0;
    eng_hist_rdata = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int r = 0; r < 4; r++) begin
        eng_hist_grant[e] = eng_hist_grant[e] || hist_eng_grant[r][e];
        if (hist_rvalid[r] && (hist_rindex[r] == 2'(e))) begin
          eng_hist_rvalid[e] = 1'b1;
          eng_hist_rdata[e] = eng_hist_rdata[e] | hist_rdata[r];
        end
      end
    end
  end

  // allocation
  logic             tick_100ns;
  logic             tick_us;
  logic [3:0]       event_valid;
  logic [3:0][47:0] event_data;
  logic [3:0]       dur_load;
  logic [3:0][15:0] dur_bitmap;
  logic [3:0][15:0] dur_value;
  logic [2:0]       engine_busy;
  logic             no_engine_event;
  logic [15:0]      decode_cycles;

  cca_alloc #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_alloc (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .tick_100ns(tick_100ns),
    .tick_us(tick_us),
    .cfg_group_window(cfg_group_window),
    .cfg_job_deadline(cfg_job_deadline),
    .sub_mask(radio_sub_mask),
    .det_valid(det_valid),
    .det_sub(det_sub),
    .det_count(det_count),
    .det_corr_re(det_corr_re),
    .det_corr_im(det_corr_im),
    .det_clear(det_clear),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_radio(job_radio),
    .job_sub(job_sub),
    .job_count(job_count),
    .job_corr_re(job_corr_re),
    .job_corr_im(job_corr_im),
    .job_abort(job_abort),
    .res_valid(res_valid),
    .res_ok(res_ok),
    .res_rate(res_rate),
    .res_length(res_length),
    .res_duration(res_duration),
    .res_decode_cycles(res_decode_cycles),
    .event_valid(event_valid),
    .event_data(event_data),
    .dur_load(dur_load),
    .dur_bitmap(dur_bitmap),
    .dur_value(dur_value),
    .engine_busy(engine_busy),
    .no_engine_event(no_engine_event),
    .decode_cycles(decode_cycles)
  );

  // busy timers
  logic [3:0][15:0] timer_busy;

  cca_timers u_timers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .source_fast(core_source_fast),
    .cfg_pd_hold(cfg_pd_hold),
    .det_valid(det_valid),
    .det_sub(det_sub),
    .dur_load(dur_load),
    .dur_bitmap(dur_bitmap),
    .dur_value(dur_value),
    .busy(timer_busy),
    .tick_100ns(tick_100ns),
    .tick_us(tick_us)
  );

  // MAC reports
  logic [3:0][15:0] mac_busy;
  logic [3:0][47:0] mac_event;
  logic [3:0]       mac_valid;
  logic [3:0]       mac_ready;
  logic [3:0]       event_dropped;
  logic [3:0]       event_confirmed;
  logic [3:0]       event_unconfirmed;

  assign mac_ready = {mac_ready3, mac_ready2, mac_ready1, mac_ready0};

  assign mac_busy0 = mac_busy[0];
  assign mac_busy1 = mac_busy[1];
  assign mac_busy2 = mac_busy[2];
  assign mac_busy3 = mac_busy[3];
  assign mac_event0 = mac_event[0];
  assign mac_event1 = mac_event[1];
  assign mac_event2 = mac_event[2];
  assign mac_event3 = mac_event[3];
  assign mac_valid0 = mac_valid[0];
  assign mac_valid1 = mac_valid[1];
  assign mac_valid2 = mac_valid[2];
  assign mac_valid3 = mac_valid[3];

  for (genvar r = 0; r < 4; r++) begin : gen_report
    assign event_confirmed[r] = event_valid[r] && (event_data[r][21:20] == cca_pkg::KIND_CONFIRMED);
    assign event_unconfirmed[r] = event_valid[r] && (event_data[r][21:20] != cca_pkg::KIND_CONFIRMED);
  end

  cca_mac_report u_mac_report0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .busy(timer_busy[0] | det_ed[0]),
    .event_valid(event_valid[0]),
    .event_data(event_data[0]),
    .event_dropped(event_dropped[0]),
    .mac_busy(mac_busy[0]),
    .mac_event(mac_event[0]),
    .mac_valid(mac_valid[0]),
    .mac_ready(mac_ready[0])
  );

  cca_mac_report u_mac_report1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .busy(timer_busy[1] | det_ed[1]),
    .event_valid(event_valid[1]),
    .event_data(event_data[1]),
    .event_dropped(event_dropped[1]),
    .mac_busy(mac_busy[1]),
    .mac_event(mac_event[1]),
    .mac_valid(mac_valid[1]),
    .mac_ready(mac_ready[1])
  );

  cca_mac_report u_mac_report2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .busy(timer_busy[2] | det_ed[2]),
    .event_valid(event_valid[2]),
    .event_data(event_data[2]),
    .event_dropped(event_dropped[2]),
    .mac_busy(mac_busy[2]),
    .mac_event(mac_event[2]),
    .mac_valid(mac_valid[2]),
    .mac_ready(mac_ready[2])
  );

  cca_mac_report u_mac_report3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .busy(timer_busy[3] | det_ed[3]),
    .event_valid(event_valid[3]),
    .event_data(event_data[3]),
    .event_dropped(event_dropped[3]),
    .mac_busy(mac_busy[3]),
    .mac_event(mac_event[3]),
    .mac_valid(mac_valid[3]),
    .mac_ready(mac_ready[3])
  );

  // AXI4-Lite registers and counters
  cca_axi_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_axi_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_cfg_high(core_cfg_high),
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
    .mode_request(mode_request),
    .mode_write_fast(mode_write_fast),
    .mode_done(mode_done),
    .mode_error(mode_error),
    .source_fast(source_fast),
    .fast_running(fast_running),
    .eco_running(eco_running),
    .switching(switching),
    .refused(refused),
    .cfg_enable(cfg_enable),
    .cfg_pd_threshold(cfg_pd_threshold),
    .cfg_pd_dwell(cfg_pd_dwell),
    .cfg_pd_min_power(cfg_pd_min_power),
    .cfg_ed_threshold(cfg_ed_threshold),
    .cfg_pd_hold(cfg_pd_hold),
    .cfg_job_deadline(cfg_job_deadline),
    .cfg_group_window(cfg_group_window),
    .cfg_sub_mask(cfg_sub_mask),
    .stat_samples(stat_samples),
    .stat_lost(stat_lost),
    .stat_repeat(stat_repeat),
    .stat_overflow(stat_overflow),
    .det_valid(det_valid),
    .det_ed(det_ed),
    .event_confirmed(event_confirmed),
    .event_unconfirmed(event_unconfirmed),
    .event_dropped(event_dropped),
    .no_engine_event(no_engine_event),
    .decode_cycles(decode_cycles),
    .engine_busy(engine_busy),
    .mac_busy(mac_busy)
  );

endmodule
