// Busy timers of every radio and subchannel. Each of the 64 words of the
// timer memory holds a PD hold and a duration in microseconds, and a sweep
// reads, updates and writes one word every four cycles. Loads wait in
// pending bits until the sweep visits their word, and a sweep that follows a
// microsecond tick also counts every nonzero timer down by one. The first
// sweep after reset treats the memory as zero.
module cca_timers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              source_fast,
  input  logic [15:0]       cfg_pd_hold,

  // detections load the PD hold
  input  logic [3:0]        det_valid,
  input  logic [3:0][3:0]   det_sub,

  // confirmed jobs load the duration and clear the PD hold
  input  logic [3:0]        dur_load,
  input  logic [3:0][15:0]  dur_bitmap,
  input  logic [3:0][15:0]  dur_value,

  output logic [3:0][15:0]  busy,
  output logic              tick_100ns,
  output logic              tick_us
);

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_CAPTURE = 2'd1;
  localparam logic [1:0] PHASE_UPDATE = 2'd2;
  localparam logic [1:0] PHASE_WRITE = 2'd3;

  cca_timers_tick u_tick (
    .clk(clk),
    .rst_n(unit_rst_n),
    .source_fast(source_fast),
    .tick_100ns(tick_100ns),
    .tick_us(tick_us)
  );

  // configuration in core_clk
  logic [15:0] pd_hold;

  always_ff @(posedge clk) begin
    pd_hold <= cfg_pd_hold;
  end

  // sweep state
  logic [1:0]  phase;
  logic [5:0]  entry;
  logic        initial_sweep;
  logic        count_down;
  logic        tick_seen;
  logic        sweep_end;

  assign sweep_end = (phase == PHASE_WRITE) && (entry == 6'd63);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      phase <= PHASE_READ;
      entry <= 6'd0;
      initial_sweep <= 1'b1;
      count_down <= 1'b0;
      tick_seen <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == PHASE_WRITE) begin
        entry <= entry + 6'd1;
      end
      if (sweep_end) begin
        initial_sweep <= 1'b0;
        count_down <= tick_seen || tick_us;
        tick_seen <= 1'b0;
      end else if (tick_us) begin
        tick_seen <= 1'b1;
      end
    end
  end

  // pending loads
  logic [63:0]      pd_pending;
  logic [63:0]      dur_pending;
  logic [63:0]      pd_set;
  logic [63:0]      dur_set;
  logic [3:0][15:0] dur_held;
  logic             pd_taken;
  logic             dur_taken;
  logic [63:0]      taken_entry;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < 16; s++) begin
        pd_set[16 * r + s] = det_valid[r] && (det_sub[r] == 4'(s));
        dur_set[16 * r + s] = dur_load[r] && dur_bitmap[r][s];
      end
    end
  end

  always_comb begin
    taken_entry = '0;
    taken_entry[entry] = (phase == PHASE_UPDATE);
  end

  // A pending bit is sampled in the capture phase and cleared in the update
  // phase only if it was sampled, so a load that arrives in between waits
  // for the next sweep instead of being lost.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pd_pending <= '0;
      dur_pending <= '0;
      pd_taken <= 1'b0;
      dur_taken <= 1'b0;
    end else begin
      pd_pending <= pd_set | (pd_pending & ~(taken_entry & {64{pd_taken}}));
      dur_pending <= dur_set | (dur_pending & ~(taken_entry & {64{dur_taken}}));
      if (phase == PHASE_CAPTURE) begin
        pd_taken <= pd_pending[entry];
        dur_taken <= dur_pending[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (dur_load[r]) begin
        dur_held[r] <= dur_value[r];
      end
    end
  end

  // timer memory
  logic        mem_ce;
  logic        mem_we;
  logic [63:0] mem_rdata;
  logic [31:0] word;

  assign mem_ce = (phase == PHASE_READ) || (phase == PHASE_WRITE);
  assign mem_we = (phase == PHASE_WRITE);

  logic [15:0] pd_new;
  logic [15:0] dur_new;
  logic [15:0] pd_written;
  logic [15:0] dur_written;
  logic        busy_written;

  cca_sram_128x64 u_state_mem (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr({1'b0, entry}),
    .wdata({32'd0, dur_written, pd_written}),
    .rdata(mem_rdata)
  );

  // the first sweep after reset reads the memory as zero
  always_ff @(posedge clk) begin
    if (phase == PHASE_CAPTURE) begin
      word <= initial_sweep ? 32'd0 : mem_rdata[31:0];
    end
  end

  // update
  logic [15:0] pd_counted;
  logic [15:0] dur_counted;

  assign pd_counted = (count_down && (word[15:0] != 16'd0)) ? word[15:0] - 16'd1 : word[15:0];
  assign dur_counted = (count_down && (word[31:16] != 16'd0)) ? word[31:16] - 16'd1 : word[31:16];

  // a detection after the confirmation wins over the clear
  always_comb begin
    dur_new = dur_counted;
    pd_new = pd_counted;
    if (dur_taken) begin
      dur_new = dur_held[entry[5:4]];
      pd_new = 16'd0;
    end
    if (pd_taken) begin
      pd_new = pd_hold;
    end
  end

  // The busy bit is taken from the word before the count-down, so that the
  // zero test does not wait for the decrement.
  logic pd_left;
  logic dur_left;
  logic pd_busy;
  logic dur_busy;

  assign pd_left = (word[15:1] != 15'd0) || (word[0] && !count_down);
  assign dur_left = (word[31:17] != 15'd0) || (word[16] && !count_down);
  assign pd_busy = pd_taken ? (pd_hold != 16'd0) : (!dur_taken && pd_left);
  assign dur_busy = dur_taken ? (dur_held[entry[5:4]] != 16'd0) : dur_left;

  always_ff @(posedge clk) begin
    if (phase == PHASE_UPDATE) begin
      pd_written <= pd_new;
      dur_written <= dur_new;
      busy_written <= pd_busy || dur_busy;
    end
  end

  // busy bits
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      busy <= '0;
    end else if (phase == PHASE_WRITE) begin
      busy[entry[5:4]][entry[3:0]] <= busy_written;
    end
  end

endmodule
