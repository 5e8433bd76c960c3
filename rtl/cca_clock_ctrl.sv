// Clock control: glitch-free mux between clk_fast and clk_eco, scan muxes, the
// cfg_clk divider, forwarded clocks, activity detectors and reset synchronizers.
// Everything that decides the clock source is reset by por_n alone. After
// por_n both enables are off and a start sequence on clk_eco, the one clock
// that always runs, opens the clk_eco gate and keeps the clk_fast side in
// reset until the switch logic has been cleared.
module cca_clock_ctrl (
  input  logic clk_fast,
  input  logic clk_eco,
  input  logic por_n,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,

  output logic core_clk,
  output logic cfg_clk,
  output logic core_clk_out,
  output logic cfg_clk_out,
  output logic core_rst_n,
  output logic cfg_rst_sync_n,

  // clock-mode register, cfg_clk
  input  logic mode_request,
  input  logic mode_write_fast,
  output logic mode_done,
  output logic mode_error,
  output logic source_fast,
  output logic fast_running,
  output logic eco_running,
  output logic switching,
  output logic refused,

  // core_clk status: the tick source, and a copy of the cfg_clk level
  output logic core_source_fast,
  output logic core_cfg_high
);

  logic enable_fast;
  logic enable_eco;
  logic select_fast;
  logic mux_clk;
  logic divider_rst_n;
  logic divider;
  logic divider_clk;
  logic fast_active;
  logic eco_active;
  logic fast_on;
  logic eco_on;
  logic fast_active_sync;
  logic eco_active_sync;
  logic fast_owner;
  logic eco_owner;
  logic fast_reclaim;
  logic eco_reclaim;
  logic fast_hold_eco;
  logic eco_hold_fast;
  logic fast_owner_sync;
  logic eco_owner_sync;
  logic fast_reclaim_sync;
  logic eco_reclaim_sync;
  logic [4:0] start_count;
  logic start_n;
  logic fast_seen;
  logic switch_start_n;
  logic switch_rst_n;

  // power-on start, clk_eco
  // The switch logic and the clk_fast side stay in reset for 24 clk_eco
  // cycles after por_n, which gives the switch logic at least four cfg_clk
  // edges in reset with the mux-state synchronizers flushed. The clk_fast
  // side also stays in reset until its detector has seen clk_fast, so that it
  // has been cleared on its own edges even if clk_fast was down during por_n.
  localparam logic [4:0] SWITCH_START = 5'd23;

  always_ff @(posedge clk_eco or negedge por_n) begin
    if (!por_n) begin
      start_count <= '0;
      start_n <= 1'b0;
      fast_seen <= 1'b0;
    end else begin
      if (fast_active) begin
        fast_seen <= 1'b1;
      end
      if (start_count != SWITCH_START) begin
        start_count <= start_count + 1'b1;
      end
      if (start_count == SWITCH_START) begin
        start_n <= 1'b1;
      end
    end
  end

  // mux handshake
  // The activity detectors lag by up to a window, so a clock can stop after
  // its switch was accepted. Each side then reclaims the clock after 32 of
  // its own cycles and holds the other side in reset.
  cca_clock_ctrl_enable #(
    .HANDOVER_WAIT(32)
  ) u_enable_fast (
    .clk(clk_fast),
    .por_n(por_n),
    .held(eco_hold_fast || !start_n || !fast_seen),
    .select(select_fast),
    .other_enable(enable_eco),
    .enable(enable_fast),
    .owner(fast_owner),
    .reclaim(fast_reclaim),
    .hold_other(fast_hold_eco)
  );

  cca_clock_ctrl_enable #(
    .HANDOVER_WAIT(32)
  ) u_enable_eco (
    .clk(clk_eco),
    .por_n(por_n),
    .held(fast_hold_eco && fast_seen),
    .select(!select_fast || !start_n),
    .other_enable(enable_fast),
    .enable(enable_eco),
    .owner(eco_owner),
    .reclaim(eco_reclaim),
    .hold_other(eco_hold_fast)
  );

  cca_clock_mux u_clock_mux (
    .clk_fast(clk_fast),
    .clk_eco(clk_eco),
    .enable_fast(enable_fast),
    .enable_eco(enable_eco),
    .clk_out(mux_clk)
  );

  cca_scan_clock_mux u_core_scan_mux (
    .clk_func(mux_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  // cfg_clk divider
  // The divider flop is reset synchronously and never asynchronously, so
  // cfg_clk only changes on core_clk rising edges. Its synchronizer is
  // cleared by por_n while core_clk is stopped, so cfg_clk starts four
  // core_clk cycles after core_clk.
  cca_reset_sync u_divider_rst_sync (
    .clk(core_clk),
    .rst_in_n(por_n),
    .rst_out_n(divider_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // A replica of the divider for use as data, so that the clock net
  // carries no logic load. It is high when the next core_clk edge is a
  // falling edge of cfg_clk.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      core_cfg_high <= 1'b0;
    end else begin
      core_cfg_high <= !core_cfg_high;
    end
  end

  cca_clock_buf u_cfg_div_buf (
    .clk_in(divider),
    .clk_out(divider_clk)
  );

  cca_scan_clock_mux u_cfg_scan_mux (
    .clk_func(divider_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clk)
  );

  // forwarded clocks
  cca_clock_buf u_core_clk_out_buf (
    .clk_in(core_clk),
    .clk_out(core_clk_out)
  );

  cca_clock_buf u_cfg_clk_out_buf (
    .clk_in(cfg_clk),
    .clk_out(cfg_clk_out)
  );

  // domain resets
  cca_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  cca_reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .rst_out_n(cfg_rst_sync_n)
  );

  // activity detectors
  // clk_eco is watched over 64 clk_fast cycles (8 toggles nominal) because a
  // 32-cycle window would hold exactly 4 and lose one to a small offset.
  cca_clock_ctrl_activity #(
    .WINDOW(32)
  ) u_fast_activity (
    .clk_watched(clk_fast),
    .clk_observer(clk_eco),
    .por_n(por_n),
    .running(fast_active)
  );

  cca_clock_ctrl_activity #(
    .WINDOW(64)
  ) u_eco_activity (
    .clk_watched(clk_eco),
    .clk_observer(clk_fast),
    .por_n(por_n),
    .running(eco_active)
  );

  // mux state and activity into cfg_clk
  cca_sync #(
    .WIDTH(8)
  ) u_cfg_sync (
    .clk(cfg_clk),
    .d({enable_fast, enable_eco, fast_active, eco_active,
        fast_owner, eco_owner, fast_reclaim, eco_reclaim}),
    .q({fast_on, eco_on, fast_active_sync, eco_active_sync,
        fast_owner_sync, eco_owner_sync, fast_reclaim_sync, eco_reclaim_sync})
  );

  // The clk_eco detector stops with clk_fast, so a running source is also
  // taken as proof of its own activity.
  assign source_fast = fast_on;
  assign fast_running = fast_active_sync || fast_on;
  assign eco_running = eco_active_sync || eco_on;

  // switch logic reset
  // por_n clears the switch logic at once, and the start sequence then holds
  // it in reset over its first cfg_clk edges.
  cca_reset_sync u_switch_rst_sync (
    .clk(cfg_clk),
    .rst_in_n(start_n),
    .rst_out_n(switch_start_n)
  );

  assign switch_rst_n = por_n && switch_start_n;

  cca_clock_ctrl_switch u_switch (
    .cfg_clk(cfg_clk),
    .por_n(switch_rst_n),
    .mode_request(mode_request),
    .mode_write_fast(mode_write_fast),
    .fast_on(fast_on),
    .eco_on(eco_on),
    .fast_running(fast_running),
    .eco_running(eco_running),
    .fast_owner(fast_owner_sync),
    .eco_owner(eco_owner_sync),
    .fast_reclaim(fast_reclaim_sync),
    .eco_reclaim(eco_reclaim_sync),
    .select_fast(select_fast),
    .mode_done(mode_done),
    .mode_error(mode_error),
    .switching(switching),
    .refused(refused)
  );

  // source into core_clk for the tick divisors
  cca_sync u_core_source_sync (
    .clk(core_clk),
    .d(enable_fast),
    .q(core_source_fast)
  );

endmodule
