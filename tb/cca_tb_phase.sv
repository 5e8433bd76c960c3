// Phase monitor on a forwarded clock: every high and low phase against a minimum
module cca_tb_phase #(
  parameter string NAME = "clock",
  parameter real MIN_PHASE_NS = 0.4455,
  parameter string TAG = "BENCH FAIL",
  parameter real ARM_NS = 100.0
) (
  input logic clk
);

  real last_edge_ns = -1.0;
  real shortest_ns = 1.0e9;
  real longest_ns = 0.0;
  real last_high_ns = 0.0;
  real last_low_ns = 0.0;
  real last_period_ns = 0.0;
  real last_rise_ns = -1.0;
  longint rises = 0;
  int errors = 0;

  always @(clk) begin
    real phase_ns;
    // Edges from the random start state, before por_n has acted, are not judged
    if (last_edge_ns >= ARM_NS && (clk === 1'b0 || clk === 1'b1)) begin
      phase_ns = $realtime - last_edge_ns;
      if (phase_ns < shortest_ns) begin
        shortest_ns = phase_ns;
      end
      if (phase_ns > longest_ns) begin
        longest_ns = phase_ns;
      end
      if (clk) begin
        last_low_ns = phase_ns;
      end else begin
        last_high_ns = phase_ns;
      end
      if (phase_ns < MIN_PHASE_NS) begin
        errors++;
        $display("%s %s phase of %0.3f ns ending at %0.3f ns, under %0.3f ns", TAG, NAME, phase_ns, $realtime,
                 MIN_PHASE_NS);
      end
    end
    if (clk) begin
      if (last_rise_ns >= 0.0) begin
        last_period_ns = $realtime - last_rise_ns;
      end
      last_rise_ns = $realtime;
      rises++;
    end
    last_edge_ns = $realtime;
  end

  // mean period over a window of rising edges
  task automatic measure(input int edges, input real timeout_ns, output real period_ns);
    real first_ns;
    longint first_rises;
    real deadline_ns;
    deadline_ns = $realtime + timeout_ns;
    fork
      @(posedge clk);
      #(timeout_ns);
    join_any
    disable fork;
    first_ns = last_rise_ns;
    first_rises = rises;
    while (rises - first_rises < edges && $realtime < deadline_ns) begin
      fork
        @(posedge clk);
        #(timeout_ns);
      join_any
      disable fork;
    end
    if (rises - first_rises < edges) begin
      period_ns = 0.0;
    end else begin
      period_ns = (last_rise_ns - first_ns) / edges;
    end
  endtask

endmodule
