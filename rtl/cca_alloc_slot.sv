// Allocation state of one engine: the job it runs and the event that ends it.
// A job ends with the engine's result or with an abort (stream reset of its
// radio, primary subchannel disabled, or the deadline passed), and the slot
// stays busy until its event has been sent.
module cca_alloc_slot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      now_us,
  input  logic [15:0]      job_deadline,
  input  logic [3:0]       det_clear,
  input  logic [3:0][15:0] sub_mask,

  // dispatch
  input  logic             load,
  input  logic [1:0]       load_radio,
  input  logic [15:0]      load_bitmap,
  input  logic [3:0]       load_primary,
  input  logic [15:0]      load_time,

  // engine result
  input  logic             res_valid,
  input  logic             res_ok,
  input  logic [3:0]       res_rate,
  input  logic [11:0]      res_length,
  input  logic [15:0]      res_duration,

  output logic             busy,
  output logic             running,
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
  assign abort_now = running && (det_clear[radio] || !sub_mask[radio][primary] || late);

  // deadline, two cycles behind the microsecond count
  // Late is held low for two cycles after a load, until elapsed has been
  // recomputed from the new job's time.
  logic fresh;

  always_ff @(posedge clk) begin
    fresh <= load;
    elapsed <= now_us - time_us;
    late <= !load && !fresh && (elapsed >= job_deadline);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      radio <= load_radio;
      bitmap <= load_bitmap;
      primary <= load_primary;
      time_us <= load_time;
    end
  end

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
