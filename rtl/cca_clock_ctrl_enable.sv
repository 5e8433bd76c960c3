// One side of the glitch-free mux handshake, clocked by its own source clock.
// The enable rises only when this source is selected and the other side's
// enable is seen low through a synchronizer. The ready stages hold the enable
// low until the synchronizers have been flushed after por_n, because their
// power-up contents are unknown.
module cca_clock_ctrl_enable (
  input  logic clk,
  input  logic por_n,
  input  logic select,
  input  logic other_enable,
  output logic enable
);

  logic select_sync;
  logic other_sync;
  logic [2:0] ready;

  cca_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d({select, other_enable}),
    .q({select_sync, other_sync})
  );

  // The enable changes just after a rising edge, while the ICG latch is
  // closed, so the gate only ever passes or blocks whole high phases.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      ready <= 3'b000;
      enable <= 1'b0;
    end else begin
      ready <= {ready[1:0], 1'b1};
      enable <= ready[2] && select_sync && !other_sync;
    end
  end

endmodule
