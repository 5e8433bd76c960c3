// Clock-activity detector. The watched clock is divided by 8 in its own domain
// and the square wave is passed into the observing clock, where its toggles are
// counted over a window of WINDOW observer cycles. Four or more toggles in a
// window mark the watched clock as running until the next window ends.
module cca_clock_ctrl_activity #(
  parameter int WINDOW = 32
) (
  input  logic clk_watched,
  input  logic clk_observer,
  input  logic por_n,
  output logic running
);

  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam logic [WINDOW_BITS-1:0] WINDOW_LAST = WINDOW_BITS'(WINDOW - 1);

  logic [2:0] divide_count;
  logic divided_sync;
  logic divided_last;
  logic toggle;
  logic [2:0] toggle_count;
  logic [2:0] toggle_count_next;
  logic [WINDOW_BITS-1:0] window_count;
  logic [2:0] settle;

  // divide by 8 in the watched domain
  always_ff @(posedge clk_watched or negedge por_n) begin
    if (!por_n) begin
      divide_count <= 3'd0;
    end else begin
      divide_count <= divide_count + 3'd1;
    end
  end

  cca_sync u_divided_sync (
    .clk(clk_observer),
    .d(divide_count[2]),
    .q(divided_sync)
  );

  // toggle count over the window, saturating at 4
  // Toggles count only once the synchronizer holds values sampled after
  // por_n, so that its power-up contents cannot add to the first window.
  assign toggle = settle[2] && (divided_sync ^ divided_last);
  assign toggle_count_next = (toggle && !toggle_count[2]) ? toggle_count + 3'd1 : toggle_count;

  always_ff @(posedge clk_observer or negedge por_n) begin
    if (!por_n) begin
      settle <= 3'b000;
      divided_last <= 1'b0;
      toggle_count <= 3'd0;
      window_count <= '0;
      running <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      divided_last <= divided_sync;
      window_count <= window_count + 1'b1;
      if (window_count == WINDOW_LAST) begin
        running <= toggle_count_next[2];
        toggle_count <= 3'd0;
      end else begin
        toggle_count <= toggle_count_next;
      end
    end
  end

endmodule
