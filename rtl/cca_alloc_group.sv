// Grouping of one radio's detections into a job. The first detection that no
// running job holds or takes in opens the group and becomes its primary, and
// later ones add their subchannel to the bitmap. The group is closed when the
// window has passed and waits there until the allocator takes it. A detection
// in the cycle in which the group goes to an engine joins that job instead.
module cca_alloc_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick_100ns,
  input  logic        tick_us,
  input  logic [15:0] now_us,
  input  logic [7:0]  group_window,
  input  logic [15:0] sub_mask,

  input  logic        det_valid,
  input  logic [3:0]  det_sub,
  input  logic [15:0] det_count,
  input  logic [21:0] det_corr_re,
  input  logic [21:0] det_corr_im,
  input  logic        det_held,
  input  logic        det_clear,

  input  logic        take,
  input  logic        handoff,
  output logic        active,
  output logic        closed,
  output logic        abort,
  output logic [15:0] bitmap,
  output logic [3:0]  primary,
  output logic [15:0] count,
  output logic [21:0] corr_re,
  output logic [21:0] corr_im,
  output logic [15:0] time_us,
  output logic [7:0]  elapsed_us,
  output logic [7:0]  age
);

  logic       new_det;
  logic       open_new;
  logic       join_group;
  logic [7:0] window_count;

  // The primary's mask bit is registered, so a disabled primary aborts the
  // group one cycle after the mask changes.
  logic primary_off;

  always_ff @(posedge clk) begin
    primary_off <= open_new ? !sub_mask[det_sub] : !sub_mask[primary];
  end

  assign abort = active && (det_clear || primary_off);
  assign new_det = det_valid && !det_held && !det_clear;
  assign open_new = new_det && (!active || (take && !handoff) || abort);
  assign join_group = new_det && active && !take && !abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (open_new) begin
      active <= 1'b1;
    end else if (take || abort) begin
      active <= 1'b0;
    end
  end

  // registered one cycle after the window has passed
  always_ff @(posedge clk) begin
    if (!rst_n || open_new || take || abort) begin
      closed <= 1'b0;
    end else if (active && (window_count >= group_window)) begin
      closed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      bitmap <= 16'd1 << det_sub;
      primary <= det_sub;
      count <= det_count;
      corr_re <= det_corr_re;
      corr_im <= det_corr_im;
      time_us <= now_us;
    end else if (join_group) begin
      bitmap <= bitmap | (16'd1 << det_sub);
    end
  end

  // window in 0.1 us ticks
  always_ff @(posedge clk) begin
    if (open_new) begin
      window_count <= 8'd0;
    end else if (tick_100ns && (window_count != 8'hFF)) begin
      window_count <= window_count + 8'd1;
    end
  end

  assign age = window_count;

  // Microseconds since the first detection, as now_us - time_us. A group
  // lives for its window and the dispatch, far below the 255 us at which
  // this count stops.
  always_ff @(posedge clk) begin
    if (open_new) begin
      elapsed_us <= 8'(tick_us);
    end else if (tick_us && (elapsed_us != 8'hFF)) begin
      elapsed_us <= elapsed_us + 8'd1;
    end
  end

endmodule
