// Reset synchronizer: asserted at once, released at the fourth clock edge
module cca_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Every stage is cleared by the reset input, so that a reset which ends
  // while the clock is stopped still holds the domain for four edges once the
  // clock starts. The stages stay off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
      sync_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
      sync_stage <= {sync_stage[0], async_stage[1]};
    end
  end

  assign rst_out_n = sync_stage[1];

endmodule
