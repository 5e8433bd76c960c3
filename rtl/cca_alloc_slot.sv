// Allocation state of one engine: the job it runs and the event that ends it.
// A job ends with the engine's result or with an abort (stream reset of its
// radio, primary subchannel disabled, or the deadline passed), and the slot
// stays busy until its event has been sent. For JOIN_TICKS of 0.1 us from its
// first detection the job is young, and detections of its radio join its bitmap.
module cca_alloc_slot #(
  parameter int JOIN_TICKS = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick_100ns,
  input  logic             tick_us,
  input  logic [15:0]      job_deadline,
  input  logic [3:0]       det_clear,
  input  logic [3:0][15:0] sub_mask,

  // dispatch
  input  logic             load,
  input  logic [1:0]       load_radio,
  input  logic [15:0]      load_bitmap,
  input  logic [3:0]       load_primary,
  input  logic [15:0]      load_time,
  input  logic [7:0]       load_elapsed,
  input  logic [7:0]       load_age,

  // detections that join a young job
  input  logic             join_valid,
  input  logic [3:0]       join_sub,

  // engine result
  input  logic             res_valid,
  input  logic             res_ok,
  input  logic [3:0]       res_rate,
  input  logic [11:0]      res_length,
  input  logic [15:0]      res_duration,

  output logic             busy,
  output logic             running,
  output logic             young,
  output logic             abort_now,
  output logic             job_abort,
  output logic [1:0]       radio,
  output logic [15:0]      bitmap,

  // ending event
  input  logic             event_taken,
  output logic             event_pending,
  output logic [47:0]      event_data,
  output logic [15:0]      duration
);

  logic [3:0]  primary;
  logic [15:0] time_us;
  logic [15:0] elapsed;
  logic        late;
  logic [1:0]  kind;
  logic [3:0]  rate;
  logic [11:0] length;
  logic [16:0] remaining;

  assign busy = running || event_pending;

  // Mask bit of the primary, registered as in the group. A group is only
  // taken while its primary is enabled, so the bit starts clear at a load and
  // follows the mask from the next cycle.
  logic primary_off;

  always_ff @(posedge clk) begin
    primary_off <= !load && !sub_mask[radio][primary];
  end

  assign abort_now = running && (det_clear[radio] || primary_off || late);

  // Time since the first detection is counted here rather than subtracted
  // from the microsecond count, to keep a 16-bit subtraction out of the cycle.
  // Late is held low in the load cycle, while elapsed still has the old job.
  always_ff @(posedge clk) begin
    if (load) begin
      elapsed <= 16'(load_elapsed) + 16'(tick_us);
    end else if (tick_us) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    late <= !load && (elapsed >= job_deadline);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      radio <= load_radio;
      bitmap <= load_bitmap;
      primary <= load_primary;
      time_us <= load_time;
    end else if (join_valid && young) begin
      bitmap <= bitmap | (16'd1 << join_sub);
    end
  end

  // age in 0.1 us ticks from the first detection, carried over from the group
  logic [7:0] age;
  logic       age_done;

  always_ff @(posedge clk) begin
    if (load) begin
      age <= load_age;
    end else if (tick_100ns && !age_done) begin
      age <= age + 8'd1;
    end
  end

  assign age_done = (age >= 8'(JOIN_TICKS));
  assign young = running && !age_done;

  // TXTIME less the time since the first detection, not below zero
  assign remaining = {1'b0, res_duration} - {1'b0, elapsed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      event_pending <= 1'b0;
      job_abort <= 1'b0;
    end else begin
      job_abort <= abort_now;
      if (load) begin
        running <= 1'b1;
      end else if (abort_now || (running && res_valid)) begin
        running <= 1'b0;
      end
      if (running && (abort_now || res_valid)) begin
        event_pending <= 1'b1;
      end else if (event_taken) begin
        event_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_now) begin
      kind <= cca_pkg::KIND_ABORTED;
      rate <= 4'd0;
      length <= 12'd0;
      duration <= 16'd0;
    end else if (running && res_valid) begin
      kind <= res_ok ? cca_pkg::KIND_CONFIRMED : cca_pkg::KIND_FAILED;
      rate <= res_ok ? res_rate : 4'd0;
      length <= res_ok ? res_length : 12'd0;
      duration <= remaining[16] ? 16'd0 : remaining[15:0];
    end
  end

  assign event_data = {time_us[9:0], length, rate, kind, primary, bitmap};

endmodule
