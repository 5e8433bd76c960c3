// Reset synchronizer: asynchronous assertion into two flops, then two ordinary
// flops so that every reset that logic sees is asserted and released on a clock edge
module cca_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // asynchronous assertion stages, kept off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Synchronous stages. Without them an asynchronous assertion would reach the
  // synchronous resets of some flops before an edge and of others after it.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_stage[1]};
  end

  assign rst_out_n = sync_stage[1];

endmodule
