// One side of the glitch-free mux handshake, clocked by its own source clock.
// The enable rises only when this source is selected and the other side's
// enable is seen low through a synchronizer. After this side has given up the
// clock it waits at most HANDOVER_WAIT of its own cycles for the other side's
// enable. If that does not come, this side holds the other side in reset,
// opens its own gate again and reports the reclaim, until the select returns
// here and then moves away once more.
module cca_clock_ctrl_enable #(
  parameter int HANDOVER_WAIT = 32
) (
  input  logic clk,
  input  logic por_n,
  input  logic held,
  input  logic select,
  input  logic other_enable,
  output logic enable,
  output logic owner,
  output logic reclaim,
  output logic hold_other
);

  localparam int WAIT_BITS = $clog2(HANDOVER_WAIT);
  localparam logic [WAIT_BITS-1:0] WAIT_LAST = WAIT_BITS'(HANDOVER_WAIT - 1);

  logic                 side_rst_n;
  logic                 select_sync;
  logic                 other_sync;
  logic [2:0]           ready;
  logic                 waiting;
  logic                 timeout;
  logic [WAIT_BITS-1:0] wait_count;

  // The other side's hold acts at once, so a clock that returns late cannot
  // open this gate on stale synchronizer contents. Its release passes the
  // ready stages, which also flush the synchronizers.
  assign side_rst_n = por_n && !held;

  cca_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d({select, other_enable}),
    .q({select_sync, other_sync})
  );

  // handover wait
  assign waiting = owner && !enable && !other_sync && !reclaim;
  assign timeout = waiting && (wait_count == WAIT_LAST);

  // The enable changes just after a rising edge, while the ICG latch is
  // closed, so the gate only ever passes or blocks whole high phases.
  always_ff @(posedge clk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      ready <= 3'b000;
      enable <= 1'b0;
      owner <= 1'b0;
      wait_count <= '0;
      reclaim <= 1'b0;
      hold_other <= 1'b0;
    end else begin
      ready <= {ready[1:0], 1'b1};
      enable <= ready[2] && ((select_sync && !other_sync) || timeout || reclaim);

      if (enable) begin
        owner <= 1'b1;
      end else if (other_sync) begin
        owner <= 1'b0;
      end

      if (waiting) begin
        wait_count <= wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end

      // reclaim lasts until the select is back, the hold until it leaves again
      if (timeout) begin
        reclaim <= 1'b1;
        hold_other <= 1'b1;
      end else if (reclaim && select_sync) begin
        reclaim <= 1'b0;
      end else if (!reclaim && !select_sync) begin
        hold_other <= 1'b0;
      end
    end
  end

endmodule
