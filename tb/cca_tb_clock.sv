// Testbench clock source with phase, ppm offset and stop control
module cca_tb_clock #(
  parameter real PERIOD_NS = 1.0,
  parameter real PHASE_NS = 0.0
) (
  output logic clk
);

  real period_ns = PERIOD_NS;
  real ppm = 0.0;
  real next_edge_ns = PHASE_NS;
  bit running = 1'b1;
  bit stop_request = 1'b0;

  // Edges are placed on an absolute schedule, so rounding to the time
  // precision never accumulates and a ppm offset shows on average.
  initial begin
    clk = 1'b0;
    forever begin
      next_edge_ns = next_edge_ns + period_ns * (1.0 + ppm * 1.0e-6) / 2.0;
      #(next_edge_ns - $realtime);
      if (clk || !stop_request) begin
        clk = ~clk;
      end else begin
        running = 1'b0;
        wait (!stop_request);
        running = 1'b1;
        next_edge_ns = $realtime;
      end
    end
  end

  task automatic set_ppm(input real value);
    ppm = value;
  endtask

  task automatic set_period(input real value);
    period_ns = value;
  endtask

  // stops on a low phase
  task automatic stop();
    stop_request = 1'b1;
    wait (!running);
  endtask

  task automatic start();
    stop_request = 1'b0;
  endtask

  // Shifts the following edges by a fraction of a period, for phase sweeps
  task automatic shift(input real delta_ns);
    next_edge_ns = next_edge_ns + delta_ns;
  endtask

endmodule
